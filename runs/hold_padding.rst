Hold repair to its margins, and the fifth layout of release 1.4
===============================================================

The fourth layout of release 1.4 (commit ``57d86ff``) held 60.58% of the
base's core, past the 60.34% listed for the third, and 65.14% of the strip
revision's, past the floorplan check's 65.0%. The memory gap of that layout
takes no cell area, so the difference was repair. This record gives where
the repair's area went, the trials, and the layouts of commit ``18bef22``.
Every layout here was made with ``make gds`` at the release's thread counts
(8 for the base, 6 for the strip); a trial that changed only the ECO stage
restarted from the routed stage of the fourth layout. Utilization is that of
``make check-floorplan-final``, and cell area is standard-cell area without
fill, decap and the macros, summed over each stage's DEF.

Where the area went
-------------------

The fourth layout, rebuilt from commit ``4463664`` (same layout as the
release runs ``rel19_*``, core clock 2.348 to 2.856 ns in the base):

.. list-table::
   :header-rows: 1

   * - Cell area, um2
     - Base
     - Strip
   * - placement
     - 2,553,959
     - 2,552,779
   * - tree stage
     - 2,657,753
     - 2,651,796
   * - global route
     - 2,664,817
     - 2,667,103
   * - final (after the ECO)
     - 2,683,813
     - 2,680,778

The base's 3,514 hold cells (34,593 um2) end, traced through the hold
cells to the first other pin, at memory inputs (1,404 cells, 703 of them
``dlygate4sd3_1``), at scan inputs of registers (1,321, almost all
``buf_1``), at data inputs (539) and at the scan inputs of spare flops
(189). Each of the 3,514 but 26 stood on paths with 0.12 ns of hold or more
at the fast corner of the flow's extraction. Three causes made them:

1. Every hold repair pads ends that meet its margin narrowly as well, for
   coupling and variation, up to about twice the margin. Sign-off times no
   coupling. In the ECO of the fourth layout the first round's hold repair
   put 1,552 hold buffers into the base for 74 ends under its margin, and
   1,135 into the strip for 10 ends. The two rounds after it put 325 and 85
   more into the base and 91 and 44 into the strip, padding ends that met
   the margin.
2. The tree stage and the global-route stage pad the same way on estimates,
   and the ECO pads again on the extraction.
3. In the base's first ECO round the trim moved the clock pins of spare
   gates up their delay lines. A moved pin joins a net whose extraction
   lacks it, and the timer estimated that net anew: the spare flops behind
   it came out about 0.8 ns later than routed, and 20 of their scan inputs
   missed hold by 10.23 ns in all (worst ``spare_101_flop_0/SCD``, -0.722 ns).
   The repair padded them, and on the next extraction the path into
   ``spare_101_flop_0/SCD`` stood at +1.169 ns behind four
   ``dlygate4sd3_1`` and a ``buf_4``.

The figures of the first round are from a copy of the ECO stage that wrote
every end under 0.1 ns of hold before each repair (run ``h1``, not a
layout).

The setup repair counts that differ most between the third and the fourth
layouts (the strip's global-route repair put in 1,740 buffers and took 863
out) came with a net loss of area in that step (-0.2% of cell area in its
own table), so they were not pursued.

Sign-off against the flow
-------------------------

Sign-off's slack check on the fourth layouts (runs ``slack_now_base`` and
``slack_now_strip``, ``signoff run --only slack``) gave hold +0.056 ns in the
base and +0.086 ns in the strip revision. The base's worst is the input
``ref0_data[25]`` into ``g_channel[0].u_ref_buffer.port_data[25]``, whose
port budget follows a register's clock: the flow's extraction gives it
+0.097 ns, and sign-off's puts its capture clock 0.040 ns later (1.257
against 1.217 ns at the fast corner). A flow margin under about 0.05 ns
would leave such a path near zero at sign-off.

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change (each on the one before unless said)
     - Base
     - Strip
   * - ``e1``
     - the ECO routes and extracts the trimmed tree before its repair (ECO
       stage only)
     - 2,682,320 um2 final (-1,493)
     - 2,680,230 um2 final (-548)
   * - ``hold_x1``
     - and repair after the tree and on global routes kept to the ends under
       its margin
     - 60.43%, core clock 2.860 ns
     - 65.13%, 2.857 ns
   * - ``hold_x2``
     - and the tree stage's setup repair on a few cells at a time
     - 60.44%; the tree stage left setup at -3.210 ns, which the
       global-route repair closed
     - 65.09%, core clock 2.952 ns (goal 2.90 ns missed); not kept
   * - ``hold_x3``
     - ``hold_x1`` and, in each ECO round, hold cells taken out where every
       path through them kept 0.11 ns after their delay
     - 60.39%, 1,433 cells taken out
     - 65.09%, 1,378 cells taken out
   * - ``hold_x4``
     - and once more after the last round, with no repair after it
     - 60.32%, 2,112 cells (15,368 um2) taken out
     - 65.01%, 2,068 cells (15,043 um2)
   * - ``hold_x5``
     - and the ECO's hold repair kept to a flat 0.1 ns, padding nothing
     - 60.25%, 104 cells taken out; sign-off's slack check (run
       ``slack_x5_base``): setup +0.136 ns, hold +0.071 ns
     - 64.95%, 37 cells taken out
   * - ``hold_m1``
     - ``hold_x5`` without the step that takes hold cells out (commit
       ``18bef22``)
     - 60.26%, core clock 2.336 to 2.852 ns
     - 64.95%, 2.312 to 2.848 ns

