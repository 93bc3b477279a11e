#!/bin/sh
# Build and run the receive path testbench: run.sh BUILD_DIR [TEST ...]
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
tests=${*:-"mix delete extfull flush"}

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

status=0
for test in $tests; do
  "$build/obj/tb_rx_path" "$test" || status=1
done
exit $status
