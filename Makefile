include flow/config.mk
include tools/tools.mk

# a variant of the flow reads flow/VARIANT_config.mk over the release's settings and draws its pictures as
# doc/figures/VARIANT_*.png; the make that runs it also sets BUILD and DESIGN_JSON
FLOW_VARIANT ?=
ifneq ($(FLOW_VARIANT),)
include flow/$(FLOW_VARIANT)_config.mk
endif
FIGURES := doc/figures/$(if $(FLOW_VARIANT),$(FLOW_VARIANT)_)

DESIGN_JSON ?= design.json
TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export TOP

BUILD := build
STAMPS := $(BUILD)/stamps
FUNC_SDC := constraints/func.sdc
export NETLIST := $(BUILD)/synth/$(TOP).v
PLACED_DEF := $(BUILD)/detail_place/$(TOP).def
PICTURE := $(FIGURES)placed.png

OPENROAD ?= openroad

.PHONY: all synth place reports picture route signoff-run signoff-dark idle-power-signoff correlation check-floorplan check-floorplan-bad versions clean FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: place

# a stage runs again only when the content of its inputs or settings changes: its stamp lists their
# hashes and is rewritten only when that list changes.
stamp = mkdir -p $(@D) && { sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

LIBRARY_SETTINGS := TECH_LEF SC_LEF MACRO_LEFS SLOW_LIB_FILES SLOW_MACRO_LIB_FILES

# synthesis
$(STAMPS)/synth: FORCE
	@$(call stamp,$(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk, \
	  TOP SLOW_LIB_FILES SLOW_MACRO_LIB_FILES TECH_LEF DONT_USE_CELLS CLOCK_GATE_CELL SCAN_TWINS SYNTH_THREADS)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D)
	@echo "[synth]"
	@$(call synthesize,$(@D),$(TOP),$(FUNC_SDC),$(RTL_FILES),$(@D)/synth.log)
	@grep '^synthesis:' $(@D)/synth.log

synth: $(NETLIST)

# layout stages: $(call layout_stage,NAME,INPUT,FURTHER_INPUTS,SETTINGS)
define layout_stage
$(STAMPS)/$(1): FORCE | $(2)
	@$$(call stamp,flow/$(1).tcl flow/libraries.tcl $(2) $(3),$(LIBRARY_SETTINGS) $(4))

$(BUILD)/$(1)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $$(@D)
	@echo "[$(1)]"
	@IN_DB=$(2) OUT_DB=$$@ OUT_DIR=$$(@D) $$(call layout,flow/$(1).tcl,$$(@D)/$(1).log)

.PHONY: $(1)
$(1): $(BUILD)/$(1)/$(1).odb
endef

$(eval $(call layout_stage,floorplan,$(NETLIST),,CORE_UTILIZATION CORE_ASPECT CORE_ROWS CORE_SITES CORE_MARGIN SITE TRACK_PITCH_X TRACK_PITCH_Y SCAN_TWINS))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/floorplan.odb,,SCAN_TWINS CLOCK_GATE_CELL))
$(eval $(call layout_stage,macros,$(BUILD)/scan_swap/scan_swap.odb,,MACRO_HALO CHANNEL_WIDTH BEAM_STATE_GAP GAP_CORRIDOR GAP_DENSITY MOUTH_WIDTH MOUTH_DEPTH GCELL_SIZE BEAM_STATE_ORIENT))
$(eval $(call layout_stage,pins,$(BUILD)/macros/macros.odb,,MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL))
$(eval $(call layout_stage,grid,$(BUILD)/pins/pins.odb,,))
$(eval $(call layout_stage,global_place,$(BUILD)/grid/grid.odb,$(FUNC_SDC) flow/parasitics.tcl $(ESTIMATE_HOOK), \
  PLACE_DENSITY PLACE_SEED ROUTING_LAYERS EXTRACTION_RULES VIA_RESISTANCE $(if $(PLACE_ROUTABILITY_TARGET),PLACE_ROUTABILITY_TARGET)))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place/global_place.odb,,SCAN_CHAINS SCAN_CHAIN_LIMIT SCAN_AXI_CHAIN))
