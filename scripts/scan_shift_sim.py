#!/usr/bin/env python3
"""Scan shift through every chain of a layout netlist, traced and then simulated."""

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
from collections import defaultdict

from four_state_sim import map_netlist, read_pending

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S)
SCAN_FLOP = re.compile(r"^SDF")
PASSING = re.compile(r"^(BUF|HB|INV|CKINV)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        elif mark is not None:
            yield ("mark", mark)


def read_netlist(path):
    """Modules of a structural netlist: ports with widths and directions,
    instances with the bit nets on each pin, and assigned aliases."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    modules = {}
    position = 0

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def take(expected=None):
        nonlocal position
        kind, value = peek()
        if expected is not None and value != expected:
            raise SystemExit(f"scan_shift_sim: {path}: expected {expected!r}, found {value!r}")
        position += 1
        return value

    def range_of():
        if peek()[1] != "[":
            return None
        take("[")
        high = int(take())
        take(":")
        low = int(take())
        take("]")
        return high, low

    def bits(module):
        """Bit nets of one expression, most significant first."""
        if peek()[1] == "{":
            take("{")
            found = []
            while True:
                found += bits(module)
                if take() == "}":
                    return found
        kind, value = peek()
        if kind == "number":
            take()
            return [f"const:{value}"]
        name = take()
        if peek()[1] == "[":
            take("[")
            high = int(take())
            if peek()[1] == ":":
                take(":")
                low = int(take())
                take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        width = module.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    while peek()[0] != "end":
        if take() != "module":
            continue
        module = Module(take())
        take("(")
        while peek()[1] != ")":
            name = take()
            if name != ",":
                module.ports.append(name)
        take(")")
        take(";")
        while peek()[1] != "endmodule":
            head = take()
            if head in ("input", "output", "inout", "wire"):
                width = range_of()
                while True:
                    name = take()
                    if width:
                        module.widths[name] = width
                    if head != "wire":
                        module.directions[name] = head
                    if take() == ";":
                        break
            elif head == "assign":
                left = bits(module)
                take("=")
                right = bits(module)
                take(";")
                module.aliases += list(zip(left, right))
            else:
                cell = head
                name = take()
                take("(")
                pins = {}
                while peek()[1] != ")":
                    if take() == ",":
                        continue
                    pin = take()
                    take("(")
                    pins[pin] = bits(module) if peek()[1] != ")" else []
                    take(")")
                take(")")
                take(";")
                module.instances.append((cell, name, pins))
        take("endmodule")
        modules[module.name] = module
    return modules


class Level:
    """Connectivity of one module, with its instances' pins by bit net."""

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in module.aliases:
            parent[find(left)] = find(right)
        self.find = find
        self.loads = defaultdict(list)
        self.pin_net = {}
        for cell, name, pins in module.instances:
            for pin, nets in pins.items():
                child = modules.get(cell)
                width = child.widths.get(pin) if child else None
                for offset, net in enumerate(nets):
                    bit = f"{pin}[{width[0] - offset if width[0] >= width[1] else width[0] + offset}]" if width else pin
                    self.pin_net[(name, bit)] = find(net)
                    self.loads[find(net)].append((cell, name, bit))
        self.cells = {name: cell for cell, name, pins in module.instances}

    def port_net(self, port, bit):
        return self.find(f"{port}[{bit}]")


def trace(level, levels, port_in, port_out, bit, limit):
    """Follows one chain from port_in[bit]. Returns the flops in order, the
    number of inversions, where it ended and the child chains passed."""
    flops = []
    inversions = 0
    passed = []
    net = level.port_net(port_in, bit)
    port_out_net = level.port_net(port_out, bit)
    while True:
        if len(flops) > limit:
            return flops, inversions, "a loop", passed
        # The next scan input or the output port, behind any buffers and
        # inverters, which may also feed functional logic.
        ends = []
        reached = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            parity = reached[current]
            if current == port_out_net:
                ends.append(("port", None, None, None, parity))
            for cell, name, pin in level.loads.get(current, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    ends.append(("flop", cell, name, pin, parity))
                elif cell in levels and pin.startswith(port_in + "["):
                    ends.append(("child", cell, name, pin, parity))
                elif PASSING.match(cell) and pin == "A":
                    output = level.pin_net.get((name, "Y"))
                    if output is not None and output not in reached:
                        reached[output] = parity + cell.startswith(("INV", "CKINV"))
                        queue.append(output)
        if len(ends) != 1:
            return flops, inversions, f"{len(ends)} scan loads behind {net}", passed
        kind, cell, name, pin, parity = ends[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, "port", passed
        if kind == "flop":
            flops.append(name)
            inversions += 1
            net = level.pin_net.get((name, "QN"))
        else:
            child_bit = int(pin[len(port_in) + 1:-1])
            child_flops, child_inversions, child_end, _ = trace(levels[cell], levels, port_in, port_out, child_bit, limit)
            if child_end != "port":
                return flops, inversions, f"child chain {name} {child_bit}: {child_end}", passed
            flops += [f"{name}/{flop}" for flop in child_flops]
            inversions += child_inversions
            passed.append((name, child_bit))
            net = level.pin_net.get((name, f"{port_out}[{child_bit}]"))
        if net is None:
            return flops, inversions, f"an open output of {name}", passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlists", nargs="+", required=True, help="layout netlists: the level's and its partition's")
    parser.add_argument("--partition", help="module of the partition that the level holds")
    parser.add_argument("--copies", nargs="*", default=[], help="instances of the partition, lane 0 first")
    parser.add_argument("--partition-chains", type=int, default=0, help="chains of each partition")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--command", required=True, help="simulator command with its options, files follow")
    parser.add_argument("--files", nargs="+", required=True, help="bench and models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--break-chain", type=int, help="cut this chain in its middle first, to see the check fail")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    modules = {}
    for path in arguments.netlists:
        if not os.path.exists(path):
            raise SystemExit(f"scan_shift_sim: no netlist {path}")
        modules.update(read_netlist(path))
    if arguments.level not in modules:
        raise SystemExit(f"scan_shift_sim: no module {arguments.level} in {' '.join(arguments.netlists)}")
    levels = {name: Level(modules[name], modules) for name in [arguments.level, arguments.partition] if name}
    level = levels[arguments.level]
    width = level.module.widths.get("scan_in")
    if not width or level.module.widths.get("scan_out") != width:
        raise SystemExit(f"scan_shift_sim: {arguments.level} has no scan_in and scan_out of one width")
    chains = width[0] - width[1] + 1

    # structure
    pending = read_pending(arguments.pending)
    failures = 0
    expected = {}
    members = []
    problems = []
    for bit in range(chains):
        flops, inversions, ending, passed = trace(level, levels, "scan_in", "scan_out", bit, 10 * arguments.max_length)
        expected[bit] = (len(flops), inversions % 2)
        members += flops
        wanted = []
        if arguments.partition_chains and bit < len(arguments.copies) * arguments.partition_chains:
            wanted = [(arguments.copies[bit // arguments.partition_chains], bit % arguments.partition_chains)]
        if ending != "port":
            problems.append(f"chain {bit} ends at {ending} after {len(flops)} flops")
        elif not flops:
            problems.append(f"chain {bit} holds no flop")
        elif passed != wanted:
            problems.append(f"chain {bit} passes {passed}, not {wanted}")
        elif len(flops) > arguments.max_length:
            problems.append(f"chain {bit} holds {len(flops)} flops, more than {arguments.max_length}")
    scan_flops = [name for cell, name, pins in level.module.instances if SCAN_FLOP.match(cell)]
    for copy in arguments.copies:
        scan_flops += [f"{copy}/{name}" for cell, name, pins in modules[arguments.partition].instances if SCAN_FLOP.match(cell)]
    left = set(scan_flops) - set(members)
    twice = len(members) - len(set(members))
    if left:
        problems.append(f"{len(left)} scan flops in no chain, such as {sorted(left)[0]}")
    if twice:
        problems.append(f"{twice} scan flops in two chains")
    lengths = sorted(length for length, parity in expected.values())
    print(f"      {arguments.level}: {chains} chains, {len(set(members))} of {len(scan_flops)} scan flops, "
          f"{lengths[0]} to {lengths[-1]} flops a chain")
    for problem in problems[:10]:
        print(f"      {problem}")

    # pattern
    # A random word a cycle, long enough to fill the longest chain and then
    # show 40 words at every output.
    cycles = max(lengths) + 40
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    pattern_path = os.path.abspath(os.path.join(arguments.out, "pattern.mem"))
    with open(pattern_path, "w") as handle:
        for word in pattern:
            handle.write("".join(str(value) for value in reversed(word)) + "\n")

    # run
    models = set(modules)
    for path in arguments.files:
        with open(path) as handle:
            models.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    mapped = []
    for number, netlist in enumerate(arguments.netlists):
        target = os.path.join(arguments.out, f"netlist_{number}.v")
        map_netlist(netlist, target, models)
        mapped.append(target)
    broken = None
    if arguments.break_chain is not None:
        chain_flops = trace(level, levels, "scan_in", "scan_out", arguments.break_chain, 10 * arguments.max_length)[0]
        broken = chain_flops[len(chain_flops) // 2]
        if "/" in broken:
            raise SystemExit("scan_shift_sim: the probe cuts a chain of the level's own flops")
        with open(mapped[0]) as handle:
            text = handle.read()
        found = re.search(r"\s\\?" + re.escape(broken) + r"\s+\(", text)
        at = found.start() if found else -1
        end = text.find(";", at)
        cut = re.compile(r"\.SI\([^)]*\)")
        if at < 0 or not cut.search(text, at, end):
            raise SystemExit(f"scan_shift_sim: no SI pin of {broken} to cut")
        text = text[:at] + cut.sub(".SI(1'b0)", text[at:end], count=1) + text[end:]
        with open(mapped[0], "w") as handle:
            handle.write(text)
    command = shlex.split(arguments.command) + mapped + arguments.files + [f"+pattern={pattern_path}", f"+cycles={cycles}"]
    log_path = os.path.join(arguments.out, "probe.log" if broken else "run.log")
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise SystemExit(f"scan_shift_sim: {arguments.level} ran past {arguments.timeout} s, see {log_path}")
    with open(log_path) as handle:
        samples = {int(k): word for k, word in re.findall(r"^SCAN (\d+) ([01xXzZ]+)$", handle.read(), re.M)}
    if status != 0 or len(samples) != cycles or any(len(word) != chains for word in samples.values()):
        raise SystemExit(f"scan_shift_sim: {arguments.level} ended with status {status} and {len(samples)} of "
                         f"{cycles} samples, see {log_path}")

    # judge
    # Sample k is taken after k shifts, so chain i of length L shows unknown
    # values until sample L and then input word k - L, inverted if the
    # chain inverts an odd number of times.
    wrong = []
    for bit in range(chains):
        length, parity = expected[bit]
        outputs = [samples[k][chains - 1 - bit] for k in range(cycles)]
        known = next((k for k, value in enumerate(outputs) if value in "01"), None)
        mismatches = sum(1 for k in range(max(length, 1), cycles)
                         if outputs[k] != str(pattern[k - length][bit] ^ parity))
        if known != length or mismatches:
            wrong.append(f"chain {bit}: {length} flops traced, output known from shift {known}, "
                         f"{mismatches} of {cycles - length} words wrong")
    for line in wrong[:10]:
        print(f"      {line}")

    if broken is not None:
        ok = any(line.startswith(f"chain {arguments.break_chain}:") for line in wrong)
        print(f"{'PASS' if ok else 'FAIL'}  probe {arguments.level}: chain {arguments.break_chain} cut at {broken} "
              f"{'was seen' if ok else 'went unseen'}")
        print(f"scan_shift_sim: probe {arguments.level} {'PASS' if ok else 'FAIL'}")
        return 0 if ok else 1

    for item, ok, detail in [
            ("structure", not problems, f"{chains} chains traced, {len(problems)} faults"),
            ("shift", not wrong, f"{chains - len(wrong)} of {chains} chains give back {cycles} words, each after its own length")]:
        verdict = "PASS" if ok else "FAIL"
        for key in (f"scan_shift_{arguments.level}_{item}", f"scan_shift_{arguments.level}"):
            if key in pending:
                verdict = "STALE" if ok else "OPEN"
                detail += f" (pending: {pending[key]})"
                break
        print(f"{verdict}  {arguments.level} {item}: {detail}")
        failures += verdict in ("FAIL", "STALE")
    print(f"scan_shift_sim: {arguments.level} {'FAIL' if failures else 'PASS'}, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
