#!/usr/bin/env bash
# Ring crossing resets with skewed clears
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/crossing_reset
work=$root/build/sim_own/crossing_reset
sim_timeout=${CROSSING_RESET_TIMEOUT:-300}
models=("$root/tests/cases/reset_sim/sram_macros.sv" "$case_dir/clock_gate_cell.sv")
testbench=$case_dir/crossing_tb.sv
patch_file=$case_dir/async_clear.patch
start=$SECONDS

fail() {
  echo "crossing_reset: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in verilator make g++ python3 patch timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
for file in "${models[@]}" "$testbench" "$patch_file" "$root/design.json"; do
  [ -f "$file" ] || fail "missing $file"
done
mapfile -t rtl < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] && [ -n "${rtl[0]}" ] || fail "no RTL files in design.json"
for file in "${rtl[@]}"; do
  [ -f "$root/$file" ] || fail "missing $file"
done
mkdir -p "$work"

# Build the testbench on one copy of the RTL, run it and keep its last line in $result
result=""
run_copy() {
  local name="$1" source="$2"
  local dir=$work/$name
  local files=()
  local status
  for file in "${rtl[@]}"; do
    files+=("$source/$file")
  done
  rm -rf "$dir/obj"
  mkdir -p "$dir"
  echo "crossing_reset: $name: building with Verilator ($(verilator --version | cut -d' ' -f2)) from $source"
  timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module crossing_tb -Mdir "$dir/obj" "${models[@]}" "${files[@]}" "$testbench" > "$dir/build.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ]; then
    grep -E '%Error' "$dir/build.log" | head -n 10 | sed "s/^/crossing_reset: $name:   /"
    fail "$name build (exit $status, see $dir/build.log)"
  fi

  echo "crossing_reset: $name: running, time-out $sim_timeout s"
  timeout "$sim_timeout" "$dir/obj/Vcrossing_tb" 2>&1 | tee "$dir/sim.log" | grep --line-buffered -v '^- ' | sed -u 's/^/    /'
  status=${PIPESTATUS[0]}
  [ "$status" -eq 124 ] && fail "$name simulation timed out after $sim_timeout s"
  [ "$status" -eq 0 ] || fail "$name simulation (exit $status, see $dir/sim.log)"
  [ "$(grep -cE '^crossing_reset: (PASS|FAIL)' "$dir/sim.log")" -eq 1 ] || fail "$name simulation gave no single result line"
  result=$(grep -E '^crossing_reset: (PASS|FAIL)' "$dir/sim.log")
}

# List the cases that failed trials in a run
caught_by() {
  sed -nE 's/^case ([12]) \(([^)]*)\): ([1-9][0-9]*) of ([0-9]+) trials failed.*/case \1 (\2) in \3 of \4 trials/p' "$1" \
    | paste -sd ',' | sed 's/,/, /g'
}

# Run the test on the RTL, which must pass
run_copy rtl "$root"
[ "$result" = "crossing_reset: PASS" ] || fail "the RTL does not pass: ${result#crossing_reset: }"
echo "crossing_reset: rtl: passed"

# Restore the asynchronous clears in a copy of rtl/
copy=$work/async_clear
echo "crossing_reset: async_clear: copying rtl/ to $copy and applying async_clear.patch"
rm -rf "$copy/rtl"
mkdir -p "$copy"
cp -r "$root/rtl" "$copy/rtl" || fail "copy of rtl/"
(cd "$copy" && patch -p1 --quiet --forward < "$patch_file") || fail "async_clear.patch did not apply to the copy"
cmp -s "$root/rtl/ring_slave.sv" "$copy/rtl/ring_slave.sv" && fail "the copy of rtl/ring_slave.sv is unchanged"

# Run the test on the copy, which must fail in a case
run_copy async_clear "$copy"
cases=$(caught_by "$work/async_clear/sim.log")
case $result in
  "crossing_reset: FAIL case"*) ;;
  *) fail "the copy with async_clear.patch was not caught by a case: ${result#crossing_reset: }" ;;
esac
[ -n "$cases" ] || fail "the copy failed, but no case reports failed trials"
echo "crossing_reset: async_clear: caught by $cases"

echo "crossing_reset: PASS, the RTL passes and the copy with async_clear.patch fails in $((SECONDS - start)) s"
