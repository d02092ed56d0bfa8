# Chirk-CHEST

Chirk-CHEST is the decision-directed channel tracker of an 802.11p V2X
baseband. It tracks the channel of two 10 MHz channels, each on two antennas,
with four recursive least-squares lanes of eight taps, and sends the delays
and gains of every stream to the equalizer after each symbol. It is one flat
block, `chirk_chest`, in IHP SG13G2 at 160 MHz, with 14 SRAMs and about
130,000 synthesized cells. It comes in two revisions with the same netlist:
the base, and the strip revision, which gives the east 7% of the width to the
east neighbour with every west, north and south pin in place.

Release 1.4 makes the update's arithmetic exact for every legal input. Two
inputs wrapped registers of the lanes: the sum `A = H X` at 42 bits with one
column, and `PI` at 20 bits at the top exponent. `PI` is now 21 bits, the
gain 25 and `A` 44, on the same outline, memories and pins, and `REVISION`
reads 0x00000200, base-layer revision 2. **Release 1.4 is declared on
commit `1b8336d`**, its fifth layout. The two memories of each pair stand
2.0 um apart, since abutted they break the kit's rules NW.b and M2.b along
their shared edges, which sign-off's DRC does not see (it takes the kit's
memories as black boxes). `make memory-edges` runs the kit's decks there.
Every hold repair keeps its margin and pads no end beyond it. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit ended SIGNOFF PASS
on both revisions (runs `rel20_base` and `rel20_strip`). The strip holds
64.95% of its core, within the specification's "about 65%". The wider
product banks cost 3.4% of cell area, so the base holds 60.26% against the
specification's 59% (listed in `signoff/pending`), and **the base revision
is not signed off on its utilization**. Power is within release 1.3's goals
in both revisions (103.53 and 103.83 mW against 104.8 and 106.6 mW), and
both meet the 2.90 ns insertion goal (2.852 and 2.848 ns). The fourth
release 1.4 layout (commit `57d86ff`), the third (commit `9e0a0c1`), the
second (commit `b9fd0ba`) and release 1.3 (commit `4676b48`) stay
buildable, as below; the third and earlier have their memory pairs
abutted.

| Base revision, release 1.4 | Strip revision, release 1.4 |
|---|---|
| ![Routed base revision of release 1.4 with its spare islands](doc/pictures/final_base.png) | ![Routed strip revision of release 1.4 with its spare islands](doc/pictures/final_strip.png) |

The pictures are the routed layouts of commit `1b8336d` (`make
readme-pictures`; `make pictures` writes full-size ones into `build/`), with
a yellow box around each of the 184 spare islands and the 23 smaller spare
tap gates: the front-end memories in the west, the register file at its pins
on the south edge, the four lanes' covariance memories in two back-to-back
rows and the TopMetal1 straps. The strip revision is 225.65 um narrower and
holds the same spares on its own region boxes.

## Releases and how to rebuild them

| Release | Commit | What it is | Rebuild |
|---|---|---|---|
| 1.0 | `2ef62a7` | both revisions from the 1.0 RTL | `git checkout 2ef62a7`, then `make signoff` |
| 1.1 | `3ac4405` | the 1.0 databases with the lane hold ECO of `eco/hold.patch` | `git checkout 3ac4405`, then `make signoff` (both 1.0 revisions, both ECOs, their equivalence and pin comparisons) |
| 1.2 | `c47f320` | the lane hold in the source, clock gating and a sized clock tree | `git checkout c47f320`, then `make signoff` |
| 1.3 | `4676b48` | spare islands, `REVISION`, gate clones, the strip placed from the base's | `git checkout 4676b48`, then `make signoff` |
| 1.4 | `1b8336d` | `PI` in 21 bits, the gain in 25 and `A` in 44; base-layer revision 2; gate clones of each revision's own placement; memory pairs 2.0 um apart; hold repair kept to its margins | `git checkout 1b8336d`, then `make signoff` |

