HANDOFF_DIR ?= build/handoff

.PHONY: power-groups check-power-groups

# power by group, on the runs of one seed
POWER_GROUP_LOADS = $(foreach load,$(POWER_LOADS),$(load):$(ACTIVITY_DIR)/$(load)-s$(REPORT_SEED).power)

# The instance table is written by the same run as the load's power report.
$(ACTIVITY_DIR)/%.power.instances.tsv: $(ACTIVITY_DIR)/%.power.json
	@test -s $@ || { echo "no instance table $@ beside $<"; exit 1; }

$(REPORT_DIR)/power_groups.txt: $(foreach load,$(POWER_LOADS),$(ACTIVITY_DIR)/$(load)-s$(REPORT_SEED).power.instances.tsv \
		$(ACTIVITY_DIR)/$(load)-s$(REPORT_SEED).bench.log) $(TARGET_NETLIST) scripts/power_groups.py scripts/netlist.py
	python3 scripts/power_groups.py --netlist $(TARGET_NETLIST) --lef $(SC_LEF) $(MACRO_LEF) \
		--design "$(TARGET_STAGE)" $(foreach load,$(POWER_GROUP_LOADS),--load $(load)) \
		$(foreach load,$(POWER_LOADS),--activity $(load):$(ACTIVITY_DIR)/$(load)-s$(REPORT_SEED).pins.saif:$(ACTIVITY_DIR)/$(load)-s$(REPORT_SEED).bench.log) \
		--report $@ \
		|| { rm -f $@; exit 1; }

power-groups: $(REPORT_DIR)/power_groups.txt check-power-groups

# the faults of the case file must each stop the grouping
check-power-groups: $(REPORT_DIR)/power_groups.txt
	python3 scripts/test_power_groups.py --cases tests/cases/power_groups_faults.txt --work $(REPORT_DIR)/power_group_faults \
		--netlist $(TARGET_NETLIST) --lef $(SC_LEF) $(MACRO_LEF) $(foreach load,$(POWER_GROUP_LOADS),--load $(load))

# hand-off package, built from the final layout like the sign-off run
HANDOFF_RUN ?= $(FLOW_DIR)
IR_MAP_FILES = VDD.png VSS.png VDD.worst.txt VSS.worst.txt

.PHONY: handoff handoff-package

handoff: final
	$(MAKE) $(FINAL_LAYOUT) handoff-package

handoff-package: final views targets power-groups ir-map
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(foreach folder,gds lef lib netlist spef sdc power ir,$(HANDOFF_DIR)/$(folder))
	cp $(VIEWS_DIR)/sf_slice.gds $(HANDOFF_DIR)/gds/
	cp $(VIEWS_DIR)/sf_slice.lef $(HANDOFF_DIR)/lef/
	cp $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/sf_slice_$(corner).lib $(VIEWS_DIR)/sf_slice_$(corner).port_clock.txt) \
		$(HANDOFF_DIR)/lib/
	cp $(VIEWS_DIR)/sf_slice.v $(HANDOFF_DIR)/netlist/
	cp $(VIEWS_DIR)/sf_slice.spef $(HANDOFF_DIR)/spef/
	cp $(FLOW_SDC) $(SHIFT_SDC) $(HANDOFF_DIR)/sdc/

# power of each load with its activity and window, the ratios of every seed
	cp $(REPORT_DIR)/power_groups.txt $(REPORT_DIR)/power_ratios.txt $(REPORT_DIR)/gating.txt $(HANDOFF_DIR)/power/
	for load in $(POWER_LOADS); do \
		run=$$load-s$(REPORT_SEED); \
		cp $(REPORT_DIR)/power_groups.$$load.txt $(HANDOFF_DIR)/power/$$load.power_groups.txt && \
		cp $(ACTIVITY_DIR)/$$run.power.json $(HANDOFF_DIR)/power/$$load.power.json && \
		cp $(ACTIVITY_DIR)/$$run.pins.saif $(HANDOFF_DIR)/power/$$load.saif && \
		python3 scripts/activity_window.py --log $(ACTIVITY_DIR)/$$run.bench.log --saif $(ACTIVITY_DIR)/$$run.pins.saif \
			> $(HANDOFF_DIR)/power/$$load.window.txt || exit 1; \
	done

# drop maps at 1.25 times full load
	for file in $(IR_MAP_FILES); do \
		test -s $(REPORT_DIR)/ir/$$file || { echo "handoff: no drop map file $(REPORT_DIR)/ir/$$file"; exit 1; }; \
	done
	cp $(REPORT_DIR)/ir/VDD.* $(REPORT_DIR)/ir/VSS.* $(REPORT_DIR)/ir_scaled.txt $(HANDOFF_DIR)/ir/

	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run "$(HANDOFF_RUN)" --design "$(TARGET_STAGE)" \
		--require $(foreach file,$(IR_MAP_FILES),ir/$(file)) \
			$(foreach corner,$(VIEW_CORNERS),lib/sf_slice_$(corner).lib lib/sf_slice_$(corner).port_clock.txt) \
			$(foreach load,$(POWER_LOADS),power/$(load).power_groups.txt power/$(load).saif power/$(load).window.txt) \
		--out $(HANDOFF_DIR)/manifest.txt
