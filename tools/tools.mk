# SYNTHESIS
# $(SYNTH_RUN) OUT_DIR SDC RTL_FILES.. writes OUT_DIR/chirk_chest.synth.v, its reports and the stages for equivalence.
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# PLACE AND ROUTE
# $(PNR_RUN) SCRIPT runs an OpenROAD script to its end.
PNR := laypnr
# Results repeat exactly only at a fixed thread count. The revisions build side by side in CI, so the base
# takes 8 threads and the strip 6, and make signoff builds them with the same counts.
PNR_THREADS := $(if $(filter strip,$(REVISION)),6,8)
PNR_RUN = $(PNR) -exit -no_init -threads $(PNR_THREADS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)
# The flow scripts take laypnr's own options and commands from this file.
PNR_HOOKS := tools/pnr_hooks.tcl
export FLOW_HOOKS := $(abspath $(PNR_HOOKS))

# SIMULATION
# $(SIM_RUN) --top TOP FILES.. compiles and runs in four states.
SIM := poppy
SIM_RUN = $(SIM) sim
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# EQUIVALENCE
# $(EQUIV_RUN) JOB proves the netlist of a job file against the reference that $(EQUIV_REFERENCE) writes.
# The checker refuses paths through a link and inputs in its own folder, so a job runs in a real folder
# with its inputs in in/.
EQUIV := eqcheck
EQUIV_RUN = $(EQUIV) --config
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)
EQUIV_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(foreach macro,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_REFERENCE = $(SYNTH) ref --top chirk_chest $(addprefix --lib ,$(EQUIV_LIBS))

comma := ,
space := $(eval) $(eval)
EQUIV_WALL_S = 3600

# Registers are free, since synthesis removes those that nothing reads. An x of the RTL (an x constant or
# an index past the end of an array) may take any value, and with two clocks the glitch rule is off.
define EQUIV_JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'chirk_chest'
verilog_design2_top: 'chirk_chest'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'fab_clk']
control_rule: off
hints: ['in/stages']
threads: 4
budget_wall_s: $(EQUIV_WALL_S)
report_json: 'report.json'
log_file: 'equiv.log'
endef
export EQUIV_JOB

# SIMULATION CHECKS
# $(RESET_SIM) [--fault] OUT_DIR FILES.. runs the four-state reset check on the RTL or on one netlist.
# $(SCAN_SIM) [--fault] OUT_DIR NETLIST [CHAIN_REPORT] shifts a pattern through the 16 chains of a stitched netlist.
RESET_SIM := tools/sim_reset.sh
SCAN_SIM := tools/sim_scan.sh

# EQUIVALENCE OF THE LAYOUT
# The layout's netlist has the scan chains, so it is compared in functional mode with the scan outputs taken
# off both designs.
# Placement splits the largest clock gates into clones on the same enable, and the checker gives each clone's
# latch a power-up value of its own, which no single latch of the golden can match. The latch takes its enable
# while the clock is low, so one tick of each clock passes before the ports count. The proof takes about two
# minutes, and a budget of 900 s keeps an undecided run from holding CI for an hour.
EQUIV_LAYOUT_REFERENCE = $(EQUIV_REFERENCE) --remove-port scan_out
define EQUIV_LAYOUT_JOB
$(EQUIV_JOB)
constants: {scan_en: 0, test_mode: 0}
settle_ticks: 1
settle_on: two_clocks
endef
export EQUIV_LAYOUT_JOB
equiv-layout: EQUIV_WALL_S = 900

# EQUIVALENCE WITH THE LAST RELEASE
# The release's netlist against the RTL of the release before it, at the ports. A register that loaded in every
# cycle before may now sit behind a clock gate of the library, which stands for its enable. The scan enable opens
# every gate, so the proof holds it at 0. Both designs start from both resets, held for four ticks to cover the
# reset synchronizers, because a gated register can power up in a state that the golden never reaches.
define EQUIV_RELEASE_JOB
$(EQUIV_JOB)
clock_gates: as_enables
constants: {scan_en: 0}
reset: {core_rst_n: 0, fab_rst_n: 0}
reset_cycles: 4
endef
export EQUIV_RELEASE_JOB

# EQUIVALENCE OF UNITS
# One unit of the RTL against its form in an earlier release, at the unit's ports.
# $(call synth_unit,OUT_DIR,TOP,NAME=VALUE ..,FILES) writes OUT_DIR/net.v and the stages OUT_DIR/stages, and
# $(call equiv_unit_reference,OUT_DIR,TOP,NAME=VALUE ..,FILES) writes OUT_DIR/ref.v. Registers keep their names
# and polarity, and no clock gate is inferred, so that only the gates of the RTL stand for enables.
EQUIV_UNIT_THREADS := 4
SYNTH_UNIT_DONT_USE := 'sg13g2_sdf*' sg13g2_lgcp_1 sg13g2_dfrbp_2 'sg13g2_dlygate4sd*' sg13g2_sighold 'sg13g2_dlh*' \
                       'sg13g2_dll*' 'sg13g2_ebufn_*' 'sg13g2_einvn_*' sg13g2_antennanp
equiv_unit_parameters = $(foreach parameter,$(1),-G $(parameter))
synth_unit = $(SYNTH) --top $(2) $(call equiv_unit_parameters,$(3)) $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --dont-use ,$(SYNTH_UNIT_DONT_USE)) --same-polarity --registers keep --reset reset_n --period 6250 \
  --threads $(EQUIV_UNIT_THREADS) --stages $(1)/stages -o $(1)/net.v $(4)
equiv_unit_reference = $(SYNTH) ref --top $(2) $(call equiv_unit_parameters,$(3)) $(addprefix --lib ,$(EQUIV_LIBS)) \
  -o $(1)/ref.v --findings $(1)/ref.findings $(4)

# $(call equiv_unit_job,TOP,SECONDS) is the job of one unit. Its clock gates stand for enables, the scan enable
# that opens them is held at 0, and both designs start from reset_n held for two ticks. The control rule stays
# on, since a unit has one clock.
define equiv_unit_job
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$(1)'
verilog_design2_top: '$(1)'
liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clock']
clock_gates: as_enables
constants: {scan_en: 0}
reset: {reset_n: 0}
reset_cycles: 2
hints: ['in/stages']
threads: $(EQUIV_UNIT_THREADS)
budget_wall_s: $(2)
report_json: 'report.json'
log_file: 'equiv.log'
endef

# $(EQUIV_FIGURES) JOB_DIR writes JOB_DIR/figures.txt from the job's report and exit status: the register bits of
# the golden and the candidate, and the result, one of equivalent, different, undecided, refused and failed.
EQUIV_FIGURES := python3 tools/equiv_figures.py
