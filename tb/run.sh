#!/bin/sh
# Builds the top-level testbench with Verilator and runs the given tests (all by default).
# DESIGN_FILES overrides the RTL list, BUILD_DIR the output folder, JOBS the build threads.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb}
jobs=${JOBS:-2}
tests=${*:-"workload ppm_plus ppm_minus hop_mid hop_max reset_rx reset_tx_dux reset_axi errors tags cplane axi"}

if [ -z "${PDK_ROOT:-}" ]; then
  echo "tb/run.sh: PDK_ROOT is not set" >&2
  exit 1
fi
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
  if [ ! -f "$file" ]; then
    echo "tb/run.sh: missing $file" >&2
    exit 1
  fi
done

# RTL as design.json lists it
if [ -z "${DESIGN_FILES:-}" ]; then
  DESIGN_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
fi

mkdir -p "$build"
cd "$root"
verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL -DUNIT_DELAY= \
  --top-module dunlin_fxu_tb -Mdir "$build/obj" -o dunlin_fxu_tb \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  model/fxu_model_pkg.sv \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  $DESIGN_FILES tb/dunlin_fxu_tb.sv > "$build/build.log" 2>&1 || {
    tail -40 "$build/build.log" >&2
    echo "tb/run.sh: build failed, see $build/build.log" >&2
    exit 1
  }

passed=0
failed=0
for test in $tests; do
  log=$build/$test.log
  start=$(date +%s.%N)
  "$build/obj/dunlin_fxu_tb" "+test=$test" +period_ns=12.8 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) $start" | awk '{printf "%.1f", $1 - $2}')
  if [ "$(grep -v "^- " "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "PASS $test (${seconds} s)"
  else
    failed=$((failed + 1))
    echo "FAIL $test (${seconds} s): $(grep -m 1 -E '^ERROR|BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
