#!/usr/bin/env python3
"""Copy of a flat netlist with some outputs turned into inner wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("ports", nargs="+")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module header in {args.netlist}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {', '.join(missing)} not among the ports of {args.netlist}")
    kept = [name for name in names if name not in args.ports]
    text = text[: header.start(1)] + ", ".join(kept) + text[header.end(1) :]

    for port in args.ports:
        declaration = re.compile(r"^(\s*)output(\s*(?:\[\d+:\d+\])?\s*" + re.escape(port) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            sys.exit(f"drop_ports: {port} is not declared once as an output")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
