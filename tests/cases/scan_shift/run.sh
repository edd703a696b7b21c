#!/usr/bin/env bash
# Scan shift on broken netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
netlist=${1:-${SCAN_NETLIST:-$root/build/flow/results/sky130hd/comp_engine/base/6_final.v}}
work=$root/build/sim_own/scan_shift_cases
mkdir -p "$work"
if [ ! -f "$netlist" ]; then
  echo "scan_shift cases: FAIL, missing $netlist"
  exit 1
fi
passed=0
failed=0

# Change one pin of the Nth scan flop
break_pin() {
  local pin="$1" occurrence="$2" value="$3" copy="$4"
  awk -v pin="$pin" -v occurrence="$occurrence" -v value="$value" '
    { statement = statement $0 "\n" }
    /;[ \t]*$/ {
      if (statement ~ /\.SCD\(/ && ++count == occurrence) {
        sub("\\." pin "\\([^)]*\\)", "." pin "(" value ")", statement)
      }
      printf "%s", statement
      statement = ""
    }
    END { printf "%s", statement }' "$netlist" > "$copy"
  ! cmp -s "$netlist" "$copy"
}

# Run scan_shift.sh and compare with the expected outcome
run_case() {
  local name="$1" input="$2" expected="$3" pattern="$4"
  echo "case $name: running scan_shift.sh on $input"
  SCAN_WORK=$work/$name "$root/scripts/scan_shift.sh" "$input" > "$work/$name.log" 2>&1
  local status=$?
  grep -E "ERROR|chain [0-7] length|^scan_shift: (PASS|FAIL)" "$work/$name.log" | sed "s/^/case $name:   /"
  local outcome=pass
  [ "$status" -ne 0 ] && outcome=fail
  if [ "$outcome" = "$expected" ] && grep -qE "$pattern" "$work/$name.log"; then
    echo "case $name: ok, scan_shift.sh gave $outcome (exit $status) as expected"
    passed=$((passed + 1))
  else
    echo "case $name: WRONG, expected $expected, got $outcome (exit $status), see $work/$name.log"
    failed=$((failed + 1))
  fi
}

run_case intact "$netlist" pass "^scan_shift: PASS in"

# Cut the scan input of the 1000th scan flop
if break_pin SCD 1000 "1'b0" "$work/cut.v"; then
  run_case cut "$work/cut.v" fail "chain [0-7] broken"
else
  echo "case cut: WRONG, the edit did not apply"
  failed=$((failed + 1))
fi

# Hold the scan enable of the 2000th scan flop low
if break_pin SCE 2000 "1'b0" "$work/scan_enable.v"; then
  run_case scan_enable "$work/scan_enable.v" fail "chain [0-7] length .*FAIL$"
else
  echo "case scan_enable: WRONG, the edit did not apply"
  failed=$((failed + 1))
fi

echo "scan_shift cases: $passed as expected, $failed wrong"
[ "$failed" -eq 0 ]
