.PHONY: macro-straps ir-map ir-pictures

# supply pins of every macro
# The fault cases run after the check, so that a check which can no longer fail is noticed.
macro-straps: $(TARGET_DEF)
	@mkdir -p $(REPORT_DIR)
	python3 scripts/macro_straps.py --def $(TARGET_DEF) --lef $(TECH_LEF) $(MACRO_LEF) --report $(REPORT_DIR)/macro_straps.txt
	python3 scripts/test_macro_straps.py --cases tests/cases/macro_straps_faults.txt --def $(TARGET_DEF) \
		--lef $(TECH_LEF) $(MACRO_LEF) --work $(REPORT_DIR)/macro_straps_faults

# drop maps at the scaled load
# $(call ir_map,RAIL,VOLTAGES,WIDTH,OUTPUTS)
define ir_map
	python3 scripts/ir_map.py --voltages $(2) --rail $(1) --supply $(IR_SUPPLY) \
		--def $(TARGET_DEF) --lef $(MACRO_LEF) --bumps $(IR_BUMPS) --width $(3) \
		--title "$(1) at $(IR_SCALE) times full load, $(TARGET_STAGE)" $(4)
endef

# A voltage file with no rows must stop the map, and is tried after the two rails.
ir-map: $(REPORT_DIR)/ir/ir.log scripts/ir_map.py
	$(call ir_map,VDD,$(REPORT_DIR)/ir/ir.VDD.voltage.csv,1400,--png $(REPORT_DIR)/ir/VDD.png \
		--worst $(REPORT_DIR)/ir/VDD.worst.txt --grid $(REPORT_DIR)/ir/VDD.grid.csv)
	$(call ir_map,VSS,$(REPORT_DIR)/ir/ir.VSS.voltage.csv,1400,--png $(REPORT_DIR)/ir/VSS.png \
		--worst $(REPORT_DIR)/ir/VSS.worst.txt --grid $(REPORT_DIR)/ir/VSS.grid.csv)
	$(call ir_map,VSS,tests/cases/ir_voltages_empty.csv,1400,--png $(REPORT_DIR)/ir/empty.png) \
		> $(REPORT_DIR)/ir/empty.log 2>&1; test $$? -eq 1 && grep -q "holds no voltages" $(REPORT_DIR)/ir/empty.log

# the documents' drop maps, committed with this rule as their generator
doc/ir_vdd.png doc/ir_vss.png &: $(REPORT_DIR)/ir/ir.log scripts/ir_map.py
	$(call ir_map,VDD,$(REPORT_DIR)/ir/ir.VDD.voltage.csv,600,--png doc/ir_vdd.png)
	$(call ir_map,VSS,$(REPORT_DIR)/ir/ir.VSS.voltage.csv,600,--png doc/ir_vss.png)

ir-pictures: doc/ir_vdd.png doc/ir_vss.png

# sign-off feed points
# The committed list must equal the one that the power grid stage writes for the outline, so the
# check rebuilds it and compares. power-sources rewrites the committed file.
POWER_SOURCES := signoff/sf_slice.power.toml

.PHONY: power-sources check-power-sources
power-sources: $(FLOW_DIR)/1_pdn.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/bumps.txt $(POWER_SOURCES)

check-power-sources: $(FLOW_DIR)/1_pdn.odb
	python3 scripts/power_sources.py $(FLOW_DIR)/bumps.txt $(FLOW_DIR)/power_sources.toml
	@cmp -s $(FLOW_DIR)/power_sources.toml $(POWER_SOURCES) \
		|| { echo "$(POWER_SOURCES) differs from the bumps of $(FLOW_DIR)/1_pdn.odb: run make power-sources"; exit 1; }
	@echo "$(POWER_SOURCES) matches the bumps of the outline"
