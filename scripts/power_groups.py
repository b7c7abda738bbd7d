#!/usr/bin/env python3
"""Power of one level by group of cells, from the power check of its sign-off run."""

import argparse
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.01
POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
REGISTER_FILE = re.compile(r"^fakeregfile_")

# Names that the tree builder and the flow's clock scripts give their cells,
# as in scripts/cell_classes.tcl
CLOCK_PARTS = [
    ("tree buffers", re.compile(r"^clk(buf|inv|load)_")),
    ("trunk and balance", re.compile(r"^(fab|fill|reg)_clk_")),
]

GROUPS = ["clock network", "registers", "combinational logic", "fillers, taps, decaps",
          "register files", "hardened partitions"]


def clock_part(instance, cell):
    if CLOCK_GATE.match(cell):
        return "clock gates"
    return next((part for part, pattern in CLOCK_PARTS if pattern.match(instance)), None)


def group_of(instance, cell, blocks):
    if cell in blocks:
        return "hardened partitions"
    if REGISTER_FILE.match(cell):
        return "register files"
    if not KIT_CELL.search(cell):
        return None
    if PHYSICAL.match(cell):
        return "fillers, taps, decaps"
    if clock_part(instance, cell):
        return "clock network"
    if REGISTER.match(cell):
        return "registers"
    return "combinational logic"


