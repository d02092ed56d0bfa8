Spare cells of release 1.3
==========================

Release 1.3 puts spare islands and a metal-programmable revision into both
revisions, so that a late change of function can be made in new metal masks
alone. The design is in the specification's *Spare cells* and *Gate clones*
sections and the interface notes' *Revision*. This record gives what was
built and measured, what failed on the way and what was not checked.

Spares
------

The spare stage (``flow/spares.tcl``) runs after global placement. It finds
the regions, rows, memories, blockages and clock sinks by query, places
fixed islands of 16 cells on a 150 um checkerboard (75 um in the register
file) and builds coverage to 140 um over every place where a standard cell
can stand. The base writes its spare list, and the strip creates exactly
those islands on its own region boxes. The project's spare report
(``make spare-report``) measured on the routed layouts of commit
``78620d7`` (runs ``r13d_base`` and ``r13d_strip``; the counts and areas are
the same in run ``r14_strip``):

.. list-table::
   :header-rows: 1

   * - Region
     - Clock
     - Islands
     - Flops
     - Clock gates
     - Gates
     - Area (um2)
   * - front end
     - ``core_clk``
     - 46
     - 92
     - 46
     - 414
     - 13,520.9
   * - lane 0
     - ``core_clk``
     - 36
     - 72
     - 36
     - 324
     - 10,581.6
   * - lane 1
     - ``core_clk``
     - 26
     - 52
     - 26
     - 234
     - 7,642.3
   * - lane 2
     - ``core_clk``
     - 33
     - 66
     - 33
     - 297
     - 9,699.8
   * - lane 3
     - ``core_clk``
     - 36
     - 72
     - 36
     - 324
     - 10,581.6
   * - register file
     - ``core_clk``
     - 3
     - 6
     - 3
     - 27
     - 881.8
   * - register file
     - ``fab_clk``
     - 6
     - 12
     - 6
     - 54
     - 1,763.6
   * - spare tap gates, ties and drivers
     - both
     - -
     - -
     - 23
     - -
     - 2,826.8

