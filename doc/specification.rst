Chirk-CHEST specification
=========================

Chirk-CHEST is the decision-directed channel tracker of an 802.11p V2X
baseband. It receives two 10 MHz channels, each on two antennas, and tracks
the channel of each of the four streams with a recursive least-squares (RLS)
filter of eight taps. After every OFDM symbol it sends the eight delays and
gains of each stream to the equalizer. The block is one flat level,
``chirk_chest``, in IHP SG13G2, clocked at 160 MHz (16 cycles a sample).

Ports, registers and the ordering rules at the ports are in the interface
notes (*Chirk-CHEST interface*). Clock entry, pins and the power feed are in
the integration notes (*Chirk-CHEST integration notes*).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Clock
     - Job
   * - Sample buffer
     - ``chest_rx_buffer``
     - 2
     - core
     - writes each channel's 64-bit samples into its 256x64 memory
   * - Reference buffer
     - ``chest_ref_buffer``
     - 2
     - core
     - writes reference samples into its 256x32 memory and passes the
       preamble response to seeding
   * - Seeding unit
     - ``chest_seed``
     - 2
     - core
     - stores the preamble response, picks the eight strongest taps of each
       stream and loads the two lanes of its channel
   * - Regressor unit
     - ``chest_regressor``
     - 2
     - core
     - reads the regressor and the received sample of each update and
       streams them to the two lanes of its channel
   * - RLS lane
     - ``chest_lane``
     - 4
     - core
     - one stream: ``COLUMNS`` multiply-accumulate columns
       (``chest_column``), the reciprocal (``chest_recip``), the taps and the
       update sequencer
   * - Output unit
     - ``chest_output``
     - 2
     - core
     - keeps the tap snapshots and sends 16 words a symbol on its tap stream
   * - Symbol scheduler
     - ``chest_sched``
     - 2
     - core
     - frames and pairs the packets, counts symbols and issues the update
       slots
   * - Register file
     - ``chest_regs``
     - 1
     - fabric
     - AHB-Lite slave, configuration, status, interrupt and revision, with
       the crossings to the core clock

Lane ``l`` serves stream ``l``. Lanes 0 and 1 are channel 0 (antennas 0 and
1), lanes 2 and 3 are channel 1. Wrappers stand between the logic and every
kit cell that is not inferred: ``chest_sram_1p_256x32``,
``chest_sram_1p_256x64``, ``chest_sram_2p_256x32``, ``chest_clock_gate``,
``chest_metal_bit``, ``chest_sync`` and ``chest_reset_sync``.

The sizing parameter is ``COLUMNS``, the multiply-accumulate columns of a
lane, planned at 2 and accepted from 1 to 2. It is set to 1. At the first
synthesis the block came to 192,000 cells with two columns and 124,000 with
one. One column is nearest to the planned 105,000 cells, and two would not
fit the sign-off machine, which takes about 150,000 cells at this node. With
one column a lane makes seven updates in a symbol, at 176 cycles each, and
still uses both of its covariance memories. The planned size of the block is
therefore about 124,000 cells, and ``COLUMNS`` = 2 stays in the RTL and its
unit testbench.

Metal revision
~~~~~~~~~~~~~~

From release 1.3 the register file holds ``REVISION`` (0x034), so that
software can tell which masks a die was made with. Its base-layer revision
is a constant of the RTL. Each of its eight metal revision bits comes from
its own ``chest_metal_bit`` (``u_regs.g_metal[i].u_metal_bit``), a wrapper
of two kit cells side by side:

- ``u_low``, an sg13g2_tielo, drives the bit's net, so the bit reads 0
- ``u_high``, an sg13g2_tiehi, has its output left open

A metal-only change sets a bit by moving its net from ``u_low`` to
``u_high``, one via and one wire, without a change to the base layers. Both
cells must therefore stay in every layout. Synthesis keeps all 16 as
instantiated and keeps each tie-low's net apart, so that no other logic
shares it and no constant is folded into the read data. Repair must leave
them as they are too. The 16 cells are placed in the register file region.

Data formats
------------

Every complex word holds the real part (I) in its low half and the imaginary
part (Q) in its high half. ``Qm.n`` below is a signed two's complement number
with ``n`` fraction bits.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Where
   * - received sample ``y``
     - 16-bit I and Q, Q0.15
     - ``rxN_data`` holds {ant1 Q, ant1 I, ant0 Q, ant0 I}
   * - reference sample ``x``
     - 16-bit I and Q, Q0.15
     - ``refN_data`` holds {Q, I}
   * - preamble response tap
     - 16-bit I and Q, Q3.12
     - ``refN_data`` during the preamble
   * - tap gain ``h`` in the lane
     - 24-bit I and Q, Q3.20
     - lane registers
   * - tap gain at the output
     - 16-bit I and Q, Q3.12
     - ``tapN_data[31:0]``
   * - error ``e``
     - 18-bit I and Q, Q2.15
     - lane
   * - covariance mantissa ``M``
     - 16-bit I and Q, integers in [-32767, 32767]
     - covariance memories
   * - covariance exponent ``EXP``
     - signed 8-bit, one for each lane
     - lane registers
   * - forgetting factor ``LAM``
     - unsigned 16-bit, value ``LAM / 2^15``, held in [0x4000, 0x8000]
     - register ``LAMBDA``
   * - initial diagonal
     - mantissa 15-bit unsigned, exponent signed 8-bit
     - register ``DIAG``

The covariance entry ``P[i][j]`` has the value ``M[i][j] * 2^(EXP - 14)``.

Packets and framing
-------------------

A packet on ``refN`` starts with the preamble response, 64 taps of antenna 0
then 64 of antenna 1 (delays 0 to 63 in order), and goes on with 80 reference
samples a symbol. A packet on ``rxN`` carries 80 received samples a symbol.
``refN_first`` marks the first preamble word and ``rxN_first`` the first
received sample. No length is programmed: a packet ends where the next first
flag of its stream arrives, or never.

Reference sample ``m`` (``m >= 0``, counted after the 128 preamble words) is
the remodulated decision for received sample ``m``. It must arrive no earlier
than sample ``m`` and at most 1,500 cycles after it. This is the largest lag
of the reference behind its samples.

Pairing
~~~~~~~

A reference packet is paired with a sample packet when its reference sample
0 is accepted. It is paired with the current sample packet if that packet has
received between 1 and 200 samples at that moment, both counts included.
Otherwise the reference packet is unpaired: the rest of it is accepted and
dropped up to the next ``refN_first``, and ``UNPAIRED`` of the channel counts
one. A new ``rxN_first`` always starts a new current sample packet, so a
sample packet with no reference is simply overwritten in the circular sample
memory and never holds up the sample stream.

