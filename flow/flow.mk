FLOW_DIR ?= build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR PLATFORM_DIR
export FLOW_SCRIPTS := flow

# inputs
export FLOW_NETLIST ?= build/synth/sf_slice.synth.v
export FLOW_SDC ?= constraints/sf_slice_1p4g_func.sdc
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEF := $(foreach ram,fakeram7_256x256 fakeram_256x128 fakeram_256x64,$(PLATFORM_DIR)/lef/$(ram).lef)
export SS_LIB_FILES = $(SLOW_LIBS)
export FF_LIB_FILES = $(FAST_LIBS)
export THREADS

# floorplan
# the compact outline, with its starting utilization and core aspect
export CORE_UTILIZATION := 69.1
export CORE_ASPECT_RATIO := 0.625
export CORE_MARGIN := 1.08
export CORE_WIDTH := 345.168
export CORE_HEIGHT := 214.920
export MACRO_HALO := 2.0
export MACRO_STACK_GAP := 0.96
export MACRO_BACK_GAP := 2.0
export MIDDLE_CHANNEL := 22
export ROUTING_CHANNEL := 4
export CHANNEL_MIN_WIDTH := 18
export BLOCKAGE_MAX_GAP := 10
export PIN_PITCH_SOUTH := 0.192
export PIN_PITCH_WEST := 0.256
export TAP_CELL_NAME := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25
export SCAN_EXCLUDE := *_sync.*

# power grid
export BUMP_PITCH := 50
export BUMP_OFFSET := 25
export BUMP_PAD := 16
export TOP_STRAP_PITCH := 10

# placement
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export PLACE_DENSITY := 0.72
export HAZARD_REGISTERS := *u_hazard.*

# spare cells
export SPARE_PREFIX := spare_
export SPARE_GROUP := $(foreach cell,inv:INVx2 inv:INVx2 nand2:NAND2x1 nand2:NAND2x1 nor2:NOR2x1 nor2:NOR2x1 \
	aoi21:AOI21x1 oai21:OAI21x1 buf:BUFx4 dff:DFFHQNx1,$(cell)_ASAP7_75t_L)
export SPARE_TIE_CELL := TIELOx1_ASAP7_75t_L
export SPARE_AREA_PCT := 1.0
# Groups are placed within 36 um of every placed cell, so that the cells that the tree and repair
# add later still lie within the plan's 40 um.
export SPARE_REACH := 36
SPARE_REACH_LIMIT := 40
export SPARE_TILE_FILL := 0.2

COMMON_VARS := TECH_LEF SC_LEF MACRO_LEF SS_LIB_FILES FF_LIB_FILES FLOW_SDC
FLOORPLAN_VARS := FLOW_NETLIST FLOW_SDC CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN CORE_WIDTH CORE_HEIGHT MACRO_HALO MACRO_STACK_GAP \
	MACRO_BACK_GAP MIDDLE_CHANNEL ROUTING_CHANNEL CHANNEL_MIN_WIDTH BLOCKAGE_MAX_GAP PIN_PITCH_SOUTH PIN_PITCH_WEST \
	TAP_CELL_NAME TAP_DISTANCE SCAN_EXCLUDE
SCAN_VARS := SCAN_EXCLUDE
PDN_VARS := MACRO_HALO BUMP_PITCH BUMP_OFFSET BUMP_PAD TOP_STRAP_PITCH
PLACE_VARS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY HAZARD_REGISTERS
SPARE_VARS := SPARE_PREFIX SPARE_GROUP SPARE_TIE_CELL SPARE_AREA_PCT SPARE_REACH SPARE_TILE_FILL

.PHONY: floorplan place spare picture readme-picture check-floorplan spare-cells

# content stamps
settings = $(foreach var,COMMON_VARS $(1),$(foreach value,$($(var)),$(value)=$($(value))))

$(FLOW_DIR)/floorplan.stamp: FORCE $(FLOW_NETLIST)
	$(call content_stamp,$@,flow/setup.tcl flow/floorplan.tcl $(FLOW_NETLIST) $(FLOW_SDC),$(call settings,FLOORPLAN_VARS))

$(FLOW_DIR)/scan.stamp: FORCE $(FLOW_DIR)/1_floorplan.odb
	$(call content_stamp,$@,flow/setup.tcl flow/scan_swap.tcl $(FLOW_DIR)/1_floorplan.odb,$(call settings,SCAN_VARS))

$(FLOW_DIR)/pdn.stamp: FORCE $(FLOW_DIR)/1_scan.odb
	$(call content_stamp,$@,flow/setup.tcl flow/pdn.tcl $(FLOW_DIR)/1_scan.odb,$(call settings,PDN_VARS))

$(FLOW_DIR)/place.stamp: FORCE $(FLOW_DIR)/1_pdn.odb
	$(call content_stamp,$@,flow/setup.tcl flow/place.tcl $(FLOW_SDC) $(FLOW_DIR)/1_pdn.odb,$(call settings,PLACE_VARS))

