#!/usr/bin/env python3
"""Nets or path ends that a crosstalk bound found near zero, as a Tcl list for global route"""

import argparse
import re
import sys


def rows(table, needed):
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not set(needed) <= set(header):
            raise SystemExit(f"crosstalk_nets: {table} lacks the columns {', '.join(needed)}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise SystemExit(f"crosstalk_nets: a line of {table} this script can't read: {line.strip()}")
            yield dict(zip(header, fields))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="nets.tsv (or with --ends paths.tsv) of the setup and hold bounds")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ends", action="store_true", help="list the ends of the paths, not their nets")
    parser.add_argument("--below-ps", type=float, default=2.0)
    parser.add_argument("--least-ff", type=float, default=0.5)
    parser.add_argument("--source", required=True, help="what the tables were read from, for the file's header")
    args = parser.parse_args()
    name = "spaced_ends" if args.ends else "spaced_nets"

    # Names already listed stay, so that a second round only adds
    names = set()
    try:
        with open(args.out) as handle:
            names.update(re.findall(r"^  \{(.+)\}$", handle.read(), re.M))
    except FileNotFoundError:
        pass
    before = len(names)

    for table in args.tables:
        if args.ends:
            for row in rows(table, ["bound_ps", "coupling_ff", "endpoint"]):
                if float(row["bound_ps"]) < args.below_ps and float(row["coupling_ff"]) >= args.least_ff:
                    names.add(row["endpoint"])
        else:
            for row in rows(table, ["net", "coupling_ff", "worst_bound_ps"]):
                if float(row["worst_bound_ps"]) < args.below_ps and float(row["coupling_ff"]) >= args.least_ff:
                    names.add(row["net"])

    with open(args.out, "w") as out:
        out.write(f"# Written by scripts/crosstalk_nets.py from {args.source}\n")
        out.write(f"set {name} {{\n")
        for item in sorted(names):
            out.write(f"  {{{item}}}\n")
        out.write("}\n")
    print(f"crosstalk_nets: {len(names)} names in {args.out}, {len(names) - before} new")
    return 0


if __name__ == "__main__":
    sys.exit(main())
