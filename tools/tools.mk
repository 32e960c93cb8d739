THREADS ?= 4
NUM_BANKS ?= 8

SYNTH_RUN = gatesyn
PNR_RUN = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config

# ASAP7 libraries, LVT and SLVT cells, SRAM macros last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS = LVT SLVT
ASAP7_MACROS = fakeram7_256x256 fakeram_256x128 fakeram_256x64
asap7_cells = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_MACRO_LIBS = $(foreach macro,$(ASAP7_MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
SLOW_LIBS = $(call asap7_cells,SS) $(ASAP7_MACRO_LIBS)
FAST_LIBS = $(call asap7_cells,FF) $(ASAP7_MACRO_LIBS)

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the testbench runs at the core clock of design.json, as sign-off runs it
CLOCK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
BENCH_PERIOD = +period_ns=$(CLOCK_PERIOD_NS)

# A stamp holds the hash of a stage's inputs and settings, and is rewritten only when that
# hash changes, so a stage reruns on new content and never on a new date alone.
# $(call content_stamp,STAMP,FILES,SETTINGS)
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef

# synthesis
SYNTH_DIR = build/synth
SYNTH_SDC = constraints/sf_slice_1p4g_func.sdc
SYNTH_SETTINGS = $(NUM_BANKS) $(THREADS) $(SLOW_LIBS) $(RTL_FILES) $(shell gatesyn --version)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$@,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) /opt/signoff/sdc.tcl,$(SYNTH_SETTINGS))

$(SYNTH_DIR)/sf_slice.synth.v: $(SYNTH_DIR)/inputs.sha
	@mkdir -p $(@D)
	$(SYNTH_RUN) tools/synth.tcl top sf_slice banks $(NUM_BANKS) threads $(THREADS) \
	  out $(@D) sdc $(SYNTH_SDC) files "$(RTL_FILES)" libs "$(SLOW_LIBS)" \
	  > $(@D)/synth.log 2>&1 || { rm -f $@; tail -30 $(@D)/synth.log; exit 1; }
	cp $(SYNTH_SDC) $(@D)/sf_slice.sdc
	@cat $(@D)/synth_summary.txt

$(SYNTH_DIR)/sf_slice.sdc: $(SYNTH_DIR)/sf_slice.synth.v

.PHONY: synth FORCE
synth: $(SYNTH_DIR)/sf_slice.synth.v
FORCE:
