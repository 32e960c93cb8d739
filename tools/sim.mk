SIM_DIR = build/sim
SIM_SEED ?= 1
SIM_MODELS = tb/cells/ICGx1_ASAP7_75t_SL.v tb/models/sram_model.v \
	$(foreach macro,$(ASAP7_MACROS),tb/models/$(macro).v)
SIM_CELLS = $(SIM_DIR)/cells/asap7_L.v $(SIM_DIR)/cells/asap7_SL.v
ASAP7_CELL_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v) \
	$(FLOW_HOME)/platforms/asap7/verilog/stdcell/empty.v

# cell models
# The kit has models of its RVT cells only, so each flavour used gets a renamed copy. The
# clock gate keeps the bench model, and flop and latch outputs get 10 ps, so that data never
# races a clock that passes through gates in zero-delay simulation.
$(SIM_DIR)/cells/asap7_%.v: $(ASAP7_CELL_MODELS) tools/sim.mk
	@mkdir -p $(@D)
	@test -n "$(ASAP7_CELL_MODELS)" || { echo "no ASAP7 cell models"; exit 1; }
	for file in $(ASAP7_CELL_MODELS); do \
		awk '/^module ICGx1_ASAP7_75t_R[ (;]/ && "$*" == "SL" {skip = 1} !skip {print} /^endmodule/ {skip = 0}' $$file \
			| sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
			-e 's/^\(\s*\)buf (\(QN\{0,1\}\), int_fwire_\(IQN\{0,1\}\));/\1buf #0.01 (\2, int_fwire_\3);/'; \
	done > $@.new
	mv $@.new $@

# $(call sim_run,FOLDER,TOP,FILES,PLUSARGS,PASS_LINE)
define sim_run
	@mkdir -p $(1)
	printf '%s\n' $(3) > $(1)/files.f
	rm -f $(1)/sim.pass
	$(SIM_RUN) -f $(1)/files.f --top $(2) --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
		+seed=$(SIM_SEED) $(4) > $(1)/sim.log 2>&1 || { tail -30 $(1)/sim.log; exit 1; }
	@grep -q '^$(5)$$' $(1)/sim.log || { tail -30 $(1)/sim.log; echo "no '$(5)' in $(1)/sim.log"; exit 1; }
	grep -h '^$(5)$$' $(1)/sim.log > $(1)/sim.pass
endef

# four-state reset check
SIM_RTL_FILES ?= $(RTL_FILES)
RESET_X_NETLIST ?= $(SYNTH_DIR)/sf_slice.synth.v
SCAN_NETLIST ?= $(EQUIV_DIR)/netlists/3_scan.v

$(SIM_DIR)/reset_x_rtl/sim.pass: $(SIM_RTL_FILES) $(SIM_MODELS) tb/sf_reset_x_tb.sv
	$(call sim_run,$(@D),sf_reset_x_tb,$(SIM_RTL_FILES) $(SIM_MODELS) tb/sf_reset_x_tb.sv,,X CHECK PASS)

$(SIM_DIR)/reset_x_synth/sim.pass: $(RESET_X_NETLIST) $(SIM_CELLS) $(SIM_MODELS) tb/sf_reset_x_tb.sv
	$(call sim_run,$(@D),sf_reset_x_tb,$(SIM_CELLS) $(SIM_MODELS) $< tb/sf_reset_x_tb.sv,,X CHECK PASS)

# scan shift through every chain of the stitched netlist
$(SIM_DIR)/scan/chains.txt: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	python3 scripts/scan_chains.py $< --out $@ > $(@D)/chains.log || { rm -f $@; cat $(@D)/chains.log; exit 1; }
	tail -1 $(@D)/chains.log

$(SIM_DIR)/scan/sim.pass: $(SIM_DIR)/scan/chains.txt $(SCAN_NETLIST) $(SIM_CELLS) $(SIM_MODELS) tb/sf_scan_tb.sv
	$(call sim_run,$(@D),sf_scan_tb,$(SIM_CELLS) $(SIM_MODELS) $(SCAN_NETLIST) tb/sf_scan_tb.sv,+chains=$<,SCAN SHIFT PASS)

.PHONY: reset-x scan-shift
reset-x: $(SIM_DIR)/reset_x_rtl/sim.pass $(SIM_DIR)/reset_x_synth/sim.pass
scan-shift: $(SIM_DIR)/scan/sim.pass

# SRAM enables over the idle, quarter-load and full-load runs, and the migratory run for its
# pattern ops, with the monitor bound into the bench. The design starts from a two-state random
# state, SRAM words included, as the power runs do, with the reset synchronizers left to their
# held reset.
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
SRAM_ENABLE_DIR = $(SIM_DIR)/sram_enables
SRAM_ENABLE_RUNS = idle quarter workload migratory
REPORT_DIR ?= build/reports

