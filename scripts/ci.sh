#!/usr/bin/env bash
# Integration checks with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

FUNCTION_JOBS="${FUNCTION_JOBS:-6}"
FLOW_JOBS="${FLOW_JOBS:-8}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Count a finished step
account() {
  local name="$1" status="$2" seconds="$3"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $seconds s; last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log"
  fi
}

# Run one named step in the foreground
step() {
  local name="$1"
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  "$@" > "$LOGS/$name.log" 2>&1
  account "$name" $? $((SECONDS - start))
}

# Start the bench, coverage and mutants beside the flow
echo "ci: function: signoff run --only lock,design,bench,coverage,mutants"
function_start=$SECONDS
( signoff run signoff/comp_engine.toml --only lock,design,bench,coverage,mutants -j "$FUNCTION_JOBS" \
    --out build/signoff/ci_function > "$LOGS/function.log" 2>&1
  echo $? > "$LOGS/function.status" ) &
function_pid=$!

# Start the mutant proofs beside the flow
echo "ci: proofs: tests/cases/ring_busy_proof/run.sh, tests/cases/zone_wait_proof/run.sh"
proofs_start=$SECONDS
( tests/cases/ring_busy_proof/run.sh && tests/cases/zone_wait_proof/run.sh ) > "$LOGS/proofs.log" 2>&1 &
proofs_pid=$!

# Run the flow to global placement and the checks on it
step flow make ci-flow NUM_CORES="$FLOW_JOBS"
step floorplan_check make check-floorplan NUM_CORES="$FLOW_JOBS"
step stitched_check make check-stitched NUM_CORES="$FLOW_JOBS"
step stitched_check_cases make check-stitched-cases NUM_CORES="$FLOW_JOBS"
step floorplan_check_cases make check-floorplan-cases NUM_CORES="$FLOW_JOBS"
step flow_check_cases make check-flow-cases NUM_CORES="$FLOW_JOBS"
step early make ci-early JOBS="$FLOW_JOBS"
step reset_sim scripts/reset_sim.sh
step reset_sim_cases tests/cases/reset_sim/run.sh
step crossing_reset tests/cases/crossing_reset/run.sh
step views_lef_cases tests/cases/views_lef/run.sh
step gds_fill_cases tests/cases/gds_fill/run.sh
step own_checks_cases tests/cases/own_checks/run.sh

# Collect the function step
wait "$function_pid"
function_status=$(cat "$LOGS/function.status" 2>/dev/null || echo 1)
account function "$function_status" $((SECONDS - function_start))
grep -E '^(PASS|FAIL|OPEN) |^SIGNOFF |figures:' "$LOGS/function.log" || true

# Collect the proofs
wait "$proofs_pid"
account proofs $? $((SECONDS - proofs_start))
grep -E '_proof: (PASS|FAIL)' "$LOGS/proofs.log" || true

echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