That is 57,498 um2, 0.91 points of the base's core and 0.98 points of the
strip's. The farthest standard cell lies 134.2 um from an island in the base
and 141.7 um in the strip revision (limit 150 um, run ``r14_strip``). Every spare flop is in
one chain of its own clock, and the scan shift simulation of each routed
netlist shifts every chain.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.2 (``r12_base``)
     - Base 1.3
     - Strip 1.2 (``r12_strip``)
     - Strip 1.3 (``r14_strip``)
   * - Utilization
     - 59.13%
     - 59.28%
     - 62.41%
     - 63.87%
   * - Idle tree cells kept at 16x
     - 2,329
     - 0
     - 0
     - 0
   * - Gate clones
     - 0
     - 40
     - 0
     - 40 (the base's groups)
   * - Core clock insertion, spare flops and memories included
     - 2.303 to 2.929 ns (no via resistance)
     - 2.310 to 2.922 ns
     - 2.256 to 2.992 ns (no via resistance)
     - 2.259 to 2.986 ns
   * - Core clock skew
     - 0.365 ns
     - 0.351 ns
     - 0.475 ns
     - 0.466 ns
   * - ``fab_clk``, spare flops included
     - 0.50 to 0.74 ns
     - 0.57 to 0.95 ns
     - 0.52 to 0.72 ns
     - 0.59 to 0.92 ns
   * - Power at the workload (sign-off)
     - 103.79 mW
     - 104.06 mW
     - 105.55 mW
     - 104.95 mW
   * - of it, the clock network
     - 23.8 mW
     - 23.96 mW
     - 23.2 mW
     - 25.01 mW
   * - of it, the spares (power breakdown)
     - -
     - 0.128 mW
     - -
     - 0.144 mW
   * - Setup, slow corner
     - +0.123 ns
     - +0.115 ns
     - +0.109 ns
     - +0.108 ns
   * - Hold
     - +0.034 ns
     - +0.099 ns
     - +0.048 ns
     - +0.090 ns

The base's 1.3 figures are from run ``r13d_base`` on the layouts of commit
``78620d7`` and the strip's from run ``r14_strip`` on the layouts of commit
``aa9b7a0``, the clock figures from the project's clock report on the
extracted layouts (``make clock-report CLOCK_STAGE=final``).
Every memory's capture registers trail it by at least 0.155 ns, and every
request register trails it by at least 0.032 ns, in both revisions. Both
revisions meet the specification's insertion and skew limits and miss the
release goal of 2.90 ns; the base meets its power goal and the strip misses
its goal by 0.32 mW (listed in ``signoff/pending``). The layouts of
commit ``5f5afbb`` (runs ``r13c_base`` and ``r13c_strip``) had ended the
base at 2.951 ns and 104.82 mW and the strip at 3.037 ns, 0.677 ns of skew
and 108.22 mW.

Attempts
--------

The clock insertion goal of 2.90 ns and the power allowance of 1.0 mW pulled
against each other. Each attempt was laid out in full and measured by the
project's clock report on the extracted layouts and by sign-off's power
check (``signoff run --only power``):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base insertion
     - Strip insertion
     - Base power
     - Outcome
   * - ``p13_base``
     - clones of every gate of more than 64 registers whose clock runs in a
       tenth of the cycles or more (106 clones), spare tap gates on the feed
     - 2.861 ns
     - 2.850 ns
     - 105.9 mW
     - over the allowance: clone clock pins, extra split stages and hub
       splits forced by spare tap gates on shared feeds
   * - ``p13_base40``
     - clones of the operand and product gates only (40 clones)
     - 2.895 ns
     - 2.847 ns
     - 104.55 mW
     - inside, with 0.25 mW to spare; a spare tap gate on a hub's net still
       forced 8 split stages
   * - ``p13_base_c``, ``p13_strip_c``
     - spare tap gates off shared feeds, spare tap gates no balance targets
     - 2.878 ns
     - 2.842 ns
     - 104.84 mW (strip 107.24 mW)
     - both over: 76 split stages of 16x cells run in every cycle (3.0 mW)
   * - ``p13_base_d``
     - gate split stages at 8x
     - 2.872 ns
     - 2.883 ns
     - 103.46 mW
     - inside; sign-off's ``constrained`` check then failed (below)
   * - ``p_base``, ``p_strip``
     - on the true wires: splits halved across their longer side, delay
       lines only within 100 um, the trim held to the skew limit (commit
       ``78620d7``)
     - 2.922 ns
     - 2.989 ns
     - 104.06 mW (strip 106.92 mW)
     - base inside; strip 0.32 mW over; both within 3.0 and 0.6 ns

The fourth attempt of the table met both goals. Timing the spare gates as open
(below) and covering the whole standard-cell area moved the base's latest
sink to the capture registers of lane 1's odd covariance memory, and the
base ended at 2.942 ns (layouts of ``6b2cfed``). All of these figures were
measured on the flow's extraction without via resistance (below).

Two later changes came from the routed paths. With every memory back at its
table position (below) the base reached 2.837 ns, and the strip's latest
registers, the address requests of channel 0's tap memory behind three
delay buffers of the balance, moved up their line once the ECO stage let
request gates move while their registers still trail the memory (strip
2.896 ns, commit ``42a3840``). On the true wires (commit ``ad6202d``) the
routed trees stand at 3.008 ns (base) and 3.006 ns (strip, at the route
stage) before the trim. The ECO stage then ends the base at 2.951 ns and
the strip at 3.037 ns with 0.677 ns of skew (layouts of ``5f5afbb``, which
also keeps 16x cells off clock gate outputs and guards the removal of an
early gate's feed). In the strip the trim holds the 0.150 ns floor of
channel 0's sample memory with a capture stage, whose registers end last,
and moves lane 2's reciprocal gate up two steps, which then is the earliest
sink. The goal of 2.90 ns was missed in both revisions, and the strip
revision missed the specification's 3.0 ns and 0.6 ns.

The routed trees of ``5f5afbb`` were read stage by stage with the flow's
timer on the extracted wires. Two placements of the tree stage, not the
trim, made the late branches:

- A load of more than eight gates was split into groups by x alone, so the
  groups were tall strips: at the tree stage of the strip revision 43 of 73
  split buffers drove gates more than 150 um away, up to 465 um, and one 8x
  split fed two clusters 290 um apart whose far gate, channel 1's reference
  buffer, was the second latest of the tree (3.033 ns).
- Targets on one net shared one line of delay buffers at the centre of all
  of them, so a 2x buffer at the end of a line drove a target up to 400 um
  away, 0.47 ns in one stage, four steps of the line, on the path to
  channel 0's sample memory.

The splits now halve their loads across the longer side, as the gate clones
do, and targets share a delay line only within 100 um of half-perimeter;
the others take lines of their own (base: 1,362 delay buffers at the tree
stage, 141 of them on shared lines, against 1,217 and 220). The ECO trim
keeps every move of a branch earlier within the skew limit of the latest
sink, less 0.04 ns, and the memory trim weighs a capture later than
2.97 ns as it weighs a miss of the 0.150 ns floor (commit ``78620d7``). The
routed trees before the trim stand at 2.969 ns (base, was 3.008) and
3.108 ns (strip, was 3.135). After the trim the base ends at 2.922 ns with
0.351 ns of skew and the strip at 2.989 ns with 0.455 ns, and the trim
resizes 190 and 80 tree cells where it had resized 617 and 1,673. Every
memory's captures trail it by at least 0.155 ns with no request register
ahead, and the tree stage's clock report on the placement's estimate now
passes every memory in both revisions. Both revisions meet the
specification's 3.0 and 0.6 ns. The release goal of 2.90 ns is still
missed, by 0.022 ns in the base, whose latest registers are the captures of
lane 1's memory, and by 0.089 ns in the strip, whose latest register hangs on an operand
clone of lane 3's column, three 8x levels and a 2x leaf below the clone. This
is the fourth attempt of this record to miss it, and it stays open.

Via resistance in the flow's extraction
---------------------------------------

The whole sign-off of the base on the layouts of commit ``88e1836`` (run
``rec13_base``) passed every check but ``slack``: one path of lane 3 missed
setup by 0.092 ns where the ECO stage had timed it at +0.094 ns.

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/slow_1p08V_125C: -0.092266 ns (at least 0), g_lane[3].u_lane.g_column[0].u_column.tag_valid[4]$_DFF_PP0_/Q
         to g_lane[3].u_lane.g_column[0].u_column.narrow[1][4]$_DFF_P_/D

The net's capacitance was the same in both extractions (0.211 pF), but its
resistance was 625 ohm in the flow's and 1,647 ohm in sign-off's. The
platform's wire estimates write their via figures into the cut layers of
the technology, and each saved stage keeps them, so the ECO stage extracted
Via1 to Via4 at 0.002 ohm a cut where the LEF gives 20 ohm. Sign-off
extracts with the LEF's values. The flow now records the LEF's cut
resistance when it reads the kit and sets it for every extraction (commit
``ad6202d``). With the true wires the ECO stage repairs that path, and
sign-off's slack check of the new base passed at +0.121 ns setup and
+0.096 ns hold (run ``s13_base``).

The same fault made every routed clock figure of the project's clock report
too early, in release 1.2 as well. With the true wires the routed trees
stand 0.12 to 0.13 ns later before the trim than the flow had believed
(base 3.008 ns, strip 3.135 ns, against 2.870 and 3.010 ns).

Leaf sizing on the true wires
-----------------------------

A diagnostic layout of the strip (run ``p13_strip_noleaves``, not kept)
left out the ECO trim's late-leaf step, which raises the slowest cell of
every branch later than the 2.85 ns goal, and with it the removal of early
gates' feeds that the step collects. Everything else was as in commit
``5f5afbb``.

.. list-table::
   :header-rows: 1

   * - Strip, routed
     - ``r13c_strip``
     - ``p13_strip_noleaves``
   * - Tree cells resized by the trim
     - 1,673
     - 83
   * - Core clock insertion
     - 2.105 to 3.037 ns
     - 2.143 to 3.044 ns
   * - Core clock skew
     - 0.677 ns
     - 0.644 ns
   * - Power at the workload (sign-off)
     - 108.22 mW
     - 106.17 mW (``--only power``)
   * - ECO setup and hold
     - +0.032 and +0.087 ns
     - +0.050 and +0.099 ns

On the true wires the step bought 7 ps of insertion for 2.05 mW, and the
strip without it stayed inside its power goal of 106.6 mW, its clock still
over 3.0 and 0.6 ns.

The tree of commit ``78620d7`` leaves the step little to do: 190 tree
cells in the base and 80 in the strip. Layouts of that flow with the step
left out (not kept) ended the base at 2.956 ns with 0.385 ns of skew (the
step's version: 2.922 and 0.351 ns) and the strip at 3.000 ns with a
request register 0.107 ns ahead of its memory, which the clock report
fails, so the step stays. Sign-off's power check on the layouts of
``78620d7`` (``signoff run --only power``):

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Base (``p_base``)
     - Strip (``p_strip``)
   * - Total at the workload (goal)
     - 104.06 (104.8)
     - 106.92 (106.6)
   * - Clock network
     - 23.96
     - 24.83
   * - Registers
     - 43.06
     - 43.66
   * - Logic
     - 33.52
     - 34.90
   * - Memories
     - 3.53
     - 3.53
   * - Spares (unit ``spares``)
     - 0.128
     - 0.183

The base is 0.74 mW inside its goal. The strip is 0.32 mW over, and its
excess over the base is in three places (``make power-breakdown`` on both
runs, the instance table of sign-off's power check, and ``make
clock-spans`` on both layouts):

- The tree's inner 8x levels span longer nets in the strip: 706 buf_8
  cells with a mean half-perimeter of 285 um against 732 of 264 um in the
  base, and 576 inv_8 cells of 149 um against 549 of 119 um, 0.75 mW more.
- The columns of lanes 0 and 3 draw 0.72 and 0.68 mW more than in the
  base, registers and logic, on longer nets (the switching of their
  registers' outputs is 1.22 and 1.30 mW against 1.04 and 1.15 mW). The
  columns of lanes 1 and 2 draw within 0.09 mW of the base.
- Repair buffers draw 0.65 mW more (``rebuffer`` and ``max_cap`` cells,
  partly inside the lanes above).

A power recovery by sizing in the last ECO round (``repair_timing
-recover_power 100`` with the ECO's setup margin), tried on the base, sized
no cell, and was not kept.

The strip takes the base's gate clone groups, since both revisions share
one netlist, and those groups were chosen on the base's placement. Their
registers span 454 um of half-perimeter per clone on average in the routed
base but 897 um in the routed strip (``make clock-spans``), so each clone's tree reaches further
in the strip, in every cycle. A trial (not kept, its layouts are gone)
chose the groups in the base's tree stage on both placements, halving each
group across the longest of its four spans, with the base's tree stage
reading the strip's placement. The clones then spanned 639 um in the base
and 612 um in the strip, measured as ``make clock-spans`` does:

.. list-table::
   :header-rows: 1

   * - Routed, after the ECO stage
     - Base
     - Strip
   * - Core clock insertion, skew
     - 2.335 to 2.991 ns, 0.391 ns
     - 2.279 to 2.925 ns, 0.387 ns
   * - Tree cells resized by the trim
     - 83
     - 2,024
   * - Power at the workload (``--only power``)
     - 104.57 mW
     - 108.9 mW

The strip's routed tree stood at 3.019 ns before the trim, its branches
later than the late-leaf step's 2.85 ns goal held more sinks, and the step
raised 2,024 cells, which cost more than the shorter clone trees gained;
the base lost 0.07 ns of insertion to a channel 0 output register.

Strip placement from the base's
-------------------------------

The clone groups were not the only cost of placing the strip from scratch.
The placer put the strip's cells in another arrangement than the base's,
so the registers of one base clone lay up to 1.8 mm apart and the whole
strip had 7% more wire than the base (legalized half-perimeter 10.13 m
against 9.43 m), although its outline is 7% smaller. The strip's global
placement now starts every cell from its place in the base's global
placement. Each region box of the base is mapped onto the same box of the
strip, piecewise in x with the edges of the memories in the box as fixed
points, and linearly in y, and the placer goes on from there
(``global_placement -incremental``). The base's flow is unchanged, and its
layouts came out bit for bit as before. Measured on the strip's layouts,
with the project's clock report and ``make clock-spans`` on the extracted
layouts and sign-off's power check:

.. list-table::
   :header-rows: 1

   * - Strip
     - From scratch (``p_strip``)
     - From the base, placer stopped at overflow 0.25 (``p2_strip``, not kept)
     - From the base, placer to overflow 0.1 (``p3_strip``)
   * - Legalized half-perimeter after placement
     - 10.13 m
     - 9.01 m
     - 9.28 m
   * - Clone registers, mean half-perimeter
     - 895 um
     - 521 um
     - 689 um
   * - Core clock insertion, skew
     - 2.272 to 2.989 ns, 0.455 ns
     - 2.210 to 2.927 ns, 0.462 ns
     - 2.259 to 2.986 ns, 0.466 ns
   * - Tree cells resized by the ECO trim
     - 80
     - 134
     - 1,124
   * - Register file region, final
     - 67.9% (block 64.0%)
     - 70.7% (block 63.9%)
     - 68.3% (block 63.9%)
   * - Power at the workload (``--only power``)
     - 106.92 mW
     - 103.63 mW
     - 104.95 mW
   * - of it, clock network, registers, logic
     - 24.83, 43.66, 34.90 mW
     - 23.19, 42.57, 34.34 mW
     - 25.01, 43.16, 33.25 mW

Stopped at an overflow of 0.25, the placer kept the clones tightest and
drew least, but the detailed placer and the tree stage's repair then
crowded the register file's region to 6.8 points over the block's
utilization, which our floorplan check fails (CI run ``ci14a``, 45 of 46
steps). Buffers of the tree stage's repair made most of the difference
(259 ``rebuffer`` cells in the region at the tree stage, against 86 before),
among them buffers of ``fab_rst_n`` and ``scan_en``. Run on to the placer's
usual 0.1, the clones spread again to 689 um, the ECO trim's late-leaf step
raised 1,124 tree cells, and the clock network drew 25.01 mW, more than
before. The shorter data wires still took 1.65 mW off the logic and
0.5 mW off the registers, and the strip ends at 104.95 mW, 1.65 mW inside
its goal of 106.6 mW. That version is kept (commit ``81465b5``).

The spare flops in sign-off
---------------------------

The timer passes no clock through a clock gate whose enable is constant 0,
and it ignores the test enable when it does so. Every spare flop therefore
had no clock in either mode, and sign-off's ``constrained`` check found 313
scan inputs after spare flops unconstrained in both modes (run
``q13_strip``):

.. code-block:: text

   FAIL  constrained  17 of 19 items passed
         fail endpoints/func: 313 endpoints are unconstrained: g_channel[0].u_output.delay[14][0]$_DFFE_PP_/SCD, ...
         fail endpoints/shift: 313 endpoints are unconstrained: ...

An input delay at each spare flop's output made them constrained but failed
sign-off's ``sdc`` check, which refuses an input delay on an inner pin
(``set_input_delay on an inner pin replaces the paths that reach it``, CI run
``ci13``). Both SDCs now set case analysis 1 on the spare gates' enables. In
shift this is what the test enable does; in functional mode it times the
spare flops and the scan inputs after them on paths that never switch, which
is pessimistic and changes no function. The early sign-off of the base
placement then passed ``sdc``, ``constrained`` and ``exceptions`` (run
``e13``).

The supply pins
---------------

The regions are sized from the synthesized cell areas, and the new
register's cells moved the lane, reference and tap memories 0.96 to 1.44 um
west in the base (in the strip all of them 1.44 um west, and the sample and
upper lane memories one row south). The TopMetal1 straps are cut around
each memory's halo, so two shapes of VDD and two of VSS over the gap between
the lane memories came out 1.64 um wide where release 1.1 had 3.0 um strap
pins, and one VDD shape on the strip's west edge grew 7.56 um. Sizing the
regions from release 1.2's cell areas kept the shapes but gave a clock tree
of 3.046 ns.

The floorplan now places every memory from a table of its revision's
release 1.2 layout (``constraints/memories_release_1.2_base.tsv`` and
``..._strip.tsv``, written by ``make memory-table``), whose supply shapes
are those of release 1.1, and the regions stay as computed. The floorplan
stops if the table lies more than 10 um from the spot that it computes, and
``make memory-table-check`` holds each final layout to the table (seen to
fail on seven bad copies by ``make memory-table-bad``, and on the layouts
of ``6b2cfed``). With the memories back, ``make pin-table-check`` passes
all 415 pins in both revisions with no listed miss, and the base's three VSS
feed points of the IR check move back onto their strap.

Not checked
-----------

- Release 1.3 is declared on commit ``4676b48``, whose clean clone passed
  the release bars in both revisions (runs ``rel14_base`` and
  ``rel14_strip``). The block-level equivalence with release 1.1 stays
  listed in ``signoff/pending`` as undecided, and the release goal of
  2.90 ns stays missed (above).
- Release 1.2's clock figures were measured on the extraction without via
  resistance and were not measured again.
- The true wires were not given to the placement and tree stages, whose
  estimates still take the platform's figures; only the routed stages
  extract.
- A power recovery by sizing was tried on the base only, and the trials of
  clone groups chosen on both placements and of the strip placement stopped
  at overflow 0.25 were measured by the clock report and sign-off's power
  check alone. The strip's placement from the base's was not tried with
  the clone groups chosen on both placements.
- The late-leaf step's goal of 2.85 ns was not varied between 2.85 and
  3.0 ns on the layouts of ``78620d7``.
- The kit's extra DRC rules were not run, as in every release.
- A metal-only change was not tried on the layouts: the spare list and the
  spare report show the connections that such a change would move.
