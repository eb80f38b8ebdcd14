# release 2.1's metal-only ECO on release 2.0's final routed database, with its checks and sign-off. It is
# no longer part of the build, since release 2.2 is a new layout: these rules run at commit a8322ff, where
# the Makefile includes them from v21.mk. They are kept with flow/v21_eco.tcl and eco/v21_wiring.tcl.

# synthesis of the patched RTL with release 2.0's script and settings: the netlist that the final layout is
# compared with
v21-synth: $(V21_DESIGN)
	$(V21_MAKE) synth

# the ECO stage on release 2.0's final database: the spares of eco/v21_wiring.tcl take over the changed
# logic, and only the nets whose pins change are routed again
V21_START := $(V2_FINAL)/final.odb
V21_WIRING := eco/v21_wiring.tcl
V21_ECO_DB := $(V21)/eco/v21_eco.odb

$(V21_STAMPS)/v21_eco: FORCE
	@$(call stamp,flow/v21_eco.tcl flow/libraries.tcl $(LATE_INPUTS) $(V21_WIRING) $(V21_START), \
	  $(LIBRARY_SETTINGS) $(CORNER_SETTINGS) BOTTOM_ROUTING_LAYER TOP_ROUTING_LAYER)

$(V21_ECO_DB): $(V21_STAMPS)/v21_eco
	@mkdir -p $(@D)
	@echo "[v21 eco]"
	@IN_DB=$(V21_START) OUT_DB=$@ OUT_DIR=$(@D) WIRING=$(V21_WIRING) $(call layout,flow/v21_eco.tcl,$(@D)/v21_eco.log)
	@cat $(@D)/summary.txt

# DEF, netlist and parasitics as the release's final stage writes them, and the GDS
V21_FINAL := $(V21)/final
V21_FINAL_DB := $(V21_FINAL)/final.odb
V21_FINAL_DEF := $(V21_FINAL)/$(TOP).def
V21_FINAL_NETLIST := $(V21_FINAL)/$(TOP).v
V21_GDS := $(V21_FINAL)/$(TOP).gds

$(V21_STAMPS)/v21_final: FORCE
	@$(call stamp,flow/final.tcl flow/corners.tcl $(V21_ECO_DB),$(LIBRARY_SETTINGS) $(CORNER_SETTINGS))

$(V21_FINAL_DB): $(V21_STAMPS)/v21_final $(V21_ECO_DB)
	@mkdir -p $(@D)
	@echo "[v21 final]"
	@IN_DB=$(V21_ECO_DB) OUT_DB=$@ OUT_DIR=$(@D) $(call layout,flow/final.tcl,$(@D)/final.log)

$(V21_STAMPS)/v21_gds: FORCE
	@$(call stamp,$(V21_FINAL_DEF) flow/merge_gds.py,TECH_LEF SC_LEF MACRO_LEFS SC_GDS MACRO_GDS LAYER_MAP)

$(V21_GDS): $(V21_STAMPS)/v21_gds $(V21_FINAL_DB)
	@echo "[v21 gds]"
	@python3 flow/merge_gds.py --def $(V21_FINAL_DEF) --map $(LAYER_MAP) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) \
	  --gds $(SC_GDS) $(MACRO_GDS) --output $@ > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }
	@grep '^gds:' $(@D)/gds.log

# timing of the ECO layout, each mode in its own session
$(V21_STAMPS)/v21_timing_%: FORCE
	@$(call stamp,$(V21_ECO_DB) constraints/$*.sdc flow/report_timing.tcl flow/libraries.tcl \
	  flow/corners.tcl flow/parasitics.tcl $(ESTIMATE_HOOK),$(LIBRARY_SETTINGS) $(CORNER_SETTINGS))

$(V21)/eco/timing_%.txt: $(V21_STAMPS)/v21_timing_% $(V21_ECO_DB)
	@echo "[v21 timing $*]"
	@IN_DB=$(V21_ECO_DB) SDC=constraints/$*.sdc MODE=$* STAGE=v21_eco PARASITICS=extracted OUT_DIR=$(@D) \
	  $(call layout,flow/report_timing.tcl,$(@D)/timing_$*.log)
	@grep -h '^timing:\|^clock:' $(@D)/timing_$*.log

.PHONY: v21-eco v21-route v21-final v21-final-stages
v21-eco: v2-final
	$(MAKE) $(V21_ECO_DB)

