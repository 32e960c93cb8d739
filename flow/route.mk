VIEWS_DIR ?= build/views
VIEWS_DB ?= $(FLOW_DIR)/6_final.odb
VIEWS_GDS ?= $(FLOW_DIR)/6_final.gds
export VIEWS_DIR VIEWS_DB

# scan chains
export SCAN_CHAINS := 16
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L
export SCAN_LOCKUP_CELL := DLLx1_ASAP7_75t_L
export SCAN_ENABLE_TILE := 40
export SCAN_ENABLE_LEAF_FANOUT := 32
export SCAN_ENABLE_LEAF_BUFFER := BUFx4f_ASAP7_75t_L
export SCAN_ENABLE_FANOUT := 16
export SCAN_ENABLE_BUFFER := BUFx6f_ASAP7_75t_L

# clock tree
export SHIFT_SDC ?= constraints/sf_slice_shift.sdc
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_SRAM_BUFFER := BUFx12f_ASAP7_75t_SL
export CTS_SRAM_BUFFER_DELAY := 35
export CTS_SRAM_WIRE_DELAY := 0.002
export CTS_SRAM_TOLERANCE := 5
export CTS_SRAM_SLOW_BUFFERS := BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export CTS_SRAM_REACH := 100
# SRAMs at the early end of their bank's register arrivals and the hazard registers at the late
# end, as percentiles of the bank's other registers
export CTS_SRAM_PERCENTILE := 2
export CTS_HAZARD_PERCENTILE := 99
export CTS_HAZARD_BUFFERS := $(CTS_BUFFERS)
export CTS_HAZARD_STAGES := 2
export CTS_MAX_SKEW := 40
export CTS_SINK_CLUSTER := 32
export CTS_SINK_DIAMETER := 40
export SETUP_MARGIN := 10
export RECOVER_POWER := 100
export RECOVER_MARGIN := 5
export HOLD_MARGIN := 5
export HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_L)
# SRAM input hold on the short branch: a branch takes a delay cell only where its latest path
# keeps this much setup slack, and the cell is chosen by the hold missed at FF (ps)
export SRAM_HOLD_SETUP_ROOM := 150
export SRAM_HOLD_STEPS := 9 HB1xp67_ASAP7_75t_L 16 HB2xp67_ASAP7_75t_L 25 HB3xp67_ASAP7_75t_L 1000 HB4xp67_ASAP7_75t_L

# the specification's limits on the clock tree, in ps
export CLOCK_LATENCY_LIMIT := 380
export CLOCK_SKEW_LIMIT := 60

# routing
export GRT_ADJUSTMENT := 0.25
export GRT_ADJUSTMENT_M2 := 0.45
# A gap takes fill of the threshold voltage of its neighbours, so both flavours are listed.
export FILL_CELLS := $(foreach vt,L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
export DECAP_CELLS := $(foreach vt,L SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(vt)))
export ROUTE_TIME_LIMIT := 1500

# gds
# The SRAMs have no layout and stay empty in the stream.
export GDS_FILES := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export LAYER_MAP := $(PLATFORM_DIR)/KLayout/asap7.lyt

SCAN_STITCH_VARS := SCAN_CHAINS SCAN_PORT_BUFFER SCAN_LOCKUP_CELL SCAN_EXCLUDE SCAN_ENABLE_TILE \
	SCAN_ENABLE_LEAF_FANOUT SCAN_ENABLE_LEAF_BUFFER SCAN_ENABLE_FANOUT SCAN_ENABLE_BUFFER SPARE_PREFIX
CTS_VARS := CTS_BUFFERS CTS_ROOT_BUFFER CTS_SRAM_BUFFER CTS_SRAM_BUFFER_DELAY CTS_SRAM_WIRE_DELAY CTS_SRAM_TOLERANCE CTS_SRAM_SLOW_BUFFERS CTS_SRAM_REACH \
	CTS_SRAM_PERCENTILE CTS_HAZARD_PERCENTILE CTS_HAZARD_BUFFERS CTS_HAZARD_STAGES HAZARD_REGISTERS CTS_MAX_SKEW CTS_SINK_CLUSTER CTS_SINK_DIAMETER \
	SETUP_MARGIN RECOVER_POWER RECOVER_MARGIN HOLD_MARGIN HOLD_CELLS SRAM_HOLD_SETUP_ROOM SRAM_HOLD_STEPS SPARE_PREFIX
