Design review
=============

The plan was reviewed against the requirements before the RTL was written,
by reviewers who had no part in it, and a second set of cases came from a
later reading of the plan. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Run names
are those of the top-level testbench (``+test=NAME``) or of our own scripts.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Rounding each entry of ``k pi^H`` on its own leaves a skew part in
       ``P`` that grows by ``1/lambda`` each update, and tracking diverges
       within a long packet.
     - high
     - Phase E computes the 36 entries with ``i <= j``, writes the
       conjugate at ``(j, i)`` and a zero imaginary diagonal.
     - model check of exact Hermitian ``P`` over 2,000 updates at
       ``lambda`` = 0.98, run ``longpacket``
   * - O2
     - A packet-length register is only known after SIGNAL is decoded, so
       every packet was framed with the previous length.
     - high
     - Framing by ``rxN_first`` and ``refN_first`` alone.
     - run ``lengths``
   * - O3
     - Two symbols of sample buffering miss any realistic decision delay.
     - high
     - Circular 256-word sample memory, largest lag of 1,500 cycles stated.
     - run ``lag``
   * - O4
     - The first symbol read unwritten or stale history.
     - medium
     - Reference samples before sample 0 read as zero.
     - gate-level runs from random memory contents (sign-off ``gatesim``),
       run ``workload``
   * - O5
     - Gathering the regressor before the update put it at 112 to 120
       cycles.
     - medium
     - Regressor streamed just in time, lane ``2c + 1`` 9 cycles behind.
     - ``FIGURE update_cycles`` of run ``workload`` against 104
   * - L1
     - A registered ``tapN_ready`` lost or repeated words, a registered
       ``hsel`` added a wait state to IDLE transfers.
     - high
     - Handshake inputs act on the output registers' load enables in the
       same cycle.
     - runs ``backpressure`` and ``ahb``
   * - L2
     - A reset of one side made the crossings invent transfers and events.
     - high
     - Each side clears its crossing registers from the other's
       synchronized reset, and the configuration is sent again after every
       reset.
     - run ``reset_cross``, unit testbench of the register file
   * - L3
     - An AHB-Lite access in the first cycle after the fabric reset was
       lost.
     - high
     - The register file uses ``fab_rst_n`` directly.
     - run ``reset_fab``
   * - L4
     - Framing by count never recovered from a core reset in mid-packet.
     - high
     - After a core reset each stream drops words up to its first flag.
     - run ``reset_core``
   * - L5
     - The block floating point covariance overflowed as ``P`` grew, and
       ``lambda`` = 0 has no inverse.
     - medium
     - Normalization below 2^14 on read, ``lambda`` held in [0.5, 1],
       saturation with a status bit.
     - runs ``zeros`` and ``lambda``
   * - B1
     - The outline was sized before scan, the tree and repair add area.
     - high
     - Trial core from the synthesized area times 1.3, outline set from the
       first routed layout.
     - utilization from our floorplan check on each layout
   * - B2
     - Lane regions were far denser than the block.
     - medium
     - Regions sized by their own cell area, front-end macros stacked.
     - region utilization from our floorplan check
   * - B3
     - The plan overstated the SRAM read margin at 0.3 ns (specification,
       *Memories*, gives the figure).
     - medium
     - Capture flops beside ``DOUT``, macros clocked 0.15 to 0.2 ns early,
       gated nets balanced.
     - every SRAM read path at the slow corner in each placed and routed
       run, our skew script
   * - B5
     - The block took the whole 3% of IR drop.
     - medium
     - The block keeps 2% from its TopMetal1 feed points, the chip's
       TopMetal2 1%.
     - sign-off ``ir`` with the feed points as sources

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset that ends between a packet's ``rxN_first`` and its
       ``refN_first`` paired the packet's reference with the next packet's
       samples. An abandoned reference packet filled the sample memory and
       stalled the samples.
     - high
     - A reference packet is paired only with a sample packet that has
       received 1 to 200 samples when reference sample 0 arrives, else it is
       dropped and counted. The sample stream never waits for the reference.
       A sample packet must not start before the reference sample 0 of the
       previous packet has arrived.
     - runs ``reset_core`` and ``partial_unpaired``
   * - R2
     - An asynchronous clear from the other domain's reset could hit a
       synchronizer stage at a clock edge, so that a configuration word
       loaded only in part.
     - high
     - The other domain's reset is synchronized on both edges and applied
       as a synchronous clear. Toggles take three stages, one more than the
       reset.
     - run ``reset_cross``, unit testbench of the register file
   * - R3
     - Rounding made ``P`` indefinite, so that ``d`` reached zero with a
       diagonal of 9,607 steps and eight regressor samples of 0.5.
     - high
     - Six steps of diagonal loading at each rounding of ``P``, and
       ``x^H pi`` held at zero or above.
     - model check of the case, run ``lambda``
   * - R4
     - A waiting snapshot was sent with the next packet's delays, and a
       third snapshot overwrote a bank that waited to be sent.
     - high
     - Each bank stores its delays, and the updates wait while both banks
       are full.
     - run ``backpressure`` for the delays kept with each bank, and run
       ``longpacket``, which holds tap ready low until both banks are full
       and checks that the next symbol's updates wait and that every word
       comes out as the model gives it.
   * - R5
     - A packet that started right after a core reset ran with the reset
       configuration.
     - medium
     - The readies stay low until the core has received the configuration
       after its reset.
     - run ``reset_core``