# the ECO stage and its timing from release 2.0's routed database alone, without release 2.0's views
v21-route: $(LP_DESIGN)
	$(V2_MAKE) $(V21_START)
	$(MAKE) $(V21)/eco/timing_func.txt $(V21)/eco/timing_shift.txt

v21-final: v2-final v21-synth
	$(MAKE) v21-final-stages

v21-final-stages: $(V21)/eco/timing_func.txt $(V21)/eco/timing_shift.txt $(V21_GDS) $(V21_PICTURE)

# the final DEF against release 2.0's: the same cells, pins and supply wiring, only the ECO's nets rewired,
# and the upper metals and their vias untouched
V21_KEPT_LAYERS := TopMetal1 TopVia1 TopMetal2 TopVia2
V21_DEF_CHANGES = python3 scripts/def_changes.py --lef $(TECH_LEF) --keep $(V21_KEPT_LAYERS)

.PHONY: v21-def-changes v21-def-changes-bad
v21-def-changes:
	@$(call need_files,def_changes,$(V2_FINAL)/$(TOP).def $(V21_FINAL_DEF) $(V21)/eco/rerouted.txt)
	@$(V21_DEF_CHANGES) --before $(V2_FINAL)/$(TOP).def --after $(V21_FINAL_DEF) --allow $$(cat $(V21)/eco/rerouted.txt)

# each case must be refused for the reason its file names: a moved cell, a net that the ECO does not own,
# and wiring on a kept layer; the allowed rewiring alone passes
DEF_CHANGES_CASES := tests/cases/def_changes

