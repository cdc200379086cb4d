#!/usr/bin/env python3
"""Copy a flat gate-level netlist with some ports of its module turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()

    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if header is None:
        print(f"remove_ports: no module header in {args.netlist}", file=sys.stderr)
        return 1
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        print(f"remove_ports: {args.netlist} has no port {' '.join(missing)}", file=sys.stderr)
        return 1
    kept = [name for name in names if name not in args.ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations of the removed ports become wires
    for port in args.ports:
        declaration = re.compile(rf"^(\s*)(input|output|inout)(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.MULTILINE)
        text, count = declaration.subn(rf"\1wire\3{port};", text, count=1)
        if count != 1:
            print(f"remove_ports: no declaration of port {port}", file=sys.stderr)
            return 1

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
