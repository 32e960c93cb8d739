# units against release 2.1
# The checker takes only a gate netlist as its candidate and refuses a reference there. Each unit
# is therefore synthesized alone, and its netlist is proved against its own RTL (link) and against
# release 2.1's copy. Mode strict with free registers holds both ways from the first frame, and
# mode replace shows that every start of the netlist behaves as some start of the released unit.
# The control of each unit is a copy with one fault, which the checker must refute in both modes.
RELEASED_COMMIT = 434d11d2a6e7e621118035a80b355db8ce7cd6f1
RELEASED_DIR = tb/proof/released
RELEASED_EQUIV_DIR = $(EQUIV_DIR)/released
RELEASED_EQUIV_JOBS = link released_strict released_replace control_strict control_replace
RELEASED_EQUIV_BUDGET_S ?= 900
RELEASED_EQUIV_JOB = tools/released_equiv_job.yaml.in

# every unit of the design's list but those whose function changed after release 2.1: the snoop
# tracker, the top, the bank and the grant and snoop outputs, whose credit loops were shortened
RELEASED_EQUIV_UNITS = sf_clock_gate sf_sync sf_reset_sync sf_sram_tag sf_sram_sharer sf_sram_pattern \
	sf_bank_queue sf_tag_match sf_migratory sf_hazard sf_bank_update sf_intake sf_csr sf_victim_buffer

# The victim buffer gained the output entry_last and nothing else, so that output is taken off its
# netlist for the proofs against the released copy.
sf_victim_buffer_ADDED = entry_last

# wrappers read beside a unit, on both sides
sf_hazard_SUPPORT = rtl/sf_clock_gate.sv
sf_intake_SUPPORT = rtl/sf_clock_gate.sv
sf_victim_buffer_SUPPORT = rtl/sf_clock_gate.sv
sf_csr_SUPPORT = rtl/sf_clock_gate.sv rtl/sf_sync.sv
RELEASED_EQUIV_SUPPORT = $(sort $(foreach unit,$(RELEASED_EQUIV_UNITS),$($(unit)_SUPPORT)))

# clocks, clk where none is given
# The control rule takes one clock, so it is off for the two-clock register unit, whose crossings
# are then left to sign-off.
sf_tag_match_CLOCKS =
sf_migratory_CLOCKS =
sf_bank_update_CLOCKS =
sf_csr_CLOCKS = clk pclk
sf_csr_CONTROL_RULE = off
released_clocks = $(if $(filter undefined,$(origin $(1)_CLOCKS)),clk,$($(1)_CLOCKS))
released_control_rule = $(or $($(1)_CONTROL_RULE),on)

# control faults, each of which must match its file exactly once
sf_clock_gate_FAULT = .ENA  (enable),
sf_clock_gate_FAULT_INTO = .ENA  (test_enable),
sf_sync_FAULT = q <= stage;
sf_sync_FAULT_INTO = q <= d;
sf_reset_sync_FAULT = rst_n_out <= stage;
sf_reset_sync_FAULT_INTO = rst_n_out <= 1'b1;
sf_sram_tag_FAULT = .we_in   (we),
sf_sram_tag_FAULT_INTO = .we_in   (ce),
sf_sram_sharer_FAULT = .we_in   (we),
sf_sram_sharer_FAULT_INTO = .we_in   (ce),
sf_sram_pattern_FAULT = .we_in   (we),
sf_sram_pattern_FAULT_INTO = .we_in   (ce),
sf_bank_queue_FAULT = assign leave = pop && !empty;
sf_bank_queue_FAULT_INTO = assign leave = pop;
sf_tag_match_FAULT = assign live = |entry[30:28];
sf_tag_match_FAULT_INTO = assign live = |entry[29:28];
sf_migratory_FAULT = assign migratory_down = fields[6] && confidence_down >= threshold;
sf_migratory_FAULT_INTO = assign migratory_down = fields[6] && confidence_down > threshold;
sf_hazard_FAULT = .enable      (capture),
sf_hazard_FAULT_INTO = .enable      (1'b1),
sf_bank_update_FAULT = assign predicted = modified_hit && way_migratory && cfg_mig_en;
sf_bank_update_FAULT_INTO = assign predicted = modified_hit && way_migratory;
sf_intake_FAULT = .enable      (accept | push | move),
sf_intake_FAULT_INTO = .enable      (accept | push),
sf_csr_FAULT = assign event_wake = !core_rst_n | bank_events_raw | events_held;
sf_csr_FAULT_INTO = assign event_wake = !core_rst_n | bank_events_raw;
sf_victim_buffer_FAULT = || release_take || op_take
sf_victim_buffer_FAULT_INTO = || op_take

# released copies
# The copies are committed. This rule writes them again from the release's commit, with the suffix
# _released on each module name and nothing else changed.
.PHONY: released-copies
released-copies:
	@mkdir -p $(RELEASED_DIR)
	for unit in $(RELEASED_EQUIV_UNITS); do \
		git show $(RELEASED_COMMIT):rtl/$$unit.sv | sed "1s/^module $$unit\b/module $${unit}_released/" \
			> $(RELEASED_DIR)/$$unit.sv.new || exit 1; \
		grep -q "^module $${unit}_released\b" $(RELEASED_DIR)/$$unit.sv.new || { echo "$$unit: no module line"; exit 1; }; \
		mv $(RELEASED_DIR)/$$unit.sv.new $(RELEASED_DIR)/$$unit.sv; \
	done

shell_word = '$(subst ','\'',$(1))'

