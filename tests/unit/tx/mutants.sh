#!/bin/sh
set -u
[ -n "${1:-}" ] || { echo "usage: mutants.sh BUILD_DIR"; exit 2; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
survivors=0

# mutant NAME FILE SED_EXPRESSION
mutant() {
  name=$1
  file=$2
  expression=$3
  copy="$build/$name"
  rm -rf "$copy"
  mkdir -p "$copy/tests/unit"
  cp -r "$root/rtl" "$copy/rtl"
  cp -r "$root/tests/unit/tx" "$copy/tests/unit/tx"
  sed -i "$expression" "$copy/rtl/$file"
  if cmp -s "$root/rtl/$file" "$copy/rtl/$file"; then
    echo "NOT APPLIED: $name"
    survivors=1
  elif "$copy/tests/unit/tx/run.sh" "$copy/build" > "$copy/run.log" 2>&1; then
    echo "SURVIVED: $name"
    survivors=1
  else
    echo "caught: $name ($(grep -m1 -E 'ERROR|FAIL' "$copy/build/run.log" | sed 's/^ *//' | cut -c1-80))"
  fi
}

mutant stomp_polarity fxu_tx_framer.sv "s/sealed_fcs_stomp ? fcs_value : ~fcs_value/sealed_fcs_stomp ? ~fcs_value : fcs_value/"
mutant no_lookahead fxu_tx_framer.sv "s/assign straddle = next_closes \&\&/assign straddle = 1'b0 \&\&/"
mutant no_remainder fxu_tx_framer.sv "s/crc_state >> {aligned_length_low, 3'b000} : 32'd0/32'd0 : 32'd0/"
mutant late_data_column fxu_tx_framer.sv "s/carry_started \&\& (carry_col == 2'd3)/carry_started \&\& (carry_col == 2'd2)/"
mutant short_one_word fxu_tx_framer.sv "s/start_lane < 4'd12)/start_lane < 4'd11)/"
mutant short_two_words fxu_tx_framer.sv "s/+ 5'd5 <= {1'b0, start_lane}/+ 5'd4 <= {1'b0, start_lane}/"
mutant no_abort_word fxu_tx_framer.sv "s/sealed_terminate <= sealed_open_out;/sealed_terminate <= 1'b0;/"
mutant keep_marked_words fxu_tx_framer.sv "0,/end else if (frame_abort) begin/s//end else if (1'b0) begin/"
mutant keep_aligned_words fxu_tx_framer.sv "/ALIGNED WORD/,/CRC\$/ s/end else if (frame_abort) begin/end else if (1'b0) begin/"
mutant fold_lane fxu_tx_framer.sv "s/4'(5'd16 - data_length)/4'(5'd15 - data_length)/"
mutant no_preset fxu_tx_framer.sv "s/(transport_data_begins || aligned_restart) ?/aligned_restart ?/"
mutant latency_short fxu_fwd_reader.sv "s/PIPELINE_LATENCY = 9'd13/PIPELINE_LATENCY = 9'd11/"
mutant split_frame fxu_fwd_reader.sv "s/has_word \&\& (threshold_reached || (in_frame \&\& !split_here))/has_word \&\& threshold_reached/"
mutant fragment_stays_open fxu_fwd_reader.sv "s/assign open_after_word = map_start ? !fragment_end/assign open_after_word = map_start ? 1'b1/"
mutant no_idle_event fxu_fwd_reader.sv "s/event_idle_insert <= !fwd_flush_tx \&\& !advance \&\& (!in_frame || split_here)/event_idle_insert <= 1'b0/"
mutant no_split fxu_fwd_reader.sv "s/assign split_here = read_valid/assign split_here = 1'b0 \&\& read_valid/"
mutant split_not_counted fxu_fwd_reader.sv "s/(!in_frame || split_here)/!in_frame/"
mutant split_start_twice fxu_fwd_reader.sv "s/word_start <= map_start \&\& !split_pause;/word_start <= map_start;/"
mutant split_open_in fxu_fwd_reader.sv "s/word_open_in <= frame_open \&\& !split_second;/word_open_in <= frame_open;/"
mutant split_data_not_held fxu_tx_framer.sv "s/if (!word_repeat) begin/if (1'b1) begin/"

exit $survivors