Change after RTL freeze
-----------------------

The one RTL change after the freeze is listed here with its case. It was
not given to reviewers; the runs named below cover it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The core's fabric-reset synchronizer sampled ``fab_rst_n`` at the
       pin, so the 5.0 ns bus budget and the fabric clock's insertion
       counted inside the 6.25 ns crossing bound, and the routed base missed
       setup by 0.156 ns.
     - medium
     - The synchronizer samples ``fabric_released``, a ``fab_clk`` register
       that ``fab_rst_n`` clears at once. The core sees a fabric reset end
       one ``fab_clk`` edge later, inside the 100 ns minimum, and the
       register file keeps ``fab_rst_n`` (L3).
     - runs ``reset_fab`` and ``reset_core``, sign-off's crossings check
       (``u_regs.fabric_released``) and slack, ``runs/base_closure.rst``

Change review: lane hold
------------------------

The lane hold change of release 1.1 was reviewed against the specification,
the interface notes and the RTL before its ECO was written. Each finding's fix
is in the specification (*Lane hold*) and the ECO, and the test or run that
covers it is named. The patched copy's bench has the runs ``hold`` and
``hold_cross``, and holds the 1.0 runs ``lengths``, ``lag`` and ``lambda``
together in one run, since a bench has at most twelve runs. The rows above
that name those three runs hold for both benches.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Signed off with the 1.0 design file, the bench's bus sequences write
       0x030 and expect 0 on the read-back, and the rtl check compares the
       ECO netlist with RTL that has no ``HOLD``.
     - high
     - Each ECO configuration names the patched copy's design file
       (``build/eco/hold/design.json``), whose RTL, testbench and model are
       the patched ones, and ``files.synth`` is the synthesized patched copy.
     - bench, rtl and equiv checks of ``chirk_chest_hold`` and
       ``chirk_chest_strip_hold``
   * - H2
     - A held lane whose slot is skipped gives lane ``2c + 1`` a stale sample
       or stops the slots, and one whose start is masked stays busy, so the
       channel sends nothing and its reference stream stalls.
     - high
     - A held lane keeps its slots and timing. Only the writes that carry
       state to the next update are held: covariance memories, taps, ``EXP``,
       ``MAXM`` and the statistics.
     - run ``hold`` of the patched bench (``2c`` held with ``2c + 1``
       running, the reverse and both, on both channels, against the model),
       equivalence of the ECO netlists with the patched RTL
   * - H3
     - A bus write reaches the core about 40 ns after it is made, so the
       meeting of a write and a symbol start is not the case that counts.
     - medium
     - The outcome of the core's capture in the cycle of a symbol's start is
       stated (the symbol uses the value held before it) and tested one cycle
       before, in and after.
     - run ``hold_cross`` of the patched bench: the write swept across a
       symbol start in steps of about 1.25 ns, each trial one of the two
       outcomes and one switch a channel
   * - H4
     - A request toggle that crossed before the core clears its crossing
       registers is still captured after a fabric reset, so the core can act
       on the new ``HOLD`` until the reset configuration arrives.
     - medium
     - The specification states that outcome, and that the reset
       configuration then sets ``HOLD`` to 0 in the core.
     - run ``hold_cross`` of the patched bench: fabric, core and both
       resets of 100 ns across a ``HOLD`` transfer, then the hold in use
   * - H5
     - The 1.0 flow swaps and stitches scan at placement, so the ECO's 17
       registers would stay out of scan while the scan shift still passes
       on chain lengths taken from the netlist.
     - high
     - The ECO adds scan flops only and links them into chains of their own
       clocks (9 into chain 15 on ``fab_clk``, 8 into chains 0, 4 and 11),
       and writes the new chain report.
     - ``make scan-sim-hold`` on both ECO netlists (every scan flop on a
       chain, lengths against the report), chain table of the integration
       notes


