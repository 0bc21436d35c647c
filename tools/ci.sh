#!/usr/bin/env bash
# steps of continuous integration; every step runs, and the summary line counts them
set -uo pipefail
cd "$(dirname "$0")/.."
build="${BUILD:-build}"
log="$build/ci"
mkdir -p "$log"

passed=0
failed=0
failures=()

# a check's own bad input must make it fail
not() {
  ! "$@"
}

step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "=== $name: $*"
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "--- $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name FAILED in $((SECONDS - start)) s; last lines of $log/$name.log:"
    tail -n 30 "$log/$name.log"
  fi
}

step schedule python3 tools/ldpc_schedule.py --check rtl/ldpc_schedule_rom.svh
step schedule_fault not python3 tools/ldpc_schedule.py --write-order tests/cases/schedule_bad_order.txt
step signoff_rtl signoff run signoff/walrus_mdm.toml --only lock,design,bench,mutants --out "$build/signoff/rtl"
step xcheck tools/xcheck.sh "$build/xcheck"
step xcheck_fault not tools/xcheck.sh "$build/xcheck_fault" -DXCHECK_NO_RESET
step flow_place make flow-ci BUILD="$build"
step signoff_early signoff run signoff/walrus_mdm.toml --early "$build/walrus_mdm/global_placed.odb"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
