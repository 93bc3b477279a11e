#!/bin/sh
# Runs each continuous-integration step and reports every one, so that one failure does not hide the rest.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
step() {
  name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
  fi
}

step function make function
step workload tests/workload/run.sh
step workload-fails tests/workload/run_bad.sh
step clock-insertion-fails tests/clock/insertion_bad.sh
step place make place
step early make early
step mode-timing make mode-timing
step check-floorplan make check-floorplan
step check-floorplan-fails make check-floorplan-fails

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
