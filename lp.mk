# release 1.3: a new layout from synthesis of release 1.2's patched RTL with the patches in lp/. The copy runs
# through the release's stages in a second make, with the variant's build folder, design description and
# settings (flow/lp_config.mk over flow/config.mk).

LP := build/lp
LP_SOURCE := $(LP)/source
LP_DESIGN := $(LP)/design.json
LP_STAMPS := $(LP)/stamps
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_FINAL := $(LP)/final
LP_FINAL_NETLIST := $(LP_FINAL)/$(TOP).v
LP_BENCH_DIR := $(LP_SOURCE)/tb
LP_MAKE = $(MAKE) BUILD=$(LP) DESIGN_JSON=$(LP_DESIGN) FLOW_VARIANT=lp

.PHONY: lp-source lp-route lp-final lp-route-gate lp-own-checks

# patched copy: the strobe ECO's patches first, then the release's own. An empty patch, which stands in
# until the RTL change arrives, is skipped, since patch refuses one.
$(LP_STAMPS)/lp_source: FORCE
	@$(call stamp,$(wildcard rtl/* tb/*) design.json $(STROBE_PATCHES) $(LP_PATCHES) scripts/eco_design.py,)

$(LP_DESIGN): $(LP_STAMPS)/lp_source
	@echo "[lp source]"
	@rm -rf $(LP_SOURCE) && mkdir -p $(LP_SOURCE)
	@cp -r rtl tb design.json $(LP_SOURCE)/
	@for patch in $(STROBE_PATCHES) $(LP_PATCHES); do \
	  if [ ! -s $$patch ]; then echo "[lp source] $$patch is empty"; continue; fi; \
	  patch --quiet --forward -p1 -d $(LP_SOURCE) < $$patch || exit 1; \
	done
	@python3 scripts/eco_design.py --design $(LP_SOURCE)/design.json --prefix $(LP_SOURCE) --output $@

lp-source: $(LP_DESIGN)

# synthesis to detailed routing and the timing ECO on the routed database, with timing after each stage and
# the floorplan check. Detailed routing ends 0.011 ns short on one retention path at the slow corner, which
# the ECO stage repairs, so the gate judges the routed database after it (R14 record).
lp-route: $(LP_DESIGN)
	$(LP_MAKE) route timing_eco

# the same stages, reports and pictures, and on to the final layout; the checks are left to lp-own-checks
LP_REPORTS := reports picture timing_cts timing_global_route $(LP)/global_route/congestion.png timing_detail_route

lp-final: $(LP_DESIGN)
	$(LP_MAKE) $(LP_REPORTS) final

LP_ROUTE_REPORTS = --congestion $(LP)/global_route/congestion.rpt --drc $(LP)/eco/route_drc.rpt \
  $(LP)/eco/timing_func.log $(LP)/eco/timing_shift.log

.PHONY: lp-route-reports-gate
lp-route-gate: lp-route lp-route-reports-gate

lp-route-reports-gate:
	python3 scripts/route_gate.py --pending tb/pending $(LP_ROUTE_REPORTS)

# clock slew at every pin of the tree, at the slow and the fast corner, on the extracted wires of a final
# layout against the flow's slew limit. The registers' clock pins against the specification's limit at the
# typical corner are sign-off's, in its clocks check. Spare cells keep their clock pin off the tree, and
# the check lists them and fails where one is on a clock net.
CLOCK_SLEW_FINAL ?= $(BUILD)/final
CLOCK_SLEW_DIR ?= $(BUILD)/checks/clock_slew
CLOCK_SLEW_CORNERS := slow fast
CLOCK_SLEW_SPARES := spare_*
CLOCK_SLEW_USED ?=
CLOCK_SLEW = python3 scripts/clock_slew.py --max-slew-ns $(MAX_SLEW)

.PHONY: clock-slew clock-slew-bad
clock-slew:
	@$(call need_files,clock_slew,$(CLOCK_SLEW_FINAL)/final.odb $(CLOCK_SLEW_FINAL)/$(TOP).spef)
	@rm -rf $(CLOCK_SLEW_DIR) && mkdir -p $(CLOCK_SLEW_DIR)
	@for corner in $(CLOCK_SLEW_CORNERS); do \
	  ( CORNER=$$corner IN_DB=$(CLOCK_SLEW_FINAL)/final.odb SPEF=$(CLOCK_SLEW_FINAL)/$(TOP).spef SDC=$(FUNC_SDC) \
	    SPARE_CELLS='$(CLOCK_SLEW_SPARES)' SPARE_USED='$(CLOCK_SLEW_USED)' REPORT=$(CLOCK_SLEW_DIR)/$$corner.tsv \
	    $(call layout,scripts/clock_slew.tcl,$(CLOCK_SLEW_DIR)/$$corner.log) ) || \
	    { echo "clock_slew: no $$corner report"; echo "clock_slew: 0 passed, 1 failed"; exit 1; }; \
	done
	@$(CLOCK_SLEW) --slow $(CLOCK_SLEW_DIR)/slow.tsv --fast $(CLOCK_SLEW_DIR)/fast.tsv

# each case is a pair of reports that the check must refuse for the reason its file names, and for no other
clock-slew-bad:
	@mkdir -p $(CLOCK_SLEW_DIR)/bad
	@for case in tests/cases/clock_slew/*; do \
	  name=$$(basename $$case); out=$(CLOCK_SLEW_DIR)/bad/$$name.txt; reason=$$(cat $$case/refused); \
	  if $(CLOCK_SLEW) --slow $$case/slow.tsv --fast $$case/fast.tsv > $$out 2>&1; then \
	    cat $$out; echo "$$case: passed, but must fail"; echo "clock_slew_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  if ! grep -q "^$$reason" $$out || grep '^FAIL' $$out | grep -v -q "^$$reason"; then \
	    cat $$out; echo "$$case: refused for another reason than $$reason"; \
	    echo "clock_slew_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $$out | head -n 3; echo "$$case: refused as expected"; \
	done; \
	echo "clock_slew_bad: 1 passed, 0 failed"

# the project's own checks on the final layout, each on the patched RTL and bench, with their bad inputs
lp-own-checks: lp-final
	$(LP_MAKE) check-floorplan check-floorplan-bad route-gate-bad clock-slew clock-slew-bad
	$(MAKE) lp-route-reports-gate
	$(LP_MAKE) equivalence
	$(LP_MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(LP_FINAL_NETLIST) CHECK_BENCH_DIR=$(LP_BENCH_DIR)
	$(LP_MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(LP_FINAL_NETLIST) CHECK_BENCH_DIR=$(LP_BENCH_DIR)
	$(LP_MAKE) idle-power idle-power-bad idle-power-signoff-bad POWER_DESIGN=$(LP_FINAL_NETLIST) \
	  POWER_SPEF=$(LP_FINAL)/$(TOP).spef POWER_DUMP=$(LP_BENCH_DIR)/power_dump.sv

# the whole sign-off of the final layout; never beside another whole run
LP_SIGNOFF_OUT := $(LP)/signoff
LP_SIGNOFF_DARK_OUT := $(LP)/signoff_dark

.PHONY: lp-signoff-run lp-signoff-dark lp-idle-power-signoff lp-signoff lp-handoff
lp-signoff-run: lp-final
	flock $(SIGNOFF_LOCK) signoff run signoff/godollo_bhs_lp.toml -j $(SIGNOFF_THREADS) --out $(LP_SIGNOFF_OUT) $(SIGNOFF_FLAGS)

# sign-off's power check over the dark interval, and idle power by sign-off's figures
lp-signoff-dark: lp-final
	signoff run signoff/godollo_bhs_lp_dark.toml --only power -j $(SIGNOFF_THREADS) --out $(LP_SIGNOFF_DARK_OUT)

lp-idle-power-signoff:
	$(MAKE) idle-power-signoff SIGNOFF_DWELL_REPORT=$(LP_SIGNOFF_OUT)/report.json \
	  SIGNOFF_DARK_REPORT=$(LP_SIGNOFF_DARK_OUT)/report.json

lp-signoff: lp-signoff-run lp-own-checks
	$(MAKE) lp-signoff-dark
	$(MAKE) lp-idle-power-signoff

# hand-off views of the final layout and of its sign-off run (make lp-signoff first)
lp-handoff:
	$(LP_MAKE) handoff HANDOFF_CONFIG=signoff/godollo_bhs_lp.toml SIGNOFF_OUT=$(LP_SIGNOFF_OUT) RUN="$(RUN)"

-include lp/checks.mk
