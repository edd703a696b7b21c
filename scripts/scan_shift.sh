#!/usr/bin/env bash
# Scan shift simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-${SCAN_NETLIST:-$root/build/flow/results/sky130hd/comp_engine/base/6_final.v}}
work=${SCAN_WORK:-$root/build/sim_own/scan_shift}
sim_timeout=${SCAN_TIMEOUT:-1800}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
start=$SECONDS

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in tclsh iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
for file in "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$root/tests/cases/reset_sim/sram_macros.sv" "$root/scripts/scan_shift_tb.sv" "$root/scripts/scan_chains.tcl"; do
  [ -f "$file" ] || fail "missing $file"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "iverilog 13 or later needed, found $(command -v iverilog) version ${version:-unknown}"

mkdir -p "$work"
echo "scan_shift: netlist $netlist"

# Trace the chains in the netlist
timeout 600 tclsh "$root/scripts/scan_chains.tcl" "$netlist" "$work/scan_lengths.svh" 2>&1 | tee "$work/chains.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "chain trace timed out"
[ "$status" -eq 0 ] || fail "chain trace (exit $status)"

# Compile the netlist with the kit's functional models
echo "scan_shift: compiling with iverilog"
timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tests/cases/reset_sim/sram_macros.sv" \
  "$netlist" "$root/scripts/scan_shift_tb.sv" > "$work/compile.log" 2>&1
status=$?
grep -v "^$" "$work/compile.log" | head -20
[ "$status" -eq 124 ] && fail "compile timed out"
[ "$status" -eq 0 ] || fail "compile (exit $status, see $work/compile.log)"

# Shift the patterns
echo "scan_shift: simulating, time-out $sim_timeout s"
timeout "$sim_timeout" vvp -n "$work/scan_shift.vvp" 2>&1 | tee "$work/sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ "$status" -eq 0 ] || fail "simulation (exit $status)"
results=$(grep -c "^scan_shift: chain [0-7] length .*PASS$" "$work/sim.log")
grep -qx "scan_shift: PASS" "$work/sim.log" && [ "$results" -eq 8 ] || fail "$((8 - results)) of 8 chains did not pass"

echo "scan_shift: PASS in $((SECONDS - start)) s"
