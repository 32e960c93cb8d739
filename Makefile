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
include eco/patch.mk
include eco/eco.mk
include tools/eco_equiv.mk

SIGNOFF_CONFIG = signoff/sf_slice.toml
ECO_SIGNOFF_CONFIG = signoff/sf_slice_eco1.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-steps signoff-function eco-function route-gate signoff-early signoff clean

all: place picture

# checks run at every landing
CI_STEPS = signoff-function route-gate equiv-synth equiv-5_route released-equiv check-floorplan macro-straps signoff-early reset-x scan-shift sram-enables \
	quarter-refusal eco-function eco-equiv-synth

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# the function checks of the ECO on the patched copy
eco-function: $(ECO_DESIGN)
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/eco_function

# router violations and negative slack of the routed stage, unless tb/pending lists them
route-gate: $(FLOW_DIR)/5_route.odb
	scripts/test_route_gate.sh
	python3 scripts/route_gate.py --log $(FLOW_DIR)/5_route.log --pending tb/pending

signoff-early: $(FLOW_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# the final layout
# It is named to a second make on its command line, because the prerequisites of a rule take a
# variable's global value and not the one that a target sets for itself.
FINAL_LAYOUT = TARGET_DB=$(FLOW_DIR)/6_final.odb TARGET_DEF=$(FLOW_DIR)/6_final.def \
	TARGET_SPEF=$(FLOW_DIR)/6_eco.spef TARGET_CLOCK_TREE=1 \
	TARGET_STAGE="routed design $(FLOW_DIR)/6_final, extracted parasitics"

# the project's own scripts on the final layout
FINAL_CHECKS = views targets check-targets power-groups macro-straps ir-map reset-x scan-shift equiv-6_final final-clock

# insertion delay and skew of the final database, on its extraction
$(FLOW_DIR)/6_final_clock.rpt: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_eco.spef scripts/clock_report.tcl
	$(call clock_report,$<,$(FLOW_DIR)/6_eco.spef,$@)

.PHONY: final-clock
final-clock: $(FLOW_DIR)/6_final_clock.rpt

.PHONY: final-checks
final-checks: $(FINAL_CHECKS)

# the whole sign-off of route-6 and of the ECO layout, each after the project's own scripts on
# the same layout; SIGNOFF_FLAGS takes --record or --release
# The ECO is judged even when route-6 fails, and make fails if either does.
SIGNOFF_FLAGS ?=

.PHONY: signoff-base signoff-eco
signoff-base: final
	$(MAKE) $(FINAL_LAYOUT) final-checks
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT)/full $(SIGNOFF_FLAGS)

signoff-eco: eco-layout
	$(MAKE) eco-final-checks
	signoff run $(ECO_SIGNOFF_CONFIG) -D flow=$(ECO_FLOW_DIR) -D start=$(FLOW_DIR) --out $(SIGNOFF_OUT)/eco1 $(SIGNOFF_FLAGS)

signoff:
	$(MAKE) signoff-base; base=$$?; $(MAKE) signoff-eco; eco=$$?; \
		echo "route-6 sign-off exit $$base, ECO sign-off exit $$eco"; test $$base -eq 0 -a $$eco -eq 0

clean:
	rm -rf build/synth build/flow build/signoff build/eco
