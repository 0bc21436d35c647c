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

# the flow runs beside the RTL checks, on eight of the machine's cores
echo "=== flow_place (background): make flow-ci FLOW_THREADS=8"
flow_start=$SECONDS
make flow-ci BUILD="$build" FLOW_THREADS=8 >"$log/flow_place.log" 2>&1 &
flow_pid=$!

step schedule python3 tools/ldpc_schedule.py --check rtl/ldpc_schedule_rom.svh
step schedule_fault not python3 tools/ldpc_schedule.py --write-order tests/cases/schedule_bad_order.txt
step signoff_rtl signoff run signoff/walrus_mdm.toml --only lock,design,bench,coverage,mutants -j 6 --out "$build/signoff/rtl"
step xcheck tools/xcheck.sh "$build/xcheck"
step xcheck_fault not tools/xcheck.sh "$build/xcheck_fault" -DXCHECK_NO_RESET
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "--- flow_place passed in $((SECONDS - flow_start)) s"
else
  failed=$((failed + 1))
  failures+=("flow_place")
  echo "--- flow_place FAILED in $((SECONDS - flow_start)) s; last lines of $log/flow_place.log:"
  tail -n 30 "$log/flow_place.log"
fi
step signoff_early signoff run signoff/walrus_mdm.toml -j 8 --early "$build/walrus_mdm/global_placed.odb"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
