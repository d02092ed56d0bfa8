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

**Release 1.2 is declared on commit `c47f320`.** It builds the lane hold of
release 1.1 from source and recovers 22% of the workload power in
the base and 23% in the strip revision, at the same clock, outline
and pins. Both revisions give SIGNOFF PASS with the release bars, from a clean
checkout. Release 1.1 (commit `3ac4405`) stays buildable, as below.

| Base revision, release 1.2 | Strip revision, release 1.2 |
|---|---|
| ![Routed base revision of release 1.2](doc/pictures/final_base.png) | ![Routed strip revision of release 1.2](doc/pictures/final_strip.png) |

The pictures are the routed layouts of commit `4ce4d91` (`make
readme-pictures`; `make pictures` writes full-size ones into `build/`): the
front-end memories in the west, the register file at its pins on the south
edge, the four lanes' covariance memories in two back-to-back rows and the
TopMetal1 straps. The strip revision is 225.65 um narrower.

## Releases and how to rebuild them

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | `2ef62a7` | both revisions from the 1.0 RTL | `git checkout 2ef62a7`, then `make signoff` |
| 1.1 | `3ac4405` | the 1.0 databases with the lane hold ECO of `eco/hold.patch` | `git checkout 3ac4405`, then `make signoff` (both 1.0 revisions, both ECOs, their equivalence and pin comparisons) |
| 1.2 | `c47f320` | the lane hold in the source, clock gating and a sized clock tree | `make signoff` on this commit or a later one |

A checkout of `2ef62a7` or `3ac4405` rebuilds its databases and GDS as they
were released: one `make signoff` on a clean checkout of `a94e72b`, whose
layout inputs and patch equal those of `3ac4405`, rebuilt all four layouts
with every recorded figure unchanged (run `full_signoff`). On such a
checkout sign-off's `lock` check now fails, since the lock holds the
testbench and test cases of release 1.2, which differ from those releases'
own: `signoff lock` reports 38 changed files on a checkout of `3ac4405`. The
other checks were not run on those checkouts against this lock. Each release's own targets are in its README.

The ECO stage (`flow/hold.tcl`), its patch, its two sign-off configurations,
its make targets and its CI steps left the main line with the fold, since the
function is now in the RTL and the patch no longer applies. They stay in the
history and in both release commits.

## Release 1.2: power recovery

The workload drew 133.5 mW in the base of release 1.1, and a fifth of it went
to registers clocked in every cycle and to oversized clock tree leaves. The
record is [runs/power_recovery.rst](runs/power_recovery.rst).

- Commit `cf26b40` applied `eco/hold.patch` to the tree and changed nothing
  else. The lane hold's ECO stage, patch, configurations, targets and CI
  steps then left the main line. Laid out by the unchanged flow and signed
  off (runs `before_base` and `before_strip`, commit `5dd7613`), the folded
  design is the "before" column below.
- The RTL gates the banks that loaded in every cycle (specification, *Clock
  gating*): 120 new gates over 2,682 registers, among them the memory
  wrappers' request and capture registers and the regressor's copy of the
  tap delays, gated one cycle after the lane's seed write. Registers clocked
  in every cycle fall from 3,663 to 935.
- The clock tree's leaves are sized to their loads, with 16x cells on the
  trunk, hubs and taps and on the trees of the idlest gates where the base's
  utilization window needs the area. Each memory's capture and request gates
  are targets tied to that memory, and the ECO stage trims each memory again
  on the routed wires (specification, *Clock tree*; review findings P1 to
  P3).
- Every pin stands at its release 1.1 position: the pin stage places each
  revision's pins from a table written from its 1.1 layout, and `make
  pin-table-check` holds the final layout to it.

| Power, workload, typical corner (mW) | Base 1.1 ECO | Base before | Base 1.2 | Strip 1.1 ECO | Strip before | Strip 1.2 |
|---|---|---|---|---|---|---|
| Total (goal: base 120.0, strip 123.0) | 133.5 | 133.5 | 103.8 | 136.7 | 134.1 | 105.6 |
| Clock network | 37.5 | 37.5 | 23.8 | - | 36.4 | 23.2 |
| Registers | 58.5 | 58.5 | 42.6 | - | 59.5 | 43.9 |
| Logic | 33.6 | 33.6 | 33.9 | - | 34.3 | 34.9 |
| Memories | 3.9 | 3.9 | 3.5 | - | 3.9 | 3.5 |
| Registers clocked in every cycle | 3,663 | 3,663 | 935 | - | 3,663 | 935 |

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

Release 1.1 figures are from runs `hold_base` (commit `f5b20ab`) and
`hold_strip` (commit `40efceb`), with the release bars of runs
`release_hold_base` and `release_hold_strip` (commit `3ac4405`); records
[runs/hold_eco.rst](runs/hold_eco.rst) and
[runs/release_1.0.rst](runs/release_1.0.rst). Release 1.2 figures are from
runs `r12_base` and `r12_strip` (`make signoff` with `--record`, commit
`4ce4d91`), our own scripts of the same runs, and the release bars of runs
`r12_release_base` and `r12_release_strip` (`make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of commit `c47f320`).

