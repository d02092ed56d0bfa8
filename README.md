# Chirk-CHEST

Chirk-CHEST is the decision-directed channel tracker of an 802.11p V2X
baseband. It tracks the channel of two 10 MHz channels, each on two antennas,
with four recursive least-squares lanes of eight taps, and sends the delays
and gains of every stream to the equalizer after each symbol. It is one flat
block, `chirk_chest`, in IHP SG13G2 at 160 MHz, with 14 SRAMs and about
124,000 cells. It comes in two revisions with the same netlist: the base,
and the strip revision, which gives the east 7% of the width to the east
neighbour with every west, north and south pin in place. Release 1.1 added a
lane hold register to both routed revisions by a functional ECO.

**Delivered: release 1.1, commit `3ac4405`.** The main line now builds
the lane hold from source: its RTL, testbench, model and test cases are in
the tree, and the unchanged flow lays out both revisions from them. This is
the starting point of release 1.2, which recovers power on the same function,
clock, outline and pins. Until 1.2 is declared, release 1.1 stays the
delivered one.

| Base revision, lane hold ECO | Strip revision, lane hold ECO |
|---|---|
| ![Routed base revision with the lane hold ECO](doc/pictures/hold_base.png) | ![Routed strip revision with the lane hold ECO](doc/pictures/hold_strip.png) |

The pictures are the ECO layouts of commit `f5b20ab` (`make readme-pictures
PICTURE_STAGE=hold`; `make pictures` writes full-size ones into `build/`):
the front-end memories in the west, the register file at its pins on the
south edge, the four lanes' covariance memories in two back-to-back rows and
the TopMetal1 straps. The strip revision is 225.65 um narrower. The ECO's 95
cells do not show at this scale.

**Status of release 1.1: signed off.** Both 1.0 revisions and both lane hold
ECO layouts gave SIGNOFF PASS, with the release bars too on the ECO layouts,
and the project's own scripts, the equivalence of each ECO netlist with the
patched RTL and the pin comparison of both pairs passed.

## Releases and how to rebuild them

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | `2ef62a7` | both revisions from the 1.0 RTL | `git checkout 2ef62a7`, then `make signoff` |
| 1.1 | `3ac4405` | the 1.0 databases with the lane hold ECO of `eco/hold.patch` | `git checkout 3ac4405`, then `make signoff` (both 1.0 revisions, both ECOs, their equivalence and pin comparisons) |
| main line | this commit | the lane hold folded into the source, laid out by the unchanged flow | `make signoff` |

A checkout of `2ef62a7` or `3ac4405` rebuilds its databases and GDS as they
were released: one `make signoff` on a clean checkout of `a94e72b`, whose
layout inputs and patch equal those of `3ac4405`, rebuilt all four layouts
with every recorded figure unchanged (run `full_signoff`). Its sign-off passes every check but `lock`: the lock now holds
the testbench and test cases of release 1.2, which differ from those
releases' own, so `signoff lock` reports 38 changed files on a checkout of
`3ac4405`.

The ECO stage (`flow/hold.tcl`), its patch, its two sign-off configurations,
its make targets and its CI steps left the main line with the fold, since the
function is now in the RTL and the patch no longer applies. They stay in the
history and in both release commits.

## Release 1.1: lane hold

Firmware can now pause the tracking of one stream and resume it later from
the same state, for example while the front end steps its gain. `HOLD`
(0x030) holds one bit for each lane. A held lane keeps its slots and sends its
taps, but its updates write no state, and its symbols count in no lane
statistic (specification, *Lane hold*; interface notes, *Lane hold*).

The change was a functional ECO on each revision's routed 1.0 database. At
commit `3ac4405`:

- The RTL, testbench, model and test cases of the change are one patch,
  `eco/hold.patch`, which `make hold-source` applies to a copy in
  `build/eco/hold/`. The copy is synthesized only as the reference of the
  equivalence checks and is never laid out.
- `flow/hold.tcl` (`make hold`) starts from each revision's `final`
  database, adds the change's cells by query with registers named as in the
  patched RTL, links the 17 new flops into scan chains of their own clocks,
  places every new cell in fill near its anchor with each 1.0 cell fixed,
  buffers only its own nets, routes the changed nets and fills again. It
  writes `hold.odb`, its DEF, netlist and GDS beside the 1.0 files.
