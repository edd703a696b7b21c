#!/usr/bin/env bash
# Project checks beside the sign-off command
set -uo pipefail
cd "$(dirname "$0")/.."

LOGS="${OWN_LOGS:-build/own}"
PENDING="${OWN_PENDING:-signoff/pending}"
MAKE_CMD="${OWN_MAKE:-make}"
mkdir -p "$LOGS"
failed=0
open=0
passed=0

# Run one check; a miss listed in signoff/pending under its key counts as open. A miss is a
# 'NAME: FAIL' or 'NAME: LABEL: FAIL' line in the check's log (rc_fit names the RC file it
# judges); a check that ends otherwise, or prints 'NAME: ERROR'
# (it could not run: a missing file, a name that the parasitics lack), fails even when pending.
check() {
  local key="$1"
  shift
  echo "own: $key: $*"
  local start=$SECONDS
  "$@" > "$LOGS/$key.log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $key ($seconds s)"
  elif [ -f "$PENDING" ] && grep -Eq "^$key[[:space:]]" "$PENDING" \
       && grep -Eq '^[a-z_]+: ([^ ]+: )?FAIL' "$LOGS/$key.log" && ! grep -Eq '^[a-z_]+: ERROR' "$LOGS/$key.log"; then
    open=$((open + 1))
    echo "OPEN $key ($seconds s), pending: $(grep -E "^$key[[:space:]]" "$PENDING" | head -1 | sed -E 's/^[^[:space:]]+[[:space:]]+//')"
    tail -n 15 "$LOGS/$key.log" | sed 's/^/  /'
  else
    failed=$((failed + 1))
    echo "FAIL $key ($seconds s); last lines of $LOGS/$key.log:"
    tail -n 30 "$LOGS/$key.log" | sed 's/^/  /'
  fi
}

for name in ${OWN_CHECKS:-scan_shift reset_sim clock_tree utilization stage_margins rc_fit}; do
  check "$name" "$MAKE_CMD" --no-print-directory "own-${name//_/-}"
done

echo "own: $passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