Change review: power recovery
-----------------------------

The plan of release 1.2 was reviewed against the specification, the RTL and
the clock tree stage, with the power breakdown of the routed base, before its
RTL and tree changes were written. The three findings below were fixed in the
plan, and each names the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Balancing each tap only to the skew budget either adds 0.3 ns of
       skew (0.68 ns against 0.6 ns) or leaves a memory's newly gated
       capture registers up to 0.125 ns ahead of the memory, which takes
       most of the read margin (specification, *Memories*), and the request
       pins need about 0.3 ns more hold delay. A mean advance does not show
       it.
     - high
     - The balance keeps its 0.1 ns reach. Each memory's capture gate is a
       target 0.175 ns after that memory and its request gates are held not
       before it, and the routed ECO stage trims each memory again on the
       extracted wires. The clock report lists every memory's capture
       advance and earliest request register.
     - ``make clock-report`` on each routed layout (every memory at least
       0.150 ns, no request register ahead), ``make clock-report-bad``
       (two per-memory bad cases), the slack check of sign-off at the slow
       corner, and the stage's report of every memory's read and request
       paths
   * - P2
     - The regressor's 192 delay registers are read without a valid.
       Gated on the slot valid, a new seeding's delays reach the first read
       one packet late; gated on a lane's own seed write, the last delay is
       never copied. Gating the sequencer's valids, pulses or step counter
       on the update leaves ``update_done`` high when idle.
     - medium
     - Such a group is gated on a registered copy of the event that changes
       its source (``delay_written``, one cycle after the seed write).
       Valids, pulses and counters stay on the free clock.
     - ``chest_regressor_tb`` (seedings between packets, leads of 2 to 300
       cycles) and its planted fault in ``make unit-benches-bad``; the
       locked bench; ``make equiv-release``, which did not decide (see
       the run record)
   * - P3
     - Taking every 16x and 8x leaf to 2x removes about 56,600 um2
       (0.89 points), so the base lands near 58.45% against its 58.5 to
       59.5% window.
     - low
     - Sizing goes first to the leaves whose clocks toggle. Where the
       window needs area, whole trees behind the idlest gates keep 16x
       cells, ranked by the workload's rate of each gate, and the clock tree
       stage reports and checks utilization against the window.
     - the tree stage's summary, ``make check-floorplan-final`` on the routed
       base

Change review: spare cells and a metal revision
-----------------------------------------------

The plan of release 1.3 was read against the requirements, the
specification, the clock tree, scan and floorplan stages and the kit's
Liberty before the spare stage and the tree changes were written. Its five
findings were fixed in the plan, and each names the check that covers it on
the routed layouts of both revisions (runs ``r13d_base`` and ``r13d_strip``, layouts of commit ``78620d7``). Both routed revisions meet the insertion and skew limits that the check of S1 holds (2.922 and 2.989 ns, skew 0.351 and 0.455 ns). On the layouts of commit ``5f5afbb`` the strip had missed them at 3.037 and 0.677 ns, with functional registers as its latest and earliest sinks.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare clock gate on the nearest leaf arrives about 0.2 ns after
       that leaf's registers, past the 3.0 ns limit in the lanes, and
       about 95% of the leaves sit behind a functional gate, so a spare
       register there would load only while that gate is open.
     - high
     - Island gates hang behind one spare gate per tap, on the tap's own
       feed or where the tap's gates hang, never on a leaf or behind a
       functional gate. Each island gate is a balance target that never
       sets the level, and the ECO stage takes balance delays out of a
       spare tap whose flops end later than 2.85 ns.
     - ``make clock-report`` with the spare flops as sinks (insertion and
       skew), ``make spare-report`` (each island gate reached through its
       tap's spare gate only, every spare gate's arrival)
   * - S2
     - An enable tied low does not stop a gate's own clock pin, about
       3.5 uW each, so 230 island gates on the tree would take most of the
       1.0 mW allowance, and a full 150 um grid places twice the islands
       that the Manhattan rule needs.
     - high
     - One spare gate per tap, 23 clock pins in ``func``; islands on
       alternate points of the grid; the power goal counts the spares.
     - the power breakdown of both routed revisions (unit ``spares``), the
       sign-off power check against 104.8 and 106.6 mW
   * - S3
     - dont_touch on spare clock gates stops the tree stage and the
       balance (ODB-0370), and spares created after the stitch are in no
       chain.
     - medium
     - Spares are created after global placement and before the stitch,
       each island gate on its clock's port net. Only spare logic and ties
       are dont_touch; spare clock gates and flops are marked around each
       repair only.
     - the routed scan shift simulation of both revisions (every chain,
       spare flops included), ``make spare-report`` (every spare flop in
       one chain of its clock)
   * - S4
     - The strip cannot create the base's spares from its own floorplan:
       its island count, chain order and frozen logic would differ, and
       so would gate clones made by its own placement.
     - medium
     - The base writes the spare list and the islands of each spare tap
       gate, and the strip creates exactly those on its own region boxes.
       Gate clones are the one exception: taken from the base by name, the
       strip's placement spread 12 of them over more than 900 um, so each
       revision cuts its clones from its own placement, which the
       ``frozen`` check allows as cloned gates.
     - sign-off's ``frozen`` check of the strip (logic, pins, pin order)
       against the base, the strip's scan shift simulation, ``make
       spare-report REVISION=strip``, ``make clock-spans REVISION=strip``,
       which fails any gate or clone beyond the tree stage's reach (it
       fails 21 on the strip of run ``rec17_strip``; runs ``rel18_strip``
       and ``runs/strip_clones.rst``)
   * - S5
     - The register file region holds logic of both clocks, and at one
       island per 45,000 um2 it would hold one or two islands of one clock
       against the lane hold's 9 ``fab_clk`` and 4 ``core_clk`` flops.
     - medium-low
     - Islands there stand on a 75 um checkerboard, each takes the clock
       that most sinks within 150 um take, and at least 5 ``fab_clk`` and
       2 ``core_clk`` islands are kept.
     - ``make spare-report`` by region and clock (6 ``fab_clk`` and 3
       ``core_clk`` islands in the register file)

