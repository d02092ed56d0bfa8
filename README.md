# Chirk-CHEST

Chirk-CHEST is the decision-directed channel tracker of an 802.11p V2X
baseband. It tracks the channel of two 10 MHz channels, each on two antennas,
with four recursive least-squares lanes of eight taps, and sends the delays
and gains of every stream to the equalizer after each symbol. It is one flat
block, `chirk_chest`, in IHP SG13G2 at 160 MHz, with 14 SRAMs and about
124,000 cells.

![Routed base revision](doc/pictures/final.png)

The picture is the routed base revision of commit `173d962` (run
`base_whole3` in [runs/](runs/README.rst)): the front-end memories in the
west, the four lanes' covariance memories in two back-to-back rows, the
TopMetal1 straps, and the east 7% free of macros.

**Status: not signed off.** The whole sign-off of the routed base revision
in both modes ends OPEN: DRC, LVS, routing, antennas, IR, hold, the clock
tree, electrical rules, equivalence and the testbench pass, and every miss
is listed in [signoff/pending](signoff/pending). One setup endpoint misses
(the fabric reset input, -0.156 ns), and the two throughput goals stand open
with one column a lane. The RTL is frozen (see below).

## Targets and results

Figures are from the sign-off run `base_whole3` of commit `173d962` unless
the row says otherwise.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | OPEN: 28 checks pass (record included), slack and goals open | `173d962`, `base_whole3` and `make signoff` |
| Setup, slow corner, `func` | slack >= 0 | -0.156 ns at `fab_rst_n` alone (1 of 42,119 endpoints, listed); +0.358 ns typical, +0.657 ns fast | `173d962`, `base_whole3` |
| Setup, `shift` | slack >= 0 | +4.65 ns | `173d962`, `base_whole3` |
| Hold, every mode and corner | slack >= 0 | +0.054 ns (fast corner) | `173d962`, `base_whole3` |
| Core clock insertion delay | at most 3.0 ns | 2.14 to 2.76 ns (own report, extracted) | `173d962`, `make signoff` |
| Core clock skew, memories included | at most 0.6 ns | 0.37 ns (own report); memories 0.145 ns ahead, against 0.15 to 0.2 planned | `173d962`, `make signoff` |
| Port registers near the mean arrival | 0.5 ns | 0.18 ns | `173d962`, `base_whole3` |
| Static IR drop | at most 2% of the block's 3% | 0.19% VDD, 0.13% VSS | `173d962`, `base_whole3` |
| DRC, LVS, antennas | clean | 0 markers of 590 rules, 0 opens and shorts, 0 antenna nets | `173d962`, `base_whole3` |
| Router DRC, overflow | none | 0 violations, no overflow | `173d962`, `make route-check` |
| Routing layers | Metal1 to Metal5 | no net above Metal5 | `173d962`, `base_whole3` |
| Utilization, base revision | 59% | 58.7% routed | `173d962`, `base_whole3` |
| Region utilization | within 5 points of the block | 57.8 to 60.1% | `173d962`, `make signoff` |
| Outline | rectangle, 1.6:1 | 3,229.6 x 2,018.5 um; 59% would give 3,223.6 x 2,014.7 um | `173d962`, `base_whole3` |
| Updates a symbol | 12 | 7 (open: one column) | `7a32aed`, bench `workload` |
| Cycles an update | <= 104 | 176 (open: one column, bound 181) | `7a32aed`, bench `workload` |
| Cells | about 105,000 planned | 124,163 synthesized, 149,621 placed | `b1a70e5`, `synth_columns1`; `173d962`, `base_whole3` |
| Equivalence of the routed netlist | proved | equivalent | `173d962`, `make equiv-layout` |
| Scan shift, routed netlist | every chain | 16 of 16 chains; fails with chain 7 cut | `173d962`, `make scan-sim-final` |
| Testbench, coverage, mutants | pass, 90% lines and branches | 12 of 12 runs; 98.8% lines, 96.5% branches; mutants 28 of 30 and 19 of 20 | `173d962`, `base_whole3` |

The throughput goals assume two columns a lane. Two columns synthesize to
192,000 cells, above what the sign-off machine fits, so `COLUMNS` is 1, which
the specification accepts, and the two goals are listed in
[signoff/pending](signoff/pending).

## RTL freeze

The RTL is frozen as it stands in `rtl/` at commit `b1a70e5`, unchanged
since. From here an RTL change needs a reason from a report, a review or a
failing test. The routed cell area is 2.580 mm2 with 1.154 mm2 of memories.
At 59% utilization and 1.6:1 that gives a core of 3,192.5 x 1,984.5 um and a
die of 3,223.6 x 2,014.7 um. The base revision keeps its trial outline of
3,229.6 x 2,018.5 um (58.7%), which differs from it by under 0.2% in each
direction.

## Using the repository

The test command, which CI runs:

    make ci

It runs the model checks, the testbench with coverage and mutants through
the sign-off command, synthesis and the layout through placement with the
early sign-off and the floorplan checks, then the clock tree, global and
detailed routing and the ECO stage at full size, the routed-layout checks
(router DRC, antennas and slack against signoff/pending, the clock tree
report, the sign-off command's layout checks on the routed DEF, the
floorplan targets), the reset and scan simulations of the routed netlist,
its equivalence with the RTL, and the bad-input runners of the project's own
checks. It takes about 45 minutes.

`make signoff` rebuilds the level to GDS and runs the whole sign-off in both
modes, then the project's own scripts on the routed layout (router DRC and
slack, scan shift, four-state reset simulation, floorplan and utilization,
clock insertion and skew). It runs outside CI. Flat timing across a
hierarchy does not apply, since the block is one level. Other targets:
`make synth`, `make place`, `make route`, `make final`, `make gds`,
`make views` (LEF, a Liberty model and SPEF for each corner, netlist and
SDC), `make power-sources`, `make pin-compare`, `make pictures`, `make vectors`,
`make model-check`, `make bench`, `make early`. `build/` holds every output
and may be a link to a cache folder.

The project needs the installed `signoff` command, which is its sign-off,
the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD with its flow scripts in
`$FLOW_HOME`, KLayout, Verilator and Python 3. The
synthesis, layout, simulation and equivalence tools, their versions and the
step each runs are in [tools/README.rst](tools/README.rst).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its arithmetic,
  memories, clocks and resets
- [doc/interface.rst](doc/interface.rst): ports, registers and ordering rules
- [doc/integration.rst](doc/integration.rst): clock entry, pins, power feed
  and the strip
- [doc/design_review.rst](doc/design_review.rst): review findings and the
  runs that cover them
- [runs/README.rst](runs/README.rst): the table of runs and their records
