#!/bin/bash
# Unit benches of the wrappers, clock controller, reset handshake and extract reader.
# Run from the repository root. Exits non-zero unless every bench prints its PASS line.
set -u
# A bench whose build fails leaves no binary behind, so it can't pass on an old one.
BUILD=${BUILD:-build/infra}
SRAM=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
VERILATOR_FLAGS="--binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-INITIALDLY"
mkdir -p "$BUILD"
failed=0

check() {
  local bench=$1 log=$2
  if grep -q "^PASS $bench\$" "$log"; then
    echo "PASS $bench"
  else
    echo "FAIL $bench (see $log)"
    failed=1
  fi
}

# SRAM WRAPPERS
rm -f "$BUILD/obj_sram/Vtb_sram"
verilator $VERILATOR_FLAGS --top-module tb_sram -Mdir "$BUILD/obj_sram" tests/unit/infra/tb_sram.sv \
  rtl/fxu_sram_fwd.sv rtl/fxu_sram_ext.sv \
  "$SRAM/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$BUILD/tb_sram.build.log" 2>&1
"$BUILD/obj_sram/Vtb_sram" 2>&1 | grep -v -E " (Reading|Writing) " > "$BUILD/tb_sram.log"
check tb_sram "$BUILD/tb_sram.log"

# CLOCK CONTROLLER on the kit cell models
rm -f "$BUILD/tb_occ.vvp"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$BUILD/tb_occ.vvp" tests/unit/infra/tb_occ.sv \
  rtl/fxu_occ.sv rtl/fxu_sync.sv rtl/fxu_clock_gate.sv rtl/fxu_clock_mux.sv \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" > "$BUILD/tb_occ.build.log" 2>&1
vvp -n "$BUILD/tb_occ.vvp" > "$BUILD/tb_occ.log" 2>&1
check tb_occ "$BUILD/tb_occ.log"

# RESET HANDSHAKE at the clock ratios of both FIFOs and at extreme ratios
rm -f "$BUILD/tb_fifo_reset.vvp"
iverilog -g2012 -o "$BUILD/tb_fifo_reset.vvp" tests/unit/infra/tb_fifo_reset.sv \
  rtl/fxu_fifo_reset.sv rtl/fxu_reset_sync.sv rtl/fxu_sync.sv > "$BUILD/tb_fifo_reset.build.log" 2>&1
for ratio in "rx_dux:+a_half=6.4 +b_half=8.138" "rx_tx:+a_half=6.4 +b_half=6.40064" \
             "dux_rx:+a_half=8.138 +b_half=6.4" "slow_b:+a_half=6.4 +b_half=29.7" "slow_a:+a_half=31.0 +b_half=6.4"; do
  name=${ratio%%:*}
  vvp -n "$BUILD/tb_fifo_reset.vvp" +seed=1 ${ratio#*:} > "$BUILD/tb_fifo_reset_$name.log" 2>&1
  check tb_fifo_reset "$BUILD/tb_fifo_reset_$name.log"
done

# EXTRACT READER on the extract SRAM wrapper
rm -f "$BUILD/obj_ext/Vtb_ext_reader"
verilator $VERILATOR_FLAGS --top-module tb_ext_reader -Mdir "$BUILD/obj_ext" tests/unit/infra/tb_ext_reader.sv \
  rtl/fxu_ext_reader.sv rtl/fxu_sync.sv rtl/fxu_sram_ext.sv \
  "$SRAM/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$BUILD/tb_ext_reader.build.log" 2>&1
"$BUILD/obj_ext/Vtb_ext_reader" 2>&1 | grep -v -E " (Reading|Writing) " > "$BUILD/tb_ext_reader.log"
check tb_ext_reader "$BUILD/tb_ext_reader.log"

exit $failed
