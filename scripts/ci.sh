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

# the strobe ECO's patched copy of the RTL and bench
step strobe_source make strobe-source

# function checks of the release and then of the ECO run beside the flow, and the ECO's synthesis too
( signoff run signoff/godollo_bhs.toml --only lock,design,bench,coverage,mutants --out build/signoff_function \
    > "$log/signoff_function.log" 2>&1; echo $? > "$log/signoff_function.rc"
  signoff run signoff/godollo_bhs_strobe.toml --only lock,design,bench,coverage,mutants \
    --out build/signoff_strobe_function > "$log/signoff_strobe_function.log" 2>&1
  echo $? > "$log/signoff_strobe_function.rc" ) &
function_job=$!
( make strobe-synth > "$log/strobe_synth.log" 2>&1; echo $? > "$log/strobe_synth.rc" ) &
synth_job=$!

step flow make ci-flow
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
step idle_power_signoff_refuses_bad make idle-power-signoff-bad

# the ECO stage on the release's routed database, its timing and its routing gate; its equivalence, own
# checks and whole sign-off run in make signoff alone
wait "$synth_job"
background_result strobe_synth
step strobe_eco make strobe-eco
step strobe_route_gate make strobe-route-gate

wait "$function_job"
background_result signoff_function
background_result signoff_strobe_function

[ ${#failures[@]} -eq 0 ] || echo "failed: ${failures[*]}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
