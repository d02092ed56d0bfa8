# EQUIVALENCE OF UNITS WITH RELEASE 1.1
# Each unit whose RTL changed from release 1.1 to release 1.2 is proved against its 1.1 form at its own ports.
# The 1.1 RTL is taken from git at its release commit, the 1.2 RTL at the release commit of 1.2. Every job runs in
# its own folder under EQUIV_UNITS_DIR, one after another, and summary.txt holds the figures of every job run.
# equiv-units-shadow stands in for the jobs that the equivalence checker leaves undecided (SHADOW PROOFS below).
EQUIV_UNITS_DIR = $(shell mkdir -p $(BUILD)/equiv_units && cd $(BUILD)/equiv_units && pwd -P)
RELEASE_1_2_COMMIT ?= c47f320
UNIT_RELEASE_1_1 = $(EQUIV_UNITS_DIR)/release_1_1
UNIT_RELEASE_1_2 = $(EQUIV_UNITS_DIR)/release_1_2
UNIT_SUMMARY := python3 scripts/equiv/unit_summary.py
EDIT_RTL := python3 scripts/equiv/edit_rtl.py

# UNITS
# The memory wrappers hold their capture register outside the cycle of a read's return, and the regressor copies
# the lanes' delays only after a seed write. Their jobs therefore see the wrapper's read data only in the third
# cycle after a read, and the regressor beside the delay registers of its lanes (scripts/equiv). The lane is
# proved whole, because its sequencer and columns hold outputs that only their valids qualify.
EQUIV_UNITS := sram_1p_256x32 sram_1p_256x64 sram_2p_256x32 rx_buffer seed regressor output lane

unit_top.sram_1p_256x32     := equiv_sram_1p_256x32
unit_rtl.sram_1p_256x32     := chest_clock_gate.sv chest_sram_1p_256x32.sv
unit_harness.sram_1p_256x32 := scripts/equiv/equiv_sram_1p_256x32.sv
unit_seconds.sram_1p_256x32 := 300

unit_top.sram_1p_256x64     := equiv_sram_1p_256x64
unit_rtl.sram_1p_256x64     := chest_clock_gate.sv chest_sram_1p_256x64.sv
unit_harness.sram_1p_256x64 := scripts/equiv/equiv_sram_1p_256x64.sv
unit_seconds.sram_1p_256x64 := 300

unit_top.sram_2p_256x32     := equiv_sram_2p_256x32
unit_rtl.sram_2p_256x32     := chest_clock_gate.sv chest_sram_2p_256x32.sv
unit_harness.sram_2p_256x32 := scripts/equiv/equiv_sram_2p_256x32.sv
unit_seconds.sram_2p_256x32 := 300

unit_top.rx_buffer     := chest_rx_buffer
unit_rtl.rx_buffer     := chest_clock_gate.sv chest_rx_buffer.sv
unit_seconds.rx_buffer := 300

unit_top.seed     := chest_seed
unit_rtl.seed     := chest_clock_gate.sv chest_seed.sv
unit_seconds.seed := 600

unit_top.regressor     := equiv_regressor
unit_rtl.regressor     := chest_clock_gate.sv chest_regressor.sv
unit_harness.regressor := scripts/equiv/equiv_regressor.sv
unit_seconds.regressor := 600

unit_top.output     := chest_output
unit_rtl.output     := chest_clock_gate.sv chest_output.sv
unit_seconds.output := 300

unit_top.lane        := chest_lane
unit_rtl.lane        := chest_clock_gate.sv chest_sram_2p_256x32.sv chest_recip.sv chest_column.sv chest_lane_sequencer.sv chest_lane.sv
unit_parameters.lane := COLUMNS=1
unit_seconds.lane    := 600

# BAD CASES
# Each bad copy of a 1.2 unit has one gate's enable a cycle early or one enable term dropped.
unit_bad_file.sram_1p_256x32 := chest_sram_1p_256x32.sv
unit_bad_old.sram_1p_256x32  := .enable      (read_return),
unit_bad_new.sram_1p_256x32  := .enable      (request_select & ~request_write),

unit_bad_file.sram_1p_256x64 := chest_sram_1p_256x64.sv
unit_bad_old.sram_1p_256x64  := .enable      (read_return),
unit_bad_new.sram_1p_256x64  := .enable      (request_select & ~request_write),

unit_bad_file.sram_2p_256x32 := chest_sram_2p_256x32.sv
unit_bad_old.sram_2p_256x32  := .enable      (read_return),
unit_bad_new.sram_2p_256x32  := .enable      (request_read),

