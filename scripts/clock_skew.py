#!/usr/bin/env python3
"""Fabric clock skew across the levels, from the register arrivals of flat timing."""

import argparse
import collections
import fnmatch
import os
import sys


def read_pending(path):
    pending = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split(None, 1)
                if parts and not parts[0].startswith("#") and ":" not in parts[0]:
                    pending[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return pending


def read_arrivals(path):
    """{corner: {pin: arrival}}, each arrival midway between early and late."""
    arrivals = collections.defaultdict(dict)
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["corner", "pin", "early_ps", "late_ps"]:
            raise SystemExit(f"clock_skew: {path} does not start with the arrival header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"clock_skew: line {number} of {path} is not corner, pin, early, late")
            corner, pin, early, late = fields
            try:
                arrivals[corner][pin] = (float(early) + float(late)) / 2
            except ValueError:
                raise SystemExit(f"clock_skew: line {number} of {path} has no times")
    return arrivals


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals", help="arrivals file of flat timing: corner, pin, early and late in ps")
    parser.add_argument("--partitions", nargs="+", required=True, help="instances of the partition copies")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--fabric-limit", type=float, required=True, help="ps between any two fabric registers")
    parser.add_argument("--partition-limit", type=float, required=True, help="ps between registers of the partitions")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--shift", nargs=2, metavar=("PATTERN", "PS"),
                        help="move the arrival of the registers that match by PS first, to see the check fail")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.arrivals):
        raise SystemExit(f"clock_skew: no arrivals file {arguments.arrivals}")
    arrivals = read_arrivals(arguments.arrivals)
    if arguments.shift:
        pattern, amount = arguments.shift[0], float(arguments.shift[1])
        moved = 0
        for pins in arrivals.values():
            for pin in pins:
                if fnmatch.fnmatchcase(pin, pattern):
                    pins[pin] += amount
                    moved += 1
        if not moved:
            raise SystemExit(f"clock_skew: no register matches {pattern}")

    pending = read_pending(arguments.pending)
    failures = 0
    used = set()
    failing = set()

    def judge(ok, item, corner, detail):
        nonlocal failures
        verdict = "PASS" if ok else "FAIL"
        for key in (f"clock_skew_{item}_{corner}", f"clock_skew_{item}"):
            if key in pending:
                used.add(key)
                if not ok:
                    verdict = "OPEN"
                    failing.add(key)
                    detail += f" (pending: {pending[key]})"
                break
        print(f"{verdict}  {item} {corner}: {detail}")
        failures += verdict == "FAIL"

    for corner in arguments.corners:
        pins = arrivals.get(corner)
        if not pins:
            raise SystemExit(f"clock_skew: no arrivals at the {corner} corner")
        groups = collections.defaultdict(list)
        for pin, time in pins.items():
            head = pin.split("/", 1)[0]
            groups[head if head in arguments.partitions else "top"].append(time)
        missing = [name for name in arguments.partitions + ["top"] if not groups.get(name)]
        if missing:
            raise SystemExit(f"clock_skew: no registers of {' '.join(missing)} at the {corner} corner")

        for name in arguments.partitions + ["top"]:
            times = groups[name]
            print(f"      {corner} {name}: {len(times)} registers, {min(times):.1f} to {max(times):.1f} ps, "
                  f"mean {sum(times) / len(times):.1f}")
        counts = {len(groups[name]) for name in arguments.partitions}
        judge(len(counts) == 1, "copies", corner,
              f"{' '.join(str(len(groups[name])) for name in arguments.partitions)} registers in the copies")

        earliest = min(pins, key=pins.get)
        latest = max(pins, key=pins.get)
        print(f"      {corner} earliest {earliest} at {pins[earliest]:.1f} ps, latest {latest} at {pins[latest]:.1f} ps")
        everything = list(pins.values())
        judge(spread(everything) <= arguments.fabric_limit, "fabric", corner,
              f"{spread(everything):.1f} ps over {len(everything)} registers (at most {arguments.fabric_limit:g})")
        copies = [time for name in arguments.partitions for time in groups[name]]
        judge(spread(copies) <= arguments.partition_limit, "partitions", corner,
              f"{spread(copies):.1f} ps over {len(copies)} registers (at most {arguments.partition_limit:g})")

    for key in sorted(used - failing):
        print(f"STALE  {key}: listed in {arguments.pending}, and nothing under it fails")
        failures += 1
    print(f"clock_skew: {'FAIL' if failures else 'PASS'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
