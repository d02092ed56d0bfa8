SHELL := /bin/bash
REVISION ?= base
BUILD := build
BASE_DIR := $(BUILD)/flow/base
FLOW_DIR := $(BUILD)/flow/$(REVISION)
SIGNOFF_CONFIG := signoff/$(if $(filter strip,$(REVISION)),chirk_chest_strip,chirk_chest).toml

include tools/tools.mk

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
NETLIST := $(BASE_DIR)/chirk_chest.synth.v

export FLOW_REVISION := $(REVISION)
export FLOW_BUILD_DIR := $(abspath $(FLOW_DIR))
export FLOW_BASE_BUILD_DIR := $(abspath $(BASE_DIR))
export FLOW_NETLIST := $(abspath $(NETLIST))
export FLOW_SDC := $(abspath $(FUNC_SDC))
export FLOW_THREADS := $(PNR_THREADS)
export FLOW_CLOCK_ACTIVITY := $(abspath constraints/clock_gate_activity.tcl)

.PHONY: all synth equiv equiv-release equiv-release-bad synth-copy floorplan place route final gds vectors model-check bench early reset-sim scan-sim check-floorplan check-floorplan-bad equiv-layout equiv-layout-bad place-timing ci cts route-check route-check-bad pictures readme-pictures scan-sim-final reset-sim-final check-floorplan-final signoff signoff-revision clock-report clock-report-bad FORCE
all: place

# CONTENT STAMPS
# A stage depends on the stamp of its inputs, which is rewritten only when their content or the tool changes,
# so touching a file or checking it out again reruns nothing.
# Each make writes its own temporary file, so that two revisions built side by side can share a stamp.
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { md5sum $(filter-out FORCE,$^); echo "tool $(1)"; } > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
synth: $(NETLIST)

$(BASE_DIR)/synth.md5: design.json $(RTL_FILES) $(SYNTH_SCRIPT) $(FUNC_SDC) /opt/signoff/sdc.tcl FORCE
	$(call stamp,$(SYNTH_VERSION))

$(NETLIST): $(BASE_DIR)/synth.md5
	rm -rf $(BASE_DIR)/stages
	$(SYNTH_RUN) $(BASE_DIR) $(FUNC_SDC) $(RTL_FILES) > $(BASE_DIR)/synth.log 2>&1 || { tail -20 $(BASE_DIR)/synth.log; rm -f $@; exit 1; }
	@grep -h FLOW-040 $(BASE_DIR)/synth.log
	@cat $(BASE_DIR)/synth_counts.txt

# EQUIVALENCE
EQUIV_DIR = $(shell mkdir -p $(BASE_DIR) && cd $(BASE_DIR) && pwd -P)/equiv

