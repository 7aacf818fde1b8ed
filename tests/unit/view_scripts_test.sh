#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

passed=0
failed=0
check() {
  if eval "$2"; then
    passed=$((passed + 1))
  else
    echo "failed: $1"
    failed=$((failed + 1))
  fi
}

# pin table of a DEF with a pin off the edge, an unplaced pin and no supply
pins=$(python3 "$root/scripts/pin_table.py" "$cases/pins_bad.def" "$out/pins.csv" "$out/supply.csv")
status=$?
echo "$pins"
check "pin table exits 1" '[ "$status" -eq 1 ]'
check "pin off the edge" 'grep -qF "FAIL pin in_valid at 1199.640 757.580 is on no edge of the die" <<<"$pins"'
check "pin without a place" 'grep -qF "FAIL pin out_valid has no place" <<<"$pins"'
check "no supply pin" 'grep -qF "FAIL no supply pin" <<<"$pins"'
check "no table written" '[ ! -e "$out/pins.csv" ]'

# capacitance scaled, resistance kept
python3 "$root/scripts/spef_scale.py" "$cases/spef_small.spef" "$out/slow.spef" 1.12
check "net total scaled" 'grep -qx "\*D_NET \*1 0.0112" "$out/slow.spef"'
check "ground capacitance scaled" 'grep -qx "2 \*11:A 0.0056" "$out/slow.spef"'
check "coupling capacitance scaled" 'grep -qx "2 \*2:1 \*1:1 0.00112" "$out/slow.spef"'
check "resistance kept" 'grep -qx "2 \*1:1 \*11:A 20" "$out/slow.spef"'

# a capacitance line without its value
spef=$(python3 "$root/scripts/spef_scale.py" "$cases/spef_bad.spef" "$out/bad.spef" 1.12 2>&1)
status=$?
echo "$spef"
check "SPEF scaling exits 1" '[ "$status" -eq 1 ]'
check "unreadable capacitance" 'grep -qF "spef_bad.spef:29: unreadable capacitance" <<<"$spef"'

echo "view_scripts_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