A sample packet must not start before the reference sample 0 of the previous
packet has arrived. Otherwise, with the largest lag and a one-symbol sample
packet, reference sample 0 arrives after the next sample packet has started,
and the reference is paired with the wrong samples.

After a core reset each stream drops its words up to its own next first flag.
A reference packet whose sample packet was dropped is then unpaired, and the
next complete pair is processed normally.

Symbols
~~~~~~~

Symbol ``k`` of a paired packet consists of reference samples ``80k`` to
``80k + 79`` and received samples ``80k`` to ``80k + 79``. It is processed
once both parts are in memory. Every complete symbol is processed, in order.

- A first flag that arrives inside a symbol (or inside the preamble) ends the
  packet. The partial symbol is dropped, and ``PARTIAL`` of the channel counts
  one.
- If the paired sample packet has ended (a new ``rxN_first``) before it
  delivered all 80 samples of symbol ``k``, symbol ``k`` and the rest of the
  reference packet are dropped, and ``LATE`` counts one.
- If, when the updates of symbol ``k`` would start, the paired sample packet
  has received more than ``80k + 200`` samples, symbol ``k`` is dropped and
  ``LATE`` counts one. The sample memory would otherwise overwrite samples
  that the updates still read. At the stated largest lag this never happens.

A dropped symbol sends no tap words, leaves the lane state as it was and
counts in no lane statistic.

The counting rules in detail:

- ``PARTIAL`` counts every first flag that arrives inside a symbol or the
  preamble of either stream, even for a sample packet that has no reference.
  A reference packet that is already being dropped (unpaired or late) counts
  nothing more.
- The short sample packet rule is decided when the reference half of symbol
  ``k`` is complete and the paired sample packet has already ended short, or
  when the sample packet ends while that half is complete. A reference packet
  cut inside that symbol therefore counts in ``PARTIAL``, not in ``LATE``.
- The ``80k + 200`` rule counts every sample written since the paired
  packet's sample 0, later packets included, and is checked at the earliest
  start of the symbol's updates. That start is decided inside the block and
  is not visible at the ports. Within a few cycles of the threshold either
  outcome may occur.
- The current sample packet of the pairing rule is the latest one, also
  after its last sample. A sample word that moves in the same cycle as
  reference sample 0 counts first.
- A complete symbol whose reference arrived ahead of its samples still
  waits for them after its reference packet has ended. It is processed when
  they arrive, or dropped and counted in ``LATE`` if its sample packet ends
  first, and the next packet waits for it.

Reference samples before a packet's sample 0 read as zero, so the regressors
of the first symbol never see another packet's history.

The update
----------

With ``COLUMNS`` = 1 each lane makes seven updates in each symbol, at the
received samples ``n = 80k + 4 + 11u`` for ``u`` = 0 to 6. With two columns
it makes 12, at ``n = 80k + 4 + 6u`` for ``u`` = 0 to 11. The lane holds the delays ``D[j]``, gains
``H[j]``, the covariance ``M`` and ``EXP``, the largest mantissa ``MAXM``
written by the last update, ``LAM`` and its reciprocal ``LINV``, all latched
at seeding. The regressor of lane ``l`` at sample ``n`` is
``X[j] = ref(n - D[j])`` for ``j`` = 0 to 7 (zero where ``n - D[j] < 0``) and
``Y`` is antenna ``l mod 2`` of received sample ``n``.

Updates never overlap, because the normalization of update ``t + 1`` needs
the largest mantissa written by update ``t``. The arithmetic below is exact
integer arithmetic and bit-exact between the model and the RTL. Complex
operations act on I and Q alike. The helpers are:

- ``rshr(v, s)``: ``floor((v + 2^(s-1)) / 2^s)`` for ``s >= 1`` and ``v`` for
  ``s = 0`` (round half up).
- ``shift(v, s)``: ``v * 2^s`` for ``s >= 0`` and ``rshr(v, -s)`` otherwise.
- ``sat(v, b)``: ``v`` limited to [``-2^(b-1)``, ``2^(b-1) - 1``].
- ``satm(v)``: ``v`` limited to [-32767, 32767], for mantissas.
- ``bits(v)``: the number of bits of ``v > 0`` (``bits(1) = 1``).

A saturation anywhere in steps 3, 8, 9 and 10 marks the update, and the
lane's ``SATURATION`` count adds one for each marked update.

1. Normalization. If ``MAXM = 0``, ``s = 0``. Otherwise ``s`` is the shift
   for which ``2^13 <= MAXM * 2^s < 2^14`` (so ``-1 <= s <= 13``). ``s`` is
   then limited to [``EXP - 127``, ``EXP + 128``], so that ``EXP - s``
   stays within [-128, 127]. Every read of
   ``M`` in this update, in phase A and in phase E, gives
   ``N[i][j] = M[i][j] * 2^s`` for ``s >= 0``, and for ``s = -1`` gives
   ``rshr(M[i][j], 1)``, with 6 added to the real part of each diagonal
   entry. ``EXPN = EXP - s``.
2. ``PI[i] = rshr(sum_j N[i][j] * X[j], 14)``, so that ``pi = P x`` has the
   value ``PI * 2^(EXPN - 15)``. Since ``|N| <= 32767`` and
   ``|X| <= 32768``, each part of ``PI`` is at most 1,048,544 in magnitude
   and takes 21 bits. It passes 20 bits only when ``s`` is held at 0 at
   ``EXP`` = 127 with a mantissa of 2^14 or more.
3. ``A = sum_j H[j] * X[j]`` and
   ``ERR = sat(rshr(Y * 2^20 - A, 20), 18)``: the a priori error
   ``e = y - sum_j h[j] x[j]``. Each part of ``A`` is below 2^42 in
   magnitude, and one column sums all eight products.
4. ``Z = max(0, sum_i (X[i].re * PI[i].re + X[i].im * PI[i].im))``, the
   real part of ``x^H pi`` in units of ``2^(EXPN - 30)``. A rounding that
   makes it negative is held at zero, so that ``d >= lambda``. The sum is
   below 2^39 in magnitude.
5. The denominator ``d = LAM * 2^-15 + Z * 2^(EXPN - 30)`` as a float with a
   24-bit mantissa ``DM`` in [2^23, 2^24) and exponent ``DE``, so that
   ``d = DM * 2^(DE - 15)``:

   - ``a = LAM * 2^(32 - bits(LAM))``, ``ea = bits(LAM) - 32``.
   - If ``Z = 0``, ``sum = a`` and ``e = ea``. Otherwise
     ``b = shift(Z, 32 - bits(Z))`` truncated (floor) where the shift is
     negative, ``eb = EXPN - 15 + bits(Z) - 32``. With ``(g, eg)`` the pair
     of larger exponent (``a`` when ``ea >= eb``) and ``(l, el)`` the other,
     ``sum = g + floor(l / 2^(eg - el))`` (zero for a difference over 32) and
     ``e = eg``.
   - If ``sum >= 2^32``, ``sum = floor(sum / 2)`` and ``e = e + 1``.
   - ``DM = floor(sum / 2^8)``, ``DE = e + 8``.

