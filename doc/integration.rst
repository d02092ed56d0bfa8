Chirk-CHEST integration notes
=============================

Chirk-CHEST is one hard block, ``chirk_chest``, between the front end on its
west, the equalizer across the spine to its north and the signature
verification accelerator on its east. It comes in two revisions with the same
netlist and the same west, north and south pins: the base, and the strip
revision, which gives the east 7% of the base width to the east neighbour.
These notes give what the chip must provide and what it may assume.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Revision
     - Die
     - Core
     - Utilization
   * - base
     - 3,223.58 x 2,014.74 um (6,494,676 um2)
     - 3,192.48 x 1,984.50 um at (15.36, 15.12)
     - 60.26% (59.28% in release 1.3)
   * - strip
     - 2,997.93 x 2,014.74 um (6,040,050 um2), 93.0% of the base
     - 2,966.88 x 1,984.50 um at (15.36, 15.12)
     - 64.95% (63.87% in release 1.3)

Both revisions have the origin at the southwest corner and the same height.
The strip revision ends at x = 2,997.93 um, where the base has its east edge
at 3,223.58 um.

Clocks and resets
-----------------

- ``core_clk`` enters at the southwest corner (west edge, y = 44.94 um) from
  the chip's clock generator. The block's own tree reaches every sink within
  3.0 ns of the pin, with a skew of at most 0.6 ns. The chip balances against
  the mean insertion delay at the slow corner, 2.69 ns (2.312 to 2.997 ns) in
  the base and 2.58 ns (2.184 to 2.972 ns) in the strip revision of release
  1.2. The timing views carry each corner's figure. These are the project's
  clock report on the extracted layouts of commit ``aa5c3c9``, memory clock
  pins included. Release 1.1 had 2.56 ns (2.20 to 2.84 ns) and 2.55 ns
  (2.23 to 2.80 ns): the leaves of the 1.2 tree are smaller and slower.
- ``fab_clk`` enters on the south edge (x = 701.28 um) beside the AHB-Lite
  pins and has its own small tree in the register file, 0.66 ns on average in
  the base and 0.62 ns in the strip revision at the slow corner.
- ``core_rst_n`` may be asserted and released at any time. ``fab_rst_n``
  must be released on a ``fab_clk`` edge, as the AHB-Lite bus reset is. Each
  reset must stay low for at least 100 ns with both clocks running.
- In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
  high.

Pins
----

Signal pins are on Metal3 on the west and east edges and on Metal2 on the
south and north edges. The west, south and north pins stand at the same
places in both revisions, and the east pins move west with the edge by
225.65 um, keeping their heights. ``make pin-compare`` writes the full table
of every pin in both revisions.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Span in both revisions
   * - ``core_clk``, ``core_rst_n``
     - west
     - y = 44.94 and 49.98 um
   * - ``rx0_*`` (67)
     - west
     - y = 698.46 to 1,005.90 um
   * - ``rx1_*`` (67)
     - west
     - y = 1,116.78 to 1,246.14 um
   * - ``ref0_*`` (35)
     - south
     - x = 134.88 to 339.36 um
   * - ``ref1_*`` (35)
     - south
     - x = 483.36 to 547.68 um
   * - AHB-Lite (86), ``fab_clk``, ``fab_rst_n``
     - south
     - x = 553.44 to 782.88 um
   * - ``tap0_*`` (42)
     - north
     - x = 300.00 to 339.36 um
   * - ``tap1_*`` (42)
     - north
     - x = 465.12 to 547.68 um
   * - ``irq``, ``test_mode``, ``scan_en``, ``scan_out`` (16), ``scan_in``
       (16)
     - east
     - y = 887.46 to 1,126.86 um, at x = 3,223.22 um (base) and 2,997.57 um
       (strip)

No north or south pin lies east of x = 2,997.93 um in the base, so the strip
cuts no pin away.

Stream timing
-------------

Inputs are budgeted for an abutting front end (2.5 ns for samples) and the
reference source (2.8 ns), outputs for the equalizer across the spine
(3.1 ns). The front end must deliver samples no faster than the sample
rate, as the interface notes bound it (*Streams*). The reference source must
deliver reference sample ``m`` no earlier than received sample ``m`` and at
most 1,500 core cycles after it. A sample packet must not start before the
reference sample 0 of the previous packet has arrived (specification,
*Pairing*). Between packets the reference source needs at least 128 free
cycles for the preamble response.

