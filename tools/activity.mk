# gate-level activity for the power runs
# The netlist runs without delays, with the kit's cell models. Every net of the design starts at
# a value: each cell and SRAM word takes a two-state random start drawn from the run's seed, so
# that no net stays unknown through the window. The reset synchronizers are left out, since a
# drawn start would hide their asynchronous reset, and the reset held from time zero sets them.
# A first run checks that the testbench passes on the netlist and prints its measurement
# window. A second run records toggles from the start of that window and is stopped at its end,
# so the simulator exits non-zero there and the rule checks the window of the activity file
# instead. A run is named LOAD-sSEED.
GATE_SIM = $(SIM_RUN) -nospecify --timescale 1ns/1ps --threads $(THREADS)
run_load = $(word 1,$(subst -s, ,$(1)))
run_seed = $(word 2,$(subst -s, ,$(1)))
start_state = -f $(ACTIVITY_DIR)/start_state.f --two-state=random:$(call run_seed,$(1))

$(ACTIVITY_DIR)/start_state.f: $(ACTIVITY_DIR)/gate.f scripts/start_state.py
	python3 scripts/start_state.py --top sf_slice --out $(@D)/start_state.txt \
	  $$(grep -v '\(^\|/\)tb/sf_' $<)
	sed 's/^/--two-state-module /' $(@D)/start_state.txt > $@

$(ACTIVITY_DIR)/%.bench.log: $(ACTIVITY_DIR)/gate.f $(ACTIVITY_DIR)/start_state.f
	$(GATE_SIM) -f $< --top sf_slice_tb $(call start_state,$*) +test=$(call run_load,$*) $(BENCH_PERIOD) > $@.part 2>&1 \
	  || { tail -20 $@.part; exit 1; }
	grep -q '^BENCH PASS' $@.part || { tail -20 $@.part; exit 1; }
	mv $@.part $@

$(ACTIVITY_DIR)/%.nets.saif: $(ACTIVITY_DIR)/%.bench.log
	rm -f $@ $@.part
	$(GATE_SIM) -f $(ACTIVITY_DIR)/gate.f --top sf_slice_tb $(call start_state,$*) +test=$(call run_load,$*) $(BENCH_PERIOD) \
	  --activity $@.part --activity-scope sf_slice_tb.dut \
	  --activity-from $$(python3 scripts/activity_window.py --log $< --field start_ps) \
	  -timeout $$(python3 scripts/activity_window.py --log $< --field end_ps) \
	  > $(ACTIVITY_DIR)/$*.window.log 2>&1 || true
	python3 scripts/activity_window.py --log $< --saif $@.part
	mv $@.part $@
