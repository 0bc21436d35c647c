#!/usr/bin/env bash
# usage: tools/scan_shift.sh NETLIST BUILD_DIR
set -euo pipefail
netlist=$(realpath "${1:?scan-inserted netlist}")
build="${2:?build folder}"
tools=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"
build=$(realpath "$build")
test -s "$netlist"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cell_lib="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
macro_libs=()
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist; do
  macro_libs+=("$kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib")
done

# chains from the netlist
CHAINS_NETLIST="$netlist" CHAINS_LIBS="$cell_lib ${macro_libs[*]}" CHAINS_OUT="$build/chains.txt" \
  timeout 1800 sta -no_init -no_splash -exit "$tools/scan_chains.tcl" 2>&1 | tee "$build/chains.log"
grep -q "scan flops on" "$build/chains.log"
test -s "$build/chains.txt"

awk '
  { length_of[$1] = $2; inverted[$1] = $3; count++; if ($2 > longest) longest = $2 }
  END {
    printf "localparam int CHAINS = %d;\nlocalparam int MAX_LENGTH = %d;\n", count, longest
    printf "localparam int LENGTH [CHAINS] = '"'"'{"
    for (chain = 0; chain < count; chain++) printf "%s%d", chain ? ", " : "", length_of[chain]
    printf "};\nlocalparam bit INVERTED [CHAINS] = '"'"'{"
    for (chain = 0; chain < count; chain++) printf "%s%d", chain ? ", " : "", inverted[chain]
    printf "};\n"
  }' "$build/chains.txt" >"$build/scan_chains.svh"

# cell models from Liberty, SRAMs as empty shells
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $build/cells.v" >"$build/cells.log" 2>&1
yosys -q -p "$(printf 'read_liberty -lib %s; ' "${macro_libs[@]}") write_verilog -noattr -blackboxes $build/macros.v" >>"$build/cells.log" 2>&1

timeout 3600 verilator --binary --timing -j "${SCAN_JOBS:-4}" --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" -I"$build" -o scan_shift \
  "$build/cells.v" "$build/macros.v" "$tools/scan_shift_cells.v" "$netlist" "$tools/scan_shift_tb.sv" \
  >"$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; exit 1; }

timeout 1800 "$build/obj/scan_shift" | tee "$build/scan_shift.log"
grep -q "^SCAN PASS" "$build/scan_shift.log"