def read_rows(path, failures):
    """Rows of instances.tsv as (instance, cell, internal, switching, leakage) in mW."""
    rows = []
    if not os.path.exists(path):
        failures.append(f"no instance power {path}")
        return rows
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            failures.append(f"{path} begins with {' '.join(header)}, not {' '.join(COLUMNS)}")
            return rows
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                internal, switching, leakage, total = (float(field) * 1e3 for field in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError("a value that is not finite")
                if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                    raise ValueError("total_w is not the sum of its parts")
            except ValueError as error:
                failures.append(f"line {number} of {path} not read ({error}): {line.strip()[:120]}")
                continue
            rows.append((fields[0], fields[1], internal, switching, leakage))
    if not rows and not failures:
        failures.append(f"{path} holds no instances")
    return rows


def read_report(path, failures):
    """Figures of a sign-off run's report.json, and the text of its power total."""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.append(f"sign-off report {path} not read ({error})")
        return {}, ""
    figures = report.get("figures", {})
    missing = [name for name in POWER_FIGURES if name not in figures]
    if missing:
        failures.append(f"{path} lacks {', '.join(missing)}, so its power check did not run")
        return {}, ""
    items = report.get("checks", {}).get("power", {}).get("items", [])
    return figures, next((item["text"] for item in items if item.get("name") == "total"), "")


def read_macro_power(path, failures):
    """power.macro_mw of a sign-off configuration and the files it includes."""
    macro_mw = {}
    pending = [path]
    while pending:
        name = pending.pop()
        try:
            with open(name, "rb") as handle:
                settings = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"sign-off configuration {name} not read ({error})")
            continue
        included = settings.get("include", [])
        pending += [included] if isinstance(included, str) else included
        macro_mw.update(settings.get("power", {}).get("macro_mw", {}))
    return macro_mw


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="the level's sign-off folder, holding power/instances.tsv and report.json")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration, for power.macro_mw")
    parser.add_argument("--block", action="append", default=[], metavar="CELL=REPORT",
                        help="a hardened block and the report.json of its own sign-off run")
    parser.add_argument("--probe", action="store_true",
                        help="drop the standard cell of most power and take the next for a cell of no group")
    arguments = parser.parse_args()

    failures = []
    rows = read_rows(os.path.join(arguments.run, "power", "instances.tsv"), failures)
    figures, total_text = read_report(os.path.join(arguments.run, "report.json"), failures)
    macro_mw = read_macro_power(arguments.config, failures)

    # A hardened block counts with its own run's power, as the sign-off command counts it.
    blocks = {}
    for entry in arguments.block:
        cell, _, report = entry.partition("=")
        block_figures, _ = read_report(report, failures)
        if block_figures:
            parts = [block_figures[f"{kind}_power_mw"] for kind in ("internal", "switching", "leakage")]
            blocks[cell] = parts + [block_figures["power_mw"] - sum(parts)]

    if arguments.probe:
        kit_rows = sorted((row for row in rows if KIT_CELL.search(row[1])), key=lambda row: -sum(row[2:]))
        if len(kit_rows) < 2:
            failures.append("the probe found no standard cells to change")
        else:
            rows.remove(kit_rows[0])
            rows[rows.index(kit_rows[1])] = (kit_rows[1][0], "probe_cell") + kit_rows[1][2:]

    # Group sums: instances, internal, switching, leakage, fixed
    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    clock = {part: [0, 0.0, 0.0, 0.0, 0.0] for part in ["tree buffers", "trunk and balance", "clock gates"]}
    own = [0.0, 0.0, 0.0]
    ungrouped = []
    for instance, cell, internal, switching, leakage in rows:
        group = group_of(instance, cell, blocks)
        if group is None:
            ungrouped.append((instance, cell))
            continue
        line = sums[group]
        line[0] += 1
        if group == "hardened partitions":
            for index, value in enumerate(blocks[cell]):
                line[index + 1] += value
            continue
        if group == "clock network":
            part = clock[clock_part(instance, cell)]
            part[0] += 1
        for index, value in enumerate((internal, switching, leakage)):
            line[index + 1] += value
            own[index] += value
            if group == "clock network":
                part[index + 1] += value
        line[4] += macro_mw.get(cell, 0.0)

    total = [sum(sums[group][index] for group in GROUPS) for index in range(5)]
    total_mw = sum(total[1:])
    power_mw = figures.get("power_mw")

    # Table
    print(f"power of {os.path.basename(os.path.normpath(arguments.run))} by group, from {arguments.run}")
    if total_text:
        print(f"sign-off: {total_text}")
    print()
    print(f"{'group':<24} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'fixed':>9}"
          f" {'total':>9} {'share':>6}")
    lines = [(group, values) for group, values in sums.items() if values[0] or group in GROUPS[:3]]
    index = [group for group, _ in lines].index("clock network") + 1
    lines[index:index] = [(f"  {part}", values) for part, values in clock.items() if values[0]]
    for group, values in lines + [("total", total)]:
        share = 100.0 * sum(values[1:]) / total_mw if total_mw else 0.0
        print(f"{group:<24} {values[0]:>9,} " + " ".join(f"{value:>9.3f}" for value in values[1:])
              + f" {sum(values[1:]):>9.3f} {share:>5.1f}%")
    print("Power in mW. The fixed column is power.macro_mw, which the sign-off adds to each register file,")
    print("the partitions' own among them.")
    for cell, parts in blocks.items():
        print(f"{cell}: {sum(parts):.3f} mW a copy, from its own run")

    # Against the sign-off command's own split
    if figures:
        print()
        comparison = [
            ("clock_power_mw", "clock network", sum(sums["clock network"][1:])),
            ("sequential_power_mw", "registers", sum(sums["registers"][1:])),
            ("combinational_power_mw", "combinational logic, fillers",
             sum(sums["combinational logic"][1:]) + sum(sums["fillers, taps, decaps"][1:])),
            ("macro_power_mw", "register files, partitions",
             sum(sums["register files"][1:]) + sum(sums["hardened partitions"][1:])),
            ("internal_power_mw", "own instances, internal", own[0]),
            ("switching_power_mw", "own instances, switching", own[1]),
            ("leakage_power_mw", "own instances, leakage", own[2]),
            ("power_mw", "total", total_mw),
        ]
        print(f"{'sign-off figure':<24} {'mW':>9}   {'here':<30} {'mW':>9} {'difference':>10}")
        for figure, group, value in comparison:
            print(f"{figure:<24} {figures[figure]:>9.3f}   {group:<30} {value:>9.3f}"
                  f" {round(value - figures[figure], 4) + 0.0:>+10.4f}")

    # Verdict
    for instance, cell in ungrouped[:10]:
        failures.append(f"no group for {cell} ({instance})")
    if len(ungrouped) > 10:
        failures.append(f"{len(ungrouped) - 10} more instances without a group")
    if power_mw is not None and rows and abs(total_mw - power_mw) > TOLERANCE_MW:
        failures.append(f"total {total_mw:.3f} mW against power_mw {power_mw:.3f} mW "
                        f"(at most {TOLERANCE_MW} mW apart)")
    print()
    for failure in failures:
        print(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"power_groups: {verdict}, {len(rows):,} instances, {total_mw:.3f} mW, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