v21-def-changes-bad:
	@$(call need_files,def_changes_bad,$(addprefix $(DEF_CHANGES_CASES)/,before.def rewired.def))
	@failed=0; \
	$(V21_DEF_CHANGES) --before $(DEF_CHANGES_CASES)/before.def --after $(DEF_CHANGES_CASES)/rewired.def --allow link \
	  > /dev/null || { echo "$(DEF_CHANGES_CASES)/rewired.def: refused, but must pass"; failed=1; }; \
	for refused in $(DEF_CHANGES_CASES)/*.refused; do \
	  case=$${refused%.refused}.def; \
	  if out=$$($(V21_DEF_CHANGES) --before $(DEF_CHANGES_CASES)/before.def --after $$case --allow link); then \
	    echo "$$out"; echo "$$case: passed, but must fail"; failed=1; continue; \
	  fi; \
	  if [ "$$(echo "$$out" | grep '^FAIL')" != "FAIL $$(cat $$refused)" ]; then \
	    echo "$$out"; echo "$$case: refused for another reason"; failed=1; continue; \
	  fi; \
	  echo "$$out" | grep '^FAIL'; echo "$$case: refused as expected"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "def_changes_bad: 1 passed, 0 failed"; else echo "def_changes_bad: 0 passed, 1 failed"; exit 1; fi

# the spares that the fix takes, from the ECO's wiring
V21_USED_SPARES := $(shell sed -n 's/^set eco_spares {\(.*\)}$$/\1/p' $(V21_WIRING))

# floorplan and scan targets on the final layout, whose cells are release 2.0's placed ones; the used spares
# are checked as the design's logic, the rest as spares (run with release 2.0's settings: make v21-own-checks)
.PHONY: v21-check-floorplan
v21-check-floorplan:
	python3 scripts/check_floorplan.py --def $(V21_FINAL_DEF) --sizes $(V2)/floorplan/floorplan_sizes.rst \
	  $(FLOORPLAN_CHECK_OPTIONS) --used $(V21_USED_SPARES)

# the ECO's own refusals: the floorplan check on the final layout with the used spares taken for spares
.PHONY: v21-check-floorplan-bad
v21-check-floorplan-bad:
	@mkdir -p $(V21)/checks
	@if python3 scripts/check_floorplan.py --def $(V21_FINAL_DEF) --sizes $(V2)/floorplan/floorplan_sizes.rst \
	  $(FLOORPLAN_CHECK_OPTIONS) > $(V21)/checks/floorplan_unlisted.txt 2>&1; then \
	  echo "$(V21_FINAL_DEF) without the used spares: passed, but must fail"; exit 1; \
	fi; \
	grep '^FAIL' $(V21)/checks/floorplan_unlisted.txt; \
	grep -q '^FAIL *every spare input on a spare tie; not: spare_peak_detector_0_' $(V21)/checks/floorplan_unlisted.txt || \
	  { echo "$(V21_FINAL_DEF) without the used spares: refused for another reason"; exit 1; }; \
	echo "$(V21_FINAL_DEF) without the used spares: refused as expected"

# spare cells by name, the used ones apart: the free ones on their ties and open, the used ones off every tie
# and driving; the list for the hand-off says which is which
V21_SPARES_DIR := $(V21)/checks/spares
SPARE_USED_CASES := tests/cases/spares/used

.PHONY: v21-spares v21-spares-bad
v21-spares:
	@mkdir -p $(V21_SPARES_DIR)
	$(SPARES_CHECK) strip --pattern '$(SPARE_PATTERN)' --lef $(SC_LEF) --netlist $(V21_FINAL_NETLIST) \
	  --def $(V21_FINAL_DEF) --list $(V21_SPARES_DIR)/spares.tsv --output $(V21_SPARES_DIR)/$(TOP).v \
	  --used $(V21_USED_SPARES)

# a spare given as used that still has an input on its tie must be refused, and the same spare rewired passes
v21-spares-bad:
	@mkdir -p $(V21_SPARES_DIR)/bad
	@$(SPARES_CHECK) check --pattern '$(SPARE_PATTERN)' --lef $(SC_LEF) --netlist $(SPARE_USED_CASES)/rewired.v \
	  --used $$(cat $(SPARE_USED_CASES)/rewired.used) > $(V21_SPARES_DIR)/bad/rewired.txt 2>&1 || \
	  { cat $(V21_SPARES_DIR)/bad/rewired.txt; echo "$(SPARE_USED_CASES)/rewired.v: refused, but must pass"; \
	    echo "spares_used_bad: 0 passed, 1 failed"; exit 1; }
	@case=$(SPARE_USED_CASES)/half_rewired; out=$(V21_SPARES_DIR)/bad/half_rewired.txt; \
	if $(SPARES_CHECK) check --pattern '$(SPARE_PATTERN)' --lef $(SC_LEF) --netlist $$case.v --used $$(cat $$case.used) \
	  > $$out 2>&1; then \
	  cat $$out; echo "$$case.v: passed, but must fail"; echo "spares_used_bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	if ! grep -q "^FAIL $$(cat $$case.refused)" $$out; then \
	  cat $$out; echo "$$case.v: refused for another reason"; echo "spares_used_bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	grep -m 1 '^FAIL' $$out; echo "$$case.v: refused as expected"; echo "spares_used_bad: 1 passed, 0 failed"

# equivalence of the final netlist, the free spares taken out, with release 2.1's RTL; the netlist is
# release 2.0's, so release 2.0's synthesis gives the register hints
.PHONY: v21-equivalence
v21-equivalence: v21-spares
	$(V21_MAKE) equivalence LAST_NETLIST=$(V21_SPARES_DIR)/$(TOP).v EQUIVALENCE_HINTS=$(V2)/synth/stages

# the changed region: the rewired nets' wires over the cells that they join
$(V21_STAMPS)/v21_picture: FORCE
	@$(call stamp,$(V21_FINAL_DEF) $(V21)/eco/rerouted.txt flow/v21_picture.tcl flow/libraries.tcl,$(LIBRARY_SETTINGS) FILL_CELLS)

$(V21_PICTURE): $(V21_STAMPS)/v21_picture $(V21_FINAL_DB)
	@mkdir -p $(@D)
	@echo "[v21 picture]"
	@DEF=$(V21_FINAL_DEF) NETS="$$(cat $(V21)/eco/rerouted.txt)" PICTURE=$@ PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(V21_FINAL)/picture.log \
	  flow/v21_picture.tcl > /dev/null 2>&1 || { tail -20 $(V21_FINAL)/picture.log; exit 1; }

# the ECO's routing gate: the release's global route stands, the ECO's detailed routing and timing after it
V21_ROUTE_REPORTS = --congestion $(V2)/global_route/congestion.rpt --drc $(V21)/eco/route_drc.rpt \
  $(V21)/eco/timing_func.log $(V21)/eco/timing_shift.log

.PHONY: v21-route-gate v21-route-reports-gate
v21-route-gate: v21-route v21-route-reports-gate

v21-route-reports-gate:
	python3 scripts/route_gate.py --pending /dev/null $(V21_ROUTE_REPORTS)

# the project's own checks on the final layout, with release 2.1's RTL and bench
.PHONY: v21-own-checks
v21-own-checks: v21-final
	$(MAKE) v21-vectors-check v21-route-reports-gate v21-def-changes v21-def-changes-bad v21-spares v21-spares-bad
	$(V21_MAKE) v21-check-floorplan v21-check-floorplan-bad
	$(V21_MAKE) clock-slew clock-slew-bad CLOCK_SLEW_FINAL=$(V21_FINAL) CLOCK_SLEW_USED='$(V21_USED_SPARES)'
	$(MAKE) v21-equivalence
	$(V21_MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(V21_FINAL_NETLIST) CHECK_BENCH_DIR=$(V21_BENCH_DIR)
	$(V21_MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(V21_FINAL_NETLIST) CHECK_BENCH_DIR=$(V21_BENCH_DIR) \
	  SCAN_CHAIN_REPORT=$(V2)/scan_stitch/chains.txt
	$(V21_MAKE) idle-power idle-power-bad idle-power-signoff-bad POWER_DESIGN=$(V21_FINAL_NETLIST) \
	  POWER_SPEF=$(V21_FINAL)/$(TOP).spef POWER_DUMP=$(V21_BENCH_DIR)/power_dump.sv

# the whole sign-off of the final layout; never beside another whole run
V21_SIGNOFF_OUT := $(V21)/signoff
V21_SIGNOFF_DARK_OUT := $(V21)/signoff_dark

.PHONY: v21-signoff-run v21-signoff-dark v21-idle-power-signoff v21-signoff v21-handoff
# the frozen table reads release 2.0's final DEF, which v21-final builds first
v21-signoff-run: v21-final
	flock $(SIGNOFF_LOCK) signoff run signoff/godollo_bhs_v21.toml -j $(SIGNOFF_THREADS) --out $(V21_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS)

v21-signoff-dark: v21-final
	signoff run signoff/godollo_bhs_v21_dark.toml --only power -j $(SIGNOFF_THREADS) --out $(V21_SIGNOFF_DARK_OUT)

v21-idle-power-signoff:
	$(MAKE) idle-power-signoff SIGNOFF_DWELL_REPORT=$(V21_SIGNOFF_OUT)/report.json \
	  SIGNOFF_DARK_REPORT=$(V21_SIGNOFF_DARK_OUT)/report.json

v21-signoff: v21-signoff-run v21-own-checks
	$(MAKE) v21-signoff-dark
	$(MAKE) v21-idle-power-signoff

# hand-off views of the final layout and of its sign-off run (make v21-signoff first), the spare list with
# the used ones marked
v21-handoff:
	$(V21_MAKE) handoff HANDOFF_CONFIG=signoff/godollo_bhs_v21.toml SIGNOFF_OUT=$(V21_SIGNOFF_OUT) RUN="$(RUN)" \
	  HANDOFF_SPARES='$(SPARE_PATTERN)' HANDOFF_SPARES_USED='$(V21_USED_SPARES)'

# the paths from desc_ready at the slow corner and the fix's hold at the fast corner, before (release 2.0's
# layout and sign-off run) and after (release 2.1's), each corner in a session of its own
V21_FIX_PINS := $(foreach edit,A1 A2 B1 X,spare_peak_detector_0_ao21/$(edit)) _096370_/B_N _096514_/A1
V21_FIX_TIMING := $(V21)/checks/fix_timing

.PHONY: v21-fix-timing
v21-fix-timing:
	@mkdir -p $(V21_FIX_TIMING)
	@for release in v2 v21; do \
	  for corner in slow_1p08V_125C:setup fast_1p32V_m40C:hold; do \
	    name=$${corner%%:*}; check=$${corner##*:}; libs=$$(echo $$name | sed 's/_.*//'); \
	    spef=build/$$release/signoff/parasitics/$$name.spef; \
	    test -f $$spef || { echo "fix_timing: $$spef is missing"; exit 1; }; \
	    IN_DB=build/$$release/final/final.odb SPEF=$$spef SDC=$(FUNC_SDC) CORNER=$$name CHECK=$$check PORT=desc_ready \
	      PINS='$(V21_FIX_PINS)' REPORT=$(V21_FIX_TIMING)/$${release}_$$name.txt \
	      CORNER_LIB_FILES="$$( [ $$libs = slow ] && echo '$(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES)' || \
	        echo '$(FAST_LIB_FILES) $(FAST_MACRO_LIB_FILES)')" \
	      $(call layout,scripts/fix_timing.tcl,$(V21_FIX_TIMING)/$${release}_$$name.log) || exit 1; \
	    echo "$$release: $$(grep '^fix_timing:' $(V21_FIX_TIMING)/$${release}_$$name.log)"; \
	  done; \
	done
