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

# the release layout that the ECO starts from, and the cones that it copies into it
STROBE_START := $(BUILD)/final/final.odb
STROBE_START_DEF := $(BUILD)/final/$(TOP).def
STROBE_CONES := $(STROBE)/eco/cones.tcl
STROBE_NEW_INPUTS := s_axi_wstrb[0] s_axi_wstrb[1] s_axi_wstrb[2] s_axi_wstrb[3]
STROBE_PREFIX := strobe_eco_

# input buffer of the port that the ECO reads anew, as the flow's port buffers
export ECO_INPUT_BUFFER := sg13g2_buf_2
# fill cleared around each new cell, in um, so that the held rows have room for it
export ECO_FILL_CLEARANCE := 6
# hold slack that the new paths get before routing, in ns, as the release's timing ECO
export ECO_HOLD_TARGET := $(ECO_HOLD_MARGIN)

$(STAMPS)/strobe_cones: FORCE | $(STROBE_NETLIST) $(NETLIST)
	@$(call stamp,$(STROBE_NETLIST) $(NETLIST) scripts/eco_cones.py,SLOW_LIB_FILES STROBE_NEW_INPUTS STROBE_PREFIX)

$(STROBE_CONES): $(STAMPS)/strobe_cones
	@mkdir -p $(@D)
	@echo "[strobe cones]"
	@python3 scripts/eco_cones.py --netlist $(STROBE_NETLIST) --reference $(NETLIST) --liberty $(SLOW_LIB_FILES) \
	  --new-input $(STROBE_NEW_INPUTS) --prefix $(STROBE_PREFIX) --output $@ > $(@D)/cones.log || { cat $(@D)/cones.log; exit 1; }
	@grep -v 'keeps its cone' $(@D)/cones.log

# the ECO stage on the routed database
STROBE_ECO_DB := $(STROBE)/eco/strobe_eco.odb

$(STAMPS)/strobe_eco: FORCE | $(STROBE_CONES) $(STROBE_START)
	@$(call stamp,flow/strobe_eco.tcl flow/libraries.tcl $(LATE_INPUTS) $(STROBE_CONES) $(STROBE_START), \
	  $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) ECO_INPUT_BUFFER ECO_FILL_CLEARANCE ECO_HOLD_TARGET FILL_CELLS \
	  ANTENNA_CELL BOTTOM_ROUTING_LAYER TOP_ROUTING_LAYER)

$(STROBE_ECO_DB): $(STAMPS)/strobe_eco
	@mkdir -p $(@D)
	@echo "[strobe eco]"
	@IN_DB=$(STROBE_START) OUT_DB=$@ OUT_DIR=$(@D) CONES=$(STROBE_CONES) \
	  $(call layout,flow/strobe_eco.tcl,$(@D)/strobe_eco.log)
	@cat $(@D)/summary.txt

# cones with a net that no new cell drives must stop the stage, before it changes the layout
STROBE_BAD_CONES := tests/cases/strobe_cones/missing_driver.tcl
STROBE_BAD_NET := _048572_
STROBE_ECO_BAD := $(STROBE)/eco_bad

.PHONY: strobe-eco-bad
strobe-eco-bad: $(STROBE_START)
	@rm -rf $(STROBE_ECO_BAD) && mkdir -p $(STROBE_ECO_BAD)
	@if ( IN_DB=$(STROBE_START) OUT_DB=$(STROBE_ECO_BAD)/strobe_eco.odb OUT_DIR=$(STROBE_ECO_BAD) CONES=$(STROBE_BAD_CONES) \
	  $(call layout,flow/strobe_eco.tcl,$(STROBE_ECO_BAD)/strobe_eco.log) ) > /dev/null; then \
	  echo "$(STROBE_BAD_CONES): the ECO stage passed, but must stop"; echo "strobe_eco_bad: 0 passed, 1 failed"; exit 1; \
	fi
	@if ! grep -q "cone net $(STROBE_BAD_NET) has no driver" $(STROBE_ECO_BAD)/strobe_eco.log || \
	  test -e $(STROBE_ECO_BAD)/strobe_eco.odb; then \
	  tail -20 $(STROBE_ECO_BAD)/strobe_eco.log; echo "$(STROBE_BAD_CONES): stopped for another reason than $(STROBE_BAD_NET)"; \
	  echo "strobe_eco_bad: 0 passed, 1 failed"; exit 1; \
	fi
	@grep -h 'has no driver' $(STROBE_ECO_BAD)/strobe_eco.log | head -1
	@echo "$(STROBE_BAD_CONES): refused as expected"
	@echo "strobe_eco_bad: 1 passed, 0 failed"

