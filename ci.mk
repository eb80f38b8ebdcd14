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

# make signoff: each release's layout, whole sign-off run, sign-off's power run over the dark interval, own
# checks and idle power by sign-off's figures. A whole run takes about 30 GB of the machine's 47 GB, so the
# whole runs go one at a time in release order, each as soon as its layout exists, and the other steps go
# one at a time beside them. A step that fails does not stop the others, but those that need what it
# makes are skipped, and make signoff fails at the end.
SIGNOFF_RELEASES := 1.1 1.2 1.3 2.0 2.2
SCHEDULE := $(BUILD)/schedule

# target prefix of each release
SIGNOFF_PREFIX_1.1 :=
SIGNOFF_PREFIX_1.2 := strobe-
SIGNOFF_PREFIX_1.3 := lp-
SIGNOFF_PREFIX_2.0 := v2-
SIGNOFF_PREFIX_2.2 := v22-

# layout that each ECO starts from
SIGNOFF_BASE_1.2 := 1.1

# layout that each frozen table reads
SIGNOFF_FROZEN_1.2 := 1.1
SIGNOFF_FROZEN_1.3 := 1.2
SIGNOFF_FROZEN_2.0 := 1.3
SIGNOFF_FROZEN_2.2 := 2.0

# A whole run takes 8 of the 15 cores and a dark run 4. The other steps keep their own thread counts, the
# layouts because synthesis stamps its count and each release's DEF is rebuilt byte for byte at its own, and
# the equivalence proofs because their budget is in wall-clock seconds. Release 1.2's ECO and each proof
# therefore take 8 beside a whole run, which averages 5 to 6.
SIGNOFF_THREADS := 8
DARK_THREADS := 4

# whole runs from every checkout on this machine wait for one another
SIGNOFF_LOCK ?= /var/tmp/godollo_bhs_signoff.lock

# Only a layout step builds a layout. The other steps take every final layout as made (make -o), so that
# no two makes check a stage's stamp at once, since each would rewrite it through the same .new file.
SIGNOFF_BUILT := $(addprefix -o ,$(foreach release,$(SIGNOFF_RELEASES),$(SIGNOFF_PREFIX_$(release))final))
SIGNOFF_RUNS := $(foreach release,$(SIGNOFF_RELEASES),$(addprefix $(SIGNOFF_PREFIX_$(release)),signoff-run signoff-dark))
SIGNOFF_STEPS := $(foreach release,$(SIGNOFF_RELEASES),$(addsuffix -$(release),layout run dark own idle))

DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(call signoff_step,NAME,COMMAND,NEEDED_STEPS). The step's output goes to build/schedule/NAME.log, shown
# when it ends, its status to NAME.status and its times to times.tsv, and the step itself always passes.
# The command's make runs with -j1, because it would otherwise take free slots of the schedule's jobserver
# and build its own prerequisites side by side. Its warning about that is left out of what is shown.
signoff_step = $(if $(DRY_RUN),$(2),$(call logged_step,$(1),$(2),$(3)))
logged_step = log=$(SCHEDULE)/$(1).log; start=$$(date +%s); echo "== $(1)" > $$log; status=0; \
  for step in $(3); do \
    test "$$(cat $(SCHEDULE)/$$step.status 2>/dev/null)" = 0 || \
      { echo "$(1): $$step did not pass" >> $$log; status=skipped; }; \
  done; \
  if [ $$status = 0 ]; then \
    flock $(SCHEDULE)/output.lock echo "[$(1)] started at $$(date +%T), output in $$log"; \
    $(2) >> $$log 2>&1 || status=$$?; \
  fi; \
  end=$$(date +%s); echo $$status > $(SCHEDULE)/$(1).status; \
  printf '%s\t%s\t%s\t%s\t%s\n' $(1) "$$(date -d @$$start '+%F %T')" "$$(date -d @$$end '+%F %T')" \
    $$((end - start)) $$status >> $(SCHEDULE)/times.tsv; \
  case $$status in 0) result=passed ;; skipped) result=skipped ;; *) result=FAILED ;; esac; \
  echo "[$(1)] $$result in $$(( (end - start + 30) / 60 )) min" >> $$log; \
  flock $(SCHEDULE)/output.lock sed '/-j1 forced in submake/d' $$log

# $(call signoff_steps,RELEASE,PREFIX,BASE,FROZEN)
define signoff_steps
.PHONY: step-layout-$(1) step-run-$(1) step-dark-$(1) step-own-$(1) step-idle-$(1)
step-layout-$(1): $(addprefix step-layout-,$(3))
	@$$(call signoff_step,layout-$(1),$$(MAKE) -j1 $(2)final,$(addprefix layout-,$(3)))