ROUTE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENT GRT_ADJUSTMENT_M2 SETUP_MARGIN RECOVER_POWER RECOVER_MARGIN \
	FILL_CELLS DECAP_CELLS ROUTE_TIME_LIMIT HOLD_MARGIN HOLD_CELLS SRAM_HOLD_SETUP_ROOM SRAM_HOLD_STEPS
ECO_VARS := SETUP_MARGIN HOLD_MARGIN HOLD_CELLS SRAM_HOLD_SETUP_ROOM SRAM_HOLD_STEPS DECAP_CELLS FILL_CELLS ROUTE_TIME_LIMIT
FINAL_VARS := GDS_FILES LAYER_MAP
VIEWS_VARS := DECAP_CELLS FILL_CELLS TAP_CELL_NAME TT_LIB_FILES

.PHONY: stitch cts route eco final views delay-cells

$(FLOW_DIR)/scan_stitch.stamp: FORCE $(FLOW_DIR)/2_spare.odb
	$(call content_stamp,$@,flow/setup.tcl flow/scan_stitch.tcl $(FLOW_SDC) $(FLOW_DIR)/2_spare.odb,$(call settings,SCAN_STITCH_VARS))

$(FLOW_DIR)/cts.stamp: FORCE $(FLOW_DIR)/3_scan.odb
	$(call content_stamp,$@,flow/setup.tcl flow/cts.tcl $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_DIR)/3_scan.odb,$(call settings,CTS_VARS))

$(FLOW_DIR)/route.stamp: FORCE $(FLOW_DIR)/4_cts.odb
	$(call content_stamp,$@,flow/setup.tcl flow/route.tcl $(FLOW_SDC) $(FLOW_DIR)/4_cts.odb,$(call settings,ROUTE_VARS))

$(FLOW_DIR)/eco.stamp: FORCE $(FLOW_DIR)/5_route.odb
	$(call content_stamp,$@,flow/setup.tcl flow/eco.tcl $(FLOW_SDC) $(SHIFT_SDC) $(FLOW_DIR)/5_route.odb,$(call settings,ECO_VARS))

$(FLOW_DIR)/final.stamp: FORCE $(FLOW_DIR)/6_eco.odb
	$(call content_stamp,$@,flow/setup.tcl flow/finish.tcl flow/merge_gds.py $(FLOW_DIR)/6_eco.odb,$(call settings,FINAL_VARS))

$(VIEWS_DIR)/views.stamp: FORCE $(VIEWS_DB)
	$(call content_stamp,$@,flow/setup.tcl flow/views.tcl $(FLOW_SDC) $(VIEWS_DB),$(call settings,VIEWS_VARS))

$(FLOW_DIR)/3_scan.odb: $(FLOW_DIR)/scan_stitch.stamp
	$(PNR_RUN) flow/scan_stitch.tcl > $(FLOW_DIR)/3_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/3_scan.log; exit 1; }

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(PNR_RUN) flow/cts.tcl > $(FLOW_DIR)/4_cts.log 2>&1 || { tail -20 $(FLOW_DIR)/4_cts.log; exit 1; }

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/5_route.log 2>&1 || { tail -20 $(FLOW_DIR)/5_route.log; exit 1; }

$(FLOW_DIR)/6_eco.odb: $(FLOW_DIR)/eco.stamp
	$(PNR_RUN) flow/eco.tcl > $(FLOW_DIR)/6_eco.log 2>&1 || { tail -20 $(FLOW_DIR)/6_eco.log; exit 1; }

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(PNR_RUN) flow/finish.tcl > $(FLOW_DIR)/6_final.log 2>&1 || { tail -20 $(FLOW_DIR)/6_final.log; exit 1; }
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd top_name=sf_slice \
		-rd tech=$(LAYER_MAP) -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF)" -rd gds="$(GDS_FILES)" \
		-rd empty='fakeram.*' -rd out=$(FLOW_DIR)/6_final.gds \
		> $(FLOW_DIR)/6_gds.log 2>&1 || { tail -20 $(FLOW_DIR)/6_gds.log; rm -f $@; exit 1; }

