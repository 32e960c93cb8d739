SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include flow/route.mk
include scripts/targets.mk
include scripts/grid.mk
include tools/equiv.mk
include tools/sim.mk
include models/model.mk

SIGNOFF_CONFIG = signoff/sf_slice.toml
SIGNOFF_OUT = build/signoff

.PHONY: all ci ci-steps signoff-function route-gate signoff-early signoff clean

all: place picture

# checks run at every landing
CI_STEPS = signoff-function route-gate equiv-synth equiv-5_route check-floorplan signoff-early reset-x scan-shift

ci: $(CI_STEPS)

ci-steps:
	@echo $(CI_STEPS)

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

# router violations and negative slack of the routed stage, unless signoff/pending lists them
route-gate: $(FLOW_DIR)/5_route.odb
	scripts/test_route_gate.sh
	python3 scripts/route_gate.py --log $(FLOW_DIR)/5_route.log --pending signoff/pending

signoff-early: $(FLOW_DIR)/2_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/2_place.def --out $(SIGNOFF_OUT)/early

# the whole sign-off of the final layout, after the project's own scripts on the same layout
signoff: TARGET_DB = $(FLOW_DIR)/6_final.odb
signoff: TARGET_DEF = $(FLOW_DIR)/6_final.def
signoff: TARGET_SPEF = $(FLOW_DIR)/6_eco.spef
signoff: TARGET_CLOCK_TREE = 1
signoff: TARGET_STAGE = routed design $(FLOW_DIR)/6_final, extracted parasitics
signoff: final views targets reset-x scan-shift equiv-6_final
	signoff run $(SIGNOFF_CONFIG) -D flow=$(FLOW_DIR) --out $(SIGNOFF_OUT)/full

clean:
	rm -rf build/synth build/flow build/signoff