- Each ECO has its own sign-off configuration,
  `signoff/chirk_chest_hold.toml` and `signoff/chirk_chest_strip_hold.toml`,
  with the same locked limits, the patched copy's design file and netlist,
  placement, pins, pin order and outline frozen against that revision's
  routed 1.0 layout, and the ECO's goals.
- The 1.0 RTL, testbench, model, constraints and flow scripts are unchanged,
  so `make` still rebuilds both 1.0 databases. Their sign-off was run again
  on the rebuilt databases (runs `rebuild_base` and `rebuild_strip`, commit
  `0882bca`): SIGNOFF PASS with 30 and 31 checks, the `record` check
  holding every main figure within 2% of release 1.0's.

Release verdicts (`signoff run --release`, runs `release_hold_base` and
`release_hold_strip` on commit `3ac4405`): SIGNOFF PASS for the base ECO and
for the strip ECO, 31 checks each, the `record` check included. **Release
1.1 is declared on commit `3ac4405`**; both revisions stay delivered until
the chip's floorplan decides between them.

## Targets and results

Release 1.0 figures are from runs `release_base` and `release_strip` (commit
`2ef62a7`, clean checkout), which the rebuilt databases repeated (runs
`rebuild_base` and `rebuild_strip`, commit `0882bca`: the `record` check
holds every main figure within 2% of them). The ECO figures are from runs
`hold_base` (commit `f5b20ab`) and `hold_strip` (commit
`40efceb`), `make signoff-hold` with `--record`. Records:
[runs/release_1.0.rst](runs/release_1.0.rst) and
[runs/hold_eco.rst](runs/hold_eco.rst).

| Target | Specification | Base 1.0 | Strip 1.0 | Base ECO | Strip ECO |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks | PASS, 30 checks |
| Release bars (`--release`) | PASS | PASS, 30 checks | PASS, 31 checks | PASS, 31 checks | PASS, 31 checks |
| Setup, slow corner, `func` | slack >= 0 | +0.101 ns | +0.114 ns | +0.101 ns | +0.113 ns |
| Setup, `shift` | slack >= 0 | +4.82 ns | +5.01 ns | +4.82 ns | +5.01 ns |
| Hold, every mode and corner | slack >= 0 | +0.028 ns (fast) | +0.062 ns (fast) | +0.028 ns (fast) | +0.062 ns (fast) |
| Core clock insertion delay | at most 3.0 ns | 2.20 to 2.84 ns, mean 2.56 | 2.23 to 2.80 ns, mean 2.55 | 2.20 to 2.84 ns, mean 2.56 | 2.23 to 2.80 ns, mean 2.55 |
| Core clock skew, memories included | at most 0.6 ns | 0.38 ns; memories 0.138 ns ahead | 0.33 ns; 0.155 ns ahead | 0.38 ns; 0.138 ns ahead | 0.33 ns; 0.155 ns ahead |
| Fabric clock insertion delay | - | 0.49 to 0.69 ns | 0.49 to 0.67 ns | 0.40 to 0.69 ns | 0.39 to 0.67 ns |
| Port registers near the mean arrival | 0.5 ns | 0.083 ns core, 0.097 ns fabric | 0.131 ns, 0.073 ns | 0.084 ns, 0.199 ns | 0.131 ns, 0.195 ns |
| Static IR drop | at most 2% of the block's 3% | 0.15% VDD, 0.10% VSS | 0.12% VDD, 0.14% VSS | 0.15% VDD, 0.10% VSS | 0.12% VDD, 0.14% VSS |
| DRC, LVS, antennas | clean | 0 of 590 rules, 0 opens and shorts, 0 nets | clean | clean (385,288 instances) | clean (350,167 instances) |
| Router DRC after the last routing | none | 0 | 0 | 0 | 0 |
| Routing layers | Metal1 to Metal5 | no net above Metal5 | same | same | same |
| Outline | rectangle, 1.6:1; die at most 6,495,000 um2 | 3,223.58 x 2,014.74 um, 6,494,676 um2 | 2,997.93 x 2,014.74 um, 93.0% of the base width | as base 1.0 | as strip 1.0 |
| Utilization | 59% base, about 65% strip | 59.09% | 63.61% (at most 65%) | 59.12% | 63.64% |
| Region utilization | within 5 points of the block | 59.0 to 62.2% | 63.2 to 66.0% | 59.0 to 63.6% | 63.2 to 67.4% |
| Kept pins | no move on the west, north and south edges | - | 0 moves of 378 kept pins; 35 east pins 225.65 um west | - | ECO pair: 0 moves of 378 kept pins, as 1.0 |
| Frozen | see each configuration | - | logic, pins, pin order against the base: 0 changes (east pins excepted) | placement, pins, pin order, outline against base 1.0: 0 changes | placement, pins, pin order, outline against strip 1.0: 0 changes |
| ECO cells added, moved, removed | at most 250, 0, 0 (fill left out) | - | - | 95, 0, 0 | 94, 0, 0 |
| ECO nets rerouted | at most 1,500 | - | - | 221 | 255 |
| Updates a symbol | at least 7 (one column) | 7 | 7 | 7 | 7 |
| Cycles an update | at most 181 (one column) | 176 | 176 | 176 | 176 |
| Cells | about 105,000 planned | 123,445 synthesized | same netlist | 1.0 netlist and 95 cells | 1.0 netlist and 94 cells |
| Equivalence | proved | rtl: 19,552 of 20,564 registers proved, the rest on random runs; `make equiv-layout` EQUIVALENT | rtl as the base; equiv with the synthesized netlist | equiv with the patched netlist 20,591 of 20,591 registers; rtl 19,569 of 20,581, the rest on random runs; `make hold-equiv` EQUIVALENT | as the base ECO; `make hold-equiv` EQUIVALENT |
| Scan shift, routed netlist | every chain | 16 of 16 chains | 16 of 16 | 16 of 16 (17 new flops on chains 0, 4, 11, 15) | 16 of 16 |
| Four-state reset | no unknown control output | 20 of 20 | 20 of 20 | 20 of 20 | 20 of 20 |
| Testbench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16; 98.81%, 96.51%; 28 of 30, 19 of 20 | same RTL and bench | patched bench 16 of 16 (hold runs included); 98.82%, 96.56%; 28 of 30, 19 of 20 | same patched RTL and bench |
| Power at the workload | - | 133.5 mW | 136.6 mW | 133.5 mW | 136.7 mW |

