#!/usr/bin/env bash
# usage: tools/check_withdrawn.sh NETLIST ODB GDS PLATFORM_DIR
set -uo pipefail
withdrawn=RM_IHPSG13_2P_1024x32_c2_bm_bist
netlist="${1:?netlist}"
odb="${2:?database}"
gds="${3:?layout}"
platform="${4:?run-time platform}"
failures=0

fail() {
  echo "WITHDRAWN FAIL: $*"
  failures=$((failures + 1))
}

for file in "$netlist" "$odb" "$gds"; do
  test -s "$file" || fail "cannot read $file"
done
test -d "$platform/lef" || fail "no platform at $platform"
test "$failures" -eq 0 || exit 1

# netlist
grep -q "^module walrus_mdm" "$netlist" || fail "$netlist holds no module walrus_mdm"
if grep -q "\b$withdrawn\b" "$netlist"; then
  fail "$netlist names $withdrawn"
fi

# database
report=$(openroad -exit -no_init -no_splash -threads 1 <(cat <<TCL
read_db $odb
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock]} { incr macros }
  if {[[\$inst getMaster] getName] eq "$withdrawn"} { puts "INSTANCE [\$inst getName]" }
}
foreach lib [[ord::get_db] getLibs] {
  if {[\$lib findMaster $withdrawn] ne "NULL"} { puts "MASTER in [\$lib getName]" }
}
puts "MACROS \$macros"
TCL
) 2>&1)
echo "$report" | grep -q "^MACROS [1-9]" || fail "could not read the macros of $odb"
echo "$report" | grep -E "^(INSTANCE|MASTER)" | while read -r line; do echo "WITHDRAWN FAIL: $odb: $line"; done
echo "$report" | grep -qE "^(INSTANCE|MASTER)" && failures=$((failures + 1))

# layout
cells=$("$PYTHON_EXE" - "$gds" <<'PY'
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
print("\n".join(cell.name for cell in layout.each_cell()))
PY
) || fail "could not read $gds"
echo "$cells" | grep -qx walrus_mdm || fail "$gds holds no cell walrus_mdm"
echo "$cells" | grep -q "$withdrawn" && fail "$gds holds a cell of $withdrawn"

# run-time platform
found=$( (grep -rl "$withdrawn" "$platform" 2>/dev/null; find "$platform" -name "*$withdrawn*") | sort -u)
test -z "$found" || fail "the platform holds $withdrawn: $(echo $found)"

if [ "$failures" -ne 0 ]; then
  exit 1
fi
echo "WITHDRAWN PASS: no $withdrawn in $netlist, $odb, $gds or $platform"