# a variant that sets SPARE_UNITS adds spare cells to the stitched placement, ahead of detailed placement
SPARE_UNITS ?=
DETAIL_PLACE_INPUT := $(BUILD)/$(if $(SPARE_UNITS),spares/spares,scan_stitch/scan_stitch).odb
ifneq ($(SPARE_UNITS),)
$(eval $(call layout_stage,spares,$(BUILD)/scan_stitch/scan_stitch.odb,,SPARE_UNITS SPARE_GROUP_REGISTERS \
  SPARE_GROUP_MIN SPARE_CELLS SPARE_TIE_CELL SPARE_TIE_FANOUT))
endif
$(eval $(call layout_stage,detail_place,$(DETAIL_PLACE_INPUT),$(FUNC_SDC) flow/parasitics.tcl \
  $(ESTIMATE_HOOK) flow/reset_arcs.tcl,ROUTING_LAYERS PLACE_SEED EXTRACTION_RULES VIA_RESISTANCE RESET_ARCS))

# later stages time both corners, with both Liberty sets, and estimate wires as extraction will
CORNER_SETTINGS := FAST_LIB_FILES FAST_MACRO_LIB_FILES EXTRACTION_RULES VIA_RESISTANCE SLOW_CAP_SCALE FAST_CAP_SCALE
LATE_INPUTS := flow/corners.tcl flow/parasitics.tcl $(ESTIMATE_HOOK) $(FUNC_SDC) flow/reset_arcs.tcl

$(eval $(call layout_stage,cts,$(BUILD)/detail_place/detail_place.odb,$(LATE_INPUTS) flow/repair_view.tcl flow/axi_balance.tcl, \
  $(CORNER_SETTINGS) ROUTING_LAYERS CTS_CLUSTER_SIZE CTS_BUFFERS CTS_OPTIONS MEMORY_CLOCK_LEAD MEMORY_CLOCK_BUFFER \
  AXI_DELAY_BUFFER SETUP_MARGIN HOLD_MARGIN HOLD_MARGIN_MEMORY MAX_SLEW CAP_MARGIN RESET_ARCS POWER_RECOVERY))

# timing of a stage, each mode in its own session: $(call stage_timing,STAGE,PARASITICS)
MODES := func shift

define stage_timing
$(STAMPS)/timing_$(1)_%: FORCE | $(BUILD)/$(1)/$(1).odb
	@$$(call stamp,$(BUILD)/$(1)/$(1).odb constraints/$$*.sdc flow/report_timing.tcl flow/libraries.tcl \
	  flow/corners.tcl flow/parasitics.tcl flow/reset_arcs.tcl $(ESTIMATE_HOOK),$(LIBRARY_SETTINGS) $(CORNER_SETTINGS) \
	  RESET_ARCS)

$(BUILD)/$(1)/timing_%.txt: $(STAMPS)/timing_$(1)_%
	@echo "[timing $(1) $$*]"
	@IN_DB=$(BUILD)/$(1)/$(1).odb SDC=constraints/$$*.sdc MODE=$$* STAGE=$(1) PARASITICS=$(2) OUT_DIR=$$(@D) \
	  $$(call layout,flow/report_timing.tcl,$$(@D)/timing_$$*.log)
	@grep -h '^timing:\|^clock:' $$(@D)/timing_$$*.log

.PHONY: timing_$(1)
timing_$(1): $(foreach mode,$(MODES),$(BUILD)/$(1)/timing_$(mode).txt)
endef

$(eval $(call layout_stage,global_route,$(BUILD)/cts/cts.odb,$(LATE_INPUTS), \
  $(CORNER_SETTINGS) ROUTING_LAYERS ADJUST_METAL2 ADJUST_METAL3 ADJUST_UPPER ANTENNA_CELL))