A checkout of `2ef62a7` or `3ac4405` rebuilds its databases and GDS as they
were released: one `make signoff` on a clean checkout of `a94e72b`, whose
layout inputs and patch equal those of `3ac4405`, rebuilt all four layouts
with every recorded figure unchanged (run `full_signoff`). The shared lock
now holds only the limits, so `signoff lock` passes again on checkouts of
`2ef62a7`, `3ac4405` and `c47f320` (tried on all three). The other checks
were not run again on those checkouts. Each release's own targets are in its
README.

Release 1.4 was first declared on commit `b9fd0ba`, whose layouts (runs
`rel17_base` and `rel17_strip`) the strip revision's clone groups, the ECO
stage's clock trim and the hold repair ahead of it have since changed;
`git checkout b9fd0ba`, then `make signoff`, rebuilds them with that
commit's ECO stage. It was declared again on commit `9e0a0c1` (runs
`rel18_base` and `rel18_strip`). The layouts of both, like those of every
earlier release, stand the memories of each pair back to back and break
NW.b and M2.b there (`runs/memory_edges.rst`). It was declared a third time
on commit `57d86ff` (runs `rel19_base` and `rel19_strip`), whose hold repair
padded ends beyond its margins and left the strip revision at 65.14% of its
core (`runs/hold_padding.rst`).

The ECO stage (`flow/hold.tcl`), its patch, its two sign-off configurations,
its make targets and its CI steps left the main line with the fold of
release 1.2. They stay in the history and in both earlier release commits.

## Release 1.4: exact update arithmetic

The records are [runs/update_widths.rst](runs/update_widths.rst), for
the base-layer revision and the second layouts [runs/base_layers_2.rst](runs/base_layers_2.rst),
for the gate clones of each revision and the third layouts
[runs/strip_clones.rst](runs/strip_clones.rst), for the memory pairs'
gap and the fourth layouts [runs/memory_edges.rst](runs/memory_edges.rst),
and for the hold repair and the fifth layouts
[runs/hold_padding.rst](runs/hold_padding.rst).

- With one column the lane summed the eight products of `A = H X` in one
  42-bit accumulator, which wrapped with taps and regressors near full scale
  (testbench case `tap_sum`). At `EXP` = 127 with a mantissa of 2^14 or more,
  which the reset `DIAG` reaches after 20 symbols of zero regressors at
  `LAMBDA` 0x4000, `PI` needed 21 bits and wrapped at 20 (case `pi_range`).
  The RTL of release 1.3 sends tap gains that differ from the specification
  in both cases.
- The column's accumulators and the lane's column sums are 44 bits, `PI` is
  21 bits from the column to the lane's `PI` file and back, and the gain
  `KF` is 25 bits, so the product banks form 25 x 21 products. `x^H pi`
  stays 40 bits, since it stays below 2^39 (specification, *The update*,
  steps 2 to 7).
- Both cases are in the testbench, the lane unit testbench (both `COLUMNS`
  values) and the model checks, each seen to fail on the RTL of release 1.3
  and, in the model checks, on planted copies of the model that wrap at the
  old widths. The model raises on a `PI`, `KF` or `x^H pi` wider than its
  register.
- `REVISION` at 0x034 reads 0x00000200: base-layer revision 2, metal
  revision 0, since every base layer of release 1.4 is new (interface
  notes, *Revision*). Synthesis gives another netlist of the same function
  for the raised constant, and the flow routes either one's core clock
  within 0.03 ns of the other's.
- The tree stage also splits every gate whose registers span more than
  600 um, whatever its rate: the builder's tree below such a gate wandered,
  and the latest gate sets the balance level of every register of its
  clock. Each revision cuts its clones from its own placement (71 in the
  base, 62 in the strip), since the strip's placement had spread 12 of the
  base's groups over more than 900 um. `make clock-spans` fails any gate or
  clone beyond that reach; it fails the strip of the second layout (21
  gates and clones, up to 1,772 um) and passes both new layouts. Delay
  lines that feed one gate alone run below the gate, and the buffers of
  gate groups and taps and the builder's inner cells take the smallest size
  that keeps slew and level.
- The ECO stage's clock trim takes back only the raises that make the
  latest sink later, raises only the branches within 0.02 ns of the latest
  sink, moves a late tap up its delay line and a gate or spare gate that
  sets the insertion past its split buffer. Its setup repair changes only
  a few cells of the failing paths.
