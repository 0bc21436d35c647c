#!/usr/bin/env bash
# usage: tests/cases/backend_withdrawn.sh BUILD_DIR
# The withdrawn two-port 1024x32 is put back, once each, into a copy of the netlist, the database,
# the layout and the run-time platform. The check must fail on every copy.
set -euo pipefail
build=$(realpath "${1:?build folder}")
root=$(cd "$(dirname "$0")/../.." && pwd)
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram"
netlist="$build/walrus_mdm/routed.v"
odb="$build/walrus_mdm/routed.odb"
gds="$build/walrus_mdm/routed.gds"
platform="$build/platform/ihp-sg13g2"
cases="$build/cases/withdrawn"
for file in "$netlist" "$odb" "$gds" "$platform/lef/sg13g2_tech.lef"; do
  test -s "$file"
done
rm -rf "$cases"
mkdir -p "$cases"

# one bad copy of each input
sed "0,/RM_IHPSG13_2P_512x32_c2_bm_bist /s//$withdrawn /" "$netlist" >"$cases/bad.v"
grep -q "$withdrawn" "$cases/bad.v"

openroad -exit -no_init -no_splash -threads 1 <(cat <<TCL
read_db $odb
read_lef $sram/lef/$withdrawn.lef
set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $withdrawn] u_spare_memory]
\$inst setLocation 0 0
\$inst setPlacementStatus PLACED
write_db $cases/bad.odb
TCL
) >"$cases/bad_odb.log" 2>&1
test -s "$cases/bad.odb"

"$PYTHON_EXE" - "$gds" "$cases/bad.gds" "$withdrawn" <<'PY'
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
top = layout.cell("walrus_mdm")
spare = layout.create_cell(sys.argv[3])
top.insert(klayout.db.CellInstArray(spare.cell_index(), klayout.db.Trans()))
layout.write(sys.argv[2])
PY

cp -rL "$platform" "$cases/platform"
cp "$sram/lef/$withdrawn.lef" "$cases/platform/lef/"

# each bad input alone
expect_failure() {
  local name="$1" pattern="$2"
  shift 2
  if "$root/tools/check_withdrawn.sh" "$@" >"$cases/$name.log" 2>&1; then
    echo "check_withdrawn passed the bad $name"
    exit 1
  fi
  grep -q "$pattern" "$cases/$name.log" || { echo "check_withdrawn failed the bad $name for another reason"; cat "$cases/$name.log"; exit 1; }
}
expect_failure netlist "WITHDRAWN FAIL: .*names $withdrawn" "$cases/bad.v" "$odb" "$gds" "$platform"
expect_failure database "WITHDRAWN FAIL: .*INSTANCE u_spare_memory" "$netlist" "$cases/bad.odb" "$gds" "$platform"
expect_failure layout "WITHDRAWN FAIL: .*holds a cell of $withdrawn" "$netlist" "$odb" "$cases/bad.gds" "$platform"
expect_failure platform "WITHDRAWN FAIL: the platform holds" "$netlist" "$odb" "$gds" "$cases/platform"
echo "check_withdrawn failed every bad input as expected"
