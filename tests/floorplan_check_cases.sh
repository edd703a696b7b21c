#!/usr/bin/env bash
# Floorplan check against deliberately broken floorplans
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/flow/results/sky130hd/comp_engine/base
base=${ODB:-$results/2_floorplan.odb}
cases=${CASES:-floorplan_*}
export FLOW_DIR=$root/flow
export TECH_DIR=${TECH_DIR:-$root/build/flow/tech}
work=${WORK:-$root/build/flow/tests}
mkdir -p "$work"

if [ ! -f "$base" ]; then
  echo "floorplan_check_cases: no database $base"
  exit 1
fi

passed=0
failed=0
for case_dir in "$root"/tests/cases/$cases/; do
  name=$(basename "$case_dir")
  expected=$(cat "$case_dir/expect.txt")
  echo "case $name: expecting '$expected'"

  # Check that the rule passes on the unchanged floorplan
  ODB=$base openroad -no_init -exit "$root/scripts/floorplan_check.tcl" > "$work/$name.base.log" 2>&1
  good_rule=${expected/#FAIL/PASS}
  if ! grep -qF "$good_rule" "$work/$name.base.log"; then
    echo "case $name: FAIL, the rule does not pass on $base (see $work/$name.base.log)"
    failed=$((failed + 1))
    continue
  fi

  # Break the floorplan and expect the check to fail on that rule
  ODB=$base OUT=$work/$name.odb openroad -no_init -exit "$case_dir/mutate.tcl" > "$work/$name.mutate.log" 2>&1
  if [ ! -f "$work/$name.odb" ]; then
    echo "case $name: FAIL, mutate.tcl wrote no database (see $work/$name.mutate.log)"
    failed=$((failed + 1))
    continue
  fi
  ODB=$work/$name.odb openroad -no_init -exit "$root/scripts/floorplan_check.tcl" > "$work/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -qF "$expected" "$work/$name.log" && ! grep -q "ERROR" "$work/$name.log"; then
    echo "case $name: ok, the check failed as expected (exit $status)"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL, exit $status (see $work/$name.log)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
