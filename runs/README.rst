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

``runs/signoff.csv`` holds the figures of run ``base_whole3``. It is written
by ``signoff run --record`` and held by the sign-off's ``record`` check.
