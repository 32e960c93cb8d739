ECO_DIR ?= build/eco
ECO_FLOW_DIR ?= $(ECO_DIR)/flow

export ECO_SCRIPTS := eco/flow

# start of the patch: the released routed database and its chains
export ECO_START_DB ?= $(FLOW_DIR)/6_final.odb
export ECO_BASE_CHAINS ?= $(FLOW_DIR)/3_scan.chains
export ECO_EDITS ?= $(ECO_DIR)/patch/edits.json
export ECO_TCL_PACKAGES ?= /usr/share/tcltk
export ECO_START_RECORD ?= $(ECO_FLOW_DIR)/eco_start.txt

# Every stage runs on four threads, whatever the rest of the build uses, so that its results
# repeat exactly.
ECO_THREADS := 4

ECO_PATCH_VARS := ECO_TCL_PACKAGES CTS_SINK_DIAMETER
ECO_SCAN_VARS := SCAN_EXCLUDE SCAN_LOCKUP_CELL SCAN_CHAINS SCAN_ENABLE_LEAF_FANOUT CTS_SINK_CLUSTER
# Long nets of the patch get a repeater at least every ECO_MAX_WIRE_LENGTH um before routing.
export ECO_MAX_WIRE_LENGTH := 150
ECO_PLACE_VARS := ECO_MAX_WIRE_LENGTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENT GRT_ADJUSTMENT_M2
ECO_ROUTE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENT GRT_ADJUSTMENT_M2 ROUTE_TIME_LIMIT
# Repair stops after ECO_REPAIR_ROUNDS rounds, or once a round gains less than ECO_REPAIR_LEAST_GAIN ps.
export ECO_REPAIR_ROUNDS := 6
export ECO_REPAIR_LEAST_GAIN := 2
ECO_REPAIR_VARS := SETUP_MARGIN HOLD_MARGIN HOLD_CELLS ROUTE_TIME_LIMIT ECO_REPAIR_ROUNDS ECO_REPAIR_LEAST_GAIN
# A base hold buffer on a path within ECO_FIX_SETUP_MARGIN ps of failing setup takes a quicker cell
# only where the fast corners keep ECO_HOLD_SWAP_MARGIN ps over the hold margin.
export ECO_HOLD_SWAP_MARGIN := 2
export ECO_FIX_SETUP_MARGIN := 5
ECO_FIX_VARS := HOLD_MARGIN ECO_HOLD_SWAP_MARGIN ECO_FIX_SETUP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENT GRT_ADJUSTMENT_M2 ROUTE_TIME_LIMIT
ECO_FINISH_VARS := DECAP_CELLS FILL_CELLS ROUTE_TIME_LIMIT GDS_FILES LAYER_MAP

.PHONY: eco-layout eco-picture eco-layout-faults

$(ECO_FLOW_DIR)/patch.stamp: FORCE $(ECO_EDITS) $(ECO_START_DB)
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/patch.tcl $(ECO_EDITS) $(ECO_START_DB),$(call settings,ECO_PATCH_VARS))

$(ECO_FLOW_DIR)/scan.stamp: FORCE $(ECO_FLOW_DIR)/eco_1_patch.odb
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/scan.tcl $(ECO_FLOW_DIR)/eco_1_patch.odb $(ECO_BASE_CHAINS),$(call settings,ECO_SCAN_VARS))

$(ECO_FLOW_DIR)/place.stamp: FORCE $(ECO_FLOW_DIR)/eco_2_scan.odb
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/place.tcl $(FLOW_SDC) $(SHIFT_SDC) $(ECO_FLOW_DIR)/eco_2_scan.odb,$(call settings,ECO_PLACE_VARS))

$(ECO_FLOW_DIR)/route.stamp: FORCE $(ECO_FLOW_DIR)/eco_3_place.odb
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/route.tcl $(FLOW_SDC) $(SHIFT_SDC) $(ECO_FLOW_DIR)/eco_3_place.odb,$(call settings,ECO_ROUTE_VARS))

$(ECO_FLOW_DIR)/repair.stamp: FORCE $(ECO_FLOW_DIR)/eco_4_route.odb
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/repair.tcl $(FLOW_SDC) $(SHIFT_SDC) $(ECO_FLOW_DIR)/eco_4_route.odb $(ECO_FLOW_DIR)/eco_4_route.spef,$(call settings,ECO_REPAIR_VARS))

