# release 2.1: the metal-only change on route-7's final database
ECO_FLOW_DIR = $(ECO_DIR)/flow
export ECO_START_DB ?= $(FLOW_DIR)/6_final.odb
export ECO_START_SPEF ?= $(FLOW_DIR)/6_eco.spef
# a spare is taken only within the specification's reach of the cell that it serves (um)
export ECO_SPARE_REACH := $(SPARE_REACH_LIMIT)

# the layers that the new wires may take
export ECO_ROUTING_LAYERS := M2-M3

# The stage runs on four threads, whatever the rest of the build uses, so that its results repeat.
ECO_THREADS := 4
METAL_ECO_VARS := ECO_SPARE_REACH ECO_ROUTING_LAYERS SPARE_PREFIX MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT GDS_FILES LAYER_MAP

.PHONY: eco-layout

$(ECO_FLOW_DIR)/metal.stamp: FORCE $(ECO_START_DB)
	$(call content_stamp,$@,flow/setup.tcl eco/flow/metal.tcl flow/merge_gds.py $(FLOW_SDC) $(SHIFT_SDC) $(ECO_START_DB) $(ECO_START_SPEF),$(call settings,METAL_ECO_VARS))

$(ECO_FLOW_DIR)/eco_final.odb: THREADS = $(ECO_THREADS)
$(ECO_FLOW_DIR)/eco_final.odb: $(ECO_FLOW_DIR)/metal.stamp
	FLOW_DIR=$(ECO_FLOW_DIR) $(PNR_RUN) eco/flow/metal.tcl > $(ECO_FLOW_DIR)/eco_final.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/eco_final.log; rm -f $@; exit 1; }
	klayout -zz -r flow/merge_gds.py -rd def_file=$(ECO_FLOW_DIR)/eco_final.def -rd top_name=sf_slice \
		-rd tech=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds="$(GDS_FILES)" \
		-rd empty='fakeram.*' -rd out=$(ECO_FLOW_DIR)/eco_final.gds \
		> $(ECO_FLOW_DIR)/eco_gds.log 2>&1 || { tail -20 $(ECO_FLOW_DIR)/eco_gds.log; rm -f $@; exit 1; }

$(ECO_FLOW_DIR)/eco_final.def $(ECO_FLOW_DIR)/eco_final.spef $(ECO_FLOW_DIR)/eco_final.gds: $(ECO_FLOW_DIR)/eco_final.odb
	@test -s $@ || { echo "no $@ beside $<"; exit 1; }

eco-layout: $(ECO_FLOW_DIR)/eco_final.odb

$(ECO_FLOW_DIR)/eco_spares.txt: $(ECO_FLOW_DIR)/eco_final.odb
	@test -s $@ || { echo "no $@ beside $<"; exit 1; }

