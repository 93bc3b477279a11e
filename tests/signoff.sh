#!/bin/bash
# Usage: tests/signoff.sh (from make signoff, once the views are built)
set -uo pipefail
cd "$(dirname "$0")/.."

out=${SIGNOFF_OUT:-build/signoff}
logs=build/checks/signoff
mkdir -p "$logs"
passed=0
open=0
failed=0

# An own check that fails with exit 1 counts as open only while
# signoff/pending lists its key (a row whose key has no colon). Any other
# exit means the check could not judge, which always fails.
listed() {
  [ -f signoff/pending ] && grep -q -E "^$1([[:space:]]|$)" signoff/pending
}

step() {
  local key=$1
  shift
  echo "=== $key"
  "$@" > "$logs/$key.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $key"
  elif [ "$status" -eq 1 ] && listed "$key"; then
    open=$((open + 1))
    echo "OPEN $key (listed in signoff/pending)"
  else
    failed=$((failed + 1))
    echo "FAIL $key (exit $status)"
  fi
  grep -E "^(FAIL|[0-9]+ passed|tree group)" "$logs/$key.log" | head -20
}

# OWN CHECKS
step floorplan make check-floorplan
step scan_shift tests/scan/run.sh
step capture_pulses tests/capture/run.sh
step reset_unknowns tests/xcheck/run.sh
step clock_tree env CLOCK_GROUP=tree tests/clock/run.sh
step clock_insertion tests/clock/insertion.sh
step clock_insertion_fails tests/clock/insertion_bad.sh
step clock_tree_fails tests/clock/run_bad.sh
step workload tests/workload/run.sh
step workload_fails tests/workload/run_bad.sh
step sram_slew tests/sram_slew/run.sh
step sram_slew_fails tests/sram_slew/run_bad.sh
step views tests/views/run.sh
step views_fails tests/views/run_bad.sh

# SIGN-OFF COMMAND
# OPEN (exit 0) when every failed item is on the pending list.
echo "=== signoff"
# shellcheck disable=SC2086
signoff run signoff/dunlin_fxu.toml -j "${SIGNOFF_CORES:-8}" ${SIGNOFF_ARGS:-} --out "$out/dunlin_fxu" > "$logs/signoff.log" 2>&1
status=$?
verdict=$(tail -n 1 "$logs/signoff.log")
echo "$verdict"
case "$verdict" in
  "SIGNOFF PASS"*) passed=$((passed + 1)) ;;
  "SIGNOFF OPEN"*) open=$((open + 1)) ;;
  *) failed=$((failed + 1)); echo "FAIL signoff (exit $status), see $logs/signoff.log" ;;
esac

echo "$passed passed, $open open, $failed failed"
[ "$failed" -eq 0 ]
