#!/usr/bin/env python3
import re
import sys


# The driver of one output port moves to a new net, so the port floats
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: float_output.py PORT NETLIST OUTPUT")
    port, source, target = sys.argv[1:]
    text = open(source).read()
    floating = f"{port}_floating"

    text, assigns = re.subn(rf"\n\s*assign\s+{re.escape(port)}\s*=[^;]*;", "\n", text)
    text, pins = re.subn(rf"\(\s*{re.escape(port)}\s*\)", f"({floating})", text)
    text, declarations = re.subn(rf"(\n\s*output\s+{re.escape(port)}\s*;)", rf"\1\n wire {floating};", text)
    if declarations != 1 or assigns + pins < 1:
        sys.exit(f"float_output.py: no single driver of output {port} in {source}")

    open(target, "w").write(text)
    print(f"float_output.py: {port} left floating in {target}")


if __name__ == "__main__":
    main()
