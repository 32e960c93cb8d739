SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include scripts/targets.mk
include scripts/grid.mk
include scripts/handoff.mk
include tools/equiv.mk
include tools/released_equiv.mk
include tools/sim.mk
include tb/proof/proof.mk
include models/model.mk

SIGNOFF_CONFIG = signoff/sf_slice_compact.toml
SLOW_GRADE_CONFIG = signoff/sf_slice.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-steps signoff-function route-gate signoff-early signoff clean

all: place picture

# checks run at every landing
# Three lanes run side by side. The flow lane builds the layout at full size through the routed
# stage's ECO round and its gate, the function lane runs what needs the sources alone, and the
# check lane runs each layout check once the flow has made what it reads, with the layout-free
# simulations first. A part of the check lane waits for the flow part of the same number.
CI_FLOW_1 = synth
CI_FLOW_2 = place
CI_FLOW_3 = stitch
CI_FLOW_4 = route-gate

CI_FUNCTION = signoff-function released-equiv fill-rule fill-rule-mutant

CI_CHECKS_0 = quarter-refusal sram-enables surplus-count bank-rate
CI_CHECKS_1 = equiv-synth reset-x
CI_CHECKS_2 = signoff-early check-floorplan check-power-sources macro-straps
CI_CHECKS_3 = scan-shift
CI_CHECKS_4 = spare-cells equiv-5_route delay-cells

CI_FLOW_PARTS = ci-flow-1 ci-flow-2 ci-flow-3 ci-flow-4
CI_CHECKS_PARTS = ci-checks-0 ci-checks-1 ci-checks-2 ci-checks-3 ci-checks-4
CI_STEPS = $(CI_FLOW_1) $(CI_FLOW_2) $(CI_FLOW_3) $(CI_FLOW_4) $(CI_FUNCTION) \
	$(CI_CHECKS_0) $(CI_CHECKS_1) $(CI_CHECKS_2) $(CI_CHECKS_3) $(CI_CHECKS_4)

# 15 cores in all
# The flow lane keeps the build's four threads, because synthesis and layout take the thread count
# as a setting and CI must check the layout that make signoff builds.
CI_FLOW_THREADS = 4
CI_FUNCTION_THREADS = 7
CI_CHECKS_THREADS = 4

# Only the flow lane builds these. The other lanes take them as they are (make -o), so that they
# never start a stage of their own, nor rewrite a stage's stamp while the flow lane reads it.
CI_FLOW_FILES = $(SYNTH_DIR)/sf_slice.synth.v $(foreach stage,2_place 3_scan 4_cts 5_route 6_eco,$(FLOW_DIR)/$(stage).odb)

CI_DIR = build/ci

# $(call ci_steps,STEPS,THREADS,MAKE OPTIONS)
# Each step prints its verdict and time. A failed step stops neither its lane nor a later part,
# and the verdicts are counted once every lane has ended.
define ci_steps
	@for step in $(1); do \
		echo "=== $$step"; start=$$(date +%s); \
		if $(MAKE) $(3) THREADS=$(2) $$step; then verdict=passed; else verdict=FAILED; fi; \
		echo "=== $$step $$verdict in $$(( $$(date +%s) - start )) s"; \
		echo $$step >> $(CI_DIR)/$$verdict; \
	done
endef

.PHONY: $(CI_FLOW_PARTS) ci-function $(CI_CHECKS_PARTS)

ci-flow-2: ci-flow-1
ci-flow-3: ci-flow-2
ci-flow-4: ci-flow-3
ci-checks-1: ci-checks-0 ci-flow-1
ci-checks-2: ci-checks-1 ci-flow-2
ci-checks-3: ci-checks-2 ci-flow-3
ci-checks-4: ci-checks-3 ci-flow-4

$(CI_FLOW_PARTS): ci-flow-%:
	$(call ci_steps,$(CI_FLOW_$*),$(CI_FLOW_THREADS),)

ci-function:
	$(call ci_steps,$(CI_FUNCTION),$(CI_FUNCTION_THREADS),$(addprefix -o ,$(CI_FLOW_FILES)))

