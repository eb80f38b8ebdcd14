# lane comparison: release 1.2's lane, renamed, beside the new lane for lags 1 to 3

LANE_NEW_FILE ?= build/lp/source/rtl/bhs_correlator_lane.sv
LANE_REFERENCE_FILE ?= rtl/bhs_correlator_lane.sv
LANE_SEEDS ?= 1 2 3 4 5
LANE_COMPARE_DIR ?= $(CHECKS_DIR)/lane_compare
LANE_BAD_DIR ?= $(CHECKS_DIR)/lane_compare_bad
LANE_BAD_CASE := tests/cases/lane_compare/late_sign_load.sed
LANE_SPACING_CASE := tests/cases/lane_compare/short_spacing.plusargs
LANE_BENCH := lp/lane_compare_tb.sv
LANE_SUPPORT_FILES := rtl/bhs_pkg.sv rtl/bhs_header_pattern.sv

.PHONY: lane-compare lane-compare-bad

# the default new lane is the patched copy's, which make brings up to date first
lane-compare lane-compare-bad: $(if $(and $(LP_DESIGN),$(filter $(LP_SOURCE)/%,$(LANE_NEW_FILE))),$(LP_DESIGN))

# $(call lane_reference,DIR): the reference lane under its own module name
lane_reference = mkdir -p $(1) && \
  sed 's/^module bhs_correlator_lane\b/module bhs_correlator_lane_reference/' $(LANE_REFERENCE_FILE) > $(1)/reference_lane.sv && \
  grep -q '^module bhs_correlator_lane_reference' $(1)/reference_lane.sv

# $(call lane_run,DIR,NEW_FILE,SEED,PLUSARGS): one seed, logged to DIR/seed_SEED.log
lane_run = $(call simulate_rtl,$(LANE_SUPPORT_FILES) $(1)/reference_lane.sv $(2) $(LANE_BENCH),lane_compare_tb, \
  +seed=$(3) $(4)) > $(1)/seed_$(3).log 2>&1

# a seed passes only with status 0 and its count line showing no failure
lane_passed = grep -q '^lane_compare: [0-9]* passed, 0 failed$$' $(1)

