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
``6b2cfed``:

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
and 146.7 um in the strip revision (limit 150 um). Every spare flop is in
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
     - Strip 1.3
   * - Utilization
     - 59.13%
     - 59.29%
     - 62.41%
     - 64.05%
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
     - 2.303 to 2.929 ns
     - 2.263 to 2.942 ns
     - 2.256 to 2.992 ns
     - 2.152 to 2.843 ns
   * - Core clock skew
     - 0.365 ns
     - 0.420 ns
     - 0.475 ns
     - 0.443 ns
   * - ``fab_clk``, spare flops included
     - 0.50 to 0.74 ns
     - 0.62 to 0.90 ns
     - 0.52 to 0.72 ns
     - 0.57 to 0.92 ns
   * - Power at the workload (sign-off)
     - 103.79 mW
     - 103.67 mW (run ``r13_base``)
     - 105.55 mW
     - not measured
   * - of it, the spares (power breakdown)
     - -
     - 0.124 mW
     - -
     - -
   * - Setup, slow corner
     - +0.123 ns
     - +0.114 ns (run ``r13_base``)
     - +0.109 ns
     - +0.050 ns (ECO stage)
   * - Hold
     - +0.034 ns
     - +0.036 ns (run ``r13_base``)
     - +0.048 ns
     - +0.098 ns (ECO stage)


The 1.3 clock figures are the project's clock report on the extracted
layouts of commit ``6b2cfed`` (``make clock-report CLOCK_STAGE=final``), and
every memory's capture registers trail it by at least 0.150 ns with no
request register ahead, in both revisions.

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

The last attempt of the table met both goals. Timing the spare gates as open
(below) and covering the whole standard-cell area moved the base's latest
sink to the capture registers of lane 1's odd covariance memory, which must
trail that memory by at least 0.150 ns, and the base ends at 2.942 ns: the
goal of 2.90 ns is missed in the base after three different attempts, while
the strip revision meets it.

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
register's cells moved the lane memories 1.2 um west in the base. Two
TopMetal1 shapes of VDD and two of VSS over the gap between the lane
memories came out 1.64 um wide where release 1.1 had 3.0 um strap pins, and
in the strip one VDD shape on the west edge became 7.56 um longer; every
signal pin is at its release 1.1 position. Sizing the regions from release
1.2's cell areas kept every memory and supply pin in place, but its clock
tree took 3.046 ns (one gate 0.1 ns later than the rest raised the balance's
level). The shapes are listed in ``signoff/pending``, and ``make
pin-table-check`` reports them as listed misses.

Not checked
-----------

- No whole sign-off of the strip revision was run on these layouts. The base's run ``r13_base`` failed ``ir`` on one feed point, which lay on a moved supply shape; with the points written again the IR check alone passed in both revisions (runs ``ir13_base`` and ``ir13_strip``, 0.11% and 0.13% drop).
- The release bars were not run, so release 1.3 is not declared.
- ``make equiv-layout`` on the routed base ends undecided at its 3,600 s
  budget (CI run ``ci13b``): 697 registers without a partner, 372 of them
  spare flops. A copy of the netlist without its spare cells was still
  undecided after 16 minutes. It is listed in ``signoff/pending``; sign-off's
  ``rtl`` check of the same netlist passed (run ``r13_base``).
- The kit's extra DRC rules were not run, as in every release.
- A metal-only change was not tried on the layouts: the spare list and the
  spare report show the connections that such a change would move.
