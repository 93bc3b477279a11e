#!/bin/bash
# Usage: tests/views/run.sh [VIEWS_DIR]
# VIEWS_CORNERS, VIEWS_MODES, SRAM_LIB_DIR and VIEWS_WORK override the defaults.
set -uo pipefail

declare -A library=([ss]=ss_100C_1v60 [tt]=tt_025C_1v80 [ff]=ff_n40C_1v95)
declare -A mode_clocks=(
  [func]="axi_clk:25.600 dux_clk:16.276 rx_clk:12.800 tx_clk:12.800"
  [shift]="rx_clk:12.800 scan_clk:50.000 shift_axi:50.000 shift_dux:50.000 shift_rx:50.000 shift_tx:50.000 tx_clk:12.800"
  [capture]="rx_clk:12.800 scan_clk:50.000 tx_clk:12.800"
)
outline="4254.54 1213.12"
supplies="VDD:POWER VSS:GROUND"
sram_masters="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"

views=${1:-${VIEWS_DIR:-build/flow/views}}
corners=${VIEWS_CORNERS:-ss tt ff}
modes=${VIEWS_MODES:-func shift capture}
sram_lib_dir=${SRAM_LIB_DIR:-${PDK_ROOT:-}/sky130A/libs.ref/sky130_sram_macros/lib}
work=${VIEWS_WORK:-build/checks/views}
mkdir -p "$work"
results=$work/results.txt
ports=$work/ports.txt
: > "$results"
rm -f "$ports"

pass() { echo "PASS $1" | tee -a "$results"; }
fail() { echo "FAIL $1" | tee -a "$results"; }
listed() { sed 's/^supply //' | paste -s -d ',' | sed 's/,/, /g'; }

# Messages that stop a pass: every error and warning up to the end of the
# reads, or in the whole log when the reads did not end.
first_message() { sed '/^views: reads done$/q' "$1" | grep -m 1 -E "^(Error|Warning)"; }

echo "views $views"

# INPUTS
# A missing tool or file fails here, and every item that needs it fails
# again below with its own line.
ready=1
for tool in sta tclsh python3; do
  command -v "$tool" > /dev/null || { fail "$tool is not on PATH"; ready=0; }
done
[ -n "${PDK_ROOT:-}" ] || { fail "PDK_ROOT is not set"; ready=0; }
[ -d "$views" ] || { fail "views folder $views is missing"; ready=0; }

expected=("$views/dunlin_fxu.gds" "$views/dunlin_fxu.lef" "$views/dunlin_fxu.v")
for corner in $corners; do
  [ -n "${library[$corner]:-}" ] || { fail "corner $corner is not one of ss, tt or ff"; ready=0; continue; }
  expected+=("$views/dunlin_fxu_${library[$corner]}.lib" "$views/dunlin_fxu_${library[$corner]}.spef")
done
for mode in $modes; do
  [ -n "${mode_clocks[$mode]:-}" ] || { fail "mode $mode is not one of func, shift or capture"; ready=0; continue; }
  expected+=("$views/dunlin_fxu_$mode.sdc")
done
missing=0
for path in "${expected[@]}"; do
  [ -s "$path" ] || { fail "view $path is missing or empty"; missing=$((missing + 1)); }
done
[ "$missing" -eq 0 ] && pass "views present: ${#expected[@]} files"
if [ -s "$views/dunlin_fxu.gds" ]; then
  if grep -q -a -F dunlin_fxu "$views/dunlin_fxu.gds"; then
    pass "gds names the cell dunlin_fxu"
  else
    fail "gds $views/dunlin_fxu.gds has no cell dunlin_fxu"
  fi
fi

sram_libs=""
for master in $sram_masters; do
  path=$sram_lib_dir/${master}_TT_1p8V_25C.lib
  if [ -s "$path" ]; then
    sram_libs="$sram_libs $path"
  else
    fail "SRAM Liberty view $path is missing"
    ready=0
  fi
done

# SDC ON ITS OWN
# Each mode's SDC must name no file outside the views folder and call
# nothing but SDC commands, so that it reads without the project's SDC
# helpers.
for mode in $modes; do
  sdc=$views/dunlin_fxu_$mode.sdc
  words=$work/sdc_words_$mode.txt
  [ -s "$sdc" ] || { fail "sdc $mode: $sdc is missing"; continue; }
  tclsh tests/views/sdc_words.tcl "$sdc" "$views" > "$words" 2>&1
  count=$(sed -n 's/^end \([0-9][0-9]*\)$/\1/p' "$words")
  findings=$(grep -v -c -E "^end [0-9]+$" "$words")
  if [ -z "$count" ]; then
    fail "sdc $mode: the word check did not finish, see $words"
  elif [ "$findings" -gt 0 ]; then
    fail "sdc $mode: $findings lines outside SDC, first: $(grep -v -m 1 -E "^end [0-9]+$" "$words")"
  elif [ "$count" -eq 0 ]; then
    fail "sdc $mode: no SDC command"
  else
    pass "sdc $mode: $count SDC commands, no file outside the views, no other command"
  fi
