#!/bin/bash
# Prints a netlist of the flow's latest database with stitched scan chains,
# writing it into build/checks/netlist when the database is newer.
set -euo pipefail

odb=$(ls build/flow/[3-6]_*.odb 2>/dev/null | grep -v unstitched | sort | tail -n 1 || true)
if [ -z "$odb" ]; then
  echo "default_netlist.sh: no database with scan chains in build/flow" >&2
  exit 1
fi

netlist=build/checks/netlist/$(basename "$odb" .odb).v
if [ ! -s "$netlist" ] || [ "$odb" -nt "$netlist" ]; then
  mkdir -p build/checks/netlist
  ODB=$odb NETLIST=$netlist.$$ openroad -no_init -exit -threads 1 tests/scan/write_netlist.tcl \
    > build/checks/netlist/write_netlist.log 2>&1 || {
      echo "default_netlist.sh: openroad could not write $netlist, see build/checks/netlist/write_netlist.log" >&2
      rm -f "$netlist.$$"
      exit 1
    }
  mv -f "$netlist.$$" "$netlist"
fi
echo "$netlist"
