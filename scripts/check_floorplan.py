#!/usr/bin/env python3
"""Holds a placed level and its layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")


def read_settings(path):
    """The plain 'set name value' lines of a settings file."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
                classes[match.group(1)] = kind.group(1) if kind else "CORE"
    return sizes, classes


def read_lef_pins(path, macro):
    """Centre and layer of each signal pin of one macro."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)END\s+{re.escape(macro)}", text, re.S).group(1)
    pins = {}
    for match in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
        if "USE SIGNAL" not in match.group(2):
            continue
        shape = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", match.group(2))
        x0, y0, x1, y1 = (float(v) for v in shape.groups()[1:])
        pins[match.group(1)] = (shape.group(1), (x0 + x1) / 2, (y0 + y1) / 2)
    return pins


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][unescape(name)] = (master, float(x) / units, float(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            raise SystemExit(f"check_floorplan: unplaced component in {path}: {entry.strip()[:80]}")

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if name and "USE POWER" not in entry and "USE GROUND" not in entry:
            if not (layer and place):
                raise SystemExit(f"check_floorplan: pin {name.group(1)} is not placed")
            x0, y0, x1, y1 = (float(v) / units for v in layer.groups()[1:])
            x, y = float(place.group(1)) / units, float(place.group(2)) / units
            orient = place.group(3)
            # A pin shape is given about its position, turned by its orientation.
            if orient in ("N", "FN"):
                box = (x + x0, y + y0, x + x1, y + y1)
            elif orient in ("S", "FS"):
                box = (x - x1, y - y1, x - x0, y - y0)
            elif orient in ("W", "FW"):
                box = (x - y1, y + x0, x - y0, y + x1)
            else:
                box = (x + y0, y - x1, x + y1, y - x0)
            design["pins"][unescape(name.group(1))] = (layer.group(1), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            head = re.search(r"-\s+(\S+)", entry)
            if not head:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            design["nets"][unescape(head.group(1))] = [(unescape(a), unescape(b)) for a, b in connections]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"PLACEMENT(.*?)RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                kind = "soft" if "SOFT" in match.group(1) else "partial" if "PARTIAL" in match.group(1) else "hard"
                design["blockages"].append((kind, [float(v) / units for v in match.groups()[1:]]))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        design["special_layers"] = set(re.findall(r"(?:ROUTED|NEW|SHIELD)\s+(M\d)\b", section.group(1)))
    return design


class Checker:
    """Counts failed items. An item listed in signoff/pending as floorplan_LEVEL_ITEM
    is reported but not counted, and a listed item that passes counts as failed."""

    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.failures = 0
        self.seen = set()

    def check(self, ok, item, detail):
        key = f"floorplan_{self.level}_" + re.sub(r"\W+", "_", item).strip("_")
        self.seen.add(key)
        if key in self.pending:
            verdict = "STALE" if ok else "OPEN"
            detail += f" (pending: {self.pending[key]})"
        else:
            verdict = "PASS" if ok else "FAIL"
        print(f"{verdict}  {item}: {detail}")
        if verdict in ("FAIL", "STALE"):
            self.failures += 1


def read_pending(path):
    pending = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split(None, 1)
                if parts and not parts[0].startswith("#") and ":" not in parts[0]:
                    pending[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return pending


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def component_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def edge_of(design, x, y, tolerance=0.2):
    x0, y0, x1, y1 = design["die"]
    if abs(x - x0) < tolerance:
        return "west"
    if abs(x - x1) < tolerance:
        return "east"
    if abs(y - y0) < tolerance:
        return "south"
    if abs(y - y1) < tolerance:
        return "north"
    return "inside"


def trace_chains(design, settings, checker, first_bit, chains):
    """Follows every chain from its scan input through the SI pins to its scan output."""
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            net_of[(component, pin)] = net
            loads[net].append((component, pin))
    components = design["components"]
    scan_flops = {name for name, value in components.items() if value[0].startswith("SDF")}
    plain_flops = [name for name, value in components.items() if re.match(r"^(DFF|DHL|DLL)", value[0])]
    checker.check(not plain_flops, "scan flops", f"{len(scan_flops)} scan flops, {len(plain_flops)} without scan")

    def clock_root(flop):
        net = net_of.get((flop, "CLK"))
        inversions = 0
        for _ in range(32):
            if net is None:
                return None
            for component, pin in loads[net]:
                if component == "PIN":
                    return f"{pin}/{inversions % 2}"
            driver = None
            for component, pin in loads[net]:
                master = components.get(component, ("",))[0]
                if (pin == "Y" and PASSING.match(master)) or (pin == "GCLK" and master.startswith("ICG")):
                    driver = (component, master)
            if driver is None:
                return None
            if driver[1].startswith("ICG"):
                net = net_of.get((driver[0], "CLK"))
            else:
                inversions += "INV" in driver[1]
                net = net_of.get((driver[0], "A"))
        return None

    stitched = set()
    lengths = []
    longest = int(settings["scan_max_length"])
    for bit in range(first_bit, first_bit + chains):
        port_in = f"{settings['scan_in_port']}[{bit}]"
        port_out = f"{settings['scan_out_port']}[{bit}]"
        net = next((n for n, c in design["nets"].items() if ("PIN", port_in) in c), None)
        chain = []
        ending = None
        while net is not None and len(chain) <= len(scan_flops):
            # the next scan input, behind any buffers or inverters that repair put in
            reached = []
            pending = [net]
            while pending:
                current = pending.pop()
                for component, pin in loads.get(current, []):
                    if component == "PIN" and pin == port_out:
                        ending = "port"
                    elif pin == "SI" and component in scan_flops:
                        reached.append(component)
                    elif pin == "A" and PASSING.match(components.get(component, ("",))[0]):
                        pending.append(net_of.get((component, "Y")))
            if len(reached) != 1:
                break
            flop = reached[0]
            chain.append(flop)
            net = net_of.get((flop, "QN"))
        domains = {clock_root(flop) for flop in chain}
        ok = ending == "port" and chain and len(chain) <= longest and len(domains) == 1 and None not in domains
        pattern = " ".join(settings.get("sync_first_stage_pattern", []))
        if chain and pattern and re.fullmatch(pattern.replace("*", ".*"), chain[-1]):
            ok = False
        checker.check(ok, f"scan chain {bit}", f"{len(chain)} flops (at most {longest}), domains {sorted(map(str, domains))}, "
                      f"{'ends at ' + port_out if ending else 'does not reach ' + port_out}")
        stitched.update(chain)
        lengths.append(len(chain))
    left = scan_flops - stitched
    checker.check(not left, "chains hold every scan flop", f"{len(left)} left out" + (f", such as {sorted(left)[0]}" if left else ""))

    # scan enable fans out through buffers only, none of them driving too many pins
    fanout = int(settings["scan_enable_fanout"])
    net = next((n for n, c in design["nets"].items() if ("PIN", settings["scan_enable_port"]) in c), None)
    worst = 0
    reached = 0
    pending = [net] if net else []
    while pending:
        current = pending.pop()
        sinks = [(c, p) for c, p in loads[current] if c != "PIN" and p not in ("Y", "GCLK", "QN")]
        worst = max(worst, len(sinks))
        for component, pin in sinks:
            if pin == "A" and PASSING.match(components[component][0]):
                pending.append(net_of.get((component, "Y")))
            else:
                reached += 1
    checker.check(net is not None and worst <= fanout and reached >= len(scan_flops),
                  "scan enable tree", f"{reached} enable pins, largest fanout {worst} (at most {fanout})")


def check_zones(design, settings, sizes, classes, checker):
    """The hold-buffer zones beside the register file pins stay mostly free."""
    limit = float(settings["hold_zone_density"])
    zones = [box for kind, box in design["blockages"] if kind == "soft"]
    macros = [c for c, value in design["components"].items() if classes.get(value[0]) == "BLOCK" and not value[0].startswith(settings.get("partition_master", "~"))]
    checker.check(len(zones) == len(macros), "hold zones", f"{len(zones)} zones for {len(macros)} register files")
    for box in zones:
        zone_area = (box[2] - box[0]) * (box[3] - box[1])
        used = sum(overlap(box, component_box(design, sizes, c)) for c, value in design["components"].items()
                   if classes.get(value[0]) != "BLOCK")
        checker.check(100.0 * used / zone_area <= limit, f"hold zone at {box[0]:.1f} {box[1]:.1f}",
                      f"{100.0 * used / zone_area:.0f}% filled (at most {limit:.0f})")


def check_partition(design, settings, limits, sizes, classes, checker):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    components = design["components"]

    # utilization
    area = 0.0
    for name, (master, x, y, orient) in components.items():
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core_area
    target = float(settings["target_utilization"])
    tolerance = float(settings["utilization_tolerance"])
    checker.check(abs(utilization - target) <= tolerance, "utilization",
                  f"{utilization:.1f}% of the core (target {target:.0f} +- {tolerance:.0f})")

    # macros: orientation by side, keep-out free of cells, hold zones not over their density
    macros = [name for name, value in components.items() if classes.get(value[0]) == "BLOCK"]
    halo = float(settings["macro_halo"])
    middle = (core[0] + core[2]) / 2
    boxes = {name: component_box(design, sizes, name) for name in macros}
    for name in sorted(macros):
        box = boxes[name]
        orientation = ORIENTATIONS[components[name][3]]
        expected = settings["west_orientation"] if (box[0] + box[2]) / 2 <= middle else settings["east_orientation"]
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [c for c, value in components.items()
                     if c not in boxes and classes.get(value[0]) != "BLOCK"
                     and overlap(keepout, component_box(design, sizes, c)) > 1e-6]
        checker.check(orientation == expected and not intruders, f"macro {name}",
                      f"{orientation} (expected {expected}), {len(intruders)} cells inside its {halo} um keep-out")
    check_zones(design, settings, sizes, classes, checker)

    # pins: ring ports on their edge, straight across, band ports on the south edge
    ring_layers = settings["ring_layers"]
    wrong = []
    across = []
    for name, (layer, x, y) in design["pins"].items():
        match = re.match(r"^(rw|re)_(in|out)_([a-z]+)\[(\d+)\]$", name)
        if match:
            side = "west" if match.group(1) == "rw" else "east"
            if edge_of(design, x, y) != side or layer not in ring_layers:
                wrong.append(f"{name} on the {edge_of(design, x, y)} edge on {layer}")
            if side == "west":
                twin = f"re_{'out' if match.group(2) == 'in' else 'in'}_{match.group(3)}[{match.group(4)}]"
                other = design["pins"].get(twin)
                if other is None or abs(other[2] - y) > 0.001 or other[0] != layer:
                    across.append(f"{name} and {twin}")
        elif edge_of(design, x, y) != "south" or layer != settings["band_layer"]:
            wrong.append(f"{name} on the {edge_of(design, x, y)} edge on {layer}")
    checker.check(not wrong, "pin sides", f"{len(design['pins'])} pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))
    checker.check(not across, "ring bits straight across", f"{len(across)} pairs apart" + (f", such as {across[0]}" if across else ""))
    clock = design["pins"].get(settings["clock_port"])
    checker.check(clock is not None and abs(clock[1] - (die[0] + die[2]) / 2) < 5.0, "clock pin at the band centre",
                  f"{settings['clock_port']} at x {clock[1]:.1f}" if clock else "missing")
    columns = [(die[0] + die[2]) / 2 + float(offset) for offset in settings["supply_columns"]]
    half = float(settings["supply_column_width"]) / 2
    blocked = [n for n, (layer, x, y) in design["pins"].items() if any(abs(x - c) < half for c in columns) and edge_of(design, x, y) == "south"]
    checker.check(not blocked, "supply columns free of pins", f"{len(blocked)} band pins inside them")

    # routing layers
    top = limits["routing"]["top_layer"]
    supply_top = limits["routing"].get("top_supply_layer", top)
    checker.check(settings["max_routing_layer"] == top, "routing layers",
                  f"signals {settings['min_routing_layer']} to {settings['max_routing_layer']} (limit {top})")
    high = [layer for layer, x, y in design["pins"].values() if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    checker.check(not high, "pin layers", f"{len(high)} pins above {top}")
    supply = sorted(design["special_layers"], key=LAYER_ORDER.index)
    checker.check(all(LAYER_ORDER.index(l) <= LAYER_ORDER.index(supply_top) for l in supply), "supply layers",
                  f"{' '.join(supply)} (at most {supply_top})")

    trace_chains(design, settings, checker, int(settings["scan_first_bit"]), int(settings["scan_chains"]))


def check_top(design, settings, limits, sizes, classes, checker, partition_lef):
    die = design["die"]
    components = design["components"]
    partition = settings["partition_master"]
    partitions = sorted(name for name, value in components.items() if value[0] == partition)
    boxes = {name: component_box(design, sizes, name) for name in partitions}
    expected = settings["partition_orientations"]
    checker.check(len(partitions) == len(expected), "partitions", f"{len(partitions)} placed, {len(expected)} planned")
    for name, orientation in zip(partitions, expected):
        found = ORIENTATIONS[components[name][3]]
        checker.check(found == orientation, f"partition {name}", f"{found} (expected {orientation})")

    # outline and channels
    ratio = (die[3] - die[1]) / (die[2] - die[0])
    checker.check(abs(ratio - float(settings["aspect"])) < 0.02, "outline", f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {ratio:.3f} tall to wide")
    limit = float(settings["max_channel"])
    north, south = boxes[partitions[0]], boxes[partitions[-1]]
    channels = {"north strip": die[3] - north[3], "south strip": south[1] - die[1]}
    for name, box in boxes.items():
        channels[f"west of {name}"] = box[0] - die[0]
        channels[f"east of {name}"] = die[2] - box[2]
    channels[f"between {partitions[0]} and {partitions[1]}"] = boxes[partitions[0]][1] - boxes[partitions[1]][3]
    channels[f"between {partitions[2]} and {partitions[3]}"] = boxes[partitions[2]][1] - boxes[partitions[3]][3]
    for name, width in channels.items():
        checker.check(0 < width <= limit + 0.001, f"channel {name}", f"{width:.3f} um (at most {limit:.0f})")
    band = (boxes[partitions[1]][0], boxes[partitions[2]][3], boxes[partitions[1]][2], boxes[partitions[1]][1])

    # register files in the band, turned by side, keep-outs free
    halo = float(settings["macro_halo"])
    middle = (die[0] + die[2]) / 2
    macros = [name for name, value in components.items() if classes.get(value[0]) == "BLOCK" and value[0] != partition]
    for name in sorted(macros):
        box = component_box(design, sizes, name)
        orientation = ORIENTATIONS[components[name][3]]
        centre = (box[0] + box[2]) / 2
        wanted = settings["west_orientation"] if centre <= middle else settings["east_orientation"]
        if abs(centre - middle) < 1.0:
            wanted = orientation
        inside = box[0] >= band[0] and box[2] <= band[2] and box[1] >= band[1] and box[3] <= band[3]
        keepout = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        intruders = [c for c, value in components.items() if classes.get(value[0]) != "BLOCK"
                     and overlap(keepout, component_box(design, sizes, c)) > 1e-6]
        checker.check(orientation == wanted and inside and not intruders, f"macro {name}",
                      f"{orientation} (expected {wanted}), {'in' if inside else 'outside'} the band, {len(intruders)} cells in its keep-out")
    check_zones(design, settings, sizes, classes, checker)

    # pins: ring ports in line with their partition pin, the rest on their edges
    lef_pins = read_lef_pins(partition_lef, partition)
    wrong = []
    for name, (layer, x, y) in design["pins"].items():
        edge = edge_of(design, x, y)
        ring = re.match(r"^(rw|re)(\d)_(.*)$", name)
        if ring:
            instance = partitions[int(ring.group(2))]
            pin_layer, px, py = lef_pins[f"{ring.group(1)}_{ring.group(3)}"]
            master, ix, iy, orient = components[instance]
            top_y = iy + py if orient == "N" else iy + sizes[partition][1] - py
            if edge != ("west" if ring.group(1) == "rw" else "east") or layer != pin_layer or abs(top_y - y) > 0.001:
                wrong.append(f"{name} on the {edge} edge at y {y:.3f} on {layer}, its partition pin at {top_y:.3f} on {pin_layer}")
            continue
        if any(re.fullmatch(p.replace("*", ".*"), name) for p in settings["clock_ports"]):
            ok = edge == "west" and band[1] <= y <= band[3]
        elif any(re.fullmatch(p.replace("*", ".*"), name) for p in settings["fill_north_ports"]):
            ok = edge == "north" and not (north[0] < x < north[2])
        elif any(re.fullmatch(p.replace("*", ".*"), name) for p in settings["fill_south_ports"]):
            ok = edge == "south" and not (north[0] < x < north[2])
        elif any(re.fullmatch(p.replace("*", ".*"), name) for p in settings["north_ports"]):
            ok = edge == "north"
        elif any(re.fullmatch(p.replace("*", ".*"), name) for p in settings["south_ports"]):
            ok = edge == "south"
        else:
            ok = False
        if not ok:
            wrong.append(f"{name} on the {edge} edge at {x:.2f} {y:.2f}")
    checker.check(not wrong, "pin sides", f"{len(design['pins'])} pins, {len(wrong)} misplaced" + (f", such as {wrong[0]}" if wrong else ""))

    # routing layers
    top = limits["routing"]["top_layer"]
    checker.check(settings["max_routing_layer"] == top, "routing layers",
                  f"signals {settings['min_routing_layer']} to {settings['max_routing_layer']} (limit {top})")
    high = [layer for layer, x, y in design["pins"].values() if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    checker.check(not high, "pin layers", f"{len(high)} pins above {top}")

    trace_chains(design, settings, checker, int(settings["scan_first_bit"]), int(settings["scan_chains"]))


def check_crossing(report, settings, checker):
    """Use of the crossing layer over the inner partitions, from the global route's report."""
    limit = float(settings.get("max_crossing_use", 100))
    lines = open(report).read().splitlines() if os.path.exists(report) else []
    checker.check(len(lines) == len(settings["crossing_regions"]), "crossing report", f"{len(lines)} regions in {report}")
    for line in lines:
        match = re.match(r"(\S+) use over (\S+): ([\d.]+)%.*?by (\d+) tracks", line)
        checker.check(match is not None and float(match.group(3)) <= limit and match.group(4) == "0",
                      f"{match.group(1)} over {match.group(2)}" if match else "crossing line", line.split(": ", 1)[-1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--move-pin", help="move this pin across the die first, to see the check fail")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--crossing", help="layer use report of the global route")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    with open(arguments.limits, "rb") as handle:
        limits = tomllib.load(handle)
    lefs = glob.glob(os.path.join(arguments.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    lefs += glob.glob(os.path.join(arguments.platform, "lef", "fakeregfile_*.lef")) + arguments.lef
    sizes, classes = read_lef_sizes(lefs)
    design = read_def(arguments.def_file)
    if arguments.move_pin:
        layer, x, y = design["pins"][arguments.move_pin]
        design["pins"][arguments.move_pin] = (layer, design["die"][0] + design["die"][2] - x, y)
    unknown = {value[0] for value in design["components"].values()} - set(sizes)
    if unknown:
        raise SystemExit(f"check_floorplan: no LEF for {sorted(unknown)[:3]}")

    checker = Checker(arguments.level, read_pending(arguments.pending))
    if arguments.level == "rs_ring":
        check_partition(design, settings, limits, sizes, classes, checker)
    else:
        check_top(design, settings, limits, sizes, classes, checker, arguments.lef[0])
    if arguments.crossing and settings.get("crossing_regions"):
        check_crossing(arguments.crossing, settings, checker)
    print(f"check_floorplan: {arguments.level} {'FAIL' if checker.failures else 'PASS'}, {checker.failures} failed")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
