#!/usr/bin/env bash
# Four-state reset simulation
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_WORK:-$root/build/sim_own/reset_sim}
source=${RESET_SOURCE:-auto}
netlist=${RESET_NETLIST:-$root/build/flow/results/sky130hd/comp_engine/base/1_2_yosys.v}
sim_timeout=${RESET_TIMEOUT:-600}
cells=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models=("$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root/tests/cases/reset_sim/sram_macros.sv")
testbench=$root/tests/cases/reset_sim/reset_tb.sv
start=$SECONDS

fail() {
  echo "reset_sim: FAIL, $*"
  exit 1
}

# Check the tools and inputs
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool on PATH"
done
for file in "${models[@]}" "$testbench" "$root/design.json"; do
  [ -f "$file" ] || fail "missing $file"
done
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "iverilog 13 or later needed, found $(command -v iverilog) version ${version:-unknown}"
case $source in
  auto|rtl|netlist) ;;
  *) fail "RESET_SOURCE must be auto, rtl or netlist, not $source" ;;
esac
mkdir -p "$work"
mapfile -t rtl < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in design.json"

compile() {
  local name="$1"
  shift
  timeout 900 iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_tb -o "$work/$name.vvp" \
    "${models[@]}" "$@" "$testbench" > "$work/$name.compile.log" 2>&1
}

# Compile the RTL in design.json order
used=""
if [ "$source" != netlist ]; then
  echo "reset_sim: compiling ${#rtl[@]} RTL files with iverilog"
  (cd "$root" && compile rtl "${rtl[@]}")
  status=$?
  [ "$status" -eq 124 ] && fail "RTL compile timed out"
  if [ "$status" -eq 0 ]; then
    used=rtl
  else
    echo "reset_sim: Icarus cannot compile the RTL (exit $status), $(grep -c ': error:' "$work/rtl.compile.log") errors:"
    grep -E ': (error|sorry):' "$work/rtl.compile.log" | grep -v 'constant selects in always_' | sort -u -t: -k1,2 \
      | while IFS=: read -r file line message; do
          echo "reset_sim:   $file:$line:$message"
          echo "reset_sim:     $(sed -n "${line}p" "$root/$file" | sed 's/^ *//')"
        done
    [ "$source" = rtl ] && fail "RTL compile (see $work/rtl.compile.log)"
  fi
fi

# Fall back to the synthesized netlist with the kit's cell models
if [ -z "$used" ]; then
  [ -f "$netlist" ] || fail "missing $netlist"
  echo "reset_sim: simulating the synthesized netlist $netlist with the kit's cell models instead of the RTL"
  for file in "${rtl[@]}"; do
    if [ "$root/$file" -nt "$netlist" ]; then
      echo "reset_sim: note: $file is newer than the netlist, which may be stale (make synth rebuilds it)"
    fi
  done
  compile netlist "$netlist"
  status=$?
  [ "$status" -eq 124 ] && fail "netlist compile timed out"
  [ "$status" -eq 0 ] || fail "netlist compile (exit $status, see $work/netlist.compile.log)"
  used=netlist
fi

# Run the reset sequence and the checks
echo "reset_sim: running the $used simulation, time-out $sim_timeout s"
timeout "$sim_timeout" vvp -n "$work/$used.vvp" "$@" 2>&1 | tee "$work/$used.sim.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out after $sim_timeout s"
[ "$status" -eq 0 ] || fail "simulation (exit $status)"
grep -qx "reset_sim: PASS" "$work/$used.sim.log" || fail "unknown outputs after reset ($used)"

echo "reset_sim: PASS on the $used in $((SECONDS - start)) s"
