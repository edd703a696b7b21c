#!/usr/bin/env bash
# Proof that the zone gain survivor changes no port
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/zone_wait_proof
work=${ZONE_WAIT_WORK:-$root/build/formal/zone_wait_proof}
task_limit=${ZONE_WAIT_TIMEOUT:-2400}
rm -rf "$work"
mkdir -p "$work/survivor" "$work/observable"
for tool in sby yosys yosys-smtbmc z3 perl timeout; do
  command -v "$tool" > /dev/null || { echo "zone_wait_proof: FAIL, $tool not found"; exit 1; }
done

# Copy the unit with its registers on extra ports and a given zone_next_q load
copy_unit() {
  local name="$1" load="$2" out="$3"
  perl -0pe "
    s/^module gain_fetch \(/module $name (/m or die 'module line';
    s/(output logic \[2:0\]\[11:0\] ir_gain)\n\);/\$1,\n  output logic [467:0] f_state,\n  output logic [29:0]  f_zone_now,\n  output logic [29:0]  f_zone_next,\n  output logic [10:0]  f_line,\n  output logic         f_zone_en,\n  output logic         f_zone_first,\n  output logic [2:0]   f_zone_wait,\n  output logic [2:0]   f_zone_wait_first,\n  output logic [12:0]  f_prefetch\n);/ or die 'port list';
    s/if \(zone_wait_q\[2\] && !zone_wait_first_q\[2\]\) begin(\n\s*zone_next_q)/if ($load) begin\$1/ or die 'zone_next_q load';
    s/\nendmodule/\n  assign f_state = {line_q, row_top_q, row_bottom_q, weight_q, zone_row_q, prefetch_q, convert_q,\n                    tile_en_q, top_addr_q, bottom_addr_q, zone_en_q, zone_first_q, zone_addr_q,\n                    zone_wait_q, zone_wait_first_q, code_q, base_q, slope_q, offset_q, tile_q,\n                    tile_top_q, step_q, left_q, right_q, next_q, diff_q, frac_q};\n  assign f_zone_now = zone_now_q;\n  assign f_zone_next = zone_next_q;\n  assign f_line = line_q;\n  assign f_zone_en = zone_en_q;\n  assign f_zone_first = zone_first_q;\n  assign f_zone_wait = zone_wait_q;\n  assign f_zone_wait_first = zone_wait_first_q;\n  assign f_prefetch = prefetch_q;\n\nendmodule/ or die 'endmodule';
  " "$root/rtl/gain_fetch.sv" > "$out"
}

# Copy the sequencer with its registers on extra ports
copy_sequencer() {
  perl -0pe "
    s/(output logic        frame_end_bad)\n\);/\$1,\n  output logic [1:0]  f_state,\n  output logic [9:0]  f_pair,\n  output logic [10:0] f_line,\n  output logic        f_good,\n  output logic [11:0] f_end,\n  output logic [5:0]  f_gap,\n  output logic        f_last_good,\n  output logic        f_ir_busy,\n  output logic        f_fsp\n);/ or die 'port list';
    s/\nendmodule/\n  assign f_state = state_q;\n  assign f_pair = pair_count_q;\n  assign f_line = line_count_q;\n  assign f_good = good_q;\n  assign f_end = end_count_q;\n  assign f_gap = gap_q;\n  assign f_last_good = last_good_q;\n  assign f_ir_busy = ir_busy_q;\n  assign f_fsp = fsp_q;\n\nendmodule/ or die 'endmodule';
  " "$root/rtl/frame_seq.sv" > "$work/frame_seq.sv"
}

echo "zone_wait_proof: copying rtl/gain_fetch.sv as gold and two mutants"
copy_unit gain_fetch_gold "zone_wait_q[2] \&\& !zone_wait_first_q[2]" "$work/gain_fetch_gold.sv" || exit 1
# the survivor, zone_wait_q[2] inverted in the zone_next_q load
copy_unit gain_fetch_mutant "!zone_wait_q[2] \&\& !zone_wait_first_q[2]" "$work/survivor/gain_fetch_mutant.sv" || exit 1
# a planted change that a port shows, zone_next_q loaded from the zone 0 read
copy_unit gain_fetch_mutant "zone_wait_q[2] \&\& zone_wait_first_q[2]" "$work/observable/gain_fetch_mutant.sv" || exit 1
echo "zone_wait_proof: checking that each mutant changes the load alone"
# compare each mutant with gold
for task in survivor observable; do
  changed=$(diff "$work/gain_fetch_gold.sv" "$work/$task/gain_fetch_mutant.sv" | grep -c '^[<>]')
  if [ "$changed" -ne 4 ]; then
    echo "zone_wait_proof: FAIL, the $task copy differs from gold in $((changed / 2)) lines, expected 2"
    exit 1
  fi
done

echo "zone_wait_proof: copying rtl/frame_seq.sv with its registers shown, rtl/mem_ports.sv and rtl/sram_512x32.sv as they are"
copy_sequencer || exit 1
cp "$root/rtl/mem_ports.sv" "$root/rtl/sram_512x32.sv" "$case_dir/formal_macros.sv" "$case_dir/zone_wait_miter.sv" \
   "$case_dir/zone_wait.sby" "$work/"

failed=0

# Run one task and compare with the expected outcome
run_task() {
  local task="$1" expected="$2"
  echo "zone_wait_proof: task $task, expecting $expected, limit ${task_limit} s"
  (cd "$work" && timeout "$task_limit" sby -f zone_wait.sby "$task" > "$task.log" 2>&1)
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -1)
  grep -E "summary: (engine|Elapsed clock|  failed assertion|successful)" "$work/$task.log" \
    | tail -6 | sed "s/^/zone_wait_proof:   /"
  if [ "$status" = "$expected" ]; then
    echo "zone_wait_proof: task $task gave $status as expected"
  else
    echo "zone_wait_proof: task $task gave ${status:-no verdict}, expected $expected, see $work/$task.log"
    failed=$((failed + 1))
  fi
}

run_task survivor PASS
run_task observable FAIL

# The planted change must fail on a port, not on an invariant alone
if ! grep -qE "Assert failed in zone_wait_miter: .*port_" "$work/observable.log"; then
  echo "zone_wait_proof: the observable task did not fail on a port assertion"
  failed=$((failed + 1))
fi

if [ "$failed" -eq 0 ]; then
  echo "zone_wait_proof: PASS"
else
  echo "zone_wait_proof: FAIL"
  exit 1
fi
