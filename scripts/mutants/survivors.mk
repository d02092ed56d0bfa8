# LOST RESETS OF THE LANE
# Two survivors of the draw drop the reset of one register of the lane: multiplied_tap of the column and
# read_valid of the sequencer. Each is proved at the ports of the lane with one column, as the block builds it,
# by a checker bound into the lane of the checkout. The checker keeps the register as the mutant loads it, with
# the banks that the mutant loads differently, and asserts that the lane never reads them while they differ.
# The lane's reset comes from a copy of the reset synchronizer. Each proof has two bad cases that must break
# the same checker: test_mode high, so that a reset may end before a clock edge, and a wrong register under
# a legal reset.
SURVIVOR_RESET_JOBS := shadow_multiplied_tap shadow_read_valid
SURVIVOR_RESET_BAD := $(foreach job,$(SURVIVOR_RESET_JOBS),$(job)_bad $(job)_wrong)
SURVIVOR_RESET_RTL := $(CURDIR)/rtl
SURVIVOR_COLUMN := g_column[0].u_column
SURVIVOR_LANE_SOURCES := chest_reset_sync.sv chest_sram_2p_256x32.sv chest_recip.sv chest_column.sv \
  chest_lane_sequencer.sv

# MULTIPLIED_TAP
shadow_unit.shadow_multiplied_tap       := chest_lane
shadow_sources.shadow_multiplied_tap    := $(SURVIVOR_LANE_SOURCES)
shadow_models.shadow_multiplied_tap     := scripts/equiv/sram_2p_256x32_free.v
shadow_parameters.shadow_multiplied_tap := COLUMNS=1
shadow_checker.shadow_multiplied_tap    := scripts/mutants/survivor_multiplied_tap_shadow.sv
shadow_ports.shadow_multiplied_tap      := (.clock (clock), .reset_n (reset_n), .raw_reset_n (), .scan_en (scan_en), \
  .operand_tap (COLUMN.operand_tap), .multiplied_tap (COLUMN.multiplied_tap), \
  .multiplied_word (COLUMN.multiplied_word), .multiplied_error (COLUMN.multiplied_error), \
  .multiplied_z (COLUMN.multiplied_z), .multiplied_gain (COLUMN.multiplied_gain), \
  .multiplied_product (COLUMN.multiplied_product), .multiplied_scale (COLUMN.multiplied_scale), \
  .entry_valid (COLUMN.entry_valid), .tap_valid (COLUMN.tap_valid));

# READ_VALID
shadow_unit.shadow_read_valid       := chest_lane
shadow_sources.shadow_read_valid    := $(SURVIVOR_LANE_SOURCES)
shadow_models.shadow_read_valid     := scripts/equiv/sram_2p_256x32_free.v
shadow_parameters.shadow_read_valid := COLUMNS=1
shadow_checker.shadow_read_valid    := scripts/mutants/survivor_read_valid_shadow.sv
shadow_ports.shadow_read_valid      := (.clock (clock), .reset_n (reset_n), .raw_reset_n (), .scan_en (scan_en), \
  .update_begin (update_begin), .read_valid (read_valid[0]), .read_update (read_update[0]), \
  .a_read (u_sequencer.a_read), .schedule_valid (u_sequencer.schedule_valid[0]), \
  .read_odd (COLUMN.read_odd), .word_load (COLUMN.word_load), .scale_load (COLUMN.scale_load), \
  .command_valid (command_valid), .tag_valid (COLUMN.tag_valid), .tag_row_3 (COLUMN.tag_row[3]), \
  .entry_valid (COLUMN.entry_valid), \
  .operand_valid ({COLUMN.operand_word, COLUMN.operand_z, COLUMN.operand_error, COLUMN.operand_gain, \
    COLUMN.operand_product, COLUMN.operand_tap, COLUMN.operand_scale}), \
  .request_read ({COLUMN.g_odd.u_memory.request_read, COLUMN.u_memory.request_read}), \
  .read_return ({COLUMN.g_odd.u_memory.read_return, COLUMN.u_memory.read_return}), \
  .request_write ({COLUMN.g_odd.u_memory.request_write, COLUMN.u_memory.request_write}));

# WRONG REGISTERS
# Under a legal reset, the tag checker follows the product tag, and the strobe checker misses the phase E reads.
shadow_wrong.shadow_multiplied_tap := $(subst .operand_tap (COLUMN.operand_tap),.operand_tap (COLUMN.operand_product), \
  $(shadow_ports.shadow_multiplied_tap))
shadow_wrong.shadow_read_valid     := $(subst .schedule_valid (u_sequencer.schedule_valid[0]),.schedule_valid (1'b0), \
  $(shadow_ports.shadow_read_valid))

# $(call survivor_reset_bind,JOB,TEST_MODE,PORTS) binds the checker of JOB into the lane.
survivor_reset_bind = bind chest_lane $(basename $(notdir $(shadow_checker.$(1)))) \#(.TEST_MODE ($(2))) u_shadow \
  $(subst COLUMN.,$(SURVIVOR_COLUMN).,$(3))

define survivor_reset_rules
.PHONY: $(1) $(1)_bad $(1)_wrong

$(1):
	$$(call shadow_job,$(1),$(1),$(SURVIVOR_RESET_RTL),$$(call survivor_reset_bind,$(1),1'b0,$$(shadow_ports.$(1))),equivalent)

$(1)_bad:
	$$(call shadow_job,$(1)_bad,$(1),$(SURVIVOR_RESET_RTL),$$(call survivor_reset_bind,$(1),1'b1,$$(shadow_ports.$(1))),different)

$(1)_wrong:
	$$(call shadow_job,$(1)_wrong,$(1),$(SURVIVOR_RESET_RTL),$$(call survivor_reset_bind,$(1),1'b0,$$(shadow_wrong.$(1))),different)
endef

$(foreach job,$(SURVIVOR_RESET_JOBS),$(eval $(call survivor_reset_rules,$(job))))

.NOTPARALLEL: survivor-resets survivor-resets-bad
.PHONY: survivor-resets survivor-resets-bad

survivor-resets: $(SURVIVOR_RESET_JOBS)
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(SURVIVOR_RESET_JOBS)

survivor-resets-bad: $(SURVIVOR_RESET_BAD)
	$(UNIT_SUMMARY) $(EQUIV_UNITS_DIR) $(SURVIVOR_RESET_BAD)

# The Makefile's survivor-proofs takes these beside the output unit's.
survivor-proofs: survivor-resets
