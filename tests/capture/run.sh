#!/bin/bash
# Usage: tests/capture/run.sh [--rtl-only] [NETLIST]
# OCC_RTL names a file that replaces rtl/fxu_occ.sv in the RTL run.
set -uo pipefail

rtl_only=0
if [ "${1:-}" = "--rtl-only" ]; then
  rtl_only=1
  shift
fi
passed=0
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
}

count() {
  local log=$1 label=$2 lines
  grep "^TABLE" "$log" | sed "s/^TABLE/$label/"
  grep -E "^(PASS|FAIL)" "$log" | sed "s/^\(PASS\|FAIL\)/\1 $label/"
  lines=$(grep -c -E "^(PASS|FAIL) capture [1-3] " "$log")
  passed=$((passed + $(grep -c "^PASS" "$log")))
  failed=$((failed + $(grep -c "^FAIL" "$log")))
  if [ "$lines" -ne 12 ]; then
    fail "$label: $lines of 12 results, see $log"
  fi
}

[ -n "${PDK_ROOT:-}" ] || { echo "FAIL PDK_ROOT is not set"; echo "0 passed, 1 failed"; exit 1; }
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
models="tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"

# RTL
# Icarus cannot elaborate the framer's constant CRC matrix, so the RTL runs in
# Verilator. The clock gates and muxes are the kit's cell models in both runs.
work=build/checks/capture/rtl${OCC_RTL:+_$(basename "${OCC_RTL:-}" .sv)}
mkdir -p "$work"
cat > "$work/probes.svh" <<'EOF'
`define RX_OUTPUT dut.rx_clock
`define RX_REGISTER dut.u_rx_reset_sync.clock
`define TX_OUTPUT dut.tx_clock
`define TX_REGISTER dut.u_tx_reset_sync.clock
`define AXI_OUTPUT dut.axi_clock
`define DUX_OUTPUT dut.dux_clock
EOF
rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if [ -n "${OCC_RTL:-}" ]; then
  rtl_files=$(echo "$rtl_files" | sed "s#rtl/fxu_occ.sv#$OCC_RTL#")
  echo "rtl with $OCC_RTL for rtl/fxu_occ.sv"
fi
# shellcheck disable=SC2086
if verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -DFUNCTIONAL -DUNIT_DELAY= --top-module capture_tb -I"$work" -Mdir "$work/obj" -o capture_tb \
     "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models $rtl_files tests/capture/capture_tb.sv \
     > "$work/build.log" 2>&1; then
  timeout 600 "$work/obj/capture_tb" > "$work/capture.log" 2>&1
  count "$work/capture.log" rtl
else
  fail "rtl: Verilator could not build the testbench, see $work/build.log"
fi

# NETLIST
if [ "$rtl_only" -eq 0 ]; then
  if [ $# -gt 0 ]; then
    netlist=$1
  else
    netlist=$(tests/scan/default_netlist.sh) || netlist=""
  fi
  if [ -z "$netlist" ] || [ ! -s "$netlist" ]; then
    fail "netlist: no netlist"
  else
    echo "netlist $netlist"
    work=build/checks/capture/$(basename "$netlist" .v)
    mkdir -p "$work"
    # the released flop of each domain's reset synchronizer, a leaf of its clock tree
    rx_register=$(grep -m 1 -o -E '^ *sky130_fd_sc_hd__\S+ +\\u_rx_reset_sync\.released\S*' "$netlist" | awk '{print $2}')
    tx_register=$(grep -m 1 -o -E '^ *sky130_fd_sc_hd__\S+ +\\u_tx_reset_sync\.released\S*' "$netlist" | awk '{print $2}')
    {
      echo '`define RX_OUTPUT dut.rx_clock'
      echo "\`define RX_REGISTER dut.$rx_register .CLK"
      echo '`define TX_OUTPUT dut.tx_clock'
      echo "\`define TX_REGISTER dut.$tx_register .CLK"
      echo '`define AXI_OUTPUT dut.axi_clock'
      echo '`define DUX_OUTPUT dut.dux_clock'
    } > "$work/probes.svh"
    # Flops get 0.1 ns from clock to Q against races in the zero-delay clock tree
    # shellcheck disable=SC2086
    if [ -n "$rx_register" ] && [ -n "$tx_register" ] && \
       iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0.1' -I"$work" -o "$work/capture.vvp" \
         tests/capture/capture_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $models \
         > "$work/build.log" 2>&1; then
      timeout 1200 vvp -n "$work/capture.vvp" > "$work/capture.log" 2>&1
      count "$work/capture.log" netlist
    else
      fail "netlist: Icarus could not build the testbench (register probes '$rx_register' '$tx_register'), see $work/build.log"
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
