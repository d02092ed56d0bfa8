Chirk-CHEST interface
=====================

The block has two sample streams in, two reference streams in, two tap
streams out, an AHB-Lite slave for its registers, an interrupt and the scan
ports. Every stream is a valid and ready handshake on ``core_clk``: a word
moves in a cycle in which both are high at the rising edge. A source keeps
``valid`` and its word stable until the word moves. Every output is driven by
a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 160 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 100 MHz
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - AHB-Lite reset, active low, released on a ``fab_clk`` edge
   * - ``rxN_valid``, ``rxN_ready``
     - in, out
     - 1
     - ``core_clk``
     - sample stream handshake, N = 0, 1
   * - ``rxN_first``
     - in
     - 1
     - ``core_clk``
     - first received sample of a packet
   * - ``rxN_data``
     - in
     - 64
     - ``core_clk``
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, Q0.15
   * - ``refN_valid``, ``refN_ready``
     - in, out
     - 1
     - ``core_clk``
     - reference stream handshake
   * - ``refN_first``
     - in
     - 1
     - ``core_clk``
     - first preamble word of a packet
   * - ``refN_data``
     - in
     - 32
     - ``core_clk``
     - {Q, I}: preamble taps in Q3.12, then reference samples in Q0.15
   * - ``tapN_valid``, ``tapN_ready``
     - out, in
     - 1
     - ``core_clk``
     - tap stream handshake
   * - ``tapN_data``
     - out
     - 40
     - ``core_clk``
     - {antenna, last, delay[5:0], gain Q, gain I}, gains in Q3.12
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     -
     - ``fab_clk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``fab_clk``
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - ``fab_clk``
     - interrupt, active high, level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - static in ``func``
     - scan shift enable, test mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - shift
     - scan chains 0 to 14 on ``core_clk``, 15 on ``fab_clk``

In the RTL ``scan_out`` is tied low and ``scan_in`` is unread. The chains
are stitched in the layout.

Streams
-------

``rxN_ready`` is high whenever the core is out of reset and configured. The
sample stream is never held up by the reference stream, because the sample
memory is circular. Samples arrive at most at the sample rate: in any ``n``
consecutive cycles at most ``n / 16 + 16`` samples. Faster samples would
overwrite words of the sample memory that the updates still read.

``refN_ready`` is low while the reference memory holds no free word, which
happens when the updates fall behind or both tap snapshots wait to be sent.
With the tap stream never stalled, every reference sample within the lag
rule of the specification (*Packets and framing*), preamble words at most
one a cycle and reference samples at most one every 16 cycles, ``refN_ready``
is never low for more than 4 cycles in a row.

``tapN_valid`` is high while a tap word waits.
``tapN_ready`` acts on the output register in the same cycle, so a word is
never lost or repeated, whatever the pattern of ``tapN_ready``.

While the core is in reset, and until it has received its configuration
after the reset, ``rxN_ready``, ``refN_ready`` and ``tapN_valid`` are low.
After that each stream takes and drops words up to its first flag.

Registers
---------

The register file answers every transfer with OKAY and no wait state
(``hreadyout`` is always high, ``hresp`` always low). It decodes
``haddr[11:2]`` and treats every transfer as a word access, whatever
``hsize``. Addresses that no register uses read as zero and ignore writes.
Bits that no field names read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x43485354
     - block identifier
   * - 0x004
     - ``LAMBDA``
     - RW
     - 0x00007D71
     - [15:0] forgetting factor ``LAM``, value ``LAM / 2^15``. A write below
       0x4000 or above 0x8000 stores the nearer end and sets
       ``LAMBDA_CLAMPED``. The clamp compares [15:0] only.
   * - 0x008
     - ``DIAG``
     - RW
     - 0x00004000
     - [14:0] mantissa, [23:16] signed exponent. The initial covariance
       diagonal is ``mantissa * 2^(exponent - 14)``.
   * - 0x00C
     - ``STATUS``
     - RW1C, RO
     - 0
     - [0] ``LAMBDA_CLAMPED``, [2:1] ``PARTIAL`` by channel, [4:3] ``LATE``
       by channel, [6:5] ``UNPAIRED`` by channel, [10:7] ``SATURATION`` by
       lane, all sticky and cleared by writing 1. [16] ``CORE_READY`` (RO):
       the core is out of reset and configured.
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [10:0] enables for ``STATUS[10:0]``
   * - 0x014
     - ``CLEAR``
     - WO
     -
     - writing 1 to [0] returns the fewest updates and the longest update of
       every lane in the core to their reset values (0xFF and 0). Reads 0.
   * - 0x018
     - ``COUNT0``
     - RO
     - 0
     - channel 0: [7:0] ``PARTIAL``, [15:8] ``LATE``, [23:16] ``UNPAIRED``,
       [31:24] symbols sent, each counting modulo 256
   * - 0x01C
     - ``COUNT1``
     - RO
     - 0
     - channel 1, as ``COUNT0``
   * - 0x020 + 4l
     - ``LANEl``
     - RO
     - 0x000000FF
     - lane ``l`` = 0 to 3: [7:0] fewest updates in a symbol (0xFF before
       the first symbol), [15:8] longest update in cycles, [23:16]
       ``SATURATION`` count modulo 256, an event count that ``CLEAR`` leaves
       as it is
   * - 0x034
     - ``REVISION``
     - RO
     - 0x00000200
     - [15:8] base-layer revision, [7:0] metal revision (see *Revision*),
       [31:16] read 0. Layouts before release 1.3 read 0 here.