unit_bad_file.rx_buffer := chest_rx_buffer.sv
unit_bad_old.rx_buffer  := .enable      (rx_valid & rx_ready),
unit_bad_new.rx_buffer  := .enable      (rx_valid & config_ready),

unit_bad_file.seed := chest_seed.sv
unit_bad_old.seed  := .enable      (stage1_valid),
unit_bad_new.seed  := .enable      (queue_pop),

unit_bad_file.regressor := chest_regressor.sv
unit_bad_old.regressor  := .enable      (delay_written[lane]),
unit_bad_new.regressor  := .enable      (seed_tap_valid[lane]),

unit_bad_file.output := chest_output.sv
unit_bad_old.output  := .enable      (read_active | token_valid[0] | token_valid[1]),
unit_bad_new.output  := .enable      (read_active | token_valid[0]),

unit_bad_file.lane := chest_lane_sequencer.sv
unit_bad_old.lane  := .enable      (updating | update_begin),
unit_bad_new.lane  := .enable      (updating),

# Bad copies of the lane's column, memory wrapper and delay registers, for the lane's shadow proof alone.
unit_bad_file.lane_column := chest_column.sv
unit_bad_old.lane_column  := .enable      (word_load | word_valid[1] | word_valid[2]),
unit_bad_new.lane_column  := .enable      (word_load | word_valid[1]),

unit_bad_file.lane_memory := chest_sram_2p_256x32.sv
unit_bad_old.lane_memory  := .enable      (read_return),
unit_bad_new.lane_memory  := .enable      (request_read),

unit_bad_file.lane_delay := chest_lane.sv
unit_bad_old.lane_delay  := .enable      (seed_tap_valid),
unit_bad_new.lane_delay  := .enable      (seed_tap_valid | seed_start),

# SOURCES
# The request registers of the 1.1 memory wrappers load only on their request, as for equiv-release. The 1.1
# units gain the inputs that 1.2 added, unread: scan_en of the memory wrappers and the lane sequencer, and the
# regressor's seed_tap_valid.
.PHONY: equiv-units equiv-units-bad equiv-units-sources survivor-units survivor-units-bad

equiv-units-sources: RELEASE_1_1_DIR = $(UNIT_RELEASE_1_1)
equiv-units-sources:
	rm -rf $(UNIT_RELEASE_1_1) $(UNIT_RELEASE_1_2)
	mkdir -p $(UNIT_RELEASE_1_1) $(UNIT_RELEASE_1_2)
	git archive $(RELEASE_1_1_COMMIT) rtl | tar -x -C $(UNIT_RELEASE_1_1)
	git archive $(RELEASE_1_2_COMMIT) rtl | tar -x -C $(UNIT_RELEASE_1_2)
	$(call release_request_edit,chest_sram_1p_256x32.sv,request_address,address,select)
	$(call release_request_edit,chest_sram_1p_256x32.sv,request_data,write_data,select && write)
	$(call release_request_edit,chest_sram_1p_256x64.sv,request_address,address,select)
	$(call release_request_edit,chest_sram_1p_256x64.sv,request_data,write_data,select && write)
	$(call release_request_edit,chest_sram_2p_256x32.sv,request_read_address,read_address,read)
	$(call release_request_edit,chest_sram_2p_256x32.sv,request_write_address,write_address,write)
	$(call release_request_edit,chest_sram_2p_256x32.sv,request_data,write_data,write)
	for file in chest_sram_1p_256x32.sv chest_sram_1p_256x64.sv chest_sram_2p_256x32.sv chest_lane_sequencer.sv; do \
	  $(EDIT_RTL) port $(UNIT_RELEASE_1_1)/rtl/$$file clock 'input  logic        scan_en' || exit 1; \
	done
	$(EDIT_RTL) port $(UNIT_RELEASE_1_1)/rtl/chest_regressor.sv slot_offset 'input  logic [1:0]       seed_tap_valid'

