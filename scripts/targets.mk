REPORT_DIR = build/reports
ACTIVITY_DIR = build/power

# layout under measurement
# The placed design stands in until the routed one exists. For the routed design, set
# TARGET_DB and TARGET_DEF to the final layout, TARGET_SPEF to its extraction and
# TARGET_CLOCK_TREE to 1.
TARGET_DB ?= $(FLOW_DIR)/2_place.odb
TARGET_DEF ?= $(FLOW_DIR)/2_place.def
TARGET_SPEF ?=
TARGET_CLOCK_TREE ?= 0
TARGET_STAGE ?= placed design, parasitics estimated from placement
TARGET_NETLIST = $(ACTIVITY_DIR)/sf_slice.v

# power at the typical corner, as sign-off takes it
POWER_LIBS = $(call asap7_cells,TT) $(ASAP7_MACRO_LIBS)
POWER_LOADS = workload quarter idle
POWER_SEEDS = 1 2 3
POWER_RUNS = $(foreach load,$(POWER_LOADS),$(foreach seed,$(POWER_SEEDS),$(load)-s$(seed)))
# the runs that the group tables, the IR run and the hand-off take
REPORT_SEED = 1
POWER_SCOPE = sf_slice_tb/dut
# each macro's power at full load for the drop, that of the 1.4 GHz grade
MACRO_MW = fakeram7_256x256=7.0 fakeram_256x128=4.08 fakeram_256x64=2.33
export POWER_LIBS POWER_SCOPE

# flops allowed to run free
SYNCHRONIZERS = *_sync.* u_core_reset.* u_ready_reset.* u_apb_reset.*

# IR drop
IR_SCALE = 1.25
IR_SUPPLY = 0.7
IR_BUMPS = $(FLOW_DIR)/bumps.txt

include tools/activity.mk

# the bench logs give the windows of the reports
.PRECIOUS: $(ACTIVITY_DIR)/%.bench.log $(ACTIVITY_DIR)/%.nets.saif $(ACTIVITY_DIR)/%.pins.saif

.PHONY: targets power-ratios gating vt ir-scaled activity check-targets

targets: power-ratios gating vt ir-scaled sram-enables

# netlist of the layout
$(TARGET_NETLIST): $(TARGET_DB)
	@mkdir -p $(@D)
	NETLIST_DESIGN=$< NETLIST_OUT=$@ $(PNR_RUN) scripts/write_netlist.tcl > $(ACTIVITY_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(ACTIVITY_DIR)/netlist.log; exit 1; }

