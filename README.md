# Chirk-CHEST

Chirk-CHEST is the decision-directed channel tracker of an 802.11p V2X
baseband. It tracks the channel of two 10 MHz channels, each on two antennas,
with four recursive least-squares lanes of eight taps, and sends the delays
and gains of every stream to the equalizer after each symbol. It is one flat
block, `chirk_chest`, in IHP SG13G2 at 160 MHz, with 14 SRAMs and about
124,000 cells. It comes in two revisions with the same netlist: the base,
and the strip revision, which gives the east 7% of the width to the east
neighbour with every west, north and south pin in place.

| Base revision | Strip revision |
|---|---|
| ![Routed base revision](doc/pictures/final.png) | ![Routed strip revision](doc/pictures/final_strip.png) |

The pictures are the routed layouts of commit `2ef62a7` (`make pictures`):
the front-end memories in the west, the register file at its pins on the
south edge, the four lanes' covariance memories in two back-to-back rows and
the TopMetal1 straps. The strip revision is 225.65 um narrower.

**Status: signed off.** `make signoff` on a clean checkout of commit
`2ef62a7` gave SIGNOFF PASS for both revisions (29 checks for the base, 30
for the strip revision with its frozen logic and pins), and the project's
own scripts and the pin comparison passed (the strip's sign-off ran a
second time alone after the machine's memory stopped the first, see
[runs/release_1.0.rst](runs/release_1.0.rst)). signoff/pending lists nothing for
the sign-off command. It holds one row of the project's own: the three
mutant survivors, which are not proved.

## Release 1.0

Release 1.0 is built from commit `2ef62a7`, whose RTL, constraints,
flow and sign-off settings every later commit keeps. Both revisions are delivered until
the chip's floorplan decides between them. Open items of the release:

- Sign-off's `rtl` check leaves 1,012 of 20,564 registers (multiplier and
  reciprocal products) to random runs, with no difference found.
- Three mutant survivors are not proved (`make survivor-proofs`).
- Hold at the fast corner has +0.028 ns in the base, the thinnest margin of
  the block.
- The kit's extra DRC rules were not run.
- The IR analysis assumes the chip's TopMetal2 rail plan of the integration
  notes, which the chip has yet to confirm.
- CI signs off the strip's routed DEF with the project's own checks and the
  pin comparison, not with the sign-off command's layout checks, and took
  33 minutes against an aim of 30 (measured beside a sign-off run).
- Release verdicts (`signoff run --release`): SIGNOFF PASS for the base
  (30 checks) and for the strip revision (31 checks).

## Targets and results

Figures are from the `make signoff` runs of commit `2ef62a7` on a clean
checkout (runs `release_base` and `release_strip`), unless the row says otherwise.

| Target | Specification | Base revision | Strip revision |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks (run `release_base`) | PASS, 30 checks (run `release_strip`) |
| Release bars (`--release`) | PASS | PASS, 30 checks (record included) | PASS, 31 checks (record included) |
| Setup, slow corner, `func` | slack >= 0 | +0.101 ns | +0.114 ns |
| Setup, `shift` | slack >= 0 | +4.82 ns | +5.01 ns |
| Hold, every mode and corner | slack >= 0 | +0.028 ns (fast corner) | +0.062 ns (fast corner) |
| Core clock insertion delay | at most 3.0 ns | 2.20 to 2.84 ns, mean 2.56 ns (own report, extracted) | 2.23 to 2.80 ns, mean 2.55 ns |
| Core clock skew, memories included | at most 0.6 ns | 0.38 ns; memories 0.138 ns ahead | 0.33 ns; memories 0.155 ns ahead |
| Fabric clock insertion delay | - | 0.49 to 0.69 ns (0.76 to 0.93 ns before the register file region) | 0.49 to 0.67 ns |
| Port registers near the mean arrival | 0.5 ns | 0.083 ns (`core_clk`), 0.097 ns (`fab_clk`) | 0.131 ns (`core_clk`), 0.073 ns (`fab_clk`) |
| Static IR drop | at most 2% of the block's 3% | 0.15% VDD, 0.10% VSS | 0.12% VDD, 0.14% VSS |
| DRC, LVS, antennas | clean | 0 markers of 590 rules, 0 opens and shorts, 0 antenna nets | 0 markers of 590 rules, 0 opens and shorts, 0 antenna nets |
| Router DRC after the ECO | none | 0 | 0 |
| Routing layers | Metal1 to Metal5 | no net above Metal5 | no net above Metal5 |
| Outline | rectangle, 1.6:1; die at most 6,495,000 um2 | 3,223.58 x 2,014.74 um, 6,494,676 um2 | 2,997.93 x 2,014.74 um, 93.0% of the base width |
| Utilization | 59% base, about 65% strip | 59.09% | 63.61% (at most 65%) |
| Region utilization | within 5 points of the block | 59.0 to 62.2% | 63.2 to 66.0% |
| Kept pins | no move on the west, north and south edges | - | 0 moves of 378 kept pins; 35 east pins 225.65 um west, order and spacing kept |
| Frozen against the base | logic, pins, pin order | - | 0 changes of logic, pins and pin order (35 east pins excepted) |
| Updates a symbol | at least 7 (one column) | 7 | 7 |
| Cycles an update | at most 181 (one column) | 176 | 176 |
| Cells | about 105,000 planned | 123,445 synthesized; 119,900 by sign-off's count without buffers and ties | same netlist |
| Equivalence with the RTL | proved | registers 19,552 of 20,564 proved, the rest on random runs (see below); routed netlist equivalent (`make equiv-layout`) | registers as in the base; sign-off's comparison with the synthesized netlist passes |
| Scan shift, routed netlist | every chain | 16 of 16 chains | 16 of 16 chains |
| Four-state reset | no unknown control output | 20 of 20 | 20 of 20 |
| Testbench, coverage, mutants | pass, 90% lines and branches, 26 of 30 and 14 of 20 | 16 of 16 items; 98.81% lines, 96.51% branches; mutants 28 of 30 and 19 of 20 | same RTL and bench |
| Power at the workload | - | 133.5 mW (typical corner) | 136.6 mW |

