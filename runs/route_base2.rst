Routed base revision: whole sign-off in both modes
==================================================

Run ``base_whole3`` is the whole sign-off (``signoff run --record``), in
``func`` and ``shift`` at the slow, typical and fast corners with extracted
parasitics, of the base revision built from commit ``173d962`` with 8
threads. It took 48 minutes and wrote ``runs/signoff.csv``, the figures that
later runs are held to. The verdict is OPEN: every failing item is in
signoff/pending.

Report excerpts
---------------

::

  SIGNOFF OPEN chirk_chest-base (not signed off): 27 passed; open: slack, goals; not applicable: frozen, rebuilt, levels, faults, record
  slack setup/func/slow_1p08V_125C    fail -0.15562 ns, fab_rst_n to u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D; 1 of 42119 endpoints miss
  slack setup/func/typ_1p20V_25C      pass 0.35796 ns, fab_rst_n to u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D
  slack setup/func/fast_1p32V_m40C    pass 0.65676 ns, fab_rst_n to u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D
  slack hold/func/slow_1p08V_125C     pass 0.24673 ns, g_lane[2]...g_gains[5].value_re[14] to ...total_re[31]
  slack hold/func/typ_1p20V_25C       pass 0.13067 ns, g_lane[2]...g_gains[5].value_re[13] to ...total_im[30]
  slack hold/func/fast_1p32V_m40C     pass 0.054039 ns, g_lane[1]...guard[0][27] to g_lane[2].u_lane.u_recip.de[7] (SCD)
  slack setup/shift/slow_1p08V_125C   pass 4.6453 ns, u_regs.u_status_sender.data_out[140] to u_regs.status_copy[140]
  slack setup/shift/typ_1p20V_25C     pass 5.3271 ns
  slack setup/shift/fast_1p32V_m40C   pass 5.6779 ns
  slack hold/shift/slow_1p08V_125C    pass 0.24676 ns
  slack hold/shift/typ_1p20V_25C      pass 0.13064 ns
  slack hold/shift/fast_1p32V_m40C    pass 0.054021 ns, g_lane[1]...guard[0][27] to g_lane[2].u_lane.u_recip.de[7] (SCD)
  drc deck                            pass ran 590 KLayout rules (extra rules left out, decks.extra_rules = false)
  lvs top/chirk_chest                 pass compared 384469 instances, 150658 nets and 415 ports; 0 opens, 0 shorts
  antenna nets                        pass 0 nets break an antenna rule
  routing                             pass 0 of 150656 signal nets open, 0 violations, 0 shorts, 0 nets above Metal5
  ir drop/VDD                         pass 0.19208 % (at most 2), 2.31 mV
  ir drop/VSS                         pass 0.132 % (at most 2), 1.58 mV
  electrical                          pass 19 of 19, fanout at most 8, 0 ports without a buffer
  clocks port_skew/func/slow/core_clk pass 0.1814 ns (at most 0.5), mean 2.527 ns
  clocks slew/func/typ                pass 46.291 ps (at most 150)
  coverage                            lines 98.805 %, branches 96.494 %
  mutants                             all 28 of 30, control 19 of 20

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed cells (no fill)
     - 149,621
   * - cell area, macros
     - 2.580 mm2, 1.154 mm2
   * - utilization
     - 58.7% of a 3,198.7 x 1,988.3 um core
   * - wire length
     - 9.60 m (Metal2 1.80, Metal3 3.00, Metal4 1.79, Metal5 3.00)
   * - power at the workload
     - 132.0 mW
   * - mean core clock arrival, skew at the port registers
     - 2.527 ns, 0.18 ns
   * - setup, hold
     - -0.156 ns (one endpoint), +0.054 ns

The flow's own checks on the same layout: ECO setup -0.086 ns at the same
endpoint and hold +0.105 ns, 0 router violations, 0 antennas; routed clock
tree 2.138 to 2.756 ns with 0.374 ns of skew with the memories, which stand
0.145 ns ahead of the registers' mean, a little short of the 0.15 to 0.2 ns
planned; fab_clk 0.762 to 0.929 ns; scan shift
through all 16 chains of the routed netlist; reset check 20 passed;
floorplan 43 passed; layout equivalence proved.

Pictures of this layout: ``make pictures`` writes them (final.png and congestion.png in the revision's reports folder).
The congestion map is OpenROAD's own global route of the routed placement
with the flow's layer adjustments, coloured by use of the adjusted capacity;
the memories show as full.

Open
----

- The fabric reset path (-0.156 ns): see the record ``route_base1``. The
  fast-corner hold margin is 0.054 ns, the smallest in the layout.
- The throughput goals stand open with one column a lane, as before.
- CI on a clean clone with an empty HOME passed 19 of 19 steps at this
  commit, in 47 minutes while this sign-off ran beside it, above the 30
  minutes that CI aims at. Sign-off's layout checks on the routed DEF took
  19 of those minutes.

``make signoff`` on the same layout, at commit ``eb2bc56``, ran the whole
sign-off again (``build/signoff/base``, 50 minutes) and then the project's
own scripts: SIGNOFF OPEN with 28 checks passing (the ``record`` check
against ``runs/signoff.csv`` among them), route check with the listed miss,
scan shift 16 of 16, reset check 20 of 20, floorplan 43 of 43 (regions 57.8
to 60.1% against the block's 58.7%) and the clock report, all passing.
