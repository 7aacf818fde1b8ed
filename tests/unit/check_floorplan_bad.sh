#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
lef=$FLOW_HOME/platforms/ihp-sg13g2/lef
output=$(python3 "$root/scripts/check_floorplan.py" "$root/tests/cases/floorplan_bad.mk" \
  "$root/tests/cases/floorplan_bad.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
status=$?
echo "$output"

passed=0
failed=0
expect() {
  if grep -qF -- "$1" <<<"$output"; then
    passed=$((passed + 1))
  else
    echo "missing: $1"
    failed=$((failed + 1))
  fi
}

if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "exit status $status, expected 1"; failed=$((failed + 1)); fi
expect "FAIL MAX_ROUTING_LAYER is TopMetal2"
expect "FAIL utilization 40.5 %"
expect "FAIL u_sram_lb1.u_mem is turned N, its pins need FS"
expect "FAIL u_sram_cd0.u_mem stands at x 900.00"
expect "FAIL u_sram_lb0.u_mem has no halo"
expect "FAIL 0 channel mouths have a density limit"
expect "FAIL pin in_valid at 2493.2 700.0 is not on the west edge"
expect "FAIL supply net VDD has a shape on TopMetal2"
expect "FAIL scan chain 0 holds flops of ['hclk', 'pix_clk']"
expect "FAIL scan chain 0 ends on the synchronizer stage"
expect "FAIL 1 scan chains, the plan has 9"

# a grade's configuration: settings read through its include, utilization
# reported without a bound, pins compared with another layout's
output=$(python3 "$root/scripts/check_floorplan.py" --report-utilization --pins-from "$root/tests/cases/pins_bad.def" \
  "$root/tests/cases/floorplan_bad_grade.mk" "$root/tests/cases/floorplan_bad.def" "$lef/sg13g2_tech.lef" \
  "$lef/sg13g2_stdcell.lef" "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
status=$?
echo "$output"
if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "exit status $status, expected 1"; failed=$((failed + 1)); fi
expect "floorplan_bad_grade.mk: cannot follow '-include"
expect "FAIL pin in_valid differs from"
expect "utilization 40.5 %"
if grep -qF "FAIL MAX_ROUTING_LAYER" <<<"$output" || grep -qF "FAIL utilization" <<<"$output"; then
  echo "the grade's own setting or the unbound utilization was not taken"; failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

echo "check_floorplan_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