The base figures come from run `release_base`, the strip's from run
`release_strip`, both on commit `2ef62a7` from a clean checkout; the
records are in [runs/release_1.0.rst](runs/release_1.0.rst). The layout
inputs did not change after that commit.

## What sign-off and our scripts leave out

- Sign-off's `rtl` check proves 19,552 of 20,564 registers' next states in
  the base. The other 1,012 rest on 64 random runs of 20,000 cycles, with no
  difference: 640 product registers of the lanes' columns, 224 registers of
  the reciprocal units (`estimate`, `rm`), 143 of the seeding units (cross
  products, squares and `stage3_power`) and 5 others. Synthesis builds these
  multipliers in radix-4 digits and the prover does not match them to the
  RTL's products. No synthesis setting changed that, and splitting the cross
  products in the RTL only moved the undecided points to the sum behind them
  (trial outside the repository, not kept).
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`).
  They run on one core and take hours on a die of this size, and a release of
  over 10,000 cells leaves them out. The 590 main rules ran.
- Three mutants survive (`chest_clock_gate.sv:9`, `chest_column.sv:395`,
  `chest_lane_sequencer.sv:298`). No bench sequence was found that shows them
  at the ports, and their sequential equivalence runs are undecided or differ
  only at a memory probe (`make survivor-proofs` fails; `signoff/pending`,
  `runs/mutants_survivors.rst`).
- Crossings are checked for structure only: Gray coding, pulse widths and data
  stability are left to the testbench. Glitches and clock-domain behaviour are
  not covered by the equivalence runs, which turn their glitch rule off with
  two clocks.
- The IR analysis is static, fed at the assumed crossings of the chip's
  TopMetal2 rails (see the integration notes); the chip's own rail drop is
  not analysed here.
- Hand-off SPEFs scale only capacitance per corner (1.12 and 0.88), as
  sign-off does; the Liberty models keep the 5% derates of the constraints.
- CI signs off the strip's routed DEF only through the project's own checks
  and the pin comparison; the sign-off command's layout checks run in CI on
  the base's routed DEF alone.

## RTL freeze

The RTL was frozen at commit `b1a70e5`. One change followed, at commit
`bde0a91`, for a reason from the slack report: the core's copy of the fabric
reset is taken from a `fab_clk` register instead of the `fab_rst_n` pin, so
that this crossing starts at a register like every other one (the routed
base missed setup on it by 0.156 ns, run `base_whole3`). The specification's
section on resets gives the change, and `runs/base_closure.rst` the paths
before and after. The outline holds the routed cell area of the freeze
(2.580 mm2) and the 1.154 mm2 of memories at 59% and 1.6:1.

## Using the repository

The test command, which CI runs:

    make ci

It runs synthesis, then three strands side by side: the model checks and the
testbench with coverage and mutants through the sign-off command; the base
revision through placement (early sign-off, floorplan and scan targets), the
clock tree, global and detailed routing and the ECO stage, with the
routed-layout checks (router DRC, antennas and slack against
signoff/pending, the clock tree report, the sign-off command's layout checks
on the routed DEF, the floorplan targets), the reset and scan simulations of
the routed netlist and its equivalence with the RTL; and the strip revision
through placement (early sign-off, floorplan targets, the pin comparison on
the placed layouts) and detailed routing, with its route, clock and
floorplan checks and the pin comparison of the routed layouts. The
bad-input runners of the project's own checks run too. On a clean clone with an empty `HOME` at commit `03ce5e0` it passed 30
checks of 30 in 1,959 s (33 minutes), with a whole sign-off run beside it on
the same machine. Its longest strand is routing followed by the sign-off
command's layout checks on the routed DEF (1,442 s there). It has not been
timed on an idle machine.

`make signoff` rebuilds both revisions to GDS, runs the whole sign-off of
each in both modes with `--record`, then the project's own scripts on each
routed layout (router DRC and slack, scan shift, four-state reset
simulation, floorplan and utilization, clock insertion and skew) and the pin
comparison. It runs outside CI. Flat timing across a hierarchy does not
apply, since the block is one level. `make signoff SIGNOFF_FLAGS=--release`
applies the release bars. Other targets: `make synth`, `make place`,
`make route`, `make final`, `make gds`, `make views` (LEF, netlist, the SDC
of each mode, and a Liberty model and SPEF for each corner), `make
power-sources`, `make pin-compare`, `make pictures`, `make survivor-proofs`,
`make vectors`, `make model-check`, `make bench`, `make early`. Each layout
target takes `REVISION=strip` for the second revision. `build/` holds every
output and may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow scripts in
`$FLOW_HOME`, KLayout, Yosys with ABC, Verilator and Python 3. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic,
  memories, clocks, resets and floorplan
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): both outlines, pins, clock
  entry, power feed and what changes between the revisions
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  runs that cover them
- [runs/README.rst](runs/README.rst): the table of runs and their records
