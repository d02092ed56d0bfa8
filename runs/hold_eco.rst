Lane hold ECO on both routed 1.0 layouts
========================================

The lane hold change (``HOLD`` at 0x030) was made as a functional ECO on the
routed 1.0 database of each revision by ``flow/hold.tcl`` (``make hold``),
starting from ``final``. The patched RTL, synthesized in ``build/eco/hold``,
is only the reference of the equivalence checks.

The change
----------

The stage finds every cell and net it joins by query, on the names that
synthesis keeps for registers, and builds the change from the kit's cells.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Joined to
   * - ``HOLD`` decode and write flag (``write_hold``)
     - 2 ``nor4``, 2 ``and4``, 1 ``and2``, 1 flop
     - the input buffers of ``haddr[11:2]``, ``hsel``, ``hready``,
       ``htrans[1]``, ``hwrite``
   * - ``HOLD`` register and its clock gate
     - 4 flops, 1 clock gate
     - ``hwdata[3:0]``, the clock of the ``LAMBDA`` gate
   * - read-back
     - 4 ``mux2`` (``hold_next``), 4 ``a21o`` in front of ``hrdata[3:0]``
     - the read data of address 0x030, which was 0
   * - start of a configuration transfer
     - 1 ``nor2b`` in front of ``config_pending``, which holds its
       complement since it resets to 1
     - ``write_hold``
   * - configuration bundle bits 43 to 40, core copy ``config_hold``
     - 8 flops
     - the sender's data clock and the core's configuration clock
   * - ``lane_held`` of each scheduler
     - per channel 1 ``nor2``, 2 ``and2``, 1 buffer, and per lane a flop with
       ``Q_N``, 1 ``nor2b``, 1 ``mux2``
     - the state register's present and next value: from CHECK the next
       state is SLOTS exactly on ``symbol_start`` and SEEDING on ``seed_go``
   * - statistics
     - per lane 2 ``a21o`` and 1 ``and2`` in front of the fewest, longest and
       saturation clock gates
     - ``lane_held``, a buffered copy of ``stats_clear``
   * - lanes
     - per lane 5 ``and2``: ``normalize_second``, ``tap_valid[2]``, the
       largest mantissa's clock gate and both covariance memories' write
       requests
     - ``lane_held``'s complement

All 17 new registers are scan flops, linked into chains of their own
clocks (integration notes, *Scan*). Each new flop takes the nearest clock,
reset and scan enable net of its tree with fewer than 8 loads, and where
every leaf of a gated clock is full a copy of the leaf inverter drives a new
leaf (three in the base, four in the strip revision).

Placement and routing
---------------------

Every 1.0 instance is fixed. A new cell takes the nearest run of adjacent fill
cells one site wider on each side than the cell, the fill of that run goes,
and the rest of the gap is filled again with cells named ``HOLD_FILLER_``.
Repair sees every 1.0 net and cell as untouchable, so it buffered the
change's own long nets only (``lane_held`` to the lanes and the statistics'
clear). The wires of every 1.0 net whose pins changed were taken up, and
the router routed those and the new nets.

In the base the stage added 85 cells of the change and 10 repair buffers
(``reports/hold_cells.txt``), took out 242 fill cells
(``reports/hold_fill_removed.txt``), and took up the wires of 92 of the 181
nets that it touched. The router's first pass left 42 violations around the
new wires and its repair passes cleared them. Sign-off's frozen check counts
95 cells added, none moved, removed or resized, and 221 nets rerouted, fill
left out. In the strip revision the figures are 84 cells and 10 buffers, 247 fill
cells, 88 of 176 nets, and sign-off counts 94 cells added, none moved,
removed or resized, and 255 nets rerouted.

The worst paths through the change's own nets, by the stage's own
extraction in the base:

.. code-block:: text

   setup +0.760 ns  g_lane[0].u_lane.u_sequencer.updating -> g_channel[0].u_sched.lane_held[1]
   setup +1.904 ns  haddr[6] -> u_regs.hrdata[0] (through the read-back AND-OR)
   hold  +0.131 ns  u_regs.u_config_sender.data_out[43] -> u_regs.write_lambda (scan path)
   hold  +0.151 ns  u_regs.hold[0] -> u_regs.u_config_sender.data_out[40]

The worst paths of the whole block did not move: setup +0.050 ns before and
after by the stage's extraction, +0.101 ns by sign-off's at the slow corner,
and hold +0.028 ns at the fast corner by sign-off's, the same lane 3 path
into a scan input as in release 1.0.

Failures on the way
-------------------

Each of these was found by a check and mended in ``flow/hold.tcl``; none
needed a change of the patched RTL.

- ``make hold-equiv`` found the ECO netlist different from the patched RTL at
  ``hrdata[0]`` after 21 frames. Its trace showed the core's configuration
  never sent after a reset: ``config_pending`` resets to 1, so synthesis
  keeps its complement, and the OR that the first script put in front of it
  held it set. The stage now reads the register's reset value from its name
  and gates the complement (a ``nor2b``).
- Sign-off's equiv check then found 32 registers of channel 0's statistics
  different. The search for a buffered copy of ``stats_clear`` had passed an
  inverter. It now follows buffers alone.
- Sign-off's fanout check found six 1.0 nets of the clock and reset trees at
  9 to 12 loads, and the project's floorplan check three scan enable nets at
  10 to 17 (limit 8). New flops now take the nearest net of the same tree
  with room, and a copy of a full gated clock's leaf inverter drives a new
  leaf.
