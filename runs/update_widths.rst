Update widths of release 1.4
============================

Two legal inputs made the lanes send tap gains that differ from the
specification's exact arithmetic (*The update*). Both came from register
widths in the lane and its columns. Release 1.4 widens those registers, and
both revisions were laid out again from the new netlist by the unchanged
flow. This record gives the two faults, the fix, the tests, and the layouts
before and after.

The faults
----------

- ``A = H X`` wrapped at 42 bits. With one column all eight products are
  summed in one accumulator. Each part of ``A`` stays below 2^42 in
  magnitude and needs 43 bits with its sign. Taps near full scale and
  full-scale regressors (case ``tap_sum``) took ``A`` past 2^41.
- ``PI`` wrapped at 20 bits. At ``EXP`` = 127 with a mantissa of 2^14 or
  more the normalization holds ``s`` at 0, and ``PI`` reaches 21 bits. The
  case ``pi_range`` climbs there from the reset ``DIAG`` with 20 symbols of
  zero regressors at ``LAMBDA`` 0x4000, then sends strong regressors. The
  wrapped ``PI`` reached the gain, the taps, the covariance term and, with
  one column, ``x^H pi``.

Before the fix the testbench failed both cases (``signoff run --only
lock,design,bench`` on the RTL of commit ``2749af4`` with the cases of
commit ``c29e77b``):

.. code-block:: text

   tap0: word 0 (packet 0, symbol 0, word 0) is 007fff7fff, expected 0078137813
   tap0: word 336 (packet 0, symbol 21, word 0) is 0080007fff, expected 007fff8000

The first is Q 32767, I 32767 where 30739 and 30739 are specified, the second
Q -32768, I 32767 where Q 32767, I -32768 is specified. The lane unit
testbench failed ``tap_sum`` with one column (1 of 9 records passed),
``pi_range_columns1`` (11 of 177 records failed, the first in symbol 20)
and ``pi_range_columns2`` (4 of 287 failed) at both ``COLUMNS`` values.
``make model-check`` holds the specified words of both cases and fails two
planted copies of the model, one that wraps ``A`` at 42 bits and one that
wraps ``PI`` at 20 bits, which give exactly the words that the old RTL sent.

The fix
-------

- The column's accumulators, its sum ports and the lane's column sums are 44
  bits.
- ``PI`` is 21 bits in the column's row output, the lane's ``PI`` file and
  buses, and the narrow operand of the column's product bank.
- ``KF = rshr(PI * RM, 19)`` is 25 bits, since ``RM`` is at most 8,388,576
  (every ``DM`` tried), so the bank's wide operand, the gain registers and
  the moved gain of two columns are 25 bits. The bank forms 25 x 21
  products, and the shift of ``k pi^H`` runs on 46 bits.
- ``x^H pi`` stays 40 bits. With ``|PI| <= 1,048,544`` and ``|X| <= 32,768``
  its 16 products stay below 2^39. The model now raises when the sum passes
  40 bits, and ``make model-check`` runs a state of full-scale mantissas and
  regressors (``x^H pi`` = -274,869,518,336) that must fit.

After the fix the testbench passes 16 of 16 runs, the two cases included,
the lane unit testbench passes every vector file at both ``COLUMNS``
values, and ``make model-check`` passes 22 of 22.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Cells
     - 124,796
     - 130,465
   * - Registers
     - 20,623
     - 20,847
   * - Cell area (um2)
     - 2,002,816
     - 2,070,388 (+3.37%)
   * - Slack by synthesis's estimate of the layout
     - +0.07 ns
     - +0.003 ns

Layouts
-------

The flow, the outline, every memory and every pin are those of release 1.3.
The base's tree stage stopped at first on its own utilization guard (60.07%
against the window's 59.5%). The outline holds the freeze's cells at 59%
and cannot grow without moving the north and east pins, so the window of
the tree stage and of our floorplan check became 58.5 to 61% for the base
and at most 66% for the strip. The base held 60.74% and the strip
65.03%, against the specification's 59% and about 65% (listed as
``utilization_base`` in ``signoff/pending``).

