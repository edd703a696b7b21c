#!/usr/bin/env bash
# Clock tree measurement without a tree
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
results=$root/build/flow/results/sky130hd/comp_engine/base
placed=${PLACED_ODB:-$results/3_place.odb}
built=${ODB:-$results/4_cts.odb}
work=${WORK:-$root/build/tests}
mkdir -p "$work"

for database in "$placed" "$built"; do
  if [ ! -f "$database" ]; then
    echo "clock_tree case: no database $database"
    exit 1
  fi
done

# Run the measurement at the slow corner and print its verdict
measure() {
  local name="$1" database="$2"
  ODB=$database CORNER=slow REPORT=$work/clock_tree_$name.txt \
    openroad -no_init -threads 4 -exit "$root/scripts/clock_tree.tcl" > "$work/clock_tree_$name.log" 2>&1
  status=$?
  echo "clock_tree case: $name database $database, exit $status"
  grep -E "^clock_tree: (FAIL|PASS|ERROR)" "$work/clock_tree_$name.log" | sed 's/^/  /'
}

# Measure the built tree, which must not be taken for a missing one
measure built "$built"
built_ok=1
if grep -q "has no clock tree" "$work/clock_tree_built.log" || grep -q "^clock_tree: ERROR" "$work/clock_tree_built.log"; then
  built_ok=0
fi

# Measure the placed database, which must fail for want of a tree
measure placed "$placed"
placed_ok=0
if [ "$status" -ne 0 ] && grep -q "^clock_tree: FAIL pclk has no clock tree" "$work/clock_tree_placed.log" \
  && grep -q "^clock_tree: FAIL ring_clk has no clock tree" "$work/clock_tree_placed.log"; then
  placed_ok=1
fi

if [ $built_ok -eq 1 ] && [ $placed_ok -eq 1 ]; then
  echo "clock_tree case: ok, the tree is measured and the placed database fails for want of one"
  exit 0
fi
echo "clock_tree case: FAIL, built tree $([ $built_ok -eq 1 ] && echo accepted || echo refused)," \
  "placed database $([ $placed_ok -eq 1 ] && echo refused || echo not refused for want of a tree)"
exit 1