$(FLOW_DIR)/spare.stamp: FORCE $(FLOW_DIR)/2_place.odb
	$(call content_stamp,$@,flow/setup.tcl flow/spare_cells.tcl $(FLOW_DIR)/2_place.odb,$(call settings,SPARE_VARS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(PNR_RUN) flow/floorplan.tcl > $(FLOW_DIR)/1_floorplan.log 2>&1 || { tail -20 $(FLOW_DIR)/1_floorplan.log; exit 1; }

$(FLOW_DIR)/1_scan.odb: $(FLOW_DIR)/scan.stamp
	$(PNR_RUN) flow/scan_swap.tcl > $(FLOW_DIR)/1_scan.log 2>&1 || { tail -20 $(FLOW_DIR)/1_scan.log; exit 1; }

$(FLOW_DIR)/1_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(PNR_RUN) flow/pdn.tcl > $(FLOW_DIR)/1_pdn.log 2>&1 || { tail -20 $(FLOW_DIR)/1_pdn.log; exit 1; }

$(FLOW_DIR)/2_place.odb: $(FLOW_DIR)/place.stamp
	$(PNR_RUN) flow/place.tcl > $(FLOW_DIR)/2_place.log 2>&1 || { tail -20 $(FLOW_DIR)/2_place.log; exit 1; }

$(FLOW_DIR)/2_spare.odb: $(FLOW_DIR)/spare.stamp
	$(PNR_RUN) flow/spare_cells.tcl > $(FLOW_DIR)/2_spare.log 2>&1 || { tail -20 $(FLOW_DIR)/2_spare.log; exit 1; }

$(FLOW_DIR)/place.png: $(FLOW_DIR)/2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/2_place.def LAYOUT_IMAGE=$@ LAYOUT_HIDDEN_LAYERS="M5 M6 M7 M8 M9" LAYOUT_WIDTH=$(LAYOUT_WIDTH) \
		openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

floorplan: $(FLOW_DIR)/1_pdn.odb
place: $(FLOW_DIR)/2_place.odb
spare: $(FLOW_DIR)/2_spare.odb
picture: $(FLOW_DIR)/place.png

# pictures
LAYOUT_WIDTH ?= 1600

# the README's picture of the routed slice, committed with this rule as its generator
# The signal wires above M4 show how the channels route between the macro columns. The spare cells
# are highlighted, which needs the viewer's selection and so its window; drawing every wire takes
# the viewer about half an hour.
README_PICTURE_HIDDEN_LAYERS := M1 V1 M2 V2 M3 V3 M4 V4 M8 V8 M9

doc/sf_slice_layout.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FLOW_DIR)/6_final.def LAYOUT_IMAGE=$(abspath $@) LAYOUT_HIDDEN_LAYERS="$(README_PICTURE_HIDDEN_LAYERS)" \
		LAYOUT_WIDTH=640 LAYOUT_HIGHLIGHT='$(SPARE_PREFIX)*' \
		openroad -no_init -no_splash -gui -threads $(THREADS) flow/picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1 \
		|| { tail -20 $(FLOW_DIR)/readme_picture.log; exit 1; }
	@test -s $@ || { tail -20 $(FLOW_DIR)/readme_picture.log; exit 1; }

readme-picture: doc/sf_slice_layout.png

# pins of the release
# The committed table is rebuilt only on request, from the released final DEF named by PIN_TABLE_DEF.
PIN_TABLE := flow/pins_release_3p0.csv
PIN_TABLE_ORIGIN ?= release 3.0's final layout

.PHONY: pin-table
pin-table:
	$(if $(PIN_TABLE_DEF),,$(error PIN_TABLE_DEF must name the final DEF of the release))
	python3 scripts/pin_table.py --def $(PIN_TABLE_DEF) --origin "$(PIN_TABLE_ORIGIN)" --output $(PIN_TABLE)

# The fault cases run after the check, so that a check which can no longer fail is noticed.
check-floorplan: $(FLOW_DIR)/2_place.odb
	python3 scripts/check_floorplan.py --settings flow/flow.mk --floorplan-def $(FLOW_DIR)/1_scan.def \
		--def $(FLOW_DIR)/2_place.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --pin-table $(PIN_TABLE)
	python3 scripts/test_check_floorplan.py --cases tests/cases/floorplan_faults.txt --settings flow/flow.mk \
		--floorplan-def $(FLOW_DIR)/1_scan.def --def $(FLOW_DIR)/2_place.def \
		--lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) --pin-table $(PIN_TABLE) --work $(FLOW_DIR)/faults

# spare cells, then the same check on copies with faults put in
spare-cells: $(FLOW_DIR)/4_cts.odb
	python3 scripts/spare_cells.py --def $(FLOW_DIR)/4_cts.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
		--prefix $(SPARE_PREFIX) --group $(SPARE_GROUP) --max-distance $(SPARE_REACH_LIMIT)
	python3 scripts/spare_cells.py --def $(FLOW_DIR)/4_cts.def --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEF) \
		--prefix $(SPARE_PREFIX) --group $(SPARE_GROUP) --max-distance $(SPARE_REACH_LIMIT) \
		--faults tests/cases/spare_cells_faults.txt --work $(FLOW_DIR)/faults