6. Reciprocal by table and one Newton-Raphson step, ``RM`` about
   ``2^46 / DM``:

   - ``idx = floor(DM / 2^15) - 256`` (the eight bits after the leading one).
   - ``R0 = SEED[idx] = round(2^20 / (256 + idx + 0.5))``, half up (a table of
     256 entries of 12 bits).
   - ``T = 2^36 - DM * R0`` and ``T20 = floor(T / 2^15)``.
   - ``RM = floor(R0 * T20 / 2^9)``.

   Then ``1/d = RM * 2^(-31 - DE)``. The same unit gives ``LINV`` once a
   packet, at seeding, from ``d = LAM * 2^-15`` (``Z = 0``):
   ``LINV = floor(RM / 2^(bits(LAM) - 9))``, the value ``1/lambda`` in Q2.16.
7. Gain vector. ``KP[i] = PI[i] * RM`` and ``KF[i] = rshr(KP[i], 19)``
   (25 bits, since ``RM`` is at most 8,388,576). ``k[i] = KF[i] * 2^KE`` with ``KE = EXPN - 27 - DE``, a shared
   exponent for the eight entries.
8. Taps. ``H[j] = sat(H[j] + shift(conj(KF[j]) * ERR, KE + 5), 24)``. This is
   ``h = h + conj(k) e``: the lane tracks the taps of ``y = sum h[j] x[j]``.
9. Covariance, for the 36 entries with ``i <= j``:

   - ``T[i][j] = sat(shift(KF[i] * conj(PI[j]), KE + 7), 32)``, the term
     ``k pi^H`` in units of ``2^(EXPN - 22)``.
   - ``V = N[i][j] * 2^8 - T[i][j]``.
   - For ``i < j``: ``M[i][j] = satm(rshr(V * LINV, 24))``, and
     ``M[j][i] = conj(M[i][j])``.
   - For ``i = j``: ``M[i][i].re = satm(rshr(V.re * LINV, 24) + 6)`` and
     ``M[i][i].im = 0``. The imaginary part of ``T[i][i]`` is not used and
     does not count as a saturation.
   - ``EXP = EXPN``, and ``MAXM`` is the largest magnitude of any real or
     imaginary part written.

   Writing each off-diagonal entry and its conjugate from one computation,
   and the diagonal with a zero imaginary part, keeps ``P`` exactly
   Hermitian. Rounding entry by entry would leave a skew part that grows by
   ``1/lambda`` in every update.

10. The saturations of ``sat`` and ``satm`` above, and of ``T``, mark the
    update.

Loading of the diagonal
~~~~~~~~~~~~~~~~~~~~~~~

Each rounding of ``P`` (the write of step 9 and the halving of step 1) adds
6 steps to every diagonal entry. The rounding error of one entry is at most
half a step in I and in Q, 0.71 steps in magnitude, so one row's error is at
most 7 x 0.71 + 0.5 = 5.5 steps and, by Gershgorin's theorem, the rounded
matrix stays positive definite if the exact one is. The cost is a bias of
about 6 / 2^13 of the diagonal in each update, which adds up over the memory
of the filter to about 4% of ``P`` at ``lambda`` = 0.98 and acts as a small
regularization. Without the loading, a diagonal of 9,607 steps at exponent 13
(4,803.5), ``lambda`` = 1 and eight regressor samples of 0.5 make ``x^H pi``
negative in the second update (-131,072 steps), and only the clamp of step 4
keeps ``d`` at ``lambda``. With the loading it is +655,360 steps.

Overflow
~~~~~~~~

The normalization keeps every mantissa at or below 2^14 + 6 when it is read,
and the update divides by ``lambda >= 0.5``, so a positive definite ``P`` can
at most double. At ``lambda`` = 0.5 with weak regressors the largest diagonal
entries can therefore reach 32,786 and saturate at 32,767, an error below
2^-11 of the entry, which marks the update. This is normal at that end of the
range, so ``SATURATION`` is then no fault. ``PI``, ``A``, ``Z`` and ``KF``
are held at the widths of steps 2 to 7, the largest that any input gives, so
they never wrap. What else overflows saturates and marks the update too. The forgetting factor register accepts 0x4000 to 0x8000 and clamps
other writes to the nearer end, with the status bit ``LAMBDA_CLAMPED``.

Seeding
-------

The seeding unit stores the 128 preamble words of a paired packet in words 0
to 127 of its tap state memory. For each antenna ``a`` it then ranks the 64
taps by ``I^2 + Q^2`` and keeps the eight strongest. Of two equal strengths
the smaller delay ranks higher. The eight kept taps are loaded into lane
``2c + a`` in order of increasing delay: ``D[j]`` the delay and
``H[j] = tap * 2^8``.

At the same time the lane takes ``LAM`` and the initial diagonal, writes
``M[i][i] = DIAG_MANTISSA`` and zero elsewhere, sets ``EXP = DIAG_EXPONENT``
and ``MAXM = DIAG_MANTISSA``, and computes ``LINV``. A packet takes the
``LAMBDA`` and ``DIAG`` that the core holds when its seeding starts, after its
reference sample 0 and the previous packet's last snapshot. Both lanes take
the same values, from one copy made for the channel. A write that reaches the
core later applies to the next packet.

The preamble words may arrive while the lanes still process the previous
packet's last symbol. Seeding waits until they are idle and the snapshot of
that symbol is taken.

Output
------

After the updates of symbol ``k`` of both lanes of channel ``c``, their taps
are copied into a snapshot, and channel ``c`` sends 16 words on ``tapC``:
first lane ``2c`` (antenna 0), ``j`` = 0 to 7, then lane ``2c + 1``. A word is
{antenna, last, ``D[j]``, gain Q, gain I}, with the gain
``sat(rshr(H[j], 8), 16)`` and ``last`` set on the 16th word.

With the tap stream never stalled, the first tap word of a symbol comes
within 62 cycles of the end of its updates, plus one cycle for each preamble
word that arrives meanwhile and 16 cycles if the next packet's seeding starts
meanwhile. The 62 cycles are the RTL's figure, counted from the last
covariance write request of lane ``2c + 1`` to the first cycle with
``tapC_valid`` high. Preamble words and seeding take the tap state memory
first. ``tapC_valid`` may fall between the words of a snapshot.

