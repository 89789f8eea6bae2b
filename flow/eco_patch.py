#!/usr/bin/env python3
# ============================================================================
# eco_patch.py  Functional patch from the base to the new netlist
# ============================================================================

import argparse
import fnmatch
import hashlib
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

WIDTH = 8192
# Drives an output of a remapped part that ABC gave as a plain connection
ALIAS_BUFFER = "sky130_fd_sc_hd__buf_1"
MASK = (1 << WIDTH) - 1

# Cells that only pass a value on, ranked behind logic when several nets of
# the base carry the wanted function
BUFFER_PENALTY = 100.0
DELAY_PENALTY = 5000.0
INVERTER = "sky130_fd_sc_hd__inv_2"

# Conflicts that ABC spends on one pair before it leaves it unproved
PROOF_CONFLICTS = 20000

# Base nets tried for one net of the new netlist, in each polarity
MATCH_LIMIT = 32


# ============================================================================
# Liberty functions
# ============================================================================

class Model:
    def __init__(self, name):
        self.name = name
        self.kind = "box"
        self.functions = {}
        self.next_state = None
        self.clear = None
        self.preset = None
        self.clock = None


def liberty_groups(text):
    """Yields (depth, group, argument, body attributes) for the cell level."""
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\}))', re.S)
    position = 0
    stack = []
    while True:
        match = token.search(text, position)
        if not match:
            return
        position = match.end()
        if match.group(1):
            stack.append((match.group(1), match.group(2).strip().strip('"')))
            yield ("open", stack)
        elif match.group(3):
            yield ("attr", stack, match.group(3), match.group(4).strip().strip('"'))
        else:
            yield ("close", stack)
            stack.pop()


def parse_liberty(path, wanted):
    with open(path) as handle:
        text = handle.read()
    models = {}
    model = None
    pin = None
    for event in liberty_groups(text):
        stack = event[1]
        names = [group for group, _ in stack]
        if event[0] == "open":
            if names[-1] == "cell" and len(stack) == 2:
                name = stack[-1][1]
                model = Model(name) if name in wanted else None
                if model:
                    models[name] = model
            elif model and len(stack) == 3 and names[-1] == "pin":
                pin = stack[-1][1]
            elif model and len(stack) == 3 and names[-1] == "ff":
                model.kind = "ff"
        elif event[0] == "attr" and model:
            _, _, key, value = event
            if len(stack) == 3 and names[-1] == "pin" and key == "function":
                model.functions[pin] = value
            elif len(stack) == 3 and names[-1] == "ff":
                if key == "next_state":
                    model.next_state = value
                elif key == "clear":
                    model.clear = value
                elif key == "preset":
                    model.preset = value
                elif key == "clocked_on":
                    model.clock = value
            elif len(stack) == 2 and key == "clock_gating_integrated_cell":
                model.kind = "gate"
        elif event[0] == "close" and len(stack) == 2 and names[-1] == "cell":
            if model and model.kind == "box" and model.functions:
                model.kind = "comb"
            model = None
    return models