- Hold repair ahead of the ECO keeps 0.1 ns at the memories' inputs and
  0.05 ns elsewhere, and the ECO keeps 0.1 ns at every end of its
  extraction. No hold repair pads an end beyond its margin: the padding
  for coupling, which sign-off does not time, had put 1,552 (base) and
  1,135 (strip) hold buffers into the ECO's first round for 74 and 10 ends
  under the margin. Each ECO round routes and extracts the trimmed tree
  before its repair, since the estimate of a moved clock pin had put
  spare flops 0.8 ns late and their scan inputs were padded for it
  ([runs/hold_padding.rst](runs/hold_padding.rst)).
- The two memories of each pair stand 2.0 um apart. Abutted, as up to the
  third layout, the kit's memory layouts broke M2.b on all seven shared
  edges and NW.b on the four of the two-port pairs (6,720 and 16 markers
  in the base), which sign-off's DRC does not see, since it takes the kit's
  memories as black boxes. It sees the two NWells of a pair as different
  nets, so it wants the 1.8 um of NW.b1 between them, and it failed a gap
  of 1.0 um on that rule. `make memory-edges` runs the kit's main deck and
  extra rules on a ring around every memory of the routed GDS; it fails
  the third layout and passes both new ones, and CI and `make signoff` run
  it. The grid's halo on each memory's pin edge gives back the 1.0 um that
  the memory moved, so the rails end where they did in release 1.3, but
  for two segments over the single-port stacks whose rows the placement
  halo now cuts, and the grid stage stops on any via it can't place
  ([runs/memory_edges.rst](runs/memory_edges.rst)).
- The ECO stage's clock trim also moves a late tap that clocks memory
  request registers, while they still trail their memories, and a tap's
  spare gate past a delay buffer. A gate moves past a split buffer only
  where a buffer of the tree's own sizes drives the net that it joins,
  since two gates moved onto a delay buffer's net had made the registers
  below the split the latest sinks.
- No ECO or metal change of release 1.3 or of the earlier release 1.4
  layouts (commit `2e032ac`, which read `REVISION` 0x00000100, and commits
  `b9fd0ba`, `9e0a0c1` and `57d86ff`) exists, so none is kept aside: the
  flow's own ECO stage builds the layouts, and that of each earlier commit
  runs at that commit.

## Release 1.3: spare cells and a metal revision

After tape-out the base layers are the costly masks, so a late change of
function must be possible with new metal masks alone. The record is
[runs/spare_cells.rst](runs/spare_cells.rst).

- Spare islands (specification, *Spare cells*): 186 islands of 16 cells (two
  scan flops with reset, a clock gate, nine two- and three-input gates, a
  4x buffer and three tie cells, 293.9 um2), derived from the lane hold
  change, on a 150 um checkerboard, so that no standard cell lies more than
  150 um from one. The register file holds 6 `fab_clk` and 3 `core_clk`
  islands, more than the lane hold's register-file share. With the 23 spare
  tap gates they take 57,498 um2, 0.91 points of the base's core.
- A spare stage after global placement creates the islands by query, fixed
  in place, with each island gate on its clock's port net, so the stitch
  puts all 372 spare flops into chains of their own clocks. It writes the
  spare list, which the strip revision creates exactly on its own region
  boxes. The tree stage hangs each tap's island gates behind one spare gate
  with its enable tied low; only those 23 clock pins switch in `func`.
  `make views` hands off the spare list of each routed revision.
- `REVISION` at 0x034 reads 0x00000100 in release 1.3: base-layer revision 1, metal
  revision 0. Each metal bit is a tie-low and a tie-high cell side by side
  in the register file, which synthesis and repair keep, so a metal change
  sets a bit with one via and one wire (interface notes, *Revision*).
- Clock insertion: the operand and product gates of the four lane columns
  are split by placement into 40 clones of at most 32 registers, the strip
  taking the base's groups, and the ECO stage moves late gates up their
  delay lines and takes balance delays out of late spare taps. The tree
  stage splits a large load in both directions, and targets share a line
  of delay buffers only within 100 um, since long stages of both had made
  the latest branches (commit `78620d7`).
