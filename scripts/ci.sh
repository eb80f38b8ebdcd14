#!/usr/bin/env bash
# the CI steps, each logged under build/ci, ending with a pass/fail count
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
log=build/ci
mkdir -p "$log"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $((SECONDS - start)) s; last lines:"
    tail -25 "$log/$name.log" | sed 's/^/   | /'
  fi
}

# background_step NAME COMMAND...: a step of a job beside the flow, judged later by background_result
background_step() {
  local name=$1
  shift
  "$@" > "$log/$name.log" 2>&1
  local status=$?
  echo "$status" > "$log/$name.rc"
  return "$status"
}

# background_result NAME: the end of the log of a job that ran beside the flow, and its status
background_result() {
  echo "== $1"
  tail -12 "$log/$1.log" | sed 's/^/   | /'
  if [ "$(cat "$log/$1.rc" 2>/dev/null)" = "0" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$1")
  fi
}

# the reference model's vectors must be the committed ones
step vectors make vectors-check

# the strobe ECO's patched copy of the RTL and bench, and release 1.3's on top of it
step strobe_source make strobe-source
step lp_source make lp-source
step v22_source make v22-source
step v22_vectors make v22-vectors-check
step v22_transfer_tear make v22-transfer-tear
step v22_transfer_tear_refuses_bad make v22-transfer-tear-bad

# function checks of release 1.1, the ECO, release 1.3 and release 2.2, one after the other beside the flow,
# and the ECO's synthesis too
( signoff run signoff/godollo_bhs.toml --only lock,design,bench,coverage,mutants --out build/signoff_function \
    > "$log/signoff_function.log" 2>&1; echo $? > "$log/signoff_function.rc"
  signoff run signoff/godollo_bhs_strobe.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff_strobe_function > "$log/signoff_strobe_function.log" 2>&1
  echo $? > "$log/signoff_strobe_function.rc"
  signoff run signoff/godollo_bhs_lp.toml --only lock,design,bench,coverage,mutants \
    --out build/lp/signoff_function > "$log/signoff_lp_function.log" 2>&1
  echo $? > "$log/signoff_lp_function.rc"
  signoff run signoff/godollo_bhs_v22.toml --only lock,design,bench,coverage,mutants \
    --out build/v22/signoff_function > "$log/signoff_v22_function.log" 2>&1
  echo $? > "$log/signoff_v22_function.rc" ) &
function_job=$!
( make strobe-synth > "$log/strobe_synth.log" 2>&1; echo $? > "$log/strobe_synth.rc" ) &
synth_job=$!

step flow make ci-flow

# release 1.3's flow through detailed routing and the timing ECO, and its routing gate, beside the release's
# checks once the release's own flow is done; then release 2.0's flow through detailed routing with its
# floorplan check and routing gate, and the spare cells' bad cases; release 2.2's flow
# with its routing gate and the core reset's assertion timing; then the lane checks
( background_step lp_flow make lp-route && background_step lp_route_gate make lp-route-gate
  background_step v2_flow make v2-route && background_step v2_route_gate make v2-route-reports-gate
  background_step v2_spares_refuse_bad make v2-spares-bad
  background_step v22_flow make v22-route && background_step v22_route_gate make v22-route-reports-gate
  background_step v22_reset_timing make v22-reset-timing-route
  background_step v22_reset_timing_refuses_bad make reset-timing-bad v22-reset-timing-arcs-off
  if [ -f lp/checks.mk ]; then
    background_step lp_lane_compare make lane-compare
    background_step lp_lane_spacing_edge make lane-spacing-edge
    background_step lp_lane_compare_refuses_bad make lane-compare-bad
    background_step lp_lane_spacing_refuses_bad make lane-spacing-bad
    background_step lp_lane_survivors make lane-survivors
    background_step lp_gate_properties make gate-properties
    background_step lp_gate_properties_refuse_bad make gate-properties-bad
    background_step survivor_26_refuses_bad make survivor-26-bad
  fi ) &
lp_job=$!

step floorplan_targets make check-floorplan
step floorplan_refuses_bad make check-floorplan-bad
step early_signoff make early-signoff
step route_gate make route-gate
step route_gate_refuses_bad make route-gate-bad
step equivalence make equivalence
step reset_xcheck_rtl make reset-xcheck-rtl
step reset_xcheck_netlist make reset-xcheck-netlist
step scan_shift make scan-shift
step scan_shift_refuses_bad make scan-shift-bad
step handoff_checks_refuse_bad make handoff-checks-bad
step handoff_lef_refuses_bad make handoff-lef-bad
step idle_power_signoff_refuses_bad make idle-power-signoff-bad
step memory_loads_refuses_bad make memory-loads-bad
step clock_slew_refuses_bad make clock-slew-bad

# the ECO stage on the release's routed database, its timing and its routing gate; its equivalence, own
# checks and whole sign-off run in make signoff alone
wait "$synth_job"
background_result strobe_synth
step strobe_eco make strobe-eco
step strobe_eco_refuses_bad make strobe-eco-bad
step strobe_route_gate make strobe-route-gate

wait "$lp_job"
background_result lp_flow
background_result lp_route_gate
background_result v2_flow
background_result v2_route_gate
background_result v2_spares_refuse_bad
background_result v22_flow
background_result v22_route_gate
background_result v22_reset_timing
background_result v22_reset_timing_refuses_bad
if [ -f lp/checks.mk ]; then
  background_result lp_lane_compare
  background_result lp_lane_spacing_edge
  background_result lp_lane_compare_refuses_bad
  background_result lp_lane_spacing_refuses_bad
  background_result lp_lane_survivors
  background_result lp_gate_properties
  background_result lp_gate_properties_refuse_bad
  background_result survivor_26_refuses_bad
fi

wait "$function_job"
background_result signoff_function
background_result signoff_strobe_function
background_result signoff_lp_function
background_result signoff_v22_function

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
