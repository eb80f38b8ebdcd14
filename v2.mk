# release 2.0: a new layout from synthesis of release 1.3's patched RTL, in the outline that the
# specification's rule gives for that netlist, with spare cells in the base layers. The copy of the RTL is
# release 1.3's (lp-source); the stages run in a second make with the variant's build folder and settings
# (flow/v2_config.mk over flow/lp_config.mk and flow/config.mk).

V2 := build/v2
V2_FINAL := $(V2)/final
V2_FINAL_NETLIST := $(V2_FINAL)/$(TOP).v
V2_MAKE = $(MAKE) BUILD=$(V2) DESIGN_JSON=$(LP_DESIGN) FLOW_VARIANT=v2

.PHONY: v2-route v2-final v2-route-gate v2-route-reports-gate

# synthesis to detailed routing and the timing ECO, with timing after each stage and the floorplan check.
# Detailed routing meets setup and hold at the slow corner, and leaves the hold of a few input ports at the
# fast corner to the ECO stage (R15 record), so the gate judges the routed database after it.
v2-route: $(LP_DESIGN)
	$(V2_MAKE) route timing_eco

# the same stages, reports and pictures, and on through the timing ECO to the final layout
V2_REPORTS := reports picture timing_cts timing_global_route $(V2)/global_route/congestion.png timing_detail_route

v2-final: $(LP_DESIGN)
	$(V2_MAKE) $(V2_REPORTS) final

V2_ROUTE_REPORTS = --congestion $(V2)/global_route/congestion.rpt --drc $(V2)/eco/route_drc.rpt \
  $(V2)/eco/timing_func.log $(V2)/eco/timing_shift.log

v2-route-gate: v2-route v2-route-reports-gate

# the release lists nothing: global route must end without overflow
v2-route-reports-gate:
	python3 scripts/route_gate.py --pending /dev/null $(V2_ROUTE_REPORTS)

# spare cells by name: every input on a tie of its group and every output open, listed with their places
SPARES_DIR := $(V2)/checks/spares
SPARE_PATTERN := spare_*
SPARES_CHECK = python3 scripts/spares.py

.PHONY: v2-spares v2-spares-bad v2-own-checks
v2-spares:
	@mkdir -p $(SPARES_DIR)
	$(SPARES_CHECK) strip --pattern '$(SPARE_PATTERN)' --lef $(SC_LEF) --netlist $(V2_FINAL_NETLIST) --def $(V2_FINAL)/$(TOP).def --list $(SPARES_DIR)/spares.tsv \
	  --output $(SPARES_DIR)/$(TOP).v

# each case must be refused: a spare clock pin left open, a spare output that drives logic, and a tie that
# holds a cell of the design
v2-spares-bad:
	@mkdir -p $(SPARES_DIR)/bad
	@for case in tests/cases/spares/*.v; do \
	  out=$(SPARES_DIR)/bad/$$(basename $$case .v).txt; \
	  if $(SPARES_CHECK) check --pattern '$(SPARE_PATTERN)' --lef $(SC_LEF) --netlist $$case > $$out 2>&1; then \
	    cat $$out; echo "$$case: passed, but must fail"; echo "spares_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  if ! grep -q "^FAIL $$(cat $${case%.v}.refused)" $$out; then \
	    cat $$out; echo "$$case: refused for another reason"; echo "spares_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep -m 1 '^FAIL' $$out; echo "$$case: refused as expected"; \
	done; \
	echo "spares_bad: 1 passed, 0 failed"

# the project's own checks on the final layout. The spares are found by name in each: the floorplan check
# holds them to their ties and keeps them off the chains, equivalence proves the netlist without them (which
# v2-spares shows to be cut off from the design), the reset and scan checks run the whole final netlist, in
# which the spare registers are held in reset and on no chain, and the clock slew check lists their clock
# pins apart. The lane's comparison and its load-spacing assertion run on release 1.3's RTL, which is
# release 2.0's.
v2-own-checks: v2-final
	$(V2_MAKE) check-floorplan check-floorplan-bad route-gate-bad clock-slew clock-slew-bad
	$(MAKE) v2-route-reports-gate v2-spares v2-spares-bad
	$(V2_MAKE) equivalence LAST_NETLIST=$(SPARES_DIR)/$(TOP).v
	$(V2_MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(V2_FINAL_NETLIST) CHECK_BENCH_DIR=$(LP_BENCH_DIR)
	$(V2_MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(V2_FINAL_NETLIST) CHECK_BENCH_DIR=$(LP_BENCH_DIR)
	$(V2_MAKE) idle-power idle-power-bad idle-power-signoff-bad POWER_DESIGN=$(V2_FINAL_NETLIST) \
	  POWER_SPEF=$(V2_FINAL)/$(TOP).spef POWER_DUMP=$(LP_BENCH_DIR)/power_dump.sv
	$(MAKE) lane-compare lane-spacing-edge lane-spacing-bad

# the whole sign-off of the final layout; never beside another whole run
V2_SIGNOFF_OUT := $(V2)/signoff
V2_SIGNOFF_DARK_OUT := $(V2)/signoff_dark

.PHONY: v2-signoff-run v2-signoff-dark v2-idle-power-signoff v2-signoff v2-handoff
# the frozen table reads release 1.3's final DEF, so that layout is built first
v2-signoff-run: v2-final lp-final
	flock $(SIGNOFF_LOCK) signoff run signoff/godollo_bhs_v2.toml -j $(SIGNOFF_THREADS) --out $(V2_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

v2-signoff-dark: v2-final
	signoff run signoff/godollo_bhs_v2_dark.toml --only power -j $(SIGNOFF_THREADS) --out $(V2_SIGNOFF_DARK_OUT)

v2-idle-power-signoff:
	$(MAKE) idle-power-signoff SIGNOFF_DWELL_REPORT=$(V2_SIGNOFF_OUT)/report.json \
	  SIGNOFF_DARK_REPORT=$(V2_SIGNOFF_DARK_OUT)/report.json

v2-signoff: v2-signoff-run v2-own-checks
	$(MAKE) v2-signoff-dark
	$(MAKE) v2-idle-power-signoff

# hand-off views of the final layout and of its sign-off run (make v2-signoff first)
v2-handoff:
	$(V2_MAKE) handoff HANDOFF_CONFIG=signoff/godollo_bhs_v2.toml SIGNOFF_OUT=$(V2_SIGNOFF_OUT) RUN="$(RUN)" \
	  HANDOFF_SPARES='$(SPARE_PATTERN)'
