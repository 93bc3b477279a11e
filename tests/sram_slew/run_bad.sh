#!/bin/bash
# Usage: tests/sram_slew/run_bad.sh [ODB]
# The slew check must fail a copy of the ss SPEF in which one ground
# capacitance of the net into the first address pin found is raised to 1 pF.
set -uo pipefail

fail() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

odb=${1:-${SLEW_ODB:-build/flow/6_final.odb}}
spef_dir=${SPEF_DIR:-$(dirname "$odb")/views}
spef=$spef_dir/dunlin_fxu_ss_100C_1v60.spef
work=build/checks/sram_slew/bad
mkdir -p "$work"
[ -s "$spef" ] || fail "SPEF $spef is missing"

# COPY
awk '
  /^\*C_UNIT/ { big = ($3 == "FF") ? "1000" : "1.0" }
  /^\*D_NET / { in_net = 1; target = 0; done_cap = 0 }
  in_net && /^\*CONN/ { section = "conn" }
  in_net && /^\*CAP/ { section = "cap" }
  in_net && /^\*RES/ { section = "res" }
  in_net && section == "conn" && /^\*I [^ ]*:addr0/ && !found { target = 1; found = 1; print "addr pin: " $2 > "/dev/stderr" }
  in_net && section == "cap" && target && !done_cap && NF == 3 { $3 = big; done_cap = 1 }
  /^\*END/ { in_net = 0; section = "" }
  { print }
  END { if (!found) exit 1 }
' "$spef" > "$work/bad_ss.spef" 2> "$work/copy.log" || fail "no address pin found in $spef"
cat "$work/copy.log"

# CHECK
CORNERS=ss SPEF_OVERRIDE=$work/bad_ss.spef SLEW_WORK=$work tests/sram_slew/run.sh "$odb" > "$work/run.out" 2>&1
status=$?
sed 's/^/  /' "$work/run.out"
[ "$status" -ne 0 ] || fail "the slew check passed the copy"
grep -qE "^FAIL slew ss [0-9]+\.[0-9]{3} > 0\.500 " "$work/run.out" || fail "the slew check did not fail the slew of the copy"
echo "PASS the slew check fails the copy with 1 pF on an address net"
echo "1 passed, 0 failed"