$(ECO_FLOW_DIR)/fix.stamp: FORCE $(ECO_FLOW_DIR)/eco_5_repair.odb
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/fix.tcl $(FLOW_SDC) $(SHIFT_SDC) $(ECO_FLOW_DIR)/eco_5_repair.odb $(ECO_FLOW_DIR)/eco_5_repair.spef $(ECO_FLOW_DIR)/eco_resized.txt,$(call settings,ECO_FIX_VARS))

$(ECO_FLOW_DIR)/finish.stamp: FORCE $(ECO_FLOW_DIR)/eco_6_fix.odb
	$(call content_stamp,$@,flow/setup.tcl eco/flow/setup.tcl eco/flow/finish.tcl flow/merge_gds.py $(FLOW_SDC) $(SHIFT_SDC) $(ECO_FLOW_DIR)/eco_6_fix.odb $(ECO_FLOW_DIR)/eco_6_resized.txt,$(call settings,ECO_FINISH_VARS))

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
	FLOW_DIR=$(ECO_FLOW_DIR) $(PNR_RUN) $(1) > $(2) 2>&1 || { tail -20 $(2); rm -f $@; exit 1; }
endef

$(ECO_FLOW_DIR)/eco_%.odb: THREADS = $(ECO_THREADS)

$(ECO_FLOW_DIR)/eco_1_patch.odb: $(ECO_FLOW_DIR)/patch.stamp
	$(call eco_stage,eco/flow/patch.tcl,$(ECO_FLOW_DIR)/eco_1_patch.log)

$(ECO_FLOW_DIR)/eco_2_scan.odb: $(ECO_FLOW_DIR)/scan.stamp
	$(call eco_stage,eco/flow/scan.tcl,$(ECO_FLOW_DIR)/eco_2_scan.log)

$(ECO_FLOW_DIR)/eco_3_place.odb: $(ECO_FLOW_DIR)/place.stamp
	$(call eco_stage,eco/flow/place.tcl,$(ECO_FLOW_DIR)/eco_3_place.log)

$(ECO_FLOW_DIR)/eco_4_route.odb: $(ECO_FLOW_DIR)/route.stamp
	$(call eco_stage,eco/flow/route.tcl,$(ECO_FLOW_DIR)/eco_4_route.log)

$(ECO_FLOW_DIR)/eco_5_repair.odb: $(ECO_FLOW_DIR)/repair.stamp
	$(call eco_stage,eco/flow/repair.tcl,$(ECO_FLOW_DIR)/eco_5_repair.log)

$(ECO_FLOW_DIR)/eco_6_fix.odb: $(ECO_FLOW_DIR)/fix.stamp
	$(call eco_stage,eco/flow/fix.tcl,$(ECO_FLOW_DIR)/eco_6_fix.log)

$(ECO_FLOW_DIR)/eco_final.odb: $(ECO_FLOW_DIR)/finish.stamp
	$(call eco_stage,eco/flow/finish.tcl,$(ECO_FLOW_DIR)/eco_final.log)
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_FLOW_DIR)/eco_final.def -rd top_name=sf_slice \
		-rd tech=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds="$(GDS_FILES)" \
		-rd empty='fakeram.*' -rd out=$(ECO_FLOW_DIR)/eco_final.gds \
		> $(ECO_FLOW_DIR)/eco_gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_gds.log; rm -f $@; exit 1; }

# picture of the patched layout
# The new cells are highlighted, which needs the viewer's window, and the wires are hidden so
# that the highlights show.
ECO_PICTURE_HIDDEN_LAYERS := $(foreach level,1 2 3 4 5 6 7 8 9,M$(level) V$(level))

$(ECO_FLOW_DIR)/eco_final.png: $(ECO_FLOW_DIR)/eco_final.odb eco/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FLOW_DIR)/eco_final.def LAYOUT_IMAGE=$@ \
		LAYOUT_HIDDEN_LAYERS="$(ECO_PICTURE_HIDDEN_LAYERS)" LAYOUT_WIDTH=$(LAYOUT_WIDTH) \
		openroad -no_init -no_splash -gui -threads $(ECO_THREADS) eco/flow/picture.tcl > $(ECO_FLOW_DIR)/eco_picture.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/eco_picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO_FLOW_DIR)/eco_picture.log; exit 1; }

