#!/usr/bin/env python3
"""SLVT share of the stop's cells, from the final layout of each level."""

import argparse
import collections
import os
import re
import sys

# Cells with no logic in them, which the leakage budget does not count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_pending(path):
    pending = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split(None, 1)
                if parts and not parts[0].startswith("#") and ":" not in parts[0]:
                    pending[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return pending


def read_masters(path):
    """Master of every component in a DEF."""
    if not os.path.exists(path):
        raise SystemExit(f"slvt_share: no layout {path}")
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"slvt_share: no components in {path}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise SystemExit(f"slvt_share: {path} declares {section.group(1)} components and lists {len(masters)}")
    return masters


def count(masters, blocks, swap):
    """Logic cells by flavour. With swap, every swap-th cell that is not SLVT is taken as SLVT."""
    flavours = collections.Counter()
    others = 0
    for master in masters:
        if PHYSICAL.match(master) or master in blocks:
            continue
        match = FLAVOUR.search(master)
        if not match:
            raise SystemExit(f"slvt_share: {master} is neither a kit cell nor a block")
        flavour = match.group(1)
        if swap and flavour != "SL":
            others += 1
            if others % swap == 0:
                flavour = "SL"
        flavours[flavour] += 1
    return flavours


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", required=True, help="master name of the partition in the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--macros", nargs="*", default=[], help="masters of the register files")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share of the stop in percent")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--swap", type=int, default=0,
                        help="take every N-th cell that is not SLVT as SLVT first, to see the check fail")
    arguments = parser.parse_args()

    blocks = set(arguments.macros) | {arguments.partition}
    top_masters = read_masters(arguments.top_def)
    copies = top_masters.count(arguments.partition)
    if copies == 0:
        raise SystemExit(f"slvt_share: {arguments.top_def} holds no {arguments.partition}")
    levels = {
        arguments.partition: count(read_masters(arguments.partition_def), blocks, arguments.swap),
        "top": count(top_masters, blocks, arguments.swap),
    }

    stop = collections.Counter()
    for name, flavours in levels.items():
        total = sum(flavours.values())
        if not total:
            raise SystemExit(f"slvt_share: no logic cells in {name}")
        print(f"      {name}: {total} cells, RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']} "
              f"({100.0 * flavours['SL'] / total:.1f}%)")
        for flavour, number in flavours.items():
            stop[flavour] += number * (copies if name == arguments.partition else 1)

    total = sum(stop.values())
    share = 100.0 * stop["SL"] / total
    ok = share <= arguments.limit
    verdict = "PASS" if ok else "FAIL"
    detail = (f"{stop['SL']} of {total} cells of the stop ({copies} partitions and the top), "
              f"{share:.1f}% (at most {arguments.limit:g}%)")
    pending = read_pending(arguments.pending)
    failures = 0
    if "slvt_share" in pending:
        verdict = "STALE" if ok else "OPEN"
        detail += f" (pending: {pending['slvt_share']})"
    print(f"{verdict}  SLVT share: {detail}")
    failures += verdict in ("FAIL", "STALE")
    print(f"slvt_share: {'FAIL' if failures else 'PASS'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
