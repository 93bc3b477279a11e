#!/bin/sh
set -e
[ -n "$1" ] || { echo "usage: run.sh BUILD_DIR [PLUSARGS ...]"; exit 2; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift

# Loop unrolling is held down: unrolled, the bench's lane loops become tens of
# megabytes of C++.
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --unroll-count 4 -CFLAGS -O1 \
  --x-assign unique --x-initial unique --top-module tb_tx_path -Mdir "$build/obj" \
  "$root/rtl/fxu_sync.sv" \
  "$root/rtl/fxu_fwd_reader.sv" \
  "$root/rtl/fxu_tx_framer.sv" \
  "$root/rtl/fxu_tx_path.sv" \
  "$root/tests/unit/tx/tb_tx_path.sv" > "$build/build.log" 2>&1 || {
  tail -20 "$build/build.log"
  exit 1
}

"$build/obj/Vtb_tx_path" +verilator+rand+reset+2 "$@" > "$build/run.log" 2>&1 || true
grep -E "^(words|latency|PASS|FAIL)" "$build/run.log" || { tail -5 "$build/run.log"; exit 1; }
grep -q "^PASS tb_tx_path$" "$build/run.log"
