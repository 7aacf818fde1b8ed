#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
run=$1
out=$2
mkdir -p "$out"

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

attempt() {
  SIZE_CASE=$1 PROJECT_DIR=$root $run > "$out/$1.log" 2>&1
  echo $?
}

# sizing on the placed layout
status=$(attempt good)
summary=$(grep -E "^driver" "$out/good.log")
echo "$summary"
check "sizing exits 0" '[ "$status" -eq 0 ]'
check "drivers sized" 'grep -qE "^drivers sized: [1-9][0-9]* " <<<"$summary"'
check "fewer drivers above the bound" \
  '[[ "$summary" =~ above\ [0-9.]+\ ns\ ([0-9]+)\ -\>\ ([0-9]+) ]] && [ "${BASH_REMATCH[2]}" -lt "${BASH_REMATCH[1]}" ]'

# each missing part of the timing data stops the script with its own message
expect_refusal() {
  local case=$1 message=$2 status
  status=$(attempt "$case")
  check "$case: exit status" '[ "$status" -ne 0 ]'
  check "$case: message" 'grep -qF "size_drivers: $message" "$out/$case.log"'
  check "$case: nothing sized" '! grep -q "^drivers sized" "$out/$case.log"'
}
expect_refusal no_liberty "no Liberty is read"
expect_refusal no_slow "no slow corner is defined"
expect_refusal no_cells "no buffer or inverter of the design has a Liberty cell"
expect_refusal no_clocks "no clocks, the constraints are not read"
expect_refusal no_rc "no wire capacitance is set for signal nets"

echo "size_drivers_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
