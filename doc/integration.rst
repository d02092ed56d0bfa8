Chirk-CHEST integration notes
=============================

Chirk-CHEST is one hard block, ``chirk_chest``, between the front end on its
west, the equalizer across the spine to its north and the signature
verification accelerator on its east. These notes give what the chip must
provide and what it may assume.

Clocks and resets
-----------------

- ``core_clk`` enters at the southwest corner from the chip's clock
  generator. The block's own tree reaches every sink within 3.0 ns of the
  pin, with a skew of at most 0.6 ns, and the chip balances against the
  insertion delay given in the timing views.
- ``fab_clk`` enters on the south edge beside the AHB-Lite pins and has its
  own small tree at the register file.
- ``core_rst_n`` may be asserted and released at any time. ``fab_rst_n``
  must be released on a ``fab_clk`` edge, as the AHB-Lite bus reset is. Each
  reset must stay low for at least 100 ns with both clocks running.
- In ``shift`` both clocks run at 25 MHz with ``scan_en`` and ``test_mode``
  high.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``rx0_*``, ``rx1_*``, with ``core_clk`` and ``core_rst_n`` at the
       southwest corner
   * - south
     - ``ref0_*``, ``ref1_*``, AHB-Lite, ``fab_clk``, ``fab_rst_n``
   * - north
     - ``tap0_*``, ``tap1_*``
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``irq``

The base revision places no north or south pin in the east 7% of the
outline, so that the second revision can give that strip to the east
neighbour with no move of a pin on the west, north and south edges.

Stream timing
-------------

Inputs are budgeted for an abutting front end (2.5 ns for samples) and the
reference source (2.8 ns), outputs for the equalizer across the spine
(3.1 ns). The reference source must deliver reference sample ``m`` no
earlier than received sample ``m`` and at most 1,500 core cycles after it.
Between packets the reference source needs at least 128 free cycles for the
preamble response.

Power
-----

The block's grid has Metal1 rails and TopMetal1 straps running north and
south (3 um wide at a pitch of 100.8 um), with Metal5 straps east and west
over the memories only. TopMetal2 belongs to the chip. We assume that the
chip's TopMetal2 rails cross the block running east and west, 10 um wide,
alternating VDD and VSS at a pitch of 100 um with the first VDD rail centred
50 um above the block's south edge, and that each rail feeds every
TopMetal1 strap of its net where they cross. Those crossings are the power
sources of the block's IR analysis. ``make power-sources`` writes them from
the routed layout of a revision into that revision's file
(``signoff/chirk_chest.base.power.toml``, and with ``REVISION=strip`` the
strip's), which its sign-off configuration includes. It must be run again
whenever the grid or the outline moves.

The drops of the chip's rails and of the block add, so the 3% a rail of the
specification is shared out:

- the block keeps 2% from its TopMetal1 feed points, which is the limit that
  sign-off checks;
- the chip's TopMetal2 gets 1%. A 10 um TopMetal2 rail across the 2.9 mm
  outline is about 4.2 ohm, and at 5 mA it drops about 0.9%.

The strip
---------

The second revision starts from the frozen netlist of the base revision and
removes a full-height strip of 7% of the outline's width from its east edge.
The west, north and south pins keep their exact positions and the clock
entry stays. East pins keep their order and spacing against the new edge.
Macros and cells may be placed again and the clock tree is rebuilt. No macro
lies in the strip in the base revision, so only cells move.

The strip has a sign-off configuration of its own,
``signoff/chirk_chest_strip.toml``, which keeps the logic, the pins and their
order frozen against the routed base revision, the east pins excepted. The
settings that both revisions share are in ``signoff/chirk_chest.common.toml``.
``make pin-compare`` lists every pin of both layouts with its edge, layer,
position and move into ``reports/pin_placement.txt`` of the strip's build
folder, and fails on a moved west, north or south pin or clock entry, a north
or south pin beyond the strip's width, and east pins out of order or spacing.
