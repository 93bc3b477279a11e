#!/bin/bash
# Usage: tests/scan/run.sh [NETLIST]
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
work=build/checks/scan/$(basename "$netlist" .v)
mkdir -p "$work"
echo "netlist $netlist"

# STRUCTURE
python3 tests/scan/scan_chains.py "$netlist" --plusargs "$work/chains.plusargs" > "$work/chains.log" 2>&1
status=$?
cat "$work/chains.log"
[ -s "$work/chains.plusargs" ] || fail "chain trace did not run (exit $status), see $work/chains.log"

# SHIFT
# Flops get 0.1 ns from clock to Q, so that a register behind a deeper
# branch of the zero-delay clock tree still takes its neighbour's old value.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#0.1' -o "$work/scan_shift.vvp" \
  tests/scan/scan_shift_tb.sv "$netlist" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  > "$work/build.log" 2>&1 || fail "Icarus could not build the testbench, see $work/build.log"
# shellcheck disable=SC2046
timeout 1800 vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.plusargs") > "$work/shift.log" 2>&1
grep -E "^(PASS|FAIL|scan shift)" "$work/shift.log"

# RESULTS
shift_lines=$(grep -c -E "^(PASS|FAIL) chain [0-7] shift:" "$work/shift.log")
passed=$(cat "$work/chains.log" "$work/shift.log" | grep -c "^PASS ")
failed=$(cat "$work/chains.log" "$work/shift.log" | grep -c "^FAIL ")
if [ "$shift_lines" -ne 8 ]; then
  echo "FAIL shift simulation: $shift_lines of 8 chain results, see $work/shift.log"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