class Expression:
    """Liberty Boolean function compiled to a Python expression on ints."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'&*|+^()]", text)
        self.index = 0
        self.inputs = set()
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            raise ValueError("unparsed function: " + text)

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        self.index += 1
        return self.tokens[self.index - 1]

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "(M ^ " + self.parse_unary() + ")"
        code = self.parse_primary()
        while self.peek() == "'":
            self.take()
            code = "(M ^ " + code + ")"
        return code

    def parse_primary(self):
        token = self.take()
        if token == "(":
            code = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced function")
            return code
        if token == "0":
            return "0"
        if token == "1":
            return "M"
        self.inputs.add(token)
        return "v[%r]" % token

    def compile(self):
        return eval("lambda v, M: " + self.code)


# ============================================================================
# Netlists
# ============================================================================

class Cell:
    def __init__(self, name, master, x, y):
        self.name = name
        self.master = master
        self.location = None if x == "-" else (float(x), float(y))
        self.pins = {}
        self.directions = {}


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "P":
                    _, name, direction, net = fields
                    self.ports[name] = (direction, net)
                    if net != "-":
                        if direction == "INPUT":
                            self.driver[net] = ("port", name)
                        else:
                            self.loads[net].append(("port", name))
                elif fields[0] == "I":
                    cell = Cell(*fields[1:5])
                    self.cells[cell.name] = cell
                    rest = fields[5:]
                    for index in range(0, len(rest), 3):
                        pin, direction, net = rest[index:index + 3]
                        cell.pins[pin] = net
                        cell.directions[pin] = direction
                        if net == "-":
                            continue
                        if direction == "O":
                            self.driver[net] = (cell.name, pin)
                        else:
                            self.loads[net].append((cell.name, pin))

    def masters(self):
        return {cell.master for cell in self.cells.values()}


def register_key(name):
    """Register name without the suffix that synthesis gives its flop."""
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def hier_prefix(name):
    return name[:name.rfind("/") + 1] if "/" in name else ""


def leaf_value(key):
    seed = int.from_bytes(hashlib.blake2b(key.encode(), digest_size=8).digest(), "big")
    return random.Random(seed).getrandbits(WIDTH)


# ============================================================================
# Simulation
# ============================================================================

class Simulation:
    """Random values on every net, with registers, macro outputs and input
    ports as free points keyed by name, so that both netlists see the same
    values on the same points."""

    def __init__(self, netlist, models, held):
        self.netlist = netlist
        self.models = models
        self.compiled = {}
        self.values = {}
        self.registers = {}
        for cell in netlist.cells.values():
            model = models.get(cell.master)
            if model and model.kind == "ff":
                self.registers[register_key(cell.name)] = cell.name
        for name, (direction, net) in netlist.ports.items():
            if direction == "INPUT" and net != "-":
                self.values[net] = held.get(name, leaf_value("port:" + name))
        for net in netlist.driver:
            self.value(net)

    def function(self, master, text):
        key = (master, text)
        if key not in self.compiled:
            self.compiled[key] = Expression(text).compile()
        return self.compiled[key]

    def pin_values(self, cell):
        return {pin: (0 if net == "-" else self.value(net)) for pin, net in cell.pins.items()
                if cell.directions[pin] != "O"}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.values[current] = leaf_value("open:" + current)
                stack.pop()
                continue
            cell = self.netlist.cells[driver[0]]
            model = self.models.get(cell.master)
            if model is None or model.kind != "comb":
                self.values[current] = self.leaf(cell, model, driver[1])
                stack.pop()
                continue
            missing = [other for pin, other in cell.pins.items()
                       if cell.directions[pin] != "O" and other != "-" and other not in self.values]
            if missing:
                if len(stack) > 200000:
                    raise RuntimeError("combinational loop near " + current)
                stack.extend(missing)
                continue
            inputs = self.pin_values(cell)
            for pin, out in cell.pins.items():
                if cell.directions[pin] == "O" and out != "-":
                    self.values[out] = self.function(cell.master, model.functions[pin])(inputs, MASK) & MASK
            stack.pop()
        return self.values[net]

    def leaf(self, cell, model, pin):
        if model and model.kind == "ff":
            value = leaf_value("reg:" + register_key(cell.name))
            function = model.functions.get(pin, "IQ")
            return value if "IQ_N" not in function else MASK ^ value
        if model and model.kind == "gate":
            return leaf_value("gclk:" + cell.name)
        return leaf_value("box:%s/%s" % (cell.name, pin))

    def sinks(self, excluded_ports):
        """Compare points: every register input, clock-gate input, macro
        input and output port, with the value it receives."""
        points = {}
        for cell in self.netlist.cells.values():
            model = self.models.get(cell.master)
            inputs = [pin for pin in cell.pins if cell.directions[pin] != "O"]
            if model and model.kind == "ff":
                values = self.pin_values(cell)
                key = register_key(cell.name)
                points[("reg", key, "next")] = self.function(cell.master, model.next_state)(values, MASK) & MASK
                for attribute in ("clear", "preset"):
                    text = getattr(model, attribute)
                    if text:
                        points[("reg", key, attribute)] = self.function(cell.master, text)(values, MASK) & MASK
            elif model and model.kind == "gate":
                for pin in inputs:
                    if pin != "CLK":
                        points[("gate", cell.name, pin)] = self.pin_values(cell)[pin]
            elif model is None or model.kind == "box":
                if not any(direction == "O" for direction in cell.directions.values()):
                    continue
                for pin in inputs:
                    points[("box", cell.name, pin)] = self.pin_values(cell)[pin]
        for name, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT" and not any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded_ports):
                points[("port", name, "")] = 0 if net == "-" else self.value(net)
        return points


# ============================================================================
# Proof
# ============================================================================

class Prover:
    """Both netlists in one network for ABC, with their free points shared;
    SAT sweeping then proves which pairs of signals are equal."""

    def __init__(self, base, new, models, held, registers, workdir):
        self.models = models
        self.registers = registers
        self.held = held
        self.workdir = workdir
        self.ids = {}
        self.leaves = {}
        self.lines = []
        self.tables = {}
        self.count = 0
        self.netlists = {"base": base, "new": new}
        self.constant = {0: self.node([], [], "c0"), MASK: self.node([], ["1"], "c1")}
        outputs = []
        for tag, netlist in self.netlists.items():
            for cell in netlist.cells.values():
                model = models.get(cell.master)
                if model is None or model.kind != "comb":
                    continue
                for pin, net in cell.pins.items():
                    if cell.directions[pin] == "O" and net != "-":
                        self.count += 1
                        self.ids[(tag, net)] = "s%d" % self.count
                        outputs.append((tag, netlist, cell, pin, net, model.functions[pin]))
        for output in outputs:
            self.emit(*output)

    def node(self, inputs, rows, name=None):
        self.count += 1
        name = name or "s%d" % self.count
        self.lines.append(".names %s %s\n%s" % (" ".join(inputs), name, "".join(row + "\n" for row in rows)))
        return name

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = "i%d" % len(self.leaves)
        return self.leaves[key]

    def table(self, text):
        """Input pins and on-set rows of a Liberty function."""
        if text not in self.tables:
            expression = Expression(text)
            function = expression.compile()
            pins = sorted(expression.inputs)
            rows = []
            for index in range(1 << len(pins)):
                values = {pin: (index >> bit) & 1 for bit, pin in enumerate(pins)}
                if function(values, 1) & 1:
                    rows.append(("".join(str(values[pin]) for pin in pins) + " 1").strip())
            self.tables[text] = (pins, rows)
        return self.tables[text]

    def emit(self, tag, netlist, cell, pin, net, text):
        pins, rows = self.table(text)
        inputs = [self.pin_signal(tag, netlist, cell, name) for name in pins]
        self.node(inputs, rows, self.ids[(tag, net)])

    def pin_signal(self, tag, netlist, cell, pin):
        net = cell.pins.get(pin, "-")
        return self.constant[0] if net == "-" else self.signal(tag, net)

    def signal(self, tag, net):
        """Signal of a net that no cell of the network computes: a free
        point, a held port or an inverted register output."""
        if (tag, net) in self.ids:
            return self.ids[(tag, net)]
        netlist = self.netlists[tag]
        driver = netlist.driver.get(net)
        if driver is None:
            result = self.leaf("open:" + net)
        elif driver[0] == "port":
            if driver[1] in self.held:
                result = self.constant[self.held[driver[1]]]
            else:
                result = self.leaf("port:" + driver[1])
        else:
            cell = netlist.cells[driver[0]]
            model = self.models.get(cell.master)
            if model and model.kind == "ff":
                result = self.leaf("reg:" + register_key(cell.name))
                if "IQ_N" in model.functions.get(driver[1], "IQ"):
                    result = self.node([result], ["0 1"])
            elif model and model.kind == "gate":
                result = self.leaf("gclk:" + cell.name)
            else:
                result = self.leaf("box:%s/%s" % (cell.name, driver[1]))
        self.ids[(tag, net)] = result
        return result

    def point(self, tag, point):
        """Signal of a compare point, as Simulation.sinks defines them."""
        kind, name, pin = point
        netlist = self.netlists[tag]
        if kind == "reg":
            cell = netlist.cells[self.registers[tag][name]]
            model = self.models[cell.master]
            text = {"next": model.next_state, "clear": model.clear, "preset": model.preset}[pin]
            pins, rows = self.table(text)
            return self.node([self.pin_signal(tag, netlist, cell, item) for item in pins], rows)
        if kind in ("gate", "box"):
            return self.pin_signal(tag, netlist, netlist.cells[name], pin)
        net = netlist.ports[name][1]
        return self.constant[0] if net == "-" else self.signal(tag, net)

    def substituted(self, region, moved):
        """Base cells of a region again, as tag "sub", with the moved pins
        reading nets of the new netlist instead."""
        base = self.netlists["base"]
        # A call starts from the base: signals of an earlier call's region
        # would otherwise stand in for cells outside this one, with the
        # earlier call's moves in them (58 registers of the clamped layout
        # proved equal on moves that a second round had given up)
        for key in [key for key in self.ids if key[0] == "sub"]:
            del self.ids[key]
        outputs = {}
        for name in region:
            cell = base.cells[name]
            for pin, net in cell.pins.items():
                if cell.directions[pin] == "O" and net != "-":
                    self.count += 1
                    outputs[net] = "s%d" % self.count
                    self.ids[("sub", net)] = outputs[net]
        self.moved = moved
        for name in region:
            cell = base.cells[name]
            model = self.models[cell.master]
            for pin, net in cell.pins.items():
                if cell.directions[pin] == "O" and net != "-":
                    pins, rows = self.table(model.functions[pin])
                    self.node([self.sub_pin(cell, item) for item in pins], rows, outputs[net])

    def sub_pin(self, cell, pin):
        net = cell.pins.get(pin, "-")
        if net == "-":
            return self.constant[0]
        if (cell.name, pin) in self.moved:
            return self.signal("new", self.moved[(cell.name, pin)])
        if ("sub", net) in self.ids:
            return self.ids[("sub", net)]
        return self.signal("base", net)

    def sub_point(self, point):
        """Signal of a base compare point with the moved pins in place."""
        kind, name, pin = point
        base = self.netlists["base"]
        if kind == "reg":
            cell = base.cells[self.registers["base"][name]]
            model = self.models[cell.master]
            text = {"next": model.next_state, "clear": model.clear, "preset": model.preset}[pin]
            pins, rows = self.table(text)
            return self.node([self.sub_pin(cell, item) for item in pins], rows)
        if kind in ("gate", "box"):
            return self.sub_pin(base.cells[name], pin)
        net = base.ports[name][1]
        return self.constant[0] if net == "-" else self.ids.get(("sub", net), self.signal("base", net))

    def prove(self, pairs, label):
        """Pairs of (signal, signal, inverted); returns the indexes proved."""
        if not pairs:
            return set()
        outputs = []
        lines = list(self.lines)
        for index, (first, second, inverted) in enumerate(pairs):
            name = "o%d" % index
            rows = ["00 1\n11 1"] if inverted else ["10 1\n01 1"]
            lines.append(".names %s %s %s\n%s\n" % (first, second, name, rows[0]))
            outputs.append(name)
        path = os.path.join(self.workdir, "eco_%s.blif" % label)
        with open(path, "w") as handle:
            handle.write(".model eco\n")
            handle.write(".inputs %s\n" % " ".join(self.leaves.values()))
            handle.write(".outputs %s\n" % " ".join(outputs))
            handle.writelines(lines)
            handle.write(".end\n")
        result = path[:-5] + ".aig"
        log = path[:-5] + ".log"
        command = "read_blif %s; strash; &get; &fraig -C %d; &put; write_aiger %s" % (path, PROOF_CONFLICTS, result)
        with open(log, "w") as handle:
            status = subprocess.call(["yosys-abc", "-c", command], stdout=handle, stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(result):
            sys.exit("eco_patch: ABC failed on %s, see %s" % (path, log))
        with open(result, "rb") as handle:
            header = handle.readline().split()
            literals = [int(handle.readline()) for _ in range(int(header[4]))]
        if len(literals) != len(pairs):
            sys.exit("eco_patch: ABC returned %d outputs for %d pairs" % (len(literals), len(pairs)))
        return {index for index, literal in enumerate(literals) if literal == 0}


# ============================================================================
# Clock structure
# ============================================================================

def clock_nets(netlist, models):
    """Nets of the clock trees: every net that reaches a clock pin through
    buffers, inverters and clock gates."""
    clock_pins = {"CLK", "clk0", "clk1", "GATE_N"}
    seeds = set()
    for cell in netlist.cells.values():
        model = models.get(cell.master)
        if model and model.kind in ("ff", "gate") or model is None:
            for pin, net in cell.pins.items():
                if pin in clock_pins and net != "-":
                    seeds.add(net)
    found = set()
    stack = list(seeds)
    while stack:
        net = stack.pop()
        if net in found:
            continue
        found.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        cell = netlist.cells[driver[0]]
        model = models.get(cell.master)
        if model and model.kind == "gate":
            stack.append(cell.pins["CLK"])
        elif re.search(r"__(clk)?(buf|inv|dlygate)", cell.master):
            stack.extend(net for pin, net in cell.pins.items() if cell.directions[pin] != "O" and net != "-")
    return found


def clock_root(netlist, models, net):
    """Clock gate or port that a clock net comes from."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return "open"
        if driver[0] == "port":
            return "port:" + driver[1]
        cell = netlist.cells[driver[0]]
        model = models.get(cell.master)
        if model and model.kind == "gate":
            return "gate:" + cell.name
        if not re.search(r"__(clk)?(buf|inv|dlygate)", cell.master):
            return "logic:" + cell.name
        net = next(net for pin, net in cell.pins.items() if cell.directions[pin] != "O")
    return "deep"