eco-layout: $(ECO_FLOW_DIR)/eco_final.odb $(ECO_FLOW_DIR)/eco_final.png

# The base flow's own stage keeps its name, and the whole patch joins it.
eco: eco-layout
eco-picture: $(ECO_FLOW_DIR)/eco_final.png

# edit list
# The netlist patch compares the start database's netlist with the synthesis of the patched RTL.
ECO_BASE_NETLIST ?= $(ECO_DIR)/patch/sf_slice.base.v
ECO_NEW_NETLIST ?= $(ECO_DIR)/synth/sf_slice.synth.v

$(ECO_BASE_NETLIST): $(ECO_START_DB) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DESIGN=$< NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(@D)/base_netlist.log 2>&1 \
		|| { tail -20 $(@D)/base_netlist.log; exit 1; }

$(ECO_DIR)/patch/edits.json: $(ECO_BASE_NETLIST) $(ECO_NEW_NETLIST) eco/plan.json eco/scripts/netlist_patch.py
	python3 eco/scripts/netlist_patch.py --base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --plan eco/plan.json \
		--libs "$(SLOW_LIBS)" --out $(@D) > $(@D)/netlist_patch.log 2>&1 || { tail -20 $(@D)/netlist_patch.log; exit 1; }

# faulty plans and edit lists, which the netlist patch must refuse
$(ECO_DIR)/patch_faults/faults.pass: $(ECO_DIR)/patch/edits.json eco/scripts/netlist_patch_faults.py \
		tests/cases/eco_edit_faults.json tests/cases/eco_plan_bank_missing.json
	@mkdir -p $(@D)
	python3 eco/scripts/netlist_patch_faults.py --base $(ECO_BASE_NETLIST) --new $(ECO_NEW_NETLIST) --plan eco/plan.json \
		--libs "$(SLOW_LIBS)" --edits $< --out $(@D) --jobs 2 > $(@D)/faults.log 2>&1 || { cat $(@D)/faults.log; exit 1; }
	tail -1 $(@D)/faults.log | tee $@

.PHONY: eco-netlist-faults
eco-netlist-faults: $(ECO_DIR)/patch_faults/faults.pass

# fault cases
# Each stage must fail on one bad input, with the message of its check. They run on the inputs
# of a finished layout, so that a check which can no longer fail is noticed.
ECO_FAULT_DIR = $(ECO_DIR)/faults

# $(call eco_fault,CASE,SCRIPT,BAD INPUT,SETTINGS,MESSAGE)
define eco_fault
	@rm -rf $(ECO_FAULT_DIR)/$(1) && mkdir -p $(ECO_FAULT_DIR)/$(1)
	@ln -s $(abspath $(ECO_FLOW_DIR))/eco_1_patch.odb $(abspath $(ECO_FLOW_DIR))/eco_2_scan.odb $(ECO_FAULT_DIR)/$(1)/
	@cp $(ECO_START_RECORD) $(ECO_FAULT_DIR)/$(1)/eco_start.txt
	python3 eco/scripts/layout_faults.py $(1) $(3) $(ECO_FAULT_DIR)/$(1)/bad_input
	@if FLOW_DIR=$(ECO_FAULT_DIR)/$(1) ECO_START_RECORD=$(ECO_FAULT_DIR)/$(1)/eco_start.txt $(4) $(PNR_RUN) $(2) > $(ECO_FAULT_DIR)/$(1)/run.log 2>&1; then \
		echo "fault case $(1): $(2) passed a bad input"; exit 1; fi
	@grep -q '$(5)' $(ECO_FAULT_DIR)/$(1)/run.log \
		|| { tail -5 $(ECO_FAULT_DIR)/$(1)/run.log; echo "fault case $(1): $(2) failed, but not with '$(5)'"; exit 1; }
	@echo "fault case $(1): $(2) failed with '$(5)'"
endef

