#!/usr/bin/env bash
# Integration checks with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS="${JOBS:-8}"
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

# Run one named step, keep its log, and count it
step() {
  local name="$1"
  shift
  echo "ci: $name: $*"
  local start=$SECONDS
  if "$@" > "$LOGS/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $((SECONDS - start)) s; last lines of $LOGS/$name.log:"
    tail -n 30 "$LOGS/$name.log"
  fi
}

step function signoff run signoff/comp_engine.toml --only lock,design,bench,coverage,mutants -j "$JOBS" --out build/signoff/ci_function
step flow make ci-flow NUM_CORES="$JOBS"
step floorplan_check make check-floorplan NUM_CORES="$JOBS"
step floorplan_check_cases make check-floorplan-cases NUM_CORES="$JOBS"
step early make ci-early NUM_CORES="$JOBS"

echo
if [ "$failed" -gt 0 ]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
