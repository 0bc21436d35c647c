#!/usr/bin/env bash
# usage: tests/cases/backend_clocks_no_tree.sh BUILD_DIR
# The placed database has no clock tree, and its SRAM clock pins hang on the clock net as their
# registers do, so they are not clocked early. The clock check must find both.
set -euo pipefail
build=$(realpath "${1:?build folder}")
root=$(cd "$(dirname "$0")/../.." && pwd)
platform="$build/platform/ihp-sg13g2"
log="$build/cases/clocks_no_tree.log"
test -s "$build/walrus_mdm/placed.odb"
mkdir -p "$(dirname "$log")"

libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(echo "$platform"/lib/RM_IHPSG13_*_slow_1p08V_125C.lib)"
if CHECK_CORNER=slow CHECK_ODB="$build/walrus_mdm/placed.odb" CHECK_SPEF= CHECK_RC="$platform/setRC.tcl" CHECK_LIBS="$libs" \
  CHECK_SDC="$root/flow/constraints/func.sdc" \
  openroad -exit -no_init -no_splash -threads 4 "$root/tools/check_clocks.tcl" >"$log" 2>&1; then
  echo "the clock check passed a database without a tree"
  exit 1
fi
grep -q "CLOCKS FAIL: clk has no clock tree" "$log"
grep -q "CLOCKS FAIL: u_decoder.u_app0.u_macro/A_CLK is clocked -\?0\.[01][0-9]* ns before its registers" "$log"
echo "the clock check failed the database without a tree as expected"