| Target | Specification | Base 1.1 ECO | Strip 1.1 ECO | Base 1.2 | Strip 1.2 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 checks | PASS, 30 checks | PASS, 29 checks | PASS, 30 checks |
| Release bars (`--release`) | PASS | PASS, 31 checks | PASS, 31 checks | PASS, 30 checks, `record` included | PASS, 31 checks, `record` included |
| Power at the workload | base at most 120.0 mW, strip 123.0 mW | 133.5 mW | 136.7 mW | 103.8 mW | 105.6 mW |
| Setup, slow corner, `func` | slack >= 0 | +0.101 ns | +0.113 ns | +0.123 ns | +0.109 ns |
| Hold, every mode and corner | slack >= 0 | +0.028 ns (fast) | +0.062 ns (fast) | +0.034 ns (fast) | +0.048 ns (fast) |
| Core clock insertion delay | at most 3.0 ns | 2.20 to 2.84 ns, mean 2.56 | 2.23 to 2.80 ns, mean 2.55 | 2.303 to 2.929 ns, mean 2.63 | 2.256 to 2.992 ns, mean 2.59 |
| Core clock skew, memories included | at most 0.6 ns | 0.38 ns | 0.33 ns | 0.365 ns | 0.475 ns |
| Memory capture advance, each memory | at least 0.150 ns, no request register ahead | not checked per memory | not checked per memory | 0.155 to 0.176 ns; requests 0.017 ns or more behind | 0.157 to 0.187 ns; requests 0.018 ns or more behind |
| Fabric clock insertion delay | - | 0.40 to 0.69 ns | 0.39 to 0.67 ns | 0.50 to 0.74 ns | 0.52 to 0.72 ns |
| Port registers near the mean arrival | 0.5 ns | 0.084 ns, 0.199 ns | 0.131 ns, 0.195 ns | 0.150 ns core, 0.112 ns fabric | 0.191 ns core, 0.092 ns fabric |
| Static IR drop | at most 2% of the block's 3% | 0.15% VDD, 0.10% VSS | 0.12% VDD, 0.14% VSS | 0.10% VDD, 0.09% VSS | 0.11% VDD, 0.10% VSS |
| DRC, LVS, antennas | clean | clean | clean | 0 of 590 rules, 0 opens and shorts, 0 antenna violations | 0 of 590 rules, 0 opens and shorts, 0 antenna violations |
| Router DRC after the last routing | none | 0 | 0 | 0 | 0 |
| Outline | rectangle, 1.6:1; die at most 6,495,000 um2 | 3,223.58 x 2,014.74 um | 2,997.93 x 2,014.74 um | as 1.1 | as 1.1 |
| Utilization | 59% base (58.5 to 59.5%), at most 65% strip | 59.12% | 63.64% | 59.13% | 62.41% |
| Pins | each at its release 1.1 position | - | 0 moves of 378 kept pins | 415 of 415 at their 1.1 position | 415 of 415 at their 1.1 position; 0 moves of 378 kept pins against the base, east order and spacing kept |
| Updates a symbol | at least 7 (one column) | 7 | 7 | 7 | 7 |
| Cycles an update | at most 181 (one column) | 176 | 176 | 176 | 176 |
| Cells | about 105,000 planned | 1.0 netlist and 95 cells | 1.0 netlist and 94 cells | 124,118 synthesized, 450 clock gates | same netlist |
| Equivalence | proved | `make hold-equiv` EQUIVALENT | `make hold-equiv` EQUIVALENT | rtl: 19,589 of 20,599 registers proved, the rest on random runs; `make equiv-layout` EQUIVALENT | rtl as the base; logic, pins and pin order frozen against the 1.2 base: 0 changes |
| Equivalence with release 1.1 at the ports | proved | - | - | undecided (`make equiv-release`, listed) | same netlist |
| Scan shift, routed netlist | every chain | 16 of 16 | 16 of 16 | 16 of 16 | 16 of 16 |
| Four-state reset | no unknown control output | 20 of 20 | 20 of 20 | 20 of 20 | 20 of 20 |
| Testbench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16; 98.82%, 96.56%; 28 of 30, 19 of 20 | same | 16 of 16; 98.84%, 96.58%; 27 of 30, 18 of 20 | same RTL and bench |

## Closed and open

Closed in release 1.2:

- The lane hold built from source, with the ECO stage gone from the main
  line and both earlier releases rebuildable from their commits.
- The power recovery of both revisions against its goals, with the review's
  findings P1 to P3 and their runs (`doc/design_review.rst`).
- Every pin at its release 1.1 position, held by a committed table and
  `make pin-table-check`; the strip keeps its zero moves on the kept edges
  and the east pins' order and spacing (`make pin-compare`).
- The unit testbenches of the regressor and the scheduler, with every unit
  bench now in CI. The scheduler bench runs the release 1.1 open points:
  `HOLD` captured in the cycle before, of and after a symbol's start, and a
  symbol starting inside the window after a fabric reset in which the core
  can still use an in-flight `HOLD`.

