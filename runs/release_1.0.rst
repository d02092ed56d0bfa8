Release 1.0: sign-off of both revisions
=======================================

Both revisions were built from a clean checkout of commit ``2ef62a7`` and
signed off with ``--record`` (runs ``release_base`` and ``release_strip``).
The layout inputs are unchanged in every later commit up to the release.
The base run and the project's own scripts ran under ``make
signoff-revision REVISION=base``. The strip's first run under ``make
signoff-revision REVISION=strip`` was stopped by the machine's memory limit
while both revisions' sign-off ran side by side, after its own scripts had
passed, and its sign-off ran again alone with the same command line. The
release runs (``--release``) followed on the same checkout.

Base revision
-------------

.. code-block:: text

   SIGNOFF PASS chirk_chest-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_lane_updates_per_symbol=7 bench_update_cycles=176 synth_cells=1.2344e+05
     die_area_um2=6.4947e+06 core_area_um2=6.3355e+06 cell_area_um2=2.5894e+06 power_mw=133.47
     period_ns=6.25 setup_slack_ns=0.10137 hold_slack_ns=0.028027

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, slow 1.08 V 125 C
     - +0.101 ns, ``u_column.total_im[39]`` to ``result_magnitude[2]`` (lane 0)
     - +0.284 ns
   * - ``func``, typical 1.20 V 25 C
     - +1.506 ns
     - +0.116 ns
   * - ``func``, fast 1.32 V -40 C
     - +2.025 ns
     - +0.028 ns, lane 3 ``g_gains[4].value_im[21]`` to ``total_im[40]`` (SCD)
   * - ``shift``, slow
     - +4.815 ns
     - +0.284 ns
   * - ``shift``, typical
     - +5.403 ns
     - +0.116 ns
   * - ``shift``, fast
     - +5.719 ns
     - +0.028 ns

.. code-block:: text

   drc deck          pass  ran 590 KLayout rules (extra rules left out, decks.extra_rules = false)
   lvs top           pass  compared 385195 instances, 151598 nets and 415 ports; 0 opens, 0 shorts
   antenna nets      pass  0 nets break an antenna rule
   routing           pass  0 of 151596 signal nets open, 0 violations, 0 shorts, 0 nets above Metal5
   ir drop/VDD       pass  0.15292 % (at most 2), 1.84 mV
   ir drop/VSS       pass  0.10417 % (at most 2), 1.25 mV
   clocks port_skew  pass  0.083 ns core_clk, 0.097 ns fab_clk (at most 0.5), slow corner
   clocks slew       pass  41.8 ps (at most 150)
   rtl registers     pass  19552 of 20564 registers' next states proved equal to the RTL
   rtl random        pass  0 differences from the RTL in 64 random runs of 20000 cycles
   mutants           pass  all 28 of 30, control 19 of 20
   coverage          pass  lines 98.81 %, branches 96.507 %
   goals             pass  7 updates (at least 7), 176 cycles (at most 181), die 6.4947e+06 um2 (at most 6.495e+06)

Own scripts on the routed base: route check (setup +0.050 ns, hold
+0.091 ns after the ECO, 0 router DRC, 0 antennas), scan shift 16 of 16
chains, four-state reset 20 of 20, floorplan and utilization 44 of 44
(59.09%), clock report:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns  advance
   core_clk    20271     22    2.204    2.563    2.839    0.384 0.138
   fab_clk       325      0    0.489    0.609    0.687    0.140        -

Strip revision
--------------

.. code-block:: text

   SIGNOFF PASS chirk_chest-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_lane_updates_per_symbol=7 bench_update_cycles=176 synth_cells=1.2344e+05
     die_area_um2=6.04e+06 core_area_um2=5.8878e+06 cell_area_um2=2.5906e+06 power_mw=136.63
     period_ns=6.25 setup_slack_ns=0.11429 hold_slack_ns=0.062115

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, slow 1.08 V 125 C
     - +0.114 ns, lane 3 ``total_im[43]`` to ``over_tap[1]``
     - +0.282 ns
   * - ``func``, typical 1.20 V 25 C
     - +1.482 ns
     - +0.154 ns
   * - ``func``, fast 1.32 V -40 C
     - +1.991 ns
     - +0.062 ns, lane 3 ``linv[5]`` to ``wide[1][10]`` (SCD)
   * - ``shift``, slow
     - +5.014 ns
     - +0.282 ns
   * - ``shift``, typical
     - +5.513 ns
     - +0.154 ns
   * - ``shift``, fast
     - +5.779 ns
     - +0.062 ns

.. code-block:: text

   drc deck          pass  ran 590 KLayout rules
   lvs top           pass  compared 350082 instances, 151426 nets and 415 ports; 0 opens, 0 shorts
   antenna nets      pass  0 nets break an antenna rule
   routing           pass  0 of 151424 signal nets open, 0 violations, 0 shorts, 0 nets above Metal5
   ir drop/VDD       pass  0.12075 % (at most 2), 1.45 mV
   ir drop/VSS       pass  0.13542 % (at most 2), 1.62 mV
   frozen            pass  logic 0 changes, pins 0 changes, pin_order 0 changes (35 east pins excepted)
   clocks port_skew  pass  0.131 ns core_clk, 0.073 ns fab_clk (at most 0.5), slow corner
   goals             pass  7 updates, 176 cycles, die 6.04e+06 um2

Own scripts on the routed strip: route check (setup +0.067 ns, hold
+0.084 ns after the ECO, 0 router DRC, 0 antennas), scan shift 16 of 16
chains, four-state reset 20 of 20, floorplan and utilization 44 of 44
(63.61%), clock report:

.. code-block:: text

   clock       sinks macros   min_ns  mean_ns   max_ns  skew_ns  advance
   core_clk    20271     22    2.225    2.550    2.803    0.327 0.155
   fab_clk       325      0    0.493    0.593    0.669    0.118        -

Pin placement (``make pin-compare``, summary lines of
``reports/pin_placement.txt``):

.. code-block:: text

   base  build/flow/base/final.def, die 3223.580 x 2014.740 um
   strip build/flow/strip/final.def, die 2997.930 x 2014.740 um (93.00% of the base width)
   413 signal pins compared, 35 of them east pins; supply pins not compared: VDD, VSS
   pin placement: PASS, 413 pins

Every west, north and south pin and the clock entry stand at the same
place, layer and shape; the 35 east pins moved by (-225.650, 0.000) um.

Release runs
------------

``signoff run signoff/chirk_chest.toml --release`` on the same checkout
(run ``release_base_bars``):

.. code-block:: text

   SIGNOFF PASS chirk_chest-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/chirk_chest_strip.toml --release`` on the same checkout
(run ``release_strip_bars``):

.. code-block:: text

   SIGNOFF PASS chirk_chest-strip: 31 passed; not applicable: rebuilt, levels, faults

The two release runs ran side by side, each on five cores.