def point_nets(netlist, registers, point):
    """Nets that feed a compare point of the new netlist."""
    kind, name, pin = point
    if kind == "reg":
        cell = netlist.cells[registers[name]]
        return [net for item, net in cell.pins.items()
                if cell.directions[item] != "O" and item != "CLK" and net != "-"]
    if kind in ("gate", "box"):
        net = netlist.cells[name].pins[pin]
        return [] if net == "-" else [net]
    net = netlist.ports[name][1]
    return [] if net == "-" else [net]


def fanin_cone(netlist, models, nets):
    """Nets that logic carries into the given nets, down to free points."""
    cone = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = netlist.driver.get(net)
        if not driver or driver[0] == "port":
            continue
        cell = netlist.cells[driver[0]]
        model = models.get(cell.master)
        if model and model.kind == "comb":
            stack.extend(other for pin, other in cell.pins.items()
                         if cell.directions[pin] != "O" and other != "-")
    return cone


def fanout_nets(netlist, models, cells):
    """Nets that the given cells drive, and the nets that combinational
    logic carries them into, up to registers and other free points."""
    nets = set()
    seen = set()
    stack = list(cells)
    while stack:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell = netlist.cells[name]
        model = models.get(cell.master)
        if model is None or model.kind != "comb":
            continue
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "O" and net != "-":
                nets.add(net)
                stack.extend(load[0] for load in netlist.loads.get(net, []) if load[0] != "port")
    return nets


# ============================================================================
# Moved loads
# ============================================================================

# Names that tools make up; only nets that the RTL names are paired by name
MADE_NAME = re.compile(r"^(_\d+_|(net|place|rebuffer|split|clone|wire|hold|max_cap|max_length|eco_\w*)\d*)$")


def substitute(base, new, models, base_sim, new_sim, registers, changed, prover):
    """Where a net that the RTL names carries a new function, and the base's
    logic beyond it then gives the new function at every changed point that
    it reaches, the loads move to the new net and that logic is kept.
    Returns the moves as (cell, pin, new net) and the points they settle."""
    changed_set = set(changed)
    register_of = {cell: key for key, cell in registers["base"].items()}
    clock = clock_nets(base, models)
    reach = {}

    def reached(cell_name):
        """Compare points that a base cell's outputs reach."""
        if cell_name in reach:
            return reach[cell_name]
        reach[cell_name] = set()
        cell = base.cells[cell_name]
        found = set()
        for pin, net in cell.pins.items():
            if cell.directions[pin] == "O" and net != "-":
                for load in base.loads.get(net, []):
                    found |= load_points(load)
        reach[cell_name] = found
        return found

    def load_points(load):
        name, pin = load
        if name == "port":
            return {("port", pin, "")}
        cell = base.cells[name]
        model = models.get(cell.master)
        if model and model.kind == "ff":
            key = register_of[name]
            return {("reg", key, item) for item in ("next", "clear", "preset")
                    if item == "next" or getattr(model, item)}
        if model and model.kind == "gate":
            return {("gate", name, pin)}
        if model is None or model.kind == "box":
            # Antenna diodes and other cells without outputs reach nothing
            if "O" not in cell.directions.values():
                return set()
            return {("box", name, pin)}
        return reached(name)

    def closure(names):
        """Combinational cells that the given cells reach, themselves included."""
        region = set()
        frontier = list(names)
        while frontier:
            name = frontier.pop()
            cell = base.cells[name]
            model = models.get(cell.master)
            if name in region or model is None or model.kind != "comb":
                continue
            region.add(name)
            for pin, net in cell.pins.items():
                if cell.directions[pin] == "O" and net != "-":
                    frontier.extend(load[0] for load in base.loads.get(net, []) if load[0] != "port")
        return region

    changed_nets = []
    for net in sorted(base.driver):
        last = net.rsplit("/", 1)[-1]
        if net not in new.driver or net in clock or MADE_NAME.match(re.sub(r"\\\[\d+\\\]$", "", last)):
            continue
        if base.driver[net][0] == "port" or new.driver[net][0] == "port":
            continue
        if base_sim.values.get(net) != new_sim.value(net):
            changed_nets.append(net)

    moved = {}
    candidates = {}
    for net in changed_nets:
        # A load that reaches a changed point moves, and the proof below
        # decides whether it may. A buffer that also serves unchanged points
        # is passed through, so that only its own loads move.
        moves = {}
        stack = [load for load in base.loads.get(net, []) if load[0] != "port"]
        while stack:
            load = stack.pop()
            points = load_points(load)
            if not points & changed_set:
                continue
            cell = base.cells.get(load[0])
            if points - changed_set and cell is not None and re.search(r"__(clk)?buf_", cell.master):
                out = next(other for pin, other in cell.pins.items() if cell.directions[pin] == "O")
                stack.extend(load for load in base.loads.get(out, []) if load[0] != "port")
                continue
            moves[load] = net
        if moves:
            candidates[net] = moves

    # A net that the base's logic beyond the other moves already gives as
    # the new netlist has it keeps its loads, so that only the nets nearest
    # the cut points move
    for moves in candidates.values():
        moved.update(moves)
    if not moved:
        return [], set(), set()
    region = closure([name for name, _ in moved])
    downstream = sorted(net for net in candidates if base.driver[net][0] in region)
    prover.substituted(region, moved)
    explained = prover.prove([(prover.ids[("sub", net)], prover.signal("new", net), False) for net in downstream],
                             "explained")
    for index, net in enumerate(downstream):
        if index in explained:
            del candidates[net]

    # A load that feeds another moving net stays where it is, since that
    # net's own loads move; moving it too would put the new logic in
    # series with the old
    upstream = set()
    for net in candidates:
        upstream.update(base.driver[other][0] for other in fanin_cone(base, models, [net])
                        if other != net and other in base.driver and base.driver[other][0] != "port")
    moved = {}
    for net, moves in sorted(candidates.items()):
        moves = {load: target for load, target in moves.items() if load[0] not in upstream}
        moved.update(moves)
        print("eco_patch: changed net %s gets %d loads" % (net, len(moves)))

    # The moves settle the points that they leave equal. A point that they
    # leave unequal is not settled: the caller builds its input again from
    # the new netlist, which replaces whatever the moves gave it. Giving up
    # the moves that reach such a point instead took the error select's
    # shared terms with it, and the rounds that followed proved the rest on
    # the earlier round's moves (58 registers of the clamped layout).
    if not moved:
        return [], set(), set()
    region = closure([name for name, _ in moved])
    points = sorted(set().union(*(load_points(load) for load in moved)))
    prover.substituted(region, moved)
    proved = prover.prove([(prover.sub_point(point), prover.point("new", point), False) for point in points],
                          "moves")
    failed = {point for index, point in enumerate(points) if index not in proved}
    print("eco_patch: moved loads leave %d of %d points unequal, which are built again" % (len(failed), len(points)))
    return [(name, pin, net) for (name, pin), net in sorted(moved.items())], set(points) - failed, failed