One `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit
`c47f320` (runs `r12_release_base` and `r12_release_strip`, 5,072 s) rebuilt
both layouts byte for byte as in the signed-off runs and gave SIGNOFF PASS
with the release bars for both (30 and 31 checks, the `record` check
holding all 17 figures within 2%), with every figure of the table below
repeated, every own script passing and the pin comparison passing for 413
pins.

Open:

- The equivalence of the 1.2 netlist with the 1.1 RTL at the ports
  (`make equiv-release`) ends undecided: the checker finds no relation for
  the 18 new registers. Its bad case was not run to its end. It is listed in
  `signoff/pending`, and the cover of finding P2 rests on the locked bench,
  the unit benches and sign-off's `rtl` and `equiv` checks of the 1.2 RTL.
- Five mutant survivors of the 1.2 draw are not proved (27 of 30 and 18 of
  20 caught): two change the enable of a new clock gate, one is a stuck bit
  of a lane's `s_floor`, and two are the lost resets of release 1.0
  (`signoff/pending`, `runs/power_recovery.rst`).
- Core clock insertion leaves little margin: 2.992 ns in the strip revision
  against 3.0 ns, since the sized leaves are slower.
- The kit's extra DRC rules were not run (below).
- The IR analysis assumes the chip's TopMetal2 rail plan of the integration
  notes, which the chip has yet to confirm.
- The scheduler bench models the stream, seeding, lane and output units
  from their ports, runs the clocks at exact periods (five phase relations
  for the fabric reset sweep) and does not run a core reset during a `HOLD`
  transfer.

## What sign-off and our scripts leave out

- Sign-off's `rtl` check proves 19,589 of 20,599 registers' next states in the
  1.2 base. The rest, chiefly the product registers of the lanes' columns,
  the reciprocal units and the seeding units, rest on random runs with no
  difference: synthesis builds these multipliers in radix-4 digits, and the
  check does not match them to the RTL's products. The project's own layout
  equivalence run covers them in full in another form: `make equiv-layout`
  on the routed 1.2 base ends EQUIVALENT (commit `4ce4d91`). It proves every output and every
  memory input pin of the routed netlist equal to the RTL's for all inputs,
  from any power-up of the netlist (the RTL taking a matching start), with
  `scan_en` and `test_mode` held at 0. It does not pair registers one to
  one, so a register whose value reaches no output and no memory pin is not
  compared, and glitches and clock-domain behaviour are left out (the glitch
  rule is off with two clocks).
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
- The unit testbenches (`tb/unit`) are not part of sign-off's bench. CI runs
  them (`make unit-benches`).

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

It runs synthesis, then three strands side by side: the model checks, the
unit testbenches with their planted faults, and the testbench with coverage
and mutants through the sign-off command; the base revision through
placement (early sign-off, floorplan and scan targets), the clock tree,
global and detailed routing and the timing ECO, with the routed-layout checks
(router DRC, antennas and slack against signoff/pending, the clock tree
report, the sign-off command's layout checks on the routed DEF, the floorplan
targets, the timing views' check, the release 1.1 pin table), the reset and
scan simulations of the routed netlist and its equivalence with the RTL; and
the strip revision through placement (early sign-off, floorplan targets, the
pin comparison on the placed layouts) and detailed routing, with its route,
clock, floorplan and pin table checks and the pin comparison of the routed
layouts. The bad-input runners of the project's own checks run too. On a clean clone of commit `c47f320` with an empty `HOME`, beside a
release sign-off, it passed 37 checks of 37 in 1,181 s (run `ci12b`), inside
its aim of 30 minutes. The first run on commit `4ce4d91` (run `ci12`) failed
`pin-table-bad` on a quoting fault of its script, mended in `e289244`.

`make signoff` rebuilds both revisions from a clean checkout, runs the whole
sign-off of both in both modes with `--record`, then the project's own
scripts on each routed layout (router DRC and slack, scan shift, four-state
reset simulation, floorplan and utilization, clock insertion and skew) and
the pin table of each revision, the power breakdown of each run and the pin
comparison of the pair. It runs outside CI. Flat timing across a
hierarchy does not apply, since the block is one level. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `make
synth`, `make place`, `make route`, `make final`, `make gds`, `make views`
(LEF, netlist, the SDC of each mode, and a Liberty model and SPEF for each
corner, each written in a session of its own and checked to be its own
corner's by `make views-check`), `make power-sources`, `make pin-compare`, `make pin-table-check`, `make
power-breakdown` (`SIGNOFF_RUN=` a sign-off run), `make clock-activity`,
`make unit-benches`, `make equiv-release`,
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
  memories, clocks, clock gating, the clock tree, resets, floorplan and the
  lane hold
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules,
  with `HOLD` in its own section
- [doc/integration.rst](doc/integration.rst): both outlines, pins, clock
  entry, power feed, scan chains, what changes between the revisions and in
  each release
- [doc/design_review.rst](doc/design_review.rst): review findings, those of
  the lane hold and of the power recovery among them, and the runs that cover
  them
- [runs/README.rst](runs/README.rst): the table of runs and their records