$(SIM_DIR)/start_state.f: $(SIM_RTL_FILES) $(SIM_MODELS) scripts/start_state.py
	@mkdir -p $(@D)
	python3 scripts/start_state.py --top sf_slice --out $(@D)/start_state.txt $(SIM_RTL_FILES) $(SIM_MODELS)
	sed 's/^/--two-state-module /' $(@D)/start_state.txt > $@

$(SRAM_ENABLE_DIR)/%/sim.pass: $(SIM_RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/sf_sram_monitor.sv $(SIM_DIR)/start_state.f
	$(call sim_run,$(@D),sf_slice_tb,$(SIM_RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) tb/sf_sram_monitor.sv,-f $(SIM_DIR)/start_state.f --two-state=random:$(SIM_SEED) +test=$* $(BENCH_PERIOD) +sram_trace=$(@D)/trace.txt,BENCH PASS)

$(SRAM_ENABLE_DIR)/cases.pass: scripts/sram_enables.py scripts/test_sram_enables.py $(wildcard tests/cases/sram_enables_*.txt)
	@mkdir -p $(@D)
	python3 scripts/test_sram_enables.py > $@.log || { cat $@.log; exit 1; }
	mv $@.log $@

$(REPORT_DIR)/sram_enables.txt: $(SRAM_ENABLE_DIR)/cases.pass $(foreach run,$(SRAM_ENABLE_RUNS),$(SRAM_ENABLE_DIR)/$(run)/sim.pass)
	@mkdir -p $(@D)
	python3 scripts/sram_enables.py $(foreach run,$(SRAM_ENABLE_RUNS),$(run)=$(SRAM_ENABLE_DIR)/$(run)/trace.txt) \
		--report $@.new > $(SRAM_ENABLE_DIR)/check.log || { cat $(SRAM_ENABLE_DIR)/check.log; rm -f $@.new; exit 1; }
	mv $@.new $@
	tail -1 $@

.PHONY: sram-enables
sram-enables: $(REPORT_DIR)/sram_enables.txt

# victim buffer fill rule
# The checker reaches inside the design, so sign-off's bench leaves it out and the simulator binds
# it into the runs that fill the victim buffer. A run passes only if its checkers counted a fill.
FILL_RULE_DIR = $(SIM_DIR)/fill_rule
FILL_RULE_CHECKER = tb/checkers/sf_victim_buffer_rules.sv
FILL_RULE_RUNS = workload replay migratory backpressure random
FILL_RULE_FILLS = ^victim buffer rules .*: [1-9][0-9]* fills$$

# seed 3, as in the bench's list
$(FILL_RULE_DIR)/random/sim.pass: override SIM_SEED = 3

$(FILL_RULE_DIR)/%/sim.pass: $(SIM_RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(FILL_RULE_CHECKER)
	$(call sim_run,$(@D),sf_slice_tb,$(SIM_RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(FILL_RULE_CHECKER),+test=$* $(BENCH_PERIOD),BENCH PASS)
	@grep '$(FILL_RULE_FILLS)' $(@D)/sim.log >> $@ || { rm -f $@; echo "no fill checked in $(@D)/sim.log"; exit 1; }

# The mutant runs come after the clean runs, so that only a checker seen to pass is judged
# on the mutant. A run that fails without the checker's message does not count.
FILL_RULE_MUTANT_DIR = $(SIM_DIR)/fill_rule_mutant
FILL_RULE_PATCH = tests/cases/fault_fill_unreserved.patch
FILL_RULE_MUTANT_RUNS = replay migratory
FILL_RULE_MUTANT_RTL = $(addprefix $(FILL_RULE_MUTANT_DIR)/,$(RTL_FILES))
FILL_RULE_MESSAGE = sf_victim_buffer_rules\.sv:[0-9]*: victim buffer \(fill\|settle\) of entry

$(FILL_RULE_MUTANT_DIR)/rtl.stamp: $(RTL_FILES) $(FILL_RULE_PATCH)
	rm -rf $(@D)/rtl
	mkdir -p $(@D)
	cp -r rtl $(@D)/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D) < $(FILL_RULE_PATCH)
	touch $@

$(FILL_RULE_MUTANT_DIR)/%/caught.txt: $(FILL_RULE_MUTANT_DIR)/rtl.stamp $(SIM_MODELS) $(BENCH_FILES) $(FILL_RULE_CHECKER) \
		$(foreach run,$(FILL_RULE_RUNS),$(FILL_RULE_DIR)/$(run)/sim.pass)
	@mkdir -p $(@D)
	printf '%s\n' $(FILL_RULE_MUTANT_RTL) $(SIM_MODELS) $(BENCH_FILES) $(FILL_RULE_CHECKER) > $(@D)/files.f
	rm -f $@
	status=0; $(SIM_RUN) -f $(@D)/files.f --top sf_slice_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
		+seed=$(SIM_SEED) +test=$* $(BENCH_PERIOD) > $(@D)/sim.log 2>&1 || status=$$?; \
	echo "exit $$status" > $(@D)/status.txt; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(@D)/sim.log; then \
		tail -30 $(@D)/sim.log; echo "the mutant passed $*"; exit 1; \
	fi
	@grep '$(FILL_RULE_MESSAGE)' $(@D)/sim.log > $@.new \
		|| { tail -30 $(@D)/sim.log; echo "no fill rule failure in $(@D)/sim.log"; exit 1; }
	mv $@.new $@
	head -1 $@

.PHONY: fill-rule fill-rule-mutant
fill-rule: $(foreach run,$(FILL_RULE_RUNS),$(FILL_RULE_DIR)/$(run)/sim.pass)
fill-rule-mutant: $(foreach run,$(FILL_RULE_MUTANT_RUNS),$(FILL_RULE_MUTANT_DIR)/$(run)/caught.txt)

# The quarter run must fail at the spacing of 3 that it had before, which accepts a request every
# three cycles. The simulator exits 0 after a bench failure, so only the log is judged.
QUARTER_REFUSAL_DIR = $(SIM_DIR)/quarter_spacing

$(QUARTER_REFUSAL_DIR)/sim.pass: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(@D)/files.f
	rm -f $@
	$(SIM_RUN) -f $(@D)/files.f --top sf_slice_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
		+seed=$(SIM_SEED) +test=quarter +quarter_spacing=3 $(BENCH_PERIOD) > $(@D)/sim.log 2>&1 || true
	@! grep -q '^BENCH PASS' $(@D)/sim.log || { tail -30 $(@D)/sim.log; echo "the quarter run passed at a spacing of 3"; exit 1; }
	@grep '^BENCH FAIL quarter load accepts [0-9.]* requests a cycle, outside 0.24 to 0.26$$' $(@D)/sim.log > $@.new \
		|| { tail -30 $(@D)/sim.log; echo "no rate failure in $(@D)/sim.log"; exit 1; }
	mv $@.new $@
	cat $@

.PHONY: quarter-refusal
quarter-refusal: $(QUARTER_REFUSAL_DIR)/sim.pass

# A surplus answer in the cycle right after the last one due must be dropped and counted in
# CNT_DROPPED. The testbench plays that case alone. poppy exits 0 after a bench failure, so only
# the log is judged.
SURPLUS_RUN_DIR = $(SIM_DIR)/surplus_count
SURPLUS_RUN_CASE = tests/cases/dirty_shared_surplus_next.hex

$(SURPLUS_RUN_DIR)/sim.pass: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) $(SURPLUS_RUN_CASE)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(@D)/files.f
	rm -f $@
	$(SIM_RUN) -f $(@D)/files.f --top sf_slice_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
		+seed=$(SIM_SEED) +test=replay +case=$(SURPLUS_RUN_CASE) $(BENCH_PERIOD) > $(@D)/sim.log 2>&1 \
		|| { tail -30 $(@D)/sim.log; exit 1; }
	@if grep '^BENCH FAIL' $(@D)/sim.log; then echo "surplus count: BENCH FAIL in $(@D)/sim.log"; exit 1; fi
	@grep -q '^BENCH PASS$$' $(@D)/sim.log || { tail -30 $(@D)/sim.log; echo "no BENCH PASS in $(@D)/sim.log"; exit 1; }
	grep -h '^BENCH PASS$$' $(@D)/sim.log > $@

.PHONY: surplus-count
surplus-count: $(SURPLUS_RUN_DIR)/sim.pass

# One bank alone must take a request every two cycles from back-to-back ReadShared misses, over
# all sets and then over four sets, where nearly every miss evicts and snoops. The run fails below
# 0.49 requests a cycle in either window. As for the surplus count, only the log is judged.
BANK_RATE_DIR = $(SIM_DIR)/bank_rate

$(BANK_RATE_DIR)/sim.pass: $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) > $(@D)/files.f
	rm -f $@
	$(SIM_RUN) -f $(@D)/files.f --top sf_slice_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
		+seed=$(SIM_SEED) +test=bank_rate $(BENCH_PERIOD) > $(@D)/sim.log 2>&1 \
		|| { tail -30 $(@D)/sim.log; exit 1; }
	@grep '^FIGURE bank_' $(@D)/sim.log || { tail -30 $(@D)/sim.log; echo "no rate in $(@D)/sim.log"; exit 1; }
	@if grep '^BENCH FAIL' $(@D)/sim.log; then echo "bank rate: BENCH FAIL in $(@D)/sim.log"; exit 1; fi
	@test $$(grep -c '^FIGURE bank_' $(@D)/sim.log) -eq 2 || { echo "bank rate: not two windows in $(@D)/sim.log"; exit 1; }
	@grep -q '^BENCH PASS$$' $(@D)/sim.log || { tail -30 $(@D)/sim.log; echo "no BENCH PASS in $(@D)/sim.log"; exit 1; }
	grep -h '^BENCH PASS$$' $(@D)/sim.log > $@

.PHONY: bank-rate
bank-rate: $(BANK_RATE_DIR)/sim.pass