Timing views
------------

``make views`` writes, for each layout, the abstract LEF, the netlist, the
SDC of each mode, and for each corner (slow, typical, fast) a SPEF and a
Liberty timing model. Each corner's model is written in a session of its
own, with only that corner's libraries loaded and from constraints without
the ports' driving cells, which the model would otherwise add to every arc:
with several corners loaded, a fast model takes the slow corner's clock to
output, which hides hold misses at the chip. ``make views`` then checks
that the three models are each their own corner's (``make views-check``):
every one of the 270 clock-to-output arcs and 4 clock tree paths must be
faster in the fast model than in the typical one, and faster there than in
the slow one. On the four layouts of release 1.1 (both 1.0 revisions and
both ECO layouts; run ``views_check``, commit ``1328061``) the check passes, with fast-to-slow
ratios of 0.375 to 0.434. ``make views-check-bad`` shows it failing on bad
copies, a fast model written with the slow corner's delays among them.
On the routed layouts of release 1.2 (commit ``4ce4d91``) it passes with
ratios of 0.364 to 0.431 in the base and 0.377 to 0.429 in the strip
revision.

Power
-----

The block's grid has Metal1 rails and TopMetal1 straps running north and
south (3 um wide at a pitch of 100.8 um), with Metal5 straps east and west
over the memories only. TopMetal2 belongs to the chip. We assume that the
chip's TopMetal2 rails cross the block running east and west, 10 um wide,
alternating VDD and VSS at a pitch of 100 um with the first VDD rail centred
50 um above the block's south edge, and that each rail feeds every
TopMetal1 strap of its net where they cross. Those crossings are the power
sources of the block's IR analysis: 314 VDD and 323 VSS points on 34 straps
in the base, 294 and 303 on 32 straps in the strip revision. ``make
power-sources`` writes them from the routed layout of a revision into that
revision's file (``signoff/chirk_chest.base.power.toml`` and
``signoff/chirk_chest.strip.power.toml``), which its sign-off configuration
includes. It must be run again whenever the grid or the outline moves.

The drops of the chip's rails and of the block add, so the 3% a rail of the
specification is shared out:

- the block keeps 2% from its TopMetal1 feed points, which is the limit that
  sign-off checks. It measured 0.09% (VDD) and 0.08% (VSS) in the base and
  0.11% (VDD) and 0.08% (VSS) in the strip revision of release 1.4 (runs
  ``rel18_base`` and ``rel18_strip``);
- the chip's TopMetal2 gets 1%. At the workload the block draws about
  105 mW at 1.2 V (typical corner, 103.70 mW in the base and 103.49 mW in
  the strip revision of release 1.4), about 88 mA over the 10 VDD rails of
  this plan, or 8.8 mA a rail. A 10 um TopMetal2 rail across the 3.2 mm
  outline is about 4.6 ohm. Fed from one side, with that current drawn
  along it, such a rail drops about 1.6%, over the chip's 1%. Fed from both
  sides it drops about 0.4%.

Scan
----

Each ``scan_in[i]`` feeds chain ``i`` to ``scan_out[i]``. Chains 0 to 14
take ``core_clk`` flops and chain 15 those of ``fab_clk``, so a chain never
crosses a clock. In ``shift`` both clocks run at 25 MHz with ``scan_en`` and
``test_mode`` high. The lengths are those of the chain reports of the
routed layouts (``reports/scan_chains.txt``; ``reports/hold_scan_chains.txt``
for the lane hold ECO of release 1.1), the same in both revisions.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.0
     - Lane hold ECO
     - Release 1.2
     - Release 1.3
   * - 0
     - ``core_clk``
     - 1,349
     - 1,353
     - 1,351
     - 1,375
   * - 1 to 14
     - ``core_clk``
     - 1,350
     - 1,350 (1,352 in chains 4 and 11)
     - 1,352 (1,351 in chains 3, 6, 9 and 12)
     - 1,376 (1,375 in chains 3, 6, 9 and 12)
   * - 15
     - ``fab_clk``
     - 325
     - 334
     - 334
     - 346