## Closed and open

Closed in release 1.1:

- The lane hold function, its specification section with its ordering rows,
  the review's findings H1 to H5 with their tests, and both ECO layouts with
  SIGNOFF PASS, the equivalence of each ECO netlist with the patched RTL
  (`make hold-equiv`), the pin comparison of the ECO pair and the views of
  both ECO databases.
- The release 1.0 review's points: small README pictures, the statement on
  the `rtl` check below, and CI timed on an idle machine.

One `make signoff` on a clean checkout of commit `a94e72b` (run
`full_signoff`, 137 minutes) rebuilt both 1.0 revisions and both ECOs and
gave SIGNOFF PASS for all four (29, 30, 30 and 30 checks, `--record`), with
every recorded figure equal to those in the table below (the record file came
out unchanged), the project's own scripts passing on each layout, both ECO
netlists EQUIVALENT to the patched RTL, and the pin comparison of both pairs
passing for 413 pins.

Open:

- Three mutant survivors of release 1.0 are not proved (`make
  survivor-proofs`, `signoff/pending`, `runs/mutants_survivors.rst`).
  The patched copy's draw keeps the same three, with 28 of 30 and 19 of 20
  caught.
- Hold at the fast corner has +0.028 ns in the base, as in 1.0: the ECO did
  not touch that path.
- The kit's extra DRC rules were not run (below).
- The IR analysis assumes the chip's TopMetal2 rail plan of the integration
  notes, which the chip has yet to confirm.
- The patched bench shows from the ports only that a capture near a symbol
  start switches the held symbol once and cleanly, not which side of the
  start cycle the switch falls on; equivalence with the patched RTL covers
  that rule in the layouts. The window after a fabric reset in which the
  core may still use an in-flight `HOLD` is not run with a symbol starting
  inside it; only its end state is checked.

## What sign-off and our scripts leave out

- Sign-off's `rtl` check proves 19,552 of 20,564 registers' next states in
  the 1.0 base, and 19,569 of 20,581 (the 17 new registers among them) in the ECO layouts. The rest (640 product
  registers of the lanes' columns, 224 of the reciprocal units, 143 of the
  seeding units and 5 others) rest on 64 random runs of 20,000 cycles, with
  no difference. Synthesis builds these multipliers in radix-4 digits, and
  the check does not match them to the RTL's products. The project's own
  layout equivalence run covers them in full in another form: `make
  equiv-layout` on the routed 1.0 base (run `rebuild_base`, commit
  `0882bca`) and `make hold-equiv` on both ECO layouts end EQUIVALENT with
  the certificate accepted by the equivalence tool's proof checker. They
  prove every output and every memory input pin of the routed netlist equal
  to the RTL's for all inputs, from any power-up of the netlist (the RTL
  taking a matching start), with `scan_en` and `test_mode` held at 0. They
  do not pair registers one to one, so a register whose value reaches no
  output and no memory pin is not compared, and glitches and clock-domain
  behaviour are left out (the glitch rule is off with two clocks).