# DEF, netlist and parasitics of the ECO layout, as the release's final stage writes them
STROBE_FINAL := $(STROBE)/final
STROBE_FINAL_DB := $(STROBE_FINAL)/final.odb
STROBE_FINAL_DEF := $(STROBE_FINAL)/$(TOP).def
STROBE_FINAL_NETLIST := $(STROBE_FINAL)/$(TOP).v
STROBE_GDS := $(STROBE_FINAL)/$(TOP).gds

$(STAMPS)/strobe_final: FORCE | $(STROBE_ECO_DB)
	@$(call stamp,flow/final.tcl flow/corners.tcl $(STROBE_ECO_DB),$(LIBRARY_SETTINGS) $(CORNER_SETTINGS))

$(STROBE_FINAL_DB): $(STAMPS)/strobe_final
	@mkdir -p $(@D)
	@echo "[strobe final]"
	@IN_DB=$(STROBE_ECO_DB) OUT_DB=$@ OUT_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)

$(STAMPS)/strobe_gds: FORCE | $(STROBE_FINAL_DB)
	@$(call stamp,$(STROBE_FINAL_DEF) flow/merge_gds.py,TECH_LEF SC_LEF MACRO_LEFS SC_GDS MACRO_GDS LAYER_MAP)

$(STROBE_GDS): $(STAMPS)/strobe_gds
	@echo "[strobe gds]"
	@python3 flow/merge_gds.py --def $(STROBE_FINAL_DEF) --map $(LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(SC_GDS) $(MACRO_GDS) --output $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep '^gds:' $(@D)/gds.log

# timing of the ECO layout, each mode in its own session
$(STAMPS)/strobe_timing_%: FORCE | $(STROBE_ECO_DB)
	@$(call stamp,$(STROBE_ECO_DB) constraints/$*.sdc flow/report_timing.tcl flow/libraries.tcl \
	  flow/corners.tcl flow/parasitics.tcl $(ESTIMATE_HOOK),$(LIBRARY_SETTINGS) $(CORNER_SETTINGS))

$(STROBE)/eco/timing_%.txt: $(STAMPS)/strobe_timing_%
	@echo "[strobe timing $*]"
	@IN_DB=$(STROBE_ECO_DB) SDC=constraints/$*.sdc MODE=$* STAGE=strobe_eco PARASITICS=extracted OUT_DIR=$(@D) \
	  $(call layout,flow/report_timing.tcl,$(@D)/timing_$*.log)
	@grep -h '^timing:\|^clock:' $(@D)/timing_$*.log

# the changed region, new cells lit
STROBE_PICTURE := doc/figures/strobe_eco.png

$(STAMPS)/strobe_picture: FORCE | $(STROBE_FINAL_DB)
	@$(call stamp,$(STROBE_FINAL_DEF) flow/strobe_picture.tcl flow/libraries.tcl,$(LIBRARY_SETTINGS) FILL_CELLS STROBE_PREFIX)

$(STROBE_PICTURE): $(STAMPS)/strobe_picture
	@mkdir -p $(@D)
	@echo "[strobe picture]"
	@DEF=$(STROBE_FINAL_DEF) PICTURE=$@ PICTURE_WIDTH=600 PREFIX=$(STROBE_PREFIX) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(STROBE_FINAL)/picture.log \
	  flow/strobe_picture.tcl > /dev/null 2>&1 || { tail -20 $(STROBE_FINAL)/picture.log; exit 1; }

.PHONY: strobe-eco strobe-final
strobe-eco: $(STROBE_ECO_DB)
strobe-final: $(STROBE)/eco/timing_func.txt $(STROBE)/eco/timing_shift.txt $(STROBE_GDS) $(STROBE_PICTURE)

# the project's own checks on the ECO layout, each on the patched RTL and bench. Only targets without
# prerequisites are called with the patched files, so that no stage of the release is touched.
STROBE_CHECKS := $(STROBE)/checks
STROBE_BENCH_DIR := $(STROBE_SOURCE)/tb
STROBE_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(STROBE_DESIGN)'))['bench']['files']))")
STROBE_ROUTE_REPORTS = --congestion $(BUILD)/global_route/congestion.rpt --drc $(STROBE)/eco/route_drc.rpt \
  $(STROBE)/eco/timing_func.log $(STROBE)/eco/timing_shift.log

.PHONY: strobe-check-floorplan strobe-route-gate strobe-own-checks

strobe-check-floorplan: $(STROBE_FINAL_DB)
	python3 scripts/check_floorplan.py --def $(STROBE_FINAL_DEF) --sizes $(BUILD)/floorplan/floorplan_sizes.rst

# the ECO routes incrementally on the release's global route, whose congestion report stands
strobe-route-gate: $(STROBE)/eco/timing_func.txt $(STROBE)/eco/timing_shift.txt
	python3 scripts/route_gate.py --pending tb/pending $(STROBE_ROUTE_REPORTS)

strobe-own-checks: strobe-final
	$(MAKE) strobe-check-floorplan strobe-route-gate strobe-equivalence
	$(MAKE) idle-power idle-power-bad POWER_DIR=$(STROBE)/power POWER_DESIGN=$(STROBE_FINAL_NETLIST) \
	  POWER_SPEF=$(STROBE_FINAL)/$(TOP).spef BENCH_FILES="$(STROBE_BENCH_FILES)" POWER_DUMP=$(STROBE_BENCH_DIR)/power_dump.sv
	$(MAKE) reset-xcheck-rtl reset-xcheck-netlist RTL_FILES="$(STROBE_RTL_FILES)" XCHECK_NETLIST=$(STROBE_FINAL_NETLIST) \
	  CHECK_BENCH_DIR=$(STROBE_BENCH_DIR) CHECKS_DIR=$(STROBE_CHECKS)
	$(MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(STROBE_FINAL_NETLIST) CHECK_BENCH_DIR=$(STROBE_BENCH_DIR) \
	  CHECKS_DIR=$(STROBE_CHECKS)

# the ECO's whole sign-off; never beside another whole run
STROBE_SIGNOFF_OUT := $(BUILD)/signoff_strobe

.PHONY: strobe-signoff-run strobe-signoff
strobe-signoff-run: strobe-final
	flock $(SIGNOFF_LOCK) signoff run signoff/godollo_bhs_strobe.toml -j $(SIGNOFF_THREADS) --out $(STROBE_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS)

# sign-off's power check over the dark interval of the ECO layout, and idle power by sign-off's figures
STROBE_SIGNOFF_DARK_OUT := $(BUILD)/signoff_strobe_dark

.PHONY: strobe-signoff-dark strobe-idle-power-signoff
strobe-signoff-dark: strobe-final
	signoff run signoff/godollo_bhs_strobe_dark.toml --only power -j $(SIGNOFF_THREADS) --out $(STROBE_SIGNOFF_DARK_OUT)

strobe-idle-power-signoff:
	$(MAKE) idle-power-signoff SIGNOFF_DWELL_REPORT=$(STROBE_SIGNOFF_OUT)/report.json \
	  SIGNOFF_DARK_REPORT=$(STROBE_SIGNOFF_DARK_OUT)/report.json

strobe-signoff: strobe-signoff-run strobe-own-checks
	$(MAKE) strobe-signoff-dark
	$(MAKE) strobe-idle-power-signoff

# hand-off views of the ECO layout and of its sign-off run (make strobe-signoff first)
.PHONY: strobe-handoff
strobe-handoff:
	$(MAKE) handoff HANDOFF=$(STROBE)/handoff HANDOFF_WORK=$(STROBE)/handoff_work \
	  HANDOFF_FINAL=$(abspath $(STROBE_FINAL)) SIGNOFF_OUT=$(STROBE_SIGNOFF_OUT) \
	  HANDOFF_CONFIG=signoff/godollo_bhs_strobe.toml RUN="$(RUN)"
