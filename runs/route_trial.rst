Routing trial with the stock clock tree
=======================================

The first pass through routing took the placed block of ``place_columns1``
with the clock tree of ``cts_trial`` (the tree builder alone) through global
routing, detailed routing, the ECO stage and GDS, and ran the whole sign-off
on it in ``func`` and ``shift`` (run ``trial_whole``, 43 minutes). The routing
scripts were those of the first routed commit without the later fixes listed
below. The point was to see every class of violation at once.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - global route (adjustments 0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5)
     - usage 38%, 37%, 25%, 32%; 3 gcell edges over the adjusted capacity,
       all with free tracks, so no overflow; 37 antenna diodes; 10 s
   * - detailed route, 8 threads
     - 1,103 violations after the first pass, 0 after the fifth; 14 s
   * - ECO on extracted parasitics
     - setup -0.256 ns (one endpoint), hold +0.005 ns before and +0.079 ns
       after
   * - GDS merge
     - 188 MB, no orphan cells

Sign-off
--------

::

  SIGNOFF FAIL chirk_chest-trial (not signed off): 25 passed; failed: ir, slack, electrical, record; open: goals
  FAIL  slack        setup/func/slow_1p08V_125C: -0.32347 ns, fab_rst_n to u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D; 5 of 42119 endpoints miss
  FAIL  electrical   slew/func/slow_1p08V_125C: 2 pins over; worst g_lane[1].u_lane.g_column[0].u_column.u_gate_operand.u_cell/GATE 3.632 ns (at most 2.507)
  FAIL  electrical   port_buffers: 110 ports meet logic with no buffer or pad between: haddr[10], haddr[2], ...
  ERROR ir           drop/VDD: power.sources: ['TopMetal1', 42.68, 1250.0] lies on no wire of VDD
  ERROR record       run: runs/signoff.csv has no row for chirk_chest-trial
  PASS  drc, lvs, routing, antenna, rtl, gatesim, equiv, crossings, constrained, clocks, sdc, exceptions

Figures: cell area 2.511 mm2, wire length 9.62 m, power 121.0 mW, hold
slack +0.061 ns.

Causes and fixes
----------------

- ``fab_rst_n``: the core's synchronizer of the fabric reset stood 860 um
  from its pin, and the input is timed from the mean ``fab_clk`` arrival
  (0.99 ns with the stock tree) plus the bus budget of 5.0 ns, within the
  crossing bound of 6.25 ns. The placement stage now moves the synchronizer
  to its pin, and the planned tree keeps ``fab_clk`` short.
- Slew at a clock gate's enable: the gate stood 750 um from the logic that
  drives its enable, and the ECO stage repaired timing without repairing
  slew. The ECO stage now runs repair of slew and load on the extracted
  wires first, with a 10% margin, as does the global routing stage.
- Port buffers: port registers sat on their pins with no buffer. The
  placement stage now buffers every port.
- IR: the feed points were those of an earlier outline. They are now
  generated from the layout (``make power-sources``).
- Record: a whole run with ``--record`` writes ``runs/signoff.csv``.
