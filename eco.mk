# functional ECO on the routed database of release 1.1: writes with partial strobes are refused.
# rtl/, tb/ and design.json stay as frozen; the patches in eco/ are applied to a copy under build/.

.PHONY: strobe-source strobe-synth

STROBE := $(BUILD)/strobe
STROBE_SOURCE := $(STROBE)/source
STROBE_PATCHES := $(sort $(wildcard eco/strobe_*.patch))
STROBE_DESIGN := $(STROBE)/design.json
STROBE_NETLIST := $(STROBE)/synth/$(TOP).v

# patched copy of the RTL, the testbench and the design description
$(STAMPS)/strobe_source: FORCE
	@$(call stamp,$(RTL_FILES) $(wildcard tb/*) design.json $(STROBE_PATCHES) scripts/eco_design.py,)

$(STROBE_DESIGN): $(STAMPS)/strobe_source
	@echo "[strobe source]"
	@rm -rf $(STROBE_SOURCE) && mkdir -p $(STROBE_SOURCE)
	@cp -r rtl tb design.json $(STROBE_SOURCE)/
	@for patch in $(STROBE_PATCHES); do patch --quiet --forward -p1 -d $(STROBE_SOURCE) < $$patch || exit 1; done
	@python3 scripts/eco_design.py --design $(STROBE_SOURCE)/design.json --prefix $(STROBE_SOURCE) --output $@

strobe-source: $(STROBE_DESIGN)

STROBE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(STROBE_DESIGN)'))['files']))")

# synthesis of the patched RTL, with the release's script and settings
$(STAMPS)/strobe_synth: FORCE | $(STROBE_DESIGN)
	@$(call stamp,$(STROBE_DESIGN) $(STROBE_SOURCE)/rtl/* $(FUNC_SDC) tools/synth.tcl tools/tools.mk, \
	  TOP SLOW_LIB_FILES SLOW_MACRO_LIB_FILES TECH_LEF DONT_USE_CELLS CLOCK_GATE_CELL SCAN_TWINS SYNTH_THREADS)

$(STROBE_NETLIST): $(STAMPS)/strobe_synth
	@mkdir -p $(@D)
	@echo "[strobe synth]"
	@$(call synthesize,$(@D),$(TOP),$(FUNC_SDC),$(STROBE_RTL_FILES),$(@D)/synth.log)
	@grep '^synthesis:' $(@D)/synth.log

strobe-synth: $(STROBE_NETLIST)
