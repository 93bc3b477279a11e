#!/bin/sh
set -e
[ -n "$1" ] || { echo "usage: run.sh BUILD_DIR [TEST ...]"; exit 2; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
tests=${*:-"mix delete extfull flush fwdfull"}

rm -f "$build/obj/tb_rx_path" "$build/units/tb_rx_units"
verilator --cc --exe --build -j 2 -Wall -Wno-fatal --top-module fxu_rx_path \
  -Mdir "$build/obj" -o tb_rx_path -CFLAGS "-O1 -std=c++17" \
  "$root/rtl/fxu_sync.sv" \
  "$root/rtl/fxu_rx_parser.sv" \
  "$root/rtl/fxu_rx_fcs.sv" \
  "$root/rtl/fxu_match_table.sv" \
  "$root/rtl/fxu_cplane_rewriter.sv" \
  "$root/rtl/fxu_fwd_writer.sv" \
  "$root/rtl/fxu_ext_writer.sv" \
  "$root/rtl/fxu_rx_path.sv" \
  "$root/tests/unit/rx/tb_rx_path.cpp" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

verilator --binary -j 2 -Wall -Wno-fatal --top-module tb_rx_units \
  -Mdir "$build/units" -o tb_rx_units \
  "$root/rtl/fxu_cplane_rewriter.sv" \
  "$root/rtl/fxu_match_table.sv" \
  "$root/tests/unit/rx/tb_rx_units.sv" > "$build/build_units.log" 2>&1 || {
  tail -20 "$build/build_units.log"
  exit 1
}

status=0
"$build/units/tb_rx_units" > "$build/units.log" 2>&1 || status=1
grep -E "cases|keys|PASS|FAIL" "$build/units.log"
grep -q "units: PASS" "$build/units.log" || status=1
for test in $tests; do
  "$build/obj/tb_rx_path" "$test" || status=1
done
exit $status