$(eval $(call layout_stage,detail_route,$(BUILD)/global_route/global_route.odb,$(LATE_INPUTS), \
  $(CORNER_SETTINGS) FILL_CELLS BOTTOM_ROUTING_LAYER TOP_ROUTING_LAYER))

$(eval $(call layout_stage,eco,$(BUILD)/detail_route/detail_route.odb,$(LATE_INPUTS) flow/repair_view.tcl flow/axi_balance.tcl, \
  $(CORNER_SETTINGS) FILL_CELLS BOTTOM_ROUTING_LAYER TOP_ROUTING_LAYER SETUP_MARGIN HOLD_MARGIN HOLD_MARGIN_MEMORY \
  ECO_HOLD_MARGIN MAX_SLEW CAP_MARGIN AXI_DELAY_BUFFER AXI_BALANCE_TOLERANCE RESET_ARCS))

$(eval $(call layout_stage,final,$(BUILD)/eco/eco.odb,flow/corners.tcl,$(CORNER_SETTINGS)))

$(eval $(call stage_timing,detail_place,placement))
$(eval $(call stage_timing,cts,tree))
$(eval $(call stage_timing,global_route,global_route))
$(eval $(call stage_timing,detail_route,extracted))
$(eval $(call stage_timing,eco,extracted))

reports: timing_detail_place

# pictures: the router draws none, so the open viewer renders a stage's DEF.
# $(call picture,NAME,DEF,OUTPUT,WIDTH,HIDDEN_LAYERS,HEAT_MAP)
define picture
$(STAMPS)/picture_$(1): FORCE | $(patsubst %/,%,$(dir $(2)))/$(notdir $(patsubst %/,%,$(dir $(2)))).odb
	@$$(call stamp,$(2) flow/picture.tcl flow/libraries.tcl,$(LIBRARY_SETTINGS) FILL_CELLS)

$(3): $(STAMPS)/picture_$(1)
	@mkdir -p $$(@D)
	@echo "[picture $(1)]"
	@DEF=$(2) PICTURE=$$@ PICTURE_WIDTH=$(4) HIDDEN_LAYERS="$(5)" HEAT_MAP="$(6)" QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(dir $(2))picture_$(1).log flow/picture.tcl \
	  > /dev/null 2>&1 || { tail -20 $(dir $(2))picture_$(1).log; exit 1; }
endef

GLOBAL_ROUTE_DEF := $(BUILD)/global_route/$(TOP).def
FINAL_DEF := $(BUILD)/final/$(TOP).def
CONGESTION_PICTURE := $(BUILD)/global_route/congestion.png
LAYOUT_PICTURE := $(FIGURES)layout.png

$(eval $(call picture,placed,$(PLACED_DEF),$(PICTURE),800,,))
# congestion as the wires' bounding boxes spread it, since the viewer cannot read the router's global routes
$(eval $(call picture,congestion,$(GLOBAL_ROUTE_DEF),$(CONGESTION_PICTURE),800,,Estimated Congestion (RUDY)))
# the final layout with its vertical wires; the horizontal layers would cover everything
$(eval $(call picture,layout,$(FINAL_DEF),$(LAYOUT_PICTURE),600,Metal3 Metal5,))

picture: $(PICTURE)

place: $(BUILD)/detail_place/detail_place.odb reports picture check-floorplan

# what CI runs: the flow through detailed routing, with timing after each stage
route: place timing_cts timing_global_route $(CONGESTION_PICTURE) timing_detail_route

# stream: the kit's layouts of cells and memories in place of their abstracts
GDS := $(BUILD)/final/$(TOP).gds

$(STAMPS)/gds: FORCE | $(BUILD)/final/final.odb
	@$(call stamp,$(FINAL_DEF) flow/merge_gds.py,TECH_LEF SC_LEF MACRO_LEFS SC_GDS MACRO_GDS LAYER_MAP)