Snapshots are held in two banks of the tap state memory, each with the 16
gains and the 16 delays, so a bank keeps the delays it was taken with even
when the next packet has been seeded. When both banks are in use, the lanes
hold the next symbol's updates until a bank is free. A bank is free once its
words have been read into the output unit, which holds up to six of them.
The reference stream stalls while the updates are held, since its memory
fills.

Lane hold (ECO revision)
------------------------

This section holds for the lane hold ECO of release 1.1, made on the routed
layouts of release 1.0. The 1.0 layouts have no ``HOLD`` register, and its
address reads as zero there.

Firmware can pause the tracking of one stream, for example while the front
end steps its gain, and resume it later from the same state. ``HOLD``
(0x030) holds one bit for each lane in [3:0]. Bit ``l`` set holds lane ``l``.

``HOLD`` reaches the core with the configuration transfer, like ``LAMBDA``
and ``DIAG``. The bundle is then 44 bits wide, ``HOLD`` in its top four
bits. A write of ``HOLD`` starts a transfer, merged with any other writes of
the time as before, and the core keeps its copy (``config_hold``) with the
rest of the configuration. After a core reset the register file sends the
whole configuration again, ``HOLD`` included, before ``CORE_READY`` rises.

Each lane takes its bit from the core's copy in the cycle in which the
scheduler starts the updates of a symbol of its channel, into the
scheduler's ``lane_held`` register, and keeps it for the whole symbol. A
lane's symbol is therefore either held or updated as a whole. When the core
captures a new configuration in the same ``core_clk`` cycle as a symbol's
start, that symbol uses the value held before the capture, and the new value
applies from the next symbol.

A held lane keeps its slots and their timing. The channel's schedule, its
shared sample read, the snapshot and the other lane of the channel are
exactly as without ``HOLD``. The held lane's updates run, but write nothing
that an update carries to the next:

- the taps ``H[j]`` and the covariance words ``M`` in both covariance
  memories keep their values, and ``EXP`` and ``MAXM`` keep theirs
- the lane's ``SATURATION`` count, and so its status bit, do not move,
  whatever the update saturates
- the working registers of an update, which every update loads again before
  it reads them (the regressor ring, the error, the gain vector and the
  reciprocal among them), may change

The channel still sends its 16 tap words for the symbol, in the usual order,
with the held lane's gains and delays, which are those of the lane's last
update or seeding. The lane statistics leave a held symbol out: it counts in
neither the fewest updates nor the longest update of ``LANEl``, so the
throughput figures of a workload are the same with and without a hold in
the run.

Seeding is never held. ``lane_held`` is cleared when the seeding of a packet
starts, so a new preamble seeds a held lane as usual. The lane then keeps the
seeded state, and its symbols send the seeded gains, for as long as its bit
stays set. Clearing the bit resumes the updates from the held state at the
lane's first symbol that starts after the cleared value has reached the
core.

Resets:

- ``fab_rst_n`` returns ``HOLD`` to 0, and the register file sends the reset
  configuration, ``HOLD`` = 0 with it, after the reset. The core takes 0
  when that transfer arrives.
- A ``HOLD`` transfer in flight when ``fab_rst_n`` comes is either lost or
  still captured by the core, the latter when its request toggle passed the
  core's synchronizer before the core cleared it. Until the reset
  configuration arrives the core's copy therefore holds either the value
  before the write or the value written, and symbols that start in that time
  use it. The reset configuration then sets 0.
- ``core_rst_n`` clears ``lane_held`` with the rest of the core. It leaves
  the core's copy as it is, abandons a transfer in flight, and the register
  file sends the whole configuration again with its present ``HOLD`` before
  the core is ready, so the hold comes back after a core reset.
- The ECO adds no synchronizer stage and no handshake, so the minimum reset
  lengths of *Resets* hold unchanged.

Update schedule
---------------

An update is counted from the regressor unit's first read to the last
covariance write request. It must take at most 104 cycles with two columns,
and with one column at most 181, so that seven updates and the 9-cycle
offset of the second lane fit in a symbol. The table gives the plan for two
columns. With one column phases A and E each take about 32 cycles more, and
the RTL takes 176 cycles.

.. list-table::
   :header-rows: 1

   * - Phase
     - Work
     - Cycles with two columns
   * - R
     - regressor reads of ``x[j]`` and ``y``, streamed so that ``x[j]``
       reaches each column with ``N[i][j]``
     - 3
   * - A
     - read ``M`` (32 words a column on port A), ``PI = N X``, ``ERR`` and
       ``Z`` beside it
     - 38
   * - B
     - ``Z`` summed across the columns, the float ``d``
     - 3
   * - C
     - ``RM = 1/d`` by table and Newton-Raphson
     - 8 to 12
   * - D
     - ``KF``, broadcast of ``KF`` and ``PI`` to both columns, tap update
     - 5
   * - E
     - the 36 entries of step 9, read on port A and written on port B,
       with ``MAXM`` kept for the next update
     - 42

Each covariance memory holds 32 entries: row ``i`` is in memory
``i mod 2``, entry ``(i, j)`` at address ``8 * (i div 2) + j``, as {Q, I}.
With two columns, column ``c`` owns memory ``c``. With one column, the column
reads and writes both. The other 224 words are unused, because the kit's two-port memory is no smaller at this width. The
two lanes of a channel share its reference memory, so lane ``2c + 1`` starts
9 cycles after lane ``2c``. Twelve updates of two columns take at most 1,248
of the 1,280 cycles of a symbol, and seven of one column 1,241.

The register file keeps for each lane the fewest updates in a symbol and the
longest update in cycles since they were last cleared. The workload run of
the testbench reads them and prints ``FIGURE lane_updates_per_symbol`` and
``FIGURE update_cycles``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Per
     - Count
     - Use
   * - samples
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - channel
     - 2
     - received samples, circular over all 256 words
   * - reference
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - channel
     - 2
     - reference samples, circular over all 256 words
   * - preamble and tap state
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - channel
     - 2
     - words 0 to 127 the preamble response, 128 to 159 and 160 to 191 the
       two snapshot banks (16 gains, then 16 delays)
   * - covariance
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - lane column
     - 8
     - port A reads, port B writes back

Every memory is driven from registers at its pins and its read data is
captured by a register beside its ``DOUT`` pins, with nothing in between, so
a read request in cycle ``t`` gives data from a register in cycle ``t + 3``.
At the slow corner (1.08 V, 125 C) with ideal clocks, that is at zero skew,
the read margin is 0.21 ns, the constraints' uncertainty and 5% derate
included. It is the worst setup slack from ``DOUT`` into the scan capture flop
(sg13g2_sdfrbpq_1) over the three memory types, and the two-port covariance
memory sets it. The macros are clocked 0.15 to 0.2 ns ahead of their capture
registers (*Clock tree*). That advance adds to the margin, less the 5%
derate of the two clock paths below their common point.

