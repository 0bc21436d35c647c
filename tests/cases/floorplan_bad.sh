#!/usr/bin/env bash
# usage: tests/cases/floorplan_bad.sh BUILD_DIR
# The floorplan check must fail a placed database with one APP macro flipped, and flow settings
# that raise the utilization and let signals onto TopMetal2.
set -euo pipefail
build=$(realpath "${1:?build folder}")
root=$(cd "$(dirname "$0")/../.." && pwd)
placed="$build/walrus_mdm/placed.odb"
synth="$build/orfs/results/ihp-sg13g2/walrus_mdm/base/1_synth.odb"
cases="$build/cases/floorplan"
test -s "$placed"
test -s "$synth"
mkdir -p "$cases"

check() {
  CHECK_ODB=$1 CHECK_STAGE=detailed CHECK_SYNTH_ODB=$synth CHECK_CONFIG=$2 \
    openroad -no_init -no_splash -exit "$root/tools/check_floorplan.tcl"
}

cat >"$cases/flip.tcl" <<TCL
read_db $placed
set inst [[ord::get_db_block] findInst u_decoder.u_app1.u_macro]
\$inst setPlacementStatus PLACED
\$inst setOrient MX
\$inst setPlacementStatus FIRM
write_db $cases/flipped.odb
TCL
openroad -no_init -no_splash -exit "$cases/flip.tcl" >"$cases/flip.log" 2>&1

if check "$cases/flipped.odb" "$root/flow/config.mk" >"$cases/flipped.log" 2>&1; then
  echo "floorplan check passed a database with a flipped APP macro"
  exit 1
fi
grep -q "^FAIL u_decoder.u_app1.u_macro is placed MX, expected R0" "$cases/flipped.log"

if check "$placed" "$root/tests/cases/floorplan_settings.mk" >"$cases/settings.log" 2>&1; then
  echo "floorplan check passed settings with 60% utilization and signals on TopMetal2"
  exit 1
fi
grep -q "^FAIL CORE_UTILIZATION is 60, the target is 56.0" "$cases/settings.log"
grep -q "^FAIL signals route on Metal2 to TopMetal2, not Metal2 to Metal5" "$cases/settings.log"
echo "floorplan check failed both bad inputs as expected"