# JOBS
# $(call unit_job,JOB,UNIT,GOLDEN_RTL,CANDIDATE_RTL,EXPECTED) runs one job to its end in EQUIV_UNITS_DIR/JOB and
# writes its exit status, seconds and figures. A job that cannot be built is recorded as failed.
define unit_job
	rm -rf $(EQUIV_UNITS_DIR)/$(1)
	mkdir -p $(EQUIV_UNITS_DIR)/$(1)/in
	echo $(5) > $(EQUIV_UNITS_DIR)/$(1)/expected
	echo $(unit_top.$(2)) > $(EQUIV_UNITS_DIR)/$(1)/unit
	printf '%s\n' "$$EQUIV_UNIT_JOB" > $(EQUIV_UNITS_DIR)/$(1)/job.yaml
	cd $(EQUIV_UNITS_DIR)/$(1) && { \
	  { $(call equiv_unit_reference,in,$(unit_top.$(2)),$(unit_parameters.$(2)),$(addprefix $(3)/,$(unit_rtl.$(2))) $(abspath $(unit_harness.$(2)))) > reference.log 2>&1 \
	    && $(call synth_unit,in,$(unit_top.$(2)),$(unit_parameters.$(2)),$(addprefix $(4)/,$(unit_rtl.$(2))) $(abspath $(unit_harness.$(2)))) > synth.log 2>&1 \
	    && { start=$$(date +%s); $(EQUIV_RUN) job.yaml > run.log 2>&1; echo $$? > exit_status; \
	         echo $$(( $$(date +%s) - start )) > seconds; }; } \
	  || { test -f exit_status || echo build > exit_status; }; }
	$(EQUIV_FIGURES) $(EQUIV_UNITS_DIR)/$(1)
	@echo "$(1): $$(sed -n 's/^result //p' $(EQUIV_UNITS_DIR)/$(1)/figures.txt), $$(cat $(EQUIV_UNITS_DIR)/$(1)/seconds) s"
endef

# $(call unit_bad_copy,JOB) copies the 1.2 RTL and makes the job's edit in it.
define unit_bad_copy
	rm -rf $(EQUIV_UNITS_DIR)/bad_rtl/$(1)
	mkdir -p $(EQUIV_UNITS_DIR)/bad_rtl/$(1)
	cp -r $(UNIT_RELEASE_1_2)/rtl $(EQUIV_UNITS_DIR)/bad_rtl/$(1)/
	$(EDIT_RTL) replace $(EQUIV_UNITS_DIR)/bad_rtl/$(1)/rtl/$(unit_bad_file.$(1)) "$(unit_bad_old.$(1))" "$(unit_bad_new.$(1))"
endef

define unit_rules
.PHONY: equiv-unit-$(1) equiv-unit-$(1)-bad

equiv-unit-$(1): export EQUIV_UNIT_JOB = $$(call equiv_unit_job,$(unit_top.$(1)),$(unit_seconds.$(1)))
equiv-unit-$(1): equiv-units-sources
	$$(call unit_job,$(1),$(1),$$(UNIT_RELEASE_1_1)/rtl,$$(UNIT_RELEASE_1_2)/rtl,equivalent)

equiv-unit-$(1)-bad: export EQUIV_UNIT_JOB = $$(call equiv_unit_job,$(unit_top.$(1)),$(unit_seconds.$(1)))
equiv-unit-$(1)-bad: equiv-units-sources
	$$(call unit_bad_copy,$(1))
	$$(call unit_job,$(1)_bad,$(1),$$(UNIT_RELEASE_1_1)/rtl,$$(EQUIV_UNITS_DIR)/bad_rtl/$(1)/rtl,different)
endef

$(foreach unit,$(EQUIV_UNITS),$(eval $(call unit_rules,$(unit))))

# Jobs run one at a time, since each takes the four threads. Every job runs before the check, so that one miss
# does not hide the figures of the others.
.NOTPARALLEL: equiv-units equiv-units-bad survivor-units survivor-units-bad

equiv-units: $(addprefix equiv-unit-,$(EQUIV_UNITS))
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(EQUIV_UNITS)

equiv-units-bad: $(addsuffix -bad,$(addprefix equiv-unit-,$(EQUIV_UNITS)))
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(addsuffix _bad,$(EQUIV_UNITS))

# MUTANT SURVIVORS OF THE OUTPUT UNIT
# Two survivors of the 1.2 draw change the enable of a new gate in the output unit. Each mutant is compared with
# the 1.2 output unit at its ports, and the bad case, the delay gate never opened, must differ.
SURVIVOR_UNITS := survivor_delay_load survivor_token_gate

unit_top.survivor     := chest_output
unit_rtl.survivor     := chest_clock_gate.sv chest_output.sv
unit_seconds.survivor := 600

unit_bad_file.survivor_delay_load := chest_output.sv
unit_bad_old.survivor_delay_load  := assign delay_load = token_valid[2] & !token_gain[2];
unit_bad_new.survivor_delay_load  := assign delay_load = token_valid[2] & 1'b1;