$(RELEASED_EQUIV_DIR)/%/control.sv: rtl/%.sv tools/released_equiv.mk
	@mkdir -p $(@D)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); count = text.count(sys.argv[2]); \
		sys.exit(f"control fault matched {count} times") if count != 1 else None; \
		open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
		$< $(call shell_word,$($*_FAULT)) $(call shell_word,$($*_FAULT_INTO)) $@

# references
$(RELEASED_EQUIV_DIR)/%/reference/released.v: $(RELEASED_DIR)/%.sv $(RELEASED_EQUIV_SUPPORT) tools/released_equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_RUN) ref --top $*_released $(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/released.findings \
		-o $@ $($*_SUPPORT) $< > $(@D)/released.log 2>&1 || { rm -f $@; tail -20 $(@D)/released.log; exit 1; }
	@if grep -q '^stop' $(@D)/released.findings; then rm -f $@; grep '^stop' $(@D)/released.findings; exit 1; fi

$(RELEASED_EQUIV_DIR)/%/reference/current.v: rtl/%.sv $(RELEASED_EQUIV_SUPPORT) tools/released_equiv.mk
	@mkdir -p $(@D)
	$(SYNTH_RUN) ref --top $* $(addprefix --lib ,$(SLOW_LIBS)) --findings $(@D)/current.findings \
		-o $@ $($*_SUPPORT) $< > $(@D)/current.log 2>&1 || { rm -f $@; tail -20 $(@D)/current.log; exit 1; }
	@if grep -q '^stop' $(@D)/current.findings; then rm -f $@; grep '^stop' $(@D)/current.findings; exit 1; fi

# netlists
# Registers that no reset sets keep their own power-up, so that the hazard unit's two copies of
# the victim stay two, as the released RTL has them.
# $(call released_netlist,SOURCE)
define released_netlist
	@mkdir -p $(@D)
	$(SYNTH_RUN) --top $* $(addprefix --lib ,$(SLOW_LIBS)) --period 833 --same-polarity --registers keep \
		--keep-power-up --provable --threads $(THREADS) -o $@ $($*_SUPPORT) $(1) > $(basename $@).log 2>&1 \
		|| { rm -f $@; tail -20 $(basename $@).log; exit 1; }
endef

$(RELEASED_EQUIV_DIR)/%/netlist/current.v: rtl/%.sv $(RELEASED_EQUIV_SUPPORT) tools/released_equiv.mk
	$(call released_netlist,$<)

$(RELEASED_EQUIV_DIR)/%/netlist/control.v: $(RELEASED_EQUIV_DIR)/%/control.sv $(RELEASED_EQUIV_SUPPORT) tools/released_equiv.mk
	$(call released_netlist,$<)

# An output added after the release leaves the port list of a netlist's copy and becomes a wire
# there, with the rule of the full-design proofs.
# $(call released_ports,NETLIST,COPY)
define released_ports
	$(if $($*_ADDED),sed $(foreach port,$($*_ADDED),$(call port_removal,$(port))),cat) $(1) > $(2)
	@for port in $($*_ADDED); do \
		if grep -q -E "^ *output .*\b$$port;" $(2) || sed -n '1,/);/p' $(2) | grep -q -E "\b$$port\b"; then \
			rm -f $(2); echo "released equivalence: $$port still a port of $(2)"; exit 1; fi; \
	done
endef

$(RELEASED_EQUIV_DIR)/%/netlist/current_released_ports.v: $(RELEASED_EQUIV_DIR)/%/netlist/current.v
	$(call released_ports,$<,$@)

$(RELEASED_EQUIV_DIR)/%/netlist/control_released_ports.v: $(RELEASED_EQUIV_DIR)/%/netlist/control.v
	$(call released_ports,$<,$@)

.PRECIOUS: $(RELEASED_EQUIV_DIR)/%/control.sv $(RELEASED_EQUIV_DIR)/%/reference/released.v \
	$(RELEASED_EQUIV_DIR)/%/reference/current.v $(RELEASED_EQUIV_DIR)/%/netlist/current.v \
	$(RELEASED_EQUIV_DIR)/%/netlist/control.v $(RELEASED_EQUIV_DIR)/%/netlist/current_released_ports.v \
	$(RELEASED_EQUIV_DIR)/%/netlist/control_released_ports.v

# A proof passes on exit 0 alone and a control on exit 1 alone. Any other end, no answer within
# the budget among them, fails the target and leaves no verdict.
# $(call released_job,GOLDEN_TOP,MODE,REGISTERS,EXPECTED_EXIT)
define released_job
	@mkdir -p $(@D)/in
	cp $< $(@D)/in/golden.v
	cp $<.boxes $(@D)/in/golden.v.boxes
	cp $(word 2,$^) $(@D)/in/candidate.v
	sed -e "s|@GOLDEN_TOP@|$(1)|" -e "s|@TOP@|$*|" -e "s|@MODE@|$(2)|" -e "s|@REGISTERS@|$(3)|" \
		-e "s|@LIBERTY@|$(call yaml_list,$(abspath $(SLOW_LIBS)))|" \
		-e "s|@CLOCKS@|$(call yaml_list,$(call released_clocks,$*))|" \
		-e "s|@CONTROL_RULE@|$(call released_control_rule,$*)|" \
		-e "s|@BUDGET@|$(RELEASED_EQUIV_BUDGET_S)|" \
		-e "s|@THREADS@|$(THREADS)|" \
		$(RELEASED_EQUIV_JOB) > $(@D)/job.yaml
	rm -f $@
	cd "$$(realpath $(@D))" || exit 1; start=$$(date +%s); \
		$(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
		verdict="$$(grep -h -o 'Verdict: .*' run.log | head -1)"; \
		echo "$*/$(notdir $(@D)): $$verdict"; \
		if [ $$status -ne $(4) ] || [ -z "$$verdict" ]; then \
			tail -5 run.log; echo "$*/$(notdir $(@D)): exit $$status where $(4) was expected"; exit 1; fi; \
		echo "$$verdict ($$(( $$(date +%s) - start )) s)" > verdict.txt
endef

$(RELEASED_EQUIV_DIR)/%/link/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/current.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/current.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*,strict,free,0)

$(RELEASED_EQUIV_DIR)/%/released_strict/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/current_released_ports.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,strict,free,0)