The sample and reference memories are written from their streams and read
by the regressor unit. Reads come first. A stream word waits in a two-entry
buffer for a free cycle, so a read and a write that meet in one cycle are
ordered read first, and a read of the word being written returns the older
content. The regressor never reads a word that is still in the buffer,
because a symbol is processed only once all its words are written.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Domain
   * - ``core_clk``
     - 6.25 ns, 40 ns in shift
     - 50 ps, 190 ps
     - everything but the register file
   * - ``fab_clk``
     - 10 ns, 40 ns in shift
     - 50 ps, 300 ps
     - AHB-Lite and the register file

The clocks are asynchronous. The configuration (``LAMBDA``, ``DIAG`` and a
clear sequence bit) crosses to the core by a request and acknowledge toggle
handshake, with the data held stable until the acknowledge returns. The
status crosses back by a second handshake of the same kind. Every toggle is
synchronized in three stages, one more than the other domain's reset, so
that a reset's clear always arrives before a toggle that it caused.

Resets
~~~~~~

``core_rst_n`` is asserted asynchronously and released through
``chest_reset_sync``. ``fab_rst_n`` is the AHB-Lite bus reset, released on a
``fab_clk`` edge, and the register file uses it directly. Each domain
synchronizes the other's reset, both edges, in two stages and applies it as a
synchronous clear to its own crossing registers (requests, acknowledges,
synchronizer stages and the status copy). Configuration registers are not
cleared by the other domain's reset.

The core does not take ``fab_rst_n`` from the pin. A ``fab_clk`` register in
the register file (``fabric_released``) is cleared by ``fab_rst_n`` at once
and set on the first ``fab_clk`` edge after it, and the core's two-stage
synchronizer samples that register. The crossing therefore starts at a
register like every other one, and the 6.25 ns crossing bound is not shared
with the bus budget of 5.0 ns and the fabric clock's insertion. This change
was made after RTL freeze, because the routed layout missed setup by
0.156 ns on the path from the pin (run ``base_whole3``). The core sees the
end of a fabric reset one ``fab_clk`` edge later than before, which the
100 ns minimum below covers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does
   * - ``core_rst_n`` alone
     - 100 ns with both clocks running
     - clears the core. ``rxN_ready``, ``refN_ready`` and ``tapN_valid`` are
       low during the reset and stay low until the core has received the
       whole configuration again. Each stream then drops words up to its
       first flag. The register file reads the core's status as reset.
   * - ``fab_rst_n`` alone
     - 100 ns with both clocks running
     - clears the register file to its reset values. ``hreadyout`` is high
       and ``irq`` low. The core goes on with the configuration it holds
       until the register file sends its reset values after the reset.
       After ``fab_rst_n``, ``CORE_READY``, the counts and the lane
       statistics read their reset values until the first status transfer.
   * - both
     - 100 ns
     - as both of the above. The core stays not ready until the register
       file has left reset and sent its configuration.

The 100 ns cover two ``fab_clk`` edges of the core reset's synchronizer and
its clear, with margin, and 16 ``core_clk`` cycles. No handshake starts while
either side is in reset, and the register file sends the whole configuration
after each reset of either side, so a reset never creates a transfer or an
event that did not happen.

Modes
~~~~~

``func`` has ``scan_en`` = 0 and ``test_mode`` = 0. ``shift`` has both at 1
and both clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers.
Full scan has 16 chains, 0 to 14 on ``core_clk`` and 15 on ``fab_clk``.
Every register bank with a load enable has its clock gate through
``chest_clock_gate``, with its test enable on ``scan_en``.

Clock gating
~~~~~~~~~~~~

A register bank that loads only on a condition is clocked through
``chest_clock_gate`` on that condition, and each gate serves four registers
or more. The gate opens on ``scan_en``, so shift clocks every register, and
its registers stay on chains of their own clock. Synthesis infers gates where
the RTL gives a bank of 4 bits or more a load enable, and the gate of
``HOLD`` serves 4 registers. Since release 1.2 the RTL also gates the banks
that used to load in every cycle, by these rules:

- A memory wrapper gates its request address and data on the request, and
  its capture register on the read's return, a register of the read request
  one cycle later. The capture register keeps nothing between ``DOUT`` and
  ``D``, so its condition goes to the gate and never to a multiplexer.
- A pipeline stage is gated on the valid that travels with its data: the rx
  port data on the accepted word, the seeding unit's squares and power, the
  regressor's and output unit's token and delay pipelines, the lane columns'
  read and entry tags and the sequencers' command and read registers.
- A bank that is read without a valid is gated on a registered copy of the
  event that changes its source. The regressor's copy of a lane's tap delays
  loads one cycle after the lane's seed write, which is the cycle in which
  the new delays first reached it before, so the first read address of the
  next packet is formed from them. A gate on the slot valid would bring a new
  seeding's delays one packet late, and one on the seed write itself would
  never copy the last delay.
- Valids, one-cycle pulses and counters stay on the free clock. Gating the
  sequencer's valids or step counter on the update would leave
  ``update_done`` high when idle.
- An enable comes from a local register or from a port with 2 ns or more to
  spare, since the gate's clock arrives ahead of its registers'.

The cycle behaviour at the ports is that of release 1.1. The gated banks hold
their last value where the ungated ones loaded a value that nothing read.

Scan port budgets
~~~~~~~~~~~~~~~~~

In ``shift`` the tester drives and strobes every pin 8.0 ns from the clock
edge of the 40 ns period. In ``func`` the scan ports keep that share of their
chain's clock, 1.25 ns on ``core_clk`` (chains 0 to 14) and 2.0 ns on
``fab_clk`` (chain 15), for inputs and outputs alike.

Floorplan
---------

The outline is a rectangle at 1.6:1, set at RTL freeze from the first
routed layout (run ``base_whole3``): its cells and the macros at the base
revision's 59%. The floorplan script derives it from those figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - routed cells (one column)
     - 2.580 mm2 (2,579,705 um2)
   * - macros (14)
     - 1.154 mm2
   * - core at 59%
     - 6.335 mm2, 3,192.5 x 1,984.5 um (525 rows)
   * - die
     - 3,223.6 x 2,014.7 um (6,494,676 um2), with a margin of 15.4 um in x
       and 15.1 um in y
   * - east strip (7% of the width)
     - from x = 2,997.9 um

Utilization counts the final layout's cells, scan flops, clock tree and
repair buffers included, fill and decap not, and the macros, over the core
area. The row count is rounded up, so the base lands just under 59% with the
freeze's cell area. The wider product banks of release 1.4 add 3.4% of cell
area on the same outline and pins, and the base holds 60.26%. The trial outline before freeze (3,229.6 x 2,018.5 um)
was sized from the synthesized cells times 1.3.

