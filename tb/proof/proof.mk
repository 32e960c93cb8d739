# mutants that change no output
# Each bank with the registers and the core reset synchronizer is proved equal to the same logic
# mutated, from a start of zeros with the core clock toggling at every step and every other input
# free. The other banks' events are free too, so the eight proofs chain from the design to the
# mutant in every bank. lost_reset is the pattern-parity event flop without its reset,
# results_open the results gate held open and state_open the victim buffer's entry-state gate
# held open. The control mutation must be refuted, and a proof
# that ends undecided fails.
MUTANT_PROOF_DIR = $(SIM_DIR)/mutant_proof
MUTANT_PROOF_BANKS = 0 1 2 3 4 5 6 7
MUTANT_PROOF_MUTATIONS = lost_reset results_open state_open
MUTANT_PROOF_INPUTS = $(RTL_FILES) tb/proof/mutant_proof.tcl tb/proof/sf_event_proof_top.sv \
	tb/proof/sf_event_proof_clock.v tb/cells/ICGx1_ASAP7_75t_SL.v
MUTANT_PROOF_COMMAND = dprove -a -F 8 -T 900

$(MUTANT_PROOF_DIR)/%/miter.aig: $(MUTANT_PROOF_INPUTS)
	@mkdir -p $(@D)
	PROOF_MUTATION=$(firstword $(subst _bank, ,$*)) PROOF_BANK=$(lastword $(subst _bank, ,$*)) PROOF_WORK=$(@D) \
		yosys -q -c tb/proof/mutant_proof.tcl -l $(@D)/yosys.log > /dev/null || { tail -20 $(@D)/yosys.log; exit 1; }

$(MUTANT_PROOF_DIR)/%/verdict.txt: $(MUTANT_PROOF_DIR)/%/miter.aig
	(cd $(@D) && timeout 1800 yosys-abc -c "read miter.aig; $(MUTANT_PROOF_COMMAND)" > dprove.log 2>&1); \
		grep -h '^Networks are' $(@D)/dprove.log > $@.new || echo "no verdict" > $@.new
	mv $@.new $@

.PRECIOUS: $(MUTANT_PROOF_DIR)/%/miter.aig

.PHONY: mutant-proof
mutant-proof: $(foreach mutation,$(MUTANT_PROOF_MUTATIONS),$(foreach bank,$(MUTANT_PROOF_BANKS),\
		$(MUTANT_PROOF_DIR)/$(mutation)_bank$(bank)/verdict.txt)) $(MUTANT_PROOF_DIR)/control_bank0/verdict.txt
	@grep -q '^Networks are not equivalent' $(MUTANT_PROOF_DIR)/control_bank0/verdict.txt \
		|| { echo "control mutation not refuted: $$(cat $(MUTANT_PROOF_DIR)/control_bank0/verdict.txt)"; exit 1; }
	@for mutation in $(MUTANT_PROOF_MUTATIONS); do \
		for bank in $(MUTANT_PROOF_BANKS); do \
			echo "$$mutation bank $$bank: $$(cat $(MUTANT_PROOF_DIR)/$${mutation}_bank$$bank/verdict.txt)"; \
			grep -q '^Networks are equivalent' $(MUTANT_PROOF_DIR)/$${mutation}_bank$$bank/verdict.txt || exit 1; \
		done; \
	done
	@echo "MUTANT PROOF PASS"
