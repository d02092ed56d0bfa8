Memory pairs apart, and the fourth layout of release 1.4
========================================================

Every memory of the block stands in a pair, R0 below and MX above, with the
two north edges facing and the pin edges facing out. Up to the third layout
of release 1.4 the two memories of a pair abutted; they now stand 2.0 um
apart. The kit's memory layouts
draw NWell up to the north edge and Metal2 within 0.03 um of it (0.025 um in
the single-port memories), so each shared edge broke the kit's rules. This
record gives the fault, the check that now finds it, the gap, the grid and
clock tree fixes that followed, and the new layouts. Core clock figures are
from the ECO stage's report, which equals ``make clock-report
CLOCK_STAGE=final`` on the routed extraction; the final figures are from the
release runs named. Every run was made at the release's thread counts (8
for the base, 6 for the strip).

The fault
---------

Sign-off's DRC takes the kit's memories as black boxes: their pins and the
spacing of other metal to them are checked, not the shapes inside one
memory against those inside its neighbour. It passed the third layout.

``make memory-edges`` (below) on the routed base of the third layout
(commit ``53d708c``, rebuilt with ``make gds``):

.. code-block:: text

   14 memories
   6 lone copies (master and orientation)
   117165 markers in the cut, 24 at the band that the lone copies show too
   FAIL M2.b: 6720 markers at a memory's edge, at (436.960, 1016.795); (627.300, 1016.795); (1414.475, 487.590) and more um
   FAIL NW.b: 16 markers at a memory's edge, at (2020.320, 487.615); (2436.820, 1546.015); (2436.820, 487.615) and more um
   memory edges: FAIL, 6736 markers, 14 memories

M2.b (0.21 um) breaks on all seven shared edges, and NW.b (0.62 um) on the
four of the two-port memories, where the NWell of one memory stops short of
the other's by less than the rule. Before the check was written, a pair of
each master was cut out by a one-off KLayout script (not kept) and run
through the kit's main deck and extra rules at several gaps. The two-port
pair showed 1,034 M2.b and 4 NW.b markers at 0 um and none at 0.62 or
1.0 um; the single-port pairs showed 648 (256 x 32) and 1,288 (256 x 64)
M2.b markers at 0 um and none at 1.0 um.

The check
---------

``make memory-edges`` (``scripts/memory_edge_drc.py``) cuts a ring of 4 um on
both sides of every memory's boundary out of the routed GDS, flat, and runs
the kit's main deck and its extra rules (``sg13g2_maximal``) on it, density
left out, in four runs side by side. A cut makes markers of its own where it
crosses shapes, so a marker counts only where it touches the band of 1.5 um
about a boundary and a lone copy of the same memory, cut and checked the
same way, does not show it. The two rings of a pair are cut together, so
that their shapes join as drawn. A whole revision takes about 2 min 45 s at
8 threads.

``make memory-edges-bad`` moves the lowest two-port pair back to back in a
copy of the routed GDS. The check fails it with M2.b (1,034 markers) and
NW.b (4), and passes the same pair unmodified. A copy with a memory taken
out, a missing file and a 5 s time-out fail as checks that did not run, and
the time-out leaves no job of its run behind (5 of 5). The earlier cut,
without the pairs cut together, reported other rules along the shared edges
of the third layout and 192 markers on a clean layout, since two
overlapping cuts of one memory left their own edges inside each other.

The gap and the grid
--------------------

The two memories of a pair first kept 1.0 um between their north edges,
each 0.5 um further out than the shared edge of an abutted pair, against
the 0.62 um of NW.b. ``make memory-edges`` passed both revisions. Sign-off
did not: ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of
commit ``0251708`` failed the base's ``drc`` on one rule, and was stopped
there (run ``gap1_base``):

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1480 s
           fail rule/NW.b1: 1052 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2139.18, 1546.02) in chirk_chest, (2227.57, 1546.02) in chirk_chest, (2148.02, 1546.02) in chirk_chest and 1049 more
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)

The deck finds an NWell's net through its taps and the metal above them.
Sign-off takes the memories as black boxes, and to it the NWells on either
side of the gap are two nets, so NW.b1 asks 1.8 um between them. Abutted,
they had touched and merged into one. Our check cuts the memories' own
shapes, which join both NWells to VDD, so it applies NW.b.
The pair gap is now 2.0 um, each memory 1.0 um further out, which meets
both rules. The memory tables of both revisions were written again by
``make memory-table`` from the floorplans that placed them.

The grid cuts its Metal1 rails at each memory's halo. With the full 4 um
halo around the memories moved 0.5 um, the reference stack's upper and the
tap state stack's lower memory put a halo edge 0.12 um from a rail, and the
grid dropped that rail's via stacks to TopMetal1: 9 in the base and 8 in the
strip (``reports/grid_failed_vias.rpt``), which left the VSS rail at
317.52 um fed at points 604.8 um apart. The third layout had none. Two
fixes were tried:

- The stacks take the whole gap on the side of the die edge, so their halos
  stay 0.62 um or more from a rail. The grid was whole, but the base's core
  clock came to 3.106 ns, over the 3.0 ns limit: a spare flop behind its
  tap's spare gate, which hung on a 0.39 ns delay stage. With the spare gate
  moved up past that stage it came to 3.011 ns, the latest registers those
  of channel 0's output delay gate behind the same stage, which the skew
  floor kept in place. Not kept.