Change review: memory pair gap
------------------------------

The two memories of each pair stood back to back with their north edges
abutted, and the kit's memory layouts draw NWell up to that edge and Metal2
within 0.03 um of it. Cut out of the routed GDS and run through the kit's
main deck and extra rules, every shared edge broke M2.b and the two-port
pairs NW.b too, which sign-off's DRC does not see since it takes the kit's
memories as black boxes (row G1). The change that keeps a gap between the
two memories of a pair, the check that runs the kit's decks at every
memory's edge and the ECO's late-tap step were then read against the
requirements, the plan and the built layouts by a reviewer with no part in
them. Rows G2 to G4 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Abutted pairs: 6,720 M2.b and 16 NW.b markers on the seven shared
       edges of the base of release 1.4's third layout. Sign-off's DRC
       passed it.
     - high
     - The two memories of a pair keep 2.0 um between their north edges.
       NW.b asks 0.62 um, but sign-off's DRC sees the NWells of two black
       boxes as different nets and asks the 1.8 um of NW.b1, which failed
       a gap of 1.0 um.
     - ``make memory-edges`` on both routed revisions, in CI and ``make
       signoff``; ``make memory-edges-bad`` (a pair moved back to back
       fails with M2.b and NW.b); sign-off's ``drc``
   * - G2
     - The grid cut its rails at each memory's halo, 4 um from the moved
       memory. The reference stack's upper and the tap state stack's lower
       memory then put a halo 0.12 um from a Metal1 rail, and the grid
       dropped 9 via stacks to TopMetal1 in the base and 8 in the strip.
       The VSS rail at 317.52 um was then fed at points 604.8 um apart.
     - medium
     - The grid's halo on each memory's pin edge is narrower by the half
       gap that the memory moved, so the core grid's rails end where they
       did in release 1.3, but for two segments over the single-port
       stacks whose rows the placement halo now cuts, and the grid stage
       stops on any via it can't place.
     - the grid stage of both revisions (no failed via; with the full halo
       and the 1.0 um gap it stops on 9 vias), the rails and via stacks
       compared with release 1.3's grid, sign-off's IR check
   * - G3
     - The base's core clock came to 2.926 ns with the gap, against the
       2.90 ns goal that the third layout met (2.890 ns).
     - low
     - A late tap that clocks memory request registers moves up its
       delay line while they still trail their memories, and a gate moves
       past a split buffer only below a buffer of the tree's own sizes.
       The base ends at 2.852 ns, within the 2.90 ns goal.
     - ``make clock-report CLOCK_STAGE=final`` on each routed revision
       (``runs/memory_edges.rst``)
   * - G4
     - On a time-out the memory edge check killed only the DRC runner,
       whose workers started new KLayout jobs after the check had ended.
     - low
     - Each run starts in a process group of its own, and a time-out or a
       failure kills the whole group.
     - ``make memory-edges-bad`` (a 5 s time-out fails and leaves no job)
