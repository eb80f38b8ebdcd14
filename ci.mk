# targets that CI and make signoff call beside the flow's own

.PHONY: vectors vectors-check ci-flow early-signoff route-gate route-gate-bad

# the reference model's vectors, regenerated in place
vectors:
	python3 model/make_cases.py

# a clean checkout must regenerate exactly the committed vectors
vectors-check: vectors
	@git diff --quiet -- tests/cases || { git diff --stat -- tests/cases; echo "vectors differ from the model"; exit 1; }
	@test -z "$$(git status --porcelain --untracked-files=all -- tests/cases)" || \
	  { git status --short -- tests/cases; echo "vectors differ from the model"; exit 1; }
	@echo "vectors: 1 passed, 0 failed"

# the flow at full size as far as CI takes it
ci-flow: $(if $(wildcard flow/detail_route.tcl),route,place)

# constraints and taps held on the placed design before routing
early-signoff: $(BUILD)/detail_place/detail_place.odb
	signoff run signoff/godollo_bhs.toml --early $(PLACED_DEF) --out $(BUILD)/signoff_early

# global-route overflow, a router violation or negative slack fails unless signoff/pending lists it
route-gate: timing_detail_route
	python3 scripts/route_gate.py --pending signoff/pending $(ROUTE_REPORTS)

# every CI step in order, as .ci/run calls it
.PHONY: ci
ci:
	bash scripts/ci.sh

ROUTE_REPORTS := --congestion $(BUILD)/global_route/congestion.rpt --drc $(BUILD)/detail_route/route_drc.rpt $(BUILD)/detail_route/timing_func.log $(BUILD)/detail_route/timing_shift.log

# the gate must refuse overflow, a router short and a hold miss that nothing lists
route-gate-bad:
	@if python3 scripts/route_gate.py --pending tests/cases/route_gate/pending \
	  --congestion tests/cases/route_gate/congestion.rpt \
	  --drc tests/cases/route_gate/route_drc.rpt tests/cases/route_gate/timing.log; then \
	  echo "route gate passed a bad layout"; exit 1; fi
	@echo "route_gate_bad: 1 passed, 0 failed"

# the whole sign-off and the project's own checks on the final layout of release 1.1, then on the strobe
# ECO's layout of release 1.2; the two whole runs go one after the other
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
.PHONY: signoff own-checks
signoff: signoff-run own-checks strobe-signoff

own-checks: final
	$(MAKE) check-floorplan route-gate equivalence idle-power idle-power-bad
	$(MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(FINAL_NETLIST)
