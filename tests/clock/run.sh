#!/bin/bash
# Usage: tests/clock/run.sh [ODB]
# CLOCK_ODB, SPEF_DIR, MACRO_DIR, CORNERS and CLOCK_WORK override the defaults.
# CLOCK_GROUP=tree leaves the measured ss insertion of rx_clk, tx_clk and
# axi_clk out of the exit status; tests/clock/insertion.sh judges those.
set -uo pipefail

skew_limit=0.600
insertion_limit=3.500
clocks="rx_clk tx_clk axi_clk dux_clk"
declare -A library=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)

odb=${1:-${CLOCK_ODB:-build/flow/6_final.odb}}
spef_dir=${SPEF_DIR:-$(dirname "$odb")/views}
macro_dir=${MACRO_DIR:-$(dirname "$odb")/macros}
corners=${CORNERS:-ss tt ff}
work=${CLOCK_WORK:-build/checks/clock}
mkdir -p "$work"
report=$work/clock_report.rpt
results=$work/results.txt
extremes=$work/extremes.txt
: > "$results"
: > "$extremes"

pass() { echo "PASS $1" >> "$results"; }
fail() { echo "FAIL $1" >> "$results"; }
within() { awk -v value="$1" -v limit="$2" 'BEGIN { exit !(value <= limit) }'; }

# INPUTS
# A missing input leaves every item of the affected corners unmeasured,
# so each of them fails below.
ready=1
[ -n "${PDK_ROOT:-}" ] || { fail "PDK_ROOT is not set"; ready=0; }
command -v openroad > /dev/null || { fail "openroad is not on PATH"; ready=0; }
[ -s "$odb" ] || { fail "database $odb is missing"; ready=0; }
for master in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  [ -s "$macro_dir/${master}_TT_1p8V_25C.lib" ] || { fail "Liberty view $macro_dir/${master}_TT_1p8V_25C.lib is missing"; ready=0; }
done

