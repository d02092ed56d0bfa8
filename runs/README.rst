Runs
====

One row for each run that decided something, failed ones too. Slacks are in
ns at the slow corner (1.08 V, 125 C) with 5% derate and the specification's
uncertainty, and area is standard-cell area in mm2 without the macros. A
dash marks a figure that the stage does not give. The records beside this
file give the paths, the diagnosis and the fix of each decisive run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area
   * - ``synth_columns2``
     - ``b1a70e5``
     - synthesis, ``COLUMNS`` = 2
     - -1.11 (fan-out wires)
     - -2,132
     - -
     - -
     - -
     - 192,459
     - 2.845
   * - ``synth_columns1``
     - ``b1a70e5``
     - synthesis, ``COLUMNS`` = 1
     - -1.23 (fan-out wires), +0.07 (layout estimate)
     - -2,025
     - -
     - -
     - -
     - 124,163
     - 1.995
   * - ``place_columns1``
     - ``558c017``
     - detailed placement, scan stitched
     - +0.18 (ideal clocks)
     - 0
     - -
     - none at global routing estimate
     - -
     - 139,754 instances
     - 2.403 placed (55.9% with macros)
   * - ``cts_trial``
     - see record
     - clock tree by the tree builder alone, repair
     - -0.47
     - -0.47
     - +0.07
     - -
     - -
     - -
     - -
   * - ``route_trial``
     - see record
     - detailed routing, ECO, GDS, whole sign-off; stock clock tree
     - -0.32 (fab_rst_n)
     - -0.44
     - +0.061
     - none
     - 0
     - 148,328
     - 2.511
   * - ``base_whole1``
     - ``303b6bf``
     - whole sign-off stopped: clock cells and nets with the same name
     - -
     - -
     - -
     - none
     - 0
     - -
     - -
   * - ``base_whole2``
     - ``32edbc5``
     - planned clock tree, routed, whole sign-off
     - -0.147 (fab_rst_n)
     - -0.147
     - +0.046
     - none
     - 0
     - 149,666
     - 2.573
   * - ``base_whole3``
     - ``173d962``
     - routed base revision, whole sign-off in both modes, recorded
     - -0.156 (fab_rst_n)
     - -0.156
     - +0.054
     - none
     - 0
     - 149,621
     - 2.580
   * - ``r1``
     - ahead of ``2d43442``
     - reset register and register region, routed, slack only
     - +0.062 (sign-off), +0.002 (ECO)
     - 0
     - +0.057
     - none
     - 0
     - -
     - -
   * - ``r3``
     - ahead of ``2d43442``
     - flops at scan size in region sizing, routed, slack only
     - +0.0001 (sign-off)
     - 0
     - +0.033
     - none
     - 0
     - -
     - -
   * - ``r5``
     - ahead of ``2d43442``
     - repair keeps the logic, routed, slack only
     - -0.022 (regressor to lane 3)
     - -0.022
     - +0.033
     - none
     - 0
     - -
     - -
   * - ``r6``
     - ``2d43442``
     - data slews at most 1.0 ns, ECO margin, routed, slack only
     - +0.101 (sign-off), +0.050 (ECO)
     - 0
     - +0.028
     - none
     - 0
     - -
     - -
   * - ``strip_r1``
     - ahead of ``2d43442``
     - second revision, chains by location, routed
     - +0.005 (ECO)
     - 0
     - +0.093 (ECO)
     - none
     - 0
     - -
     - -
   * - ``strip_r4``
     - ``2d43442``
     - second revision, base chains, routed, slack only
     - +0.114 (sign-off), +0.067 (ECO)
     - 0
     - +0.062
     - none
     - 0
     - -
     - -
   * - ``release_base``
     - ``2ef62a7``
     - base revision, clean checkout, whole sign-off in both modes, recorded: PASS
     - +0.101
     - 0
     - +0.028
     - none
     - 0
     - 385,195 instances (LVS)
     - 2.589
   * - ``release_strip``
     - ``2ef62a7``
     - strip revision, clean checkout, whole sign-off in both modes, frozen against the base, recorded: PASS
     - +0.114
     - 0
     - +0.062
     - none
     - 0
     - 350,082 instances (LVS)
     - 2.591
   * - ``rebuild_base``
     - ``0882bca``
     - base 1.0 rebuilt from an empty build folder, whole sign-off and own scripts: PASS, record within 2% of ``release_base``
     - +0.101
     - 0
     - +0.028
     - none
     - 0
     - 385,195 instances (LVS)
     - 2.589
   * - ``rebuild_strip``
     - ``0882bca``
     - strip 1.0 rebuilt, whole sign-off and own scripts: PASS, record within 2% of ``release_strip``
     - +0.114
     - 0
     - +0.062
     - none
     - 0
     - 350,082 instances (LVS)
     - 2.591
   * - ``hold_base``
     - ``f5b20ab``
     - lane hold ECO on the routed base, whole sign-off in both modes, recorded, and own scripts: PASS
     - +0.101
     - 0
     - +0.028
     - none
     - 0
     - 385,288 instances (LVS), 95 added
     - 2.591
   * - ``hold_strip``
     - ``40efceb``
     - lane hold ECO on the routed strip revision, whole sign-off in both modes, recorded, and own scripts: PASS
     - +0.113
     - 0
     - +0.062
     - none
     - 0
     - 350,167 instances (LVS), 94 added
     - 2.593
   * - ``release_hold_base``
     - ``3ac4405``
     - base ECO, whole sign-off with ``--release``: PASS, 31 checks
     - +0.101
     - 0
     - +0.028
     - none
     - 0
     - 385,288 instances (LVS)
     - 2.591
   * - ``release_hold_strip``
     - ``3ac4405``
     - strip ECO, whole sign-off with ``--release``: PASS, 31 checks
     - +0.113
     - 0
     - +0.062
     - none
     - 0
     - 350,167 instances (LVS)
     - 2.593
   * - ``ci_idle``
     - ``e9358ba``
     - CI on a clean clone, empty ``HOME``, idle machine: 36 of 36 checks in 1,075 s, the lane hold strands included
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``views_check``
     - ``1328061``
     - ``make views`` and its corner check on the routed 1.0 base and strip and both ECO layouts: each corner's timing model its own, 270 clock-to-output arcs and 4 clock tree paths in corner order, fast-to-slow ratios 0.375 to 0.434
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``full_signoff``
     - ``a94e72b``
     - ``make signoff`` on a clean clone: both 1.0 revisions and both ECOs rebuilt and signed off with ``--record``, SIGNOFF PASS 29, 30, 30 and 30 checks, own scripts and both pin comparisons pass, record file unchanged; 8,241 s
     - +0.101
     - 0
     - +0.028
     - none
     - 0
     - -
     - -
   * - ``ci_head``
     - ``70268a8``
     - CI on a clean clone, empty ``HOME``, beside the ECO sign-offs of ``full_signoff``: 38 of 38 checks in 1,024 s, the views check included
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``before_base``
     - ``5dd7613``
     - ``make signoff --record``: the lane hold folded into the source, laid out by the unchanged flow; SIGNOFF PASS, 29 checks; 133.51 mW; 359 signal pins off their 1.1 positions
     - +0.119
     - 0
     - +0.051
     - none
     - 0
     - 124,204 synthesized
     - -
   * - ``before_strip``
     - ``5dd7613``
     - as ``before_base`` for the strip revision; SIGNOFF PASS, 30 checks; 134.07 mW; pin comparison with the base PASS
     - +0.139
     - 0
     - +0.070
     - none
     - 0
     - same netlist
     - -
   * - ``func12``
     - ``2a351f5``
     - ``--only lock,design,bench,coverage,mutants`` on the gated RTL: bench 16 of 16, 98.84% lines, 96.58% branches, mutants 26 of 30 and 18 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``power_tree``
     - ``6c02000``
     - ``--only power`` on the folded RTL with the new tree stage and no activity table: 128.68 mW
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``power_gated``
     - ``6c02000``
     - ``--only power`` on the gated RTL with the new tree stage: 104.22 mW; routed clock report fails 9 items (memory advance, insertion 3.001 ns)
     - +0.048 (router)
     - 0
     - +0.088
     - none
     - 0
     - 124,118 synthesized
     - -
   * - ``power_gated_strip``
     - ``6c02000``
     - as ``power_gated`` for the strip revision: 106.16 mW
     - +0.014 (router)
     - 0
     - +0.086
     - none
     - 0
     - same netlist
     - -
   * - ``equiv_release``
     - ``2a351f5``
     - ``make equiv-release``: undecided (exit 2), no relation for the 18 new registers, search ended at 2,485 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci12``
     - ``4ce4d91``
     - CI on a clean clone, empty ``HOME``, beside the ``r12_base`` sign-off: 36 of 37 in 1,173 s; ``pin-table-bad`` failed on a shell quoting fault of its script, mended in ``e289244``
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``views_check_12``
     - ``4ce4d91``
     - ``make views`` on both 1.2 layouts and ``make equiv-layout`` on the base: views PASS (fast-to-slow ratios 0.364 to 0.431), EQUIVALENT
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r12_base``
     - ``4ce4d91``
     - ``make signoff --record``, base: SIGNOFF PASS, 29 checks; 103.79 mW; own scripts, pin table and power breakdown pass; mutants 27 of 30 and 18 of 20
     - +0.123
     - 0
     - +0.034
     - none
     - 0
     - 124,118 synthesized
     - 2.592
   * - ``ci12b``
     - ``c47f320``
     - CI on a clean clone, empty ``HOME``, beside the release sign-off ``r12_release_base``: 37 of 37 checks in 1,181 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``r12_strip``
     - ``4ce4d91``
     - ``make signoff --record``, strip: SIGNOFF PASS, 30 checks; 105.55 mW; frozen logic, pins and pin order against the 1.2 base 0 changes; pin comparison PASS, 413 pins; own scripts, pin table and power breakdown pass
     - +0.109
     - 0
     - +0.048
     - none
     - 0
     - same netlist
     - 2.520
   * - ``r12_release_base``
     - ``c47f320``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base: layouts rebuilt byte for byte as in ``r12_base``; SIGNOFF PASS, 30 checks, ``record`` 17 of 17 within 2%
     - +0.123
     - 0
     - +0.034
     - none
     - 0
     - 124,118 synthesized
     - 2.592
   * - ``r12_release_strip``
     - ``c47f320``
     - as ``r12_release_base`` for the strip revision: SIGNOFF PASS, 31 checks, ``record`` 17 of 17 within 2%
     - +0.109
     - 0
     - +0.048
     - none
     - 0
     - same netlist
     - 2.520
   * - ``p13_base``
     - ``f9573ea``
     - ``--only power`` on the routed base with 106 gate clones and spare tap gates on the tap feeds: 105.9 mW, over the 1.3 goal of 104.8 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``p13_base40``
     - ``13d89fc``
     - as ``p13_base`` with 40 clones of the operand and product gates: 104.55 mW; base insertion 2.895 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``p13_base_c``
     - ``13d89fc``
     - spare tap gates off shared feeds and no balance targets: 104.84 mW, over the goal
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``p13_strip_c``
     - ``13d89fc``
     - the strip of ``p13_base_c``: 107.24 mW, over the goal of 106.6 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``q13_strip``
     - ``13d89fc``
     - ``--only frozen,clocks,structure,crossings,sdc,constrained,exceptions`` on the strip: frozen, clocks, sdc pass; ``constrained`` fails on 313 scan inputs after spare flops in both modes
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``p13_base_d``
     - ``e9e1245``
     - gate split stages at 8x: 103.46 mW; base insertion 2.872 ns
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci13``
     - ``e9e1245``
     - CI on a clean clone: ``early`` and ``strip-early`` fail on the ``sdc`` check (an input delay on the spare flops' outputs); stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``e13``
     - ``47ee6e5``
     - ``--early`` on the base placement with the spare gates timed as open: ``sdc``, ``constrained`` and ``exceptions`` pass
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``p13_base_f``
     - ``7e9624f``
     - ``--only power`` on the base with the spare gates timed as open and coverage on the standard-cell area: 103.67 mW
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci13b``
     - ``6b2cfed``
     - CI on a clean clone, empty ``HOME``: every step but ``equivalence`` passed; the proof ended undecided at 3,595 s on the spare flops, which it could not pair
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``r13_base``
     - ``6b2cfed``
     - ``make signoff-revision REVISION=base`` with ``--record``: 28 checks pass, ``ir`` fails on one VSS feed point off its moved strap; 103.67 mW; own scripts pass
     - +0.114
     - 0
     - +0.036
     - none
     - 0
     - 124,796 synthesized
     - 2.602
   * - ``ir13_base``, ``ir13_strip``
     - ``090726e``
     - ``--only ir`` on both routed revisions with the feed points written again: PASS, 0.11% and 0.13% drop
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``ci13e``
     - ``927467b``
     - CI on a clean clone, empty ``HOME``: 40 of 40 in 4,132 s; the layout proof undecided at 3,597 s and listed as ``equiv_layout``
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``mt13``
     - ``42a3840``
     - both revisions to the final stage with the memories from their tables and late request gates moving up: pin table 415 of 415 in both; core clock 2.837 ns (base) and 2.896 ns (strip) on the extraction without via resistance
     - +0.052
     - 0
     - +0.090
     - none
     - 0
     - -
     - -
   * - ``rec13_base``
     - ``88e1836``
     - ``make signoff`` with ``--record`` on a clean clone, stopped after the base: 28 checks pass, ``slack`` fails at -0.092 ns on a lane 3 path that the ECO stage timed at +0.094 ns (via resistance missing from the flow's extraction)
     - -0.092
     - -
     - +0.051
     - none
     - 0
     - 124,796 synthesized
     - 2.596
   * - ``eqlay``
     - ``4c36e9e``
     - ``make equiv-layout`` on the routed 1.3 base of the ``42a3840`` flow with one settle tick and the spare cells in: EQUIVALENT in 108 s; ``make equiv-layout-bad`` 2 of 2 different
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``s13_base``
     - ``ad6202d``
     - ``--only slack`` on the base with the ECO stage on the true wires: PASS
     - +0.121
     - 0
     - +0.096
     - -
     - -
     - -
     - -
   * - ``st13``
     - ``5f5afbb``
     - ECO stage of both revisions with 16x cells kept off gate outputs and the early-feed guard: base clock 2.951 ns, skew 0.339 ns; strip 3.037 ns, skew 0.677 ns (over the limits)
     - +0.052
     - 0
     - +0.093
     - none
     - 0
     - -
     - -
   * - ``r13c_base``
     - ``5f5afbb``
     - ``make signoff-revision REVISION=base`` with ``--record``: 28 checks pass, ``goals`` fails on power (104.82 mW against 104.8, listed afterwards); own scripts pass
     - +0.121
     - 0
     - +0.096
     - none
     - 0
     - 124,796 synthesized
     - 2.606
   * - ``r13c_strip``
     - ``5f5afbb``
     - ``make signoff-revision REVISION=strip`` with ``--record``: 29 checks pass (``frozen`` 0 changes against the base), ``goals`` fails on power (108.22 mW against 106.6, listed afterwards); own scripts pass with the clock limit miss listed; pin comparison PASS, 413 pins
     - +0.083
     - 0
     - +0.088
     - none
     - 0
     - same netlist
     - 2.626
   * - ``ci13g``
     - ``284cb31``
     - CI on a clean clone, empty ``HOME``: ``clock-report`` fails at the base's tree stage (channel 1's sample memory advance 0.129 ns, one lane 0 request 0.019 ns ahead); stopped after 33 steps, every other step passing, to run the fix
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``ci13h``
     - ``0046f98``
     - CI on a clean clone, empty ``HOME``, idle machine: 45 of 45 steps pass in 1,007 s, the layout proof EQUIVALENT in 114 s and both routed clock reports included
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``p13_strip_noleaves``
     - ``2accac7``
     - diagnostic, not kept: the strip's ECO stage without the late-leaf step (83 tree cells resized, not 1,673), then ``--only power``: 106.17 mW against 108.22; core clock 3.044 ns, skew 0.644 ns
     - +0.050
     - 0
     - +0.099
     - none
     - 0
     - -
     - -
   * - ``p_base``
     - ``78620d7``
     - layouts of the grouped splits and delay lines, ECO stage then ``--only power``: 104.06 mW against 104.8; core clock 2.310 to 2.922 ns, skew 0.351 ns (clock report on the extracted layout)
     - +0.051 (ECO)
     - 0
     - +0.099 (ECO)
     - none
     - 0
     - -
     - -
   * - ``p_strip``
     - ``78620d7``
     - as ``p_base`` for the strip: 106.92 mW against 106.6 (listed); core clock 2.272 to 2.989 ns, skew 0.455 ns
     - +0.067 (ECO)
     - 0
     - +0.089 (ECO)
     - none
     - 0
     - -
     - -
   * - ``r13d_base``
     - ``064d660``
     - ``make signoff-revision REVISION=base`` with ``--record`` on the layouts of ``78620d7``: SIGNOFF PASS, 29 checks, power 104.06 mW against 104.8; own scripts pass, clock 2.310 to 2.922 ns, skew 0.351 ns
     - +0.115
     - 0
     - +0.099
     - none
     - 0
     - 124,796 synthesized
     - 2.601
   * - ``r13d_strip``
     - ``064d660``
     - ``make signoff-revision REVISION=strip`` with ``--record`` on the layouts of ``78620d7``: SIGNOFF OPEN, 29 checks pass (``frozen`` 0 changes against the base), ``goals`` open on the listed power (106.92 mW against 106.6); own scripts pass, clock 2.272 to 2.989 ns, skew 0.455 ns; pin comparison PASS, 413 pins
     - +0.165
     - 0
     - +0.087
     - none
     - 0
     - same netlist
     - 2.611
   * - ``ci13i``
     - ``4ad497d``
     - CI on a clean clone, empty ``HOME``, idle machine: 45 of 45 steps pass in 1,268 s, the layout proof EQUIVALENT in 128 s, both routed clock reports and the tree stage's clock report of each revision passing
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``ci13j``
     - ``1aa8895``
     - CI on a clean clone, empty ``HOME``, idle machine, with the base's tree stage ahead of the strands: 46 of 46 steps pass in 1,226 s, the layout proof EQUIVALENT in 119 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``rel13_base``
     - ``1aa8895``
     - ``make signoff SIGNOFF_FLAGS=--release`` on the clean clone of CI run ``ci13j``, base: SIGNOFF PASS under the release bars, 29 checks, ``record`` 17 of 17 figures as recorded
     - +0.115
     - 0
     - +0.099
     - none
     - 0
     - 124,796 synthesized
     - 2.601
   * - ``rel13_strip``
     - ``1aa8895``
     - the same run, strip: SIGNOFF FAIL, 29 checks passing and ``goals`` failing on power (106.92 mW against 106.6), since the release bars take no pending row
     - +0.165
     - 0
     - +0.087
     - none
     - 0
     - same netlist
     - 2.611
   * - ``p2_strip``
     - ``31d364d``
     - strip placement from the base's, placer stopped at overflow 0.25, then ``--only power``: 103.63 mW; clones 521 um, core clock 2.927 ns, skew 0.462 ns; not kept, since the register file's region ended 6.8 points over the block's
     - +0.050 (ECO stage)
     - 0
     - +0.099 (ECO stage)
     - none
     - 0
     - same netlist
     - -
   * - ``ci14a``
     - ``31d364d``
     - CI on a clean clone: 45 of 46 steps pass in 945 s; ``strip-floorplan-final`` fails, the register file's region at 70.7% against the block's 63.9%
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``p3_strip``
     - ``81465b5``
     - strip placement from the base's, placer to overflow 0.1, then ``--only power``: 104.95 mW against the goal of 106.6 mW; clones 689 um, core clock 2.986 ns, skew 0.466 ns, register file region 68.3%
     - +0.053 (ECO stage)
     - 0
     - +0.089 (ECO stage)
     - none
     - 0
     - same netlist
     - -
   * - ``proofs14``
     - ``962c2ba``
     - ``make survivor-resets``, ``equiv-units-shadow``, ``survivor-shadow`` and their bad cases: both lost resets and the lane proved at the lane's ports, every bad case broken (``runs/mutants_survivors.rst``, ``runs/equivalence_units.rst``)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``r14_strip``
     - ``aa9b7a0``
     - ``make signoff-revision REVISION=strip`` with ``--record`` on the strip placed from the base's: SIGNOFF PASS, 30 checks, ``frozen`` 0 changes, power 104.95 mW against 106.6, IR 0.14% VDD and 0.11% VSS, the project's scripts all passing
     - +0.108
     - 0
     - +0.090
     - none
     - 0
     - same netlist
     - 2.606
   * - ``rel14_base``
     - ``4676b48``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base: SIGNOFF PASS under the release bars, 29 checks, ``record`` 17 of 17; layouts the same bit for bit as those of ``78620d7``
     - +0.115
     - 0
     - +0.099
     - none
     - 0
     - 124,796 synthesized
     - 2.601
   * - ``rel14_strip``
     - ``4676b48``
     - the same run, strip: SIGNOFF PASS under the release bars, 30 checks, ``frozen`` 0 changes, ``record`` 17 of 17, power 104.95 mW; the project's scripts and the pin comparison (413 pins) pass
     - +0.108
     - 0
     - +0.090
     - none
     - 0
     - same netlist
     - 2.606
   * - ``ci14b``
     - ``ca9b403``
     - CI on a clean clone, empty ``HOME``, with the strip placed from the base's: 46 of 46 steps pass in 1,066 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``bench_before``
     - ``c29e77b``
     - the testbench with the cases ``tap_sum`` and ``pi_range`` on the RTL of release 1.3: both fail with the words of ``runs/update_widths.rst``; the lane unit testbench fails both at the old widths
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``synth15``
     - ``0c3cb91``
     - synthesis of the 21-bit ``PI``, 25-bit gain and 44-bit ``A``
     - +0.003 (layout estimate)
     - -
     - -
     - -
     - -
     - 130,465
     - 2.070
   * - ``base15a``
     - ``0c3cb91``
     - base through the tree stage: stops on the tree stage's utilization guard, 60.07% against 59.5%
     - +0.162 (tree stage)
     - 0
     - +0.100
     - -
     - -
     - same netlist
     - -
   * - ``rec_base``
     - ``1ca9af0``
     - base laid out with the windows of 58.5 to 61%, ``signoff run --record`` on bench, size, placement, routing, timing, power and goals: goals fail, power 108.67 mW against release 1.3's 104.8; utilization 60.74%, clock 2.334 to 2.968 ns, skew 0.370 ns
     - +0.146
     - 0
     - +0.087
     - none
     - 0
     - 130,465 synthesized
     - 2.694
   * - ``rec_strip``
     - ``1ca9af0``
     - the same on the strip: goals fail, power 108.57 mW against 106.6; utilization 65.03%, clock 2.333 to 2.922 ns, skew 0.328 ns; ``make equiv-layout REVISION=strip`` EQUIVALENT in 108 s
     - +0.118
     - 0
     - +0.093
     - none
     - 0
     - same netlist
     - 2.674
   * - ``func15``
     - ``38543f6``
     - ``signoff run --only lock,design,bench,coverage,mutants``: 16 of 16 runs, lines 99.71%, branches 98.56%, mutants 28 of 30 and 18 of 20; the four survivors are those proved before (``runs/mutants_survivors.rst``, ``runs/equivalence_units.rst``), and ``make survivor-resets`` and its bad cases pass on the new lane
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ``rel15_base``
     - ``38543f6``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone with ``REVISION``'s base-layer revision at 0x02: another netlist of the same function, routed clock 3.086 ns and a memory advance of 0.092 ns, 114.07 mW; SIGNOFF FAIL on goals and record; stopped before the strip
     - +0.106
     - 0
     - +0.060
     - 54 (ECO reroute)
     - 0
     - 131,177 synthesized
     - 2.756
   * - ``rel16_base``
     - ``2e032ac``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base: SIGNOFF PASS under the release bars, 29 checks, ``record`` 17 of 17, power 108.67 mW against 109.8, IR 0.10% VDD and 0.13% VSS; layouts the same bit for bit as those of ``rec_base``; the project's scripts pass
     - +0.146
     - 0
     - +0.087
     - none
     - 0
     - 130,465 synthesized
     - 2.694
   * - ``rel16_strip``
     - ``2e032ac``
     - the same run, strip: SIGNOFF PASS under the release bars, 30 checks, ``frozen`` 0 changes, ``record`` 17 of 17, power 108.57 mW against 111.6, IR 0.10% VDD and 0.11% VSS; the project's scripts and the pin comparison (413 pins) pass
     - +0.118
     - 0
     - +0.093
     - none
     - 0
     - same netlist
     - 2.674
   * - ``ci16``
     - ``c4a3a73``
     - CI on a clean clone, empty ``HOME``: 44 of 46 steps pass in 899 s; the clock reports of both revisions at the tree stage fail, one covariance memory's captures 0.149 ns (base) and 0.144 ns (strip) behind it against 0.150 ns, which the routed layouts meet
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``ci17``
     - ``13fd1ad``
     - CI on a clean clone, empty ``HOME``: 46 of 46 steps pass in 928 s, the tree stage's two listed memory misses printed as LISTED, the layout proof EQUIVALENT in 108 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``rev2_base``
     - ``7a7c28a``
     - base with ``REVISION``'s base-layer revision at 0x02 and the flow of ``54de679``: the figures of ``rel15_base`` exactly, core clock 3.155 ns before the trim and 3.086 ns after the ECO, 4,203 tree cells resized; lane 3's configuration gate (31 registers over 1.7 mm) sets the balance level at 2.809 ns
     - +0.048
     - 0
     - +0.059
     - -
     - -
     - 131,177 synthesized
     - -
   * - ``late_sizing``
     - ``7a7c28a``, tree stage changed
     - base through the tree stage: the builder's cells below every late target one size up, 707 cells, level 0.001 ns earlier; not kept
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``clones_rev2``
     - ``7a7c28a``, tree stage changed
     - base with gate clones by reach (71 clones): level 2.457 ns, core clock 2.907 ns before the trim and 2.880 ns after the ECO, 95 cells resized; 107.45 mW, 60.46%
     - +0.055
     - 0
     - +0.083
     - -
     - 0
     - same netlist
     - -
   * - ``clones_rev1``
     - ``7a7c28a``, tree stage changed
     - the same flow on the netlist of base-layer revision 1, 6 threads: level 2.499 ns, core clock 2.968 ns and 2.908 ns, 512 cells resized
     - +0.052
     - 0
     - +0.091
     - -
     - 0
     - 130,465 synthesized
     - -
   * - ``recover``
     - ``7a7c28a``, tree stage changed
     - base through the tree stage with power recovery after its setup repair, margins 0.5 and 0.1 ns: no cell changed; not kept
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``ties``
     - ``7a7c28a``, placement changed
     - base placement with loads within 40 um, then 15 um, sharing tie cells: 2,610 and 1,766 ties fewer, and the placement repair reported 2,321 and 1,766 pins on shared constant nets; not kept
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``below_first``
     - ``7a7c28a``, tree stage and ECO changed
     - base with delay lines below gates: the ECO's new step shadowed a variable and connected gates' clock pins to their own outputs, which the floorplan check found as flops on no clock; dropped
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``gates_first``
     - ``7a7c28a``, tree stage and ECO changed
     - base with smaller gate group buffers, spare gates not traced: a spare branch 0.1 ns late, core clock 2.974 ns; mended in ``below``
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``below``
     - ``7a7c28a``, tree stage and ECO changed
     - both revisions with clones by reach, delay lines below gates (373 lines, 643 buffers) and smaller gate group buffers (34 of 100): core clock 2.873 ns (base) and 2.887 ns (strip); 105.04 and 106.67 mW; 60.58% and 65.25%
     - +0.050
     - 0
     - +0.099
     - -
     - 0
     - same netlist
     - -
   * - ``taps``
     - ``7a7c28a``, tree stage and ECO changed
     - ``below`` with the taps' buffers sized too (56 of 123): core clock 2.879 ns (base) and 2.907 ns (strip); 60.54% and 65.10%; sign-off's slack check on the strip +0.071 and +0.096 ns; power not measured (the machine was replaced)
     - +0.052
     - 0
     - +0.095
     - -
     - 0
     - same netlist
     - -
   * - ``inner``
     - ``d11ef3d``
     - ``taps`` with the builder's 8x inner cells to 4x (629 in the base, 676 in the strip): core clock 2.881 ns (base) and 2.934 ns (strip); the final layouts, made again on this machine bit for bit
     - +0.055
     - 0
     - +0.092
     - -
     - 0
     - same netlist
     - -
   * - ``slowest``
     - ``d11ef3d``, ECO changed
     - ``inner`` with the ECO's late-leaf step taking a late branch's slowest stage of any size: base unchanged at 2.881 ns, strip 2.928 ns; not kept
     - +0.051 (strip)
     - 0
     - +0.100 (strip)
     - -
     - -
     - same netlist
     - -
   * - ``rec17_base``
     - ``938a825``
     - base of ``inner``, ``signoff run --record`` on bench, size, placement, routing, timing, power and goals: all pass, power 104.15 mW against 104.8; utilization 60.43% (listed), clock 2.274 to 2.881 ns, skew 0.350 ns; ``make equiv-layout`` EQUIVALENT
     - +0.128
     - 0
     - +0.096
     - none
     - 0
     - 131,177 synthesized
     - 2.674
   * - ``rec17_strip``
     - ``938a825``
     - the same on the strip: all pass, power 105.12 mW against 106.6; utilization 64.99%, clock 2.204 to 2.934 ns, skew 0.474 ns; ``make equiv-layout REVISION=strip`` EQUIVALENT
     - +0.110
     - 0
     - +0.060
     - none
     - 0
     - same netlist
     - 2.672
   * - ``rel17_base``
     - ``b9fd0ba``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base: SIGNOFF PASS under the release bars, 30 checks, ``record`` 17 of 17, power 104.15 mW against 104.8, IR 0.09% VDD and 0.08% VSS, ``rtl`` 1,045 of 66,234 points on random runs; layouts the same bit for bit as those of ``rec17_base``; the project's scripts pass, the floorplan check showing the listed utilization miss (60.43%)
     - +0.128
     - 0
     - +0.096
     - none
     - 0
     - 131,177 synthesized
     - 2.674
   * - ``rel17_strip``
     - ``b9fd0ba``
     - the same run, strip: SIGNOFF PASS under the release bars, 31 checks, ``frozen`` 0 changes, ``record`` 17 of 17, power 105.12 mW against 106.6, IR 0.11% VDD and 0.08% VSS; the project's scripts and the pin comparison (413 pins) pass
     - +0.110
     - 0
     - +0.060
     - none
     - 0
     - same netlist
     - 2.672
   * - ``ci18``
     - ``2ddbd1a``
     - CI on a clean clone, empty ``HOME``: 46 of 46 steps pass in 1,328 s, the floorplan check showing the base's listed utilization miss, the layout proof step passing in 131 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``own_clones``
     - ``b62f5f8``
     - both revisions, ``make final``: each cuts its gate clones from its own placement (71 and 68 clones); ``make clock-spans`` passes both (widest 598 and 585 um) and fails the strip of ``rec17_strip`` (21 gates and clones, up to 1,772 um); base the same bit for bit; strip core clock 2.935 ns, utilization 65.08%; slacks not read
     - -
     - -
     - -
     - -
     - 0
     - same netlist
     - -
   * - ``split_up``
     - ``b62f5f8``, ECO changed
     - every gate later than 2.85 ns moved past its split buffer: 56 moved in the strip, core clock 3.033 ns (strip) and 3.090 ns (base); not kept
     - +0.052 (strip)
     - 0
     - +0.100 (strip)
     - -
     - 0
     - same netlist
     - -
   * - ``path_undo`` to ``split_window``
     - ``b62f5f8`` to ``8075580``
     - five steps of the ECO and hold repair, each laid out on both revisions (``runs/strip_clones.rst``, *Insertion*): strip 2.902 to 2.939 ns and 64.94 to 65.11%; base 2.881 to 2.890 ns and 60.33 to 60.52%
     - +0.039 to +0.055
     - 0
     - +0.092 to +0.097
     - -
     - 0
     - same netlist
     - -
   * - ``leaf_passes``
     - ``fb34d3b``
     - eight late-leaf passes a round: strip 2.913 ns, 64.95%; base 2.890 ns, 60.34%
     - +0.050 (strip)
     - 0
     - +0.094 (strip)
     - -
     - 0
     - same netlist
     - -
   * - ``spare_split``
     - ``9e0a0c1``
     - a late spare island's tap gate moved past its split buffer: strip 2.904 ns, 64.96%; base 2.890 ns, 60.34%; a fourth trim round (``rounds4``) changed nothing
     - +0.050 (strip)
     - 0
     - +0.094 (strip)
     - -
     - 0
     - same netlist
     - -
   * - ``rec18_base``
     - ``9e0a0c1``
     - base, ``signoff run --record`` on bench, size, placement, routing, timing, power and goals: all pass, power 103.70 mW against 104.8
     - +0.114
     - 0
     - +0.098
     - none
     - 0
     - 131,177 synthesized
     - 2.668
   * - ``rec18_strip``
     - ``9e0a0c1``
     - the same on the strip: all pass, power 103.49 mW against 106.6; utilization 64.96%, clock 2.234 to 2.904 ns, skew 0.414 ns
     - +0.129
     - 0
     - +0.088
     - none
     - 0
     - same netlist
     - 2.670
   * - ``rel18_base``
     - ``9e0a0c1``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base; its sign-off was ended by the machine's memory limit while ``rec18_strip`` ran beside it, and ran again alone on the same clone (``make signoff-revision REVISION=base``): SIGNOFF PASS under the release bars, 30 checks, ``record`` 17 of 17, power 103.70 mW against 104.8, IR 0.09% VDD and 0.08% VSS, ``rtl`` 1,045 of 66,234 points on random runs; the project's scripts pass, the floorplan check showing the listed utilization miss (60.34%), core clock 2.260 to 2.890 ns, skew 0.374 ns; ``make equiv-layout`` EQUIVALENT
     - +0.114
     - 0
     - +0.098
     - none
     - 0
     - 131,177 synthesized
     - 2.668
   * - ``rel18_strip``
     - ``9e0a0c1``
     - the same run, strip: SIGNOFF PASS under the release bars, 31 checks, ``frozen`` 0 changes, ``record`` 17 of 17, power 103.49 mW against 106.6, IR 0.11% VDD and 0.08% VSS; the project's scripts and the pin comparison (413 pins) pass, utilization 64.96%, core clock 2.234 to 2.904 ns, skew 0.414 ns; ``make equiv-layout REVISION=strip`` EQUIVALENT
     - +0.129
     - 0
     - +0.088
     - none
     - 0
     - same netlist
     - 2.670
   * - ``ci19``
     - ``3658b1a``
     - CI on a clean clone, empty ``HOME``: 49 of 49 steps pass in 1,130 s, the clock spans check on both revisions and its bad copies among them, the floorplan check showing the base's listed utilization miss, the layout proof step passing in 130 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``edges_third``
     - ``53d708c``
     - ``make memory-edges`` on the routed base of release 1.4's third layout (memory pairs abutted): FAIL, M2.b 6,720 and NW.b 16 markers on the seven shared edges, no other rule, in 2 min 45 s
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``gap1_half``
     - ``362953c``
     - ``make final``, pairs 1.0 um apart with the full grid halo: ``make memory-edges`` passes both revisions; core clock 2.942 ns (base) and 2.847 ns (strip); the grid lost 9 and 8 via stacks of two rails (``runs/memory_edges.rst``); slacks from the base's ECO report
     - +0.052
     - 0
     - +0.095
     - none
     - 0
     - same netlist
     - -
   * - ``gap1_taps``
     - ``2815343``
     - the same, a late tap with memory request registers moves up its delay line: base 2.926 ns; taps ahead of gates 2.926 ns and a fourth trim round 3.058 ns not kept; slacks from the base's ECO report
     - +0.056
     - 0
     - +0.095
     - none
     - 0
     - same netlist
     - -
   * - ``gap1_stacks``
     - ``aae711f``
     - the stacks take the whole gap: grid whole, base core clock 3.106 ns (a spare flop behind a 0.39 ns delay stage), 3.011 ns with the spare gate moved up, strip 3.018 ns; not kept; slacks from the base's ECO report
     - +0.050
     - 0
     - +0.098
     - none
     - 0
     - same netlist
     - -
   * - ``gap1_halo``
     - ``0a009d0``
     - pin-edge grid halo, 1.0 um gap: base core clock 3.077 ns, skew 0.654 ns, two gates moved onto a delay buffer's net; slacks from the base's ECO report
     - +0.059
     - 0
     - +0.096
     - none
     - 0
     - same netlist
     - -
   * - ``gap1_split``
     - ``0251708``
     - split moves only below a tree buffer: base 2.276 to 2.930 ns, skew 0.395 ns; strip 2.224 to 2.847 ns, skew 0.371 ns; slacks from the base's ECO report
     - +0.059
     - 0
     - +0.096
     - none
     - 0
     - same netlist
     - -
   * - ``gap1_base``
     - ``0251708``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, stopped after the base's ``drc`` failed: ``rule/NW.b1``, 1,052 markers in the 1.0 um gaps, since sign-off takes the two NWells of a pair as different nets; every other check run up to then passed
     - -
     - -
     - -
     - -
     - 1,052
     - same netlist
     - -
   * - ``gap2``
     - ``943192b``
     - ``make final``, pairs 2.0 um apart: base 2.348 to 2.856 ns, skew 0.249 ns, utilization 60.58%; strip 2.317 to 2.864 ns, skew 0.288 ns, utilization 65.14% (listed); ``make memory-edges`` passes both revisions; slacks from the base's ECO report
     - +0.050
     - 0
     - +0.099
     - none
     - 0
     - same netlist
     - -
   * - ``rel19_base``
     - ``57d86ff``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base: SIGNOFF PASS under the release bars, 30 checks, ``record`` 17 of 17, ``drc`` 3 of 3, power 103.82 mW against 104.8, IR 0.11% VDD and 0.08% VSS, ``rtl`` 1,045 of 20,823 registers' next states on random runs; the project's scripts pass, the floorplan check showing the listed utilization miss (60.58%), ``make memory-edges`` 0 markers, core clock 2.348 to 2.856 ns, skew 0.249 ns; ``make equiv-layout`` EQUIVALENT
     - +0.118
     - 0
     - +0.056
     - none
     - 0
     - same netlist
     - 2.684
   * - ``rel19_strip``
     - ``57d86ff``
     - the same run, strip: SIGNOFF PASS under the release bars, 31 checks, ``frozen`` 0 changes, ``record`` 17 of 17, power 104.07 mW against 106.6, IR 0.09% VDD and 0.09% VSS; the project's scripts and the pin comparison (413 pins) pass, the floorplan check showing the listed utilization miss (65.14%), ``make memory-edges`` 0 markers, core clock 2.317 to 2.864 ns, skew 0.288 ns; ``make equiv-layout`` EQUIVALENT
     - +0.107
     - 0
     - +0.086
     - none
     - 0
     - same netlist
     - 2.681
   * - ``rec19_base``
     - ``57d86ff``
     - base, ``signoff run --record`` on bench, size, placement, routing, timing, power and goals on the layouts of ``rel19_base``: all pass, power 103.82 mW against 104.8
     - +0.118
     - 0
     - +0.056
     - none
     - -
     - same netlist
     - 2.684
   * - ``rec19_strip``
     - ``57d86ff``
     - strip, the same on the layouts of ``rel19_strip``, beside ``rec19_base``: all pass, power 104.07 mW against 106.6
     - +0.107
     - 0
     - +0.086
     - none
     - -
     - same netlist
     - 2.681
   * - ``ci20``
     - ``4e9e945``
     - CI on a clean clone, empty ``HOME``, beside the two record runs: 51 of 52 steps pass in 1,135 s; ``strip-clock-report`` failed on the strip's tree stage (channel 0's reference memory's capture advance 0.137 ns, two request registers of channel 1 ahead of their memories on the placement's estimate), which the next commit lists; ``memory-edges`` 158 s, ``memory-edges-bad`` 188 s, ``strip-memory-edges`` 176 s
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``ci21``
     - ``71036f3``
     - CI on a clean clone, empty ``HOME``: 52 of 52 steps pass in 1,095 s, ``memory-edges`` on both revisions and ``memory-edges-bad`` among them, the strip's tree-stage clock report showing its listed memory miss, the floorplan checks showing both revisions' listed utilization misses
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - ``slack_now_base``
     - ``4463664``
     - ``signoff run --only slack`` on the base of the fourth layout rebuilt from this commit: 36 of 36 pass; the worst hold is the input ``ref0_data[25]``, whose capture clock sign-off puts 0.040 ns later than the flow's extraction (``runs/hold_padding.rst``)
     - +0.118
     - 0
     - +0.056
     - -
     - -
     - same netlist
     - 2.684
   * - ``slack_now_strip``
     - ``4463664``
     - the same, strip: 36 of 36 pass
     - +0.107
     - 0
     - +0.086
     - -
     - -
     - same netlist
     - 2.681
   * - ``h1``
     - working tree on ``4463664``
     - a copy of the ECO stage that writes every end under 0.1 ns of hold before each repair, from the fourth layout's routed stage: in the base's first round 20 spare-flop scan inputs miss by 10.23 ns in all (worst -0.722 ns) on estimated clock nets; the strip has 10 ends under the margin; not a layout
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``e1``
     - working tree on ``4463664``
     - the ECO stage of the working tree, the trimmed tree routed and extracted before repair, from the fourth layout's routed stage: final cell area 1,493 um2 under the fourth layout's in the base, 548 in the strip; slacks from the base's ECO report
     - +0.052
     - 0
     - +0.100
     - none
     - 0
     - same netlist
     - 2.682
   * - ``hold_x1``
     - working tree on ``4463664``
     - ``make gds`` of the working tree: ``e1`` and hold repair after the tree and on global routes kept to the ends under its margin: base 60.43%, strip 65.13%; slacks from the base's ECO report
     - +0.052
     - 0
     - +0.092
     - none
     - 0
     - same netlist
     - 2.674
   * - ``hold_x2``
     - working tree on ``4463664``
     - and the tree stage's setup repair on a few cells at a time: the tree stage left setup at -3.210 ns; base 60.44%, strip 65.09% with core clock 2.952 ns (goal missed); not kept
     - +0.050
     - 0
     - +0.055
     - none
     - 0
     - same netlist
     - 2.675
   * - ``hold_x3``
     - working tree on ``4463664``
     - ``hold_x1`` and a step in each ECO round that takes out hold cells whose paths keep 0.11 ns after their delay: base 60.39%, strip 65.09%, the rounds' repairs padding again most of what it took out; not kept
     - +0.052
     - 0
     - +0.092
     - none
     - 0
     - same netlist
     - 2.672
   * - ``hold_x4``
     - working tree on ``4463664``
     - and the step once more after the last round: base 60.32%, strip 65.01%, 2,112 and 2,068 hold cells taken out; not kept
     - +0.052
     - 0
     - +0.092
     - none
     - 0
     - same netlist
     - 2.667
   * - ``hold_x5``
     - working tree on ``4463664``
     - and the ECO's hold repair kept to a flat 0.1 ns with no padding: base 60.25%, strip 64.95%, the step taking out 104 and 37 cells
     - +0.052
     - 0
     - +0.100
     - none
     - 0
     - same netlist
     - 2.662
   * - ``slack_x5_base``
     - working tree on ``4463664``
     - ``signoff run --only slack`` on the base of ``hold_x5``: 36 of 36 pass
     - +0.136
     - 0
     - +0.071
     - -
     - -
     - same netlist
     - 2.662
   * - ``hold_m1``
     - ``18bef22``
     - ``make gds``, every hold repair kept to its margin, the ECO's at 0.1 ns, the trimmed tree routed before repair: base 60.26%, core clock 2.336 to 2.852 ns, skew 0.257 ns; strip 64.95%, 2.312 to 2.848 ns, skew 0.279 ns; slacks from the base's ECO report
     - +0.052
     - 0
     - +0.100
     - none
     - 0
     - same netlist
     - 2.663
   * - ``fourth_check``
     - ``1b8336d``
     - the floorplan check with this commit's pending list (no ``utilization_strip`` row) on the fourth layout's strip, rebuilt from ``4463664``: FAIL, 65.14%; on the strip of ``hold_m1``: all 44 pass, 64.95%
     - -
     - -
     - -
     - -
     - -
     - same netlist
     - -
   * - ``rel20_base``
     - ``1b8336d``
     - ``make signoff SIGNOFF_FLAGS=--release`` on a clean clone, base: SIGNOFF PASS under the release bars, 30 checks, ``record`` 17 of 17, ``drc`` 3 of 3, power 103.53 mW against 104.8, IR 0.12% VDD and 0.08% VSS; the project's scripts pass, the floorplan check showing the listed utilization miss (60.26%), ``make memory-edges`` 0 markers, core clock 2.336 to 2.852 ns, skew 0.257 ns; ``make equiv-layout`` EQUIVALENT; layouts equal byte for byte to ``hold_m1``'s
     - +0.136
     - 0
     - +0.071
     - none
     - 0
     - same netlist
     - 2.663
   * - ``rel20_strip``
     - ``1b8336d``
     - the same run, strip: SIGNOFF PASS under the release bars, 31 checks, ``frozen`` 0 changes, ``record`` 17 of 17, power 103.83 mW against 106.6, IR 0.10% VDD and 0.10% VSS; the project's scripts and the pin comparison (413 pins) pass, the floorplan check passing at 64.95%, ``make memory-edges`` 0 markers, core clock 2.312 to 2.848 ns, skew 0.279 ns; ``make equiv-layout`` EQUIVALENT
     - +0.099
     - 0
     - +0.077
     - none
     - 0
     - same netlist
     - 2.670
   * - ``rec20_base``
     - ``1b8336d``
     - base, ``signoff run --record`` on bench, size, placement, routing, timing, power and goals on the layouts of ``rel20_base``: all pass, power 103.53 mW against 104.8
     - +0.136
     - 0
     - +0.071
     - none
     - -
     - same netlist
     - 2.663
   * - ``rec20_strip``
     - ``1b8336d``
     - strip, the same on the layouts of ``rel20_strip``, beside ``rec20_base``: all pass, power 103.83 mW against 106.6
     - +0.099
     - 0
     - +0.077
     - none
     - -
     - same netlist
     - 2.670
   * - ``ci22``
     - ``bdfd7ce``
     - CI on a clean clone, empty ``HOME``, beside the two record runs: 52 of 52 steps pass in 1,365 s, the floorplan checks passing the strip and showing the base's listed utilization miss, the strip's tree-stage clock report showing its listed memory miss
     - -
     - -
     - -
     - -
     - 0
     - -
     - -

``runs/signoff.csv`` holds the figures of runs ``rec20_base`` and
``rec20_strip`` (release 1.4) and ``hold_base`` and ``hold_strip`` (the ECO
layouts of release 1.1). It is written by ``signoff run --record`` and held
by the sign-off's ``record`` check. The records of release 1.0 are
``base_closure.rst``, ``mutants_survivors.rst`` and ``release_1.0.rst``,
that of release 1.1 is ``hold_eco.rst``, that of release 1.2 is
``power_recovery.rst``, and those of release 1.3 are ``spare_cells.rst``,
``equivalence_units.rst`` and ``equivalence_layout.rst``, and those of
release 1.4 are ``update_widths.rst``, ``base_layers_2.rst``,
``strip_clones.rst``, ``memory_edges.rst`` and ``hold_padding.rst``.
