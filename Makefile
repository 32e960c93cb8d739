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
# They run in three lanes side by side, each a list of steps in order, so that no two lanes build
# the same file.
CI_LANE_1 = signoff-function
CI_LANE_2 = route-gate equiv-synth equiv-5_route check-floorplan spare-cells macro-straps reset-x scan-shift sram-enables \
	quarter-refusal fill-rule fill-rule-mutant signoff-early
CI_LANE_3 = released-equiv
CI_STEPS = $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)

# each step's verdict and time, and a failed step does not stop the lane
define ci_lane
	@failed=0; for step in $(1); do \
		echo "=== $$step"; start=$$(date +%s); \
		if $(MAKE) $$step; then echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
		else echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; failed=$$((failed + 1)); fi; \
	done; [ $$failed -eq 0 ]
endef

.PHONY: ci-lane-1 ci-lane-2 ci-lane-3
ci-lane-1 ci-lane-2 ci-lane-3: ci-lane-%:
	$(call ci_lane,$(CI_LANE_$*))

ci:
	$(MAKE) -j 3 --output-sync=target -k ci-lane-1 ci-lane-2 ci-lane-3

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
	final-check-floorplan final-spare-cells route-gate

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