# CORNERS
number='^[0-9]+\.[0-9]{3}$'
{
  echo "database $odb"
  echo "late arrival of the rising edge at the clock pins, from the clock port, in ns"
  echo
  echo "corner clock   sinks       count     min    mean     max    skew"
} > "$report"
for corner in $corners; do
  table=$work/$corner.txt
  log=$work/$corner.log
  rm -f "$table"
  spef=$spef_dir/dunlin_fxu_${library[$corner]:-unknown}.spef
  cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${library[$corner]:-unknown}.lib
  measured=0
  if [ -z "${library[$corner]:-}" ]; then
    fail "corner $corner is not one of ss, tt or ff"
  elif [ ! -s "$spef" ]; then
    fail "SPEF $spef is missing"
  elif [ -n "${PDK_ROOT:-}" ] && [ ! -s "$cells" ]; then
    fail "Liberty view $cells is missing"
  elif [ "$ready" -eq 1 ]; then
    start=$SECONDS
    CLOCK_CORNER=$corner CLOCK_ODB=$odb CLOCK_SPEF=$spef CLOCK_TABLE=$table MACRO_DIR=$macro_dir \
      CLOCK_SDC=constraints/dunlin_fxu.sdc \
      openroad -no_init -exit -threads 4 tests/clock/clock_corner.tcl > "$log" 2>&1
    status=$?
    echo "corner $corner: openroad exit $status after $((SECONDS - start)) s, see $log"
    if [ "$status" -eq 0 ] && [ "$(tail -n 1 "$table" 2> /dev/null)" = "end $corner" ]; then
      measured=1
    else
      fail "openroad $corner: exit $status without a complete table, see $log"
    fi
  fi

  # Every line of the table must parse. Skew is judged on the tree sinks
  # only, because the capture controllers' registers sit on the port net
  # ahead of the tree. Insertion is judged on every sink.
  unset skew tree_latest controller_latest
  declare -A skew=() tree_latest=() controller_latest=()
  if [ "$measured" -eq 1 ]; then
    while IFS= read -r line; do
      read -r kind clock group count minimum mean maximum spread earliest latest extra <<< "$line"
      if [ "$kind" = sinks ] && [[ " $clocks " == *" $clock "* ]] && [[ "$group" =~ ^(tree|controller)$ ]] \
         && [[ "$count" =~ ^[1-9][0-9]*$ ]] && [[ "$minimum" =~ $number ]] && [[ "$mean" =~ $number ]] \
         && [[ "$maximum" =~ $number ]] && [[ "$spread" =~ $number ]] && [ -n "$latest" ] && [ -z "$extra" ]; then
        printf "%-6s %-7s %-10s %6d %7s %7s %7s %7s\n" "$corner" "$clock" "$group" "$count" \
          "$minimum" "$mean" "$maximum" "$spread" >> "$report"
        if [ "$group" = tree ]; then
          skew[$clock]=$spread
          tree_latest[$clock]=$maximum
          echo "$corner $clock earliest $minimum at $earliest, latest $maximum at $latest" >> "$extremes"
        else
          controller_latest[$clock]=$maximum
        fi
      elif [ "$kind" = unclocked ] && [[ " $clocks " == *" $clock "* ]] && [[ "$group" =~ ^[0-9]+$ ]] \
           && [ -n "$count" ] && [ -z "$minimum" ]; then
        [ "$group" -eq 0 ] || fail "arrival $clock $corner: $group clock pins without an arrival, $count among them"
      elif [ "$kind" = unannotated ] && [[ "$clock" =~ ^[0-9]+$ ]] && [ -n "$group" ] && [ -z "$count" ]; then
        [ "$clock" -eq 0 ] || fail "parasitics $corner: $clock clock net pins not covered by the SPEF, $group among them"
      elif [ "$line" != "end $corner" ]; then
        fail "unparsed line in $table: '$line'"
      fi
    done < "$table"
  fi

  for clock in $clocks; do
    if [ -z "${skew[$clock]:-}" ]; then
      fail "skew $clock $corner: no tree sinks measured"
      fail "insertion $clock $corner: no tree sinks measured"
      continue
    fi
    if within "${skew[$clock]}" "$skew_limit"; then
      pass "skew $clock $corner ${skew[$clock]} <= $skew_limit"
    else
      fail "skew $clock $corner ${skew[$clock]} > $skew_limit"
    fi
    insertion=${tree_latest[$clock]}
    if [ -n "${controller_latest[$clock]:-}" ] && ! within "${controller_latest[$clock]}" "$insertion"; then
      insertion=${controller_latest[$clock]}
    fi
    if within "$insertion" "$insertion_limit"; then
      pass "insertion $clock $corner $insertion <= $insertion_limit"
    else
      fail "insertion $clock $corner $insertion > $insertion_limit"
    fi
  done
done

# RESULTS
# Only a measured figure can leave the tree group. A corner that did not run
# fails its insertion items here, under the tree group.
[ -s "$results" ] || fail "no corner was checked"
insertion_item='^(PASS|FAIL) insertion (rx_clk|tx_clk|axi_clk) ss [0-9]+\.[0-9]{3} (<=|>) 3\.500$'
passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
tree_failed=$(grep "^FAIL " "$results" | grep -c -v -E "$insertion_item")
{
  echo
  cat "$extremes"
  echo
  cat "$results"
  echo "$passed passed, $failed failed"
} >> "$report"
cat "$report"
case ${CLOCK_GROUP:-all} in
  all) [ "$failed" -eq 0 ] ;;
  tree)
    echo "tree group (every item but the measured ss insertion of rx_clk, tx_clk and axi_clk): $tree_failed failed"
    [ "$tree_failed" -eq 0 ] ;;
  *) echo "FAIL CLOCK_GROUP=${CLOCK_GROUP} is not all or tree"; exit 2 ;;
esac