lane-compare:
	@$(call need_files,lane_compare,$(LANE_NEW_FILE) $(LANE_REFERENCE_FILE) $(LANE_BENCH))
	@$(call lane_reference,$(LANE_COMPARE_DIR)) || \
	  { echo "lane_compare: no reference lane"; echo "lane_compare: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for seed in $(LANE_SEEDS); do \
	  log=$(LANE_COMPARE_DIR)/seed_$$seed.log; \
	  if $(call lane_run,$(LANE_COMPARE_DIR),$(LANE_NEW_FILE),$$seed,) && $(call lane_passed,$$log); then \
	    passed=$$((passed + 1)); grep '^correlation equal' $$log | sed "s/^/seed $$seed: /"; \
	  else \
	    failed=$$((failed + 1)); grep -v '^lane_compare:' $$log | tail -n 15; echo "seed $$seed: failed, see $$log"; \
	  fi; \
	done; \
	echo "lane_compare: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each bad case must be refused for a lane's correlation: the release lane with one segment's sign load a
# cycle late, and the new lane with loads closer than the 96-cycle rule allows, since it keeps a single
# earlier sign for products older than a load. The new lane runs there without its load spacing assertion,
# which would otherwise stop the run at the second load, before the sums differ.

# $(call lane_unchecked,OUTPUT): the new lane less its assertion
lane_unchecked = sed '/^ *assert (.*load_countdown_q/,/;$$/d' $(LANE_NEW_FILE) > $(1) && \
  ! cmp -s $(LANE_NEW_FILE) $(1) && ! grep -q 'load spacing:' $(1)

# $(call lane_refused,NAME,DIR,NEW_FILE,PLUSARGS)
lane_refused = log=$(2)/seed_1.log; \
  if $(call lane_run,$(2),$(3),1,$(4)) || $(call lane_passed,$$log); then \
    tail -n 15 $$log; echo "$(1): passed, but must fail"; exit 1; \
  fi; \
  if ! grep -q 'lag [0-9]: correlation' $$log; then \
    tail -n 15 $$log; echo "$(1): refused for another reason than a correlation"; exit 1; \
  fi; \
  grep -m 1 -o 'lag [0-9]: correlation.*' $$log; echo "$(1): refused as expected"

lane-compare-bad:
	@$(call need_files,lane_compare_bad,$(LANE_NEW_FILE) $(LANE_REFERENCE_FILE) $(LANE_BAD_CASE) $(LANE_SPACING_CASE) $(LANE_BENCH))
	@failed=0; \
	( $(call lane_reference,$(LANE_BAD_DIR)/late) && sed -f $(LANE_BAD_CASE) $(LANE_REFERENCE_FILE) > $(LANE_BAD_DIR)/late/late_lane.sv && \
	  ! cmp -s $(LANE_REFERENCE_FILE) $(LANE_BAD_DIR)/late/late_lane.sv ) || \
	  { echo "$(LANE_BAD_CASE): no broken lane"; failed=1; }; \
	[ $$failed -ne 0 ] || ( $(call lane_refused,$(LANE_BAD_CASE),$(LANE_BAD_DIR)/late,$(LANE_BAD_DIR)/late/late_lane.sv,) ) || failed=1; \
	unchecked=$(LANE_BAD_DIR)/spacing/unchecked_lane.sv; \
	( $(call lane_reference,$(LANE_BAD_DIR)/spacing) && $(call lane_unchecked,$$unchecked) ) || \
	  { echo "$(LANE_SPACING_CASE): no new lane without its assertion"; unchecked=; failed=$$((failed + 1)); }; \
	[ -z "$$unchecked" ] || ( $(call lane_refused,$(LANE_SPACING_CASE),$(LANE_BAD_DIR)/spacing,$$unchecked,$$(cat $(LANE_SPACING_CASE))) ) || \
	  failed=$$((failed + 1)); \
	if [ $$failed -eq 0 ]; then echo "lane_compare_bad: 1 passed, 0 failed"; else echo "lane_compare_bad: 0 passed, 1 failed"; exit 1; fi

# The new lane's load spacing assertion must stop every run whose loads come closer than its product history,
# before the sums differ and with the spacing that the case sets: 60 lane cycles, 65, one short of the history
# of lags 1 and 2, and 64 on lag 3 alone, one short of its history. A case that names a lag (+lag=N) must be
# stopped by that lag's lane.
LANE_SPACING_CASES := $(sort $(wildcard tests/cases/lane_compare/spacing_check_*.plusargs))
LANE_SPACING_DIR ?= $(CHECKS_DIR)/lane_spacing_bad

.PHONY: lane-spacing-bad
lane-spacing-bad: $(if $(and $(LP_DESIGN),$(filter $(LP_SOURCE)/%,$(LANE_NEW_FILE))),$(LP_DESIGN))
	@$(call need_files,lane_spacing_bad,$(LANE_NEW_FILE) $(LANE_REFERENCE_FILE) $(LANE_BENCH) $(LANE_SPACING_CASES))
	@[ -n "$(LANE_SPACING_CASES)" ] || \
	  { echo "lane_spacing_bad: no case in tests/cases/lane_compare"; echo "lane_spacing_bad: 0 passed, 1 failed"; exit 1; }
	@failed=0; \
	for case in $(LANE_SPACING_CASES); do \
	  dir=$(LANE_SPACING_DIR)/$$(basename $$case .plusargs); log=$$dir/seed_1.log; \
	  spacing=$$(sed -n 's/^+load_spacing=\([0-9][0-9]*\)$$/\1/p' $$case); \
	  lag=$$(sed -n 's/^+lag=\([0-9]\)$$/\1/p' $$case); \
	  [ -n "$$spacing" ] || { echo "$$case: no load spacing"; failed=1; continue; }; \
	  $(call lane_reference,$$dir) || { echo "$$case: no reference lane"; failed=1; continue; }; \
	  if $(call lane_run,$$dir,$(LANE_NEW_FILE),1,$$(cat $$case)); then \
	    tail -n 15 $$log; echo "$$case: passed, but must fail"; failed=1; continue; \
	  fi; \
	  if grep -q 'lag [0-9]: correlation' $$log || \
	     ! grep -q "load spacing: lane of lag $${lag:-[0-9]} loaded $$spacing lane cycles after its last load" $$log; then \
	    tail -n 15 $$log; echo "$$case: refused for another reason than the load spacing assertion"; failed=1; continue; \
	  fi; \
	  grep -m 1 -o 'load spacing:.*' $$log; echo "$$case: refused as expected"; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lane_spacing_bad: 1 passed, 0 failed"; else echo "lane_spacing_bad: 0 passed, 1 failed"; exit 1; fi

# Loads exactly a lane's history apart must still give equal sums, with no stop by the assertion: 66 lane
# cycles on every lag, the history of lags 1 and 2, and 65 on lag 3 alone, whose history is a cycle shorter.
# Each case runs every seed, and its log must show the spacing and lags that the case sets.
LANE_EDGE_CASES := $(sort $(wildcard tests/cases/lane_compare/spacing_edge_*.plusargs))
LANE_EDGE_DIR ?= $(CHECKS_DIR)/lane_spacing_edge

.PHONY: lane-spacing-edge
lane-spacing-edge: $(if $(and $(LP_DESIGN),$(filter $(LP_SOURCE)/%,$(LANE_NEW_FILE))),$(LP_DESIGN))
	@$(call need_files,lane_spacing_edge,$(LANE_NEW_FILE) $(LANE_REFERENCE_FILE) $(LANE_BENCH) $(LANE_EDGE_CASES))
	@[ -n "$(LANE_EDGE_CASES)" ] || \
	  { echo "lane_spacing_edge: no case in tests/cases/lane_compare"; echo "lane_spacing_edge: 0 passed, 1 failed"; exit 1; }
	@passed=0; failed=0; \
	for case in $(LANE_EDGE_CASES); do \
	  name=$$(basename $$case .plusargs); dir=$(LANE_EDGE_DIR)/$$name; \
	  spacing=$$(sed -n 's/^+load_spacing=\([0-9][0-9]*\)$$/\1/p' $$case); \
	  lag=$$(sed -n 's/^+lag=\([0-9]\)$$/\1/p' $$case); \
	  if [ -n "$$lag" ]; then lags="lag $$lag alone"; else lags="every lag"; fi; \
	  [ -n "$$spacing" ] || { echo "$$case: no load spacing"; failed=$$((failed + 1)); continue; }; \
	  $(call lane_reference,$$dir) || { echo "$$case: no reference lane"; failed=$$((failed + 1)); continue; }; \
	  for seed in $(LANE_SEEDS); do \
	    log=$$dir/seed_$$seed.log; \
	    if $(call lane_run,$$dir,$(LANE_NEW_FILE),$$seed,$$(cat $$case)) && $(call lane_passed,$$log) && \
	       ! grep -q 'load spacing:' $$log && grep -q "^seed $$seed, .* loads at least $$spacing lane edges apart, $$lags$$" $$log; then \
	      passed=$$((passed + 1)); grep '^correlation equal' $$log | sed "s/^/$$name, seed $$seed: /"; \
	    else \
	      failed=$$((failed + 1)); grep -v '^lane_compare:' $$log | tail -n 15; echo "$$name, seed $$seed: failed, see $$log"; \
	    fi; \
	  done; \
	done; \
	echo "lane_spacing_edge: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# sign-off's lane survivors of release 1.3 change the lane's sums only in windows that end within 66
# cycles of a load, which no detection reads; the lane comparison must catch each at the lane's output
LANE_SURVIVORS := $(sort $(wildcard tests/cases/lane_survivors/*.sed))
LANE_SURVIVOR_DIR ?= $(CHECKS_DIR)/lane_survivors

.PHONY: lane-survivors
lane-survivors: $(if $(and $(LP_DESIGN),$(filter $(LP_SOURCE)/%,$(LANE_NEW_FILE))),$(LP_DESIGN))
	@$(call need_files,lane_survivors,$(LANE_NEW_FILE) $(LANE_REFERENCE_FILE) $(LANE_BENCH) $(LANE_SURVIVORS))
	@failed=0; \
	for case in $(LANE_SURVIVORS); do \
	  dir=$(LANE_SURVIVOR_DIR)/$$(basename $$case .sed); \
	  ( $(call lane_reference,$$dir) && sed -f $$case $(LANE_NEW_FILE) > $$dir/mutant_lane.sv && \
	    ! cmp -s $(LANE_NEW_FILE) $$dir/mutant_lane.sv ) || { echo "$$case: no mutant lane"; failed=1; continue; }; \
	  ( $(call lane_refused,$$case,$$dir,$$dir/mutant_lane.sv,) ) || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "lane_survivors: 1 passed, 0 failed"; else echo "lane_survivors: 0 passed, 1 failed"; exit 1; fi

# root clock gates: each gated clock stays low while its gate's conditions are low, proved on the whole
# top with the prover's model of the kit's clock gate, one task for each gate

GATE_DESIGN ?= build/strobe/design.json
GATE_DIR ?= $(CHECKS_DIR)/gate_properties
GATE_BAD_DIR ?= $(CHECKS_DIR)/gate_properties_bad
GATE_BAD_CASE := tests/cases/gate_properties/open_gates.sed
GATE_TASKS := front_end lanes peak output axi
GATE_JOBS ?= 3
GATE_TIMEOUT ?= 1200
GATE_CELL_MODEL := lp/formal/sg13g2_slgcp_1.sv
GATE_CHECKER := lp/formal/gate_properties.sv
GATE_JOB := lp/formal/gate_properties.sby

.PHONY: gate-properties gate-properties-bad

gate_files = $(shell python3 -c "import json; print(' '.join(json.load(open('$(GATE_DESIGN)'))['files']))")
gate_top_file = $(filter %/$(TOP).sv,$(gate_files))

# $(call gate_run,DIR,TOP_FILE): the prover's inputs in DIR, with TOP_FILE as the design's top, then one job
# for each task in a folder of its own, GATE_JOBS at a time. One job with every task stalled after a failed
# task, so the tasks run apart, and a task that has not ended after GATE_TIMEOUT seconds has no result.
gate_run = printf '%s\n' $(abspath $(GATE_CELL_MODEL) $(filter-out $(gate_top_file),$(gate_files)) $(2) $(GATE_CHECKER)) \
    > $(1)/design.f && \
  printf 'read_liberty -lib %s\n' $(SLOW_MACRO_LIB_FILES) > $(1)/macros.ys && \
  for task in $(GATE_TASKS); do mkdir -p $(1)/$$task && cp $(1)/design.f $(1)/macros.ys $(GATE_JOB) $(1)/$$task/; done && \
  printf '%s\n' $(GATE_TASKS) | xargs -P $(GATE_JOBS) -I TASK sh -c \
    'cd $(1)/TASK && timeout $(GATE_TIMEOUT) sby -f -j 1 $(notdir $(GATE_JOB)) TASK > sby.log 2>&1'; \
  for task in $(GATE_TASKS); do \
    log=$(1)/$$task/gate_properties_$$task/logfile.txt; \
    status=$$(awk 'NR == 1 {print $$1}' $(1)/$$task/gate_properties_$$task/status 2>/dev/null); \
    seconds=$$(grep -h -m 1 -o 'Elapsed clock time.*(\([0-9]*\))' $$log 2>/dev/null | sed 's/.*(\([0-9]*\))/\1/'); \
    echo "$$task: $${status:-no result} ($${seconds:-?} s)"; \
  done > $(1)/summary.txt

gate-properties:
	@$(call need_files,gate_properties,$(GATE_DESIGN) $(GATE_CELL_MODEL) $(GATE_CHECKER) $(GATE_JOB))
	@rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	@$(call gate_run,$(GATE_DIR),$(gate_top_file))
	@cat $(GATE_DIR)/summary.txt; \
	passed=$$(grep -c ': PASS ' $(GATE_DIR)/summary.txt); \
	failed=$$(( $(words $(GATE_TASKS)) - passed )); \
	[ $$failed -eq 0 ] || grep -h 'failed assertion\|ERROR' $(GATE_DIR)/*/sby.log | head -n 10; \
	echo "gate_properties: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# every gate held open must fail its own task on a failed assertion, not on an error
gate-properties-bad:
	@$(call need_files,gate_properties_bad,$(GATE_DESIGN) $(GATE_BAD_CASE) $(GATE_CELL_MODEL) $(GATE_CHECKER) $(GATE_JOB))
	@rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)
	@sed -f $(GATE_BAD_CASE) $(gate_top_file) > $(GATE_BAD_DIR)/$(TOP).sv; \
	changed=$$(diff $(gate_top_file) $(GATE_BAD_DIR)/$(TOP).sv | grep -c '^>'); \
	if [ "$$changed" -ne 5 ]; then \
	  echo "gate_properties_bad: $(GATE_BAD_CASE) changed $$changed lines, not 5"; echo "gate_properties_bad: 0 passed, 1 failed"; exit 1; \
	fi
	@$(call gate_run,$(GATE_BAD_DIR),$(GATE_BAD_DIR)/$(TOP).sv)
	@cat $(GATE_BAD_DIR)/summary.txt; \
	refused=0; \
	for task in $(GATE_TASKS); do \
	  if grep -q "^$$task: FAIL " $(GATE_BAD_DIR)/summary.txt && \
	     grep -q 'failed assertion .*gate_properties.sv' $(GATE_BAD_DIR)/$$task/gate_properties_$$task/logfile.txt; then \
	    refused=$$((refused + 1)); \
	  else \
	    echo "gate_properties_bad: $$task was not refused by its assertion"; \
	  fi; \
	done; \
	if [ $$refused -eq $(words $(GATE_TASKS)) ]; then \
	  echo "gate_properties_bad: every open gate refused"; echo "gate_properties_bad: 1 passed, 0 failed"; \
	else \
	  echo "gate_properties_bad: 0 passed, 1 failed"; exit 1; \
	fi

# Survivor 26 of release 1.2 (lane 3's tap 25 loads its sign in every cycle but its segment's load): the
# release lane and the mutant, each with its own peak detector and the front end's tags shared, give
# the same peak detector outputs from a start of zeros, with the 96-cycle rule assumed. The proof takes
# about 20 minutes on two threads, so CI leaves it out. The bad case, a tap that keeps its reset sign,
# must be refused within 8 cycles.

SURVIVOR_SOURCE ?= build/strobe/source/rtl
SURVIVOR_DIR ?= $(CHECKS_DIR)/survivor_26
SURVIVOR_BAD_DIR ?= $(CHECKS_DIR)/survivor_26_bad
SURVIVOR_MUTANT := tests/cases/survivor_26/mutant.sed
SURVIVOR_BAD_CASE := tests/cases/survivor_26/reset_sign.sed
SURVIVOR_MITER := lp/formal/survivor_26.sv
SURVIVOR_JOB := lp/formal/survivor_26.sby
SURVIVOR_TIMEOUT ?= 3600
SURVIVOR_FILES = $(addprefix $(SURVIVOR_SOURCE)/,bhs_pkg.sv bhs_carrier_table.sv bhs_front_end.sv bhs_header_pattern.sv \
  bhs_correlator_lane.sv bhs_peak_detector.sv)

.PHONY: survivor-26 survivor-26-bad

# $(call survivor_run,DIR,CHANGE,TASK): the lane with CHANGE as the mutant beside the release lane
survivor_run = rm -rf $(1) && mkdir -p $(1) && \
  sed -f $(2) $(SURVIVOR_SOURCE)/bhs_correlator_lane.sv | \
    sed 's/^module bhs_correlator_lane\b/module bhs_correlator_lane_survivor/' > $(1)/survivor_lane.sv && \
  sed 's/^module bhs_correlator_lane\b/module bhs_correlator_lane_survivor/' $(SURVIVOR_SOURCE)/bhs_correlator_lane.sv | \
    cmp -s - $(1)/survivor_lane.sv && { echo "$(2) changed nothing"; exit 1; }; \
  printf '%s\n' $(abspath $(SURVIVOR_FILES) $(1)/survivor_lane.sv $(SURVIVOR_MITER)) > $(1)/design.f && \
  cp $(SURVIVOR_JOB) $(1)/ && \
  ( cd $(1) && timeout $(SURVIVOR_TIMEOUT) sby -f -j 2 $(notdir $(SURVIVOR_JOB)) $(3) > sby.log 2>&1 ); \
  grep -h 'summary: \(Elapsed clock\|engine\|  failed assertion\)\|DONE' $(1)/sby.log | sed 's/^SBY *[0-9:]* //' | head -n 8

survivor-26:
	@$(call need_files,survivor_26,$(SURVIVOR_FILES) $(SURVIVOR_MUTANT) $(SURVIVOR_MITER) $(SURVIVOR_JOB))
	@$(call survivor_run,$(SURVIVOR_DIR),$(SURVIVOR_MUTANT),proof)
	@if grep -q 'DONE (PASS' $(SURVIVOR_DIR)/sby.log; then \
	  echo "survivor_26: 1 passed, 0 failed"; \
	else \
	  echo "survivor_26: 0 passed, 1 failed"; exit 1; \
	fi

survivor-26-bad:
	@$(call need_files,survivor_26_bad,$(SURVIVOR_FILES) $(SURVIVOR_BAD_CASE) $(SURVIVOR_MITER) $(SURVIVOR_JOB))
	@$(call survivor_run,$(SURVIVOR_BAD_DIR),$(SURVIVOR_BAD_CASE),refused)
	@if grep -q 'DONE (FAIL' $(SURVIVOR_BAD_DIR)/sby.log && grep -q 'failed assertion .*survivor_26.sv' $(SURVIVOR_BAD_DIR)/sby.log; then \
	  echo "survivor_26_bad: refused as expected"; echo "survivor_26_bad: 1 passed, 0 failed"; \
	else \
	  echo "survivor_26_bad: the tap without its sign was not refused"; echo "survivor_26_bad: 0 passed, 1 failed"; exit 1; \
	fi
