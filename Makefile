include flow/config.mk
include tools/tools.mk

DESIGN_JSON ?= design.json
TOP := $(shell python3 -c "import json; print(json.load(open('$(DESIGN_JSON)'))['top'])")
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
export TOP

BUILD := build
STAMPS := $(BUILD)/stamps
FUNC_SDC := constraints/func.sdc
export NETLIST := $(BUILD)/synth/$(TOP).v
PLACED_DEF := $(BUILD)/detail_place/$(TOP).def
PICTURE := doc/figures/placed.png

OPENROAD ?= openroad

.PHONY: all synth place reports picture check-floorplan check-floorplan-bad versions clean FORCE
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

$(eval $(call layout_stage,floorplan,$(NETLIST),,CORE_UTILIZATION CORE_ASPECT CORE_MARGIN SITE TRACK_PITCH_X TRACK_PITCH_Y SCAN_TWINS))
$(eval $(call layout_stage,scan_swap,$(BUILD)/floorplan/floorplan.odb,,SCAN_TWINS CLOCK_GATE_CELL))
$(eval $(call layout_stage,macros,$(BUILD)/scan_swap/scan_swap.odb,,MACRO_HALO CHANNEL_WIDTH))
$(eval $(call layout_stage,pins,$(BUILD)/macros/macros.odb,,MACRO_HALO PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL))
$(eval $(call layout_stage,grid,$(BUILD)/pins/pins.odb,,))
$(eval $(call layout_stage,global_place,$(BUILD)/grid/grid.odb,$(FUNC_SDC),PLACE_DENSITY PLACE_SEED ROUTING_LAYERS))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place/global_place.odb,,SCAN_CHAINS SCAN_CHAIN_LIMIT SCAN_AXI_CHAIN))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/scan_stitch.odb,$(FUNC_SDC),ROUTING_LAYERS PLACE_SEED))

# timing after placement, slow corner, each mode in its own session
$(STAMPS)/timing_%: FORCE | $(BUILD)/detail_place/detail_place.odb
	@$(call stamp,$(BUILD)/detail_place/detail_place.odb constraints/$*.sdc flow/report_timing.tcl \
	  flow/libraries.tcl,$(LIBRARY_SETTINGS))

$(BUILD)/detail_place/timing_%.txt: $(STAMPS)/timing_%
	@echo "[timing $*]"
	@IN_DB=$(BUILD)/detail_place/detail_place.odb SDC=constraints/$*.sdc MODE=$* OUT_DIR=$(@D) \
	  $(call layout,flow/report_timing.tcl,$(@D)/timing_$*.log)
	@grep '^timing:' $(@D)/timing_$*.log

reports: $(BUILD)/detail_place/timing_func.txt $(BUILD)/detail_place/timing_shift.txt

# the router draws no pictures, so the open viewer renders the placed DEF
$(STAMPS)/picture: FORCE | $(BUILD)/detail_place/detail_place.odb
	@$(call stamp,$(PLACED_DEF) flow/picture.tcl flow/libraries.tcl,$(LIBRARY_SETTINGS))

$(PICTURE): $(STAMPS)/picture
	@mkdir -p $(@D)
	@echo "[picture]"
	@DEF=$(PLACED_DEF) PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init -no_splash \
	  -threads $(PNR_THREADS) -log $(BUILD)/detail_place/picture.log flow/picture.tcl > /dev/null 2>&1 || \
	  { tail -20 $(BUILD)/detail_place/picture.log; exit 1; }

picture: $(PICTURE)

place: $(BUILD)/detail_place/detail_place.odb reports picture check-floorplan

# floorplan and scan targets held against the placed design
check-floorplan: $(BUILD)/detail_place/detail_place.odb
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --sizes $(BUILD)/floorplan/floorplan_sizes.rst

# the check must refuse a layout that breaks the targets
check-floorplan-bad:
	@mkdir -p $(BUILD)/check_floorplan
	@for case in tests/cases/floorplan/*.def; do \
	  out=$(BUILD)/check_floorplan/$$(basename $$case .def).txt; \
	  if python3 scripts/check_floorplan.py --def $$case --sizes $${case%.def}.sizes.rst > $$out 2>&1; then \
	    echo "$$case: passed, but must fail"; exit 1; \
	  fi; \
	  echo "$$case: refused as expected"; grep '^FAIL' $$out; \
	done

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)/stamps $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan_swap $(BUILD)/macros \
	  $(BUILD)/pins $(BUILD)/grid $(BUILD)/global_place $(BUILD)/scan_stitch $(BUILD)/detail_place

include tools/checks.mk