- Buffering the 1.0 nets that gained loads (resets, scan enables) was
  dropped as needless once the loads went to nets with room. Repair now
  buffers only the change's own nets.

Before and after
----------------

Sign-off figures of release 1.0 (runs ``release_base`` and
``release_strip``, identical in runs ``rebuild_base`` and ``rebuild_strip``)
against the ECO layouts (runs ``hold_base`` and ``hold_strip``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base ECO
     - Strip 1.0
     - Strip ECO
   * - Setup WNS, slow corner
     - +0.101 ns
     - +0.101 ns
     - +0.114 ns
     - +0.113 ns
   * - Setup TNS
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS, fast corner
     - +0.028 ns
     - +0.028 ns
     - +0.062 ns
     - +0.062 ns
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - LVS instances
     - 385,195
     - 385,288
     - 350,082
     - 350,167
   * - Cells added, moved, removed (fill left out)
     - -
     - 95, 0, 0
     - -
     - 94, 0, 0
   * - Nets rerouted
     - -
     - 221
     - -
     - 255
   * - Power at the workload
     - 133.5 mW
     - 133.5 mW
     - 136.6 mW
     - 136.7 mW
   * - IR drop, VDD
     - 0.153%
     - 0.153%
     - 0.121%
     - 0.121%
   * - Utilization
     - 59.09%
     - 59.12%
     - 63.61%
     - 63.64%

Not checked
-----------

- The patched bench shows from the ports that a capture near a symbol start
  switches the held symbol once, not which side of the start cycle the
  switch falls on. The equivalence of the layouts with the patched RTL covers
  that rule.
- Power is the workload's, which writes no ``HOLD``; the power of a held
  lane was not analysed.
- The unit testbenches of the patched copy (lane and register file) ran by
  hand during the change, not in sign-off or CI.
- The bench's ``HOLD`` writes during seeding are placed from the
  specification's 176-cycle update, since the ports cannot show that seeding
  is under way.
- Saturation counts of held lanes are checked through the ``STATUS`` bits
  (a count that moves sets its bit), not value by value.
- The exclusion of a held symbol from the lane statistics shows at the
  ports only where every symbol since a ``CLEAR`` is held, and is tested
  once; equivalence with the patched RTL covers it in the layouts.

Sign-off
--------

Both ECO layouts were signed off with ``make signoff-hold`` and
``--record`` (runs ``hold_base`` at commit ``f5b20ab`` and ``hold_strip`` at
commit ``40efceb``; the base run's patch lacked one line of the test-case
notes that ``f5b20ab`` adds, and no checked file differs):

.. code-block:: text

   SIGNOFF PASS chirk_chest-hold-base: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chirk_chest-hold-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   frozen   placement 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   goals    cells_moved 0 (at most 0), cells_removed 0 (at most 0),
            cells_added 95 / 94 (at most 250), nets_rerouted 221 / 255 (at most 1500)
   equiv    20591 of 20591 registers' next states proved equal to the synthesised netlist
   rtl      19569 of 20581 registers' next states proved equal to the RTL;
            0 differences in 64 random runs of 20000 cycles
   mutants  28 of 30 caught, 19 of 20 in control logic (the three 1.0 survivors)
   lvs      compared 385288 / 350167 instances, 151697 / 151524 nets and 415 ports

The project's own scripts passed on both: route check, scan shift (16 of 16
chains, 1,353 and 334 flops on chains 0 and 15), four-state reset (20 of
20), floorplan and utilization (44 of 44), the clock report and ``make
hold-equiv`` (EQUIVALENT). ``make pin-compare STAGE=hold`` passed for 413
pins. The sign-off command's frozen check leaves fill out of its figures,
so the 242 and 247 fill cells that the ECO took out count in none of them.

The release runs followed on commit ``3ac4405`` (runs ``release_hold_base``
and ``release_hold_strip``):

.. code-block:: text

   SIGNOFF PASS chirk_chest-hold-base: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS chirk_chest-hold-strip: 31 passed; not applicable: rebuilt, levels, faults
   record   17 of 17 items passed

Whole ``make signoff`` on a clean checkout
------------------------------------------

``make signoff`` ran once on a clean clone of commit ``a94e72b`` with an
empty build folder (run ``full_signoff``, 8,241 s). It synthesized and laid
out both 1.0 revisions, applied the patch, synthesized the patched copy,
ran the ECO stage on both routed databases and signed off all four with
``--record``; ``runs/signoff.csv`` came out byte for byte as committed, so
every recorded figure repeated. Verdicts, in the order of the run:

.. code-block:: text

   SIGNOFF PASS chirk_chest-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS chirk_chest-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   pin placement: PASS, 413 pins
   SIGNOFF PASS chirk_chest-hold-base: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS chirk_chest-hold-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   pin placement: PASS, 413 pins

Setup at the slow corner was +0.101 / +0.114 / +0.101 / +0.113 ns, hold at
the fast corner +0.028 / +0.062 / +0.028 / +0.062 ns, power 133.5 / 136.6
/ 133.5 / 136.7 mW. Each part's own scripts passed (route check, scan shift,
four-state reset, floorplan and utilization, clock report, and for the ECOs
the equivalence with the patched RTL, both EQUIVALENT), and the command
ended with status 0.