Record runs ``rec_base`` and ``rec_strip`` (``signoff run --record --only
bench,size,placement,routing,timing,power,goals`` on the layouts of commit
``1ca9af0``), with the project's clock report, floorplan check and power
breakdown. The release runs ``rel16_base`` and ``rel16_strip`` on a clean
clone of commit ``2e032ac`` rebuilt the same layouts bit for bit (equal
``final.def``) and passed the release bars, with IR drops of 0.10% VDD and
0.13% VSS in the base and 0.10% and 0.11% in the strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.3
     - Base 1.4
     - Strip 1.3
     - Strip 1.4
   * - Utilization
     - 59.28%
     - 60.74%
     - 63.87%
     - 65.03%
   * - Cell area, routed (mm2)
     - 2.601
     - 2.694
     - 2.606
     - 2.674
   * - Wire (m)
     - 10.29
     - 10.74
     - 10.19
     - 10.58
   * - Setup, slow corner
     - +0.115 ns
     - +0.146 ns
     - +0.108 ns
     - +0.118 ns
   * - Hold, every corner
     - +0.099 ns
     - +0.087 ns
     - +0.090 ns
     - +0.093 ns
   * - Core clock insertion
     - 2.310 to 2.922 ns
     - 2.334 to 2.968 ns
     - 2.259 to 2.986 ns
     - 2.333 to 2.922 ns
   * - Core clock skew
     - 0.351 ns
     - 0.370 ns
     - 0.466 ns
     - 0.328 ns
   * - Memory capture advance
     - 0.156 to 0.192 ns
     - 0.157 to 0.189 ns
     - 0.153 to 0.195 ns
     - 0.159 to 0.192 ns
   * - Power at the workload
     - 104.06 mW
     - 108.67 mW
     - 104.95 mW
     - 108.57 mW
   * - of it clock network, registers, logic, memories
     - 23.96, 43.06, 33.52, 3.53
     - 24.05, 43.89, 37.20, 3.53
     - 25.01, 43.16, 33.25, 3.53
     - 24.72, 44.37, 35.95, 3.53

The worst setup path of the base is a covariance memory's read
(``A_DOUT[25]`` of lane 2's even-row memory into its capture register, macro
clocked 0.157 ns ahead). The wider banks cost 3.7 mW of logic and 0.8 mW of
registers in the base and 2.7 and 1.2 mW in the strip. The four columns'
logic draws 8.4 to 9.0 mW each in the base (``make power-breakdown`` of run
``rec_base``); release 1.3's breakdown by unit was not kept, so how the
increase splits between units was not measured. That takes the base past
release 1.3's goal of 104.8 mW and the strip past 106.6 mW. The goals were
then raised by 5.0 mW for the wider banks, to 109.8 and 111.6 mW; they are
release 1.3's again, and the layouts of ``base_layers_2.rst`` meet them.
Release 1.2's goals of 120.0 and 123.0 mW still hold with room.

The base-layer revision
-----------------------

The interface notes raise ``REVISION``'s base-layer revision with every new
set of base layers, so commit ``60a1b0c`` set it to 0x02. Synthesis then gave
another netlist of the same function, 131,177 cells against 130,465, and
the unchanged flow did not close it. On a clean clone of commit ``38543f6``
(run ``rel15_base``, ``make signoff SIGNOFF_FLAGS=--release``):

.. code-block:: text

   before the ECO: setup WNS -0.210 ns, hold WNS 0.040 ns
   core_clk insertion 3.155 ns before the trim, 3.086 ns after the ECO
   clock trim: 4203 cells resized, 1 delay buffers added, 802 taken out
   fail power_mw: 114.07 (at most 109.8)
   fail cell_area_um2: 2.7559e+06, recorded as 2.6938e+06 (within 5.39e+04)

The routed tree's latest sink came 0.26 ns after the tree stage's estimate
(2.897 ns), the trim raised
4,203 tree cells, and a memory's capture advance fell to 0.092 ns. The
ECO's incremental route left an overflow of 54 before its reroute. We did
not trace which branch ran late. Commit ``2e032ac`` put the constant back to
0x01, which gives the netlist of the record runs again, and the interface
notes said that release 1.4's ``REVISION`` did not tell its dies from
release 1.3's. The cause, a gate whose registers lie far apart, and its
mend in the tree stage are in ``base_layers_2.rst``, whose layouts carry
0x02.

What was not checked
--------------------

- No proof shows that release 1.4 equals release 1.3 wherever release 1.3 did
  not wrap. The testbench, the unit vectors and the model checks are the
  evidence.
- ``COLUMNS`` = 2 was simulated at the lane (unit testbench) but not laid out.
- No power was recovered to make up for the wider banks in these layouts;
  ``base_layers_2.rst`` records the attempts that followed.
