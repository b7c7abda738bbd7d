#!/usr/bin/env python3
"""Functional patch of a routed netlist from a new synthesized netlist.

We compare the two netlists by random simulation, with registers, block pins
and ports as the named leaves they share. From each input of a register,
block or output port whose signal changes, we walk down the layout's cone as
long as its gates give the new signal from new versions of their inputs.
Where that stops, the net gets one AND or OR gate behind its old driver with
a cheap correcting signal of the new netlist, or failing that its cone is
copied from the new netlist. Where the walk reaches a register, block pin or
port, or a net whose other loads keep its old signal, the one input pin that
wants the new signal is moved to a net that carries it, and the gate keeps
its place. New cells reuse every layout net that carries one of their
signals. The patched layout netlist is simulated again, and the edits are
written as a script for the layout database.
"""

import argparse
import copy
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

WIDTH = 8192
# Most cells a correcting signal may need for a net to be patched by one gate
# behind its old driver, rather than rebuilt from the new netlist.
SPLIT_COST = 12
MASK = (1 << WIDTH) - 1
SCAN_TWIN = re.compile(r"^DFF([HL])QNx(\d)_(.*)$")


# Libraries

def read_liberty(paths):
    """Cell name -> {'pins': {pin: dir}, 'functions': {pin: expr}, 'kind': str}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, match in enumerate(starts):
            name = match.group(1)
            if name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            cell = {"pins": {}, "functions": {}, "kind": "comb"}
            if re.search(r"\bff\s*\(", body):
                cell["kind"] = "flop"
            elif "clock_gating_integrated_cell" in body:
                cell["kind"] = "gate"
            elif re.search(r"\blatch\s*\(", body):
                cell["kind"] = "latch"
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end():pin.end() + 4000]
                chunk = chunk[:re.search(r"\bpin\s*\(|$", chunk).start()]
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if not direction or direction.group(1) == "internal":
                    continue
                cell["pins"][pin.group(1)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
                if function and direction.group(1) == "output":
                    cell["functions"][pin.group(1)] = function.group(1)
            if name.startswith("TIEHI"):
                cell["kind"] = "tie"
                cell["functions"] = {pin: "1" for pin, way in cell["pins"].items() if way == "output"}
            elif name.startswith("TIELO"):
                cell["kind"] = "tie"
                cell["functions"] = {pin: "0" for pin, way in cell["pins"].items() if way == "output"}
            cells[name] = cell
    return cells


def read_lef_macros(paths, cells):
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            if macro.group(1) in cells:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1).lower() if direction else "input"
            cells[macro.group(1)] = {"pins": pins, "functions": {}, "kind": "macro" if pins else "empty"}


def compile_function(expression):
    """A Liberty function as Python over integers (bitwise, unmasked)."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"([\w\]])\s+(?=[\w(~])", r"\1 & ", text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    code = compile(text.strip(), expression, "eval")
    return names, code


# Netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|\d+|[(){},;.:]")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.library = cells
        self.instances = {}        # name -> [master, {pin: net}]
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.parse(path)
        self.index()

    @staticmethod
    def clean(token):
        if token.startswith("\\"):
            return token[1:]
        return token

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statement = []
        statements = []
        for token in tokens:
            if token == ";":
                statements.append(statement)
                statement = []
            else:
                statement.append(token)
        for words in statements:
            if not words:
                continue
            head = words[0]
            if head in ("module", "endmodule"):
                if head == "endmodule" and len(words) > 1:
                    words = words[1:]
                    head = words[0]
                else:
                    continue
            if head in ("input", "output", "wire", "inout"):
                width = None
                rest = words[1:]
                if rest and rest[0].startswith("["):
                    numbers = [int(value) for value in re.findall(r"\d+", rest[0])]
                    width = numbers
                    rest = rest[1:]
                for name in rest:
                    if name == ",":
                        continue
                    name = self.clean(name)
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in self.span(width)]
                    if width is not None:
                        self.widths[name] = width
                    if head == "input":
                        self.inputs.extend(bits)
                    elif head == "output":
                        self.outputs.extend(bits)
                continue
            if head == "assign":
                raise SystemExit(f"patch: {path} holds an assign, which this reader does not take")
            master = head
            name = self.clean(words[1])
            pins = {}
            cursor = 3
            while cursor < len(words):
                if words[cursor] != ".":
                    cursor += 1
                    continue
                pin = words[cursor + 1]
                depth = 0
                cursor += 2
                expression = []
                while cursor < len(words):
                    word = words[cursor]
                    if word == "(":
                        depth += 1
                        if depth == 1:
                            cursor += 1
                            continue
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            cursor += 1
                            break
                    expression.append(word)
                    cursor += 1
                bits = self.expand(expression)
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        if bit is not None:
                            pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            self.instances[name] = [master, pins]

    @staticmethod
    def span(numbers):
        if len(numbers) == 1:
            return [numbers[0]]
        high, low = numbers
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    def expand(self, expression):
        if not expression:
            return [None]
        words = [word for word in expression if word not in ("{", "}")]
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            if re.match(r"\d+'", word):
                kind, digits = word.split("'")[1][0], word.split("'")[1][1:]
                value = int(digits.replace("_", ""), {"b": 2, "h": 16, "d": 10}[kind])
                size = int(word.split("'")[0])
                bits.extend(f"1'b{(value >> bit) & 1}" for bit in reversed(range(size)))
                index += 1
                continue
            name = self.clean(word)
            if index + 1 < len(words) and words[index + 1].startswith("["):
                numbers = [int(value) for value in re.findall(r"\d+", words[index + 1])]
                bits.extend(f"{name}[{bit}]" for bit in self.span(numbers))
                index += 2
                continue
            if name in self.widths:
                bits.extend(f"{name}[{bit}]" for bit in self.span(self.widths[name]))
            else:
                bits.append(name)
            index += 1
        return bits

    def kind(self, name):
        master = self.instances[name][0]
        cell = self.library.get(master)
        if cell is None:
            raise SystemExit(f"patch: no library view of {master} ({name} in {self.path})")
        return cell["kind"]

    def direction(self, name, pin):
        cell = self.library[self.instances[name][0]]
        direction = cell["pins"].get(pin)
        if direction is None and "[" in pin:
            direction = cell["pins"].get(pin.split("[")[0])
        return direction

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if self.direction(name, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_buffer(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["kind"] == "comb" and list(cell["functions"].values()) == ["A"]

    def is_inverter(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["kind"] == "comb" and list(cell["functions"].values()) == ["!A"]

    def source(self, net):
        """As root, with pairs of inverters walked through too."""
        while True:
            net, name = self.root(net)
            if name is None or not self.is_inverter(name):
                return net, name
            inner, inner_name = self.root(self.instances[name][1].get("A"))
            if inner_name is None or not self.is_inverter(inner_name):
                return net, name
            net = self.instances[inner_name][1].get("A")

    def root(self, net):
        """The net and its driving cell with buffers walked through."""
        while net in self.driver:
            name, _ = self.driver[net]
            if not self.is_buffer(name):
                return net, name
            net = self.instances[name][1].get("A")
        return net, None


def module_of(name):
    """The module that a cell of the flat netlist was synthesized in, if its
    name tells: the part before its last dot."""
    if not name.startswith("u_") or "." not in name:
        return None
    return name.rsplit(".", 1)[0]


# Simulation

def leaf(key):
    """A leaf's random word. Its parts lean towards 1 or 0 by turns, so that
    wide ANDs and ORs, as in a counter that reaches 16, see both values."""
    draw = random.Random(key)
    part = WIDTH // 8
    word = 0
    for shift, (terms, combine) in enumerate([(1, "and"), (1, "and"), (2, "or"), (2, "and"),
                                               (3, "or"), (3, "and"), (5, "or"), (5, "and")]):
        bits = draw.getrandbits(part)
        for _ in range(terms - 1):
            other = draw.getrandbits(part)
            bits = bits | other if combine == "or" else bits & other
        word |= bits << (shift * part)
    return word


class Simulation:
    """Signals of a netlist as random words. Registers named in idle hold 0."""

    def __init__(self, netlist, clock_ports, idle=(), forced=None):
        self.netlist = netlist
        self.clock_ports = set(clock_ports)
        self.idle = set(idle)
        self.forced = forced or {}
        self.values = {}
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(self.netlist.library[master]["functions"][pin])
        return self.compiled[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            result = self.direct(current)
            if result is not None:
                self.values[current] = result
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            names, code = self.function(master, pin)
            missing = [pins.get(input_pin) for input_pin in names if pins.get(input_pin) not in self.values]
            missing = [item for item in missing if item is not None]
            if missing:
                if len(stack) > 100000:
                    raise SystemExit(f"patch: a loop of logic through {current}")
                stack.extend(missing)
                continue
            scope = {input_pin: self.values.get(pins.get(input_pin), 0) for input_pin in names}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def direct(self, net):
        """Value of a net that needs no gate below it, else None."""
        if net in self.forced:
            return self.forced[net]
        if net.startswith("1'b"):
            return MASK if net.endswith("1") else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            if net in self.clock_ports:
                return leaf("clock:" + net)
            return leaf("port:" + net)
        name, pin = driver
        master = self.netlist.instances[name][0]
        kind = self.netlist.library[master]["kind"]
        if kind == "flop":
            state = 0 if name in self.idle else leaf("register:" + name)
            return state if pin == "Q" else ~state & MASK
        if kind in ("macro", "latch"):
            return leaf(f"pin:{name}/{pin}")
        if kind == "gate":
            return leaf("clock:" + name)
        if kind == "tie":
            return MASK if self.netlist.library[master]["functions"][pin] == "1" else 0
        return None

    def gate(self, name, inputs):
        """Output of a single-output gate for the given input words."""
        master, pins = self.netlist.instances[name]
        output = next(pin for pin in pins if self.netlist.direction(name, pin) == "output")
        names, code = self.function(master, output)
        return eval(code, {}, {pin: inputs.get(pin, 0) for pin in names}) & MASK


def endpoints(netlist, skip_ports, clock_ports):
    """Key -> net for every register input, clock gate enable, block input and output port."""
    points = {}
    clocks = set(clock_ports)
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "flop" and "D" in pins:
            points["register:" + name] = pins["D"]
        elif kind == "gate" and "ENA" in pins:
            points["enable:" + name] = pins["ENA"]
        elif kind == "macro":
            for pin, net in pins.items():
                if net is None or netlist.direction(name, pin) != "input":
                    continue
                root, driver = netlist.root(net)
                if root in clocks or (driver and netlist.kind(driver) == "gate"):
                    continue
                points[f"pin:{name}/{pin}"] = net
    for port in netlist.outputs:
        if not any(re.fullmatch(pattern, port) for pattern in skip_ports):
            points["port:" + port] = port
    return points


# Patch

class Patch:
    """Layout nets that take a new signal, found from the inputs that change.

    A changed input asks its layout net for the new netlist's signal. If the
    gate that drives the net gives that signal once its inputs carry their
    new versions, the inputs are asked in turn; otherwise the net itself is
    patched. A layout net's new version is a signal of the new netlist that
    equals it while every new register is idle at 0, the state in which the
    change does nothing.
    """

    def __init__(self, layout, layout_sim, new, new_sim, idle_sim, old_reads=frozenset()):
        self.layout = layout
        self.old_reads = old_reads
        self.ambiguous = set()     # leaf values whose module reads them in both signals
        self.layout_sim = layout_sim
        self.new = new
        self.new_sim = new_sim
        self.versions = defaultdict(set)
        self.source = {}
        for net in new.inputs + list(new.driver):
            value = new_sim.value(net)
            self.versions[idle_sim.value(net)].add(value)
            root, _ = new.root(net)
            self.source.setdefault(value, root)
        # What the cells of each module of the new netlist read, by idle
        # value: a leaf of the layout that two modules read in two versions
        # takes, for a gate of each, the version that its module reads.
        self.reads = defaultdict(lambda: defaultdict(set))
        for name, (master, pins) in new.instances.items():
            module = module_of(name)
            if module is None or new.kind(name) != "comb":
                continue
            for pin, net in pins.items():
                if net is not None and new.direction(name, pin) == "input":
                    self.reads[module][idle_sim.value(net)].add(new_sim.value(net))
        self.modules = {}
        self.propagated = {}
        self.recipes = {}          # signal -> layout gate and its input signals that give it
        self.splits = {}           # layout root net -> (gate, correcting signal)
        self.corrections = self.correcting_signals(layout, idle_sim)
        self.required = {}         # layout root net -> new signal
        self.roots = {}            # layout root net to patch -> new signal
        self.inputs = {}           # input key -> new signal, for inputs reconnected
        self.load_pins = {}        # (layout gate, input pin) -> new signal, for gate inputs moved

    def correcting_signals(self, layout, idle_sim):
        """Signals of the new netlist that the change brings, with the cells
        each needs beyond what the layout has, cheapest first."""
        present = {self.layout_sim.value(net) for net in layout.inputs + list(layout.driver)}
        cones = {}

        def cone(net):
            if net in cones:
                return cones[net]
            pending = [net]
            while pending:
                current = pending[-1]
                if current in cones:
                    pending.pop()
                    continue
                root, gate = self.new.source(current)
                if self.new_sim.value(current) in present or gate is None or self.new.kind(gate) not in ("comb", "tie"):
                    cones[current] = frozenset()
                    pending.pop()
                    continue
                inputs = [input_net for pin, input_net in self.new.instances[gate][1].items()
                          if input_net is not None and self.new.direction(gate, pin) == "input"]
                missing = [input_net for input_net in inputs if input_net not in cones]
                if missing:
                    pending.extend(missing)
                    continue
                cones[current] = frozenset({root}).union(*(cones[input_net] for input_net in inputs))
                pending.pop()
            return cones[net]

        found = {}
        for net in self.new.driver:
            value = self.new_sim.value(net)
            if value == idle_sim.value(net) or value in found:
                continue
            root, gate = self.new.source(net)
            if gate is None or self.new.kind(gate) not in ("comb", "tie"):
                cost = 1
            else:
                cost = len(cone(net))
            found[value] = cost
            complement = value ^ MASK
            if complement not in found or found[complement] > cost + 1:
                found.setdefault(complement, cost + 1)
        return sorted(found.items(), key=lambda item: item[1])

    def split(self, old, target):
        """A gate behind a net's old driver that gives the target, if a cheap
        correcting signal serves: an AND where the change only drops ones,
        an OR where it only adds them."""
        shapes = []
        if target & ~old & MASK == 0:
            shapes.append(("and", old))
        if old & ~target & MASK == 0:
            shapes.append(("or", ~old & MASK))
        for value, cost in self.corrections:
            if cost > SPLIT_COST:
                break
            for shape, care in shapes:
                if value & care == target & care:
                    return shape, value
        return None

    def match(self, key, layout_net, target, current):
        """Walk down from an input whose signal is wrong in the current
        state of the patch."""
        pending = [(layout_net, target, None, None)]
        walked = set()
        while pending:
            net, target, parent, load = pending.pop()
            root, gate = self.layout.root(net)
            known = self.required.get(root)
            if known is not None and known != target:
                # Its other loads want another signal, so this load's pin
                # moves to a net of its own.
                self.move_load(key, parent, load, target)
                continue
            if current.value(root) == target:
                self.required.setdefault(root, target)
                continue
            if gate is None or self.layout.kind(gate) != "comb":
                # A register, block or port can't take another signal, so the
                # pin that reads it moves to a net that carries the new one.
                self.move_load(key, parent, load, target)
                continue
            self.required[root] = target
            if root in walked:
                continue
            walked.add(root)
            inputs = self.input_versions(gate, target, current)
            if inputs is None:
                split = self.split(current.value(root), target)
                if split is None:
                    self.roots[root] = target
                else:
                    self.splits[root] = split
                continue
            pending.extend((input_net, input_target, (root, target), (gate, pin))
                           for pin, input_net, input_target in inputs)

    def move_load(self, key, parent, load, target):
        if load is None:
            self.inputs[key] = target
        else:
            known = self.load_pins.get(load)
            if known is not None and known != target:
                # The gate is asked for two signals: it is patched whole.
                self.patch_above(key, parent, target)
            else:
                self.load_pins[load] = target

    def patch_above(self, key, parent, target):
        if parent is None:
            self.inputs[key] = target
        else:
            self.roots[parent[0]] = parent[1]

    def changed_versions(self, value):
        """Signals of the new netlist that equal the value while the new
        registers are idle and differ from it otherwise, or whose
        complements do."""
        changed = [version for version in self.versions.get(value, ()) if version != value]
        changed += [version ^ MASK for version in self.versions.get(value ^ MASK, ()) if version != value ^ MASK]
        return list(dict.fromkeys(changed))

    def layout_module(self, gate):
        """The module of a layout gate: from its name, or for a gate that
        repair made, from the nearest named gate that it drives."""
        if gate in self.modules:
            return self.modules[gate]
        module = module_of(gate)
        seen = {gate}
        front = [gate]
        for _ in range(6):
            if module is not None:
                break
            following = []
            for name in front:
                for pin, net in self.layout.instances[name][1].items():
                    if net is None or self.layout.direction(name, pin) != "output":
                        continue
                    for load, _ in self.layout.loads.get(net, []):
                        if load in seen or self.layout.kind(load) != "comb":
                            continue
                        seen.add(load)
                        if module is None and module_of(load) is not None:
                            module = module_of(load)
                        following.append(load)
            front = following
        self.modules[gate] = module
        return module

    def leaf_version(self, value, module):
        """The new version of a register, block pin or port that a gate of
        the module reads: the one changed signal that the module's cells read
        in the new netlist, else the old signal if the module reads it and
        it is among old_reads, else the one changed signal of the whole
        netlist, else the old signal."""
        if module is not None and module in self.reads:
            reads = self.reads[module]
            read = set(reads.get(value, ())) | {version ^ MASK for version in reads.get(value ^ MASK, ())}
            changed = [version for version in read if version != value]
            if value not in read and len(changed) == 1:
                return changed[0]
            if value in read and not changed:
                return value
            if value in read:
                # The module reads the leaf both as it was and in a changed
                # signal: the walk takes one reading, and main() tries the
                # other (old_reads).
                self.ambiguous.add(value)
                if value in self.old_reads:
                    return value
        changed = self.changed_versions(value)
        return changed[0] if len(changed) == 1 else value

    def version(self, net, module=None):
        """A layout net's new version: its one changed version in the new
        netlist, else what its gate gives from its inputs' new versions. A
        register, block pin or port takes the version that the reading
        gate's module reads."""
        root, gate = self.layout.root(net)
        if gate is None or self.layout.kind(gate) != "comb":
            return self.leaf_version(self.layout_sim.value(net), module)
        if net in self.propagated:
            return self.propagated[net]
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.propagated:
                pending.pop()
                continue
            root, gate = self.layout.root(current)
            pins = self.layout.instances[gate][1]
            module = self.layout_module(gate)
            inputs = {pin: net for pin, net in pins.items()
                      if net is not None and self.layout.direction(gate, pin) == "input"}
            values = {}
            missing = []
            for pin, input_net in inputs.items():
                input_root, input_gate = self.layout.root(input_net)
                if input_gate is None or self.layout.kind(input_gate) != "comb":
                    values[pin] = self.leaf_version(self.layout_sim.value(input_net), module)
                elif input_net in self.propagated:
                    values[pin] = self.propagated[input_net]
                else:
                    missing.append(input_net)
            if missing:
                pending.extend(missing)
                continue
            self.propagated[current] = self.layout_sim.gate(gate, values)
            if self.propagated[current] not in values.values():
                self.recipes.setdefault(self.propagated[current], (gate, values))
            pending.pop()
        return self.propagated[net]

    def input_versions(self, gate, target, current):
        """New versions of the gate's inputs that give the target, if any."""
        pins = self.layout.instances[gate][1]
        names = [pin for pin, net in pins.items() if net is not None and self.layout.direction(gate, pin) == "input"]
        choices = []
        for pin in names:
            value = self.layout_sim.value(pins[pin])
            root, _ = self.layout.root(pins[pin])
            if root in self.required:
                choices.append([self.required[root]])
                continue
            versions = [self.version(pins[pin], self.layout_module(gate)), current.value(pins[pin]), value]
            # A net that the new netlist holds in one changed version may
            # take that version where its own gates give another.
            unique = self.changed_versions(value)
            if len(unique) == 1:
                versions.insert(1, unique[0])
            versions += self.changed_versions(value)[:3]
            choices.append(list(dict.fromkeys(versions)))
        for combination in itertools.islice(itertools.product(*choices), 1024):
            if self.layout_sim.gate(gate, dict(zip(names, combination))) == target:
                if target not in combination:
                    self.recipes.setdefault(target, (gate, dict(zip(names, combination))))
                return [(pin, pins[pin], value) for pin, value in zip(names, combination)]
        return None


def with_moved_loads(netlist, load_pins):
    """A copy of the netlist whose moved input pins read nets of their own,
    and the values that those nets are to carry."""
    moved = copy.copy(netlist)
    moved.instances = dict(netlist.instances)
    values = {}
    for number, ((name, pin), value) in enumerate(sorted(load_pins.items())):
        master, pins = moved.instances[name]
        pins = dict(pins)
        net = f"__moved_load_{number}"
        pins[pin] = net
        moved.instances[name] = [master, pins]
        values[net] = value
    moved.index()
    return moved, values


def layout_fanout(netlist, nets):
    """Nets whose signal depends on any of the given nets through logic."""
    seen = set(nets)
    pending = list(nets)
    while pending:
        net = pending.pop()
        for name, _ in netlist.loads.get(net, []):
            if netlist.kind(name) != "comb":
                continue
            for pin, out in netlist.instances[name][1].items():
                if out is not None and netlist.direction(name, pin) == "output" and out not in seen:
                    seen.add(out)
                    pending.append(out)
    return seen


class Builder:
    """New cells that make the wanted signals in the layout."""

    def __init__(self, layout, new, new_sim, patch, available, prefix, inverter):
        self.layout = layout
        self.new = new
        self.new_sim = new_sim
        self.patch = patch
        self.available = available
        self.prefix = prefix
        self.inverter = inverter
        self.added = []            # [name, master, {pin: net}]
        self.nets = []
        self.built = {}            # signal -> layout net that now carries it
        self.busy = set()          # signals whose cones are being made
        self.merged = []           # (net whose loads move, net that takes them)
        self.count = 0

    def fresh(self, kind):
        self.count += 1
        return f"{self.prefix}{kind}{self.count}"

    def output_net(self, target):
        if target is not None:
            return target
        net = self.fresh("net")
        self.nets.append(net)
        return net

    def signal(self, value, target=None, net=None):
        """A layout net that carries the signal; target names the net to
        drive, and net is the new netlist's net that asks for it."""
        made = self.built.get(value, self.available.get(value))
        if made is not None:
            if target is not None and made != target:
                # The net to patch takes its loads over to the net that
                # already carries the signal.
                self.merged.append((target, made))
            return made
        if value in self.busy:
            # A gate of the cone passes this signal on (two inverters, say),
            # so the net further down is made instead.
            if net is None:
                raise SystemExit("patch: a wanted signal depends on itself")
            return self.copy(net, value, target)
        if value in self.patch.source:
            return self.copy(self.patch.source[value], value, target)
        if value in self.patch.recipes:
            gate, inputs = self.patch.recipes[value]
            master, pins = self.layout.instances[gate]
            output_pin = next(pin for pin in pins if self.layout.direction(gate, pin) == "output")
            self.busy.add(value)
            connections = {pin: self.signal(input_value) for pin, input_value in inputs.items()}
            self.busy.discard(value)
            connections[output_pin] = self.output_net(target)
            self.built.setdefault(value, connections[output_pin])
            self.added.append([self.fresh("cell"), master, connections])
            return connections[output_pin]
        complement = value ^ MASK
        if complement in self.built or complement in self.available or complement in self.patch.source:
            output = self.output_net(target)
            self.built.setdefault(value, output)
            self.added.append([self.fresh("cell"), self.inverter, {"A": self.signal(complement), "Y": output}])
            return output
        raise SystemExit("patch: a wanted signal has no source in either netlist")

    def copy(self, net, value, target):
        """The new netlist's gate for a net, with its inputs made in turn."""
        root, gate = self.new.source(net)
        if gate is None or self.new.kind(gate) not in ("comb", "tie"):
            raise SystemExit(f"patch: {net} of the new netlist has no source in the layout")
        master, pins = self.new.instances[gate]
        inputs = {pin: input_net for pin, input_net in pins.items()
                  if input_net is not None and self.new.direction(gate, pin) == "input"}
        same = next((input_net for input_net in inputs.values() if self.new_sim.value(input_net) == value), None)
        if same is not None:
            # The gate passes one of its inputs unchanged, so that input's
            # source serves.
            return self.copy(same, value, target)
        self.busy.add(value)
        connections = {pin: self.signal(self.new_sim.value(input_net), net=input_net) for pin, input_net in inputs.items()}
        self.busy.discard(value)
        output = self.output_net(target)
        connections[self.new.driver[root][1]] = output
        self.built.setdefault(value, output)
        self.added.append([self.fresh("cell"), master, connections])
        return output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", default=[])
    parser.add_argument("--clock-ports", nargs="+", default=[])
    parser.add_argument("--skip-ports", nargs="+", default=[], help="output ports left out, as regular expressions")
    parser.add_argument("--inverter", default="INVx2_ASAP7_75t_R")
    parser.add_argument("--and-gate", default="AND2x2_ASAP7_75t_R")
    parser.add_argument("--or-gate", default="OR2x2_ASAP7_75t_R")
    parser.add_argument("--tcl", required=True, help="database edits, written here")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--probe", action="store_true", help="leave out the first gate of the patch, which must be caught")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    read_lef_macros(arguments.lef, cells)
    layout = Netlist(arguments.layout, cells)
    new = Netlist(arguments.new, cells)

    # Inputs of both
    layout_points = endpoints(layout, arguments.skip_ports, arguments.clock_ports)
    new_points = endpoints(new, arguments.skip_ports, arguments.clock_ports)
    lost = sorted(set(layout_points) - set(new_points))
    if lost:
        raise SystemExit(f"patch: {len(lost)} inputs of the layout are gone from the new netlist, {lost[0]} the first")
    added_registers = sorted(key[len("register:"):] for key in set(new_points) - set(layout_points)
                             if key.startswith("register:"))
    others = sorted(key for key in set(new_points) - set(layout_points) if not key.startswith("register:"))
    if others:
        raise SystemExit(f"patch: the new netlist has inputs that the layout lacks, {others[0]} the first")

    layout_sim = Simulation(layout, arguments.clock_ports)
    new_sim = Simulation(new, arguments.clock_ports)
    idle_sim = Simulation(new, arguments.clock_ports, added_registers)
    changed = sorted(key for key in layout_points
                     if new_sim.value(new_points[key]) != layout_sim.value(layout_points[key]))
    busy = [key for key in changed if idle_sim.value(new_points[key]) != layout_sim.value(layout_points[key])]

    def plan(old_reads):
        """The patch with the given ambiguous leaves read in their old signal."""
        # Rounds of the walk: a patched net can upset inputs that shared its
        # old signal, and those are walked again with the patch in place.
        patch = Patch(layout, layout_sim, new, new_sim, idle_sim, old_reads)
        current = layout_sim
        for _ in range(10):
            upset = [key for key in layout_points if current.value(layout_points[key]) != new_sim.value(new_points[key])
                     and key not in patch.inputs]
            if not upset:
                break
            for key in upset:
                patch.match(key, layout_points[key], new_sim.value(new_points[key]), current)
            forced = dict(patch.roots)
            forced.update((root, patch.required[root]) for root in patch.splits)
            moved, moved_values = with_moved_loads(layout, patch.load_pins)
            forced.update(moved_values)
            current = Simulation(moved, arguments.clock_ports, forced=forced)

        # Layout nets whose signal stays are free to reuse, a buffer's input
        # before its output.
        moved_outputs = [net for (name, _) in patch.load_pins
                         for pin, net in layout.instances[name][1].items()
                         if net is not None and layout.direction(name, pin) == "output"]
        moving = layout_fanout(layout, list(patch.roots) + list(patch.splits) + moved_outputs)
        available = {}
        for net in layout.inputs + list(layout.driver):
            if net in moving:
                continue
            root, _ = layout.root(net)
            if root in moving:
                continue
            available.setdefault(layout_sim.value(net), root)

        builder = Builder(layout, new, new_sim, patch, available, arguments.prefix, arguments.inverter)
        for register in added_registers:
            master, pins = new.instances[register]
            twin = SCAN_TWIN.match(master)
            if not twin:
                raise SystemExit(f"patch: new register {register} is a {master}, which has no scan twin")
            output = builder.fresh("net")
            builder.nets.append(output)
            builder.built[new_sim.value(pins["QN"])] = output
            builder.added.append([register, f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}", {"QN": output}])

        reconnect = []
        gates = {"and": arguments.and_gate, "or": arguments.or_gate}
        for layout_root, (shape, value) in sorted(patch.splits.items()):
            kept = builder.fresh("net")
            builder.nets.append(kept)
            name, pin = layout.driver[layout_root]
            reconnect.append((name, pin, kept))
            builder.added.append([builder.fresh("cell"), gates[shape], {"A": kept, "B": builder.signal(value), "Y": layout_root}])

        disconnect = []
        for layout_root, value in sorted(patch.roots.items()):
            driver = layout.driver.get(layout_root)
            builder.signal(value, layout_root)
            if driver:
                disconnect.append(driver)

        # The new registers' inputs close no loop, so they may also read layout
        # nets that the patch gives their new signals.
        for layout_root, value in patch.required.items():
            builder.available.setdefault(value, layout_root)
        for register in added_registers:
            pins = new.instances[register][1]
            connections = next(item for item in builder.added if item[0] == register)[2]
            connections["D"] = builder.signal(new_sim.value(pins["D"]))

        for (name, pin), value in sorted(patch.load_pins.items()):
            reconnect.append((name, pin, builder.signal(value)))
        for key, value in sorted(patch.inputs.items()):
            kind, _, rest = key.partition(":")
            if kind == "port":
                raise SystemExit(f"patch: output port {rest} would need another driver")
            name, pin = {"register": (rest, "D"), "enable": (rest, "ENA")}.get(kind) or rest.rsplit("/", 1)
            reconnect.append((name, pin, builder.signal(value)))
        return patch, builder, reconnect, disconnect

    # A leaf that a module reads both as it was and in a changed signal is
    # ambiguous: the walk takes the changed one unless the leaf is among
    # old_reads. Each ambiguous leaf is tried the other way in turn, in a
    # fixed order, and kept so when the patch then adds fewer cells. Every
    # patch tried is simulated in full below only once chosen, and the
    # equivalence check proves the routed result.
    old_reads = frozenset()
    patch, builder, reconnect, disconnect = plan(old_reads)
    tried = set()
    while True:
        pending = sorted(patch.ambiguous - old_reads - tried)
        if not pending:
            break
        for value in pending:
            tried.add(value)
            try:
                trial = plan(old_reads | {value})
            except SystemExit:
                continue
            if len(trial[1].added) < len(builder.added):
                old_reads = old_reads | {value}
                patch, builder, reconnect, disconnect = trial
    leaf_names = {}
    for net in layout.inputs + list(layout.driver):
        root, gate = layout.root(net)
        if gate is None:
            leaf_names.setdefault(layout_sim.value(net), f"port {root}")
        elif layout.kind(gate) != "comb":
            leaf_names.setdefault(layout_sim.value(net), "{}/{}".format(*layout.driver[root]))
    old_read_names = sorted(leaf_names.get(value, "?") for value in old_reads)
    added = builder.added
    new_nets = builder.nets
    if arguments.probe:
        added = added[1:]

    # Apply to the layout's netlist, sweep the gates left driving nothing,
    # and simulate again.
    candidates = [name for name, _ in disconnect]
    for name, pin in disconnect:
        layout.instances[name][1][pin] = None
    for name, pin, net in reconnect:
        old = layout.instances[name][1][pin]
        if old in layout.driver:
            candidates.append(layout.driver[old][0])
        layout.instances[name][1][pin] = net
    for name, master, pins in added:
        layout.instances[name] = [master, dict(pins)]
    merged = builder.merged
    for old, kept in merged:
        for name, pin in layout.loads.get(old, []):
            layout.instances[name][1][pin] = kept
        if old in layout.outputs:
            raise SystemExit(f"patch: output port {old} would need another driver")
    layout.index()
    removed = []
    while candidates:
        name = candidates.pop()
        if name not in layout.instances or layout.kind(name) not in ("comb", "tie"):
            continue
        pins = layout.instances[name][1]
        outputs = [net for pin, net in pins.items() if layout.direction(name, pin) == "output" and net is not None]
        if any(layout.loads.get(net) or net in layout.outputs for net in outputs):
            continue
        removed.append(name)
        inputs = [net for pin, net in pins.items() if net is not None and layout.direction(name, pin) == "input"]
        del layout.instances[name]
        for net in inputs:
            layout.loads[net] = [load for load in layout.loads[net] if load[0] != name]
            if net in layout.driver:
                candidates.append(layout.driver[net][0])
        for net in outputs:
            layout.driver.pop(net, None)
    layout.index()

    with open(arguments.tcl, "w") as script:
        script.write("# Database edits of the functional patch, written by flow/eco/patch.py\n")
        for name, pin in disconnect:
            script.write(f"eco_disconnect {{{name}}} {pin}\n")
        for net in new_nets:
            script.write(f"eco_new_net {{{net}}}\n")
        for name, master, pins in added:
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            script.write(f"eco_add {{{name}}} {master} {{{connections}}}\n")
        for name, pin, net in reconnect:
            script.write(f"eco_reconnect {{{name}}} {pin} {{{net}}}\n")
        for old, kept in merged:
            script.write(f"eco_merge {{{old}}} {{{kept}}}\n")
        for name in removed:
            script.write(f"eco_remove {{{name}}}\n")
        for register in added_registers:
            clock, gate = new.root(new.instances[register][1]["CLK"])
            if gate is not None:
                raise SystemExit(f"patch: new register {register} is clocked behind {gate}, which this stage does not take")
            script.write(f"eco_register {{{register}}} {clock}\n")

    check = Simulation(layout, arguments.clock_ports)
    patched_points = endpoints(layout, arguments.skip_ports, arguments.clock_ports)
    wrong = sorted(key for key in new_points
                   if key not in patched_points or check.value(patched_points[key]) != new_sim.value(new_points[key]))

    with open(arguments.report, "w") as report:
        report.write(f"layout inputs compared: {len(layout_points)}\n")
        report.write(f"inputs with another signal: {len(changed)}\n")
        report.write(f"inputs that differ with the new registers idle: {len(busy)}\n")
        report.write(f"new registers: {len(added_registers)}\n")
        report.write(f"layout nets patched: {len(patch.roots)}\n")
        report.write(f"layout nets patched by one gate behind the old driver: {len(patch.splits)}\n")
        report.write(f"gate inputs moved to another net: {len(patch.load_pins)}\n")
        report.write(f"inputs reconnected: {len(reconnect)}\n")
        report.write(f"nets joined: {len(merged)}\n")
        report.write(f"cells added: {len(added)}\n")
        report.write(f"cells removed: {len(removed)}\n")
        report.write(f"inputs wrong after the patch: {len(wrong)}\n")
        report.write(f"ambiguous leaves tried as they were: {len(tried)}, kept: {len(old_reads)}\n")
        for key in changed:
            report.write(f"changed {key}\n")
        for name in added_registers:
            report.write(f"register {name}\n")
        for layout_root in sorted(patch.roots):
            report.write(f"patched {layout_root}\n")
        for name, master, _ in added:
            report.write(f"added {name} {master}\n")
        for name in removed:
            report.write(f"removed {name}\n")
        for name in old_read_names:
            report.write(f"read as it was {name}\n")
        for key in wrong:
            report.write(f"wrong {key}\n")

    print(f"patch: {len(old_reads)} of {len(tried)} ambiguous leaves read as they were")
    print(f"patch: {len(changed)} inputs change, {len(patch.roots)} layout nets patched, "
          f"{len(added)} cells added, {len(removed)} removed, {len(wrong)} inputs wrong after the patch")
    if wrong:
        sys.exit(1)


if __name__ == "__main__":
    main()
