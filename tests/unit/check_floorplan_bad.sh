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

# the compact derivative's targets, held to the DEF while its configuration
# gives the planned outline, and its pin order compared with the base's
output=$(python3 "$root/scripts/check_floorplan.py" --target compact \
  --pin-order-from "$root/tests/cases/floorplan_base_pins.def" "$root/tests/cases/floorplan_bad_compact.mk" \
  "$root/tests/cases/floorplan_bad_compact.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
status=$?
echo "$output"
if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "exit status $status, expected 1"; failed=$((failed + 1)); fi
expect "FAIL die area 3411072 um2 is more than 3197834 um2"
expect "FAIL die ratio 1.689 lies outside (1.55, 1.65)"
expect "FAIL channel 1 is 106.92 um wide, the plan allows 125 to 140"
expect "FAIL channel 2 is 129.96 um wide, the plan allows 150 to 165"
expect "FAIL east channel 2 is 129.96 um wide, no wider than channel 1 at 133.74"
expect "FAIL u_sram_cd0.u_mem stands at x 1400.00, its column at 1434.72"
expect "FAIL central area is 585.28 um wide, less than 600.0 um"
expect "FAIL west edge has in_valid as pin 2, $root/tests/cases/floorplan_base_pins.def has pix_rst_n there"
expect "FAIL pin test_mode is on the north edge, $root/tests/cases/floorplan_base_pins.def has it on the south edge"
expect "FAIL south pins are 5.00 um apart, less than 5.76 um"
expect "FAIL utilization 47.1 % lies outside (70.0, 77.0) %"

# the UHD derivative's targets: its own SRAM, die area and channels, held
# to the DEF, with the base's pin order
output=$(python3 "$root/scripts/check_floorplan.py" --target uhd \
  --pin-order-from "$root/tests/cases/floorplan_base_pins.def" "$root/tests/cases/floorplan_bad_uhd.mk" \
  "$root/tests/cases/floorplan_bad_uhd.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
status=$?
echo "$output"
if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "exit status $status, expected 1"; failed=$((failed + 1)); fi
expect "FAIL die area 6798330 um2 lies outside 6620000 to 6620700 um2"
expect "FAIL channel 1 is 73.20 um wide, the plan allows 95 to 102"
expect "FAIL u_sram_cd0.u_mem stands at x 2400.00, its column at 2398.56"
expect "FAIL SRAM cd2 is missing"
expect "FAIL west edge has in_valid as pin 2, $root/tests/cases/floorplan_base_pins.def has pix_rst_n there"
expect "FAIL south pins are 5.00 um apart, less than 5.76 um"
expect "FAIL utilization 40.1 % lies outside (50.0, 57.0) %"

# spare cells against a trial change's need: a class short of a second spare
# in reach, a flop whose near spares are on another clock, a master with no
# spares, and need lines that cannot be taken
need="$root/tests/cases/spares_bad_need.txt"
output=$(python3 "$root/scripts/check_floorplan.py" --spares "$need" "$root/tests/cases/floorplan_bad.mk" \
  "$root/tests/cases/floorplan_spares.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
status=$?
echo "$output"
if [ "$status" -eq 1 ]; then passed=$((passed + 1)); else echo "exit status $status, expected 1"; failed=$((failed + 1)); fi
expect "spare flops in the layout by clock domain: gated 2, hclk 2, pix_clk 3"
expect "FAIL spares sg13g2_xor2_1 -: 1 of 2 within 150 um"
expect "FAIL spare for eco_cell_0 (sg13g2_xor2_1 -) at 1406.7 290.0: 1 of 2 spares within 150 um, the next of its class stands 170.5 um away"
expect "FAIL spares sg13g2_sdfrbpq_1 hclk: 0 of 2 within 150 um"
expect "FAIL spare for u_regs.edge_enable_q (sg13g2_sdfrbpq_1 hclk) at 1205.0 505.0: 0 of 2 spares within 150 um, the next of its class stands 287.3 um away, 3 on other clocks within reach"
expect "FAIL spares sg13g2_a21oi_1 -: 0 of 2 within 150 um"
expect "FAIL spare for eco_cell_1 (sg13g2_a21oi_1 -) at 1210.0 500.0: 0 of 2 spares within 150 um, no spare of its class in the layout"
expect "FAIL $need:11: malformed need line 'eco_cell_3 sg13g2_inv_1 - 1210.0'"
expect "FAIL $need:12: clock clk_x of u_regs.flag_q is in no known domain"
expect "spares sg13g2_nand2_1 -: need 1, 4 in the layout, 2 of 2 within 150 um"
if [ "$(grep -c '^FAIL spare' <<<"$output")" -eq 6 ]; then
  passed=$((passed + 1))
else
  echo "expected 6 spare failures: three classes and their items"; failed=$((failed + 1))
fi

# a need that the spares meet, one inverter only when the other gives up its
# nearest two
need="$root/tests/cases/spares_good_need.txt"
output=$(python3 "$root/scripts/check_floorplan.py" --spares "$need" "$root/tests/cases/floorplan_bad.mk" \
  "$root/tests/cases/floorplan_spares.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
echo "$output"
expect "spares sg13g2_inv_1 -: need 2, 4 in the layout, 4 of 4 within 150 um"
expect "spares sg13g2_sdfrbpq_1 u_smoother.u_clock_gate.u_cell: need 1, 2 in the layout, 2 of 2 within 150 um"
if grep -q '^FAIL spare' <<<"$output" || grep -qF "FAIL $need" <<<"$output"; then
  echo "a need that the spares meet has failed"; failed=$((failed + 1))
else
  passed=$((passed + 1))
fi

# a layout without spares and a need that is missing or empty
need="$root/tests/cases/spares_missing_need.txt"
output=$(python3 "$root/scripts/check_floorplan.py" --spares "$need" "$root/tests/cases/floorplan_bad.mk" \
  "$root/tests/cases/floorplan_bad.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
echo "$output"
expect "FAIL $root/tests/cases/floorplan_bad.def has no spare cells"
expect "FAIL $need: cannot read the need"
output=$(python3 "$root/scripts/check_floorplan.py" --spares /dev/null "$root/tests/cases/floorplan_bad.mk" \
  "$root/tests/cases/floorplan_spares.def" "$lef/sg13g2_tech.lef" "$lef/sg13g2_stdcell.lef" \
  "$lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef")
echo "$output"
expect "FAIL /dev/null lists no need"

echo "check_floorplan_bad: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