# cells used, nets rerouted and the layers whose shapes changed
$(ECO_FLOW_DIR)/eco_record.txt: $(ECO_FLOW_DIR)/eco_final.odb eco/scripts/eco_record.py
	python3 eco/scripts/eco_record.py --start $(basename $(ECO_START_DB)).def --final $(ECO_FLOW_DIR)/eco_final.def \
		--lef $(TECH_LEF) --log $(ECO_FLOW_DIR)/eco_final.log --out $@.new > $(ECO_FLOW_DIR)/eco_record.log \
		|| { cat $(ECO_FLOW_DIR)/eco_record.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	grep -A1 '^spare cells used\|^layers' $@

# router violations and negative slack of the ECO stage, unless a pending list names them
.PHONY: eco-route-gate eco-record
eco-route-gate: $(ECO_FLOW_DIR)/eco_final.odb
	python3 scripts/route_gate.py --log $(ECO_FLOW_DIR)/eco_final.log --name sf_slice_eco2 \
		--pending tb/pending $(wildcard signoff/pending)

eco-record: $(ECO_FLOW_DIR)/eco_record.txt

# the floorplan check against the released pin table
# The pins, placement and taps are read from the ECO layout. The floorplan figures, utilization
# among them, come from route-7's floorplan, which the ECO leaves as it is.
.PHONY: eco-check-floorplan eco-spare-cells
eco-check-floorplan: $(ECO_FLOW_DIR)/eco_final.odb
	python3 scripts/check_floorplan.py --settings flow/flow.mk --floorplan-def $(FLOW_DIR)/1_scan.def \
		--def $(ECO_FLOW_DIR)/eco_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --pin-table $(PIN_TABLE)

# spare cells of the ECO layout, with the ones that it uses declared, then faults in copies
eco-spare-cells: $(ECO_FLOW_DIR)/eco_spares.txt
	python3 scripts/spare_cells.py --def $(ECO_FLOW_DIR)/eco_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
		--prefix $(SPARE_PREFIX) --group $(SPARE_GROUP) --max-distance $(SPARE_REACH_LIMIT) --used $$(cat $<)
	python3 scripts/spare_cells.py --def $(ECO_FLOW_DIR)/eco_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
		--prefix $(SPARE_PREFIX) --group $(SPARE_GROUP) --max-distance $(SPARE_REACH_LIMIT) --used $$(cat $<) \
		--faults tests/cases/spare_cells_eco_faults.txt --work $(ECO_FLOW_DIR)/faults

# insertion delay and skew of the ECO layout, on its extraction
$(ECO_FLOW_DIR)/eco_final_clock.rpt: $(ECO_FLOW_DIR)/eco_final.odb scripts/clock_report.tcl
	$(call clock_report,$<,$(ECO_FLOW_DIR)/eco_final.spef,$@)

.PHONY: eco-final-clock eco-final-checks eco-handoff eco-signoff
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
	RESET_X_NETLIST=$(ECO_SYNTH_DIR)/sf_slice.synth.v SCAN_NETLIST=$(ECO_EQUIV_DIR)/netlists/eco_final.v \
	VIEWS_DIR=$(ECO_DIR)/views VIEWS_DB=$(ECO_FLOW_DIR)/eco_final.odb VIEWS_GDS=$(ECO_FLOW_DIR)/eco_final.gds \
	HANDOFF_DIR=$(ECO_DIR)/handoff HANDOFF_RUN=$(ECO_FLOW_DIR) USED_SPARES=$(ECO_FLOW_DIR)/eco_spares.txt

ECO_FINAL_CHECKS = views targets check-targets power-groups macro-straps ir-map reset-x scan-shift sram-enables \
	eco-final-clock eco-equiv eco-check-floorplan eco-spare-cells eco-record eco-route-gate

eco-final-checks: eco-layout eco-source
	$(MAKE) $(ECO_LAYOUT) $(ECO_FINAL_CHECKS)

eco-handoff: eco-layout eco-source
	$(MAKE) $(ECO_LAYOUT) handoff-package

# the whole sign-off of the ECO layout alone; SIGNOFF_FLAGS takes --record or --release
ECO_SIGNOFF_CONFIG = signoff/sf_slice_eco2.toml

eco-signoff: eco-layout eco-source eco-synth
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/eco2 $(SIGNOFF_FLAGS)

# the ECO layout against the 1.2 GHz grade's constraints and budgets, timing checks only
.PHONY: eco-slow-grade-timing
eco-slow-grade-timing: eco-layout eco-source eco-synth
	signoff run $(SLOW_GRADE_CONFIG) -D flow=$(ECO_FLOW_DIR) -D final=eco_final --only timing --out $(SIGNOFF_OUT)/eco2_slow_grade

# the README's picture of the ECO layout, committed with this rule as its generator
# It shows the routed layers that the change may touch, M1 to M3, and marks the cells that it
# rewired or put to use, which needs the viewer's window.
ECO_PICTURE_HIDDEN_LAYERS := M4 M5 M6 M7 M8 M9 V3 V4 V5 V6 V7 V8

doc/sf_slice_eco2_layout.png: $(ECO_FLOW_DIR)/eco_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO_FLOW_DIR)/eco_final.def LAYOUT_IMAGE=$(abspath $@) \
		LAYOUT_HIDDEN_LAYERS="$(ECO_PICTURE_HIDDEN_LAYERS)" LAYOUT_WIDTH=640 \
		LAYOUT_MARK="$$(cat $(ECO_FLOW_DIR)/eco_marks.txt)" LAYOUT_MARK_SIZE=14 \
		openroad -no_init -no_splash -gui -threads $(ECO_THREADS) flow/picture.tcl > $(ECO_FLOW_DIR)/readme_picture.log 2>&1 \
		|| { tail -20 $(ECO_FLOW_DIR)/readme_picture.log; exit 1; }
	@test -s $@ || { tail -20 $(ECO_FLOW_DIR)/readme_picture.log; exit 1; }

.PHONY: eco-readme-picture
eco-readme-picture: doc/sf_slice_eco2_layout.png