``irq`` is high while any bit of ``STATUS[10:0] & IRQ_ENABLE`` is set. The
counts and the lane statistics are copies of the core's, renewed by the
status handshake at least once every 20 ``fab_clk`` cycles. A sticky bit of
``STATUS[10:1]`` is set when a status transfer delivers a count that
differs from the copy it replaces. Clearing the copy in a core reset sets
nothing, and the first status transfer after a reset of either side sets
nothing either, since that transfer only renews the copy.

Revision
--------

``REVISION`` tells which masks a die was made with. Neither reset changes
it.

- The base-layer revision in [15:8] is a constant of the RTL. It is 0x01 for
  the first set of base layers that carries the register, release 1.3, and
  rises with every new set of base layers: release 1.4 reads 0x02.
- The metal revision in [7:0] has eight bits that read 0 in releases 1.3
  and 1.4.
  Each bit's net is driven by a tie-low cell that has a tie-high cell
  beside it. A metal-only change sets a bit by moving its net to the
  tie-high cell, one via and one wire, and the bit then reads 1. The base
  layers stay as they are.

Ordering rules
--------------

Where two requests meet on one address or resource the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read directly after a write to the same register
     - returns the value just written (after clamping)
   * - A write to a read-only register (``ID``, ``COUNT0``, ``COUNT1``,
       ``LANEl``, ``REVISION``), then a read of it in the next transfer
     - the write is ignored, and the read returns the register's value as
       without the write
   * - A write of 1 to a ``STATUS`` bit in the cycle its event sets it
     - the bit stays set, so no event is lost
   * - A write to ``LAMBDA`` that clamps, then a read of ``STATUS``
     - the write sets ``LAMBDA_CLAMPED`` at once, so a ``STATUS`` read in the
       next transfer shows it
   * - A write to ``LAMBDA`` or ``DIAG`` during a packet
     - a packet takes the ``LAMBDA`` and ``DIAG`` that the core holds when
       its seeding starts, after its reference sample 0 and the previous
       packet's last snapshot. Both lanes take the same values. A write that
       reaches the core later applies to the next packet.
   * - A write to ``CLEAR`` during a symbol
     - the statistics restart. The symbol in progress is not counted, and
       the first symbol counted is the first whose updates start after the
       clear reaches the core.
   * - A stream write and a regressor read of one single-port memory in one
       cycle
     - the read goes first and the word waits in the stream's two-entry
       buffer. A read never asks for a word that is still buffered.
   * - A first flag inside a symbol or the preamble
     - the partial symbol is dropped and counted in ``PARTIAL``. The flag
       starts the next packet.
   * - A first flag while the previous packet's last symbol is processed
     - the new packet's words are accepted. Its seeding waits until the
       lanes are idle and the last snapshot is taken.
   * - ``core_rst_n`` during a configuration or status transfer
     - the transfer is abandoned on both sides. The register file sends the
       whole configuration again after the reset, and the status copy reads
       as reset until a new status transfer arrives.
   * - ``fab_rst_n`` during a configuration or status transfer
     - the transfer is abandoned on both sides. The core keeps the
       configuration it holds and takes the reset values when the register
       file sends them after its reset.
   * - A read or write in the first cycle after ``fab_rst_n`` ends
     - completes normally
   * - A stream word in the first cycle after the core is ready again
     - accepted, and dropped unless it carries its first flag

Lane hold (ECO revision)
------------------------

The lane hold ECO of release 1.1 adds one register. In the 1.0 layouts
address 0x030 reads as zero and ignores writes. The function is in the
specification (*Lane hold*).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x030
     - ``HOLD``
     - RW
     - 0
     - [3:0] one bit for each lane ``l``. Set holds the lane's updates from
       its next symbol on, clear resumes them. [31:4] read 0 and ignore
       writes.

A write of ``HOLD`` starts a configuration transfer, and ``fab_rst_n``
returns it to 0. It reaches the core about 40 ns after the write, with the
configuration handshake.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read directly after a write of ``HOLD``
     - returns the value just written, bits [3:0] only
   * - A write of ``HOLD`` together with writes of ``LAMBDA``, ``DIAG`` or
       ``CLEAR`` while a transfer is under way
     - all are merged into the next transfer
   * - The core captures a new ``HOLD`` in the cycle in which a symbol's
       updates start
     - that symbol uses the value held before the capture. The new value
       applies from the next symbol of the channel.
   * - ``HOLD`` changes during a symbol
     - the symbol goes on as it started, held or updated. The next symbol
       takes the new value.
   * - A held lane's symbol
     - the channel's slots, sample reads, snapshot and the other lane are as
       without ``HOLD``. The held lane sends its 16 words with its held gains
       and delays, and the symbol counts in no lane statistic.
   * - ``HOLD`` set while the lane seeds, or a preamble arriving for a held
       lane
     - seeding runs as usual. The lane then keeps the seeded state until its
       bit clears.
   * - ``HOLD`` set or cleared while both snapshot banks wait to be sent
     - the lanes wait for a bank as usual. The symbol that then starts takes
       the value the core holds at its start.
   * - ``fab_rst_n`` during a ``HOLD`` transfer
     - the core may still capture the transfer. Its copy holds the old or
       the written value until the reset configuration arrives, which sets
       ``HOLD`` to 0 in the core.
   * - ``core_rst_n`` during a ``HOLD`` transfer, or at any time
     - the transfer is abandoned, and the register file sends the whole
       configuration with its present ``HOLD`` before the core is ready, so
       the hold comes back.
   * - A read or write in the first cycle after either reset ends
     - completes normally. A ``HOLD`` read after ``fab_rst_n`` returns 0.
