#!/usr/bin/env python3
"""Coupling shares of chosen nets in a SPEF file, and copies with their couplings scaled"""

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def read_header(handle, out=None):
    """Lines up to the first net, with the name map. Returns the map and the first net's line."""
    names = {}
    in_map = False
    for line in handle:
        if line.startswith("*D_NET"):
            return names, line
        if out is not None:
            out.write(line)
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = plain(fields[1])
            elif fields and fields[0].startswith("*") and not fields[0][1:].isdigit():
                in_map = False
    raise SystemExit("crosstalk_spef: no *D_NET in the file")


def nets(handle, first):
    """Each net's section as (name key, total, lines)."""
    lines = [first]
    for line in handle:
        if line.startswith("*D_NET") and lines:
            yield lines
            lines = [line]
        else:
            lines.append(line)
    if lines:
        yield lines


def section_caps(lines):
    """Ground and coupling capacitance (pF) of one net's section."""
    ground = coupling = 0.0
    in_caps = False
    for line in lines:
        if line.startswith("*CAP"):
            in_caps = True
            continue
        if line.startswith("*RES") or line.startswith("*END"):
            in_caps = False
            continue
        if in_caps:
            fields = line.split()
            if len(fields) == 3:
                ground += float(fields[2])
            elif len(fields) == 4:
                coupling += float(fields[3])
            elif fields:
                raise SystemExit(f"crosstalk_spef: a capacitance line this script can't read: {line.strip()}")
    return ground, coupling


def net_name(lines, names):
    fields = lines[0].split()
    if len(fields) != 3:
        raise SystemExit(f"crosstalk_spef: a net line this script can't read: {lines[0].strip()}")
    key = fields[1]
    return names.get(key, plain(key))


def scaled(lines, factor):
    """A net's section with its couplings multiplied, and its total to match."""
    ground, coupling = section_caps(lines)
    fields = lines[0].split()
    out = [f"{fields[0]} {fields[1]} {ground + coupling * factor:g}\n"]
    in_caps = False
    for line in lines[1:]:
        if line.startswith("*CAP"):
            in_caps = True
        elif line.startswith("*RES") or line.startswith("*END"):
            in_caps = False
        elif in_caps and len(line.split()) == 4:
            index, node, other, value = line.split()
            line = f"{index} {node} {other} {float(value) * factor:g}\n"
        out.append(line)
    return out


def share(args):
    wanted = set()
    with open(args.nets) as handle:
        for line in handle:
            if line.strip():
                wanted.add(plain(line.strip()))
    found = {}
    with open(args.spef) as handle, open(args.subset, "w") as out:
        names, first = read_header(handle, out)
        for lines in nets(handle, first):
            name = net_name(lines, names)
            if name not in wanted:
                continue
            ground, coupling = section_caps(lines)
            found[name] = (ground, coupling)
            out.writelines(scaled(lines, args.factor))
    missing = sorted(wanted - set(found))
    with open(args.table, "w") as table:
        table.write("net\twire_ff\tcoupling_ff\tshare_pct\n")
        for name in sorted(found):
            ground, coupling = found[name]
            wire = ground + coupling
            pct = 100.0 * coupling / wire if wire > 0 else 0.0
            table.write(f"{name}\t{wire * 1000:.3f}\t{coupling * 1000:.3f}\t{pct:.1f}\n")
    for name in missing:
        print(f"crosstalk_spef: no parasitics for {name}", file=sys.stderr)
    print(f"crosstalk_spef: {len(found)} of {len(wanted)} nets in {args.subset}")
    return 1 if missing else 0


def raise_net(args):
    target = plain(args.net)
    done = False
    with open(args.spef) as handle, open(args.out, "w") as out:
        names, first = read_header(handle, out)
        for lines in nets(handle, first):
            if net_name(lines, names) != target:
                out.writelines(lines)
                continue
            out.writelines(scaled(lines, args.factor))
            done = True
    if not done:
        raise SystemExit(f"crosstalk_spef: no net {args.net} in {args.spef}")
    print(f"crosstalk_spef: couplings of {args.net} multiplied by {args.factor:g} in {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("share")
    command.add_argument("spef")
    command.add_argument("--nets", required=True)
    command.add_argument("--subset", required=True)
    command.add_argument("--table", required=True)
    command.add_argument("--factor", type=float, default=1.0)
    command = commands.add_parser("raise")
    command.add_argument("spef")
    command.add_argument("--net", required=True)
    command.add_argument("--factor", type=float, required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    return share(args) if args.command == "share" else raise_net(args)


if __name__ == "__main__":
    sys.exit(main())