# ============================================================================
# Patch
# ============================================================================

class Patch:
    def __init__(self, base, new, models, verified):
        self.verified = verified
        self.base = base
        self.new = new
        self.models = models
        self.cells = []
        self.flops = []
        self.reconnect = []
        self.port_reconnect = []
        self.memo = {}
        self.expanded = {}
        self.inverters = {}
        self.counter = 0
        self.matched = 0
        self.complemented = 0
        self.new_nets = set()
        self.sources = {}


    def fresh(self, prefix, kind):
        while True:
            self.counter += 1
            name = "%seco_%s%d" % (prefix, kind, self.counter)
            if name not in self.base.cells and name not in self.base.driver and name not in self.base.loads:
                return name

    def distance(self, net, target):
        driver = self.base.driver[net]
        if driver[0] == "port":
            return 1e7
        cell = self.base.cells[driver[0]]
        penalty = 0.0
        if "dlygate" in cell.master:
            penalty = DELAY_PENALTY
        elif re.search(r"__(buf|clkbuf)_", cell.master):
            penalty = BUFFER_PENALTY
        if cell.location is None or target is None:
            return penalty
        return abs(cell.location[0] - target[0]) + abs(cell.location[1] - target[1]) + penalty

    def best(self, candidates, target):
        return min(candidates, key=lambda net: (self.distance(net, target), net))

    def resolve(self, net, target):
        """Base net that carries the new net's function, or a new net built
        from copied cells; returns ("base" or "new", name)."""
        if net in self.memo:
            return self.memo[net]
        same = [other for other, inverted in self.verified.get(net, []) if not inverted]
        opposite = [other for other, inverted in self.verified.get(net, []) if inverted]
        if same:
            result = ("base", self.best(same, target))
            self.matched += 1
        else:
            driver = self.new.driver.get(net)
            if driver is None or driver[0] == "port":
                raise RuntimeError("new net %s has no counterpart in the base" % net)
            cell = self.new.cells[driver[0]]
            model = self.models.get(cell.master)
            if model and model.kind == "ff":
                base_register = self.base_register(cell.name, driver[1])
                if base_register:
                    result = ("base", base_register)
                else:
                    result = ("new", self.flop_output(cell, driver[1]))
            elif model is None or model.kind != "comb":
                raise RuntimeError("new net %s comes from %s, which the base lacks" % (net, cell.name))
            elif opposite:
                source = self.best(opposite, target)
                result = ("new", self.inverter(source, hier_prefix(cell.name)))
                self.complemented += 1
            else:
                result = ("new", self.copy(cell, driver[1], target))
        self.memo[net] = result
        return result

    def base_register(self, name, pin):
        """Output net of the base's register of the same name, where the
        cut points near it were given up (a register that the new netlist
        only shares with the base must not get a second, undriven output)."""
        if not hasattr(self, "registers"):
            self.registers = {}
            for other in self.base.cells.values():
                model = self.models.get(other.master)
                if model and model.kind == "ff":
                    self.registers[register_key(other.name)] = other
        other = self.registers.get(register_key(name))
        if other is None or other.pins.get(pin, "-") == "-":
            return None
        return other.pins[pin]

    def inverter(self, source, prefix):
        if source not in self.inverters:
            name = self.fresh(prefix, "")
            output = self.fresh(prefix, "net_")
            self.new_nets.add(output)
            self.cells.append((name, INVERTER, [("A", ("base", source)), ("Y", ("new", output))]))
            self.inverters[source] = output
        return self.inverters[source]

    def copy(self, cell, pin, target):
        if cell.name not in self.expanded:
            prefix = hier_prefix(cell.name)
            name = self.fresh(prefix, "")
            outputs = {}
            for output, direction in cell.directions.items():
                if direction == "O" and cell.pins[output] != "-":
                    outputs[output] = self.fresh(prefix, "net_")
                    self.new_nets.add(outputs[output])
            self.expanded[cell.name] = outputs
            connections = []
            for input_pin, net in cell.pins.items():
                if cell.directions[input_pin] == "O":
                    if input_pin in outputs:
                        connections.append((input_pin, ("new", outputs[input_pin])))
                elif net != "-":
                    connections.append((input_pin, self.resolve(net, target)))
            self.cells.append((name, cell.master, connections))
            self.sources[name] = cell.name
        return self.expanded[cell.name][pin]

    def flop_output(self, cell, pin):
        """Output net of a register that only the new netlist has."""
        net = cell.pins[pin]
        if net in self.base.driver or net in self.base.loads or net in self.new_nets:
            net = self.fresh(hier_prefix(cell.name), "net_")
        self.new_nets.add(net)
        return net

    def flop_target(self, root):
        """Mean place of the base's registers on the same clock gate, where
        the ECO stage will put the new flop."""
        if not hasattr(self, "root_places"):
            places = defaultdict(list)
            for other in self.base.cells.values():
                model = self.models.get(other.master)
                if model and model.kind == "ff" and other.location and "CLK" in other.pins:
                    places[clock_root(self.base, self.models, other.pins["CLK"])].append(other.location)
            self.root_places = {key: (sum(x for x, _ in items) / len(items), sum(y for _, y in items) / len(items))
                                for key, items in places.items()}
        return self.root_places.get(root)

    def add_flop(self, cell):
        target = cell.location or self.flop_target(clock_root(self.new, self.models, cell.pins["CLK"]))
        outputs = {}
        for pin, direction in cell.directions.items():
            if direction == "O" and cell.pins[pin] != "-":
                memo = self.memo.get(cell.pins[pin])
                outputs[pin] = memo[1] if memo else self.flop_output(cell, pin)
                self.memo[cell.pins[pin]] = ("new", outputs[pin])
        connections = [(pin, ("new", net)) for pin, net in outputs.items()]
        for pin, net in cell.pins.items():
            if cell.directions[pin] != "O" and pin != "CLK" and net != "-":
                connections.append((pin, self.resolve(net, target)))
        root = clock_root(self.new, self.models, cell.pins["CLK"])
        self.flops.append((cell.name, cell.master, connections, root))