- The kit's extra DRC rules were not run (`[decks] extra_rules = false`).
  They run on one core and take hours on a die of this size, and a release of
  over 10,000 cells leaves them out. The 590 main rules ran.
- Crossings are checked for structure only: Gray coding, pulse widths and
  data stability are left to the testbench.
- The IR analysis is static, fed at the assumed crossings of the chip's
  TopMetal2 rails (integration notes); the chip's own rail drop is not
  analysed here.
- Hand-off SPEFs scale only capacitance per corner (1.12 and 0.88), as
  sign-off does; the Liberty models keep the 5% derates of the constraints.
- CI signs off the strip's routed DEF only through the project's own checks
  and the pin comparison; the sign-off command's layout checks run in CI on
  the base's routed DEF, and on the strip's only in `make signoff`.
- The unit testbenches of the lane and the register file (`tb/unit`) are not
  part of sign-off's bench and are run by hand.

## RTL freeze

The RTL was frozen at commit `b1a70e5`. One change followed, at commit
`bde0a91`, for a reason from the slack report: the core's copy of the fabric
reset is taken from a `fab_clk` register instead of the `fab_rst_n` pin
(`runs/base_closure.rst`). The lane hold of release 1.1 changed no 1.0 RTL
file and stood in `eco/hold.patch`; commit `cf26b40` applied that patch to
the tree and changed nothing else. The outline holds the routed cell area of
the freeze (2.580 mm2) and the 1.154 mm2 of memories at 59% and 1.6:1.

## Using the repository

The test command, which CI runs:

    make ci

It runs synthesis, then three strands side by side: the model checks and the
testbench with coverage and mutants through the sign-off command; the base
revision through placement (early sign-off, floorplan and scan targets), the
clock tree, global and detailed routing and the timing ECO, with the
routed-layout checks (router DRC, antennas and slack against signoff/pending,
the clock tree report, the sign-off command's layout checks on the routed
DEF, the floorplan targets, the timing views' check), the reset and scan
simulations of the routed netlist and its equivalence with the RTL; and the
strip revision through placement (early sign-off, floorplan targets, the pin
comparison on the placed layouts) and detailed routing, with its route, clock
and floorplan checks and the pin comparison of the routed layouts. The
bad-input runners of the project's own checks run too. With the lane hold ECO
strand still in it, a clean clone of commit `70268a8` passed 38 of 38 in
1,024 s beside a sign-off run (run `ci_head`), inside its aim of 30 minutes.

`make signoff` rebuilds both revisions from a clean checkout, runs the whole
sign-off of both in both modes with `--record`, then the project's own
scripts on each routed layout (router DRC and slack, scan shift, four-state
reset simulation, floorplan and utilization, clock insertion and skew) and
the pin comparison of the pair. It runs outside CI. Flat timing across a
hierarchy does not apply, since the block is one level. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `make
synth`, `make place`, `make route`, `make final`, `make gds`, `make views`
(LEF, netlist, the SDC of each mode, and a Liberty model and SPEF for each
corner, each written in a session of its own and checked to be its own
corner's by `make views-check`), `make power-sources`, `make pin-compare`,
`make pictures`, `make readme-pictures`, `make survivor-proofs`, `make
vectors`, `make model-check`, `make bench`, `make early`. Each layout target
takes `REVISION=strip` for the second revision. `build/` holds every output
and may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow scripts in
`$FLOW_HOME`, KLayout, Yosys with ABC, Verilator, Python 3, and
ImageMagick for the README pictures. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are in
[tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic,
  memories, clocks, resets, floorplan and the lane hold
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules,
  with `HOLD` in its own section
- [doc/integration.rst](doc/integration.rst): both outlines, pins, clock
  entry, power feed, scan chains, what changes between the revisions and with
  the ECO
- [doc/design_review.rst](doc/design_review.rst): review findings, the lane
  hold's among them, and the runs that cover them
- [runs/README.rst](runs/README.rst): the table of runs and their records