Release 1.3 adds the 372 spare flops, each in a chain of its own clock
(360 on ``core_clk``, 12 on ``fab_clk``). Release 1.2 stitches its chains
from the new placement. They hold the 20,623
flops of the gated netlist, the 18 new ones among them.

The ECO links its 17 new flops into chains of their own clocks: the nine
``fab_clk`` flops of ``HOLD`` (the write flag, the register and the
configuration bundle's four new bits) into chain 15, the core's copy of
``HOLD`` into chain 0, and each scheduler's two ``lane_held`` flops into
chain 4 (channel 0) and chain 11 (channel 1).

Between the revisions
---------------------

The strip revision starts from the base revision's synthesized netlist,
unchanged, and is laid out again by the same scripts on the narrower
outline:

- The floorplan derives the regions, the memory places and the clock taps
  from the new outline. The front end narrows by the same share as the
  lanes, so its memories stand about 31 um further west than in the base,
  while their pins stay in place.
- Global placement starts every cell from its place in the base, mapped
  region box by region box onto the narrower outline, so the strip keeps the
  base's arrangement.
- The scan chains are the base revision's, flop for flop, and repair keeps
  the synthesized logic in both revisions, so the strip's logic equals the
  base's up to sizes, buffers and clock gate clones. Its sign-off
  configuration, ``signoff/chirk_chest_strip.toml``, holds logic, pins and
  pin order frozen against the routed base, the east pins excepted.
- The clock tree is rebuilt, with gate clones cut from the strip's own
  placement (71 in the base, 62 in the strip). Its insertion delay differs
  from the base's by 0.030 ns on average in release 1.4 (2.600 against
  2.630 ns), with ends of 2.312 to 2.848 ns against 2.336 to 2.852 ns, so
  the chip must balance against the figure of the revision it uses.
- Utilization rises from about 60% to about 65% (60.26% and 64.95% in
  release 1.4).

Release 1.4
-----------

Release 1.4 makes the update's arithmetic exact for every legal input
(specification, *The update*). For the chip:

- No port, outline or supply changes, and every pin and supply shape
  stays where release 1.3 put it. Each memory stands 1.0 um further out
  from its pair's shared edge than in release 1.3, so the two memories of
  a pair are 2.0 um apart: abutted, the kit's memory layouts break NW.b
  and M2.b. Tap words differ from release 1.3 only where its lanes
  wrapped: full-scale taps and regressors with ``COLUMNS`` = 1, and
  ``EXP`` = 127 with a mantissa of 2^14 or more.
  ``REVISION`` reads 0x00000200: base-layer revision 2 and metal revision
  0 (interface notes, *Revision*).
- The wider product banks add 3.4% of synthesized cell area. Utilization
  is 60.26% in the base and 64.95% in the strip revision.
- The workload power is 103.53 mW in the base and 103.83 mW in the strip
  revision (runs ``rel20_base`` and ``rel20_strip``, typical corner).
- The core clock's insertion delay at the slow corner is 2.336 to
  2.852 ns with a mean of 2.630 ns in the base, and 2.312 to 2.848 ns with
  a mean of 2.600 ns in the strip revision, with a skew of 0.257 and
  0.279 ns. ``fab_clk`` averages 0.73 ns in the base and 0.67 ns in the
  strip revision. The chip balances against the figure of the revision it
  uses.

Release 1.3
-----------

Release 1.3 adds spare cells and a metal-programmable revision to both
revisions. For the chip:

- No port, outline or supply changes, and every pin and supply shape stays
  at its release 1.1 position (``make pin-table-check``). Every memory
  stands where release 1.2 put it (``make memory-table-check``), since the
  TopMetal1 straps are cut around the memories. The function is that of
  release 1.2 with one new read-only register, ``REVISION`` at 0x034, which
  reads 0x00000100: base-layer revision 1 and metal revision 0. Firmware
  reads it to tell the mask set of a die (interface notes, *Revision*).
- The block holds 186 spare islands of 16 cells on a 150 um checkerboard,
  so no standard cell lies more than 150 um from one, and 23 spare tap
  gates, 57,498 um2 in all. Six ``fab_clk`` and three ``core_clk`` islands
  stand in the register file. The strip revision holds the same spares by
  name on its own region boxes.