equiv: $(NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REFERENCE) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1
	cp $(NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(BASE_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' "$$EQUIV_JOB" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/run.log

# EQUIVALENCE WITH RELEASE 1.1
# The synthesized netlist against the RTL of release 1.1 at the ports. The 1.1 RTL is taken from git at its
# release commit, where the lane hold was folded into the source. The checker compares the memories at their
# pins in every cycle, while a memory reads its address only when it is enabled and its data only when it
# writes. Before the reference is written, the request registers of the 1.1 memory wrappers therefore load only
# on their request, as in 1.2, and each of those edits must match exactly once.
RELEASE_1_1_COMMIT ?= cf26b40
RELEASE_1_1_DIR = $(shell mkdir -p $(BASE_DIR) && cd $(BASE_DIR) && pwd -P)/release_1_1
EQUIV_RELEASE_DIR = $(shell mkdir -p $(BASE_DIR) && cd $(BASE_DIR) && pwd -P)/equiv_release
EQUIV_RELEASE_NETLIST ?= $(NETLIST)
EQUIV_RELEASE_STAGES ?= $(BASE_DIR)/stages

# $(call release_request_edit,FILE,REGISTER,SOURCE,CONDITION) loads REGISTER only under CONDITION.
define release_request_edit
	sed -i -E 's/^( *)$(2) *<= $(3);$$/\1if ($(subst &,\&,$(4))) $(2) <= $(3);/' $(RELEASE_1_1_DIR)/rtl/$(1)
	test "$$(grep -c -F 'if ($(4)) $(2) <= $(3);' $(RELEASE_1_1_DIR)/rtl/$(1))" = 1
endef

equiv-release: $(EQUIV_RELEASE_NETLIST)
	rm -rf $(RELEASE_1_1_DIR) $(EQUIV_RELEASE_DIR)
	mkdir -p $(RELEASE_1_1_DIR) $(EQUIV_RELEASE_DIR)/in
	git archive $(RELEASE_1_1_COMMIT) design.json rtl | tar -x -C $(RELEASE_1_1_DIR)
	$(call release_request_edit,chest_sram_1p_256x32.sv,request_address,address,select)
	$(call release_request_edit,chest_sram_1p_256x32.sv,request_data,write_data,select && write)
	$(call release_request_edit,chest_sram_1p_256x64.sv,request_address,address,select)
	$(call release_request_edit,chest_sram_1p_256x64.sv,request_data,write_data,select && write)
	$(call release_request_edit,chest_sram_2p_256x32.sv,request_read_address,read_address,read)
	$(call release_request_edit,chest_sram_2p_256x32.sv,request_write_address,write_address,write)
	$(call release_request_edit,chest_sram_2p_256x32.sv,request_data,write_data,write)
	cd $(RELEASE_1_1_DIR) && $(EQUIV_REFERENCE) -o $(EQUIV_RELEASE_DIR)/in/ref.v --findings $(EQUIV_RELEASE_DIR)/in/ref.findings \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') > $(EQUIV_RELEASE_DIR)/reference.log 2>&1 \
	  || { tail -5 $(EQUIV_RELEASE_DIR)/reference.log; exit 1; }
	cp $(EQUIV_RELEASE_NETLIST) $(EQUIV_RELEASE_DIR)/in/net.v
	cp -r $(EQUIV_RELEASE_STAGES) $(EQUIV_RELEASE_DIR)/in/stages
	printf '%s\n' "$$EQUIV_RELEASE_JOB" > $(EQUIV_RELEASE_DIR)/job.yaml
	cd $(EQUIV_RELEASE_DIR) && { $(EQUIV_RUN) job.yaml > run.log 2>&1; echo $$? > exit_status; }
	@test "$$(cat $(EQUIV_RELEASE_DIR)/exit_status)" = 0 || { tail -5 $(EQUIV_RELEASE_DIR)/run.log; exit 1; }
	@tail -1 $(EQUIV_RELEASE_DIR)/run.log

# The same proof must find a difference in a copy of the RTL with one gate's enable a cycle early. The copy is
# synthesized by synth-copy into SYNTH_COPY_DIR from RTL_COPY_FILES.
synth-copy:
	rm -rf $(SYNTH_COPY_DIR)/stages
	$(SYNTH_RUN) $(SYNTH_COPY_DIR) $(FUNC_SDC) $(RTL_COPY_FILES) > $(SYNTH_COPY_DIR)/synth_run.log 2>&1 || { tail -20 $(SYNTH_COPY_DIR)/synth_run.log; exit 1; }

equiv-release-bad:
	bash tests/cases/equiv_release_bad/run.sh

# EQUIVALENCE OF THE LAYOUT
# LAYOUT_STAGE=place proves the placed netlist, the default the last netlist of the flow.
# The spare cells stay in the proof. A spare flop is read only by the scan input of the next flop in its chain,
# which scan_en at 0 leaves unselected, so the proof shows that no spare reaches a register or a port.
LAYOUT_STAGE ?= final
LAYOUT_NETLIST := $(FLOW_DIR)/$(LAYOUT_STAGE).v
EQUIV_LAYOUT_DIR = $(shell mkdir -p $(FLOW_DIR) && cd $(FLOW_DIR) && pwd -P)/equiv_$(LAYOUT_STAGE)

$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.def scripts/scan_shift/write_netlist.tcl
	SCAN_DEF=$(abspath $<) SCAN_NETLIST=$(abspath $@) $(PNR_RUN) scripts/scan_shift/write_netlist.tcl > $(FLOW_DIR)/place_netlist.log 2>&1 || { tail -20 $(FLOW_DIR)/place_netlist.log; rm -f $@; exit 1; }

$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.def

equiv-layout: $(LAYOUT_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	$(EQUIV_LAYOUT_REFERENCE) -o $(EQUIV_LAYOUT_DIR)/in/ref.v --findings $(EQUIV_LAYOUT_DIR)/in/ref.findings $(RTL_FILES) > $(EQUIV_LAYOUT_DIR)/reference.log 2>&1
	python3 scripts/equiv/drop_outputs.py $(LAYOUT_NETLIST) $(EQUIV_LAYOUT_DIR)/in/net.v scan_out
	cp -r $(BASE_DIR)/stages $(EQUIV_LAYOUT_DIR)/in/stages
	printf '%s\n' "$$EQUIV_LAYOUT_JOB" > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $(EQUIV_LAYOUT_DIR) && { $(EQUIV_RUN) job.yaml > run.log 2>&1; echo $$? > exit_status; }
	@test "$$(cat $(EQUIV_LAYOUT_DIR)/exit_status)" = 0 || { tail -5 $(EQUIV_LAYOUT_DIR)/run.log; exit 1; }
	@tail -1 $(EQUIV_LAYOUT_DIR)/run.log

# Copies of the layout's netlist with one functional gate changed, and with a spare flop's output on a
# register's D, must each be found different.
equiv-layout-bad: $(LAYOUT_NETLIST) $(NETLIST)
	EQUIV_LAYOUT_BAD_SOURCE=$(abspath $(LAYOUT_NETLIST)) EQUIV_LAYOUT_BAD_SPARES=$(abspath $(FLOW_DIR))/reports/spare_list.txt \
	  EQUIV_LAYOUT_BAD_DIR=$(abspath $(FLOW_DIR))/equiv_layout_bad bash tests/cases/equiv_layout_bad/run.sh

# LAYOUT
# Each stage reads the database of the one before it and writes its own, with a DEF beside it.
define layout_stage
$(FLOW_DIR)/$(1).md5: $(3) $(FUNC_SDC) flow/settings.tcl $(PNR_HOOKS) flow/$(2).tcl FORCE
	$$(call stamp,$$(PNR_VERSION))

$(FLOW_DIR)/$(1).def: $(FLOW_DIR)/$(1).md5
	$$(PNR_RUN) flow/$(2).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -20 $(FLOW_DIR)/$(1).log; rm -f $$@; exit 1; }
endef

# Each revision places its memories from its table of the release 1.4 layout.
MEMORY_TABLE = constraints/memories_release_1.4_$(REVISION).tsv
$(eval $(call layout_stage,floorplan,floorplan,$(NETLIST) $(MEMORY_TABLE)))
# Each revision takes its pins from its table of the release 1.1 layout.
$(eval $(call layout_stage,pins,pins,$(FLOW_DIR)/floorplan.def constraints/pins_release_1.1_$(REVISION).tsv))
$(eval $(call layout_stage,scan_swap,scan_swap,$(FLOW_DIR)/pins.def))
$(eval $(call layout_stage,grid,grid,$(FLOW_DIR)/scan_swap.def))
# The strip starts its placement from the base's.
STRIP_PLACE_SOURCE := $(if $(filter strip,$(REVISION)),$(BASE_DIR)/global_place.def)
$(eval $(call layout_stage,global_place,global_place,$(FLOW_DIR)/grid.def $(STRIP_PLACE_SOURCE)))
# The strip creates the spares of the base's list and stitches the base's chains.
STRIP_SPARE_SOURCE := $(if $(filter strip,$(REVISION)),$(BASE_DIR)/reports/spare_list.txt)
$(eval $(call layout_stage,spares,spares,$(FLOW_DIR)/global_place.def $(STRIP_SPARE_SOURCE)))
STRIP_CHAIN_SOURCE := $(if $(filter strip,$(REVISION)),$(BASE_DIR)/reports/scan_chains.txt)
$(eval $(call layout_stage,scan_stitch,scan_stitch,$(FLOW_DIR)/spares.def $(STRIP_CHAIN_SOURCE)))
$(eval $(call layout_stage,place,detail_place,$(FLOW_DIR)/scan_stitch.def))
# The strip takes the base's islands of each spare tap gate.
STRIP_TREE_SOURCE := $(if $(filter strip,$(REVISION)),$(BASE_DIR)/reports/spare_taps.txt)
$(eval $(call layout_stage,cts,clock_tree,$(FLOW_DIR)/place.def $(CLOCK_ACTIVITY) $(STRIP_TREE_SOURCE)))
$(eval $(call layout_stage,global_route,global_route,$(FLOW_DIR)/cts.def))
$(eval $(call layout_stage,route,detail_route,$(FLOW_DIR)/global_route.def))
$(eval $(call layout_stage,eco,eco,$(FLOW_DIR)/route.def))
$(eval $(call layout_stage,final,final,$(FLOW_DIR)/eco.def))

floorplan: $(FLOW_DIR)/floorplan.def
place: $(FLOW_DIR)/place.def
cts: $(FLOW_DIR)/cts.def
route: $(FLOW_DIR)/route.def
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

# GDS
# The DEF is streamed with the kit's cell and memory layouts by the flow's own KLayout scripts, from their
# installed place. The memories' bit-cell kit cells are empty by design.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORY_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
GDS_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(MEMORY_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach m,$(MEMORY_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def
	$(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --lef-files $(GDS_LEFS) --reference-dir $(FLOW_DIR) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map > $(FLOW_DIR)/gds.log 2>&1
	GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  klayout -zz -rd design_name=chirk_chest -rd in_def=$(abspath $<) -rd in_files="$(GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$(abspath $(@:.gds=.tmp.gds)) -rd tech_file=$(abspath $(FLOW_DIR))/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; rm -f $(@:.gds=.tmp.gds); exit 1; }
	mv $(@:.gds=.tmp.gds) $@

# MODEL
vectors:
	python3 model/gen_vectors.py

model-check:
	python3 model/check_model.py

# UNIT TESTBENCHES
# Each bench builds and runs in its own folder under build/unit, and every one runs even after a failure.
.PHONY: unit-benches unit-benches-bad
UNIT_DIR := $(BUILD)/unit

unit-benches:
	@status=0; \
	tb/unit/run.sh lane rtl $(UNIT_DIR)/lane_columns2 2 || status=1; \
	tb/unit/run.sh lane rtl $(UNIT_DIR)/lane_columns1 1 || status=1; \
	tb/unit/run.sh regs rtl $(UNIT_DIR)/regs || status=1; \
	tb/unit/run.sh regressor rtl $(UNIT_DIR)/regressor || status=1; \
	tb/unit/run.sh sched rtl $(UNIT_DIR)/sched || status=1; \
	exit $$status

unit-benches-bad:
	bash tests/cases/unit_bad/run.sh

# SIGN-OFF
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) -D revision=$(REVISION) --early $(FLOW_DIR)/place.def

# SIMULATION CHECKS
CHECK_DIR := $(BUILD)/checks
SCAN_NETLIST := $(FLOW_DIR)/scan_stitch.v

$(SCAN_NETLIST): $(FLOW_DIR)/scan_stitch.def scripts/scan_shift/write_netlist.tcl
	$(PNR_RUN) scripts/scan_shift/write_netlist.tcl > $(FLOW_DIR)/scan_netlist.log 2>&1 || { tail -20 $(FLOW_DIR)/scan_netlist.log; rm -f $@; exit 1; }

reset-sim: $(NETLIST)
	$(RESET_SIM) $(CHECK_DIR)/reset_rtl $(RTL_FILES)
	$(RESET_SIM) $(CHECK_DIR)/reset_synth $(NETLIST)

scan-sim: $(SCAN_NETLIST)
	$(SCAN_SIM) $(CHECK_DIR)/scan_$(REVISION) $(SCAN_NETLIST) $(FLOW_DIR)/reports/scan_chains.txt

# TIMING AT PLACEMENT
place-timing: $(FLOW_DIR)/place.def
	$(PNR_RUN) flow/report_place.tcl > $(FLOW_DIR)/report_place.log 2>&1 || { tail -20 $(FLOW_DIR)/report_place.log; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -5 $(FLOW_DIR)/picture.log; exit 1; }
	python3 scripts/check_place_slack.py $(FLOW_DIR)/reports/place_summary.txt signoff/pending

ci:
	bash scripts/ci.sh

# ROUTED LAYOUT
# Router DRC, antennas and slack on extracted parasitics after the ECO stage, against signoff/pending.
route-check: $(FLOW_DIR)/final.def
	python3 scripts/check_route.py $(FLOW_DIR)/reports/eco_summary.txt signoff/pending

route-check-bad:
	bash tests/cases/route_bad/run.sh

# Full-size pictures of a stage (final unless PICTURE_STAGE names another) go to the revision's reports.
# readme-pictures writes the small copies that the README shows, 1,000 pixels wide in 64 colours, with a
# yellow box around each spare island and spare tap gate.
PICTURE_STAGE ?= final

pictures: $(FLOW_DIR)/$(PICTURE_STAGE).def
	FLOW_PICTURE_STAGE=$(PICTURE_STAGE) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/picture_$(PICTURE_STAGE).log 2>&1 || { tail -5 $(FLOW_DIR)/picture_$(PICTURE_STAGE).log; exit 1; }
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/congestion_picture.tcl > $(FLOW_DIR)/picture_congestion.log 2>&1 || { tail -5 $(FLOW_DIR)/picture_congestion.log; exit 1; }

readme-pictures:
	for revision in base strip; do \
	  FLOW_REVISION=$$revision FLOW_BUILD_DIR=$(abspath $(BUILD))/flow/$$revision FLOW_PICTURE_STAGE=$(PICTURE_STAGE) \
	    FLOW_PICTURE=$(abspath $(BUILD))/pictures/$(PICTURE_STAGE)_$$revision.png FLOW_PICTURE_WIDTH=1000 \
	    FLOW_PICTURE_SPARES=$(abspath $(BUILD))/pictures/$(PICTURE_STAGE)_$$revision.spares \
	    QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(BUILD)/pictures_$$revision.log 2>&1 || { tail -5 $(BUILD)/pictures_$$revision.log; exit 1; }; \
	  convert $(BUILD)/pictures/$(PICTURE_STAGE)_$$revision.png -fill none -stroke '#ffff00' -strokewidth 2 \
	    -draw "$$(cat $(BUILD)/pictures/$(PICTURE_STAGE)_$$revision.spares)" -colors 64 PNG8:doc/pictures/$(PICTURE_STAGE)_$$revision.png || exit 1; \
	done

scan-sim-final: $(FLOW_DIR)/final.def
	$(SCAN_SIM) $(CHECK_DIR)/scan_final_$(REVISION) $(FLOW_DIR)/final.v $(FLOW_DIR)/reports/scan_chains.txt

reset-sim-final: $(FLOW_DIR)/final.def
	$(RESET_SIM) $(CHECK_DIR)/reset_final_$(REVISION) $(FLOW_DIR)/final.v

check-floorplan-final: $(FLOW_DIR)/final.def
	CHECK_DEF=$(FLOW_DIR)/final.def openroad -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_final.log 2>&1 || { grep -E '^FAIL' $(FLOW_DIR)/check_floorplan_final.log; tail -3 $(FLOW_DIR)/check_floorplan_final.log; exit 1; }
	@tail -1 $(FLOW_DIR)/check_floorplan_final.log

# CLOCK TREE
# clock-spans fails where a clock gate or clone (memory wrappers and spares aside) has registers further apart
# than the tree stage's reach in the final layout (CLOCK_SPANS_STAGE=cts: in the tree stage's), and prints each
# gate's span and the mean fanout and half-perimeter of the tree builder's cells. clock-spans-bad sees it fail on
# bad copies of the final layout under $(BUILD)/clock_spans_bad.
.PHONY: clock-spans clock-spans-bad
CLOCK_SPANS_STAGE ?= final
clock-spans: $(FLOW_DIR)/$(CLOCK_SPANS_STAGE).def
	CLOCK_SPANS_STAGE=$(CLOCK_SPANS_STAGE) $(PNR_RUN) scripts/clock_spans.tcl > $(FLOW_DIR)/reports/clock_spans_$(CLOCK_SPANS_STAGE).txt 2>&1 || { grep -E '^FAIL' $(FLOW_DIR)/reports/clock_spans_$(CLOCK_SPANS_STAGE).txt; exit 1; }
	@grep -E '^(clones|gates|PASS) ' $(FLOW_DIR)/reports/clock_spans_$(CLOCK_SPANS_STAGE).txt

clock-spans-bad: $(FLOW_DIR)/final.def
	CLOCK_SPANS_TOOL="$(PNR_RUN)" CLOCK_SPANS_BAD_DIR=$(abspath $(BUILD))/clock_spans_bad/$(REVISION) bash tests/cases/clock_spans_bad/run.sh

# Insertion delay and skew of each clock at the slow corner, memory clock pins included.
# CLOCK_STAGE=final CLOCK_SPEF=$(FLOW_DIR)/eco_slow.spef measures the routed tree on its extraction.
CLOCK_STAGE ?= cts
export CLOCK_STAGE

clock-report: $(FLOW_DIR)/$(CLOCK_STAGE).def
	$(PNR_RUN) scripts/clock_report.tcl > $(FLOW_DIR)/clock_report.log 2>&1 || { grep -E '^FAIL' $(FLOW_DIR)/clock_report.log; tail -3 $(FLOW_DIR)/clock_report.log; exit 1; }
	@grep '^LISTED' $(FLOW_DIR)/clock_report.log || true
	@sed -n '/^clock /,$$p' $(FLOW_DIR)/clock_report.log

clock-report-bad: $(FLOW_DIR)/place.def $(FLOW_DIR)/cts.def $(FLOW_DIR)/final.def
	CLOCK_TIMER="$(PNR_RUN)" bash tests/cases/clock_bad/run.sh

# WHOLE SIGN-OFF
# Rebuilds both revisions to GDS, runs every check of the sign-off command on each in both modes, then the
# project's own scripts on each routed layout and the pin comparison of the pair. Each part runs even when one
# before it fails. SIGNOFF_FLAGS sets --release for a release.
SIGNOFF_FLAGS ?= --record

signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-revision REVISION=base || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=strip || status=1; \
	$(MAKE) --no-print-directory pin-compare || status=1; \
	exit $$status

signoff-revision: $(FLOW_DIR)/final.gds
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(REVISION) 2>&1 | tee $(BUILD)/signoff/$(REVISION).log; \
	status=$${PIPESTATUS[0]}; \
	for check in route-check scan-sim-final reset-sim-final check-floorplan-final clock-spans pin-table-check memory-table-check memory-edges spare-report power-breakdown power-breakdown-bad; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory clock-report CLOCK_STAGE=final CLOCK_SPEF=$(abspath $(FLOW_DIR))/eco_slow.spef || status=1; \
	exit $$status

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(FLOW_DIR)/place.def
	openroad -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1 || { grep -E '^FAIL' $(FLOW_DIR)/check_floorplan.log; tail -3 $(FLOW_DIR)/check_floorplan.log; exit 1; }
	@tail -1 $(FLOW_DIR)/check_floorplan.log

check-floorplan-bad: $(FLOW_DIR)/place.def
	bash tests/cases/floorplan_bad/run.sh

FORCE:

# HAND-OFF VIEWS
# The views of one stage's database, final unless VIEW_STAGE names another. Each corner's SPEF and
# Liberty come from a make call of their own (VIEW_CORNER), whose session loads that corner alone.
VIEW_STAGE ?= final
VIEW_CORNER ?= slow
VIEW_CORNERS := slow typ fast
VIEW_DIR = $(FLOW_DIR)/views$(if $(filter final,$(VIEW_STAGE)),,_$(VIEW_STAGE))
POWER_DEF ?= $(FLOW_DIR)/final.def

export FLOW_VIEW_STAGE := $(VIEW_STAGE)
export FLOW_VIEW_DIR = $(abspath $(VIEW_DIR))

.PHONY: views views-spares views-lef views-netlist views-sdc views-corner views-spef views-liberty views-check views-check-bad power-sources power-sources-bad

views: views-lef views-netlist views-sdc $(FLOW_DIR)/$(VIEW_STAGE).gds views-check views-spares

# The spare list of the final layout, written by the spare report.
views-spares: spare-report

# Each corner's timing model must be that corner's own: a model written with several corners loaded
# takes the slow clock-to-output into the fast one. The check compares every clock-to-output arc and
# clock tree path of the three models; views-check-bad shows it failing on bad copies.
views-check:
	for corner in $(VIEW_CORNERS); do $(MAKE) views-corner VIEW_CORNER=$$corner || exit 1; done
	python3 scripts/check_views.py $(VIEW_DIR) --report $(VIEW_DIR)/check_views.txt

views-check-bad: views-check
	VIEWS_DIR=$(abspath $(VIEW_DIR)) bash tests/cases/views_bad/run.sh

$(VIEW_DIR)/views.md5: $(FLOW_DIR)/$(VIEW_STAGE).def flow/settings.tcl flow/views.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(VIEW_DIR)/chirk_chest.lef $(VIEW_DIR)/chirk_chest.v $(VIEW_DIR)/chirk_chest_func.sdc &: $(VIEW_DIR)/views.md5
	$(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views.log 2>&1 || { tail -20 $(VIEW_DIR)/views.log; exit 1; }

$(VIEW_DIR)/chirk_chest_shift.sdc: $(VIEW_DIR)/views.md5 constraints/shift.sdc
	FLOW_SDC=$(abspath constraints/shift.sdc) FLOW_VIEW_MODE=shift $(PNR_RUN) flow/views.tcl > $(VIEW_DIR)/views_shift.log 2>&1 || { tail -20 $(VIEW_DIR)/views_shift.log; exit 1; }

views-lef: $(VIEW_DIR)/chirk_chest.lef
views-netlist: $(VIEW_DIR)/chirk_chest.v
views-sdc: $(VIEW_DIR)/chirk_chest_func.sdc $(VIEW_DIR)/chirk_chest_shift.sdc

$(VIEW_DIR)/views_$(VIEW_CORNER).md5: $(FLOW_DIR)/$(VIEW_STAGE).def $(FUNC_SDC) flow/settings.tcl flow/views_corner.tcl FORCE
	$(call stamp,$(PNR_VERSION))

$(VIEW_DIR)/chirk_chest_$(VIEW_CORNER).spef $(VIEW_DIR)/chirk_chest_$(VIEW_CORNER).lib &: $(VIEW_DIR)/views_$(VIEW_CORNER).md5
	FLOW_VIEW_CORNER=$(VIEW_CORNER) $(PNR_RUN) flow/views_corner.tcl > $(VIEW_DIR)/views_$(VIEW_CORNER).log 2>&1 || { tail -20 $(VIEW_DIR)/views_$(VIEW_CORNER).log; exit 1; }

views-spef: $(VIEW_DIR)/chirk_chest_$(VIEW_CORNER).spef
views-liberty: $(VIEW_DIR)/chirk_chest_$(VIEW_CORNER).lib
views-corner: views-spef views-liberty

# POWER FEED POINTS
# Sign-off's IR check is fed where the chip's TopMetal2 rails cross the TopMetal1 straps. The points are
# written from the layout into a committed file of each revision, which must be made again whenever the grid or
# the outline moves.
power-sources: $(POWER_DEF)
	python3 scripts/power_sources.py $< signoff/chirk_chest.$(REVISION).power.toml

power-sources-bad:
	bash tests/cases/power_bad/run.sh

# POWER BREAKDOWN
# The workload power of one sign-off run by unit, register clock rate and clock tree cell. The run's routed
# netlist, where it has one, gives the clock of every register and the registers of every clock gate.
SIGNOFF_RUN ?= $(BUILD)/signoff/$(REVISION)
POWER_NETLIST ?= $(wildcard $(SIGNOFF_RUN)/layout/final.v)

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	@mkdir -p $(BUILD)/reports
	python3 scripts/power_breakdown.py $(SIGNOFF_RUN) $(if $(POWER_NETLIST),--netlist $(POWER_NETLIST)) \
	  --report $(BUILD)/reports/power_breakdown_$(notdir $(SIGNOFF_RUN)).txt

power-breakdown-bad:
	POWER_RUN=$(abspath $(SIGNOFF_RUN)) POWER_BAD_DIR=$(abspath $(BUILD))/power_breakdown_bad bash tests/cases/power_breakdown_bad/run.sh

# CLOCK GATE ACTIVITY
# The clock tree stage keeps 16x cells behind the idlest gates where the utilization window needs area, so it
# reads how often each gate's clock runs in the workload. The committed table is written from the activity of
# one sign-off run (SIGNOFF_RUN), and a gate that it lacks counts as running in every cycle.
CLOCK_ACTIVITY := constraints/clock_gate_activity.tcl
SIGNOFF_LABEL ?= $(SIGNOFF_RUN)

.PHONY: clock-activity

clock-activity:
	@test -f $(SIGNOFF_RUN)/activity/activity.tcl || { echo "no activity in $(SIGNOFF_RUN)"; exit 1; }
	{ echo "# Generated by make clock-activity from the workload activity of $(SIGNOFF_LABEL). Do not edit."; \
	  grep -E '^set "::so::activity\(.*\.GCLK\)" \{[0-9.e+-]+ [0-9.e+-]+\}$$' $(SIGNOFF_RUN)/activity/activity.tcl | sort; } > $(CLOCK_ACTIVITY)
	@echo "$$(grep -c '^set' $(CLOCK_ACTIVITY)) gates in $(CLOCK_ACTIVITY)"

# PIN PLACEMENT
# The strip's pins against the base's, on the final layouts unless STAGE names another (place).
STAGE ?= final
STRIP_DIR := $(BUILD)/flow/strip

.PHONY: pin-compare pin-compare-bad

pin-compare: $(STRIP_DIR)/$(STAGE).def
	@mkdir -p $(STRIP_DIR)/reports
	python3 scripts/compare_pins.py $(BASE_DIR)/$(STAGE).def $< --report $(STRIP_DIR)/reports/pin_placement$(if $(filter final,$(STAGE)),,_$(STAGE)).txt

pin-compare-bad: $(STRIP_DIR)/$(STAGE).def
	PIN_BASE_DEF=$(BASE_DIR)/$(STAGE).def PIN_STRIP_DEF=$< bash tests/cases/pins_bad/run.sh

# PIN TABLE
# Every pin of a revision stays where its release 1.1 ECO layout put it. The committed table of each revision
# is written from that layout (PIN_TABLE_DEF), and pin-table-check holds the final layout against it.
# pin-table-bad mutates a layout that passes (the final layout unless PIN_TABLE_DEF names another) and sees
# each bad copy fail.
PIN_TABLE = constraints/pins_release_1.1_$(REVISION).tsv
PIN_OTHER_REVISION = $(if $(filter strip,$(REVISION)),base,strip)

.PHONY: pin-table pin-table-check pin-table-bad

pin-table:
	@test -n "$(PIN_TABLE_DEF)" || { echo "PIN_TABLE_DEF must name the release 1.1 ECO layout of the $(REVISION) revision"; exit 1; }
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) $(PIN_TABLE) --command "make pin-table REVISION=$(REVISION)" \
	  --source "the release 1.1 $(REVISION) ECO layout"

pin-table-check: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/pin_table.py --check $(PIN_TABLE) $< --report $(FLOW_DIR)/reports/pin_table.txt \
	  --pending signoff/pending --revision $(REVISION)

pin-table-bad: $(if $(PIN_TABLE_DEF),,$(FLOW_DIR)/final.def)
	PIN_TABLE=$(PIN_TABLE) PIN_REVISION=$(REVISION) PIN_TABLE_DEF=$(or $(PIN_TABLE_DEF),$(FLOW_DIR)/final.def) PIN_OTHER_TABLE=constraints/pins_release_1.1_$(PIN_OTHER_REVISION).tsv \
	  PIN_BAD_DIR=$(abspath $(BUILD))/pin_table_bad bash tests/cases/pin_table_bad/run.sh

# MEMORY TABLE
# The supply straps are cut around each memory, so every memory stays where the release 1.4 layout of its
# revision put it, whose supply pin shapes are those of release 1.1. The committed table of each revision is
# written from that layout (MEMORY_TABLE_DEF), the floorplan places the memories from it, and
# memory-table-check holds the final layout to it. memory-table-bad sees the check fail on bad copies.
.PHONY: memory-table memory-table-check memory-table-bad

memory-table:
	@test -n "$(MEMORY_TABLE_DEF)" || { echo "MEMORY_TABLE_DEF must name the release 1.4 layout of the $(REVISION) revision"; exit 1; }
	python3 scripts/memory_table.py $(MEMORY_TABLE_DEF) $(MEMORY_TABLE) --command "make memory-table REVISION=$(REVISION)" \
	  --source "the release 1.4 $(REVISION) layout"

memory-table-check: $(FLOW_DIR)/final.def
	@mkdir -p $(FLOW_DIR)/reports
	python3 scripts/memory_table.py --check $(MEMORY_TABLE) $< --report $(FLOW_DIR)/reports/memory_table.txt > /dev/null || \
	  { grep '^FAIL' $(FLOW_DIR)/reports/memory_table.txt; exit 1; }
	@tail -1 $(FLOW_DIR)/reports/memory_table.txt

memory-table-bad: $(FLOW_DIR)/final.def
	MEMORY_TABLE=$(MEMORY_TABLE) MEMORY_TABLE_DEF=$< MEMORY_BAD_DIR=$(abspath $(BUILD))/memory_table_bad/$(REVISION) \
	  bash tests/cases/memory_table_bad/run.sh

# MEMORY EDGES
# Sign-off's drc takes the kit's memories as black boxes, so it never holds the shapes inside one memory
# against those inside its neighbour. memory-edges cuts a ring around every memory's boundary out of the
# routed GDS and runs the kit's main deck and extra rules on it (scripts/memory_edge_drc.py).
# memory-edges-bad sees it fail on a copy with one pair of memories back to back, on a copy with a memory
# taken out and on a missing file, and pass the unmodified pair.
MEMORY_EDGES_THREADS ?= 8
.PHONY: memory-edges memory-edges-bad

memory-edges: $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/reports
	$(KLAYOUT_PYTHON) scripts/memory_edge_drc.py $< --top chirk_chest --expect 14 --threads $(MEMORY_EDGES_THREADS) \
	  --run-dir $(BUILD)/memory_edges/$(REVISION) --report $(FLOW_DIR)/reports/memory_edges.txt > /dev/null || \
	  { grep '^FAIL' $(FLOW_DIR)/reports/memory_edges.txt; exit 1; }
	@tail -1 $(FLOW_DIR)/reports/memory_edges.txt

memory-edges-bad: $(FLOW_DIR)/final.gds
	PYTHON_EXE=$(KLAYOUT_PYTHON) MEMORY_EDGES_THREADS=$(MEMORY_EDGES_THREADS) MEMORY_EDGES_BAD_LAYOUT=$(abspath $<) \
	  MEMORY_EDGES_BAD_DIR=$(abspath $(BUILD))/memory_edges_bad/$(REVISION) bash tests/cases/memory_edges_bad/run.sh

# MUTANT SURVIVORS
# The survivors of the 1.2 draw that change a gate's enable in the output unit are proved at that unit's ports
# (survivor-shadow and survivor-shadow-bad in scripts/equiv/units.mk, where survivor-units holds the equivalence
# checker's own jobs). survivor-proofs-block keeps the earlier runs, each survivor against the RTL, sequential, at
# the block's ports with scan_en held at 0. A lost reset leaves the register's start value to the inputs (a core
# reset that ends before a clock edge).
SURVIVOR_DIR := $(BUILD)/mutants
SURVIVOR_PROOF := scripts/mutants/survivor_proof.sh

.PHONY: survivor-proofs survivor-proofs-block survivor-proof-bad

survivor-proofs: survivor-shadow

survivor-proofs-block:
	$(SURVIVOR_PROOF) $(SURVIVOR_DIR) delay_gate_test 'connect -port g_lane[3].u_lane.u_gate_delay.u_cell \SCE 1'"'"'1'
	$(SURVIVOR_PROOF) $(SURVIVOR_DIR) multiplied_tap_reset 'connect -port $$driver$$g_lane[1].u_lane.g_column[0].u_column.multiplied_tap \ALOAD 1'"'"'1' \
	  'g_lane[1].u_lane.g_column[0].u_column.multiplied_tap'
	$(SURVIVOR_PROOF) $(SURVIVOR_DIR) read_valid_reset 'connect -port $$driver$$g_lane[0].u_lane.u_sequencer.read_valid \ALOAD 1'"'"'1' \
	  'g_lane[0].u_lane.u_sequencer.read_valid'

# An irq register that loads 1 must be found different.
survivor-proof-bad:
	! $(SURVIVOR_PROOF) $(SURVIVOR_DIR) irq_bad 'connect -port $$driver$$u_regs.irq \D 1'"'"'1'

# SPARE REPORT
# The spare islands, spare tap gates and metal revision bits of the routed layout against the spare list, with
# their clocks at the slow corner on the layout's extraction. It also writes the spare view for the hand-off.
# spare-report-bad writes bad copies of the routed layout under $(BUILD)/spare_bad and sees each fail.
.PHONY: spare-report spare-report-bad

spare-report: $(FLOW_DIR)/final.def
	$(PNR_RUN) scripts/spare_report.tcl > $(FLOW_DIR)/spare_report.log 2>&1 || { grep -E '^FAIL' $(FLOW_DIR)/spare_report.log; tail -3 $(FLOW_DIR)/spare_report.log; exit 1; }
	@grep '^LISTED' $(FLOW_DIR)/spare_report.log || true
	@sed -n '/^Spare cells of/,/^tap_gate /{/^tap_gate /!p}' $(FLOW_DIR)/spare_report.log

spare-report-bad: $(FLOW_DIR)/final.def
	SPARE_TOOL="$(PNR_RUN)" SPARE_BAD_DIR=$(abspath $(BUILD))/spare_bad/$(REVISION) bash tests/cases/spare_bad/run.sh
include scripts/equiv/units.mk
include scripts/mutants/survivors.mk