The regions are sized from the synthesized cells, each flop counted at the
size of its scan twin, grown by one factor to the routed cell area (1.13).
Counting scan per region matters for the register file, where flops are
over a third of the area.

- The front end is in the west, only as wide as its memories need. The two
  sample memories stand back to back across the middle of the height with
  their input registers along the west pins, the reference memories are
  stacked near the south edge beside the reference and AHB-Lite pins, and
  the tap state memories are stacked near the north edge beside the tap
  pins.
- The lanes fill the east, stacked from south to north as lanes 0 to 3. Each
  lane's two covariance memories stand side by side with a 20 um gap, pins
  toward the lane's logic. Lanes 0 and 1 put their rows back to back, and so
  do lanes 2 and 3, so no pin edge faces another memory.
- No memory lies in the east 7% of the width, and no north or south pin.
  The second revision therefore removes cells only.
- The two memories of each back-to-back pair keep 2.0 um between their
  north edges. The kit's memory layouts draw NWell up to that edge and
  Metal2 within 0.03 um of it, so abutted memories break NW.b (0.62 um) and
  M2.b (0.21 um). Sign-off's DRC takes the kit's memories as black boxes:
  it sees the two NWells as different nets, which must stand 1.8 um apart
  (NW.b1), and it does not see the other shapes inside. ``make
  memory-edges`` runs the kit's decks on a ring around every memory of the
  routed layout.
- Memories are R0 or MX, at least 20 um from the die edge, with a 4 um halo
  and a 20 um band at 60% density along each pin edge for the capture flops
  and hold cells. Each capture flop is moved next to its ``DOUT`` pin after
  global placement, because the read margin (*Memories*) leaves no room for
  wire.
- Regions for the front end, the register file and each lane guide global
  placement and are sized by their own cell area, so that each stays within
  five points of the block's utilization.
- The register file has a region of its own, 300 um wide, on the south edge
  just east of the reference memories, where its AHB-Lite pins, ``fab_clk``
  and ``fab_rst_n`` stand. The region is cut from the front end and from
  lane 0, whose band grows by what it loses. The fabric clock tree and the
  bus paths therefore start at the pins.
- Pins: ``core_clk`` and ``core_rst_n`` at the southwest corner, samples on
  the west edge, reference streams, AHB-Lite, ``fab_clk`` and ``fab_rst_n``
  on the south, tap streams on the north, scan ports and ``irq`` on the east.
- Signals route on Metal1 to Metal5. The grid has Metal1 rails and TopMetal1
  straps (3 um wide at a pitch of 100.8 um), and Metal5 straps across each
  memory's Metal4 supply pins. The rails stop at each memory's halo, 3.0 um
  on its pin edge, where they stopped with the pairs abutted, so that no
  rail loses a via stack to TopMetal1 beside a halo edge. Metal5 straps
  along the rows were dropped, because they left the rails beside them
  without vias to TopMetal1. TopMetal2 belongs to the chip.

Clock tree
----------

``core_clk`` enters at the southwest corner and most of its sinks are in the
east. The tree must reach every sink within 3.0 ns with a skew of at most
0.6 ns. The budget is 0.8 ns of trunk to a root near the centre of the lanes,
0.6 ns of H-tree with a tap for each lane and each front-end region, and
1.2 ns of local tree and clock gates, 2.6 ns in all. The skew budget is
0.2 ns of deliberate advance at the memories and 0.4 ns for the rest of the
tree. ``fab_clk`` has its own small tree at the register file. Since
release 1.2 the leaves are sized to their loads and are slower, and the
latest routed sinks reach 2.929 ns in the base and 2.992 ns in the strip
revision (runs ``r12_base`` and ``r12_strip``), so the local tree takes
nearly all of the margin.

The tree is built by hand down to the taps and by the tree builder below
them:

- A trunk of sg13g2_buf_16 repeaters, at most 650 um apart, runs from the
  pin north past the reference memories and then to a root at the centre of
  the lanes' sinks. From the root a hub serves each lane and each of three
  front-end bands, and each hub feeds its taps: four across each lane and two
  in each band, 22 in all, at the centres of their shares of the sinks.
- Trunk, hub and tap feeds route on Metal4 and Metal5 at twice the width
  and spacing.
- Every register and clock gate hangs on its nearest tap, registers and
  gates on a buffer each. Each memory has a buffer of its own at its clock
  pins, fed from the nearest tap.
- The tree builder builds below the tap buffers and behind every clock gate,
  with leaves of at most eight sinks, the kit's fanout limit, from 2x, 4x and
  8x cells only. Each leaf is then sized to the smallest cell that holds its
  registers' clock slew within 0.15 ns, so 16x cells stand on the trunk,
  hubs and taps.
- Sized down in full, the tree could take the base below its utilization
  window (58.5 to 59.5%; the strip revision at most 65%). The stage then
  gives area back where it costs least: whole trees behind the gates whose
  clocks run least return to 16x cells, ranked by each gate's toggle rate in
  the workload (``constraints/clock_gate_activity.tcl``, written by ``make
  clock-activity`` from a sign-off run). It stops outside the window unless
  the pending list of the sign-off configuration names the revision's miss.
- The buffers that feed groups of gates, their split stages and the taps'
  buffers of free registers run in every cycle. Each goes to the smallest of
  2x, 4x, 8x and 16x that holds its loads' slew within 0.15 ns and every
  target behind it, spare gates included, at or before its clock's level.
  Below each target the builder's 8x inner cells go to 4x together where
  slew and level hold.
- A gate that drives more than 64 registers and whose clock runs in at
  least half of the workload's cycles is split into clones of at most 32
  registers each, grouped by placement (see *Gate clones*). A gate whose
  registers span more than 600 um is split too, whatever its rate, at the
  widest gap of the middle half of its registers along the longer side,
  until no clone's registers span more. Memory gates stay whole. Each
  clone stands at the centre of its group, takes the gate's own enable and
  test enable and is a target of the balance. Each revision cuts its groups
  from its own placement, so the reach holds in the placement that its tree
  is built on; the strip's logic stays the base's up to cloned gates.
- Each clock gate stands at the centre of its registers, and a tap buffer
  that would drive more than eight pins gets a split stage of its own ahead
  of the balance.
- Each tap also carries one spare gate, ``spare_gate_<tap>``, behind which
  the spare islands of that tap hang (see *Spare cells*).
- The tree builder balances neither its trees against each other nor gated
  against free registers, so a measured balance then puts delay buffers
  ahead of each early target (a tap's free registers, each gate, each
  memory) until it lies within 0.1 ns of the level of its clock. Delay that
  every target below one buffer needs goes in once, ahead of that buffer.
