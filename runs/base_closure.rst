Base revision closure: fabric reset, outline and register file region
=====================================================================

The routed base revision of run ``base_whole3`` (commit ``173d962``) missed
setup at one endpoint, the core's fabric-reset synchronizer, and its die was
0.37% above the outline goal. These runs fixed both at their cause and kept
the second revision's logic equal to the base's. Runs ``r1`` to ``r5`` ran
on the working tree ahead of commit ``2d43442``; ``r6`` is that commit's
flow, which the later commits leave unchanged. Sign-off figures come from
``signoff run --only slack,electrical`` on each routed DEF, flow figures
from the ECO stage's extraction.

Fabric reset crossing
---------------------

Sign-off's path in ``base_whole3`` (slow corner, ``func``):

.. code-block:: text

   Startpoint: fab_rst_n (input port clocked by fab_clk)
   Endpoint: u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_
      0.9150 ^ u_regs.diag_mantissa[5]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      5.9150 v input external delay
      6.0640 v u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)
      5.9084   data required time
     -0.1556   slack (VIOLATED)

Two faults lay behind it. The core took its copy of the fabric reset
straight from the pin, so the 5.0 ns bus budget and the fabric clock's mean
insertion (0.92 ns here) counted inside the 6.25 ns crossing bound, which is
meant for transfers between registers. And the register file stood 770 um
north of its AHB-Lite pins, so the fabric tree began with 800 um of
repeated wire.

- RTL (commit ``bde0a91``): the synchronizer samples ``fabric_released``, a
  ``fab_clk`` register that ``fab_rst_n`` clears at once and that is set on
  the first edge after it. The register file still uses ``fab_rst_n``
  directly. The crossing entry now names the register, in every mode.
- Floorplan: the register file has a 300 um wide region on the south edge
  east of the reference memories, where its pins are. The synchronizer is no
  longer moved to the pin, and its dedicated input buffer is gone.

The same path on the routed ``r6`` database, extracted at the slow corner:

.. code-block:: text

   Startpoint: u_regs.fabric_released$_DFF_PN0_
   Endpoint: u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_
      0.355 v u_regs.fabric_released$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.355 v u_regs.u_fabric_reset_sync.stage[0]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
      5.892   data required time
      5.537   slack (MET)

The worst path from ``fab_rst_n`` itself now ends at a register file flop's
reset pin, with 3.49 ns to spare (``r2``). The fabric clock reaches its
registers in 0.45 to 0.62 ns, against 0.76 to 0.93 ns before (own clock
report, ``r1``). Sign-off's crossing check passes 8 of 8 items.

Outline and regions
-------------------

The floorplan script now derives the outline from the routed cell area of
the freeze (2,579,705 um2) and the macros at 59%: die 3,223.58 x 2,014.74 um,
6,494,676 um2, under the goal of 6,495,000 um2.

In ``r1`` the regions were sized from the synthesized cells times one
growth factor, and the register region came out at 65.7% against a block of
58.9% (floorplan check failed, limit five points). Its flops are over a
third of its area, and scan takes a flop from 49 to 64 um2. From ``r3`` on
every group counts its flops at their scan size before the common growth
(1.13), and the register region reads 62.2%.

Logic kept for the second revision
----------------------------------

The strip's sign-off holds its logic frozen against the routed base. With
chains stitched by location the strip had 19,465 changes (different scan
inputs), and with the strip stitching the base's chains there were still
8,920, at the gates that repair rebuilds in each layout on its own. From
``r5`` on repair keeps the synthesized logic in both revisions (sizing,
buffering and cloning only, set through the tool layer); the strip's frozen
check then passed 4 of 4 items.

Without rebuilt logic ``r5`` missed by 0.022 ns at sign-off, on one path
from ``g_channel[1].u_regressor.regressor_valid[1]`` to lane 3's
``narrow[3][14]``. Sign-off read slews of 0.95 and 1.45 ns on its last two
gates (an ``nor2b_2`` into 147 fF and a ``nand3_1`` into 102 fF), inside the
library's 2.5 ns, and timed it 0.04 ns later than the ECO's extraction. In
``r6`` routed repair holds data slews to 1.0 ns, and the ECO keeps 0.05 ns
of setup in hand.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - ECO setup / hold
     - Sign-off setup / hold
     - Utilization
     - Outcome
   * - ``base_whole3``
     - before
     - -0.086 / +0.105
     - -0.156 / +0.054
     - 58.7%
     - die 0.37% over the goal
   * - ``r1``
     - reset register, register region, new outline
     - +0.002 / +0.103
     - +0.062 / +0.057
     - 58.87%
     - register region 65.7%, floorplan check fails
   * - ``r3``
     - flops at scan size in region sizing
     - +0.002 / +0.087
     - +0.0001 / +0.033
     - 59.08%
     - strip's frozen logic fails
   * - ``r5``
     - repair keeps the logic
     - +0.015 / +0.091
     - -0.022 / +0.033
     - -
     - one endpoint misses
   * - ``r6``
     - data slews at most 1.0 ns, ECO margin 0.05 ns
     - +0.050 / +0.091
     - +0.101 / +0.028
     - 59.09%
     - timing met, floorplan check 44 of 44
   * - ``strip_r4``
     - second revision from the ``r6`` flow
     - +0.067 / +0.084
     - +0.114 / +0.062
     - -
     - timing met

Hold at the fast corner is the thinnest margin, +0.028 ns in ``r6``. Only
slack and electrical rules were run on these layouts; the whole sign-off of
the committed flow is recorded in the release record.
