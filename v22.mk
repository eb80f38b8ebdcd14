# release 2.2: a new layout, in release 2.0's outline and pins, from synthesis of release 2.1's RTL with the
# patches in eco/v22_*.patch (four functional faults mended), with the core reset's assertion timed through
# the clear pins of the registers it clears (flow/v22_config.mk over flow/v2_config.mk)

V22 := build/v22
V22_SOURCE := $(V22)/source
V22_DESIGN := $(V22)/design.json
V22_STAMPS := $(V22)/stamps
V22_PATCHES := $(sort $(wildcard eco/v22_*.patch))
V22_FINAL := $(V22)/final
V22_FINAL_NETLIST := $(V22_FINAL)/$(TOP).v
V22_BENCH_DIR := $(V22_SOURCE)/tb
V22_MAKE = $(MAKE) BUILD=$(V22) DESIGN_JSON=$(V22_DESIGN) FLOW_VARIANT=v22

.PHONY: v22-source v22-vectors-check v22-route v22-final v22-route-gate v22-route-reports-gate

# patched copy: release 2.1's copy (RTL, bench and model), then release 2.2's patches
$(V22_STAMPS)/v22_source: FORCE
	@$(call stamp,$(wildcard rtl/* tb/* model/*) design.json $(STROBE_PATCHES) $(LP_PATCHES) $(V21_PATCHES) \
	  $(V22_PATCHES) scripts/eco_design.py,)

$(V22_DESIGN): $(V22_STAMPS)/v22_source $(V21_DESIGN)
	@echo "[v22 source]"
	@rm -rf $(V22_SOURCE) && mkdir -p $(V22_SOURCE)
	@cp -r $(V21_SOURCE)/rtl $(V21_SOURCE)/tb $(V21_SOURCE)/model $(V21_SOURCE)/design.json $(V22_SOURCE)/
	@for patch in $(V22_PATCHES); do patch --quiet --forward -p1 -d $(V22_SOURCE) < $$patch || exit 1; done
	@python3 scripts/eco_design.py --design $(V22_SOURCE)/design.json --prefix $(V22_SOURCE) --output $@

v22-source: $(V22_DESIGN)

# release 2.2's model regenerates every case of the vectors exactly as committed; the model writes beside
# its own folder, so it runs from a copy
V22_VECTORS := $(V22)/vectors

v22-vectors-check: $(V22_DESIGN)
	@rm -rf $(V22_VECTORS) && mkdir -p $(V22_VECTORS)/tests/cases
	@cp -r $(V22_SOURCE)/model $(V22_VECTORS)/
	@python3 $(V22_VECTORS)/model/make_cases.py > $(V22_VECTORS)/make_cases.log 2>&1 || \
	  { tail -20 $(V22_VECTORS)/make_cases.log; echo "v22_vectors: 0 passed, 1 failed"; exit 1; }
	@failed=0; for case in $(V22_VECTORS)/tests/cases/*; do \
	  diff -r -q $$case tests/cases/$$(basename $$case) || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "v22_vectors: $$(ls $(V22_VECTORS)/tests/cases | wc -l) cases equal; 1 passed, 0 failed"; \
	else echo "v22_vectors: 0 passed, 1 failed"; exit 1; fi

# synthesis to detailed routing and the timing ECO, with timing after each stage and the floorplan check
v22-route: $(V22_DESIGN)
	$(V22_MAKE) route timing_eco

V22_REPORTS := reports picture timing_cts timing_global_route $(V22)/global_route/congestion.png timing_detail_route

v22-final: $(V22_DESIGN)
	$(V22_MAKE) $(V22_REPORTS) final

V22_ROUTE_REPORTS = --congestion $(V22)/global_route/congestion.rpt --drc $(V22)/eco/route_drc.rpt \
  $(V22)/eco/timing_func.log $(V22)/eco/timing_shift.log

v22-route-gate: v22-route v22-route-reports-gate

# the release lists nothing: global route must end without overflow
v22-route-reports-gate:
	python3 scripts/route_gate.py --pending /dev/null $(V22_ROUTE_REPORTS)

# spare cells by name, as in release 2.0's layout
V22_SPARES_DIR := $(V22)/checks/spares

.PHONY: v22-spares v22-equivalence
v22-spares:
	@mkdir -p $(V22_SPARES_DIR)
	$(SPARES_CHECK) strip --pattern '$(SPARE_PATTERN)' --lef $(SC_LEF) --netlist $(V22_FINAL_NETLIST) \
	  --def $(V22_FINAL)/$(TOP).def --list $(V22_SPARES_DIR)/spares.tsv --output $(V22_SPARES_DIR)/$(TOP).v

v22-equivalence: v22-spares
	$(V22_MAKE) equivalence LAST_NETLIST=$(V22_SPARES_DIR)/$(TOP).v

# the core reset's assertion from its synchronizer's output register through the clear pins of the
# registers it clears into every memory input, clock gate enable and output: setup at the slow corner and
# hold at the fast one, each corner in a session of its own, on the final layout's extracted wires with the
# corner's factor, or on a sign-off run's own (RESET_TIMING_SIGNOFF=its folder). CI times the routed database
# after the timing ECO.
RESET_TIMING_DB ?= $(BUILD)/final/final.odb
RESET_TIMING_FLOW_SPEF ?= $(BUILD)/final/$(TOP).spef
RESET_TIMING_DIR ?= $(BUILD)/checks/reset_timing
RESET_TIMING_SIGNOFF ?=
RESET_TIMING_ARCS ?= 1
reset_timing_spef = $(if $(RESET_TIMING_SIGNOFF),$(RESET_TIMING_SIGNOFF)/parasitics/$(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C).spef,$(RESET_TIMING_FLOW_SPEF))
reset_timing_scale = $(if $(RESET_TIMING_SIGNOFF),1,$(if $(filter slow,$(1)),$(SLOW_CAP_SCALE),$(FAST_CAP_SCALE)))
RESET_TIMING = python3 scripts/reset_timing.py

.PHONY: reset-timing reset-timing-bad reset-timing-arcs-off
reset-timing:
	@$(call need_files,reset_timing,$(RESET_TIMING_DB) $(call reset_timing_spef,slow) $(call reset_timing_spef,fast))
	@rm -rf $(RESET_TIMING_DIR) && mkdir -p $(RESET_TIMING_DIR)
	@for corner in slow fast; do \
	  spef=$$( [ $$corner = slow ] && echo $(call reset_timing_spef,slow) || echo $(call reset_timing_spef,fast) ); \
	  scale=$$( [ $$corner = slow ] && echo $(call reset_timing_scale,slow) || echo $(call reset_timing_scale,fast) ); \
	  ( CORNER=$$corner IN_DB=$(RESET_TIMING_DB) SPEF=$$spef CAP_SCALE=$$scale SDC=$(FUNC_SDC) \
	    RESET_REGISTER='$(RESET_ARCS)' CLEAR_ARCS=$(RESET_TIMING_ARCS) REPORT=$(RESET_TIMING_DIR)/$$corner.tsv \
	    $(call layout,scripts/reset_timing.tcl,$(RESET_TIMING_DIR)/$$corner.log) ) || \
	    { echo "reset_timing: no $$corner report"; echo "reset_timing: 0 passed, 1 failed"; exit 1; }; \
	done
	@$(RESET_TIMING) --slow $(RESET_TIMING_DIR)/slow.tsv --fast $(RESET_TIMING_DIR)/fast.tsv

# each case is a pair of reports that the check must refuse for the reason its file names
reset-timing-bad:
	@mkdir -p $(RESET_TIMING_DIR)/bad
	@for case in tests/cases/reset_timing/*; do \
	  name=$$(basename $$case); out=$(RESET_TIMING_DIR)/bad/$$name.txt; reason=$$(cat $$case/refused); \
	  if $(RESET_TIMING) --slow $$case/slow.tsv --fast $$case/fast.tsv > $$out 2>&1; then \
	    cat $$out; echo "$$case: passed, but must fail"; echo "reset_timing_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  if ! grep -q "^$$reason" $$out; then \
	    cat $$out; echo "$$case: refused for another reason than $$reason"; \
	    echo "reset_timing_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $$out | head -n 2; echo "$$case: refused as expected"; \
	done; \
	echo "reset_timing_bad: 1 passed, 0 failed"

# the same layout timed with the clear arcs left off, as the flow's other timing and sign-off do, must be
# refused for having no path through a clear pin
reset-timing-arcs-off:
	@if $(MAKE) --no-print-directory reset-timing RESET_TIMING_ARCS=0 RESET_TIMING_DIR=$(RESET_TIMING_DIR)_arcs_off \
	  > $(RESET_TIMING_DIR)_arcs_off.txt 2>&1; then \
	  cat $(RESET_TIMING_DIR)_arcs_off.txt; echo "the layout timed without the clear arcs: passed, but must fail"; \
	  echo "reset_timing_arcs_off: 0 passed, 1 failed"; exit 1; \
	fi
	@grep -q '^FAIL slow memory: no timed path' $(RESET_TIMING_DIR)_arcs_off.txt || \
	  { cat $(RESET_TIMING_DIR)_arcs_off.txt; echo "the layout timed without the clear arcs: refused for another reason"; \
	    echo "reset_timing_arcs_off: 0 passed, 1 failed"; exit 1; }
	@grep '^FAIL' $(RESET_TIMING_DIR)_arcs_off.txt | head -n 3
	@echo "reset_timing_arcs_off: 1 passed, 0 failed"

# CI's view: the routed database after the timing ECO, and the same check with the clear arcs left off
.PHONY: v22-reset-timing-route v22-reset-timing-arcs-off
v22-reset-timing-route: v22-route
	$(V22_MAKE) reset-timing RESET_TIMING_DB=$(V22)/eco/eco.odb RESET_TIMING_FLOW_SPEF=$(V22)/eco/eco.spef

v22-reset-timing-arcs-off: v22-route
	$(V22_MAKE) reset-timing-arcs-off RESET_TIMING_DB=$(V22)/eco/eco.odb RESET_TIMING_FLOW_SPEF=$(V22)/eco/eco.spef

# the project's own checks on the final layout, with release 2.2's RTL and bench. The spares are found by
# name as in release 2.0's layout.
.PHONY: v22-own-checks
v22-own-checks: v22-final
	$(MAKE) v22-vectors-check v22-route-reports-gate v22-spares v2-spares-bad v22-transfer-tear v22-transfer-tear-bad
	$(V22_MAKE) check-floorplan check-floorplan-bad route-gate-bad clock-slew clock-slew-bad
	$(V22_MAKE) reset-timing reset-timing-bad reset-timing-arcs-off
	$(MAKE) v22-equivalence
	$(V22_MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(V22_FINAL_NETLIST) CHECK_BENCH_DIR=$(V22_BENCH_DIR)
	$(V22_MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(V22_FINAL_NETLIST) CHECK_BENCH_DIR=$(V22_BENCH_DIR)
	$(V22_MAKE) idle-power idle-power-bad idle-power-signoff-bad POWER_DESIGN=$(V22_FINAL_NETLIST) \
	  POWER_SPEF=$(V22_FINAL)/$(TOP).spef POWER_DUMP=$(V22_BENCH_DIR)/power_dump.sv

# the whole sign-off of the final layout; never beside another whole run
V22_SIGNOFF_OUT := $(V22)/signoff
V22_SIGNOFF_DARK_OUT := $(V22)/signoff_dark

.PHONY: v22-signoff-run v22-signoff-dark v22-idle-power-signoff v22-signoff v22-handoff
# the frozen table reads release 2.0's final DEF, whose outline and pins release 2.1 kept, so that layout is
# built first
v22-signoff-run: v22-final v2-final
	flock $(SIGNOFF_LOCK) signoff run signoff/godollo_bhs_v22.toml -j $(SIGNOFF_THREADS) --out $(V22_SIGNOFF_OUT) \
	  $(SIGNOFF_FLAGS)

v22-signoff-dark: v22-final
	signoff run signoff/godollo_bhs_v22_dark.toml --only power -j $(SIGNOFF_THREADS) --out $(V22_SIGNOFF_DARK_OUT)

v22-idle-power-signoff:
	$(MAKE) idle-power-signoff SIGNOFF_DWELL_REPORT=$(V22_SIGNOFF_OUT)/report.json \
	  SIGNOFF_DARK_REPORT=$(V22_SIGNOFF_DARK_OUT)/report.json

v22-signoff: v22-signoff-run v22-own-checks
	$(MAKE) v22-signoff-dark
	$(MAKE) v22-idle-power-signoff

# hand-off views of the final layout and of its sign-off run (make v22-signoff first)
v22-handoff:
	$(V22_MAKE) handoff HANDOFF_CONFIG=signoff/godollo_bhs_v22.toml SIGNOFF_OUT=$(V22_SIGNOFF_OUT) RUN="$(RUN)" \
	  HANDOFF_SPARES='$(SPARE_PATTERN)'

# The bench's transfer_tear test forces the AXI slave's transfer registers, each to the old or the new
# access, at an edge at which s_axi_aresetn falls, which zero-delay simulation cannot give otherwise. It
# reaches inside the design, so it is built only with BHS_TRANSFER_FAULTS defined and is none of the
# sign-off bench's runs. It must pass on release 2.2's RTL and fail on release 2.1's, with the same bench.
V22_TEAR_DIR := $(V22)/checks/transfer_tear
V22_TEAR_BAD := $(V22)/checks/transfer_tear_bad
bench_files = python3 -c "import json; d = json.load(open('$(1)')); print(' '.join(d['files'] + d['bench']['files']))"

.PHONY: v22-transfer-tear v22-transfer-tear-bad
v22-transfer-tear: $(V22_DESIGN)
	@mkdir -p $(V22_TEAR_DIR)
	@files=$$($(call bench_files,$(V22_DESIGN))); \
	$(call simulate_bench,$$files,tb_godollo_bhs,BHS_TRANSFER_FAULTS,+test=transfer_tear) \
	  > $(V22_TEAR_DIR)/bench.log 2>&1; status=$$?; \
	grep -E '^(MISMATCH|BENCH)' $(V22_TEAR_DIR)/bench.log | tail -n 12; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(V22_TEAR_DIR)/bench.log; then \
	  echo "transfer_tear: 1 passed, 0 failed"; \
	else echo "transfer_tear: the bench ended with status $$status"; echo "transfer_tear: 0 passed, 1 failed"; exit 1; fi

# release 2.1's RTL with release 2.2's bench: a replayed or torn write must be seen
v22-transfer-tear-bad: $(V21_DESIGN)
	@rm -rf $(V22_TEAR_BAD) && mkdir -p $(V22_TEAR_BAD)/source
	@cp -r $(V21_SOURCE)/rtl $(V21_SOURCE)/tb $(V21_SOURCE)/design.json $(V22_TEAR_BAD)/source/
	@patch --quiet --forward -p1 -d $(V22_TEAR_BAD)/source < eco/v22_bench.patch
	@python3 scripts/eco_design.py --design $(V22_TEAR_BAD)/source/design.json --prefix $(V22_TEAR_BAD)/source \
	  --output $(V22_TEAR_BAD)/design.json
	@files=$$($(call bench_files,$(V22_TEAR_BAD)/design.json)); \
	$(call simulate_bench,$$files,tb_godollo_bhs,BHS_TRANSFER_FAULTS,+test=transfer_tear) \
	  > $(V22_TEAR_BAD)/bench.log 2>&1; status=$$?; \
	if grep -q '^BENCH PASS' $(V22_TEAR_BAD)/bench.log || ! grep -q '^BENCH FAIL transfer_tear' $(V22_TEAR_BAD)/bench.log; then \
	  tail -n 12 $(V22_TEAR_BAD)/bench.log; echo "release 2.1's RTL (status $$status): passed, but must fail"; \
	  echo "transfer_tear_bad: 0 passed, 1 failed"; exit 1; \
	fi; \
	grep -E '^MISMATCH' $(V22_TEAR_BAD)/bench.log | head -n 3; grep '^BENCH FAIL' $(V22_TEAR_BAD)/bench.log; \
	echo "release 2.1's RTL: refused as expected"; echo "transfer_tear_bad: 1 passed, 0 failed"
