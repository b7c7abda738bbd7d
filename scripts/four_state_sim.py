#!/usr/bin/env python3
"""Runs the four-state bench on the RTL or on netlists and judges its count of unknown control outputs."""

import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t_)(L|SL)\b")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_R)\s", re.M)
TRAFFIC = re.compile(r"^FOUR_STATE traffic ring_data_flits (\d+) tile_flits (\d+) register_acks (\d+)$", re.M)
SUMMARY = re.compile(r"^FOUR_STATE cycles (\d+) controls (\d+) unknown (\d+) empty_slots_with_unknown_bits (\d+)$", re.M)


def read_pending(path):
    pending = {}
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                parts = line.split(None, 1)
                if parts and not parts[0].startswith("#") and ":" not in parts[0]:
                    pending[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return pending


def map_netlist(source, target, models):
    """Copy of a netlist whose LVT and SLVT cells name their RVT twin, which has
    the same function, since the kit's simulation models are RVT only."""
    if not os.path.exists(source):
        raise SystemExit(f"four_state_sim: no netlist {source}")
    with open(source) as handle:
        text = FLAVOUR.sub(r"\1R", handle.read())
    missing = sorted(set(CELL.findall(text)) - models)
    if missing:
        raise SystemExit(f"four_state_sim: no model for {', '.join(missing[:3])} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="rtl or netlist, for the pending key four_state_NAME")
    parser.add_argument("--command", required=True, help="simulator command with its options, files follow")
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="*", default=[], help="netlists to run with RVT cell names")
    parser.add_argument("--models", nargs="*", default=[], help="cell model files, globs allowed")
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--probe", action="store_true", help="force an unknown onto a control output, which must be caught")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    model_files = sorted(path for pattern in arguments.models for path in glob.glob(pattern))
    if arguments.models and not model_files:
        raise SystemExit(f"four_state_sim: no cell models in {' '.join(arguments.models)}")
    models = set()
    for path in model_files:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    mapped = []
    for netlist in arguments.netlists:
        target = os.path.join(arguments.out, os.path.basename(os.path.dirname(netlist)) + "_" + os.path.basename(netlist))
        map_netlist(netlist, target, models)
        mapped.append(target)
    for path in arguments.files:
        if not os.path.exists(path):
            raise SystemExit(f"four_state_sim: no file {path}")

    command = shlex.split(arguments.command) + model_files + mapped + arguments.files
    if arguments.probe:
        command.append("+inject_x")
    log_path = os.path.join(arguments.out, "probe.log" if arguments.probe else "run.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"four_state_sim: {arguments.name} ran past {arguments.timeout} s, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    summary = SUMMARY.search(text)
    if status != 0 or not summary:
        raise SystemExit(f"four_state_sim: {arguments.name} ended with status {status} and "
                         f"{'a' if summary else 'no'} summary, see {log_path}")
    cycles, controls, unknown, empty = (int(value) for value in summary.groups())
    if cycles < arguments.min_cycles:
        raise SystemExit(f"four_state_sim: {arguments.name} checked {cycles} cycles, fewer than {arguments.min_cycles}")
    traffic = TRAFFIC.search(text)
    if not traffic or 0 in (int(value) for value in traffic.groups()):
        raise SystemExit(f"four_state_sim: {arguments.name} moved no traffic of some kind, see {log_path}")
    print(f"      {int(traffic.group(1))} data flits on the ring outputs, {int(traffic.group(2))} flits to the tile, "
          f"{int(traffic.group(3))} register acknowledges")

    for line in re.findall(r"^UNKNOWN .*$", text, re.M)[:5]:
        print(f"      {line}")
    detail = f"{unknown} unknown control outputs in {cycles} cycles of {controls} outputs"
    note = f"      {empty} empty ring slots with unknown bits (not judged)"
    if arguments.probe:
        ok = unknown > 0
        print(f"{'PASS' if ok else 'FAIL'}  probe {arguments.name}: {detail}, with one forced unknown")
        print(f"four_state_sim: probe {arguments.name} {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1

    ok = unknown == 0
    verdict = "PASS" if ok else "FAIL"
    key = f"four_state_{arguments.name}"
    pending = read_pending(arguments.pending)
    if key in pending:
        verdict = "STALE" if ok else "OPEN"
        detail += f" (pending: {pending[key]})"
    print(f"{verdict}  {arguments.name}: {detail}")
    print(note)
    failed = verdict in ("FAIL", "STALE")
    print(f"four_state_sim: {arguments.name} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
