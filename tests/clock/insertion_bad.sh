#!/bin/bash
# Usage: tests/clock/insertion_bad.sh
# The insertion check must fail, not leave open, the ss figures of REL9
# (tests/cases/clock_insertion_rel9.txt), whose rx_clk and tx_clk are worse
# than the clock_insertion row of signoff/pending. It must leave open
# figures equal to the row's, and fail a clock that the row gives no figure.
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/clock/insertion_bad
mkdir -p "$work"
passed=0
failed=0
check() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# REL9'S FIGURES
mkdir -p "$work/rel9"
cp tests/cases/clock_insertion_rel9.txt "$work/rel9/results.txt"
CLOCK_WORK=$work/rel9 tests/clock/insertion.sh > "$work/rel9.out" 2>&1
status=$?
sed 's/^/  /' "$work/rel9.out"
[ "$status" -eq 3 ]
check $? "REL9's figures give exit 3 (got $status)"
for clock in rx_clk tx_clk; do
  grep -q -E "^FAIL insertion $clock ss [0-9.]+ > 3\.500, worse than the listed [0-9.]+$" "$work/rel9.out"
  check $? "$clock is failed as worse than listed"
done

# THE ROW'S OWN FIGURES
row=$(grep -E "^clock_insertion([[:space:]]|$)" signoff/pending)
mkdir -p "$work/listed"
: > "$work/listed/results.txt"
for clock in rx_clk tx_clk axi_clk; do
  figure=$(printf '%s\n' "$row" | grep -o -E "[0-9]+\.[0-9]{3}( ns)? \($clock\)" | head -n 1 | grep -o -E "^[0-9]+\.[0-9]{3}")
  if [ -z "$figure" ]; then
    check 1 "the clock_insertion row gives a figure for $clock"
    figure=9.999
  fi
  echo "FAIL insertion $clock ss $figure > 3.500" >> "$work/listed/results.txt"
done
CLOCK_WORK=$work/listed tests/clock/insertion.sh > "$work/listed.out" 2>&1
status=$?
sed 's/^/  /' "$work/listed.out"
[ "$status" -eq 1 ]
check $? "the row's own figures give exit 1, open (got $status)"

# A ROW WITHOUT A FIGURE
printf 'clock_insertion                      insertion delay at ss 5.630 ns (rx_clk) and 5.008 (tx_clk) against 3.5 ns\n' \
  > "$work/pending_no_axi"
PENDING_FILE=$work/pending_no_axi CLOCK_WORK=$work/listed tests/clock/insertion.sh > "$work/no_axi.out" 2>&1
status=$?
sed 's/^/  /' "$work/no_axi.out"
[ "$status" -eq 3 ] && grep -q -E "^FAIL insertion axi_clk .* gives no figure for axi_clk$" "$work/no_axi.out"
check $? "a clock missing from the row gives exit 3 (got $status)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