# kit cell models under every threshold suffix, a copy outside the repository
$(ACTIVITY_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

$(ACTIVITY_DIR)/gate.f: $(ACTIVITY_DIR)/cells.v $(TARGET_NETLIST) design.json
	printf '%s\n' $(ACTIVITY_DIR)/cells.v tb/models/sram_model.v $(foreach macro,$(ASAP7_MACROS),tb/models/$(macro).v) \
		$(TARGET_NETLIST) $(BENCH_FILES) > $@

# toggles of every net, spread onto the layout's cell pins
$(ACTIVITY_DIR)/%.pins.saif: $(ACTIVITY_DIR)/%.nets.saif $(TARGET_DEF)
	python3 scripts/saif_pins.py --saif $< --def $(TARGET_DEF) --scope $(POWER_SCOPE) --out $@

activity: $(foreach run,$(POWER_RUNS),$(ACTIVITY_DIR)/$(run).pins.saif)

# power of each load
$(ACTIVITY_DIR)/%.power.json: $(ACTIVITY_DIR)/%.pins.saif $(TARGET_DB) scripts/power_report.tcl
	POWER_DESIGN=$(TARGET_DB) POWER_SPEF=$(TARGET_SPEF) POWER_CLOCK_TREE=$(TARGET_CLOCK_TREE) \
	POWER_ACTIVITY=$< POWER_OUT=$(ACTIVITY_DIR)/$*.power \
		$(PNR_RUN) scripts/power_report.tcl > $(ACTIVITY_DIR)/$*.power.log 2>&1 \
		|| { rm -f $@; tail -20 $(ACTIVITY_DIR)/$*.power.log; exit 1; }

power-ratios: $(foreach run,$(POWER_RUNS),$(ACTIVITY_DIR)/$(run).power.json $(ACTIVITY_DIR)/$(run).bench.log)
	python3 scripts/power_ratio.py --design "$(TARGET_STAGE)" --macro-mw $(MACRO_MW) \
		$(foreach run,$(POWER_RUNS),--run $(run):$(ACTIVITY_DIR)/$(run).power:$(ACTIVITY_DIR)/$(run).bench.log) \
		--report $(REPORT_DIR)/power_ratios.txt

gating: $(TARGET_NETLIST)
	python3 scripts/gating_report.py --netlist $< --lef $(SC_LEF) $(MACRO_LEF) \
		--synchronizers $(foreach pattern,$(SYNCHRONIZERS),'$(pattern)') --spares '$(SPARE_PREFIX)*' \
		--report $(REPORT_DIR)/gating.txt

# The SLVT share counts the design's own cells. Spare cells are all LVT and would lower it, so
# the share is taken on a copy of the layout without them.
vt: $(TARGET_DEF)
	@mkdir -p $(REPORT_DIR)
	awk -v prefix=$(SPARE_PREFIX) -v out=$(REPORT_DIR)/vt_design.def \
		'/^COMPONENTS /{inside = 1} /^END COMPONENTS/{inside = 0} \
		inside && $$1 == "-" && index($$2, prefix) == 1 {spares++; next} {print > out} \
		END {print "spare cells           " spares + 0 " (" prefix "*), left out of the share"}' \
		$< > $(REPORT_DIR)/vt_spares.txt
	python3 scripts/vt_report.py $(REPORT_DIR)/vt_design.def --report $(REPORT_DIR)/vt.txt; status=$$?; \
		tee -a $(REPORT_DIR)/vt.txt < $(REPORT_DIR)/vt_spares.txt; exit $$status

# The run's exit is not trusted alone, the report needs both rails from its log.
# The make file is a prerequisite too, since it holds the macros' power.
$(REPORT_DIR)/ir/ir.log: $(ACTIVITY_DIR)/workload-s$(REPORT_SEED).pins.saif $(TARGET_DB) $(IR_BUMPS) scripts/ir_scaled.tcl \
		scripts/targets.mk
	@mkdir -p $(@D)
	IR_DESIGN=$(TARGET_DB) IR_SPEF=$(TARGET_SPEF) IR_CLOCK_TREE=$(TARGET_CLOCK_TREE) IR_ACTIVITY=$< \
	IR_SCALE=$(IR_SCALE) IR_SUPPLY=$(IR_SUPPLY) IR_BUMPS=$(IR_BUMPS) IR_OUT=$(@D)/ir \
	IR_MACRO_MW="$(subst =, ,$(MACRO_MW))" \
		$(PNR_RUN) scripts/ir_scaled.tcl > $@ 2>&1 || true

ir-scaled: $(REPORT_DIR)/ir/ir.log
	python3 scripts/ir_report.py --log $< --design "$(TARGET_STAGE)" --report $(REPORT_DIR)/ir_scaled.txt

# Each check is run again on inputs made faulty by the recipes, and must fail on every one.
check-targets: activity $(foreach run,$(POWER_RUNS),$(ACTIVITY_DIR)/$(run).power.json) $(TARGET_NETLIST) \
		$(REPORT_DIR)/ir/ir.log
	python3 scripts/test_targets.py --cases tests/cases/target_faults.txt --work $(REPORT_DIR)/faults \
		--netlist $(TARGET_NETLIST) --def $(TARGET_DEF) --power $(ACTIVITY_DIR) --seed $(REPORT_SEED) --log $(REPORT_DIR)/ir/ir.log \
		--lef $(SC_LEF) $(MACRO_LEF)
