#!/bin/bash
# Usage: tests/clock/insertion.sh (after tests/clock/run.sh)
# Exit 0 when the measured ss insertion of rx_clk, tx_clk and axi_clk is
# within the limit, 1 when a figure is over the limit but no worse than the
# one that the clock_insertion row of signoff/pending gives for its clock,
# 3 when a figure is over the limit and worse than that row's figure or the
# row gives none, and 2 when the results are missing or incomplete. Only
# exit 1 can count as open.
set -uo pipefail

results=${CLOCK_WORK:-build/checks/clock}/results.txt
pending=${PENDING_FILE:-signoff/pending}
limit=3.500

if [ ! -s "$results" ]; then
  echo "FAIL $results is missing"
  exit 2
fi

# LISTED FIGURES
# The row names each clock's figure as "5.630 ns (rx_clk)" or "5.008 (tx_clk)".
row=$(grep -E "^clock_insertion([[:space:]]|$)" "$pending" 2> /dev/null)
declare -A listed=()
for clock in rx_clk tx_clk axi_clk; do
  figure=$(printf '%s\n' "$row" | grep -o -E "[0-9]+\.[0-9]{3}( ns)? \($clock\)" | head -n 1 | grep -o -E "^[0-9]+\.[0-9]{3}")
  [ -n "$figure" ] && listed[$clock]=$figure
done

over=0
worse=0
for clock in rx_clk tx_clk axi_clk; do
  line=$(grep -E "^(PASS|FAIL) insertion $clock ss [0-9]+\.[0-9]{3} (<=|>) 3\.500$" "$results")
  if [ "$(printf '%s' "$line" | grep -c .)" -ne 1 ]; then
    echo "FAIL insertion $clock ss: no single measured line in $results"
    exit 2
  fi
  read -r _ _ _ _ figure _ <<< "$line"
  if awk -v value="$figure" -v limit="$limit" 'BEGIN { exit !(value <= limit) }'; then
    echo "PASS insertion $clock ss $figure <= $limit"
  elif [ -z "$row" ]; then
    echo "FAIL insertion $clock ss $figure > $limit"
    over=$((over + 1))
  elif [ -z "${listed[$clock]:-}" ]; then
    echo "FAIL insertion $clock ss $figure > $limit, and the clock_insertion row of $pending gives no figure for $clock"
    worse=$((worse + 1))
  elif awk -v value="$figure" -v listed="${listed[$clock]}" 'BEGIN { exit !(value <= listed) }'; then
    echo "FAIL insertion $clock ss $figure > $limit, within the listed ${listed[$clock]}"
    over=$((over + 1))
  else
    echo "FAIL insertion $clock ss $figure > $limit, worse than the listed ${listed[$clock]}"
    worse=$((worse + 1))
  fi
done

echo "$((3 - over - worse)) passed, $((over + worse)) failed, $worse worse than listed"
if [ "$worse" -gt 0 ]; then
  exit 3
fi
[ "$over" -eq 0 ]
