#!/usr/bin/env bash
# Reset simulation with and without a reset
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/sim_own/reset_sim_cases
mkdir -p "$work"
passed=0
failed=0

# Run reset_sim.sh and compare with the expected outcome
run_case() {
  local name="$1" expected="$2" pattern="$3"
  shift 3
  echo "case $name: running reset_sim.sh $*"
  RESET_WORK=$work/$name "$root/scripts/reset_sim.sh" "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "instead of the RTL|samples,|^reset_sim: (PASS|FAIL)" "$work/$name.log" | sed "s/^/case $name:   /"
  local outcome=pass
  [ "$status" -ne 0 ] && outcome=fail
  if [ "$outcome" = "$expected" ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "case $name: ok, reset_sim.sh gave $outcome (exit $status) as expected"
    passed=$((passed + 1))
  else
    echo "case $name: WRONG, expected $expected, got $outcome (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
}

run_case reset pass "^reset_sim: PASS on the"
run_case no_reset fail "pix_out_valid .* unknown.*FAIL$" +skip_reset

echo "reset_sim cases: $passed as expected, $failed wrong"
[ "$failed" -eq 0 ]