In ``hold_x3`` and ``hold_x4`` the rounds' repairs padded again most of what
the step before them had taken out, so most of the gain stood only after the
last round. Once no repair padded (``hold_x5``), the step found almost
nothing to take out, and it was left out of the flow; the trials ran on the
working tree and their code is in no commit.

The flow of commit ``18bef22``
------------------------------

- Every hold repair keeps its margin and pads no end beyond it (tool layer,
  ``repair_hold``, commit ``f34af65``).
- The ECO keeps 0.1 ns of hold at every end of its extraction, the level to
  which its padding had taken ends before; repair ahead of routing keeps
  0.05 ns, and 0.1 ns at the memories' inputs.
- Each ECO round routes and extracts the trimmed tree before its repair.

Its layouts (run ``hold_m1``):

.. list-table::
   :header-rows: 1

   * - Cell area, um2
     - Base
     - Strip
   * - tree stage
     - 2,656,703
     - 2,650,964
   * - global route
     - 2,652,793
     - 2,659,832
   * - final (after the ECO)
     - 2,663,243 (-20,570)
     - 2,669,797 (-10,981)
   * - hold cells in the final layout
     - 1,738 (21,016 um2)
     - 1,507 (19,135 um2)
   * - utilization
     - 60.26%
     - 64.95%

Of the base's 1,738 hold cells, 1,033 end at memory inputs, 447 at the
scan inputs of registers, 182 at data inputs and 50 at the scan inputs of
spare flops (strip: 963, 289, 203 and 28 of 1,507). The ECO's first round
put in 654 (base) and 509 (strip) hold buffers. The
flow's own figures after the ECO: setup +0.052 and +0.050 ns, hold +0.100 ns
in both, core clock 2.336 to 2.852 ns (skew 0.257 ns) in the base and 2.312
to 2.848 ns (skew 0.279 ns) in the strip revision (``make clock-report
CLOCK_STAGE=final``).

Release runs
------------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
``1b8336d`` (runs ``rel20_base`` and ``rel20_strip``) rebuilt both layouts,
equal byte for byte to those of ``hold_m1``, and ended SIGNOFF PASS, base
30 checks and strip 31 with ``frozen`` 0 changes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, fourth layout
     - Base, fifth
     - Strip, fourth
     - Strip, fifth
   * - setup, slow corner
     - +0.118 ns
     - +0.136 ns
     - +0.107 ns
     - +0.099 ns
   * - hold, fast corner
     - +0.056 ns
     - +0.071 ns
     - +0.086 ns
     - +0.077 ns
   * - power at the workload
     - 103.82 mW
     - 103.53 mW
     - 104.07 mW
     - 103.83 mW
   * - static IR drop, VDD
     - 0.11%
     - 0.12%
     - 0.09%
     - 0.10%
   * - memory capture advance
     - 0.157 to 0.193 ns
     - 0.153 to 0.185 ns
     - 0.154 to 0.202 ns
     - 0.162 to 0.195 ns
   * - request registers behind their memories
     - 0.025 ns or more
     - 0.005 ns or more
     - 0.026 ns or more
     - 0.022 ns or more

The project's scripts of the same run passed on both revisions, and ``make
equiv-layout`` ended EQUIVALENT on both.

Test
----

The fourth layout's strip revision, rebuilt from commit ``4463664`` in a
second work tree (65.14%, core clock up to 2.864 ns, as recorded), and the
floorplan check with the pending list of commit ``1b8336d``, which has no
``utilization_strip`` row (run ``fourth_check``):

.. code-block:: text

   FAIL utilization            65.14 % of the core, within 58.5 to 65.0 %
   floorplan check: 1 of 44 failed

The same check on the strip of ``hold_m1``:

.. code-block:: text

   PASS utilization            64.95 % of the core, within 58.5 to 65.0 %
   floorplan check: all 44 passed

Open
----

- In the base, the request registers of channel 1's tap memory trail it by
  0.005 ns on the routed extraction. That keeps the order, but not the ECO
  trim's own aim of 0.02 ns, which its rounds did not reach once the first
  round had estimated 0.029 ns.

- The base holds 60.26% against the specification's 59% and stays listed
  (``utilization_base``).
- The strip revision meets its window by 0.05 points. The clock trim's
  response to small changes (up to 0.25 ns of the latest sink between
  layouts) moves the repair with it, so a later layout can land on either
  side.
- Memory inputs take most of the hold cells that remain: the memories'
  hold time at the fast corner is about 0.37 ns against a register's
  0.14 ns clock-to-output. The scan inputs take most of the rest, since
  the chains are stitched by place before the tree and neighbours on
  different branches differ in clock arrival. Neither was worked on.
