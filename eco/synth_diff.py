#!/usr/bin/env python3
"""Registers and cells that a revision adds to or removes from a flat netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def unit_of(name):
    parts = name.lstrip("\\").split(".")
    return parts[0] if len(parts) > 1 and parts[0].startswith("u_") else "(top level)"


def read(path):
    """Cells of each unit and the names of the flops."""
    with open(path) as handle:
        text = handle.read()
    units = collections.Counter()
    flops = {}
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        units[unit_of(name)] += 1
        if FLOP.match(cell):
            flops[name.lstrip("\\")] = cell
    if not units:
        raise SystemExit("synth_diff: no cells in %s" % path)
    return units, flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("revision")
    parser.add_argument("--limit", type=int, default=200, help="largest number of instances added")
    args = parser.parse_args()

    base_units, base_flops = read(args.base)
    units, flops = read(args.revision)

    added = sorted(set(flops) - set(base_flops))
    removed = sorted(set(base_flops) - set(flops))
    print("registers added: %d" % len(added))
    for name in added:
        print("  + %s (%s)" % (name, flops[name]))
    print("registers removed: %d" % len(removed))
    for name in removed:
        print("  - %s (%s)" % (name, base_flops[name]))

    print("%-22s %8s %8s %8s" % ("unit", "base", "revision", "change"))
    for unit in sorted(set(base_units) | set(units)):
        if base_units[unit] != units[unit]:
            print("%-22s %8d %8d %+8d" % (unit, base_units[unit], units[unit], units[unit] - base_units[unit]))
    base_total = sum(base_units.values())
    total = sum(units.values())
    print("%-22s %8d %8d %+8d" % ("total", base_total, total, total - base_total))

    if total - base_total > args.limit:
        print("synth_diff: %d cells added, more than %d" % (total - base_total, args.limit))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