$(CI_CHECKS_PARTS): ci-checks-%:
	$(call ci_steps,$(CI_CHECKS_$*),$(CI_CHECKS_THREADS),$(addprefix -o ,$(CI_FLOW_FILES)))

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) -j 3 --output-sync=target -k ci-flow-4 ci-function ci-checks-4; status=$$?; \
	passed=$$(cat $(CI_DIR)/passed 2> /dev/null | wc -l); failed=$$(cat $(CI_DIR)/FAILED 2> /dev/null | wc -l); \
	seconds=$$(( $$(date +%s) - start )); \
	echo "ci: $$passed of $(words $(CI_STEPS)) steps passed, $$failed failed, wall time $$((seconds / 60)) min $$((seconds % 60)) s"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_STEPS)) ]

ci-steps:
	@echo $(CI_STEPS)

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# router violations and negative slack after the routed stage's ECO round, unless a pending list
# names them
route-gate: $(FLOW_DIR)/6_eco.odb
	scripts/test_route_gate.sh
	python3 scripts/route_gate.py --log $(FLOW_DIR)/6_eco.log --pending tb/pending $(wildcard signoff/pending)

signoff-early: $(FLOW_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# the final layout
# It is named to a second make on its command line, because the prerequisites of a rule take a
# variable's global value and not the one that a target sets for itself.
# The scan shift runs on the final netlist, so that the chains are checked through the buffers and
# hold cells that the tree and repair put into them.
FINAL_LAYOUT = TARGET_DB=$(FLOW_DIR)/6_final.odb TARGET_DEF=$(FLOW_DIR)/6_final.def \
	TARGET_SPEF=$(FLOW_DIR)/6_eco.spef TARGET_CLOCK_TREE=1 \
	TARGET_STAGE="routed design $(FLOW_DIR)/6_final, extracted parasitics" \
	SCAN_NETLIST=$(EQUIV_DIR)/netlists/6_final.v

# the project's own scripts on the final layout
FINAL_CHECKS = views targets check-targets power-groups macro-straps ir-map reset-x scan-shift sram-enables equiv-6_final final-clock \
	final-check-floorplan final-spare-cells route-gate check-power-sources delay-cells

# the floorplan check against the released pin table and the spare-cell check, on the final layout
.PHONY: final-check-floorplan final-spare-cells
final-check-floorplan: $(FLOW_DIR)/6_final.odb
	python3 scripts/check_floorplan.py --settings flow/flow.mk --floorplan-def $(FLOW_DIR)/1_scan.def \
		--def $(FLOW_DIR)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --pin-table $(PIN_TABLE)

final-spare-cells: $(FLOW_DIR)/6_final.odb
	python3 scripts/spare_cells.py --def $(FLOW_DIR)/6_final.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
		--prefix $(SPARE_PREFIX) --group $(SPARE_GROUP) --max-distance $(SPARE_REACH_LIMIT)

# insertion delay and skew of the final database, on its extraction
$(FLOW_DIR)/6_final_clock.rpt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_eco.spef scripts/clock_report.tcl
	$(call clock_report,$<,$(FLOW_DIR)/6_eco.spef,$@)

.PHONY: final-clock
final-clock: $(FLOW_DIR)/6_final_clock.rpt

.PHONY: final-checks
final-checks: $(FINAL_CHECKS)

# the whole sign-off of the final layout, after the project's own scripts on it; SIGNOFF_FLAGS
# takes --record or --release
# The sign-off command runs even when one of the scripts fails, so that one build gives every
# failure, and make fails if either does. It stays on a line of its own, since make -n runs every
# line that calls make.
SIGNOFF_FLAGS ?=

signoff: final
	@mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/final_checks.failed
	$(MAKE) -k $(FINAL_LAYOUT) final-checks || touch $(SIGNOFF_OUT)/final_checks.failed
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT)/full $(SIGNOFF_FLAGS)
	@if [ -e $(SIGNOFF_OUT)/final_checks.failed ]; then echo "signoff: a final check failed, see above"; exit 1; fi

# the same layout against the 1.2 GHz grade's constraints and budgets, timing checks only
.PHONY: slow-grade-timing
slow-grade-timing: final
	signoff run $(SLOW_GRADE_CONFIG) -D flow=$(FLOW_DIR) --only timing --out $(SIGNOFF_OUT)/slow_grade

clean:
	rm -rf build/synth build/flow build/signoff
