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

# global-route overflow, a router violation or negative slack fails unless tb/pending lists it
route-gate: timing_detail_route
	python3 scripts/route_gate.py --pending tb/pending $(ROUTE_REPORTS)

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

# load on every memory read data output at the slow corner, wire and pins, with the pins nearest the limit,
# by default on the final layout of the make's build folder. The flow's own SPEF is scaled as the flow reads
# it, and a sign-off SPEF carries its corner's factor in its unit (MEMORY_LOADS_SCALE=1). The kit's view of
# the 256x32 memory gives A_DOUT 0.064 pF, and the two others' 6.4e-14 in a 1 pF unit is read as the same
# value.
MEMORY_LOADS_FINAL ?= $(BUILD)/final
MEMORY_LOADS_SPEF ?= $(MEMORY_LOADS_FINAL)/$(TOP).spef
MEMORY_LOADS_SCALE ?= $(SLOW_CAP_SCALE)
MEMORY_LOAD_LIMIT := 0.064
MEMORY_LOADS = python3 scripts/memory_loads.py --liberty $(SLOW_LIB_FILES) $(SLOW_MACRO_LIB_FILES) --limit $(MEMORY_LOAD_LIMIT)

.PHONY: memory-loads memory-loads-bad
memory-loads:
	$(MEMORY_LOADS) --spef $(MEMORY_LOADS_SPEF) --scale $(MEMORY_LOADS_SCALE)

# a read data net with 0.066 pF of wire and pins must be refused
memory-loads-bad:
	@mkdir -p $(BUILD)/memory_loads
	@if $(MEMORY_LOADS) --spef tests/cases/memory_loads/over_limit.spef > $(BUILD)/memory_loads/over_limit.txt 2>&1; then \
	  cat $(BUILD)/memory_loads/over_limit.txt; echo "memory loads passed a load over the limit"; \
	  echo "memory_loads_bad: 0 passed, 1 failed"; exit 1; fi
	@if ! grep -q '^FAIL worst u_beam_state\.u_state_ram_1\.u_macro/A_DOUT\[1\] ' $(BUILD)/memory_loads/over_limit.txt; then \
	  cat $(BUILD)/memory_loads/over_limit.txt; echo "memory loads refused the case for another reason"; \
	  echo "memory_loads_bad: 0 passed, 1 failed"; exit 1; fi
	@grep '^FAIL' $(BUILD)/memory_loads/over_limit.txt
	@echo "memory_loads_bad: 1 passed, 0 failed"

# each case is a pair of reports that the sign-off ratio must refuse, for the reason its file names
.PHONY: idle-power-signoff-bad
idle-power-signoff-bad:
	@mkdir -p $(BUILD)/idle_power_signoff
	@for case in tests/cases/idle_power_signoff/*; do \
	  name=$$(basename $$case); report=$(BUILD)/idle_power_signoff/$$name.txt; \
	  if python3 scripts/idle_power.py signoff --dwell $$case/dwell.json --dark $$case/dark.json > $$report 2>&1; then \
	    cat $$report; echo "$$case: passed, but must fail"; echo "idle_power_signoff_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  if ! grep -q "^$$(cat $$case/refused)" $$report; then \
	    cat $$report; echo "$$case: refused for another reason than $$(cat $$case/refused)"; \
	    echo "idle_power_signoff_bad: 0 passed, 1 failed"; exit 1; \
	  fi; \
	  grep '^FAIL' $$report; echo "$$case: refused as expected"; \
	done; \
	echo "idle_power_signoff_bad: 1 passed, 0 failed"

# the whole sign-off, its power run over the dark interval and the project's own checks on the final layout
# of release 1.1, then the same on the strobe ECO's layout of release 1.2, on release 1.3's layout and on
# release 2.0's. Each dark run starts only after its whole run, which takes about 30 GB of the machine's
# 48 GB, and the whole runs go one after the other.
FINAL_NETLIST := $(BUILD)/final/$(TOP).v
.PHONY: signoff own-checks
signoff: signoff-run own-checks
	$(MAKE) signoff-dark
	$(MAKE) idle-power-signoff
	$(MAKE) strobe-signoff
	$(MAKE) lp-signoff
	$(MAKE) v2-signoff

own-checks: final
	$(MAKE) check-floorplan route-gate equivalence idle-power idle-power-bad idle-power-signoff-bad
	$(MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(FINAL_NETLIST)
