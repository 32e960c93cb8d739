# release 2.1: synthesis of the patched RTL and equivalence of the ECO netlist with it
# synthesis of the patched RTL, with the release's script and settings
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_SETTINGS = $(NUM_BANKS) $(THREADS) $(SLOW_LIBS) $(RTL_FILES) $(shell $(SYNTH_RUN) --version)

$(ECO_SYNTH_DIR)/inputs.sha: FORCE $(ECO_DESIGN)
	$(call content_stamp,$@,$(ECO_RTL_FILES) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl,$(ECO_SYNTH_SETTINGS))

$(ECO_SYNTH_DIR)/sf_slice.synth.v: $(ECO_SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(SYNTH_RUN) tools/synth.tcl top sf_slice banks $(NUM_BANKS) threads $(THREADS) \
	  out $(@D) sdc $(SYNTH_SDC) files "$(ECO_RTL_FILES)" libs "$(SLOW_LIBS)" \
	  > $(@D)/synth.log 2>&1 || { rm -f $@; tail -30 $(@D)/synth.log; exit 1; }
	@cat $(@D)/synth_summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/sf_slice.synth.v

# equivalence of the ECO netlist with the patched RTL, in two links as for the base layout
ECO_EQUIV_DIR = $(ECO_DIR)/equiv
ECO_FINAL_DB ?= $(ECO_DIR)/flow/eco_final.odb

$(ECO_EQUIV_DIR)/reference/inputs.sha: FORCE $(ECO_DESIGN)
	$(call content_stamp,$@,$(ECO_RTL_FILES) tools/eco.mk,$(SLOW_LIBS) $(EQUIV_REMOVED_PORTS) $(shell $(SYNTH_RUN) --version))

$(ECO_EQUIV_DIR)/reference/ref.v: $(ECO_EQUIV_DIR)/reference/inputs.sha
	$(SYNTH_RUN) ref --top sf_slice $(addprefix --lib ,$(SLOW_LIBS)) \
		$(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) --findings $(@D)/ref.findings \
		-o $@ $(ECO_RTL_FILES) > $(@D)/ref.log 2>&1 || { rm -f $@; tail -20 $(@D)/ref.log; exit 1; }
	@if grep -q '^stop' $(@D)/ref.findings; then rm -f $@; grep '^stop' $(@D)/ref.findings; exit 1; fi

# patched synthesis against the patched RTL
$(ECO_EQUIV_DIR)/synth/equiv.pass: $(ECO_EQUIV_DIR)/reference/ref.v $(ECO_SYNTH_DIR)/sf_slice.synth.v tools/equiv_job.yaml.in
	@mkdir -p $(@D)/in
	cp $< $<.boxes $(@D)/in/
	$(call remove_output_ports,$(ECO_SYNTH_DIR)/sf_slice.synth.v,$(@D)/in/net.v)
	$(call equiv_job,$(@D),['in/ref.v'$(comma) 'in/ref.v.boxes'],['in/net.v'$(comma) 'in/ref.v.boxes'],true)

# ECO layout against the patched synthesis, only after that has been proved against the patched RTL
$(ECO_EQUIV_DIR)/netlists/eco_final.v: $(ECO_FINAL_DB)
	@mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/eco_final.tcl
	$(PNR_RUN) $(@D)/eco_final.tcl > $(@D)/eco_final.log 2>&1 || { rm -f $@; tail -20 $(@D)/eco_final.log; exit 1; }

$(ECO_EQUIV_DIR)/eco_final/equiv.pass: $(ECO_EQUIV_DIR)/netlists/eco_final.v $(ECO_EQUIV_DIR)/synth/equiv.pass tools/equiv_job.yaml.in
	@mkdir -p $(@D)/in
	$(call remove_output_ports,$(ECO_SYNTH_DIR)/sf_slice.synth.v,$(@D)/in/synth.v)
	$(call remove_output_ports,$<,$(@D)/in/net.v)
	$(call equiv_job,$(@D),'in/synth.v','in/net.v',false)

.PHONY: eco-equiv-synth eco-equiv
eco-equiv-synth: $(ECO_EQUIV_DIR)/synth/equiv.pass
eco-equiv: $(ECO_EQUIV_DIR)/eco_final/equiv.pass

# surplus answer in the cycle right after the last one due
# The patched testbench plays the case alone on the patched RTL. The interface has the answer
# dropped and counted in CNT_DROPPED, which release 2.0's RTL, and so release 2.1's, does not do,
# so this run fails and stands as a listed miss outside CI. The simulator exits 0 after a bench
# failure, so only the log is judged.
SURPLUS_COUNT_DIR = $(ECO_DIR)/sim/surplus_count
SURPLUS_COUNT_CASE = tests/cases/dirty_shared_surplus_next.hex

$(SURPLUS_COUNT_DIR)/sim.pass: $(ECO_DESIGN) $(SIM_MODELS)
	@mkdir -p $(@D)
	printf '%s\n' $(ECO_RTL_FILES) $(SIM_MODELS) $(ECO_BENCH_FILES) > $(@D)/files.f
	rm -f $@
	$(SIM_RUN) -f $(@D)/files.f --top sf_slice_tb --seed $(SIM_SEED) --threads $(THREADS) -nospecify \
		+seed=$(SIM_SEED) +test=replay +case=$(SURPLUS_COUNT_CASE) $(BENCH_PERIOD) > $(@D)/sim.log 2>&1 \
		|| { tail -30 $(@D)/sim.log; exit 1; }
	@if grep '^BENCH FAIL' $(@D)/sim.log; then echo "surplus count: the case fails, a listed miss"; exit 1; fi
	@grep -q '^BENCH PASS$$' $(@D)/sim.log || { tail -30 $(@D)/sim.log; echo "no BENCH PASS in $(@D)/sim.log"; exit 1; }
	grep -h '^BENCH PASS$$' $(@D)/sim.log > $@

.PHONY: surplus-count
surplus-count: $(SURPLUS_COUNT_DIR)/sim.pass
