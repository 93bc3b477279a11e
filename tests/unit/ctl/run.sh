#!/bin/sh
# Builds and runs the control path bench on the kit's cell models. Run from the repository root.
set -u
BUILD=${BUILD:-build/ctl}
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$BUILD"
rm -f "$BUILD/tb_control.vvp"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$BUILD/tb_control.vvp" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" \
  rtl/fxu_sync.sv rtl/fxu_reset_sync.sv rtl/fxu_clock_gate.sv rtl/fxu_axi_regs.sv \
  rtl/fxu_config_rx.sv rtl/fxu_config_tx.sv rtl/fxu_counter_bank.sv rtl/fxu_control.sv \
  tests/unit/ctl/tb_control.sv > "$BUILD/build.log" 2>&1 || {
  tail -20 "$BUILD/build.log"
  echo "FAIL tb_control (build, see $BUILD/build.log)"
  exit 1
}

vvp -n "$BUILD/tb_control.vvp" "$@" > "$BUILD/tb_control.log" 2>&1
grep -E "^(ERROR|INFO|PASS|FAIL)" "$BUILD/tb_control.log" | head -40
grep -q "^PASS tb_control$" "$BUILD/tb_control.log"