- ``make views`` writes the spare list of each routed revision,
  ``views/chirk_chest_spares.txt``: every spare cell with its master, place,
  orientation, island, clock, the net on each pin and, for a flop, its chain
  and position. A metal-only change of the block starts from it.
- A change takes spares into use in the block's metal layers alone: a new
  register's ``D`` moves off its tie to the new logic, and its island gate's
  ``GATE`` and its tap's spare gate's ``GATE`` move to the change's enable
  (or to a tie-high for a free-running register). Reset, scan and clock
  wires stay. A metal revision bit moves from its tie-low to its tie-high
  cell, one via and one wire. The chip then takes the block's new GDS with
  the same LEF and pins.
- In ``func`` both gates ahead of every spare flop are closed, so the
  spares hold still and draw 0.13 mW in the base and 0.14 mW in the strip
  revision (power breakdown, unit ``spares``, of runs ``p_base`` and
  ``r14_strip``). In
  ``shift`` they shift with their chains, which now hold 1,375 or 1,376
  flops (chains 0 to 14) and 346 (chain 15), spare flops included. The test
  program takes the lengths of the new chain reports.
- The core clock's insertion delay at the slow corner is 2.310 to
  2.922 ns with a mean of 2.644 ns in the base, and 2.259 to 2.986 ns with
  a mean of 2.652 ns in the strip revision, spare flops and memories
  included, with a skew of 0.351 and 0.466 ns (clock report on the extracted
  layouts of commit ``4676b48``, with the kit's via resistance). Both meet
  the specification's 3.0 ns and 0.6 ns.
  ``fab_clk`` averages 0.68 ns in the base and 0.66 ns in the strip
  revision. The chip balances against the figure of the revision it uses.

Release 1.2
-----------

Release 1.2 builds the lane hold from source and gates the clocks of the
registers that used to load in every cycle. For the chip:

- No port, pin, outline or supply changes. Each revision's pin stage places
  every signal pin from its table of the release 1.1 layout
  (``constraints/pins_release_1.1_base.tsv`` and ``..._strip.tsv``), and
  ``make pin-table-check`` holds the final layout to it. Function, bus
  timing and the reset rules are those of release 1.1.
- The workload power falls from 133.5 to 103.8 mW in the base and from
  134.1 to 105.6 mW in the strip revision (runs ``r12_base`` and
  ``r12_strip``, typical corner). The clock network's share falls from 37.5 to
  23.8 mW in the base.
- The clock tree is rebuilt with leaves sized to their loads and 16x cells on
  the trunk, hubs and taps, on idle trees only where the utilization window
  needs area. Insertion and skew are in *Clocks and resets*. The chip
  balances against the figures of the revision that it uses.
- The scan chains hold the same flops as in release 1.1, in the order of the
  new placement, and the 18 new registers (``read_return`` of each memory
  wrapper, ``delay_written`` of each regressor) are on chains of their own
  clock. The test program takes the chain lengths of the new chain reports.

Lane hold ECO
-------------

Release 1.1 added the register ``HOLD`` (0x030) to both revisions by a
functional ECO on their routed 1.0 layouts. The make targets named here are
those of its release commit, ``3ac4405``. For the chip:

- No port, pin, outline or supply changes. The abstract LEF that ``make views
  VIEW_STAGE=hold`` writes equals the 1.0 one of the same revision, and the
  pin comparison of the two ECO layouts passes as that of 1.0 does.
- Firmware sees one new register, specified in the interface notes (*Lane
  hold*). Bus timing and the reset rules are unchanged.
- The scan chains grow by 17 flops (see *Scan*), so the test program takes
  the ECO's chain lengths.
- The netlist, SPEF and timing models of each ECO layout come from ``make
  views VIEW_STAGE=hold``, into ``build/flow/REVISION/views_hold``. Core
  clock insertion is unchanged in the base (2.56 ns mean, 2.20 to 2.84 ns)
  and in the strip revision (2.55 ns mean, 2.23 to 2.80 ns), since the ECO only adds leaves. The fabric clock's
  earliest sinks are now the four ``HOLD`` flops behind their own clock gate,
  0.40 ns in the base and 0.39 ns in the strip revision, against means of
  0.61 and 0.60 ns.

