#!/bin/bash
# Usage: tests/workload/run_bad.sh
set -uo pipefail

work=build/checks/workload/bad
cases=tests/cases
mkdir -p "$work"
passed=0
failed=0

# A case passes when the check exits non-zero, prints the expected FAIL line
# and fails exactly the expected number of items, so that an unrelated
# failure cannot stand in for the right one.
expect() {
  local name=$1 failures=$2 pattern=$3 output=$work/$1.out status
  shift 3
  FIGURES=$work/$name.figures.txt "$@" > "$output" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL $name: the check passed, see $output"
    failed=$((failed + 1))
  elif ! grep -q -E "$pattern" "$output"; then
    echo "FAIL $name: no line matches '$pattern', see $output"
    failed=$((failed + 1))
  elif ! grep -q -x -E "[0-9]+ passed, $failures failed" "$output"; then
    echo "FAIL $name: '$(tail -n 1 "$output")' where $failures failures were expected, see $output"
    failed=$((failed + 1))
  else
    echo "PASS $name: $(grep -m 1 -E "$pattern" "$output")"
    passed=$((passed + 1))
  fi
}

# DOCTORED LOGS
expect latency_18 1 "^FAIL latency workload 18 > 17 " \
  tests/workload/run.sh "$cases/workload_latency_18.log"
expect ppm_plus_latency_18 1 "^FAIL latency ppm_plus 18 > 17 " \
  tests/workload/run.sh "$cases/workload_ppm_plus_latency_18.log"
expect no_extract_cycles 1 "^FAIL extract workload: no FIGURE extract_cycles line$" \
  tests/workload/run.sh "$cases/workload_no_extract_cycles.log"
expect forward_unparsed 1 "^FAIL forward workload: unparsed value '5,143'" \
  tests/workload/run.sh "$cases/workload_forward_unparsed.log"

# The log stops after the figures, so the summary line is missing as well.
expect unfinished 2 "^FAIL bench workload: no BENCH line, the run did not finish" \
  tests/workload/run.sh "$cases/workload_unfinished.log"

# MISSING LOG
expect missing_log 1 "^FAIL log: .*/absent\.log is missing or empty$" \
  tests/workload/run.sh "$work/absent.log"

# BUILD FAILURE
# The broken top level builds in its own folder, so the logs of a good run stay.
expect broken_rtl 4 "^FAIL build: %Error: $cases/workload_broken_rtl\.sv:" \
  env BUILD_DIR="$PWD/$work/tb" DESIGN_FILES="$cases/workload_broken_rtl.sv" tests/workload/run.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
