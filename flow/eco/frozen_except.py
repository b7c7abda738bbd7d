#!/usr/bin/env python3
"""The [frozen] except names that an ECO layout needs, from the stage's count.

The sign-off command's frozen check reads a new register as a change of the
clock tree, and a removed or moved cell as a change of the placement. Added
logic cells and fill are no change to either. Given the list that
flow/eco/count.py writes, this prints the names that the ECO's sign-off
configuration must list under [frozen] except, or with --check compares them
with that list and fails on any name missing or left over.
"""

import argparse
import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|SDFH|DHL|DLL)")


def needed(path):
    names = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            parts = line.split()
            if len(parts) != 3 or parts[0] not in ("added", "removed", "moved", "resized"):
                raise SystemExit(f"frozen_except: {path}:{number} is not 'kind name master': {line.rstrip()}")
            kind, name, master = parts
            if kind == "added" and REGISTER.match(master):
                names[name] = "new register, a new sink of the fabric clock tree"
            elif kind == "removed":
                names[name] = "removed by the patch, left driving nothing"
            elif kind == "moved":
                names[name] = "moved by the legalizer beside a new or wider cell"
    return names


def listed(path):
    with open(path) as handle:
        text = handle.read()
    frozen = re.search(r"^\[frozen\]\s*$(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not frozen:
        raise SystemExit(f"frozen_except: {path} has no [frozen] table")
    block = re.search(r"^except\s*=\s*\[(.*?)^\]", frozen.group(1), re.M | re.S)
    if not block:
        raise SystemExit(f"frozen_except: the [frozen] table of {path} has no except list")
    body = "\n".join(line.split("#", 1)[0] for line in block.group(1).splitlines())
    return re.findall(r'"([^"]+)"', body)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changed", help="changed_cells.txt of the ECO stage")
    parser.add_argument("--check", help="sign-off configuration whose except list must match")
    arguments = parser.parse_args()

    names = needed(arguments.changed)
    if not arguments.check:
        for reason in sorted(set(names.values())):
            print(f"    # {reason}")
            print("    " + ", ".join(f'"{name}"' for name in sorted(names) if names[name] == reason) + ",")
        return

    have = listed(arguments.check)
    missing = sorted(set(names) - set(have))
    stale = sorted(set(have) - set(names))
    doubled = sorted({name for name in have if have.count(name) > 1})
    for name in missing:
        print(f"missing {name}: {names[name]}")
    for name in stale:
        print(f"stale {name}: no such change in {arguments.changed}")
    for name in doubled:
        print(f"listed twice {name}")
    if missing or stale or doubled:
        print(f"FAIL  frozen except list of {arguments.check}: {len(missing)} missing, {len(stale)} stale, "
              f"{len(doubled)} listed twice")
        sys.exit(1)
    print(f"PASS  frozen except list of {arguments.check}: the {len(names)} names the layout needs")


if __name__ == "__main__":
    main()
