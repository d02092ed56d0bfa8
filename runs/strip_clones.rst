Gate clones of each revision's own placement, and the third layout of release 1.4
===================================================================================

The second layout of release 1.4 (runs ``rec17_strip`` and ``rel17_strip``)
gave the strip revision a core clock insertion of 2.934 ns, 12 ps later than
the 2.922 ns listed for its first layout. This record gives the cause, the
mend, the check that now holds both revisions to it, the attempts on the
2.90 ns goal and the new layouts. Figures are from the ECO stage's report
(``reports/eco_clock_trim.txt``, which equals our clock report on the routed
extraction), from our floorplan check on ``final.def``, from ``make
clock-spans`` and, for the final layouts, from the release runs named. Every
run was made at the release's thread counts (8 for the base, 6 for the
strip), at which the flow repeats bit for bit.

The cause
---------

The tree stage split every gate whose registers span more than 600 um
(``clone_reach``), but measured the spans in the base's placement only: the
strip took the base's clone groups by name, and its own placement spread
them. ``make clock-spans`` (below) on the routed strip of run
``rec17_strip`` fails 21 gates and clones, against none in the base:

.. code-block:: text

   FAIL clone g_lane\[1\].u_lane.g_column\[0\].u_column.u_gate_operand.u_cell_clone_3: registers 1772.2 um apart, beyond the reach of 600.0 um
   FAIL clone g_lane\[0\].u_lane.g_column\[0\].u_column.u_gate_operand.u_cell_clone_4: registers 1317.1 um apart, beyond the reach of 600.0 um
   FAIL clone g_lane\[0\].u_lane.g_column\[0\].u_column.u_gate_operand.u_cell_clone_5: registers 1245.6 um apart, beyond the reach of 600.0 um
   FAIL gate g_lane\[3\].u_lane.g_column\[0\].u_column.u_gate_operand.u_cell: registers 1222.3 um apart, beyond the reach of 600.0 um
   ...
   gates 728, 479 judged, widest 1772.2 um (g_lane\[1\].u_lane.g_column\[0\].u_column.u_gate_operand.u_cell_clone_3)
   FAIL 21 clock gates with registers beyond the reach

Six of them are the gates themselves, whose registers left behind after the
base's cut also spread in the strip.

The mend
--------

Both revisions now cut their clone groups in their own placement, with the
same rule (commit ``b62f5f8``): clones of at most 32 registers for gates of
more than 64 registers whose clocks run in at least half of the cycles, and
then halves at the widest gap until no group spans more than the reach. The
requirements let the strip rebuild its clock tree, and sign-off's ``frozen``
check allows cloned gates in the logic it holds: the strip's ``frozen``
check against the routed base passed with 68 clones against the base's 71
(``signoff run --only frozen``, 4 of 4 items). The base's layout is the same
bit for bit as before.

The check
---------

``make clock-spans`` (``scripts/clock_spans.tcl``) fails on any clock gate or
clone whose registers, found through the buffers and inverters below it, lie
further apart in x or in y than ``clone_reach`` in the final layout. It
judges 479 gates and clones of 728 in the base; the memory wrappers' gates,
which the tree stage keeps whole (their capture and write registers line a
memory's edge, up to 1,198 um in the base), and the spare gates, whose
clocks are off in ``func`` and which never set the balance level, are
printed and not judged. It fails the routed strip of ``rec17_strip`` as
above and passes both new layouts (widest 598 um in the base and 585 um in
the strip). ``make clock-spans-bad`` moves one register of a clone and one
of a gate 700 um away in copies of the routed layout, narrows the reach to
100 um and names a missing layout: each fails with its line, and the
unmodified layout passes. CI runs the check on both revisions and the bad
cases on the base, and ``make signoff`` runs it on each routed layout.

Insertion
---------

With its own clones the strip's latest sinks moved to other trees. Each run
below is ``make final`` of both revisions on the flow named; a changed stage
is rebuilt from its inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Strip: insertion, utilization
     - Base: insertion, utilization
     - What set the strip's latest sink
   * - ``own_clones``
     - ``b62f5f8``
     - 2.935 ns, 65.08%
     - 2.881 ns, 60.43% (unchanged)
     - channel 0's output entry gates: 40 registers over 250 x 480 um, four
       to six levels of the builder's tree (0.64 to 0.74 ns below the
       gate), behind a 0.34 ns split stage
   * - ``split_up``
     - ``own_clones`` with the ECO moving every gate later than 2.85 ns
       past its split buffer
     - 3.033 ns
     - 3.090 ns
     - 56 gates moved onto their gate buffers' nets, which then fed their
       other loads later; not kept
   * - ``path_undo``
     - ``own_clones``, a late-leaf pass undone by the latest sink's path
     - 2.902 ns, 65.11%
     - 2.881 ns, 60.43%
     - the whole pass had been undone when one of 164 raises made the
       latest sink 0.013 ns later
   * - ``hold_guard``
     - ``path_undo`` with hold repair to 0.05 ns before the ECO, 0.1 ns at
       the memories
     - 2.939 ns, 65.04%
     - 2.890 ns, 60.33%
     - channel 0's schedule registers, on a tap behind six delay buffers
   * - ``late_taps``
     - ``hold_guard``, late taps moved up their delay lines
     - 2.924 ns, 65.03%
     - 2.890 ns, 60.33%
     - channel 0's output entry gates again
   * - ``leaf_window``
     - ``late_taps``, late-leaf passes on the sinks within 0.02 ns of the
       latest
     - 2.923 ns, 64.94%
     - 2.890 ns, 60.52%
     - the base's routed setup repair added 1,194 buffers for three late
       ends (+0.3% of cell area)
   * - ``few_cells``
     - ``leaf_window``, few-cell setup repair on the routed database
     - 2.923 ns, 64.94%
     - 2.890 ns, 60.34%
     - output entry 1 of channel 0
   * - ``split_window``
     - ``few_cells``, a gate within 0.02 ns of the latest moved past its
       split buffer
     - 2.923 ns, 64.96%
     - 2.890 ns, 60.34%
     - output entry 4 of channel 0, whose leaves the window reached only in
       the last passes
   * - ``leaf_passes``
     - ``fb34d3b`` (eight passes a round)
     - 2.913 ns, 64.95%
     - 2.890 ns, 60.34%
     - spare flops of seven front-end islands, behind their tap's spare gate
       on a 0.22 ns split stage
   * - ``spare_split``
     - ``9e0a0c1``, the spare gate moved past its split buffer
     - 2.904 ns, 64.96%
     - 2.890 ns, 60.34%
     - output entry 1 of channel 0 (below)
   * - ``rounds4``
     - ``spare_split`` with a fourth trim round, strip ECO only
     - 2.904 ns
     - -
     - no step applied in the fourth round; not kept

The three attempts on the goal, each from the paths of the run before it:
the clone groups of the strip's own placement (2.935 ns), the ECO's late
leaves, taps and split buffers (2.913 ns), and the spare gates past their
split buffers (2.904 ns). The strip revision keeps its listed figure
(2.922 ns) and misses the 2.90 ns goal by 4 ps. Its latest sinks are the
registers of channel 0's output entry 1: the builder's tree below that gate
runs through a 16x buffer 300 um away before it comes back to the
registers, and the gate stays behind its 0.36 ns split stage, since the gate
buffer above already feeds eight pins, the kit's limit, after the ECO moved
output entry 4 and the front end's spare gate onto it. A tree of the output
entries' own shape was not tried.

Utilization
-----------

Each change moves the strip's utilization by up to 0.1 points through the
repair that follows it, and its window is at most 65%. Two changes took area
out where it bought nothing: hold repair before the ECO padded every end to
0.1 ns although only the memories need more than the 0.05 ns that the ECO
keeps everywhere (base 60.43% to 60.33%, strip 65.11% to 65.04%), and the
late-leaf step raised every sink past 2.85 ns, 478 cells for 4,200 um2 in
the strip, most on branches that were not the latest. The ECO's setup
repair on the routed database now changes only a few cells of the failing
paths.

Final layouts
-------------

Both revisions from the flow of commit ``9e0a0c1``: ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone (runs ``rel18_base`` and
``rel18_strip``; the base's sign-off ran again alone after the machine's
memory limit had ended it beside a record run), ``make equiv-layout`` on
both, and the record runs ``rec18_base`` and ``rec18_strip`` on the same
layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Strip
   * - Sign-off under the release bars
     - PASS, 30 checks, ``record`` 17 of 17
     - PASS, 31 checks, ``frozen`` 0 changes, ``record`` 17 of 17
   * - Core clock insertion (our clock report, routed)
     - 2.260 to 2.890 ns, mean 2.617, skew 0.374 ns
     - 2.234 to 2.904 ns, mean 2.614, skew 0.414 ns
   * - Memory capture advance
     - 0.157 to 0.236 ns, requests 0.025 ns behind or more
     - 0.155 to 0.210 ns, requests 0.018 ns behind or more
   * - Widest judged gate or clone (``make clock-spans``)
     - 598 um (71 clones)
     - 585 um (68 clones)
   * - Setup, hold (sign-off)
     - +0.114, +0.098 ns
     - +0.129, +0.088 ns
   * - Power at the workload
     - 103.70 mW (goal 104.8)
     - 103.49 mW (goal 106.6)
   * - Utilization
     - 60.34% (listed miss of 59%)
     - 64.96% (at most 65%)
   * - IR drop, VDD and VSS
     - 0.09%, 0.08%
     - 0.11%, 0.08%
   * - ``make equiv-layout``
     - EQUIVALENT
     - EQUIVALENT

The project's scripts passed on both in the release run: route check, scan
shift (16 chains), four-state reset (20 of 20), floorplan (the base's
utilization shown as its listed miss), clock spans, pin and memory tables,
spare report (134.2 and 143.3 um), power breakdown and clock report, and
the pin comparison of the pair (413 pins).

What was not checked
--------------------

- The memory wrappers' and the spare gates' spans are not judged (above).
- A tree of the output entries' own shape was not tried, nor a placement
  step that holds each clone group together.
- The runs of the table were laid out on the working tree and not signed
  off; only the final layouts were.
