#!/usr/bin/env bash
# Flow checks against deliberately broken inputs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
base=${ODB:-$root/build/flow/results/sky130hd/comp_engine/base/2_floorplan.odb}
export FLOW_DIR=$root/flow
export TECH_DIR=${TECH_DIR:-$root/build/flow/tech}
export FLOW_STRICT=1
work=${WORK:-$root/build/flow/tests}
mkdir -p "$work"

if [ ! -f "$base" ]; then
  echo "flow_check_cases: no floorplan database $base (run make floorplan first)"
  exit 1
fi

# Write a copy of the constraints whose synchronizer pattern matches nothing
sed 's/u_sync_/u_no_such_sync_/' "$root/constraints/comp_engine.sdc" > "$work/unmatched.sdc"

passed=0
failed=0

# Run one case and compare its exit code and its FAIL line with the expectation
run_case() {
  local name="$1" sdc="$2" want_exit="$3" want_line="$4"
  echo "case $name: expecting exit $want_exit and '$want_line'"
  CASE=$name ODB=$base FLOW_SDC=$sdc openroad -no_init -exit "$root/tests/cases/flow_checks/load.tcl" \
    > "$work/flow_checks_$name.log" 2>&1
  local status=$?
  if [ "$status" -ne "$want_exit" ] || ! grep -qF "$want_line" "$work/flow_checks_$name.log"; then
    echo "case $name: FAIL, exit $status (see $work/flow_checks_$name.log)"
    failed=$((failed + 1))
  else
    echo "case $name: PASS"
    passed=$((passed + 1))
  fi
}

run_case clean "$root/constraints/comp_engine.sdc" 0 "checks: PASS macro placement legal"
run_case turned_macro "$root/constraints/comp_engine.sdc" 1 "checks: FAIL macro placement legal"
run_case unmatched_name "$work/unmatched.sdc" 1 "checks: FAIL constraints match the netlist"

echo "flow_check_cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
