# release 2.1: the patched copy of the frozen sources and its synthesis
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SOURCES = design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v tb/checkers/*.sv) $(shell find tests/cases -type f | sort)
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

.PHONY: eco-source
eco-source: $(ECO_DESIGN)
