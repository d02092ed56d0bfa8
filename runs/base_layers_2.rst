Base-layer revision 2 and the second layout of release 1.4
==========================================================

``REVISION`` must tell a release 1.4 die from a release 1.3 die, so its
base-layer revision is 0x02 (interface notes, *Revision*). Synthesis gives a
netlist of the same function but another shape for the raised constant, and
the flow of the first release 1.4 layouts did not close it. This record
gives the diagnosis, the mends of the tree stage and the ECO, the attempts on
power, insertion and utilization, and the new layouts of both revisions.
Figures are from the flow's own reports at the stage named, from our clock
report on the routed layout (``make clock-report CLOCK_STAGE=final``), from
our floorplan check on ``final.def`` and from sign-off's power check
(``signoff run --only power``), each on the layout of the run named. Every
run was made at the release's thread counts (8 for the base, 6 for the
strip), at which the flow repeats bit for bit.

The fault
---------

Run ``rev2_base``: ``make gds`` with the constant at 0x02 and the flow of
commit ``54de679``. It gave the figures of run ``rel15_base`` exactly:

.. code-block:: text

   before the ECO: setup WNS -0.210 ns, hold WNS 0.040 ns
   core_clk insertion 3.155 ns before the trim, 3.086 ns after the ECO
   clock trim: 4203 cells resized, 1 delay buffers added, 802 taken out

The tree stage balances every target (the registers behind each clock gate,
each tap's free registers, each macro) to one level for each clock: 0.1 ns
under the latest target, or its 95th percentile if that is later. Gates
later than the level are first moved up to their tap's feed where it has
room. The targets' arrivals before the balance, from the stage's balance
report (``reports/cts_balance.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Netlist of 0x01 (``rel16_base``)
     - Netlist of 0x02 (``rev2_base``)
   * - Targets of ``core_clk``
     - 697
     - 697
   * - Median, 90th, 95th percentile
     - 2.160, 2.387, 2.561 ns
     - 2.158, 2.389, 2.530 ns
   * - Latest target
     - 2.686 ns (lane 3's reciprocal result gate)
     - 2.909 ns (lane 3's configuration gate)
   * - Level at first, after gates moved up
     - 2.586, 2.483 ns (9 gates)
     - 2.809, 2.651 ns (2 gates)

The bulk of the targets is the same in both. One target set the level:
lane 3's configuration gate, 31 registers (``diag_mantissa``, ``lambda``
and the rest) spread over 1.7 mm of the lane's width, at 2.416 ns in one
netlist and 2.909 ns in the other. Its tree from the builder took five
levels in the first and seven in the second, with stages that crossed the
lane back and forth. Every other target of ``core_clk`` was then delayed to
the later level: the whole tree moved 0.18 ns later at the median, the
routed tree reached 3.155 ns, and the ECO's late-leaf step resized 4,203
tree cells to bring it back to 3.086 ns, which cost power and left an
overflow in its incremental route. In the placement of ``rev2_base``, 40
gates have registers that span more than 600 um, 23 of them outside the
memory wrappers, among them the four configuration gates
(1.6 to 1.8 mm), the reciprocal result gates (1.3 to 1.9 mm) and the
columns' total gates (0.8 to 1.6 mm). Most of them run in fewer than half
of the cycles, so the tree stage's gate clones, which split only gates of
more than 64 registers that run in half of the cycles or more, left them
whole.

Mend: gate clones by reach
--------------------------

The tree stage now also splits a gate whose registers span more than
600 um, whatever its rate, at the widest gap in the middle half of its
registers along the longer side, until no clone's registers span more
(``flow/clock_tree.tcl``, *GATE CLONES*; memory gates stay whole). The base
gets 71 clones in place of 40. Runs ``clones_rev2`` and ``clones_rev1``
laid out both netlists with it, the second at 6 threads:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rev2_base``
     - ``clones_rev2``
     - ``clones_rev1``
   * - Level after gates moved up
     - 2.651 ns
     - 2.457 ns
     - 2.499 ns
   * - Routed insertion before the trim, after the ECO
     - 3.155, 3.086 ns
     - 2.907, 2.880 ns
     - 2.968, 2.908 ns
   * - Tree cells the trim resized
     - 4,203
     - 95
     - 512
   * - Setup, hold after the ECO (flow)
     - +0.048, +0.059 ns
     - +0.055, +0.083 ns
     - +0.052, +0.091 ns
   * - Power (sign-off, typical corner)
     - 114.07 mW (run ``rel15_base``)
     - 107.45 mW
     - not measured

The two netlists now come out within 0.03 ns of each other, and the
outlier no longer sets the level. A second mend was tried and dropped: the
builder's cells below every target more than 0.1 ns after the 95th
percentile one size up, three rounds. It raised 707 cells and moved the
level by 0.001 ns (run ``late_sizing``), since the late targets of the
front end are late for their own trees' depth, not their cells' size.

Power
-----

Release 1.3's goals stand again: at most 104.8 mW in the base and 106.6 mW
in the strip revision. Sign-off's per-instance table of run ``clones_rev2``
(107.45 mW) split by the name of each cell's maker:

.. code-block:: text

   registers of the netlist       43.73 mW
   logic of the netlist           26.05 mW
   the builder's leaves, tree      5.77,  5.76 mW
   balance delay buffers           4.93 mW   (1,273 cells)
   repair buffers                  8.97 mW   (rebuffer, load_slew, fanout)
   16x gate group buffers          3.26 mW   (lanes 2.30, front end 0.96)
   16x tap buffers                 0.96 mW

Attempts, each laid out in full and measured by sign-off's power check:

1. Power recovery after the tree stage's setup repair (run
   ``recover``): the repair changed no cell, at a setup margin of 0.5 or
   of 0.1 ns. The tree stage's setup repair already sizes every cell for
   slack and area together (6,307 of its 17,863 resizes were down), so no
   slack was left to give. Not kept.
2. Gate clones by reach (above): 107.45 mW, 1.2 mW under the first
   release 1.4 layout, from the smaller trim and fewer repair buffers.
3. Delay lines below their gates (run ``below``): a line of the balance's
   delay buffers that feeds one gate alone runs in every cycle. The tree
   stage now moves such a line below its gate, between the gate and the
   gate's tree, where it runs only while the gate is open, if the gate's
   enable keeps 0.35 ns of setup slack after the line's delay is taken
   from it. The ECO's late-gate step takes a stage out below a gate as it
   takes one out ahead of it. 373 lines with 643 delay buffers moved, and
   the balance's delay buffers fell from 4.93 to 2.91 mW. A first run of
   this step in the ECO connected gates' clock pins to their own
   outputs (a variable of the new step shadowed one of the old), which our
   floorplan check found as flops on no clock; the run was dropped.
4. Smaller gate group buffers (run ``below``, with 3): each 16x buffer
   that feeds a group of gates, and each split stage, goes to the smallest
   size that keeps its loads' slew within 0.15 ns and every target behind
   it at or before the level. In the first run the targets behind a tap's
   spare gate were not traced (the way up passes a gate's clock pin, not a
   buffer input), a spare branch went 0.1 ns late and the routed insertion
   rose to 2.974 ns; with the spare gates traced it is 2.873 ns. 34 of 100
   buffers went down. Run ``below``: base 105.04 mW, strip revision
   106.67 mW.
5. The taps' 16x buffers of free registers sized the same way, and 2x
   allowed for all of them (run ``taps``): 56 of 123 buffers went down.
   Base: routed insertion 2.879 ns, flow setup +0.052 ns and hold
   +0.095 ns, 60.54% of the core; strip: 2.907 ns, 65.10%, and sign-off's
   slack check passed (setup +0.071 ns, hold +0.096 ns). The power runs of
   this layout were lost with the machine that made them and were not
   repeated.
6. The builder's 8x inner cells to 4x below each target where slew and
   level hold (run ``inner``, the flow of commit ``d11ef3d``): 629 of
   1,095 went down in the base and 676 of 1,213 in the strip. This is the
   flow of the final layouts below: 104.15 mW in the base and 105.12 mW in
   the strip revision, both within release 1.3's goals.

Utilization
-----------

The specification asks 59% for the base and about 65% for the strip
revision; our floorplan check and the tree stage's guard hold 58.5 to 59.5%
and at most 65%. The outline and every pin stand where release 1.1 put
them, the memories where release 1.2 put them, and the 25 x 21 product
banks of release 1.4 add 3.4% of synthesized cell area (67,600 um2). Below
59.5% the base needs 78,600 um2 less than the first release 1.4 layout.
Where the base's 2.56 mm2 of standard cells go (``final.def`` of
``rel16_base``): 1.34 mm2 of the netlist's registers, 0.88 of its logic,
0.12 of repair buffers (of them about 3,500 buffer the scan enable to
21,359 pins at the kit's fanout of eight), 0.08 of clock tree, 0.06 of
spare islands, 0.05 of tie cells and 0.03 of hold buffers.

Attempts:

1. Gate clones by reach: 60.46% (``clones_rev2``), from 60.74%.
2. Power recovery (above) changed no cell.
3. Shared tie cells (run ``ties``, at placement only): loads of one
   region within one tile of 40 um, and then of 15 um, sharing a tie cell
   up to the fanout of eight, took 2,610 and 1,766 tie cells out
   (about 19,000 and 12,800 um2, 0.3 and 0.2 points). The placement repair
   then reported that 2,321 and 1,766 pins went on sharing tie cells that
   it would give their own, where its rows had room. A constant net that
   crosses a tile can pick up a neighbour's edge, so the step was not
   kept.

4. The tree's gate, tap and inner buffers sized down (attempts 4 to 6 of
   *Power*): 60.43% in the final base.

The strip revision holds 64.99%, within its window. The base's miss stays
listed as ``utilization_base`` in ``signoff/pending``, with 60.43%: the
remaining 0.9 points are the wider banks' area on an outline that no pin
may leave.

Insertion
---------

Release 1.3 listed its 2.90 ns goal as missed at 2.922 ns (base). The first
release 1.4 layout reached 2.968 ns in the base and 2.922 ns in the strip
revision. The routed ``core_clk`` insertion of each attempt, from the ECO
stage's report:

.. list-table::
   :header-rows: 1

   * - Run
     - Base
     - Strip
   * - ``rev2_base`` (unchanged flow, 0x02 netlist)
     - 3.086 ns
     - not laid out
   * - ``clones_rev2`` (gate clones by reach)
     - 2.880 ns
     - not laid out
   * - ``below`` (and delay lines below gates, gate group buffers)
     - 2.873 ns
     - 2.887 ns
   * - ``taps`` (and tap buffers)
     - 2.879 ns
     - 2.907 ns
   * - ``inner`` (and inner cells; the final layouts)
     - 2.881 ns
     - 2.934 ns
   * - ``slowest`` (``inner`` with the ECO's late-leaf step taking the
       slowest stage of any size; not kept)
     - 2.881 ns
     - 2.928 ns

The base meets the 2.90 ns goal in every run with the clones by reach.
The strip revision meets it in run ``below`` only, at 106.67 mW against
its goal of 106.6 mW; in the final layout it reaches 2.934 ns, 12 ps later
than its first release 1.4 layout. Its latest registers are those of lane
0's operand gate clone 5: 2.515 ns on the tree stage's estimate and
2.934 ns routed. In the base that clone's 31 registers lie within 66 um
in x and 216 um in y; in the strip revision they span 1,246 um (x = 1,392 to
2,638 um), and the builder's tree below the clone reaches the far ones
through a 545 um stage of 8x buffers. The strip revision takes the base's
clone groups by name, since both revisions keep one netlist, but its own
placement spreads the operand gates' groups: by ``make clock-spans``, 12
of its 71 clones have registers over more than 900 um (half-perimeter), up
to 2,022 um, against at most 782 um in the base (mean 564 against 381 um).
This is the fault of the base's first layout in another form: a gate whose
registers lie far apart gets a deep, slow tree. A mend would hold each
clone group together in the strip's placement; it was not tried. Run
``slowest`` let the ECO's late-leaf step raise the slowest stage of a late
branch whatever its size, where it had raised the slowest cell under 8x
first (the leaf of that branch, 0.06 ns, against 0.22 to 0.28 ns for its
8x stages). It raised four 8x cells of that clone's tree to 16x and
the strip came to 2.928 ns, 6 ps earlier, still past 2.922 ns: the
branch's long stages stay, so it was not kept. The goal stays missed in the strip revision.

Final layouts
-------------

Both revisions from the 0x02 netlist and the flow of commit ``d11ef3d``,
the base at 8 threads and the strip at 6, the same as run ``inner``. The
record runs ``rec17_base`` and ``rec17_strip`` (``signoff run --record
--only bench,size,placement,routing,timing,power,goals``) measured them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - Gate clones; balance level after moving gates up
     - 71; 2.457 ns
     - 71 (the base's); 2.373 ns
   * - Delay lines moved below their gates
     - 341, 544 delay buffers
     - 363, 602 delay buffers
   * - Gate and tap buffers sized down; inner cells 8x to 4x
     - 56 of 123; 629
     - 63 of 124; 676
   * - Routed insertion before the trim, after the ECO; cells resized
     - 2.953, 2.881 ns; 255
     - 2.941, 2.934 ns; 147
   * - ``core_clk`` on the routed extraction (clock report)
     - 2.274 to 2.881 ns, mean 2.624, skew 0.350 ns
     - 2.204 to 2.934 ns, mean 2.572, skew 0.474 ns
   * - Memory capture advance; request registers behind
     - 0.154 to 0.190 ns; 0.042 ns or more
     - 0.153 to 0.207 ns; 0.017 ns or more
   * - Setup (slow corner), hold (every mode and corner, the fast one worst)
     - +0.128 ns, +0.096 ns
     - +0.110 ns, +0.060 ns
   * - Power at the workload (sign-off, typical corner)
     - 104.15 mW (goal 104.8)
     - 105.12 mW (goal 106.6)
   * - Utilization (floorplan check on ``final.def``)
     - 60.43% (59% missed, listed)
     - 64.99%

The power by group (``make power-breakdown`` on ``rec17_base`` and
``rec17_strip``): clock network 20.60 and 21.47 mW, and in the base
registers 43.56, logic 36.46 and memories 3.53 mW. The spares draw 0.127
and 0.133 mW.

What was not checked
--------------------

- ``COLUMNS`` = 2 was not laid out.
- The shared tie cells were judged at placement only, by the repair's
  report; no route or sign-off was run on them.
- The power of run ``taps`` was not measured: its runs were lost with the
  machine that made them.
- No step holds the base's clone groups together in the strip's placement
  (*Insertion*).
- The strip revision's hold slack at the fast corner fell from +0.093 ns
  in its first release 1.4 layout to +0.060 ns, on an input path
  (``ref0_data[19]`` into its port register); why was not traced.
