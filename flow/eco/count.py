#!/usr/bin/env python3
"""Instances that an ECO added, removed, moved or resized, from the DEF before and after."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?)(?:\+\s+(PLACED|FIXED|FIRM|LOCKED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?\s*;")


def components(path):
    found = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if match:
                name, master, _, _, x, y, orient = match.groups()
                found[name.replace("\\", "")] = (master, x, y, orient)
    if not found:
        raise SystemExit(f"count: no components in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the frozen layout")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--fill", default="FILLER", help="masters whose names start so are fill")
    parser.add_argument("--limit", type=int, required=True, help="most instances added, removed, moved or resized")
    parser.add_argument("--list", help="names of every instance counted, written here")
    arguments = parser.parse_args()

    start = components(arguments.start)
    final = components(arguments.final)

    def is_fill(entry):
        return entry[0].startswith(arguments.fill)

    kinds = {"added": [], "removed": [], "moved": [], "resized": []}
    fill = {"added": 0, "removed": 0, "replaced": 0}
    for name, entry in final.items():
        if name not in start:
            if is_fill(entry):
                fill["added"] += 1
            else:
                kinds["added"].append(name)
            continue
        before = start[name]
        if is_fill(entry) or is_fill(before):
            # Fill goes back in after the patch; a filler that keeps its name
            # at another place or width is fill, not a cell moved or resized.
            if before != entry:
                fill["replaced"] += 1
            continue
        if before[1:] != entry[1:]:
            kinds["moved"].append(name)
        if before[0] != entry[0]:
            kinds["resized"].append(name)
    for name, entry in start.items():
        if name not in final:
            if is_fill(entry):
                fill["removed"] += 1
            else:
                kinds["removed"].append(name)

    # A cell that takes another master, in place or not, is a changed
    # instance of the base layers as much as a moved one, so it counts. A cell
    # both moved and resized counts once here, and once under each figure.
    both = set(kinds["moved"]) & set(kinds["resized"])
    total = sum(len(names) for names in kinds.values()) - len(both)
    print(f"cells_added {len(kinds['added'])}")
    print(f"cells_removed {len(kinds['removed'])}")
    print(f"cells_moved {len(kinds['moved'])}")
    print(f"cells_resized {len(kinds['resized'])}")
    print(f"cells_moved_and_resized {len(both)}")
    print(f"fill_added {fill['added']}")
    print(f"fill_removed {fill['removed']}")
    print(f"fill_replaced {fill['replaced']}")
    print(f"cells_changed {total}")
    if arguments.list:
        with open(arguments.list, "w") as listing:
            for kind, names in kinds.items():
                for name in sorted(names):
                    listing.write(f"{kind} {name} {final.get(name, start.get(name))[0]}\n")
    verdict = "PASS" if total <= arguments.limit else "FAIL"
    print(f"{verdict}  instances added, removed, moved or resized: {total} of at most {arguments.limit}")
    if verdict == "FAIL":
        sys.exit(1)


if __name__ == "__main__":
    main()