- A line of delay buffers that feeds one gate alone then moves below the
  gate, between the gate and its tree, where it runs only while the gate is
  open, if the gate's enable keeps 0.35 ns of setup slack after the line's
  delay. Memory gates and spare gates keep their lines.
- Each memory's capture gate is a target tied to that memory, 0.175 ns
  after its clock pin, and its request gates are held not before it. A trim
  of three cell sizes per memory ends the stage.
- Routed wires move a memory against its capture registers by up to 0.1 ns
  and slow the smallest leaves most, so the ECO stage trims again on the
  extracted wires, in three rounds: each memory's capture registers come to
  0.16 to 0.19 ns after it with no request register ahead of it, and the
  branches of the sinks within 0.02 ns of the latest one and later than
  2.85 ns get their slowest cells raised, a raise that makes the latest
  sink later being taken back. A gate or a tap later than 2.85 ns moves one
  step up its line of delay buffers, and a gate or a tap's spare gate whose
  sinks are within 0.02 ns of the latest one moves past the split buffer
  that it hangs on, while the net above keeps at most eight pins. Every
  such move keeps the skew within 0.6 ns.
- Hold repair ahead of the ECO keeps 0.1 ns at the memories' inputs and
  0.05 ns at every other end, and the ECO keeps 0.1 ns at every end on its
  extraction. No hold repair pads an end beyond its margin.
- ``fab_clk`` has one tap at the centre of the register file, with
  repeaters every 450 um from its pin.

``make clock-report`` measures insertion and skew at the slow corner with
the memory clock pins and the spare gates included, and lists every memory's
capture advance and earliest request register. It fails a memory whose
capture registers trail it by less than 0.150 ns, or any request register
ahead of it. ``make clock-spans`` fails any clock gate or clone, the memory
wrappers' and the spare gates aside, whose registers lie further apart in x
or in y than the reach of 600 um in the routed layout.

Gate clones
~~~~~~~~~~~

Release 1.3 must hold the insertion to at most 2.90 ns in both revisions,
with a skew of at most 0.6 ns (memories and spare gates included) and every
memory's capture advance at least 0.150 ns. The trims of the ECO stage
already act on the routed leaves, so the margin must come from the depth of
the local trees. In the routed layouts of release 1.2 the latest sinks sit
below the largest gates and behind the taps' free registers. The gates are
chiefly the lane columns' operand, product, total, accumulate, z and shift
gates (77 to 181 registers each), whose trees take three to six levels below
the gate. A gate of at most 32 registers takes two or three, hence the
clones of the tree stage.

.. list-table::
   :header-rows: 1

   * - Gates in the routed base of release 1.2
     - Count
     - Registers
     - Levels below the gate
   * - every gate
     - 450
     - 4 to 312
     - 1 to 7
   * - more than 64 registers
     - 48
     - 72 to 312
     - 3 to 6
   * - of which in the lane columns
     - 24
     - 77 to 181
     - 3 to 6
   * - 9 to 32 registers
     - 87
     - 9 to 32
     - 2 or 3, except three gates (5 and 7)

A clone's clock pin switches in every cycle whether or not it opens, about
3.5 uW at 160 MHz, and more gates on a tap need more split stages of 16x
cells, which also run in every cycle. Splitting all 48 gates would add 194
clock gates. With the gates whose clocks run in at least a tenth of the
workload's cycles (106 clones) the base drew 105.9 mW, over the release's
allowance of 104.8 mW. The split is therefore kept to the gates whose clocks
run in at least half of the cycles (``constraints/clock_gate_activity.tcl``):
the operand and product gates of the four lane columns, 8 gates of 181
registers in 40 clones. Those trees run most, are built from the smallest
cells and set the latest arrivals in release 1.2. The ECO stage then moves
a gate whose registers are still late one step up its delay line.

Gates whose registers lie far apart are split by reach as well, whatever
their rate: 71 clones in the base and 62 in the strip revision in release
1.4. The builder's tree below such
a gate wanders, and the latest target sets the balance level of every
register of its clock. Lane 3's configuration gate, 31 registers over
1.7 mm of the lane, took five levels of the builder's tree with one netlist
and seven, 0.49 ns later, with another of the same function, which moved
the whole routed ``core_clk`` tree of the base 0.18 ns later.

Spare cells
-----------

After tape-out the base layers are the costly masks, so a late change of
function must be possible with new metal masks alone. From release 1.3 both
revisions hold spare cells for it, in islands: small fixed groups of cells
in the standard-cell area of every region. A metal change takes an island's
cells into use by moving vias and wires only.

Island
~~~~~~

We size the island from the block's one functional change, the lane hold of
release 1.1. It added 17 flops (in the register file region the 9
``fab_clk`` flops of ``HOLD`` and its transfer and the 4 ``config_hold``
flops on ``core_clk``, and the 4 ``lane_held`` flops in the schedulers), one
clock gate and about 65 gates (nor4, and4, and2, mux2, a21o, nor2b, nor2 and
buffers). Every island has the same 16 cells, 293.9 um2:

.. list-table::
   :header-rows: 1

   * - Cells
     - Area (um2)
     - Use
   * - 2 sg13g2_sdfrbp_1
     - 68.9 each
     - scan flop with reset, like every register of the block, so that a
       new register shifts and resets like its neighbours. ``Q_N`` saves an
       inverter.
   * - 1 sg13g2_slgcp_1
     - 30.8
     - the island's clock gate, since a new bank loads on its own enable as
       the bank of ``HOLD`` did
   * - 1 each of sg13g2_nand2_1, nor2_1, and2_1, or2_1 and inv_1
     - 7.3, 7.3, 9.1, 9.1 and 5.4
     - any function. A four-input term (the nor4 and and4 of the lane hold)
       takes three of the island's gates.
   * - 1 sg13g2_mux2_1
     - 18.1
     - a load or hold multiplexer, as in the bank of ``HOLD``
   * - 1 sg13g2_xor2_1
     - 14.5
     - compare, count and parity bits
   * - 1 each of sg13g2_a21oi_1 and o21ai_1
     - 9.1 each
     - and-or enables and decodes (the a21o of the lane hold)
   * - 1 sg13g2_buf_4
     - 14.5
     - a new net that is long or fans out, such as an enable to several
       flops
   * - 3 sg13g2_tielo
     - 7.3 each
     - the 24 spare inputs, at most 8 on each (the kit's fanout limit)

Every gate input, the flops' ``D`` and the island gate's ``GATE`` are tied
low. The test enables of the island gate and of both flops are on
``scan_en``, and the flops' ``SCD`` and ``Q`` are in a scan chain. The cells
of an island are placed fixed, in two adjacent rows, so that a metal-only
change finds them where the spare list says.

Placement and count
~~~~~~~~~~~~~~~~~~~

Islands stand on alternate points (a checkerboard) of a 150 um grid over the
standard-cell area of every region. The diamonds ``|dx| + |dy| <= 150 um``
around the points of such a checkerboard tile the plane, so on open area no
standard cell is more than 150 um (Manhattan) from an island, at one island
per 2 x 150^2 = 45,000 um2 of standard-cell area. A point that falls on a
memory or its keep-out moves to the nearest free place. Beside the memories
and at the edges of the core a moved point does not reach every cell that
its diamond held, so a cell left more than 150 um from every island gets an
island of its own. Outside the register file an island whose cells all stay
within 150 um of other islands is then left out.

The register file region is where a register change lands, so it must hold
at least the register-file share of the lane hold in spares: 9 ``fab_clk``
flops, 4 ``core_clk`` flops, a clock gate and about 15 gates. That takes 5
``fab_clk`` islands and 2 ``core_clk`` islands (10 and 4 flops, 7 clock
gates and 63 gates). One island per 45,000 um2 would give the region one or
two, so its islands stand on a checkerboard of 75 um pitch inside the
region, 6 of them in its 300 x 261 um, and the 150 um grid skips it.

The checkerboard over the whole core has 171 points, 29 of them on
memories, and 6 more stand in the register file. Repair and the clock tree place cells where global placement left none, and
the strip maps the islands onto narrower regions, so the stage builds
coverage to 140 um, 10 um inside the pitch, over every point 10 um apart
where a standard cell can stand (off the memories, their halos and hard
blockages): 8 islands cover points that moved grid points left beyond that
reach, and 1 is left out as redundant. The plan's figure of about 115 islands counted the
standard-cell area alone; the points along the core's edges and beside the
memories serve only part of a diamond each, which the count follows. The
spare stage measured:

.. list-table::
   :header-rows: 1

   * - Region
     - ``core_clk`` islands
     - ``fab_clk`` islands
   * - front end
     - 46
     - 0
   * - register file
     - 2
     - 5
   * - lane 0
     - 36
     - 0
   * - lane 1
     - 26
     - 0
   * - lane 2
     - 33
     - 0
   * - lane 3
     - 36
     - 0
   * - all
     - 179
     - 5

These are 184 islands of 16 cells, 2,944 cells and 54,084 um2, with the
spare tap gates, their ties and drivers 56,911 um2: 0.90 points of the
base's core (6.335 mm2) and 0.97 points of the strip revision's (5.888 mm2),
which holds the same spares. Release 1.3, with a register file region 272 um
high, had 186 islands.

The spare report of each routed revision lists the islands by region and
clock and measures the largest distance from any standard cell to its
nearest island, which must be at most 150 um. It fails a register file
region with fewer than 5 ``fab_clk`` or 2 ``core_clk`` islands.

Clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~

An island takes the clock that most clock sinks within 150 um of it take.
In the register file region, where both clocks stand, at least 5 islands
take ``fab_clk`` and at least 2 ``core_clk``. Where that rule gives too few
of one clock, the islands with the largest share of the missing clock's
sinks switch until both counts are met.

The two flops of an island hang on the island's clock gate. Island gates
never hang on a leaf of the tree or behind a functional gate. A leaf's
output already arrives with its registers, so a gate and two flops behind
it would land about 0.2 ns later, past the insertion limit in the lanes,
and behind a functional gate a spare register would load only while that
gate is open.

The tree stage hangs the island gates of each tap behind one spare gate of
that tap, ``spare_gate_<tap>``, an sg13g2_slgcp_1 on the tap's feed ahead
of the tap buffers, as a late functional gate is moved up by the balance,
or where the functional gates of the tap hang when the feed has no room.
Its enable is tied low by a tie cell of its own, and its test enable is on
``scan_en``. A 16x buffer behind it drives the island gates of the tap,
which lie a few hundred microns apart, on the trunk's wide wires. It
switches only when the spare gate opens. In ``func`` only
the clock pins of the spare tap gates switch: one on each of the 22
``core_clk`` taps and one on the ``fab_clk`` tap, 23 in all. Each island
gate is a target of the balance like any functional gate, so its delay
buffers stand behind the closed spare tap gate and draw no power in
``func``, and a spare flop taken into use meets skew and hold without a
change to the tree. The island gates never set the balance's level, so
that the spares cannot delay the functional tree. In ``func`` the timer
sees no clock at the spare flops, because both enables are constant, so
the tree stage and the clock report time the tree with ``scan_en`` high,
which moves no arrival. In ``shift``, ``scan_en`` opens both gates and the spare
flops shift like every other flop.

Spare flops take the reset net of their domain, the net that drives the
most reset pins of that clock's registers, so a flop taken into use needs no
new reset wire. The spares are created after global placement and before
the scan stitch, each island gate's clock pin on its domain's clock port
net. The stitch therefore puts every spare flop into a chain of its own
clock (chains 0 to 14 for ``core_clk``, 15 for ``fab_clk``), and the
routed scan shift simulation covers every spare flop.

Protection
~~~~~~~~~~

Spare logic gates, buffers and tie cells are dont_touch, and so are the tie
cells of the metal revision bits. Spare clock gates and flops are not,
because the tree stage and the balance reconnect their clock pins. The flow
marks them dont_touch around each repair step only and releases them after
it, so that timing repair, buffering and removal leave them alone.

Strip revision
~~~~~~~~~~~~~~

The spares are not in the synthesized netlist, so the strip revision cannot
create its own. The base's spare stage writes a spare list with each island,
its region, clock and position, and for each cell its name, master and
connections. The base's tree stage records which spare tap gate serves each
island, and ``make views`` lists every spare with its final connections and
its scan chain and position.

The strip revision creates exactly the base's list. Each region's islands
stand on the strip's own checkerboard: the base's points of that region are
mapped onto the strip's box of the region. The regions are 6 to 7% narrower,
so the pitch shrinks in x to 139 to 141 um. The register file region is
300 x 249 um in the strip, so its pitch shrinks in y to about 69 um. No pitch
grows, and the spare report measures the strip's coverage as it does the
base's. The strip's netlist stays the base's frozen one, and its
stitch of the base's chain order finds every spare flop.

Metal change
~~~~~~~~~~~~

A new register uses an island's flop. Its ``D`` moves from the tie to the
new logic, and the island gate's ``GATE`` and the spare tap gate's ``GATE``
move from their ties to the change's enable, or to a tie-high cell for a
register on the free clock. The reset, scan and clock wires stay. Spare
gates take their inputs off the ties and their outputs into the new logic,
and the buf_4 drives a long or wide net. Every via and wire above the base
layers may change, while every cell, its place and the wells stay.

``REVISION[7:0]`` records the metal revision. A change sets its bits as
*Metal revision* describes, one via and one wire a bit.