# ============================================================================
# Area mapping of the patch
# ============================================================================

def liberty_cells(path):
    with open(path) as handle:
        return set(re.findall(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read()))


def output_pins(model):
    return set(model.functions)


def evaluate(cells, models, values):
    """Values of every net of a cell list, given the values of its inputs;
    cells may come in any order."""
    values = dict(values)
    waiting = list(cells)
    while waiting:
        later = []
        for name, master, connections in waiting:
            model = models[master]
            outputs = output_pins(model)
            inputs = {pin: reference for pin, reference in connections if pin not in outputs}
            if any(reference not in values for reference in inputs.values()):
                later.append((name, master, connections))
                continue
            pin_values = {pin: values[reference] for pin, reference in inputs.items()}
            for pin, reference in connections:
                if pin in outputs:
                    values[reference] = Expression(model.functions[pin]).compile()(pin_values, MASK) & MASK
        if len(later) == len(waiting):
            raise RuntimeError("patch logic has a loop or an undriven input")
        waiting = later
    return values


# ABC scripts tried on each part of the patch; the smallest result is kept,
# since neither wins on every part
REMAP_SCRIPTS = ["+strash;dc2;dch,-f;amap;topo",
                 "+strash;&get,-n;&dc2;&dch,-f;&nf,-a,-E,1000;&put;topo"]


def blif_tables(cells, models, names):
    tables = {}
    lines = []
    for name, master, connections in cells:
        model = models[master]
        pins = dict(connections)
        for pin in output_pins(model):
            if pin not in pins:
                continue
            text = model.functions[pin]
            if text not in tables:
                expression = Expression(text)
                function = expression.compile()
                order = sorted(expression.inputs)
                rows = []
                for index in range(1 << len(order)):
                    bits = {item: (index >> bit) & 1 for bit, item in enumerate(order)}
                    if function(bits, 1) & 1:
                        rows.append("".join(str(bits[item]) for item in order))
                tables[text] = (order, rows)
            order, rows = tables[text]
            lines.append(".names %s %s" % (" ".join(names[pins[item]] for item in order), names[pins[pin]]))
            lines.extend((row + " 1").strip() for row in rows)
    return lines


def read_mapped(path):
    """Cells of a mapped BLIF as (master, [(pin, signal)]), or None where it
    holds anything but kit cells and plain connections. A connection (a
    one-input table that copies its input) renames its output to its input;
    where an output of the part is so renamed, a buffer drives it."""
    constants = {"$false", "$true", "$undef"}
    mapped = []
    aliases = {}
    table = False
    alias = None
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        fields = line.split()
        if alias is not None:
            if fields != ["1", "1"]:
                return None
            aliases[alias[1]] = alias[0]
            alias = None
            continue
        if not fields or fields[0].startswith("#") or fields[0] in (".model", ".inputs", ".outputs", ".end"):
            table = False
            continue
        if fields[0] == ".names" and len(fields) == 2 and fields[1] in constants:
            table = True
            continue
        if table and fields == ["1"]:
            continue
        if fields[0] == ".names" and len(fields) == 3 and fields[1] not in constants:
            table = False
            alias = (fields[1], fields[2])
            continue
        if fields[0] != ".subckt":
            return None
        table = False
        pins = [tuple(item.split("=", 1)) for item in fields[2:]]
        if any(signal in constants for _, signal in pins):
            return None
        mapped.append((fields[1], pins))
    if alias is not None:
        return None

    def source(signal):
        seen = set()
        while signal in aliases and signal not in seen:
            seen.add(signal)
            signal = aliases[signal]
        return signal

    driven = {signal for master, pins in mapped for pin, signal in pins if pin in ("X", "Y", "Q", "Q_N")}
    result = []
    for master, pins in mapped:
        result.append((master, [(pin, signal if pin in ("X", "Y", "Q", "Q_N") else source(signal))
                                for pin, signal in pins]))
    for name in sorted(aliases):
        if name.startswith("o") and name not in driven:
            result.append((ALIAS_BUFFER, [("A", source(name)), ("X", name)]))
    return result


def remap_part(cells, outputs, models, liberty, dont_use, path):
    """Best mapping of one connected part of the patch logic, as
    (master, pins) with signals named i<n> for inputs and o<n> for outputs,
    together with the names given to the part's references."""
    driven = {reference for _, master, connections in cells for pin, reference in connections
              if pin in output_pins(models[master])}
    inputs = sorted({reference for _, master, connections in cells for pin, reference in connections
                     if pin not in output_pins(models[master]) and reference not in driven})
    names = {}
    for number, reference in enumerate(inputs):
        names[reference] = "i%d" % number
    for number, reference in enumerate(outputs):
        names[reference] = "o%d" % number
    for number, reference in enumerate(sorted(driven - set(outputs))):
        names[reference] = "n%d" % number
    lines = [".model patch", ".inputs " + " ".join(names[r] for r in inputs),
             ".outputs " + " ".join(names[r] for r in outputs)]
    lines += blif_tables(cells, models, names) + [".end"]
    with open(path + ".blif", "w") as handle:
        handle.write("\n".join(lines) + "\n")

    best = None
    for number, script in enumerate(REMAP_SCRIPTS):
        result = "%s_%d.blif" % (path, number)
        commands = ["read_blif -sop %s.blif" % path, "techmap", "opt -fast",
                    "abc -liberty %s %s -script %s" % (liberty, " ".join("-dont_use %s" % item for item in dont_use),
                                                       script),
                    "opt_clean", "write_blif %s" % result]
        with open("%s_%d.log" % (path, number), "w") as handle:
            status = subprocess.call(["yosys", "-q", "-p", "; ".join(commands)], stdout=handle,
                                     stderr=subprocess.STDOUT)
        if status != 0 or not os.path.exists(result):
            sys.exit("eco_patch: area mapping failed, see %s_%d.log" % (path, number))
        mapped = read_mapped(result)
        if mapped is None or (best is not None and len(mapped) >= len(best)):
            continue
        if not prove_mapping(path, number, mapped, models, liberty):
            sys.exit("eco_patch: area mapping of %s.blif is not equivalent, see %s_%d.cec" % (path, path, number))
        best = mapped
    return best, names


