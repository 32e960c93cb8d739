# release 1.2: the patched copy of the frozen sources and its synthesis
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch
ECO_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(shell find tests/cases -type f | sort)
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_DESIGN = $(ECO_DIR)/design.json

$(ECO_DIR)/src.stamp: FORCE
	$(call content_stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES) eco/patch.mk eco/scripts/eco_design.py,)

# The copy is made anew from the release's files, and each patch must apply without fuzz.
$(ECO_DESIGN): $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
		patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/scripts/eco_design.py --design $(ECO_SRC)/design.json --root $(ECO_SRC) --out $@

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

.PHONY: eco-source eco-synth
eco-source: $(ECO_DESIGN)
eco-synth: $(ECO_SYNTH_DIR)/sf_slice.synth.v