- The grid's halo on each memory's pin edge is narrower by the distance
  that the memory moved, 3.0 um with the 2.0 um gap. Kept. At 1.0 um the
  core grid's Metal1 rails, their 13,483 via stacks and the TopMetal1
  straps were the same shapes as those of release 1.3's grid. At 2.0 um the
  rails at 317.52 and 1697.22 um lose the segment over the reference and
  tap state stacks, with its 9 via stacks, since the 4 um placement halo
  now cuts the rows beside those memories and no cell sits on it.

The grid stage now stops when any via fails. With the full halo and the
1.0 um gap it stops on 9 vias ("the grid could not place every via"); the
kept grid passes with none in both revisions, and every supply pin matches
the release 1.1 table (415 of 415).

The core clock
--------------

Each step below was laid out again from the floorplan or from the routed
database of the one before it.

.. list-table::
   :header-rows: 1

   * - Layout
     - Base
     - Strip
   * - third layout, pairs abutted (runs ``rel18_base``, ``rel18_strip``)
     - 2.890 ns
     - 2.904 ns
   * - 1.0 um gap, full grid halo (commit ``362953c``)
     - 2.942 ns
     - 2.847 ns
   * - the same, a late tap with memory request registers moves up its
       delay line (commit ``2815343``)
     - 2.926 ns
     - 2.847 ns
   * - the stacks take the whole gap, spare gates past a delay stage
     - 3.011 ns
     - 3.018 ns (before the spare change)
   * - 1.0 um gap, pin-edge grid halo
     - 3.077 ns, skew 0.654 ns
     - 2.847 ns
   * - the same, split moves only below a tree buffer (commit ``0251708``)
     - 2.930 ns, skew 0.395 ns
     - 2.847 ns, skew 0.371 ns
   * - 2.0 um gap (commit ``943192b``)
     - 2.856 ns, skew 0.249 ns
     - 2.864 ns, skew 0.288 ns

The base's 42 latest registers with the first gap hung on tap
``clock_tap_front_end_1_0`` (2.900 to 2.942 ns), behind four delay buffers.
The late-tap step left any tap with a memory's request or capture registers
to the memory trim, and this one clocks the request register of channel 1's
sample memory. Such a tap now moves as a request gate does, while each of
its request registers still trails its memory by 0.02 ns; in the base it
moved with them 0.047 ns behind. Not kept: the late taps ahead of the late
gates in each round (2.926 ns) and a fourth trim round (3.058 ns).

With the pin-edge grid halo the base's latest registers were those of lane
3's ``u_gate_second`` (3.077 ns). The ECO had moved two other gates past the
split buffer that feeds it, onto the net of the delay buffer
``clock_delay_80`` (``sg13g2_buf_2``). That stage then drove 0.082 pF with a
slew of 0.267 ns and took 0.260 ns, and the registers below the split
became the latest sinks. A gate, or a tap's spare gate, now moves past a
split buffer only where a buffer of the tree's own sizes, not a delay
buffer, drives the net that it joins. The spare trim also moves a tap's
spare gate up past a delay buffer, as it did past a split buffer.

The new layouts
---------------

Both revisions meet the 2.90 ns goal of release 1.3 at 2.0 um. The strip
revision holds 65.14% of its core, 0.18 points more than the third layout,
through the hold repair after its clock trim (1,135 hold buffers in the
ECO's first round), against the 65.0% that the floorplan check holds for
the specification's "about 65%". It is listed as ``utilization_strip``;
no attempt was made on it. The base holds 60.58%, listed as before. At
the strip's tree stage, on the placement's estimate, channel 0's
reference memory has a capture advance of 0.137 ns and the request
registers of channel 1's reference and sample memories lead them by 0.031
and 0.073 ns, which CI's clock report found; the ECO's memory trim mends
them on the routed extraction, and the tree-stage miss is listed as
``clock_memories_strip_cts``.

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``57d86ff`` (runs ``rel19_base`` and ``rel19_strip``) ended SIGNOFF PASS on
both revisions, and ``drc`` passed with the 2.0 um gaps:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1428 s
   SIGNOFF PASS chirk_chest-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS chirk_chest-strip: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, third layout
     - Base, fourth
     - Strip, third
     - Strip, fourth
   * - memory edges
     - FAIL, 6,736 markers
     - PASS, 0 markers
     - not run
     - PASS, 0 markers
   * - power at the workload
     - 103.70 mW
     - 103.82 mW
     - 103.49 mW
     - 104.07 mW
   * - setup, slow corner
     - +0.114 ns
     - +0.118 ns
     - +0.129 ns
     - +0.107 ns
   * - hold, fast corner
     - +0.098 ns
     - +0.056 ns
     - +0.088 ns
     - +0.086 ns
   * - core clock, latest sink
     - 2.890 ns
     - 2.856 ns
     - 2.904 ns
     - 2.864 ns
   * - core clock skew
     - 0.374 ns
     - 0.249 ns
     - 0.414 ns
     - 0.288 ns
   * - IR drop, VDD and VSS
     - 0.09%, 0.08%
     - 0.11%, 0.08%
     - 0.11%, 0.08%
     - 0.09%, 0.09%
   * - utilization
     - 60.34%
     - 60.58%
     - 64.96%
     - 65.14%

The project's own scripts passed on both revisions, among them the
floorplan check with both utilization misses listed, ``make memory-edges``
and the clock report, and the pin comparison passed (413 pins). ``make
equiv-layout`` ended EQUIVALENT on both routed revisions of that clone.
The record runs ``rec19_base`` and ``rec19_strip`` (``signoff run --record``
on bench, size, placement, routing, timing, power and goals) wrote
``runs/signoff.csv`` from the same layouts.

What was not run: the kit's extra rules on the whole die (as before), and
an IR figure for the 1.0 um layouts that lost their via stacks, which were
never signed off.