unit_bad_file.survivor_token_gate := chest_output.sv
unit_bad_old.survivor_token_gate  := .enable      (read_active | token_valid[0] | token_valid[1]),
unit_bad_new.survivor_token_gate  := .enable      (!read_active | token_valid[0] | token_valid[1]),

unit_bad_file.survivor_delay_load_bad := chest_output.sv
unit_bad_old.survivor_delay_load_bad  := assign delay_load = token_valid[2] & !token_gain[2];
unit_bad_new.survivor_delay_load_bad  := assign delay_load = token_valid[2] & 1'b0;

define survivor_rules
.PHONY: $(1)

$(1): export EQUIV_UNIT_JOB = $$(call equiv_unit_job,$(unit_top.survivor),$(unit_seconds.survivor))
$(1): equiv-units-sources
	$$(call unit_bad_copy,$(1))
	$$(call unit_job,$(1),survivor,$$(UNIT_RELEASE_1_2)/rtl,$$(EQUIV_UNITS_DIR)/bad_rtl/$(1)/rtl,$(2))
endef

$(foreach survivor,$(SURVIVOR_UNITS),$(eval $(call survivor_rules,$(survivor),equivalent)))
$(eval $(call survivor_rules,survivor_delay_load_bad,different))

survivor-units: $(SURVIVOR_UNITS)
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(SURVIVOR_UNITS)

survivor-units-bad: survivor_delay_load_bad
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) survivor_delay_load_bad

# SHADOW PROOFS
# Where the equivalence checker ends undecided, an open model checker stands in. A checker module is bound into the
# 1.2 unit and keeps, beside a bank of the unit, the bank as the other design loads it: the 1.1 form for a release
# job, the mutant for a survivor. It asserts that the two agree wherever the unit reads the bank, so the other
# design then acts at the unit's ports as the unit does. The readers of each bank are listed in its checker. Each
# bad case runs the same checker on a wrong design, which must break it.
SHADOW_PROOF := scripts/equiv/shadow_proof.sh
SHADOW_RELEASE_JOBS := shadow_seed shadow_regressor shadow_lane
SHADOW_JOBS := shadow_delay_load shadow_token_gate

shadow_unit.shadow_seed      := chest_seed
shadow_checker.shadow_seed   := scripts/equiv/seed_release_shadow.sv
shadow_bind.shadow_seed      := bind chest_seed seed_release_shadow u_shadow (.*);
shadow_bad.shadow_seed       := seed

shadow_unit.shadow_regressor    := chest_regressor
shadow_checker.shadow_regressor := scripts/equiv/regressor_release_shadow.sv
shadow_bind.shadow_regressor    := bind chest_regressor regressor_release_shadow u_shadow (.*);
shadow_bad.shadow_regressor     := regressor

# The lane has a checker for the sequencer, one for each column and one for each memory wrapper. A column takes
# the 1.1 sequencer's words as its own only where the sequencer's checker shows them equal, and a wrapper takes
# the 1.1 column's read address only with a read. The macros' read data is free (sram_2p_256x32_free.v). The
# same job proves what the regressor's checker assumes of a lane's delays (lane_delay_check.sv).
shadow_unit.shadow_lane       := chest_lane
shadow_sources.shadow_lane    := chest_sram_2p_256x32.sv chest_recip.sv chest_column.sv chest_lane_sequencer.sv
shadow_models.shadow_lane     := scripts/equiv/sram_2p_256x32_free.v
shadow_parameters.shadow_lane := $(unit_parameters.lane)
shadow_checker.shadow_lane    := scripts/equiv/lane_sequencer_release_shadow.sv scripts/equiv/lane_column_release_shadow.sv \
                                 scripts/equiv/sram_2p_release_shadow.sv scripts/equiv/lane_delay_check.sv
shadow_bind.shadow_lane       := bind chest_lane_sequencer lane_sequencer_release_shadow \#(.COLUMNS (COLUMNS)) u_shadow (.*); \
                                 bind chest_column lane_column_release_shadow \#(.COLUMNS (COLUMNS), .COLUMN (COLUMN)) u_shadow (.*); \
                                 bind chest_sram_2p_256x32 sram_2p_release_shadow u_shadow (.*); \
                                 bind chest_lane lane_delay_check u_delay_check (.*);
shadow_bad.shadow_lane        := lane

