#!/bin/bash
# Usage: tests/clock/run_bad.sh [ODB]
# The clock check must fail the dux_clk skew of a copy of the database in
# which the latest dux_clk register sits behind two clock delay cells. The
# copy reuses the layout's SPEF, so only tt is checked.
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo "1 failed"
  exit 1
}

odb=${1:-${CLOCK_ODB:-build/flow/6_final.odb}}
spef_dir=${SPEF_DIR:-$(dirname "$odb")/views}
macro_dir=${MACRO_DIR:-$(dirname "$odb")/macros}
spef=$spef_dir/dunlin_fxu_tt_025C_1v80.spef
work=build/checks/clock/bad
mkdir -p "$work"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -s "$odb" ] || fail "database $odb is missing"
[ -s "$spef" ] || fail "SPEF $spef is missing"

# COPY
rm -f "$work/6_final.odb"
CLOCK_CORNER=tt CLOCK_ODB=$odb CLOCK_SPEF=$spef MACRO_DIR=$macro_dir CLOCK_SDC=constraints/dunlin_fxu.sdc \
  BAD_ODB=$work/6_final.odb openroad -no_init -exit -threads 4 tests/clock/bad_skew.tcl > "$work/bad_skew.log" 2>&1
[ -s "$work/6_final.odb" ] || fail "no copy with delay cells, see $work/bad_skew.log"
grep "^bad_skew:" "$work/bad_skew.log"

# CHECK
# The tree group is judged as make signoff judges it, under a key that the
# pending list must not hold. The delay cells' own nets have no SPEF
# parasitics, so the parasitics item fails as well.
if grep -q -E "^clock_tree([[:space:]]|$)" signoff/pending 2> /dev/null; then
  fail "signoff/pending lists clock_tree, so a skew failure would count as open"
fi
CLOCK_GROUP=tree CORNERS=tt SPEF_DIR=$spef_dir MACRO_DIR=$macro_dir CLOCK_WORK=$work \
  tests/clock/run.sh "$work/6_final.odb" > "$work/run.out" 2>&1
status=$?
sed 's/^/  /' "$work/run.out"
[ "$status" -eq 1 ] || fail "the tree group of the clock check gave exit $status on the copy, not 1"
grep -qE "^FAIL skew dux_clk tt [0-9]+\.[0-9]{3} > 0\.600$" "$work/run.out" \
  || fail "the clock check did not fail the dux_clk skew of the copy"
echo "PASS the tree group fails the dux_clk skew of the copy"

# The copy was checked at tt only, so its results hold no ss insertion, and
# the insertion check must report that it could not judge (exit 2).
CLOCK_WORK=$work tests/clock/insertion.sh > "$work/insertion.out" 2>&1
status=$?
sed 's/^/  /' "$work/insertion.out"
[ "$status" -eq 2 ] || fail "the insertion check gave exit $status without ss figures, not 2"
echo "PASS the insertion check does not judge results without ss figures"
echo "2 passed, 0 failed"
