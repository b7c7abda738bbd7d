#!/usr/bin/env python3
"""Cell count by unit of a flat synthesized netlist."""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
PORT = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(instance, depth):
    """Instance path down to its depth-th module instance (u_*), indices folded."""
    parts = instance.lstrip("\\").split(".")
    kept = []
    found = 0
    for part in parts:
        kept.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            found += 1
            if found == depth:
                return ".".join(kept), ".".join(parts[: len(kept)])
    if found:
        return ".".join(kept), ".".join(parts[: len(kept)])
    return "(top level)", ""


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL|SRAM)$", cell)
    return match.group(1) if match else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=1, help="module levels that make a unit")
    parser.add_argument("--macros", default="fakeregfile_*,rs_ring", help="cells counted as macros")
    parser.add_argument("--max-slvt", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    macro_patterns = [re.compile(pattern.replace("*", ".*") + "$") for pattern in args.macros.split(",")]

    rows = collections.OrderedDict()
    instances = collections.defaultdict(set)
    totals = collections.Counter()
    for cell, name in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        unit, path = unit_of(name, args.depth)
        row = rows.setdefault(unit, collections.Counter())
        if path:
            instances[unit].add(path)
        kind = "cells"
        if any(pattern.match(cell) for pattern in macro_patterns):
            kind = "macros"
        elif flavour(cell) is None:
            sys.exit(f"cell_count: {cell} ({name}) is neither a kit cell nor a macro")
        row[kind] += 1
        totals[kind] += 1
        if cell.startswith(("DFF", "SDF")):
            row["flops"] += 1
            totals["flops"] += 1
        if flavour(cell) == "SL":
            totals["slvt"] += 1

    if not totals["cells"]:
        sys.exit(f"cell_count: no kit cells in {args.netlist}")

    port_bits = 0
    for direction, high, low, name in PORT.findall(text):
        if name.endswith("clk"):
            continue
        port_bits += abs(int(high) - int(low)) + 1 if high else 1

    width = max(len(unit) for unit in rows) + 2
    print(f"{'unit':<{width}}{'copies':>7}{'cells':>9}{'flops':>8}{'macros':>8}")
    for unit in sorted(rows, key=lambda key: (key == "(top level)", -rows[key]["cells"])):
        row = rows[unit]
        copies = len(instances[unit]) or 1
        print(f"{unit:<{width}}{copies:>7}{row['cells']:>9}{row['flops']:>8}{row['macros']:>8}")
    print(f"{'synthesized':<{width}}{'':>7}{totals['cells']:>9}{totals['flops']:>8}{totals['macros']:>8}")
    print(f"{'port buffers':<{width}}{'':>7}{port_bits:>9}")
    print(f"{'total':<{width}}{'':>7}{totals['cells'] + port_bits:>9}")
    share = 100.0 * totals["slvt"] / totals["cells"]
    print(f"SLVT cells: {totals['slvt']} of {totals['cells']} ({share:.1f}%, at most {args.max_slvt:g}% allowed)")
    if share > args.max_slvt:
        sys.exit(f"cell_count: SLVT share {share:.1f}% is over {args.max_slvt:g}%")


if __name__ == "__main__":
    main()
