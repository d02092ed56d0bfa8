Power recovery of release 1.2
=============================

Release 1.1 drew 133.5 mW in the base and 136.7 mW in the strip revision on
the workload (sign-off's power check, typical corner, runs ``hold_base`` and
``hold_strip``). Release 1.2 must draw
at most 120.0 and 123.0 mW on the same function, clock, outline and pins.
Every figure below is from sign-off's power check, split by ``make
power-breakdown`` (``scripts/power_breakdown.py``) over the run's
per-instance table, its workload activity and its routed netlist.

The starting point
------------------

Commit ``cf26b40`` folded the lane hold into the source, and the unchanged
flow laid both revisions out from it. ``make signoff`` on commit ``5dd7613``
(runs ``before_base`` and ``before_strip``) gave SIGNOFF PASS for both, with
29 and 30 checks. This is the "before" column.

The unchanged pin stage placed the base's pins with the pin placer, which
follows the netlist, and 359 of the 413 signal pins of the folded base came
out away from their release 1.1 positions (the strip revision copies the
base's, so it moved with it). Sign-off has no check of a revision's pins
against an earlier release, so both runs passed. Since commit ``a9e4e1f`` each
revision's pin stage places every signal pin from a table written from its
release 1.1 layout (``constraints/pins_release_1.1_*.tsv``), and ``make
pin-table-check`` holds each final layout to it.

Where the power went in the folded base (run ``before_base``):

- 3,663 registers were clocked in every cycle (25.4 mW): the request and
  capture registers of every memory wrapper, the rx port data, the regressor,
  seeding and output pipelines, 1,316 registers of the lane columns' tag and
  word pipelines and 244 of the sequencers.
- The clock network took 37.5 mW. The tree builder drove its leaves of at
  most eight sinks with 986 ``sg13g2_buf_16``, 603 ``inv_16`` and 1,151
  ``inv_8`` cells, and the balance added 1,535 ``sg13g2_buf_2`` delay
  buffers (6.2 mW).

Measures
--------

The tree stage (commit ``6c02000``, ``flow/clock_tree.tcl``):

- The tree builder takes 2x, 4x and 8x cells only, and each leaf is then
  sized to the smallest cell that holds its registers' clock slew within
  0.15 ns. 16x cells stay on the trunk, hubs and taps.
- Sized down in full, the tree leaves the base at 57.5% (the tree stage's
  own report at commit ``6c02000``) against its window
  of 58.5 to 59.5%. The stage then gives back area where it costs least:
  whole trees behind the gates whose clocks run least return to 16x cells,
  ranked by the workload's toggle rate of each gate
  (``constraints/clock_gate_activity.tcl``, written by ``make
  clock-activity``), until the base is at 58.55%.
- Each gate stands at the centre of its registers, a tap with more than
  eight gates is split by hand, and delay that every target under one
  buffer needs goes in once ahead of it. The reach of the balance stays
  0.1 ns.
- Each memory's capture gate is a target 0.175 ns after that memory and its
  request gates are held not before it.

The balance buffers fell from 1,535 (run ``before_base``) to 1,012 (run
``r12_base``) in the base. Part of that
comes from a smaller spread ahead of the balance (gates at the centre of
their registers, taps split by hand), and part from putting the delay that
every target under one hand-placed buffer needs ahead of that buffer once
(103 buffers), or in one line shared by targets on the same net (229). The
reach stays 0.1 ns, but the second mechanism is not the smaller spread that
the plan names, and the two were not measured apart.

The RTL (commit ``2a351f5``): 120 new clock gates over 2,682 registers, on
the rules of the specification's *Clock gating* section. Each gate serves 8
registers or more.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Gated on
   * - memory request address, data (14 wrappers)
     - 688
     - the request (read, write or select)
   * - memory capture (14 wrappers)
     - 512
     - ``read_return``, the read request one cycle later
   * - rx port data
     - 128
     - the accepted word
   * - regressor copy of the tap delays
     - 192
     - ``delay_written``, the lane's seed write one cycle later
   * - regressor, seeding and output pipelines
     - 594
     - the valids of their stages
   * - lane column tags and words, sequencer commands and reads
     - 568, and 64 moved onto existing gates
     - the valid of the stage before, ``updating``

Each measure was judged on a routed base with ``signoff run --only power``:

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Total
     - Clock network
     - Registers
     - Logic
     - Memories
     - Every-cycle registers
   * - ``before_base``
     - folded RTL, release 1.1 flow
     - 133.5
     - 37.5
     - 58.5
     - 33.6
     - 3.9
     - 3,663 (25.4 mW)
   * - ``power_tree``
     - folded RTL, the new tree stage with no activity table
     - 128.7
     - 32.7
     - 58.2
     - 33.9
     - 3.9
     - 3,663 (25.3 mW)
   * - ``power_gated``
     - gated RTL and the new tree stage (commit ``6c02000``)
     - 104.2
     - 23.9
     - 42.9
     - 33.9
     - 3.5
     - 935 (6.4 mW)

The tree alone gave 4.8 mW. Without an activity table the stage counted
every gate as idle and put 2,306 cells back at 16x arbitrarily, 417 of them
on leaves whose clocks toggle (3.4 mW). With the table, 60 toggling leaves
kept 16x cells (0.03 mW). The gating gave the rest: the registers clocked
in every cycle fell from 3,663 to 935, and the leaves behind the new gates
toggle only when their banks load. Logic stayed at 33.9 mW.

The routed clock
----------------

The first routed gated base (a build of commit ``6c02000``, not kept as a
named run) met setup and hold after the
ECO stage (+0.048 and +0.088 ns) but failed our clock report on 9 items:

.. code-block:: text

   core_clk    20297 sinks  min 2.334  mean 2.678  max 3.001  skew 0.401
   g_channel[1].u_sample_memory.u_macro     2.618  64 captures  advance 0.054
   g_channel[0].u_sample_memory.u_macro     2.656  64 captures  advance 0.107  earliest request -0.040
   ... 8 of 14 memories under 0.150 ns

The tree stage had trimmed every memory to 0.158 to 0.194 ns on placement
wires, and routing moved each by up to 0.1 ns. The same new check also fails
the routed layouts of release 1.1 on 8 of 14 memories (0.065 to 0.216 ns),
whose read paths sign-off's slack check passed. Insertion came from the
smaller leaves: the latest sinks sat behind 2x leaves that routing slows
most, and below the largest gates the tree builder's 8x cells make five
levels (1.0 ns below the gate of the lane columns' totals).

The ECO stage now trims the clock on the extracted wires before its repair
(commit ``70d3bee``), in two rounds since its estimate of an edited net
missed the rerouted one by up to 0.04 ns. The trials that led there were
builds of the working tree between commits ``6c02000`` and ``70d3bee``,
measured by ``make clock-report`` on each routed layout. They were not kept
as named runs, and their layouts are gone:

.. list-table::
   :header-rows: 1

   * - Change
     - Base insertion
     - Strip insertion
     - Strip skew
     - Clock report
   * - memory trim, late branches raised up to 8x
     - 2.970 ns
     - 3.006 ns
     - 0.612 ns
     - strip: skew, one request register 0.007 ns ahead
   * - and a late check of the balance at the tree stage
     - 2.985 ns
     - 3.006 ns
     - 0.564 ns
     - strip: insertion
   * - leaf slew 0.12 ns instead of 0.15 ns
     - 3.005 ns
     - -
     - -
     - base: insertion; taken back
   * - late branches raised to 16x, leaves included
     - 3.055 ns
     - 2.928 ns
     - -
     - base: insertion
   * - 16x only above the leaves, a pass undone when it makes the latest
       sink later, and the delay buffer out ahead of an all-8x late branch
     - 2.997 ns
     - 2.972 ns
     - 0.531 ns
     - passes in both

The strip's skew of 0.612 ns came from ``g_channel[1].u_seed.u_stage3_gate``:
the balance took a delay buffer out of a shared delay line, which moved the
gate 0.28 ns below the level, and ended without measuring again. The tree
stage now puts a delay buffer back on every target left below its reach (5
in the base, 11 in the strip revision). A larger leaf loads the cell above
it, so raising the leaves to 16x made the base later, not earlier.

The last trial ended at 2.997 ns in the base. The signed-off layouts of
release 1.2 end at 2.929 ns in the base (run ``r12_base``) and 2.992 ns in
the strip revision (run ``r12_strip``) against the 3.0 ns limit. The margin
is thin, and a change to the tree or the netlist can take it away.

Function
--------

- The locked testbench passes 16 of 16 on the gated RTL. Coverage is 98.84%
  of lines and 96.58% of branches (run ``func12``).
- Mutants: the gated RTL first drew 26 of 30 and 18 of 20 caught (run
  ``func12``, commit ``2a351f5``). The packed tag arrays of commit
  ``4ce4d91`` changed the draw, which then caught 27 of 30 and 18 of 20
  (run ``r12_base``), against bars of 85% and 70%. Two of its five
  survivors change the enable of a new gate: the output unit's
  ``!token_gain[2]`` stuck at 1 in ``delay_load``, and ``read_active``
  inverted in the output unit's token gate. A gate opened in more cycles
  loads a bank that nothing reads in those cycles, so the first cannot be
  seen at the ports; the second was not analysed. The others are bit 2 of a
  lane's ``s_floor`` stuck at 1 and the two lost resets of release 1.0. None
  is proved (``signoff/pending``).
- ``make unit-benches``: every unit bench passes on the gated RTL, among
  them ``chest_regressor_tb`` (9,604 checks, seedings between packets with
  leads of 2 to 300 cycles) and ``chest_sched_tb`` (7,086 checks, ``HOLD``
  captured before, in and after a symbol's start, fabric resets across a
  ``HOLD`` transfer). ``make unit-benches-bad`` sees the regressor bench fail
  on a delay copy gated on a launch (189 failed checks) and the scheduler
  bench on ``HOLD`` captured a cycle late (211).
- ``make equiv-release`` proves the synthesized 1.2 netlist against the 1.1
  RTL of commit ``cf26b40`` with library clock gates taken as enables,
  ``scan_en`` at 0, both resets held four ticks and an x of the 1.1 RTL free.
  The checker compares memory pins in every cycle, and a memory reads its
  address only when enabled and its data only on a write, so the 1.1
  wrappers' request registers are first made to load on their request. The
  run ends undecided (run ``equiv_release``, exit 2): no relation is found
  for the 18 new registers, and the search stops at 2,485 s of its budget.
  This is a miss, listed in ``signoff/pending``. The bad case of ``make
  equiv-release-bad`` was not run to its end, so the job has not been seen
  to fail on a bad input.

The signed-off layouts
----------------------

``make signoff`` with ``--record`` on commit ``4ce4d91`` (runs ``r12_base``
and ``r12_strip``), and the release bars on a clean checkout of commit
``c47f320`` (runs ``r12_release_base`` and ``r12_release_strip``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base before
     - Base 1.2
     - Strip before
     - Strip 1.2
   * - Sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 30 checks
     - PASS, 30 checks
   * - Release bars
     - -
     - PASS, 30 checks
     - -
     - PASS, 31 checks
   * - Power (goal)
     - 133.5 mW
     - 103.8 mW (at most 120.0)
     - 134.1 mW
     - 105.6 mW (at most 123.0)
   * - Clock network
     - 37.5
     - 23.8
     - 36.4
     - 23.2
   * - Registers
     - 58.5
     - 42.6
     - 59.5
     - 43.9
   * - Logic
     - 33.6
     - 33.9
     - 34.3
     - 34.9
   * - Memories
     - 3.9
     - 3.5
     - 3.9
     - 3.5
   * - Registers clocked in every cycle
     - 3,663 (25.4 mW)
     - 935 (6.5 mW)
     - 3,663 (25.6 mW)
     - 935 (6.5 mW)
   * - Tree leaves at 16x (toggling)
     - 986 buf_16, 603 inv_16 (661)
     - 848 buf_16, 824 inv_16 (23)
     - 950 buf_16, 557 inv_16 (536)
     - none; 141 hand-placed buf_16 only
   * - Balance delay buffers
     - 1,535 (6.2 mW)
     - 1,012 (4.9 mW)
     - 1,432 (5.8 mW)
     - 971 (4.9 mW)
   * - Setup, slow corner
     - +0.119 ns
     - +0.123 ns
     - +0.139 ns
     - +0.109 ns
   * - Hold, fast corner
     - +0.051 ns
     - +0.034 ns
     - +0.070 ns
     - +0.048 ns (fast)
   * - Core clock insertion, skew
     - 2.83 ns, 0.35 ns
     - 2.929 ns, 0.365 ns
     - 2.73 ns, 0.33 ns
     - 2.992 ns, 0.475 ns
   * - Memory capture advance
     - not checked per memory
     - 0.155 to 0.176 ns
     - not checked per memory
     - 0.157 to 0.187 ns; requests 0.018 ns or more behind
   * - Utilization
     - 59.14%
     - 59.13%
     - 63.57%
     - 62.41%

The base draws 22% less than release 1.1 and the strip revision
23% less. Most of the rest of the clock network is the hand-built
trunk, hubs and taps (5.4 mW in the base), the balance buffers (4.9 mW) and
the toggling leaves (5.1 mW). Hold at the fast corner fell from +0.051 to
+0.034 ns in the base (a scan path into a lane column's gain register).