$(GDS): $(STAMPS)/gds
	@echo "[gds]"
	@python3 flow/merge_gds.py --def $(FINAL_DEF) --map $(LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(SC_GDS) $(MACRO_GDS) --output $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep '^gds:' $(@D)/gds.log

# the ECO stage, the final DEF, netlist and parasitics, the GDS and the layout picture
final: timing_eco $(GDS) $(LAYOUT_PICTURE)

# the whole sign-off of the final layout; about 30 GB and up to an hour, so never two at once
SIGNOFF_OUT := $(BUILD)/signoff

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff-run: final
	flock $(SIGNOFF_LOCK) signoff run signoff/$(TOP).toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# sign-off's power check over the dark interval, for the idle power ratio against the whole run's dwell
SIGNOFF_DARK_OUT := $(BUILD)/signoff_dark

signoff-dark: final
	signoff run signoff/$(TOP)_dark.toml --only power -j $(SIGNOFF_THREADS) --out $(SIGNOFF_DARK_OUT)

# idle power by sign-off's figures, from the two runs' reports
SIGNOFF_DWELL_REPORT ?= $(SIGNOFF_OUT)/report.json
SIGNOFF_DARK_REPORT ?= $(SIGNOFF_DARK_OUT)/report.json

idle-power-signoff:
	@if python3 scripts/idle_power.py signoff --dwell $(SIGNOFF_DWELL_REPORT) --dark $(SIGNOFF_DARK_REPORT); then \
	  echo "idle_power_signoff: 1 passed, 0 failed"; \
	else \
	  echo "idle_power_signoff: 0 passed, 1 failed"; exit 1; \
	fi

# slack of the worst paths of the final layout on the flow's parasitics and on those of a sign-off run of it
CORRELATION_SIGNOFF ?= $(SIGNOFF_OUT)
CORRELATION_PATHS := 2000

correlation: $(BUILD)/final/final.odb
	@echo "[correlation]"
	@IN_DB=$(BUILD)/final/final.odb OUT_FILE=$(BUILD)/final/correlation.tsv PATH_COUNT=$(CORRELATION_PATHS) \
	  SPEF_SOURCES="flow $(BUILD)/final/$(TOP).spef - \
	  signoff $(CORRELATION_SIGNOFF)/parasitics/slow_1p08V_125C.spef $(CORRELATION_SIGNOFF)/parasitics/fast_1p32V_m40C.spef" \
	  $(call layout,flow/correlation.tcl,$(BUILD)/final/correlation.log)
	@python3 scripts/correlation.py --paths 300 $(BUILD)/final/correlation.tsv
	@python3 scripts/spef_ratio.py $(BUILD)/final/$(TOP).spef $(CORRELATION_SIGNOFF)/parasitics/typ_1p20V_25C.spef

# floorplan and scan targets held against the placed design
FLOORPLAN_CHECK_OPTIONS ?=

check-floorplan: $(BUILD)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --sizes $(BUILD)/floorplan/floorplan_sizes.rst \
	  $(FLOORPLAN_CHECK_OPTIONS)

# the check must refuse a layout that breaks the targets
check-floorplan-bad:
	@mkdir -p $(BUILD)/check_floorplan
	@for case in tests/cases/floorplan/*.def; do \
	  out=$(BUILD)/check_floorplan/$$(basename $$case .def).txt; \
	  if python3 scripts/check_floorplan.py --def $$case --sizes $${case%.def}.sizes.rst $(FLOORPLAN_CHECK_OPTIONS) \
	    > $$out 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: refused as expected"; grep '^FAIL' $$out; \
	done

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/macros \
	  $(BUILD)/pins $(BUILD)/grid $(BUILD)/global_place $(BUILD)/scan_stitch $(BUILD)/detail_place \
	  $(BUILD)/cts $(BUILD)/global_route $(BUILD)/detail_route $(BUILD)/eco $(BUILD)/final

include tools/checks.mk

include tools/equivalence.mk
include tools/power.mk
include ci.mk
include handoff.mk
include eco.mk
include lp.mk
include v2.mk
include v21.mk
include v22.mk