eco-layout-faults: THREADS = $(ECO_THREADS)
eco-layout-faults: $(ECO_FLOW_DIR)/eco_final.odb
	$(call eco_fault,barred-master,eco/flow/patch.tcl,$(ECO_EDITS),ECO_EDITS=$(ECO_FAULT_DIR)/barred-master/bad_input,is barred from the layout)
	$(call eco_fault,two-drivers,eco/flow/patch.tcl,$(ECO_EDITS),ECO_EDITS=$(ECO_FAULT_DIR)/two-drivers/bad_input,drivers)
	$(call eco_fault,short-chain-list,eco/flow/scan.tcl,$(ECO_BASE_CHAINS),ECO_BASE_CHAINS=$(ECO_FAULT_DIR)/short-chain-list/bad_input,differs from the base chain list)
	$(call eco_fault,moved-start-cell,eco/flow/place.tcl,$(ECO_START_RECORD),ECO_START_RECORD=$(ECO_FAULT_DIR)/moved-start-cell/bad_input,start cells changed)

$(ECO_FLOW_DIR)/eco_final.def $(ECO_FLOW_DIR)/eco_final.spef $(ECO_FLOW_DIR)/eco_final.gds: $(ECO_FLOW_DIR)/eco_final.odb
	@test -s $@ || { echo "no $@ beside $<"; exit 1; }

# insertion delay and skew of the ECO layout, on its extraction
$(ECO_FLOW_DIR)/eco_final_clock.rpt: $(ECO_FLOW_DIR)/eco_final.odb scripts/clock_report.tcl
	$(call clock_report,$<,$(ECO_FLOW_DIR)/eco_final.spef,$@)

.PHONY: eco-final-clock eco-final-checks eco-handoff
eco-final-clock: $(ECO_FLOW_DIR)/eco_final_clock.rpt

# the project's own scripts on the ECO layout
# They are the base layout's rules, run by a second make on the ECO's database, its patched RTL
# and bench, and folders of its own. The bench list is read when the rule runs, since the patched
# copy may not exist when make starts.
ECO_BENCH_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_LAYOUT = TARGET_DB=$(ECO_FLOW_DIR)/eco_final.odb TARGET_DEF=$(ECO_FLOW_DIR)/eco_final.def \
	TARGET_SPEF=$(ECO_FLOW_DIR)/eco_final.spef TARGET_CLOCK_TREE=1 \
	TARGET_STAGE="ECO layout $(ECO_FLOW_DIR)/eco_final, extracted parasitics" \
	ACTIVITY_DIR=$(ECO_DIR)/power REPORT_DIR=$(ECO_DIR)/reports SIM_DIR=$(ECO_DIR)/sim \
	SIM_RTL_FILES="$(ECO_RTL_FILES)" BENCH_FILES="$(ECO_BENCH_FILES)" \
	RESET_X_NETLIST=$(ECO_SYNTH_DIR)/sf_slice.synth.v SCAN_NETLIST=$(ECO_DIR)/equiv/netlists/eco_final.v \
	VIEWS_DIR=$(ECO_DIR)/views VIEWS_DB=$(ECO_FLOW_DIR)/eco_final.odb VIEWS_GDS=$(ECO_FLOW_DIR)/eco_final.gds \
	HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_RUN=$(ECO_FLOW_DIR)

ECO_FINAL_CHECKS = targets check-targets power-groups macro-straps ir-map reset-x scan-shift eco-equiv eco-final-clock

eco-final-checks: eco-layout
	$(MAKE) $(ECO_LAYOUT) $(ECO_FINAL_CHECKS)
	$(MAKE) eco-equiv-patch eco-netlist-faults eco-layout-faults

eco-handoff: eco-layout
	$(MAKE) $(ECO_LAYOUT) handoff-package

# the README's picture of the ECO layout, committed with this rule as its generator
doc/sf_slice_eco1_layout.png: $(ECO_FLOW_DIR)/eco_final.odb eco/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FLOW_DIR)/eco_final.def LAYOUT_IMAGE=$@ \
		LAYOUT_HIDDEN_LAYERS="$(ECO_PICTURE_HIDDEN_LAYERS)" LAYOUT_WIDTH=800 \
		openroad -no_init -no_splash -gui -threads $(ECO_THREADS) eco/flow/picture.tcl > $(ECO_FLOW_DIR)/eco_readme_picture.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/eco_readme_picture.log; exit 1; }

.PHONY: eco-readme-picture
eco-readme-picture: doc/sf_slice_eco1_layout.png
