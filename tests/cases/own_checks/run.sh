#!/usr/bin/env bash
# Broken-input cases for scripts/own_checks.sh: a check that prints an ERROR fails even when
# signoff/pending lists it, a listed miss counts as open, and an unlisted miss fails.
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# A stand-in for make: each own-NAME target prints what a check of that kind prints
cat > "$work/make" <<'STUB'
#!/usr/bin/env bash
case "${!#}" in
  own-listed-error) echo "listed_error: ERROR the parasitics lack 13 drivers"; exit 1 ;;
  own-listed-miss) echo "listed_miss: FAIL 28.2% is outside 40% to 50%"; exit 1 ;;
  own-listed-crash) echo "Segmentation fault"; exit 139 ;;
  own-listed-labelled-miss) echo "listed_labelled_miss: layer_rc.tcl: FAIL (needs 95% of nets within 10%)"; exit 1 ;;
  own-unlisted-miss) echo "unlisted_miss: FAIL 2.36 ns over 2.0 ns"; exit 1 ;;
  own-good) echo "good: PASS"; exit 0 ;;
esac
exit 3
STUB
chmod +x "$work/make"
printf 'listed_error   a reason\nlisted_miss    a reason\nlisted_crash   a reason\nlisted_labelled_miss   a reason\n' > "$work/pending"

status=0
expect() {
  local name="$1" want="$2"
  OWN_CHECKS="$name" OWN_MAKE="$work/make" OWN_PENDING="$work/pending" OWN_LOGS="$work/logs" \
    scripts/own_checks.sh > "$work/out.txt" 2>&1
  local got
  got=$(grep -Eo "^(PASS|OPEN|FAIL) $name" "$work/out.txt" | cut -d' ' -f1)
  if [ "$got" = "$want" ]; then
    echo "own_checks case $name: $got as expected"
  else
    echo "own_checks case $name: expected $want, got '${got:-nothing}'"
    status=1
  fi
}
expect good PASS
expect listed_miss OPEN
expect listed_labelled_miss OPEN
expect listed_error FAIL
expect listed_crash FAIL
expect unlisted_miss FAIL
exit $status
