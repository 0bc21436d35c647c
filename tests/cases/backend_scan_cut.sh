#!/usr/bin/env bash
# usage: tests/cases/backend_scan_cut.sh BUILD_DIR
# Two copies of the routed netlist, each with one scan connection cut, must fail the scan shift
# check: one with a scan data pin tied low, found by the chain trace, and one with a scan enable
# pin tied low, which the trace cannot see and only the simulation finds.
set -euo pipefail
build=$(realpath "${1:?build folder}")
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist="$build/walrus_mdm/routed.v"
cases="$build/cases/scan_cut"
test -s "$netlist"
mkdir -p "$cases"

cut() {
  awk -v pin="$1" '
    /^ *sg13g2_sdf/ { flops++ }
    flops == 100 && !done && index($0, "." pin "(") {
      sub("\\." pin "\\([^)]*\\)", "." pin "(1'"'"'b0)")
      done = 1
    }
    { print }
    END { if (!done) exit 1 }' "$netlist"
}

cut SCD >"$cases/data_cut.v"
cut SCE >"$cases/enable_cut.v"

if "$root/tools/scan_shift.sh" "$cases/data_cut.v" "$cases/data_cut" >"$cases/data_cut.log" 2>&1; then
  echo "scan shift passed a netlist with a scan data pin cut"
  exit 1
fi
grep -q "CHAINS FAIL: chain [0-9]* breaks after" "$cases/data_cut.log"

if "$root/tools/scan_shift.sh" "$cases/enable_cut.v" "$cases/enable_cut" >"$cases/enable_cut.log" 2>&1; then
  echo "scan shift passed a netlist with a scan enable pin cut"
  exit 1
fi
grep -q "^SCAN FAIL: 1 chains" "$cases/enable_cut.log"
echo "scan shift failed both cut netlists as expected"
