#!/usr/bin/env bash
# Layer RC check on the fitted file and on a copy scaled by 1.5
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
fitted=${FITTED_RC:-$root/flow/layer_rc.tcl}
logs=${LOGS:-$root/build/rc_fit/cases}
mkdir -p "$logs"

if [ ! -f "$fitted" ]; then
  echo "rc_fit cases: no layer RC file $fitted (run scripts/rc_fit.tcl on the routed database first)"
  exit 1
fi

# Scale every resistance and capacitance by 1.5
awk '/^set_(layer|wire)_rc/ {
       for (i = 2; i < NF; i++) if ($i == "-capacitance" || $i == "-resistance") $(i + 1) = sprintf("%.5e", 1.5 * $(i + 1))
     }
     { print }' "$fitted" > "$logs/scaled.tcl"
if cmp -s "$fitted" "$logs/scaled.tcl"; then
  echo "rc_fit cases: nothing to scale in $fitted"
  exit 1
fi

passed=0
failed=0

# Check one layer RC file and compare the exit code and verdict with the expectation
run_case() {
  local name="$1" file="$2" want_exit="$3" want_verdict="$4"
  echo "case $name: checking $file, expecting $want_verdict"
  LAYER_RC=$file openroad -no_init -exit "$root/scripts/rc_fit.tcl" > "$logs/$name.log" 2>&1
  local status=$?
  grep -E '^rc_fit: .*(nets within|PASS|FAIL|ERROR)' "$logs/$name.log" | sed 's/^/  /'
  if [ "$status" -eq "$want_exit" ] && grep -qE "^rc_fit: .*: $want_verdict \(needs" "$logs/$name.log"; then
    echo "case $name: PASS"
    passed=$((passed + 1))
  else
    echo "case $name: FAIL, exit $status (see $logs/$name.log)"
    failed=$((failed + 1))
  fi
}

run_case fitted "$fitted" 0 PASS
run_case scaled "$logs/scaled.tcl" 1 FAIL

echo "rc_fit cases: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