def prove_mapping(path, number, mapped, models, liberty):
    """Combinational equivalence of a part and its mapping, by ABC."""
    for master, _ in mapped:
        if master not in models:
            models.update(parse_liberty(liberty, {master}))
    cells = [("m%d" % index, master, [(pin, signal) for pin, signal in pins])
             for index, (master, pins) in enumerate(mapped)]
    with open(path + ".blif") as handle:
        header = [line.rstrip("\n") for line in handle if line.startswith((".model", ".inputs", ".outputs"))]
    signals = {signal: signal for _, _, pins in cells for _, signal in pins}
    mapped_path = "%s_%d_gates.blif" % (path, number)
    with open(mapped_path, "w") as handle:
        handle.write("\n".join(header + blif_tables(cells, models, signals) + [".end"]) + "\n")
    log = "%s_%d.cec" % (path, number)
    with open(log, "w") as handle:
        subprocess.call(["yosys-abc", "-c", "cec %s.blif %s" % (path, mapped_path)], stdout=handle,
                        stderr=subprocess.STDOUT)
    with open(log) as handle:
        return "Networks are equivalent" in handle.read()


def remap(patch, models, liberty, dont_use, workdir):
    """Maps the copied logic again for area between the same boundary nets,
    part by part, since synthesis mapped it for delay inside larger cones.
    A part keeps its copied cells where mapping gives no fewer. Returns the
    new cell list and a note."""
    drivers = {}
    for index, (name, master, connections) in enumerate(patch.cells):
        for pin, reference in connections:
            if pin in output_pins(models[master]):
                drivers[reference] = index
    consumed = [reference for _, _, reference in patch.reconnect]
    consumed += [reference for _, reference in patch.port_reconnect]
    consumed += [reference for _, _, connections, _ in patch.flops
                 for pin, reference in connections if pin not in ("Q", "Q_N")]
    outputs = {reference for reference in consumed if reference in drivers}

    # Connected parts: cells joined by the nets that patch cells drive
    parent = list(range(len(patch.cells)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for index, (name, master, connections) in enumerate(patch.cells):
        for pin, reference in connections:
            if pin not in output_pins(models[master]) and reference in drivers:
                parent[find(index)] = find(drivers[reference])
    parts = defaultdict(list)
    for index in range(len(patch.cells)):
        parts[find(index)].append(index)

    prefixes = {}
    for name, master, connections in patch.cells:
        for pin, reference in connections:
            if pin in output_pins(models[master]):
                prefixes[reference] = hier_prefix(patch.sources.get(name, name))

    cells = []
    notes = []
    for number, members in enumerate(sorted(parts.values(), key=lambda item: item[0])):
        part = [patch.cells[index] for index in members]
        part_outputs = sorted(reference for reference in outputs
                              if any(reference == ref for _, master, connections in part
                                     for pin, ref in connections if pin in output_pins(models[master])))
        if not part_outputs:
            continue
        mapped, names = remap_part(part, part_outputs, models, liberty, dont_use,
                                   os.path.join(workdir, "eco_remap_%d" % number))
        if mapped is None or len(mapped) >= len(part):
            cells.extend(part)
            notes.append("%d kept" % len(part))
            continue
        for master, _ in mapped:
            if master not in models:
                models.update(parse_liberty(liberty, {master}))

        # Each mapped cell takes the hierarchy of the part's first output
        prefix = prefixes.get(part_outputs[0], "")
        signals = {name: reference for reference, name in names.items() if name[0] in "io"}
        mapped_cells = []
        for master, pins in mapped:
            connections = []
            for pin, signal in pins:
                if signal not in signals:
                    net = patch.fresh(prefix, "net_")
                    patch.new_nets.add(net)
                    signals[signal] = ("new", net)
                connections.append((pin, signals[signal]))
            mapped_cells.append((patch.fresh(prefix, ""), master, connections))

        # The mapped part must give every output as the copied part does
        inputs = [reference for reference, name in names.items() if name[0] == "i"]
        values = {reference: leaf_value("remap:%s:%s" % reference) for reference in inputs}
        before = evaluate(part, models, values)
        after = evaluate(mapped_cells, models, values)
        wrong = [reference for reference in part_outputs if before.get(reference) != after.get(reference)]
        if wrong:
            sys.exit("eco_patch: area mapping changed %d outputs, first %s" % (len(wrong), wrong[0][1]))
        cells.extend(mapped_cells)
        notes.append("%d from %d" % (len(mapped_cells), len(part)))
    return cells, "patch logic mapped for area by parts: %s" % ", ".join(notes)


# ============================================================================
# Sweep
# ============================================================================

def sweep(base, models, patch, removed_flops):
    """Cells of the base whose outputs nothing reads once the patch is in."""
    base_clock = clock_nets(base, models)
    moved = {(inst, pin) for inst, pin, _ in patch.reconnect}
    live = defaultdict(int)
    for net, loads in base.loads.items():
        for load in loads:
            if load[0] == "port":
                live[net] += 1
                continue
            cell = base.cells[load[0]]
            if load in moved or load[0] in removed_flops or not any(d == "O" for d in cell.directions.values()):
                continue
            live[net] += 1
    for _, _, connections in patch.cells:
        for _, (kind, net) in connections:
            if kind == "base":
                live[net] += 1
    for _, _, connections, _ in patch.flops:
        for _, (kind, net) in connections:
            if kind == "base":
                live[net] += 1
    for _, _, (kind, net) in patch.reconnect:
        if kind == "base":
            live[net] += 1
    for _, (kind, net) in patch.port_reconnect:
        if kind == "base":
            live[net] += 1

    # Only cones that lose a reader are swept; cells that the base already
    # left unread stay as they are
    dead = set(removed_flops)
    stack = []
    for inst, pin, _ in patch.reconnect:
        net = base.cells[inst].pins[pin]
        if net in base.driver and base.driver[net][0] != "port":
            stack.append(base.driver[net][0])
    for name in removed_flops:
        for pin, net in base.cells[name].pins.items():
            if base.cells[name].directions[pin] != "O" and net in base.driver and base.driver[net][0] != "port":
                stack.append(base.driver[net][0])
    while stack:
        name = stack.pop()
        if name in dead:
            continue
        cell = base.cells[name]
        model = models.get(cell.master)
        if model is None or model.kind != "comb":
            continue
        outputs = [net for pin, net in cell.pins.items() if cell.directions[pin] == "O" and net != "-"]
        if not outputs or any(net in base_clock or live[net] for net in outputs):
            continue
        dead.add(name)
        for pin, net in cell.pins.items():
            if cell.directions[pin] != "O" and net != "-":
                live[net] -= 1
                if live[net] == 0 and net in base.driver and base.driver[net][0] != "port":
                    stack.append(base.driver[net][0])

    # Antenna diodes go with the nets they protect
    lost = set()
    for name in dead:
        cell = base.cells[name]
        lost.update(net for pin, net in cell.pins.items() if cell.directions[pin] == "O" and net != "-")
    for name, cell in base.cells.items():
        if any(d == "O" for d in cell.directions.values()):
            continue
        nets = [net for net in cell.pins.values() if net != "-"]
        if nets and all(net in lost for net in nets):
            dead.add(name)
    return dead


# ============================================================================
# Output
# ============================================================================

def tcl_word(text):
    if re.search(r"[{}]", text) or text.endswith("\\"):
        raise ValueError("name not representable in Tcl braces: " + text)
    return "{" + text + "}"


def tcl_ref(reference):
    return "{%s %s}" % (reference[0], tcl_word(reference[1]))


def check_drivers(patch, models):
    """Every new net that the patch reads has exactly one driver among the
    patch's cells and flops, and every new net is read or drives a load."""
    drivers = defaultdict(list)
    readers = defaultdict(list)

    def note(owner, master, connections):
        outputs = output_pins(models[master]) if master in models else set()
        for pin, (kind, net) in connections:
            if kind != "new":
                continue
            if pin in outputs or pin == "Q" or pin == "Q_N":
                drivers[net].append("%s/%s" % (owner, pin))
            else:
                readers[net].append("%s/%s" % (owner, pin))

    for name, master, connections in patch.cells:
        note(name, master, connections)
    for name, master, connections, _ in patch.flops:
        note(name, master, connections)
    for name, pin, (kind, net) in patch.reconnect:
        if kind == "new":
            readers[net].append("%s/%s" % (name, pin))
    for name, (kind, net) in patch.port_reconnect:
        if kind == "new":
            readers[net].append("port %s" % name)
    carried = {reference[1]: net for net, reference in patch.memo.items() if reference[0] == "new"}
    problems = []
    for net in sorted(readers):
        if len(drivers.get(net, [])) != 1:
            problems.append("new net %s (the new netlist's %s) is read by %s and driven by %d outputs (%s)"
                            % (net, carried.get(net, "?"), readers[net][0], len(drivers.get(net, [])),
                               ", ".join(drivers.get(net, []))))
    for net in sorted(drivers):
        if len(drivers[net]) > 1:
            problems.append("new net %s has %d drivers" % (net, len(drivers[net])))
    if problems:
        for line in problems[:20]:
            print("eco_patch: " + line)
        sys.exit("eco_patch: %d new nets are undriven or multiply driven" % len(problems))


def patched_netlist(base, models, patch, removed):
    """The base with the patch applied, as the ECO stage builds it."""
    result = Netlist.__new__(Netlist)
    result.ports = dict(base.ports)
    result.cells = {}
    for name, cell in base.cells.items():
        if name in removed:
            continue
        copy = Cell(name, cell.master, "-", "-")
        copy.location = cell.location
        copy.pins = dict(cell.pins)
        copy.directions = dict(cell.directions)
        result.cells[name] = copy
    added = [(name, master, connections) for name, master, connections in patch.cells]
    added += [(name, master, connections) for name, master, connections, _ in patch.flops]
    for name, master, connections in added:
        cell = Cell(name, master, "-", "-")
        outputs = output_pins(models[master]) if master in models else set()
        for pin, (_, net) in connections:
            cell.pins[pin] = net
            cell.directions[pin] = "O" if pin in outputs else "I"
        result.cells[name] = cell
    for inst, pin, (_, net) in patch.reconnect:
        result.cells[inst].pins[pin] = net
    for port, (_, net) in patch.port_reconnect:
        result.ports[port] = (result.ports[port][0], net)
    result.driver = {}
    result.loads = defaultdict(list)
    for name, (direction, net) in result.ports.items():
        if net == "-":
            continue
        if direction == "INPUT":
            result.driver[net] = ("port", name)
        else:
            result.loads[net].append(("port", name))
    for cell in result.cells.values():
        for pin, net in cell.pins.items():
            if net == "-":
                continue
            if cell.directions[pin] == "O":
                result.driver[net] = (cell.name, pin)
            else:
                result.loads[net].append((cell.name, pin))
    return result


def check_patch(base, models, held, patch, removed, new_points, inserted_ports):
    """Every compare point of the patched base, simulated, against the new
    netlist's; the patch stops on any point that differs."""
    patched = patched_netlist(base, models, patch, removed)
    points = Simulation(patched, models, held).sinks(inserted_ports)
    missing = sorted(point for point in new_points if point not in points)
    differ = sorted(point for point in new_points if point in points and points[point] != new_points[point])
    for point in (missing + differ)[:20]:
        print("eco_patch: patched base differs at %s %s %s" % point)
    if missing or differ:
        sys.exit("eco_patch: the patched base differs from the new netlist at %d compare points "
                 "(%d missing)" % (len(missing) + len(differ), len(missing)))
    return len(new_points)


def write_patch(path, patch, removed, chain_removed):
    with open(path, "w") as handle:
        handle.write("# Generated by flow/eco_patch.py\n")
        handle.write("set eco_new_nets {\n")
        for net in sorted(patch.new_nets):
            handle.write("  %s\n" % tcl_word(net))
        handle.write("}\nset eco_remove {\n")
        for name in sorted(removed):
            handle.write("  %s\n" % tcl_word(name))
        handle.write("}\nset eco_chain_removed {\n")
        for name in sorted(chain_removed):
            handle.write("  %s\n" % tcl_word(name))
        handle.write("}\nset eco_cells {\n")
        for name, master, connections in patch.cells:
            pins = " ".join("%s %s" % (pin, tcl_ref(reference)) for pin, reference in connections)
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), master, pins))
        handle.write("}\nset eco_flops {\n")
        for name, master, connections, root in patch.flops:
            pins = " ".join("%s %s" % (pin, tcl_ref(reference)) for pin, reference in connections)
            handle.write("  {%s %s {%s} %s}\n" % (tcl_word(name), master, pins, tcl_word(root)))
        handle.write("}\nset eco_reconnect {\n")
        for inst, pin, reference in patch.reconnect:
            handle.write("  {%s %s %s}\n" % (tcl_word(inst), pin, tcl_ref(reference)))
        handle.write("}\nset eco_port_reconnect {\n")
        for port, reference in patch.port_reconnect:
            handle.write("  {%s %s}\n" % (tcl_word(port), tcl_ref(reference)))
        handle.write("}\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Functional ECO patch between two netlist dumps")
    parser.add_argument("--base", required=True, help="dump of the routed base database")
    parser.add_argument("--new", required=True, help="dump of the new synthesized netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted-port", action="append", default=[], help="output ports that the flow rewires")
    parser.add_argument("--dont-use", action="append", default=[], help="kit cells that mapping may not use")
    parser.add_argument("--patch", required=True, help="Tcl file the ECO stage sources")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    base = Netlist(args.base)
    new = Netlist(args.new)
    models = parse_liberty(args.liberty, base.masters() | new.masters())
    held = {}
    for item in args.hold:
        name, value = item.split("=")
        held[name] = MASK if int(value) else 0

    base_sim = Simulation(base, models, held)
    new_sim = Simulation(new, models, held)
    base_points = base_sim.sinks(args.inserted_port)
    new_points = new_sim.sinks(args.inserted_port)

    base_registers = base_sim.registers
    new_registers = new_sim.registers
    added = sorted(set(new_registers) - set(base_registers))
    removed_registers = sorted(set(base_registers) - set(new_registers))

    # Registers whose clock comes from another gate or port than before
    moved_clocks = []
    for key in sorted(set(new_registers) & set(base_registers)):
        old_root = clock_root(base, models, base.cells[base_registers[key]].pins["CLK"])
        new_root = clock_root(new, models, new.cells[new_registers[key]].pins["CLK"])
        if old_root != new_root:
            moved_clocks.append((key, old_root, new_root))
    if moved_clocks:
        for key, old_root, new_root in moved_clocks[:20]:
            print("eco_patch: %s is clocked from %s, was %s" % (key, new_root, old_root))
        sys.exit("eco_patch: %d registers change clock, which the ECO does not do" % len(moved_clocks))

    changed = []
    for point, value in sorted(new_points.items()):
        kind, name, pin = point
        if kind == "reg" and name in added:
            continue
        if point not in base_points:
            sys.exit("eco_patch: compare point %s has no counterpart in the base" % (point,))
        if base_points[point] != value:
            changed.append(point)

    # Points that simulate alike are proved alike, or counted as changed
    workdir = os.path.dirname(os.path.abspath(args.patch))
    registers = {"base": base_registers, "new": new_registers}
    prover = Prover(base, new, models, held, registers, workdir)
    alike = [point for point in sorted(new_points) if point in base_points and point not in changed
             and not (point[0] == "reg" and point[1] in added)]
    proved = prover.prove([(prover.point("base", point), prover.point("new", point), False) for point in alike],
                          "points")
    unproved = [point for index, point in enumerate(alike) if index not in proved]
    changed = sorted(changed + unproved)

    # Nets of the base that carry the function of a net in the changed
    # cones, or its inverse, found by simulation and kept where proved
    cone = fanin_cone(new, models, [net for point in changed for net in point_nets(new, registers["new"], point)]
                      + [net for key in added for pin, net in new.cells[new_registers[key]].pins.items()
                         if new.cells[new_registers[key]].directions[pin] != "O" and pin != "CLK"])
    base_clock = clock_nets(base, models)
    index = defaultdict(list)
    for net, value in base_sim.values.items():
        if net in base_clock or net not in base.driver or value in (0, MASK):
            continue
        index[value].append(net)
    candidates = []
    for net in sorted(cone):
        value = new_sim.value(net)
        if value in (0, MASK):
            continue
        for other in sorted(index.get(value, []))[:MATCH_LIMIT]:
            candidates.append((net, other, False))
        for other in sorted(index.get(MASK ^ value, []))[:MATCH_LIMIT]:
            candidates.append((net, other, True))
    proved = prover.prove([(prover.signal("new", net), prover.signal("base", other), inverted)
                           for net, other, inverted in candidates], "matches")
    verified = defaultdict(list)
    for number, (net, other, inverted) in enumerate(candidates):
        if number in proved:
            verified[net].append((other, inverted))

    patch = Patch(base, new, models, verified)

    # New registers first, so that every cone that reaches them, the moved
    # loads' included, finds their outputs under one name. Named after the
    # moves, a register's output got a second name, and the logic that the
    # moves had built hung on the first, which nothing drove (nine undriven
    # pins in the clamped layout, runs/eco_clamp_trial.rst, section 10).
    for key in added:
        cell = new.cells[new_registers[key]]
        for pin, direction in cell.directions.items():
            if direction == "O" and cell.pins[pin] != "-" and cell.pins[pin] not in patch.memo:
                patch.memo[cell.pins[pin]] = ("new", patch.flop_output(cell, pin))
    pending_flops = [new.cells[new_registers[key]] for key in added]

    # Loads of changed named nets moved where the base's logic beyond them
    # still serves
    moves, settled, broken = substitute(base, new, models, base_sim, new_sim, registers, changed, prover)

    # Base nets beyond a moved load carry another function once the load
    # moves, so they serve no longer as cut points: a point that the moves
    # leave unequal would otherwise be built from the very net it had
    tainted = fanout_nets(base, models, [name for name, _, _ in moves])
    patch.verified = {net: [item for item in items if item[0] not in tainted]
                      for net, items in patch.verified.items()}
    for name, pin, net in moves:
        patch.reconnect.append((name, pin, patch.resolve(net, base.cells[name].location)))

    # Points that the RTL change left alone but the moves reach and leave
    # unequal are built again with the changed ones
    for kind, name, pin in sorted(set(changed) | broken):
        if (kind, name, pin) in settled:
            continue
        if kind == "reg":
            old_cell = base.cells[base_registers[name]]
            new_cell = new.cells[new_registers[name]]
            pins = ["D"] if pin == "next" else [p for p in new_cell.pins if p not in ("D", "CLK")
                                                and new_cell.directions[p] != "O"]
            for data_pin in pins:
                if data_pin not in old_cell.pins:
                    sys.exit("eco_patch: %s has no pin %s in the base" % (old_cell.name, data_pin))
                reference = patch.resolve(new_cell.pins[data_pin], old_cell.location)
                if reference != ("base", old_cell.pins[data_pin]):
                    patch.reconnect.append((old_cell.name, data_pin, reference))
        elif kind in ("gate", "box"):
            old_cell = base.cells[name]
            reference = patch.resolve(new.cells[name].pins[pin], old_cell.location)
            if reference != ("base", old_cell.pins[pin]):
                patch.reconnect.append((name, pin, reference))
        else:
            reference = patch.resolve(new.ports[name][1], None)
            patch.port_reconnect.append((name, reference))

    for cell in pending_flops:
        patch.add_flop(cell)

    # The copied cells were mapped for delay inside larger cones; the patch
    # logic alone is mapped again for area where that gives fewer cells
    copied_cells = list(patch.cells)
    dont_use = [item for text in args.dont_use for item in text.split()]
    patch.cells, mapping_note = remap(patch, models, args.liberty, dont_use, workdir)
    print("eco_patch: " + mapping_note)

    check_drivers(patch, models)

    removed_flops = {base_registers[key] for key in removed_registers}
    dead = sweep(base, models, patch, removed_flops)

    checked = check_patch(base, models, held, patch, dead, new_points, args.inserted_port)
    print("eco_patch: the patched base equals the new netlist at all %d compare points in simulation" % checked)

    write_patch(args.patch, patch, dead - removed_flops, removed_flops)

    with open(args.report, "w") as handle:
        handle.write("registers in the base            %6d\n" % len(base_registers))
        handle.write("registers in the new netlist     %6d\n" % len(new_registers))
        handle.write("registers added                  %6d\n" % len(added))
        handle.write("registers removed                %6d\n" % len(removed_registers))
        handle.write("compare points                   %6d\n" % len(new_points))
        handle.write("compare points changed           %6d\n" % len(changed))
        handle.write("  of which alike in simulation   %6d\n" % len(unproved))
        handle.write("base nets tried as cut points    %6d\n" % len(candidates))
        handle.write("base nets proved as cut points   %6d\n" % sum(len(item) for item in verified.values()))
        handle.write("loads moved to changed nets      %6d\n" % len(moves))
        handle.write("compare points settled by them   %6d\n" % len(settled))
        handle.write("cones cut at base nets           %6d\n" % patch.matched)
        handle.write("cones cut at inverted base nets  %6d\n" % patch.complemented)
        handle.write("cells copied from the new netlist%6d\n" % (len(copied_cells) - len(patch.inverters)))
        handle.write("inverters added                  %6d\n" % len(patch.inverters))
        handle.write("patch cells after area mapping   %6d\n" % len(patch.cells))
        handle.write("flops added                      %6d\n" % len(patch.flops))
        handle.write("pins reconnected                 %6d\n" % (len(patch.reconnect) + len(patch.port_reconnect)))
        handle.write("cells swept from the base        %6d\n" % len(dead))
        handle.write("\nregisters added\n")
        for key in added:
            handle.write("  %s\n" % key)
        handle.write("\nregisters removed\n")
        for key in removed_registers:
            handle.write("  %s\n" % key)
        handle.write("\ncompare points changed\n")
        for point in changed:
            handle.write("  %s %s %s\n" % point)
        handle.write("\ncells copied, with the cell of the new netlist each copies\n")
        for name, master, _ in copied_cells:
            if name in patch.sources:
                handle.write("  %-40s %-28s %s\n" % (name, master, patch.sources[name]))
    with open(args.report) as handle:
        print(handle.read().split("\n\nregisters added")[0])


if __name__ == "__main__":
    main()
