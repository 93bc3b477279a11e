#!/bin/bash
# Seeded faults: every one must make its unit bench fail. Run from the repository root.
set -u
M=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
C=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VFLAGS="--binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY"
D=${BUILD:-build/infra}/mutants
mkdir -p "$D"
survivors=0
run() {
  if [ -z "$2" ] || echo "$2" | grep -q "^PASS"; then
    echo "SURVIVED: $1"
    survivors=1
  else
    echo "caught: $1 ($(echo "$2" | grep -m1 -E 'FAIL|ERROR'))"
  fi
}

sed 's/always_ff @(posedge rd_clock) begin/always_ff @(negedge rd_clock) begin/' rtl/fxu_sram_ext.sv > $D/sram_ext.sv
verilator $VFLAGS --top-module tb_sram -Mdir $D/o1 tests/unit/infra/tb_sram.sv rtl/fxu_sram_fwd.sv $D/sram_ext.sv $M/sky130_sram_2kbyte_1rw1r_32x512_8.v $M/sky130_sram_1kbyte_1rw1r_32x256_8.v >/dev/null 2>&1
run "sram capture on the falling edge" "$($D/o1/Vtb_sram | grep -E '^(PASS|FAIL|ERROR)')"

sed "s/pulses_left <= 2'd2;/pulses_left <= 2'd3;/" rtl/fxu_occ.sv > $D/occ.sv
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $D/occ.vvp tests/unit/infra/tb_occ.sv $D/occ.sv rtl/fxu_sync.sv rtl/fxu_clock_gate.sv rtl/fxu_clock_mux.sv $C/primitives.v $C/sky130_fd_sc_hd.v 2>/dev/null
run "occ three pulses" "$(vvp -n $D/occ.vvp | grep -E '^(PASS|FAIL|ERROR)')"

sed "s/assign pulse_enable = pulses_left != 2'd0;/assign pulse_enable = pulses_left != 2'd0 || scan_en_last \&\& !scan_en_sync;/" rtl/fxu_occ.sv > $D/occ2.sv
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $D/occ2.vvp tests/unit/infra/tb_occ.sv $D/occ2.sv rtl/fxu_sync.sv rtl/fxu_clock_gate.sv rtl/fxu_clock_mux.sv $C/primitives.v $C/sky130_fd_sc_hd.v 2>/dev/null
run "occ enable one cycle early" "$(vvp -n $D/occ2.vvp | grep -E '^(PASS|FAIL|ERROR)')"

sed "s/if (a_settle\[1\] \&\& !a_seen_echo) begin/if (!a_seen_echo) begin/" rtl/fxu_fifo_reset.sv > $D/fifo_reset1.sv
iverilog -g2012 -o $D/fr1.vvp tests/unit/infra/tb_fifo_reset.sv $D/fifo_reset1.sv rtl/fxu_reset_sync.sv rtl/fxu_sync.sv
run "fifo_reset acknowledge taken before the synchronizer settles" "$(vvp -n $D/fr1.vvp +runs=300 | grep -E '^(PASS|FAIL|ERROR)')"

sed "s/b_flush <= b_busy | a_seen_sync;/b_flush <= b_busy;/" rtl/fxu_fifo_reset.sv > $D/fifo_reset2.sv
iverilog -g2012 -o $D/fr2.vvp tests/unit/infra/tb_fifo_reset.sv $D/fifo_reset2.sv rtl/fxu_reset_sync.sv rtl/fxu_sync.sv
run "fifo_reset peer does not flush" "$(vvp -n $D/fr2.vvp +runs=300 | grep -E '^(PASS|FAIL|ERROR)')"

sed "s/a_flush <= a_busy | b_seen_sync;/a_flush <= b_seen_sync;/" rtl/fxu_fifo_reset.sv > $D/fifo_reset3.sv
iverilog -g2012 -o $D/fr3.vvp tests/unit/infra/tb_fifo_reset.sv $D/fifo_reset3.sv rtl/fxu_reset_sync.sv rtl/fxu_sync.sv
run "fifo_reset side released without its acknowledge" "$(vvp -n $D/fr3.vvp +runs=300 | grep -E '^(PASS|FAIL|ERROR)')"

sed "s/end else if (a_seen_sync \&\& b_flush) begin/end else if (b_flush) begin/; s/end else if (b_seen_sync \&\& a_flush) begin/end else if (a_flush) begin/" rtl/fxu_fifo_reset.sv > $D/fifo_reset4.sv
iverilog -g2012 -o $D/fr4.vvp tests/unit/infra/tb_fifo_reset.sv $D/fifo_reset4.sv rtl/fxu_reset_sync.sv rtl/fxu_sync.sv
run "fifo_reset capture cleared before it is synchronized" "$(vvp -n $D/fr4.vvp +a_half=31.0 +b_half=6.4 | grep -E '^(PASS|FAIL|ERROR)')"

for m in "s/localparam int CREDITS = 4;/localparam int CREDITS = 3;/|credits 3" \
         "s/assign abort_load = abort_due \&\& output_free \&\& open_after;/assign abort_load = 1'b0;/|no abort word" \
         "s/assign open_after = transfer ? !ext_end : port_open;/assign open_after = port_open;/|open state ignores the moving word" \
         "s/expect_start <= arrive_end;/expect_start <= 1'b0;/|start flag only once" \
         "s/ext_map_rd_addr <= read_ptr\[7:0\];/ext_map_rd_addr <= read_ptr[7:0] + 8'd1;/|map read one word ahead"; do
  sed "${m%%|*}" rtl/fxu_ext_reader.sv > $D/ext_reader.sv || echo "SED FAILED"
  verilator $VFLAGS --top-module tb_ext_reader -Mdir $D/o2 tests/unit/infra/tb_ext_reader.sv $D/ext_reader.sv rtl/fxu_sync.sv rtl/fxu_sram_ext.sv $M/sky130_sram_1kbyte_1rw1r_32x256_8.v >/dev/null 2>&1
  run "ext_reader ${m##*|}" "$($D/o2/Vtb_ext_reader | grep -E '^(PASS|FAIL|ERROR)')"
done

exit $survivors
