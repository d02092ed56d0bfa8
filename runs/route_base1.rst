First routed base revision and its whole sign-off
=================================================

Run ``base_whole2`` is the whole sign-off, in ``func`` and ``shift`` at the
slow, typical and fast corners, of the base revision built from commit
``32edbc5`` with 8 threads: the planned clock tree, global routing, detailed
routing, the ECO stage and the GDS. It took 42 minutes. (Run
``base_whole1``, on commit ``303b6bf``, stopped its netlist checks at once:
the hand-placed clock buffers and their nets had the same names, which a
netlist reader refuses. Commit ``32edbc5`` renames the nets and makes the
final stage check for such clashes.)

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - clock tree (placement parasitics)
     - setup -0.166 ns at ``fab_rst_n`` only, hold +0.094 ns; 1,540 cells
       placed by hand, 1,456 of them delay buffers
   * - global route
     - no overflow (edges over the adjusted capacity all have free tracks);
       setup -0.093 ns at ``fab_rst_n``, hold +0.100 ns
   * - detailed route
     - 0 violations
   * - ECO on extracted parasitics
     - setup -0.279 ns before, -0.080 ns after (``fab_rst_n`` alone); hold
       +0.026 ns before, +0.098 ns after; 0 router violations, 0 antennas
   * - clock tree on the extraction (``make clock-report``)
     - ``core_clk`` 2.149 to 2.755 ns, skew 0.362 ns with the memories,
       memories 0.15 ns ahead; ``fab_clk`` 0.760 to 0.919 ns
   * - own checks on the routed netlist
     - scan shift through 16 chains pass, and fail with chain 7 cut; reset
       check 20 passed; floorplan 43 passed (utilization 58.6%); layout
       equivalence proved

Sign-off
--------

::

  SIGNOFF FAIL chirk_chest-base (not signed off): 26 passed; failed: slack, electrical, record; open: goals
  FAIL  slack        setup/func/slow_1p08V_125C: -0.1474 ns (at least 0), fab_rst_n to u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D; 1 of 42119 endpoints miss
  FAIL  electrical   fanout/func/slow_1p08V_125C: 7 pins over; worst clock_tap_lane_1_3/X 17 (at most 8), clock_gates_lane_0_2/X 12 (at most 8)
  ERROR record       run: runs/signoff.csv has no row for chirk_chest-base
  PASS  ir           drop/VDD 0.17575 % (at most 2), 2.11 mV; drop/VSS 0.13192 %, 1.58 mV
  PASS  drc          ran 590 KLayout rules, 0 markers
  PASS  lvs          compared 387798 instances, 150704 nets and 415 ports; 0 opens, 0 shorts
  PASS  routing      0 of 150702 signal nets open, 0 violations, 0 shorts
  PASS  antenna      0 nets break an antenna rule
  hold/func/slow +0.231 ns, hold/func/typ +0.119 ns; recovery/func/slow +0.107 ns

Figures: 149,666 placed cells, cell area 2.573 mm2, macros 1.154 mm2,
utilization 58.6%, wire 9.59 m, power 131.0 mW (clock 36.4 mW), mean core
clock arrival 2.53 ns, skew 0.29 ns at the port registers.

Causes and what followed
------------------------

- Fanout: the tree builder hung its top buffers straight on seven tap
  buffers. Commit ``0d2ea40`` splits any hand-built clock net of more than
  eight loads ahead of the balance; a rebuild has no net over eight.
- ``fab_rst_n``: the core's synchronizer stands at the pin and its input
  buffer takes 0.125 ns, but the input delay counts 5.0 ns from the
  ``fab_clk`` arrival at the reference register (0.94 ns late at sign-off),
  and the capture flop needs 0.34 ns of setup, so 6.39 ns arrive against the
  6.25 ns bound. Spreading the fabric tree's balance (0.2 ns in place of
  0.1 ns) split the registers in two groups and moved the reference later
  (-0.161 ns in the flow), so it was taken back. The register file stands
  770 um north of its pins, pulled by its configuration wires, so its tree
  starts with 800 um of repeated wire; a fence for the register file at the
  AHB-Lite pins is the fix in view. The miss is listed in signoff/pending.
- Record: the next whole run writes ``runs/signoff.csv``.
