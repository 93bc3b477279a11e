#!/bin/bash
# Usage: tests/capture/three_pulse_occ.sh OUTPUT
# Writes a copy of the clock controller that loads three capture pulses.
set -euo pipefail
[ $# -eq 1 ] || { echo "usage: $0 OUTPUT" >&2; exit 1; }
mkdir -p "$(dirname "$1")"
sed "s/pulses_left <= 2'd2;/pulses_left <= 2'd3;/" rtl/fxu_occ.sv > "$1"
if cmp -s rtl/fxu_occ.sv "$1"; then
  echo "three_pulse_occ.sh: no pulse count to change in rtl/fxu_occ.sv" >&2
  exit 1
fi
echo "three_pulse_occ.sh: wrote $1"
