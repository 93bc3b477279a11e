#!/bin/bash
# Usage: tests/clock/insertion.sh (after tests/clock/run.sh)
# Exit 1 when a measured ss insertion of rx_clk, tx_clk or axi_clk is over
# the limit, and 2 when the results are missing or incomplete, so that a
# check that did not run is never taken for an open item.
set -uo pipefail

results=${CLOCK_WORK:-build/checks/clock}/results.txt
if [ ! -s "$results" ]; then
  echo "FAIL $results is missing"
  exit 2
fi

failed=0
for clock in rx_clk tx_clk axi_clk; do
  line=$(grep -E "^(PASS|FAIL) insertion $clock ss [0-9]+\.[0-9]{3} (<=|>) 3\.500$" "$results")
  if [ "$(printf '%s' "$line" | grep -c .)" -ne 1 ]; then
    echo "FAIL insertion $clock ss: no single measured line in $results"
    exit 2
  fi
  echo "$line"
  case $line in
    FAIL*) failed=$((failed + 1)) ;;
  esac
done
echo "$((3 - failed)) passed, $failed failed"
[ "$failed" -eq 0 ]
