#!/usr/bin/env bash
# four-state simulation: no control output of walrus_mdm is unknown after reset
# usage: tools/xcheck.sh BUILD_DIR [extra iverilog flags]
set -euo pipefail
build="$1"
shift
mkdir -p "$build"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
sram_models=(
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v
  "$kit"/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -gno-assertions -o "$build/xcheck.vvp" -s xcheck_tb -I rtl "$@" \
  $rtl "${sram_models[@]}" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  tests/xcheck/xcheck_tb.sv 2>&1 | tee "$build/xcheck_compile.log"
test -s "$build/xcheck.vvp"

timeout 600 vvp -n "$build/xcheck.vvp" | tee "$build/xcheck.log"
grep -q "^XCHECK PASS" "$build/xcheck.log"
