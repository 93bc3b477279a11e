#!/bin/sh
set -u
[ -n "${1:-}" ] || { echo "usage: mutants.sh BUILD_DIR"; exit 2; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
survivors=0

# mutant NAME FILE SED_EXPRESSION TEST...
mutant() {
  name=$1
  file=$2
  expression=$3
  shift 3
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/tests/unit"
  cp -r "$root/rtl" "$copy/rtl"
  cp -r "$root/tests/unit/rx" "$copy/tests/unit/rx"
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
    echo "NOT APPLIED: $name"
    survivors=1
  elif "$copy/tests/unit/rx/run.sh" "$copy/build" "$@" > "$copy/run.log" 2>&1; then
    echo "SURVIVED: $name"
    survivors=1
  else
    echo "caught: $name ($(grep -m1 -E 'FAIL' "$copy/run.log"))"
  fi
}

mutant residue fxu_rx_fcs.sv "s/32'hDEBB20E3/32'hDEBB20E2/" mix
mutant symbol_borrow fxu_cplane_rewriter.sv "s/symbol + 6'd14 - advance/symbol + 6'd13 - advance/" mix
mutant no_priority fxu_match_table.sv "s/winner = hit_q & ~lower_hit;/winner = hit_q;/" mix
mutant cut_lane fxu_rx_parser.sv "s/a_end_lane - 4'd4 : a_end_lane/a_end_lane - 4'd8 : a_end_lane/" mix
mutant short_gap fxu_rx_parser.sv "s/deletable\[2\] = column_outside\[2\] \&\& !end_columns\[1\];/deletable[2] = column_outside[2];/" delete
mutant early_publish fxu_ext_writer.sv "s/hold_last = (state_next == ACTIVE/hold_last = 1'b0 \&\& (state_next == ACTIVE/" mix
mutant local_marked fxu_fwd_writer.sv "s/start \&\& forward \&\& start_column/start \&\& start_column/" mix
mutant no_hold fxu_rx_parser.sv "s/stage_start = record_4.b_start/stage_start = record_3.b_start/" mix
mutant flush_keeps_pointer fxu_fwd_writer.sv "/end else if (flush) begin/,/end else begin/ s/      wptr <= '0;/      wptr <= wptr;/" flush

exit $survivors