shadow_unit.shadow_delay_load     := chest_output
shadow_checker.shadow_delay_load  := scripts/mutants/survivor_delay_shadow.sv
shadow_bind.shadow_delay_load     := bind chest_output survivor_delay_shadow u_shadow (.shadow_load (token_valid[2] & 1'b1), .*);
shadow_bind.shadow_delay_load_bad := bind chest_output survivor_delay_shadow u_shadow (.shadow_load (token_valid[2] & token_gain[2]), .*);

shadow_unit.shadow_token_gate     := chest_output
shadow_checker.shadow_token_gate  := scripts/mutants/survivor_token_shadow.sv
shadow_bind.shadow_token_gate     := bind chest_output survivor_token_shadow u_shadow (.shadow_open (!read_active | token_valid[0] | token_valid[1]), .*);
shadow_bind.shadow_token_gate_bad := bind chest_output survivor_token_shadow u_shadow (.shadow_open (token_valid[1]), .*);

# $(call shadow_job,JOB,CHECKED_JOB,RTL,BIND,EXPECTED) runs the checker of CHECKED_JOB in EQUIV_UNITS_DIR/JOB.
# A unit of several files names the others, its models and its parameters in shadow_sources, shadow_models and
# shadow_parameters.
define shadow_job
	rm -rf $(EQUIV_UNITS_DIR)/$(1)
	mkdir -p $(EQUIV_UNITS_DIR)/$(1)
	echo $(5) > $(EQUIV_UNITS_DIR)/$(1)/expected
	echo $(shadow_unit.$(2)) > $(EQUIV_UNITS_DIR)/$(1)/unit
	SHADOW_SOURCES="$(shadow_sources.$(2))" SHADOW_MODELS="$(shadow_models.$(2))" SHADOW_PARAMETERS="$(shadow_parameters.$(2))" \
	  $(SHADOW_PROOF) $(EQUIV_UNITS_DIR)/$(1) $(3) $(shadow_unit.$(2)) "$(shadow_checker.$(2))" "$(4)"
endef

# A release job's bad case is its unit's bad copy, a survivor's a bad binding on the 1.2 unit.
define shadow_rules
.PHONY: $(1) $(1)_bad

$(1): equiv-units-sources
	$$(call shadow_job,$(1),$(1),$$(UNIT_RELEASE_1_2)/rtl,$(shadow_bind.$(1)),equivalent)

$(1)_bad: equiv-units-sources
	$(if $(shadow_bad.$(1)),$$(call unit_bad_copy,$(shadow_bad.$(1))))
	$$(call shadow_job,$(1)_bad,$(1),$(if $(shadow_bad.$(1)),$$(EQUIV_UNITS_DIR)/bad_rtl/$(shadow_bad.$(1))/rtl,$$(UNIT_RELEASE_1_2)/rtl),$(or $(shadow_bind.$(1)_bad),$(shadow_bind.$(1))),different)
endef

$(foreach job,$(SHADOW_RELEASE_JOBS) $(SHADOW_JOBS),$(eval $(call shadow_rules,$(job))))

# The lane's checkers of the column, the memory wrapper and the delays each get a bad copy of their own.
SHADOW_LANE_BAD := shadow_lane_column_bad shadow_lane_memory_bad shadow_lane_delay_bad

shadow_copy.shadow_lane_column_bad := lane_column
shadow_copy.shadow_lane_memory_bad := lane_memory
shadow_copy.shadow_lane_delay_bad  := lane_delay

define shadow_lane_bad_rules
.PHONY: $(1)

$(1): equiv-units-sources
	$$(call unit_bad_copy,$(shadow_copy.$(1)))
	$$(call shadow_job,$(1),shadow_lane,$$(EQUIV_UNITS_DIR)/bad_rtl/$(shadow_copy.$(1))/rtl,$(shadow_bind.shadow_lane),different)
endef

$(foreach job,$(SHADOW_LANE_BAD),$(eval $(call shadow_lane_bad_rules,$(job))))

.NOTPARALLEL: equiv-units-shadow equiv-units-shadow-bad survivor-shadow survivor-shadow-bad
.PHONY: equiv-units-shadow equiv-units-shadow-bad survivor-shadow survivor-shadow-bad

equiv-units-shadow: $(SHADOW_RELEASE_JOBS)
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(SHADOW_RELEASE_JOBS)

equiv-units-shadow-bad: $(addsuffix _bad,$(SHADOW_RELEASE_JOBS)) $(SHADOW_LANE_BAD)
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(addsuffix _bad,$(SHADOW_RELEASE_JOBS)) $(SHADOW_LANE_BAD)

survivor-shadow: $(SHADOW_JOBS)
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(SHADOW_JOBS)

survivor-shadow-bad: $(addsuffix _bad,$(SHADOW_JOBS))
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(addsuffix _bad,$(SHADOW_JOBS))