step-run-$(1): step-layout-$(1) $(addprefix step-layout-,$(4))
	@$$(call signoff_step,run-$(1),$$(MAKE) -j1 $$(SIGNOFF_BUILT) $(2)signoff-run,layout-$(1) $(addprefix layout-,$(4)))

step-dark-$(1): step-layout-$(1)
	@$$(call signoff_step,dark-$(1),$$(MAKE) -j1 $$(SIGNOFF_BUILT) $(2)signoff-dark \
	  SIGNOFF_THREADS=$$(DARK_THREADS),layout-$(1))

step-own-$(1): step-layout-$(1)
	@$$(call signoff_step,own-$(1),$$(MAKE) -j1 $$(SIGNOFF_BUILT) $(2)own-checks,layout-$(1))

step-idle-$(1): step-run-$(1) step-dark-$(1)
	@$$(call signoff_step,idle-$(1),$$(MAKE) -j1 $(2)idle-power-signoff,run-$(1) dark-$(1))
endef

$(foreach release,$(SIGNOFF_RELEASES),$(eval $(call signoff_steps,$(release),$(SIGNOFF_PREFIX_$(release)), \
  $(SIGNOFF_BASE_$(release)),$(SIGNOFF_FROZEN_$(release)))))

# $(call in_order,STEPS): each step after the one before it
in_order = $(if $(word 2,$(1)),$(eval step-$(word 2,$(1)): step-$(word 1,$(1))) \
  $(call in_order,$(wordlist 2,$(words $(1)),$(1))))

# Whole runs in release order by default. An order given on the command line (SIGNOFF_RUN_ORDER) must hold
# every release, and the side steps should then follow it (SIDE_STEPS), so that each layout is ready when its
# whole run's turn comes.
SIGNOFF_RUN_ORDER ?= $(SIGNOFF_RELEASES)
ifneq ($(sort $(SIGNOFF_RUN_ORDER)),$(sort $(SIGNOFF_RELEASES)))
$(error SIGNOFF_RUN_ORDER must name each of $(SIGNOFF_RELEASES) once)
endif
$(call in_order,$(addprefix run-,$(SIGNOFF_RUN_ORDER)))

# side steps; release 1.3's layout is built beside release 1.1's, as in CI
SIDE_STEPS ?= layout-1.3 layout-1.2 layout-2.0 layout-2.2 own-1.1 dark-1.1 own-1.2 dark-1.2 own-1.3 dark-1.3 \
  own-2.0 dark-2.0 own-2.2 dark-2.2
$(call in_order,$(SIDE_STEPS))

.PHONY: signoff signoff-steps
signoff-steps: $(addprefix step-,$(SIGNOFF_STEPS))

# A release without sign-off rules stops make signoff before the first step, not hours into it. The order
# above allows a whole run, a side step and an idle ratio at once, hence -j 3.
signoff:
	@rm -rf $(SCHEDULE)
	@mkdir -p $(SCHEDULE); $(MAKE) -n $(SIGNOFF_BUILT) $(SIGNOFF_RUNS) > $(SCHEDULE)/rules.log 2>&1 || \
	  { tail -n 3 $(SCHEDULE)/rules.log; echo "signoff: a release has no sign-off rules"; exit 1; }
	@start=$$(date +%s); $(MAKE) -j 3 signoff-steps || exit 1; end=$$(date +%s); \
	if [ -n "$(DRY_RUN)" ]; then exit 0; fi; \
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  test "$$(cat $(SCHEDULE)/$$step.status 2>/dev/null)" = 0 || failed="$$failed $$step"; \
	done; \
	printf 'signoff\t%s\t%s\t%s\t%s\n' "$$(date -d @$$start '+%F %T')" "$$(date -d @$$end '+%F %T')" \
	  $$((end - start)) $$(test -z "$$failed" && echo 0 || echo 1) >> $(SCHEDULE)/times.tsv; \
	echo "[signoff] steps by start, in minutes:"; \
	sort -k2,3 $(SCHEDULE)/times.tsv | awk -F'\t' '{ printf "  %-11s %s  %s  %6.1f  %s\n", $$1, $$2, $$3, \
	  $$4 / 60, $$5 == 0 ? "passed" : $$5 == "skipped" ? "skipped" : "FAILED" }'; \
	test -z "$$failed" || { echo "signoff: not passed:$$failed"; exit 1; }

FINAL_NETLIST := $(BUILD)/final/$(TOP).v
.PHONY: own-checks
own-checks: final
	$(MAKE) check-floorplan route-gate equivalence idle-power idle-power-bad idle-power-signoff-bad
	$(MAKE) reset-xcheck-rtl reset-xcheck-netlist XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan-shift scan-shift-bad SCAN_DESIGN=$(FINAL_NETLIST)
