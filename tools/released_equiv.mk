# units against their released versions
# The checker takes only a gate netlist as its candidate and refuses a reference there. The changed
# unit is therefore synthesized, and its netlist is proved against its own RTL (link) and against
# the released RTL. Mode strict with free registers holds both ways from the first frame, and
# mode replace shows that every start of the netlist behaves as some start of the released unit.
# The control is the changed unit with one fault in a clock gate enable, which the checker must
# refute in both modes.
RELEASED_DIR = tb/proof/released
RELEASED_EQUIV_DIR = $(EQUIV_DIR)/released
# sf_csr left the list with release 1.2, whose MIG_MASK register changed its function on purpose.
RELEASED_EQUIV_UNITS = sf_intake sf_grant_out
RELEASED_EQUIV_JOBS = link released_strict released_replace control_strict control_replace
RELEASED_EQUIV_BUDGET_S ?= 900
RELEASED_EQUIV_SUPPORT = rtl/sf_clock_gate.sv
RELEASED_EQUIV_JOB = tools/released_equiv_job.yaml.in

sf_intake_SUPPORT = rtl/sf_clock_gate.sv
sf_grant_out_SUPPORT = rtl/sf_clock_gate.sv

sf_intake_CLOCKS = clk
sf_grant_out_CLOCKS = clk

sf_intake_CONTROL_RULE = on
sf_grant_out_CONTROL_RULE = on

# control faults
sf_intake_FAULT = .enable      (accept | push | move),
sf_intake_FAULT_INTO = .enable      (accept | push),
sf_grant_out_FAULT = .enable      (pulse_wake),
sf_grant_out_FAULT_INTO = .enable      (wake),

$(RELEASED_EQUIV_DIR)/%/control.sv: rtl/%.sv tools/released_equiv.mk
	@mkdir -p $(@D)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); count = text.count(sys.argv[2]); \
		sys.exit(f"control fault matched {count} times") if count != 1 else None; \
		open(sys.argv[4], "w").write(text.replace(sys.argv[2], sys.argv[3]))' \
		$< '$($*_FAULT)' '$($*_FAULT_INTO)' $@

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
# $(call released_netlist,SOURCE)
define released_netlist
	@mkdir -p $(@D)
	$(SYNTH_RUN) --top $* $(addprefix --lib ,$(SLOW_LIBS)) --period 833 --same-polarity --registers keep \
		--provable --threads $(THREADS) -o $@ $($*_SUPPORT) $(1) > $(basename $@).log 2>&1 \
		|| { rm -f $@; tail -20 $(basename $@).log; exit 1; }
endef

$(RELEASED_EQUIV_DIR)/%/netlist/current.v: rtl/%.sv $(RELEASED_EQUIV_SUPPORT) tools/released_equiv.mk
	$(call released_netlist,$<)

$(RELEASED_EQUIV_DIR)/%/netlist/control.v: $(RELEASED_EQUIV_DIR)/%/control.sv $(RELEASED_EQUIV_SUPPORT) tools/released_equiv.mk
	$(call released_netlist,$<)

.PRECIOUS: $(RELEASED_EQUIV_DIR)/%/control.sv $(RELEASED_EQUIV_DIR)/%/reference/released.v \
	$(RELEASED_EQUIV_DIR)/%/reference/current.v $(RELEASED_EQUIV_DIR)/%/netlist/current.v \
	$(RELEASED_EQUIV_DIR)/%/netlist/control.v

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
		-e "s|@CLOCKS@|$(call yaml_list,$($*_CLOCKS))|" \
		-e "s|@CONTROL_RULE@|$($*_CONTROL_RULE)|" \
		-e "s|@BUDGET@|$(RELEASED_EQUIV_BUDGET_S)|" \
		-e "s|@THREADS@|$(THREADS)|" \
		$(RELEASED_EQUIV_JOB) > $(@D)/job.yaml
	rm -f $@
	cd "$$(realpath $(@D))" || exit 1; start=$$(date +%s); \
		$(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; \
		verdict="$$(grep -h -o 'Verdict: .*' run.log | head -1)"; \
		echo "$$verdict"; \
		if [ $$status -ne $(4) ] || [ -z "$$verdict" ]; then \
			tail -5 run.log; echo "$*/$(notdir $(@D)): exit $$status where $(4) was expected"; exit 1; fi; \
		echo "$$verdict ($$(( $$(date +%s) - start )) s)" > verdict.txt
endef

$(RELEASED_EQUIV_DIR)/%/link/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/current.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/current.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*,strict,free,0)

$(RELEASED_EQUIV_DIR)/%/released_strict/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/current.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,strict,free,0)

$(RELEASED_EQUIV_DIR)/%/released_replace/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/current.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,replace,free,0)

$(RELEASED_EQUIV_DIR)/%/control_strict/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/control.v $(RELEASED_EQUIV_JOB)
	$(call released_job,$*_released,strict,free,1)

$(RELEASED_EQUIV_DIR)/%/control_replace/verdict.txt: $(RELEASED_EQUIV_DIR)/%/reference/released.v \
		$(RELEASED_EQUIV_DIR)/%/netlist/control.v $(RELEASED_EQUIV_JOB)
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