done

# CORNERS AND MODES
# One fresh OpenSTA session for each, with the kit's libraries and the views
# alone.
for corner in $corners; do
  [ -n "${library[$corner]:-}" ] || continue
  cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__${library[$corner]}.lib
  for mode in $modes; do
    [ -n "${mode_clocks[$mode]:-}" ] || continue
    name="$corner $mode"
    table=$work/session_${corner}_$mode.txt
    log=$work/session_${corner}_$mode.log
    rm -f "$table"
    if [ "$ready" -eq 0 ]; then
      fail "read $name: not run, inputs missing"
      continue
    elif [ ! -s "$cells" ]; then
      fail "read $name: Liberty view $cells is missing"
      continue
    fi
    for path in "$views/dunlin_fxu.v" "$views/dunlin_fxu_${library[$corner]}.spef" "$views/dunlin_fxu_$mode.sdc"; do
      [ -s "$path" ] || { fail "read $name: $path is missing"; continue 2; }
    done

    start=$SECONDS
    VIEWS_DIR=$views VIEWS_CORNER=$corner VIEWS_MODE=$mode VIEWS_LIBRARY=${library[$corner]} \
      VIEWS_LIBERTY="$cells$sram_libs" VIEWS_TABLE=$table \
      sta -no_init -exit tests/views/read_views.tcl > "$log" 2>&1
    status=$?
    echo "session $name: sta exit $status after $((SECONDS - start)) s, see $log"

    # Read
    steps=$(grep -c -E "^read (liberty|netlist|spef|sdc)$" "$table" 2> /dev/null)
    message=$(first_message "$log")
    if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$table" 2> /dev/null)" != "end $corner $mode" ]; then
      fail "read $name: sta exit $status, $(grep -m 1 "^error" "$table" 2> /dev/null || echo "table not complete"), see $log"
      continue
    elif [ "$steps" -ne 4 ]; then
      fail "read $name: $steps of 4 reads recorded in $table"
    elif [ -n "$message" ]; then
      fail "read $name: $message"
    else
      pass "read $name: Liberty, netlist, SPEF and SDC with no error or warning"
    fi
    [ -s "$ports" ] || grep "^port " "$table" > "$ports"

    # Unparsed lines fail, so that a changed table never passes unread.
    clocks=()
    propagated=1
    unannotated=""
    setup=""
    hold=""
    while IFS= read -r line; do
      read -r kind first second third fourth extra <<< "$line"
      case "$kind" in
        read|port|end) ;;
        clock)
          clocks+=("$first:$second")
          [ "$third" = 1 ] || propagated=0
          ;;
        unannotated) unannotated="$first $second" ;;
        slack)
          [ "$first" = setup ] && setup=$second
          [ "$first" = hold ] && hold=$second
          ;;
        *) fail "read $name: unparsed line in $table: '$line'" ;;
      esac
    done < "$table"

    found=$(printf "%s\n" "${clocks[@]}" | sort | tr '\n' ' ' | sed 's/ $//')
    if [ "$found" != "${mode_clocks[$mode]}" ]; then
      fail "clocks $name: '$found', expected '${mode_clocks[$mode]}'"
    elif [ "$propagated" -ne 1 ]; then
      fail "clocks $name: $found, not every clock propagated"
    else
      pass "clocks $name: $found, propagated"
    fi

    read -r count first_name <<< "$unannotated"
    if [[ ! "$count" =~ ^[0-9]+$ ]]; then
      fail "parasitics $name: no annotation count"
    elif [ "$count" -gt 0 ]; then
      fail "parasitics $name: $count drivers without parasitics, $first_name among them"
    else
      pass "parasitics $name: every driven net annotated"
    fi

    number='^-?[0-9]+\.[0-9]{3}$'
    if [[ "$setup" =~ $number ]] && [[ "$hold" =~ $number ]]; then
      pass "timed $name: worst setup slack $setup ns, worst hold slack $hold ns"
    else
      fail "timed $name: worst setup slack '${setup:-missing}', hold '${hold:-missing}'"
    fi
  done