$(RELEASED_EQUIV_DIR)/%/released_replace/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/current_released_ports.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,replace,free,0)

$(RELEASED_EQUIV_DIR)/%/control_strict/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/control_released_ports.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,strict,free,1)

$(RELEASED_EQUIV_DIR)/%/control_replace/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/control_released_ports.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,replace,free,1)

RELEASED_EQUIV_VERDICTS = $(foreach unit,$(RELEASED_EQUIV_UNITS),\
	$(foreach job,$(RELEASED_EQUIV_JOBS),$(RELEASED_EQUIV_DIR)/$(unit)/$(job)/verdict.txt))

.PHONY: released-equiv
released-equiv: $(RELEASED_EQUIV_VERDICTS)
	@for unit in $(RELEASED_EQUIV_UNITS); do \
		for job in $(RELEASED_EQUIV_JOBS); do \
			verdict=$(RELEASED_EQUIV_DIR)/$$unit/$$job/verdict.txt; \
			expected='^Verdict: EQUIVALENT (exit 0)'; \
			case $$job in control*) expected='^Verdict: NOT-EQUIVALENT (exit 1)';; esac; \
			echo "$$unit $$job: $$(cat $$verdict)"; \
			grep -q "$$expected" $$verdict || { echo "$$unit $$job: unexpected verdict"; exit 1; }; \
		done; \
	done
	@echo "RELEASED EQUIVALENCE PASS"
