#!/bin/bash
# Usage: tests/sram_slew/run.sh [ODB]
# SLEW_ODB, SPEF_DIR, MACRO_DIR, CORNERS and SLEW_WORK override the defaults.
set -uo pipefail

limit=0.500
declare -A library=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)

odb=${1:-${SLEW_ODB:-build/flow/6_final.odb}}
spef_dir=${SPEF_DIR:-$(dirname "$odb")/views}
macro_dir=${MACRO_DIR:-$(dirname "$odb")/macros}
corners=${CORNERS:-ss tt ff}
work=${SLEW_WORK:-build/checks/sram_slew}
mkdir -p "$work"
results=$work/results.txt
: > "$results"
: > "$work/over.txt"

pass() { echo "PASS $1" >> "$results"; }
fail() { echo "FAIL $1" >> "$results"; }

# INPUTS
ready=1
[ -n "${PDK_ROOT:-}" ] || { fail "PDK_ROOT is not set"; ready=0; }
command -v openroad > /dev/null || { fail "openroad is not on PATH"; ready=0; }
[ -s "$odb" ] || { fail "database $odb is missing"; ready=0; }

# CORNERS
# Every SRAM has 20 or 22 address and mask pins, so a corner that measures
# fewer than 160 has lost pins and fails.
for corner in $corners; do
  table=$work/$corner.txt
  log=$work/$corner.log
  rm -f "$table"
  spef=${SPEF_OVERRIDE:-$spef_dir/dunlin_fxu_${library[$corner]:-unknown}.spef}
  if [ -z "${library[$corner]:-}" ]; then
    fail "corner $corner is not one of ss, tt or ff"
    continue
  elif [ ! -s "$spef" ]; then
    fail "SPEF $spef is missing"
    continue
  elif [ "$ready" -ne 1 ]; then
    fail "$corner not measured"
    continue
  fi
  SLEW_CORNER=$corner SLEW_ODB=$odb SLEW_SPEF=$spef SLEW_TABLE=$table MACRO_DIR=$macro_dir \
    SLEW_SDC=constraints/dunlin_fxu.sdc openroad -no_init -exit -threads 4 tests/sram_slew/slew_corner.tcl > "$log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || ! tail -n 1 "$table" 2> /dev/null | grep -qE "^end $corner [0-9]+$"; then
    fail "openroad $corner: exit $status without a complete table, see $log"
    continue
  fi
  worst=0
  worst_pin=-
  over=0
  while read -r kind name value extra; do
    if [ "$kind" = slew ] && [[ "$value" =~ ^[0-9]+\.[0-9]{3}$ ]] && [ -z "$extra" ]; then
      if awk -v value="$value" -v limit="$limit" 'BEGIN { exit !(value > limit) }'; then
        over=$((over + 1))
        echo "$corner $name $value" >> "$work/over.txt"
      fi
      if awk -v value="$value" -v worst="$worst" 'BEGIN { exit !(value > worst) }'; then
        worst=$value
        worst_pin=$name
      fi
    elif [ "$kind" = unannotated ] && [ -z "$value" ]; then
      fail "parasitics $corner: $name is not covered by the SPEF"
    elif [ "$kind" != end ]; then
      fail "unparsed line in $table: '$kind $name $value $extra'"
    fi
  done < "$table"
  count=$(tail -n 1 "$table" | awk '{print $3}')
  if [ "$count" -lt 160 ]; then
    fail "pins $corner: $count measured, at least 160 expected"
  elif [ "$over" -eq 0 ]; then
    pass "slew $corner $worst <= $limit ($count pins, worst $worst_pin)"
  else
    fail "slew $corner $worst > $limit ($over of $count pins over, worst $worst_pin)"
  fi
done

# RESULTS
[ -s "$results" ] || fail "no corner was checked"
passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
cat "$results"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