done

# LIBERTY VIEWS
# A fresh session reads the block's own Liberty view alone and finds the
# cell with every port of the netlist.
for corner in $corners; do
  [ -n "${library[$corner]:-}" ] || continue
  name=dunlin_fxu_${library[$corner]}
  lib=$views/$name.lib
  table=$work/lib_$corner.txt
  log=$work/lib_$corner.log
  rm -f "$table"
  [ -s "$lib" ] || { fail "lib $corner: $lib is missing"; continue; }
  command -v sta > /dev/null || { fail "lib $corner: sta is not on PATH"; continue; }
  VIEWS_LIB=$lib VIEWS_LIBRARY_NAME=$name VIEWS_TABLE=$table sta -no_init -exit tests/views/read_lib.tcl > "$log" 2>&1
  status=$?
  message=$(first_message "$log")
  if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$table" 2> /dev/null)" != "end $name" ]; then
    fail "lib $corner: sta exit $status without a complete table, see $log"
    continue
  elif [ -n "$message" ]; then
    fail "lib $corner: $message"
  elif ! grep -q "^cell dunlin_fxu$" "$table"; then
    fail "lib $corner: $(grep -m 1 "^missing" "$table" || echo "no cell dunlin_fxu")"
    continue
  else
    pass "lib $corner: library $name with cell dunlin_fxu"
  fi
  if [ ! -s "$ports" ]; then
    fail "lib $corner pins: no port list from a netlist session"
  else
    grep "^pin " "$table" | sed 's/^pin /port /' | sort > "$work/lib_pins_$corner.txt"
    sort "$ports" > "$work/ports_sorted.txt"
    lib_only=$(comm -13 "$work/ports_sorted.txt" "$work/lib_pins_$corner.txt" | awk '{ print $2 }' | paste -s -d ' ')
    netlist_only=$(comm -23 "$work/ports_sorted.txt" "$work/lib_pins_$corner.txt" | awk '{ print $2 }' | paste -s -d ' ')
    if [ -z "$lib_only$netlist_only" ]; then
      pass "lib $corner pins: $(wc -l < "$ports") ports with the netlist's directions"
    else
      fail "lib $corner pins: in the Liberty view only: ${lib_only:-none}; in the netlist only: ${netlist_only:-none}"
    fi
  fi
  wanted=$(for supply in $supplies; do use=${supply#*:}; echo "supply ${supply%%:*} ${use,,}"; done | sort)
  found=$(grep "^supply " "$table" | sort)
  if [ "$found" = "$wanted" ]; then
    pass "lib $corner supplies: $(echo "$found" | listed) as pg_pins"
  else
    fail "lib $corner supplies: pg_pins '$(echo "$found" | listed)', expected '$(echo "$wanted" | listed)'"
  fi
  arcs=$(sed -n 's/^arcs \([0-9][0-9]*\)$/\1/p' "$table")
  if [[ "$arcs" =~ ^[0-9]+$ ]] && [ "$arcs" -gt 0 ]; then
    pass "lib $corner arcs: $arcs timing arc sets"
  else
    fail "lib $corner arcs: '${arcs:-none}'"
  fi
done

# ABSTRACT
lef=$views/dunlin_fxu.lef
if [ ! -s "$lef" ]; then
  fail "lef: $lef is missing"
elif [ ! -s "$ports" ]; then
  fail "lef: no port list from a netlist session"
else
  supply_options=()
  for supply in $supplies; do
    supply_options+=(--supply "$supply")
  done
  # shellcheck disable=SC2086
  python3 tests/views/abstract_lef.py "$lef" --ports "$ports" --outline $outline "${supply_options[@]}" \
    --supply-layer met4 --obstruct met1 met2 met3 met4 met5 > "$work/lef.txt" 2>&1
  status=$?
  cat "$work/lef.txt"
  grep -E "^(PASS|FAIL) " "$work/lef.txt" >> "$results"
  lines=$(grep -c -E "^(PASS|FAIL) " "$work/lef.txt")
  if [ "$status" -ne 0 ] && ! grep -q "^FAIL " "$work/lef.txt"; then
    fail "lef: the check stopped (exit $status), see $work/lef.txt"
  elif [ "$lines" -eq 0 ]; then
    fail "lef: the check printed no result"
  fi
fi

# RESULTS
[ -s "$results" ] || fail "nothing was checked"
passed=$(grep -c "^PASS " "$results")
failed=$(grep -c "^FAIL " "$results")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
