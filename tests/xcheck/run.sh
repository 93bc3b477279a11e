#!/bin/bash
# Usage: tests/xcheck/run.sh [NETLIST]
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

if [ $# -gt 0 ]; then
  netlist=$1
else
  netlist=$(tests/scan/default_netlist.sh) || fail "no default netlist"
fi
[ -s "$netlist" ] || fail "netlist $netlist is missing"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
work=build/checks/xcheck/$(basename "$netlist" .v)
mkdir -p "$work"
echo "netlist $netlist"

# Flops get 0.1 ns from clock to Q against races in the zero-delay clock tree.
# The SRAM models start with unknown contents.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0.1' -o "$work/xcheck.vvp" \
  tests/xcheck/xcheck_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  > "$work/build.log" 2>&1 || fail "Icarus could not build the testbench, see $work/build.log"
timeout 1200 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
grep -E "^(PASS|FAIL|xcheck)" "$work/xcheck.log"

passed=$(grep -c "^PASS " "$work/xcheck.log")
failed=$(grep -c "^FAIL " "$work/xcheck.log")
if [ $((passed + failed)) -ne 13 ]; then
  echo "FAIL simulation: $((passed + failed)) of 13 output results, see $work/xcheck.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