- The strip's global placement starts every cell from its place in the
  base's, mapped region box by region box with the memories' edges as
  fixed points. Placed from scratch, the strip had put a clone's registers
  up to 1.8 mm apart and laid 7% more wire than the base on a 7% smaller
  outline (commit `81465b5`, `runs/spare_cells.rst`).
- The flow's extraction takes the via resistance of the kit's LEF (20 ohm
  a cut on Via1 to Via4). Until commit `ad6202d` it took the platform's
  wire estimates' 0.002 ohm, so the ECO stage and the clock report saw
  routed nets and clock trees as faster than sign-off does, in release 1.2
  too (`runs/spare_cells.rst`, *Via resistance in the flow's extraction*).
- Every memory stands where release 1.2 put it, from a committed table of
  each revision (`make memory-table-check`), because the supply straps are
  cut around the memories and a memory moved by one site moves a supply pin.
  The regions are sized from the synthesized cell areas as before.
- Our own spare report (`make spare-report`, in CI and `make signoff`) holds
  each routed revision to its spare list, coverage, the register file's
  share, chains, ties and clock arrivals, and is seen to fail on ten bad
  copies and a stale listed clock miss (`make spare-report-bad`).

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

Release 1.4 figures are from the release runs `rel20_base` and
`rel20_strip` (`make signoff SIGNOFF_FLAGS=--release` on a clean clone of
commit `1b8336d`), with the project's own scripts of those runs and `make
equiv-layout` on that clone, and from the record runs `rec20_base` and
`rec20_strip` (`signoff run --record` on power, timing, placement,
routing, size and the bench, on the same layouts). Release 1.3 figures are from runs `r13d_base` and `r14_strip` and the
release bars of runs `rel14_base` and `rel14_strip` (commit `4676b48`);
earlier releases' figures are in their READMEs.

| Target | Specification | Base 1.3 | Strip 1.3 | Base 1.4 | Strip 1.4 |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 29 checks | PASS, 30 checks | PASS, 30 checks; not signed off on utilization (listed) | PASS, 31 checks, `frozen` 0 changes |
| Release bars (`--release`) | PASS | PASS, 29 checks, `record` 17 of 17 (run `rel14_base`) | PASS, 30 checks, `record` 17 of 17 (run `rel14_strip`) | PASS, 30 checks, `record` 17 of 17 (run `rel20_base`) | PASS, 31 checks, `record` 17 of 17 (run `rel20_strip`) |
| Power at the workload | at most 120.0 / 123.0 mW (1.2); goals 104.8 / 106.6 mW (1.3 and 1.4) | 104.06 mW | 104.95 mW | 103.53 mW (goal met) | 103.83 mW (goal met) |
| Spares' power (unit `spares`) | counted in the above | 0.128 mW | 0.144 mW | 0.131 mW | 0.132 mW |
| Setup, slow corner, `func` | slack >= 0 | +0.115 ns | +0.108 ns | +0.136 ns | +0.099 ns |
| Hold, every mode and corner | slack >= 0 | +0.099 ns (fast) | +0.090 ns (fast) | +0.071 ns (fast) | +0.077 ns (fast) |
| Core clock insertion delay | at most 3.0 ns; release 1.3 goal 2.90 ns | 2.310 to 2.922 ns, mean 2.64 (goal missed) | 2.259 to 2.986 ns, mean 2.65 (goal missed) | 2.336 to 2.852 ns, mean 2.63 (goal met) | 2.312 to 2.848 ns, mean 2.60 (goal met) |
| Core clock skew, memories and spare flops included | at most 0.6 ns | 0.351 ns | 0.466 ns | 0.257 ns | 0.279 ns |
| Clock gates and clones within the tree stage's reach | - | - | - | 479 judged, widest 594 um of 600 | 470 judged, widest 583 um of 600 |
| Memory capture advance, each memory | at least 0.150 ns, no request register ahead | 0.156 to 0.192 ns, requests 0.032 ns behind or more | 0.153 to 0.195 ns, requests 0.026 ns behind or more | 0.153 to 0.185 ns, requests 0.005 ns behind or more | 0.162 to 0.195 ns, requests 0.022 ns behind or more |
| Fabric clock insertion delay | - | 0.57 to 0.95 ns | 0.59 to 0.92 ns | 0.64 to 0.90 ns | 0.59 to 0.91 ns |
| Spare islands, largest distance to a cell | every cell within 150 um | 186 islands, 134.2 um | same islands, 141.7 um | 184 islands, 134.2 um | same islands, 141.8 um |
| Register file spares | at least 9 `fab_clk` and 4 `core_clk` flops | 12 and 6 flops (6 and 3 islands) | same | 10 and 4 flops (5 and 2 islands) | same |
| Static IR drop | at most 2% of the block's 3% | 0.10% VDD, 0.11% VSS | 0.14% VDD, 0.11% VSS | 0.12% VDD, 0.08% VSS | 0.10% VDD, 0.10% VSS |
| DRC, LVS, antennas | clean | clean | clean | clean | clean |
| Memory edges (`make memory-edges`), the kit's main deck and extra rules | clean | not run; pairs abut | not run; pairs abut | clean, 0 markers, 14 memories | clean, 0 markers, 14 memories |
| Outline | rectangle, 1.6:1; die at most 6,495,000 um2 | 3,223.58 x 2,014.74 um | 2,997.93 x 2,014.74 um | as 1.3 | as 1.3 |
| Utilization | base 59%, strip about 65% | 59.28% | 63.87% | 60.26% (59% missed, listed) | 64.95% |
| Pins | each at its release 1.1 position | 415 of 415, supply shapes included | 415 of 415; 0 moves of 378 kept pins against the base, east order and spacing kept (413 compared) | 415 of 415, supply shapes included | 415 of 415; 0 moves of 378 kept pins against the base, east order and spacing kept (413 compared) |
| Cells | about 105,000 planned | 124,796 synthesized; 40 clones and 3,065 spare cells in the layout | same netlist and spares | 131,177 synthesized; 71 clones and 3,033 spare cells | same netlist and spares; 62 clones of its own placement |
| Equivalence | proved | rtl check PASS (1,007 of 65,562 points on random runs); `make equiv-layout` EQUIVALENT, spare cells in | frozen against the base, 0 changes | rtl check PASS (1,045 of 66,234 points on random runs); `make equiv-layout` EQUIVALENT, spare cells in | frozen against the base, 0 changes; rtl check PASS (same points); `make equiv-layout` EQUIVALENT |
| Equivalence with release 1.1 at the ports | proved | every changed unit shown equal at its ports, the block-level proof undecided (listed) | same netlist | differs on purpose where 1.1 wrapped; release 1.2's proofs stand (listed) | same netlist |
| Scan shift, routed netlist | every chain | 16 of 16, spare flops included | 16 of 16 | 16 of 16, spare flops included | 16 of 16 |
| Four-state reset | no unknown control output | 20 of 20 | 20 of 20 | 20 of 20 | 20 of 20 |
| Testbench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | 16 of 16; 98.99%, 96.76%; 28 of 30, 18 of 20 | same RTL and bench | 16 of 16, `tap_sum` and `pi_range` included; 99.71%, 98.56%; 28 of 30, 18 of 20, the four survivors those proved before | same RTL and bench |

## Closed and open

Closed in release 1.4:

- The two overflows of the update arithmetic are mended, and the
  specification gives the width of `PI`, `A`, `x^H pi` and the gain with
  the bound that sets it. A `DIAG` exponent of 127 with a mantissa of 2^14
  or more, which the bench now reaches from the reset `DIAG`, is computed
  exactly.
- `REVISION` reads 0x00000200, base-layer revision 2, so software tells a
  release 1.4 die from a release 1.3 die. The testbench and the register
  file's unit testbench expect it, and both failed on the RTL that read
  0x00000100.
- The routed clock no longer swings with a netlist of the same function:
  the tree stage splits gates by the reach of their registers, and the two
  netlists' balance levels come within 0.042 ns of each other (runs
  `clones_rev2` and `clones_rev1`, [runs/base_layers_2.rst](runs/base_layers_2.rst)).
- Each revision cuts its gate clones from its own placement, so the reach
  holds in the strip too: `make clock-spans` fails the strip of the second
  layout (21 gates and clones over 600 um, up to 1,772 um) and passes the
  third, fourth and fifth layouts, and CI runs it
  ([runs/strip_clones.rst](runs/strip_clones.rst)).
- The memory pairs stand 2.0 um apart, and no longer break NW.b and M2.b
  along their shared edges: `make memory-edges` fails the third layout
  (6,720 M2.b and 16 NW.b markers in the base) and passes both revisions
  of the fourth and the fifth, and sign-off's DRC, which wants NW.b1 between the
  NWells of two black boxes, passes them too. No via of the grid fails,
  and the grid stage stops on any via that it can't place
  ([runs/memory_edges.rst](runs/memory_edges.rst)).
- Both revisions meet the 2.90 ns insertion goal: 2.852 ns in the base and
  2.848 ns in the strip revision, with skews of 0.257 and 0.279 ns.
- Release 1.3's power goals stand again, 104.8 and 106.6 mW, and both
  revisions meet them: 103.53 and 103.83 mW (runs `rel20_base` and
  `rel20_strip`), from delay lines moved below their gates, smaller gate,
  tap and inner tree cells and hold repair kept to its margins.
- The utilization windows of the specification stand again in the
  floorplan check and the tree stage's guard (base 58.5 to 59.5%, strip at
  most 65%). The strip revision holds 64.95% of its core and meets its
  window. Hold repair no longer pads ends that meet its margin, which had
  left the fourth layout's strip at 65.14%. With the strip's row taken out
  of `signoff/pending` the floorplan check fails that layout and passes the
  fifth (run `fourth_check`). The base's miss is listed.
- Both revisions are laid out again from the new netlist with every pin at
  its release 1.1 position and every memory 1.0 um further out from its
  pair's shared edge than release 1.2 put it.
- The specification states one SRAM read margin, 0.21 ns at the slow
  corner with ideal clocks, and the memory wrappers repeat it.
- The specification and the interface notes state the behaviour at the
  ports that they had left open or stated falsely: a symbol that waits for
  its samples, the sample rate, when a sample packet may start,
  configuration capture at seeding, the tap words' latency (62 cycles),
  the output unit's six words, unnamed register bits, `CLEAR`, status after
  a fabric reset and the clock gates' minimum of four registers. The
  integration notes give the block's current a rail.

What release 1.3 closed is in its README (commit `4676b48`).

Runs `rel20_base` and `rel20_strip` (`make signoff SIGNOFF_FLAGS=--release`
on a clean clone of commit `1b8336d`) rebuilt both layouts and ended
SIGNOFF PASS under the release bars: base 30 checks, strip 31 with `frozen`
0 changes, each with `record` 17 of 17. Setup is +0.136 and +0.099 ns, hold
+0.071 and +0.077 ns, IR 0.12% and 0.10% (VDD), and DRC, LVS and antennas
are clean in both. The project's own scripts passed on both: route check,
scan shift (16 chains, spare flops included), four-state reset, floorplan
and utilization (the base's miss shown as listed), clock spans, pin and
memory tables, memory edges, spare report, power breakdown and clock
report. The pin comparison of the pair passed, 413 pins. `make
equiv-layout` ended EQUIVALENT on both routed revisions of that clone. The
record runs `rec20_base` and `rec20_strip` renewed `runs/signoff.csv` on
the same layouts.

Open:

- The base holds 60.26% of its core against the specification's 59%
  (`utilization_base` in `signoff/pending`), so the base revision is not
  signed off on its utilization. The outline and the pins are those of
  release 1.1, and the wider banks add 3.4% of cell area. A larger outline
  would move every north and east pin.
- The strip revision meets its window by 0.05 points. Each layout change
  moves the clock trim, and the repair that follows it, so a later layout
  can land on either side (`runs/hold_padding.rst`).
- In the base, the request registers of channel 1's tap memory trail it by
  0.005 ns on the routed layout, which meets the order but not the ECO
  trim's own aim of 0.02 ns, and the lowest capture advance is 0.153 ns
  against the floor of 0.150 ns.
- `make clock-spans` judges neither the memory wrappers' gates, which the
  tree stage keeps whole (their registers line a memory's edge, up to
  1,198 um apart in the base), nor the spare gates.
- At the tree stage, on the placement's estimate, the strip revision's
  channel 0 reference memory has a capture advance of 0.144 ns, under
  0.150 ns, and two request registers of channel 1 lead their memories by
  0.031 and 0.068 ns (`clock_memories_strip_cts` in `signoff/pending`).
  The ECO stage's memory trim mends all three on the routed layout.
- Each layout change moves the core clock's latest sink by up to
  0.25 ns through the tree and the ECO's clock trim (2.856 to 3.106 ns in
  the base over the attempts of the fourth layout).
- Hold cells remain at the memories' inputs, whose hold time at the fast
  corner is about 0.37 ns, and at scan inputs, since the chains are
  stitched by place before the tree (1,033 and 447 of the base's 1,738).
  Neither was worked on.
- No proof shows that release 1.4 equals release 1.3 wherever 1.3 did not
  wrap; the testbench, the unit vectors and the model checks stand in.
- The lost-reset proofs hold for the functional reset alone. With
  `test_mode` high a reset may end before a clock edge and leave the stale
  bit, and that case was not proved harmless.
- The block-level `make equiv-release` and the equivalence checker's jobs
  of the seeding unit, the regressor and the lane end undecided on release
  1.2 (listed in `signoff/pending`); shadow proofs stand in for the three
  units, and rest on reader lists and neighbour facts read from the RTL.
- The layout proof does not compare the first tick of each clock after
  power-up (below).
- No metal-only change was tried on the layouts.
- The kit's extra DRC rules were not run on the whole die (below). The IR
  analysis assumes the chip's TopMetal2 rail plan of the integration notes.
- The layouts of every earlier release break NW.b and M2.b where their
  memory pairs abut; no earlier release is patched.

## What sign-off and our scripts leave out

- Sign-off's `rtl` check proves all but 1,045 of 66,234 compare points in
  the 1.4 base (run `rel18_base`). The rest, chiefly the products of the
  lanes' columns, the reciprocal units and the seeding units, rest on 20,000
  random cycles with no difference: synthesis builds these multipliers in
  radix-4 digits, and the check does not match them to the RTL's products.
  The project's own layout equivalence run covers them in full in another
  form: `make equiv-layout` ends EQUIVALENT on the routed 1.3 base
  (`runs/equivalence_layout.rst`) and on both routed revisions of release
  1.4, spare cells in (about two minutes each). It proves every output and every
  memory input pin of the routed netlist equal to the RTL's for all inputs,
  after one tick of each clock from any power-up of the netlist (the RTL
  taking a matching start), with `scan_en` and `test_mode` held at 0. The
  tick lets the latch of each clock gate and of its clones take the enable
  before the first edge, as the cell does; the outputs of that first tick
  are not compared. It does not pair registers one to
  one, so a register whose value reaches no output and no memory pin is not
  compared, and glitches and clock-domain behaviour are left out (the glitch
  rule is off with two clocks).
- The kit's extra DRC rules were not run on the whole die (`[decks]
  extra_rules = false`). They run on one core and take hours on a die of
  this size, and a release of over 10,000 cells leaves them out. The 590
  main rules ran. `make memory-edges` runs the main deck and the extra
  rules on a ring of 4 um either side of every memory's boundary.
- Sign-off's DRC takes the kit's memories as black boxes. `make
  memory-edges` holds their shapes against their neighbours' within that
  ring, and counts a marker only within 1.5 um of a boundary and only where
  a lone copy of the memory, cut the same way, does not show it. The
  memories' insides are the kit's and are not checked; a rule that reaches
  further than 2.5 um also sees the cut's edges, and is judged there only
  against the lone copies.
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
- The timer of sign-off passes no clock through a clock gate whose enable is
  constant, whatever its test enable, so both SDCs time the spare gates as
  open (case analysis 1 on their enables). In functional mode that times the
  spare flops and the scan inputs after them on paths that never switch.
  The spare report checks the spare gates' real connections.

## RTL freeze

The RTL was frozen at commit `b1a70e5`. One change followed, at commit
`bde0a91`, for a reason from the slack report: the core's copy of the fabric
reset is taken from a `fab_clk` register instead of the `fab_rst_n` pin
(`runs/base_closure.rst`). Release 1.3 adds the `REVISION` register
(`chest_regs.sv` and the new `chest_metal_bit.sv`). Release 1.4 widens `PI`,
the gain and `A` in `chest_column.sv` and `chest_lane.sv`. The lane hold of release 1.1 changed no 1.0 RTL
file and stood in `eco/hold.patch`; commit `cf26b40` applied that patch to
the tree and changed nothing else. The outline holds the routed cell area of
the freeze (2.580 mm2) and the 1.154 mm2 of memories at 59% and 1.6:1.

## Using the repository

The test command, which CI runs:

    make ci

It runs synthesis, the base placement and the base's tree stage (whose
spare taps the strip takes), then three strands side by side: the model checks, the
unit testbenches with their planted faults, and the testbench with coverage
and mutants through the sign-off command; the base revision through
placement (early sign-off, floorplan and scan targets), the clock tree,
global and detailed routing and the timing ECO, with the routed-layout checks
(router DRC, antennas and slack against signoff/pending, the clock tree
report, the clock spans and their bad copies, the sign-off command's layout checks on the routed DEF, the floorplan
targets, the timing views' check, the release 1.1 pin table, the memory
table and its bad copies, the memory edge check and its bad copies, the
spare report and its bad copies), the reset
and scan simulations of the routed netlist and its equivalence with the RTL;
and the strip revision through placement (early sign-off, floorplan
targets, the pin comparison on the placed layouts) and detailed routing,
with its route, clock, clock spans, floorplan, pin table, memory table, memory edge and spare report
checks and the pin comparison of the routed layouts. The bad-input runners
of the project's own checks run too. CI's clock report judges each tree at
the tree stage, on the placement's estimate, and again on the routed and
extracted wires, as `make signoff` does. On a clean clone of commit
`bdfd7ce` with an empty `HOME`, beside two record runs (run `ci22`), CI
passed 52 of 52 steps in 1,365 s, the memory edge check on both revisions
and its bad copies among them. CI runs are listed in `runs/README.rst`.

`make signoff` rebuilds both revisions from a clean checkout, runs the whole
sign-off of both in both modes with `--record`, then the project's own
scripts on each routed layout (router DRC and slack, scan shift, four-state
reset simulation, floorplan and utilization, clock spans, memory tables and
edges, spares, clock insertion and skew) and
the pin table of each revision, the power breakdown of each run and the pin
comparison of the pair. It runs outside CI. Flat timing across a
hierarchy does not apply, since the block is one level. `make signoff
SIGNOFF_FLAGS=--release` applies the release bars. Other targets: `make
synth`, `make place`, `make route`, `make final`, `make gds`, `make views`
(LEF, netlist, the SDC of each mode, and a Liberty model and SPEF for each
corner, each written in a session of its own and checked to be its own
corner's by `make views-check`), `make power-sources`, `make pin-compare`, `make pin-table-check`, `make
memory-table-check` (and `make memory-table`, which writes a revision's
table from a layout named by `MEMORY_TABLE_DEF`), `make memory-edges` (the
kit's DRC on a ring around every memory; `make memory-edges-bad` runs its
bad copies), `make equiv-layout-bad`,
`make
power-breakdown` (`SIGNOFF_RUN=` a sign-off run), `make clock-activity`,
`make spare-report` (`make views` hands off its spare list), `make
clock-spans` (fails a clock gate or clone whose registers lie further apart
than the tree stage's reach, and prints each gate's span and the tree
cells' loads; `make clock-spans-bad` runs its bad copies), `make
equiv-units` (release 1.2 against release 1.1 unit by unit),
`make unit-benches`, `make equiv-release`,
`make pictures`, `make readme-pictures`, `make survivor-proofs` (and
`make survivor-resets`, `make equiv-units-shadow` and their `-bad`
targets, the shadow proofs of the survivors and of the changed units),
`make vectors`, `make model-check`, `make bench`, `make early`. Each layout target
takes `REVISION=strip` for the second revision. `build/` holds every output
and may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow scripts in
`$FLOW_HOME`, KLayout, Yosys with ABC and sby (the shadow proofs), Verilator, Python 3, and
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