$(FLOW_DIR)/final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/6_final.def LAYOUT_IMAGE=$@ LAYOUT_HIDDEN_LAYERS="M8 M9" LAYOUT_WIDTH=$(LAYOUT_WIDTH) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/final_picture.log; exit 1; }

# timing views at the corners of sign-off and at the typical corner of the power figures
VIEW_CORNERS = ss ff tt
export TT_LIB_FILES = $(call asap7_cells,TT) $(ASAP7_MACRO_LIBS)

$(VIEWS_DIR)/sf_slice.lef: $(VIEWS_DIR)/views.stamp
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl > $(VIEWS_DIR)/views_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_DIR)/views_$$corner.log; exit 1; }; \
	done
	cp $(VIEWS_GDS) $(VIEWS_DIR)/sf_slice.gds

# insertion delay and skew, one corner a session
# $(call clock_report,DATABASE,SPEF,REPORT)
define clock_report
	for corner in ss ff; do \
		REPORT_DB=$(1) REPORT_SPEF=$(2) REPORT_CORNER=$$corner $(PNR_RUN) scripts/clock_report.tcl \
			> $(3).$$corner 2>&1 || { grep '^clock' $(3).$$corner; exit 1; }; \
	done
	grep -h '^clock' $(3).ss $(3).ff | tee $(3)
endef

$(FLOW_DIR)/4_cts_clock.rpt: $(FLOW_DIR)/4_cts.odb scripts/clock_report.tcl
	$(call clock_report,$<,,$@)

$(FLOW_DIR)/5_route_clock.rpt: $(FLOW_DIR)/5_route.odb scripts/clock_report.tcl
	$(call clock_report,$<,$(FLOW_DIR)/5_route.spef,$@)

# delay and hold cells of the final layout, by the input that each serves
# The check must then pass a small excerpt at its own count and fail it one cell lower, and fail
# an excerpt in which a hold cell drives a clock pin.
DELAY_CELL_LIMIT := 4000
# names that hold repair gives the buffers it adds
DELAY_CELL_PREFIXES := hold sram_hold all_hold
DELAY_CELLS = python3 scripts/delay_cells.py --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
	--prefix $(DELAY_CELL_PREFIXES) --lockup-cell $(SCAN_LOCKUP_CELL)
DELAY_CELL_CLASSES := 'SRAM data' 'SRAM address' 'SRAM enables' 'scan shift' 'register to register'

$(FLOW_DIR)/6_final_delay_cells.rpt: $(FLOW_DIR)/6_final.odb scripts/delay_cells.py
	$(DELAY_CELLS) --def $(FLOW_DIR)/6_final.def --limit $(DELAY_CELL_LIMIT) > $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@
	cat $@

delay-cells: $(FLOW_DIR)/6_final_delay_cells.rpt
	$(DELAY_CELLS) --def tests/cases/delay_cells_excerpt.def --limit 5 > $(FLOW_DIR)/delay_cells_excerpt.log \
		|| { cat $(FLOW_DIR)/delay_cells_excerpt.log; exit 1; }
	for class in $(DELAY_CELL_CLASSES); do \
		grep -qE "^$$class[^0-9]* 1 " $(FLOW_DIR)/delay_cells_excerpt.log || { echo "excerpt: $$class does not hold its one cell"; exit 1; }; \
	done
	$(DELAY_CELLS) --def tests/cases/delay_cells_excerpt.def --limit 4 > $(FLOW_DIR)/delay_cells_limit.log; \
		test $$? -eq 1 && grep -q "over the limit of 4" $(FLOW_DIR)/delay_cells_limit.log
	$(DELAY_CELLS) --def tests/cases/delay_cells_unserved.def --limit $(DELAY_CELL_LIMIT) > $(FLOW_DIR)/delay_cells_unserved.log; \
		test $$? -eq 1 && grep -q "cannot be classified" $(FLOW_DIR)/delay_cells_unserved.log
	@echo "delay cells: the excerpt counted right, and both faulty inputs failed"

stitch: $(FLOW_DIR)/3_scan.odb
cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts_clock.rpt
route: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route_clock.rpt
eco: $(FLOW_DIR)/6_eco.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/final.png
views: $(VIEWS_DIR)/sf_slice.lef
