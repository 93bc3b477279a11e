#!/bin/bash
# Usage: tests/views/run_bad.sh [VIEWS_DIR]
# The views check must fail a copy of the views whose func SDC sources the
# sign-off helper and calls at_mean_arrival, whose LEF has no OBS, and which
# lacks the ss SPEF. The copy links the large views, and only func at tt and
# ss is read.
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo "$passed passed, 1 failed"
  exit 1
}
passed=0

views=${1:-${VIEWS_DIR:-build/flow/views}}
work=build/checks/views/bad
copy=$work/views
rm -rf "$work"
mkdir -p "$copy"
linked="dunlin_fxu.v dunlin_fxu_tt_025C_1v80.lib dunlin_fxu_tt_025C_1v80.spef dunlin_fxu_ss_100C_1v60.lib"
for name in $linked dunlin_fxu.lef dunlin_fxu_func.sdc; do
  [ -s "$views/$name" ] || fail "view $views/$name is missing"
done

# COPY
for name in $linked dunlin_fxu.gds; do
  [ -s "$views/$name" ] && ln -s "$(realpath "$views/$name")" "$copy/$name"
done
{
  echo "source /opt/signoff/sdc.tcl"
  cat "$views/dunlin_fxu_func.sdc"
  echo "set outside [at_mean_arrival rx_clk]"
} > "$copy/dunlin_fxu_func.sdc"
awk '/^ *OBS *$/ { skip = 1; next } skip && /^ *END *$/ { skip = 0; next } !skip' \
  "$views/dunlin_fxu.lef" > "$copy/dunlin_fxu.lef"
grep -q -E "^ *OBS *$" "$copy/dunlin_fxu.lef" && fail "the LEF copy still has OBS"
grep -q -E "^ *PIN VDD *$" "$copy/dunlin_fxu.lef" || fail "the LEF copy lost its pins"

# CHECK
VIEWS_CORNERS="tt ss" VIEWS_MODES=func VIEWS_WORK=$work/check tests/views/run.sh "$copy" > "$work/run.out" 2>&1
status=$?
sed 's/^/  /' "$work/run.out"
[ "$status" -ne 0 ] || fail "the views check passed the copy"

expect() {
  grep -q -E "$1" "$work/run.out" || fail "the views check did not fail $2"
  echo "PASS the views check fails $2"
  passed=$((passed + 1))
}
expect "^FAIL sdc func: .*/opt/signoff/sdc\.tcl" "the SDC that sources the sign-off helper"
expect "^FAIL lef obs met1: no OBS" "the LEF without OBS"
expect "^FAIL read ss func: .*dunlin_fxu_ss_100C_1v60\.spef is missing" "the missing ss SPEF"
grep -q -E "^PASS read tt func: " "$work/run.out" || fail "the views check did not read the rest of the copy at tt"
echo "PASS the views check reads the rest of the copy at tt"
passed=$((passed + 1))
echo "$passed passed, 0 failed"
