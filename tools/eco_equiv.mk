# release 1.2: equivalence of the ECO netlist with the patched RTL, in the two links of the base
ECO_EQUIV_DIR = $(ECO_DIR)/equiv
ECO_FINAL_DB ?= $(ECO_DIR)/flow/eco_final.odb

$(ECO_EQUIV_DIR)/reference/inputs.sha: FORCE $(ECO_DESIGN)
	$(call content_stamp,$@,$(ECO_RTL_FILES) tools/eco_equiv.mk,$(SLOW_LIBS) $(EQUIV_REMOVED_PORTS) $(shell $(SYNTH_RUN) --version))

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

# ECO layout against the patched synthesis, only after that has been proved against the RTL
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

# the netlist patch before placement, against the patched synthesis
# Cut points chosen on simulated values can match a rarely active net, so the patched netlist is
# proved before the layout takes it.
ECO_PATCHED_NETLIST = $(ECO_DIR)/patch/patched.v

$(ECO_EQUIV_DIR)/patch/equiv.pass: $(ECO_DIR)/patch/edits.json $(ECO_EQUIV_DIR)/synth/equiv.pass tools/equiv_job.yaml.in
	@mkdir -p $(@D)/in
	$(call remove_output_ports,$(ECO_SYNTH_DIR)/sf_slice.synth.v,$(@D)/in/synth.v)
	$(call remove_output_ports,$(ECO_PATCHED_NETLIST),$(@D)/in/net.v)
	$(call equiv_job,$(@D),'in/synth.v','in/net.v',false)

.PHONY: eco-equiv-patch
eco-equiv-patch: $(ECO_EQUIV_DIR)/patch/equiv.pass
