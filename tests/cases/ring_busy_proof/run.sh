#!/usr/bin/env bash
# Proof that the ring busy survivor changes no port
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
case_dir=$root/tests/cases/ring_busy_proof
work=${RING_BUSY_WORK:-$root/build/formal/ring_busy_proof}
task_limit=${RING_BUSY_TIMEOUT:-2400}
rm -rf "$work"
mkdir -p "$work/survivor" "$work/observable"
for tool in sby yosys yosys-smtbmc z3 perl timeout; do
  command -v "$tool" > /dev/null || { echo "ring_busy_proof: FAIL, $tool not found"; exit 1; }
done

# Copy the unit with its registers on extra ports, as gold and as mutant
copy_unit() {
  local name="$1" busy="$2" out="$3"
  perl -0pe "
    s/^module ring_slave \(/module $name (/m or die 'module line';
    s/(input  logic \[7:0\]  acc_status)\n\);/\$1,\n  output logic [159:0] f_data,\n  output logic [19:0]  f_valid,\n  output logic [3:0]   f_wait,\n  output logic [166:0] f_control,\n  output logic [8:0]   f_stages,\n  output logic [2:0]   f_latches\n);/ or die 'port list';
    s/assign busy = attempt & ~launch;/assign busy = $busy;/ or die 'busy term';
    s/(\) u_sync_ack \(\n)/\$1    .f_stages (f_stages[2:0]),\n/ or die 'ack synchronizer';
    s/(\) u_sync_alive \(\n)/\$1    .f_stages (f_stages[5:3]),\n/ or die 'alive synchronizer';
    s/(\) u_sync_req \(\n)/\$1    .f_stages (f_stages[8:6]),\n/ or die 'request synchronizer';
    s/(clock_gate u_cg_request \(\n)/\$1    .f_latch     (f_latches[0]),\n/ or die 'request gate';
    s/(clock_gate u_cg_capture \(\n)/\$1    .f_latch     (f_latches[1]),\n/ or die 'capture gate';
    s/(clock_gate u_cg_response \(\n)/\$1    .f_latch     (f_latches[2]),\n/ or die 'response gate';
    s/\nendmodule/\n  assign f_data = data_q;\n  assign f_valid = valid_q;\n  assign f_wait = wait_count_q;\n  assign f_control = {valid_q, req_toggle_q, req_write_q, req_addr_q, req_wdata_q, outstanding_q,\n                      ack_sync, alive_sync, req_sync, seen_q, start_q, write_q, addr_q, wdata_q,\n                      ack_toggle_q, rdata_hold_q, status_hold_q, alive_q};\n\nendmodule/ or die 'endmodule';
  " "$root/rtl/ring_slave.sv" > "$out"
}

# Copy the synchronizer and the clock gate with their state on an extra port
copy_cells() {
  perl -0pe "
    s/(output logic q)\n\);/\$1,\n  output logic [STAGES-1:0] f_stages\n);/ or die 'synchronizer ports';
    s/\nendmodule/\n  assign f_stages = stage_q;\n\nendmodule/ or die 'synchronizer end';
  " "$root/rtl/sync_bit.sv" > "$work/sync_bit.sv" || return 1
  perl -0pe "
    s/(output logic gclk)\n\);/\$1,\n  output logic f_latch\n);/ or die 'clock gate ports';
    s/(\.GCLK \(gclk\))/\$1,\n    .f_latch (f_latch)/ or die 'clock gate cell';
  " "$root/rtl/clock_gate.sv" > "$work/clock_gate.sv"
}

echo "ring_busy_proof: copying rtl/ring_slave.sv as gold and two mutants"
copy_unit ring_slave_gold "attempt \& ~launch" "$work/ring_slave_gold.sv" || exit 1
# the survivor, launch stuck at 0 in ~launch
copy_unit ring_slave_mutant "attempt \& ~1'b0" "$work/survivor/ring_slave_mutant.sv" || exit 1
# a planted change that a port shows, busy never set
copy_unit ring_slave_mutant "1'b0" "$work/observable/ring_slave_mutant.sv" || exit 1
echo "ring_busy_proof: checking that each mutant changes the busy term alone"
# compare each mutant with gold
for task in survivor observable; do
  changed=$(diff "$work/ring_slave_gold.sv" "$work/$task/ring_slave_mutant.sv" | grep -c '^[<>]')
  if [ "$changed" -ne 4 ]; then
    echo "ring_busy_proof: FAIL, the $task copy differs from gold in $((changed / 2)) lines, expected 2"
    exit 1
  fi
done

echo "ring_busy_proof: copying rtl/sync_bit.sv and rtl/clock_gate.sv with their state shown"
copy_cells || exit 1
cp "$case_dir/formal_cells.sv" "$case_dir/ring_busy_miter.sv" "$case_dir/ring_busy.sby" "$work/"

failed=0

# Run one task and compare with the expected outcome
run_task() {
  local task="$1" expected="$2"
  echo "ring_busy_proof: task $task, expecting $expected, limit ${task_limit} s"
  (cd "$work" && timeout "$task_limit" sby -f ring_busy.sby "$task" > "$task.log" 2>&1)
  local status
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/$task.log" | tail -1)
  grep -E "summary: (engine|Elapsed clock|  failed assertion|successful)" "$work/$task.log" \
    | tail -6 | sed "s/^/ring_busy_proof:   /"
  if [ "$status" = "$expected" ]; then
    echo "ring_busy_proof: task $task gave $status as expected"
  else
    echo "ring_busy_proof: task $task gave ${status:-no verdict}, expected $expected, see $work/$task.log"
    failed=$((failed + 1))
  fi
}

run_task survivor PASS
run_task observable FAIL

# The planted change must fail on a port, not on an invariant alone
if ! grep -qE "Assert failed in ring_busy_miter: .*port_" "$work/observable.log"; then
  echo "ring_busy_proof: the observable task did not fail on a port assertion"
  failed=$((failed + 1))
fi

if [ "$failed" -eq 0 ]; then
  echo "ring_busy_proof: PASS"
else
  echo "ring_busy_proof: FAIL"
  exit 1
fi
