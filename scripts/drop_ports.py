#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports taken off the top module: they leave the
port list, and their declarations become wires, so the nets stay as they were.

    drop_ports.py TOP IN.v OUT.v PORT..
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    text = open(source).read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    missing = ports - set(names)
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        declaration = re.compile(r"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\3" + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports: found {count} declarations of {port}")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
