#!/usr/bin/env bash
# The patched copy with the edge stop disabled against the base, bit for bit:
# the bench of each revision is built on its own RTL inside
# eco/rccb_out_trace.sv, which prints every change of the design's pixel and
# register outputs, and the runs named below must print the same lines.
# Usage, from the project's root after make eco-src:
#   eco/same_output.sh OUT_DIR [TEST ...]     (default test: workload)
set -euo pipefail
out=$1
shift
tests=("${@:-workload}")
[ ${#tests[@]} -gt 0 ] || tests=(workload)
sram=(${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
      ${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
jobs=${JOBS:-2}

build() {   # $1 name, $2 source root
  local src=$2
  local rtl=("$src/rtl/rccb_pkg.sv")
  for file in "$src"/rtl/*.sv; do [ "$file" = "$src/rtl/rccb_pkg.sv" ] || rtl+=("$file"); done
  mkdir -p "$out/$1"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -CFLAGS -O1 -j "$jobs" \
    "-DMODEL_CHECK_FILE=\"$src/tests/cases/model_check.hex\"" \
    --Mdir "$out/$1/obj" --top-module rccb_out_trace -o trace -I"$src/tb" -I"$src/rtl" \
    "${sram[@]}" "${rtl[@]}" "$src/tb/rccb_model_pkg.sv" "$src/tb/rccb_pattern_pkg.sv" \
    "$src/tb/rccb_expected_frame_pkg.sv" "$src/tb/rccb_ahb_master.sv" "$src/tb/rccb_tb.sv" \
    eco/rccb_out_trace.sv > "$out/$1/build.log" 2>&1 || { tail -20 "$out/$1/build.log"; return 1; }
}

rm -rf "$out"
mkdir -p "$out"
build base . &
build eco build/eco/src &
wait %1 && wait %2

status=0
for test in "${tests[@]}"; do
  for rev in base eco; do
    "$out/$rev/obj/trace" +verilator+seed+1 "+test=$test" +period_ns=8.695 > "$out/$rev/$test.log" 2>&1 || true
    grep -q "^BENCH PASS" "$out/$rev/$test.log" || { echo "$rev $test: the bench did not pass"; status=1; }
    grep "^TRACE" "$out/$rev/$test.log" > "$out/$rev/$test.trace"
  done
  if cmp -s "$out/base/$test.trace" "$out/eco/$test.trace"; then
    echo "$test: same outputs, $(grep -c '^TRACE pix' "$out/base/$test.trace") pixel and $(grep -c '^TRACE hclk' "$out/base/$test.trace") register changes; $(grep '^TRACE end' "$out/base/$test.trace")"
  else
    echo "$test: outputs differ"
    diff "$out/base/$test.trace" "$out/eco/$test.trace" | head -5
    status=1
  fi
done
exit $status
