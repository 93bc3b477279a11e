#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("swap", "clock"):
        sys.exit("usage: break_chain.py swap|clock NETLIST OUTPUT")
    fault, source, target = sys.argv[1:]
    text = open(source).read()

    # Chains 4 and 5 have equal lengths, so only their patterns tell them apart
    if fault == "swap":
        count = len(re.findall(r"scan_in\[[45]\]", text))
        text = text.replace("scan_in[4]", "scan_in[@]").replace("scan_in[5]", "scan_in[4]").replace("scan_in[@]", "scan_in[5]")
    # The dux_clk selector stays on dux_clk, so chain 7 shifts on the wrong clock
    else:
        pattern = r"(\\u_dux_clk_mux\.u_cell\s*\([^;]*?\.S\()[^)]*(\))"
        text, count = re.subn(pattern, r"\g<1>1'b0\g<2>", text)
    if count < (2 if fault == "swap" else 1):
        sys.exit(f"break_chain.py: no place for the {fault} fault in {source}")

    open(target, "w").write(text)
    print(f"break_chain.py: {fault} fault written to {target}")


if __name__ == "__main__":
    main()
