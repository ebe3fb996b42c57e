#!/usr/bin/env python3
"""Functional patch of a placed database from a new netlist: eco_patch.py --help"""

# We compare the database's netlist with the new synthesis by random simulation.
# Both netlists are simulated from the same values at their ports, register
# outputs and macro outputs, which are paired by name, so every net gets a
# signature of a few thousand patterns. An endpoint (register input, macro
# input or output port) whose signature differs is changed. Its cone in the new
# netlist is copied until it meets a net of the database with an equal or an
# inverted signature, which is reused. Reused nets are only candidates: the
# equivalence checker proves the patched netlist afterwards.

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

RANDOM_WIDTH = 4096
COUNTEREXAMPLE_WIDTH = 64
WIDTH = RANDOM_WIDTH
MASK = (1 << WIDTH) - 1
COUNTEREXAMPLES = []
SCAN_PINS = {"SCD", "SCE"}
BUFFER_TYPES = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+|dlygate4sd\d)_\d+$")
INVERTER_TYPES = re.compile(r"^sky130_fd_sc_hd__(clkinv|clkinvlp|inv)_\d+$")
SCAN_TWIN = re.compile(r"^(sky130_fd_sc_hd__)(df[a-z]+|edf[a-z]+)(_[0-9]+)$")
DIODE_TYPES = re.compile(r"^sky130_fd_sc_hd__diode_\d+$")


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    group = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        stack = []
        cell = None
        pin = None
        macro = "sram" in path
        for line in open(path):
            opened = group.match(line)
            if opened:
                kind, name = opened.group(1), opened.group(2).split(",")[0].strip().strip('"')
                stack.append(kind)
                if kind == "cell":
                    cell = Cell(name)
                    cell.macro = macro
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) >= 2 and stack[-2] == "cell":
                    pin = {"name": name, "direction": None, "function": None}
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            found = attribute.match(line)
            if found and pin is not None and stack and stack[-1] in ("pin", "bus"):
                key, value = found.groups()
                if key == "direction":
                    pin["direction"] = value.strip()
                elif key == "function":
                    pin["function"] = value.strip()
                elif key == "clock" and value.strip() == "true":
                    cell.clocks.add(pin["name"])
            for _ in range(line.count("}") - line.count("{")):
                kind = stack.pop() if stack else None
                if kind in ("pin", "bus") and pin is not None and cell is not None and stack and stack[-1] == "cell":
                    if pin["direction"] == "output":
                        cell.outputs[pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell.inputs.append(pin["name"])
                    pin = None
                elif kind == "cell":
                    cell = None
    return cells


def compile_function(text, inputs):
    """Liberty expression to a Python lambda over integers used as bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!&*|+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = "(M ^ %s)" % factor()
        elif token == "(":
            value = expression()
            take()
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = "v[%d]" % inputs.index(token)
        while peek() == "'":
            take()
            value = "(M ^ %s)" % value
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("|", "+", ")", "^"):
            if peek() in ("&", "*"):
                take()
            value = "(%s & %s)" % (value, factor())
        return value

    def expression():
        value = term()
        while peek() in ("|", "+", "^"):
            operator = "|" if take() in ("|", "+") else "^"
            value = "(%s %s %s)" % (value, operator, term())
        return value

    return eval("lambda v, M: " + expression())


# Gate-level Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.port_bits = []
        self.buses = {}
        self.insts = {}
        self.alias = {}

    def find(self, net):
        root = net
        while self.alias.get(root, root) != root:
            root = self.alias[root]
        while self.alias.get(net, net) != root:
            self.alias[net], net = root, self.alias[net]
        return root


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    width, rest = token.split("'")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "")
    value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["$const%d" % ((value >> bit) & 1) for bit in reversed(range(int(width)))]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def bits_of(name):
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                if take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = unescape(token)
        if tokens[position] == "[":
            take()
            high = int(take())
            if tokens[position] == ":":
                take()
                low = int(take())
                take()
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            take()
            return ["%s[%d]" % (name, high)]
        return bits_of(name)

    while position < len(tokens):
        token = take()
        if token == "module":
            take()
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            bus = None
            if tokens[position] == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                bus = (high, low)
            while True:
                name = unescape(take())
                if bus:
                    netlist.buses[name] = bus
                if token != "wire":
                    netlist.ports[name] = token
                    netlist.port_bits.extend((bit, token) for bit in bits_of(name))
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                netlist.alias[netlist.find(target)] = netlist.find(source)
        elif token == "endmodule":
            break
        else:
            cell_type = token
            name = unescape(take())
            take()
            pins = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = take()
                take()
                if tokens[position] == ")":
                    take()
                    continue
                bits = expression()
                take()
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            take()
            netlist.insts[name] = (cell_type, pins)

    # Port names win as the name of an aliased net
    for bit, _ in netlist.port_bits:
        root = netlist.find(bit)
        if root != bit:
            netlist.alias[root] = bit
            netlist.alias[bit] = bit
    for name, (cell_type, pins) in netlist.insts.items():
        for pin in pins:
            pins[pin] = netlist.find(pins[pin])
    return netlist


def register_key(name):
    return name.split("$", 1)[0]


def base_pin(pin):
    return pin.split("[", 1)[0]


# Simulation

def source_keys(netlist, cells):
    keys = set()
    for name, (cell_type, pins) in netlist.insts.items():
        cell = cells.get(cell_type)
        if cell is None or not (cell.sequential or cell.macro or any(f is None for f in cell.outputs.values())):
            continue
        key = register_key(name) if cell.sequential else name
        keys.update(("out", key, pin) for pin in pins if base_pin(pin) in cell.outputs)
    return keys


def support_bits(key):
    digest = hashlib.blake2b(repr(key).encode(), digest_size=6).digest()
    return (1 << (digest[0] % 128)) | (1 << (digest[2] % 128)) | (1 << (digest[4] % 128))


def source_value(key):
    """Random patterns, a quarter of them mostly ones and a quarter mostly zeros, then the counterexamples."""
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "little")
    generator = random.Random(seed)
    quarter = RANDOM_WIDTH // 4
    plain = generator.getrandbits(RANDOM_WIDTH // 2)
    often = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    seldom = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    value = plain | (often << (RANDOM_WIDTH // 2)) | (seldom << (3 * quarter))
    name = input_name(key)
    full = (1 << COUNTEREXAMPLE_WIDTH) - 1
    for index, example in enumerate(COUNTEREXAMPLES):
        bits = (full if example[name] else 0) if name in example else generator.getrandbits(COUNTEREXAMPLE_WIDTH)
        value |= bits << (RANDOM_WIDTH + index * COUNTEREXAMPLE_WIDTH)
    return value


def clean(text):
    return re.sub(r"[^A-Za-z0-9_.\[\]$:]", "_", text)


def input_name(key):
    return clean("p:" + key[1]) if key[0] == "port" else clean("o:%s:%s" % (key[1], key[2]))


def output_name(key):
    return clean("e:" + key[1]) if key[0] == "port" else clean("e:%s:%s" % (key[1], key[2]))


class Design:
    """A netlist with drivers, loads and a signature on every net."""

    # Every net carries tags beside its value: one bit for each held port in its
    # cone, so that a net behind a test_mode mux never stands in for the same net
    # in front of it, and one bit for a source that the other netlist lacks (a
    # new register), so that a net that reads it is never taken as unchanged.
    def __init__(self, netlist, cells, constants, foreign=frozenset()):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {"$const0": 0, "$const1": MASK}
        self.tags = defaultdict(int)
        self.support = defaultdict(int)
        held_bits = {bit: 1 << index for index, bit in enumerate(sorted(constants))}
        foreign_bit = 1 << len(held_bits)
        self.output_ports = set()
        functions = {}
        pending = []
        for bit, direction in netlist.port_bits:
            net = netlist.find(bit)
            if direction == "input":
                self.driver[net] = ("port", bit)
                self.values[net] = MASK if constants.get(bit) == 1 else 0 if bit in constants else source_value(("port", bit))
                self.tags[net] = held_bits.get(bit, 0)
                self.support[net] = support_bits(("port", bit))
            else:
                self.output_ports.add(bit)
                self.loads[net].append(("port", bit))
        for name, (cell_type, pins) in netlist.insts.items():
            cell = cells.get(cell_type)
            for pin, net in pins.items():
                if cell is not None and base_pin(pin) in cell.outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if cell is None:
                continue
            combinational = not cell.sequential and not cell.macro and all(
                function is not None for function in cell.outputs.values())
            if combinational:
                if cell_type not in functions:
                    functions[cell_type] = {pin: compile_function(function, cell.inputs)
                                            for pin, function in cell.outputs.items()}
                pending.append((name, cell_type, pins))
            else:
                key = register_key(name) if cell.sequential else name
                for pin, net in pins.items():
                    if base_pin(pin) in cell.outputs:
                        self.values[net] = source_value(("out", key, pin))
                        self.support[net] = support_bits(("out", key, pin))
                        if ("out", key, pin) in foreign:
                            self.tags[net] = foreign_bit

        # Combinational cells in topological order
        waiting = {}
        users = defaultdict(list)
        for item in pending:
            name, cell_type, pins = item
            missing = {pins[pin] for pin in self.cells[cell_type].inputs if pins.get(pin) not in self.values}
            missing.discard(None)
            waiting[name] = len(missing)
            for net in missing:
                users[net].append(item)
        ready = [item for item in pending if waiting[item[0]] == 0]
        self.unresolved = 0
        while ready:
            name, cell_type, pins = ready.pop()
            cell = self.cells[cell_type]
            inputs = [self.values.get(pins.get(pin), 0) for pin in cell.inputs]
            tags = 0
            support = 0
            for pin in cell.inputs:
                tags |= self.tags.get(pins.get(pin), 0)
                support |= self.support.get(pins.get(pin), 0)
            for pin, function in functions[cell_type].items():
                net = pins.get(pin)
                if net is None:
                    continue
                self.values[net] = function(inputs, MASK)
                self.tags[net] = tags
                self.support[net] = support
                for user in users.pop(net, []):
                    waiting[user[0]] -= 1
                    if waiting[user[0]] == 0:
                        ready.append(user)
        for name, count in waiting.items():
            if count > 0:
                self.unresolved += 1
                cell_type, pins = netlist.insts[name]
                for pin in self.cells[cell_type].outputs:
                    if pins.get(pin) is not None and pins[pin] not in self.values:
                        self.values[pins[pin]] = source_value(("loop", name, pin))

    def cell(self, name):
        return self.cells.get(self.netlist.insts[name][0])

    def endpoints(self):
        """Register and macro inputs and output ports, by a key that both netlists share."""
        result = {}
        for name, (cell_type, pins) in self.netlist.insts.items():
            cell = self.cells.get(cell_type)
            if cell is None or not (cell.sequential or cell.macro):
                continue
            key = register_key(name) if cell.sequential else name
            for pin, net in pins.items():
                if base_pin(pin) in cell.outputs or base_pin(pin) in cell.clocks or pin in SCAN_PINS or pin.startswith("clk"):
                    continue
                result[("pin", key, pin)] = (name, pin, net)
        for bit in self.output_ports:
            if not bit.startswith("scan_out"):
                result[("port", bit)] = ("port", bit, self.netlist.find(bit))
        return result


# Positions from the database's DEF

def read_positions(path):
    positions = {}
    statuses = {}
    units = 1000.0
    inside = False
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    text = open(path).read()
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if found:
        units = float(found.group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    for match in pattern.finditer(text, start, end):
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
        if placed:
            positions[name] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
            statuses[name] = placed.group(1)
    pins = {}
    if "\nPINS" in text:
        start = text.index("\nPINS")
        end = text.index("END PINS", start)
        for match in pattern.finditer(text, start, end):
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
            if placed:
                pins[name] = (int(placed.group(2)) / units, int(placed.group(3)) / units)
    return positions, pins


# Patch

class Patch:
    def __init__(self, base, new, positions, port_positions, prefix):
        self.prefix = prefix
        self.base = base
        self.new = new
        self.positions = positions
        self.port_positions = port_positions
        self.index = defaultdict(list)
        self.clock_nets = set()
        self.mark_clock_nets()
        for net, value in base.values.items():
            if net in base.driver and net not in self.clock_nets:
                self.index[(value, base.tags.get(net, 0), base.support.get(net, 0))].append(net)
        self.cells = {}
        self.nets = {}
        self.memo = {}
        self.rewires = []
        self.registers = []
        self.counter = 0
        self.reused = set()

    def mark_clock_nets(self):
        base = self.base
        for net, loads in base.loads.items():
            for name, pin in loads:
                if name == "port":
                    continue
                cell = base.cell(name)
                if cell is not None and pin in cell.clocks:
                    self.clock_nets.add(net)

    def fresh(self, prefix):
        self.counter += 1
        return "%s%s%d" % (self.prefix, prefix, self.counter)

    def position_of_base(self, name):
        if name == "port":
            return None
        return self.positions.get(name)

    def driver_position(self, net):
        name, pin = self.base.driver.get(net, (None, None))
        if name == "port":
            return self.port_positions.get(pin)
        return self.positions.get(name)

    def resolve(self, net):
        """A reference to a net that carries the new netlist's net: ('base', candidates) or ('new', name)."""
        if net in self.memo:
            return self.memo[net]
        value = self.new.values.get(net)
        tags = self.new.tags.get(net, 0)
        support = self.new.support.get(net, 0)
        if value is not None and (value, tags, support) in self.index:
            reference = ("base", self.index[(value, tags, support)])
        elif value is not None and (MASK ^ value, tags, support) in self.index:
            name = self.fresh("g")
            output = self.fresh("n")
            self.cells[name] = {"master": "sky130_fd_sc_hd__inv_2", "pins": {"A": ("base", self.index[(MASK ^ value, tags, support)]), "Y": ("new", output)},
                                "origin": "inverted " + net, "sources": {}, "inverts": net}
            reference = ("new", output)
            self.nets[output] = name
        else:
            driver, pin = self.new.driver.get(net, (None, None))
            if driver is None or driver == "port":
                raise SystemExit("eco_patch: net %s of the new netlist has no match and no driver to copy" % net)
            cell = self.new.cell(driver)
            if cell.sequential or cell.macro:
                reference = self.add_register(driver, net)
            else:
                reference = self.copy_cell(driver, net)
        self.memo[net] = reference
        return reference

    def copy_cell(self, driver, net):
        cell_type, pins = self.new.netlist.insts[driver]
        cell = self.new.cells[cell_type]
        name = self.fresh("g")
        connections = {}
        for pin, pin_net in pins.items():
            if base_pin(pin) in cell.outputs:
                output = self.fresh("n")
                connections[pin] = ("new", output)
                self.nets[output] = name
                self.memo[pin_net] = ("new", output)
        sources = {}
        self.cells[name] = {"master": cell_type, "pins": connections, "origin": driver, "sources": sources}
        for pin in cell.inputs:
            if pin in pins:
                connections[pin] = self.resolve(pins[pin])
                sources[pin] = pins[pin]
        return self.memo[net]

    def add_register(self, driver, net):
        cell_type, pins = self.new.netlist.insts[driver]
        cell = self.new.cells[cell_type]
        if cell.macro:
            raise SystemExit("eco_patch: macro %s is new, which an ECO cannot add" % driver)
        twin = SCAN_TWIN.match(cell_type)
        master = twin.group(1) + "s" + twin.group(2) + twin.group(3) if twin else cell_type
        connections = {}
        for pin, pin_net in pins.items():
            if base_pin(pin) in cell.outputs:
                output = self.fresh("n")
                connections[pin] = ("new", output)
                self.nets[output] = driver
                self.memo[pin_net] = ("new", output)
        sources = {}
        self.cells[driver] = {"master": master, "pins": connections, "origin": driver, "register": True, "sources": sources}
        self.registers.append(driver)
        for pin in cell.inputs:
            if pin not in pins:
                continue
            if pin in cell.clocks:
                connections[pin] = ("clock", self.new_clock_root(pins[pin]))
            else:
                connections[pin] = self.resolve(pins[pin])
                sources[pin] = pins[pin]
        return self.memo[net]

    def new_clock_root(self, net):
        """The database net that roots the tree of a new register's clock."""
        name, pin = self.new.driver.get(net, (None, None))
        while name not in (None, "port") and BUFFER_TYPES.match(self.new.netlist.insts[name][0]):
            net = self.new.netlist.insts[name][1]["A"]
            name, pin = self.new.driver.get(net, (None, None))
        if name == "port":
            return ("port", pin)
        if name is None or name not in self.base.netlist.insts:
            raise SystemExit("eco_patch: clock net %s of the new netlist has no root in the database" % net)
        return ("cell", name, pin)

    # Placement and choices

    def solve_positions(self, rounds=30):
        position = {}
        fixed = defaultdict(list)
        links = defaultdict(set)
        for name, item in self.cells.items():
            for pin, reference in item["pins"].items():
                if reference[0] == "new" and self.nets[reference[1]] != name:
                    links[name].add(self.nets[reference[1]])
                    links[self.nets[reference[1]]].add(name)
        for base_name, pin, reference, _ in self.rewires:
            location = self.positions.get(base_name) if base_name != "port" else self.port_positions.get(pin)
            if reference[0] == "new" and location is not None:
                fixed[self.nets[reference[1]]].append(location)
        centre = self.centre()
        for name in self.cells:
            position[name] = centre
        for _ in range(rounds):
            for name, item in self.cells.items():
                points = list(fixed[name])
                for pin, reference in item["pins"].items():
                    if reference[0] == "base":
                        chosen = self.choose(reference[1], position[name])
                        location = self.driver_position(chosen)
                        if location is not None:
                            points.append(location)
                    elif reference[0] == "clock":
                        continue
                points.extend(position[other] for other in links[name])
                if points:
                    position[name] = (sum(point[0] for point in points) / len(points),
                                      sum(point[1] for point in points) / len(points))
        return position

    def centre(self):
        xs = [location[0] for location in self.positions.values()]
        ys = [location[1] for location in self.positions.values()]
        return (sum(xs) / len(xs), sum(ys) / len(ys))

    def choose(self, candidates, location):
        best = None
        best_distance = None
        for net in candidates:
            point = self.driver_position(net)
            if point is None:
                distance = 1e12
            else:
                distance = abs(point[0] - location[0]) + abs(point[1] - location[1])
            if best is None or distance < best_distance:
                best, best_distance = net, distance
        return best


def clock_leaves(base, root, clock_nets):
    """Nets of the database's tree below a root that reach register clock pins, with their polarity."""
    if root[0] == "port":
        start = base.netlist.find(root[1])
    else:
        start = base.netlist.insts[root[1]][1][root[2]]
    leaves = []
    queue = [(start, 0)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        sinks = 0
        for name, pin in base.loads.get(net, []):
            if name == "port":
                continue
            cell_type = base.netlist.insts[name][0]
            cell = base.cells.get(cell_type)
            if BUFFER_TYPES.match(cell_type):
                output = [value for key, value in base.netlist.insts[name][1].items() if key in ("X", "Y")]
                if output:
                    queue.append((output[0], inverted ^ bool(INVERTER_TYPES.match(cell_type))))
            elif cell is not None and cell.sequential and pin in cell.clocks and not cell_type.endswith(("dlclkp_1", "dlclkp_2", "dlclkp_4")):
                sinks += 1
        if sinks:
            leaves.append((net, inverted, sinks))
    return leaves


def clock_port_of(base, name, depth=0):
    """The clock port behind a register's clock pin, through buffers and clock gates."""
    cell_type, pins = base.netlist.insts[name]
    cell = base.cells.get(cell_type)
    clock_pins = [pin for pin in pins if cell is not None and pin in cell.clocks]
    if not clock_pins or depth > 40:
        return None
    net = pins[clock_pins[0]]
    while True:
        driver, pin = base.driver.get(net, (None, None))
        if driver is None:
            return None
        if driver == "port":
            return pin
        driver_type, driver_pins = base.netlist.insts[driver]
        if BUFFER_TYPES.match(driver_type):
            net = driver_pins["A"]
            continue
        return clock_port_of(base, driver, depth + 1)


# Exact check: both netlists as combinational models, registers and macros cut
# at their pins, compared by the ABC that ships with Yosys

def truth_rows(cell, pin, cache={}):
    key = (cell.name, pin)
    if key not in cache:
        function = compile_function(cell.outputs[pin], cell.inputs)
        rows = []
        for index in range(1 << len(cell.inputs)):
            values = [(index >> position) & 1 for position in range(len(cell.inputs))]
            if function(values, 1) & 1:
                rows.append("".join(str(value) for value in values))
        cache[key] = rows
    return cache[key]


def write_blif(path, netlist, cells, constants, common):
    names = {}

    def net_name(net):
        if net not in names:
            names[net] = "n%d" % len(names)
        return names[net]

    lines = []
    inputs = set()
    driven = set()
    for bit, direction in netlist.port_bits:
        net = netlist.find(bit)
        if direction != "input":
            continue
        driven.add(net)
        if bit in constants:
            lines.append(".names %s" % net_name(net) + ("\n1" if constants[bit] else ""))
        else:
            inputs.add(input_name(("port", bit)))
            lines.append(".names %s %s\n1 1" % (input_name(("port", bit)), net_name(net)))
    lines.append(".names %s" % net_name("$const0"))
    lines.append(".names %s\n1" % net_name("$const1"))
    driven.update(("$const0", "$const1"))
    used = set()
    for name, (cell_type, pins) in netlist.insts.items():
        cell = cells.get(cell_type)
        if cell is None:
            continue
        combinational = not cell.sequential and not cell.macro and all(f is not None for f in cell.outputs.values())
        key = register_key(name) if cell.sequential else name
        for pin, net in pins.items():
            if base_pin(pin) not in cell.outputs:
                used.add(net)
                continue
            driven.add(net)
            if combinational:
                cover = truth_rows(cell, pin)
                ins = " ".join(net_name(pins[input_pin]) if input_pin in pins else net_name("$const0") for input_pin in cell.inputs)
                lines.append(".names %s %s" % (ins, net_name(net)) + "".join("\n%s 1" % row for row in cover))
            else:
                source = input_name(("out", key, pin))
                inputs.add(source)
                lines.append(".names %s %s\n1 1" % (source, net_name(net)))
    for net in used - driven:
        source = clean("u:" + net)
        inputs.add(source)
        lines.append(".names %s %s\n1 1" % (source, net_name(net)))
    outputs = []
    for name, net in sorted(common.items()):
        outputs.append(name)
        lines.append(".names %s %s\n1 1" % (net_name(net), name))
    with open(path, "w") as handle:
        handle.write(".model check\n.inputs %s\n.outputs %s\n" % (" ".join(sorted(inputs)), " ".join(outputs)))
        handle.write("\n".join(lines) + "\n.end\n")


def exact_check(new, patched, cells, constants, folder, seconds, pairs):
    """None when every pair of nets (new, patched) is equal, else a counterexample by input name."""
    write_blif(os.path.join(folder, "new.blif"), new, cells, constants, {name: pair[0] for name, pair in pairs.items()})
    write_blif(os.path.join(folder, "patched.blif"), patched, cells, constants, {name: pair[1] for name, pair in pairs.items()})
    command = ["yosys-abc", "-c", "cec -T %d -C 1000000 new.blif patched.blif" % seconds]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    text = result.stdout + result.stderr
    open(os.path.join(folder, "cec.log"), "w").write(text)
    if "Networks are equivalent" in text:
        return None
    found = re.search(r"Input pattern:(.*)", text)
    if "NOT EQUIVALENT" not in text or not found:
        raise SystemExit("eco_patch: the exact check gave no answer (see %s/cec.log)" % folder)
    example = {}
    for item in found.group(1).split():
        name, value = item.rsplit("=", 1)
        example[name] = int(value)
    failed = re.search(r"Verification failed for at least 1 outputs:\s*(\S+)", text)
    print("eco_patch: the exact check disproves %s; its counterexample joins the patterns" % (failed.group(1) if failed else "an output"))
    return example


def check_pairs(result, patched_endpoints):
    """What the exact check compares after a patch: every reused net with the net it stands for,
    every rewired pin, and the inputs of the new registers. Endpoints that the patch leaves
    alone keep their cones, so their check is the start's own."""
    patch = result["patch"]
    new_endpoints = result["new"].endpoints()
    pairs = {}
    for (name, pin), net in result["chosen"].items():
        item = patch.cells[name]
        if pin in item["sources"]:
            pairs[clean("m:%s:%s" % (name, pin))] = (item["sources"][pin], net)
    for name, item in patch.cells.items():
        if "inverts" in item:
            pairs[clean("m:%s" % name)] = (item["inverts"], item["pins"]["Y"][1])
    for (base_name, pin, kind, target), (_, _, _, new_net) in zip(result["rewired"], patch.rewires):
        if new_net is not None:
            pairs[clean("r:%s:%s" % (base_name, pin))] = (new_net, target)
    for key, new_net in result["suspects"]:
        pairs[output_name(key)] = (new_net, patched_endpoints[key][2])
    for key, (name, pin, net) in new_endpoints.items():
        if key[0] == "pin" and name in patch.registers and key in patched_endpoints:
            pairs[output_name(key)] = (net, patched_endpoints[key][2])
    return pairs


def patched_netlist(base_netlist, patch, chosen, rewired, dead, clock_choice):
    result = Netlist()
    result.ports = dict(base_netlist.ports)
    result.port_bits = list(base_netlist.port_bits)
    result.buses = dict(base_netlist.buses)
    result.alias = dict(base_netlist.alias)
    result.insts = {name: (cell_type, dict(pins)) for name, (cell_type, pins) in base_netlist.insts.items() if name not in dead}
    for name, item in patch.cells.items():
        pins = {}
        for pin, reference in item["pins"].items():
            if reference[0] == "base":
                pins[pin] = chosen[(name, pin)]
            elif reference[0] == "new":
                pins[pin] = reference[1]
            elif name in clock_choice:
                pins[pin] = clock_choice[name][1]
        result.insts[name] = (item["master"], pins)
    for base_name, pin, kind, target in rewired:
        result.insts[base_name][1][pin] = target
    return result


def build(options, cells, constants, base_netlist, new_netlist, positions, port_positions):
    foreign = source_keys(base_netlist, cells) ^ source_keys(new_netlist, cells)
    base = Design(base_netlist, cells, constants, foreign)
    new = Design(new_netlist, cells, constants, foreign)
    result = {"base": base, "new": new}

    base_endpoints = base.endpoints()
    new_endpoints = new.endpoints()
    # An endpoint whose value and tags agree but whose support differs is only a
    # suspect: the exact check compares it, and a counterexample makes it change.
    changed = []
    suspects = []
    for key, (name, pin, net) in sorted(new_endpoints.items()):
        if key not in base_endpoints:
            continue
        base_name, base_pin_name, base_net = base_endpoints[key]
        if new.values.get(net) != base.values.get(base_net) or new.tags.get(net, 0) != base.tags.get(base_net, 0):
            changed.append((key, base_name, base_pin_name, net))
        elif new.support.get(net, 0) != base.support.get(base_net, 0):
            suspects.append((key, net))
    result["changed"] = changed
    result["suspects"] = suspects
    result["added"] = sorted({key[1] for key in new_endpoints if key not in base_endpoints and key[0] == "pin"})
    result["removed"] = sorted({key[1] for key in base_endpoints if key not in new_endpoints and key[0] == "pin"})
    result["endpoints"] = len(new_endpoints)
    if options.expect_unchanged:
        return result

    patch = Patch(base, new, positions, port_positions, options.prefix)
    cone_cells = {}
    for key, base_name, pin, net in changed:
        before = len(patch.cells)
        patch.rewires.append((base_name, pin, patch.resolve(net), net))
        cone_cells["%s/%s" % (key[1], key[2]) if key[0] == "pin" else key[1]] = len(patch.cells) - before
    for key, (name, pin, net) in sorted(new_endpoints.items()):
        if key not in base_endpoints and name not in patch.cells:
            patch.resolve(new.netlist.insts[name][1][[p for p in new.netlist.insts[name][1] if base_pin(p) in new.cell(name).outputs][0]])
    result["patch"] = patch
    result["cone_cells"] = cone_cells

    location = patch.solve_positions()
    result["location"] = location

    # Every base net that a new pin or a rewired pin takes
    chosen = {}
    for name, item in patch.cells.items():
        for pin, reference in item["pins"].items():
            if reference[0] == "base":
                chosen[(name, pin)] = patch.choose(reference[1], location[name])
    rewired = []
    for base_name, pin, reference, _ in patch.rewires:
        if reference[0] == "base":
            point = positions.get(base_name) if base_name != "port" else port_positions.get(pin)
            target = patch.choose(reference[1], point or patch.centre())
        else:
            target = reference[1]
        rewired.append((base_name, pin, reference[0], target))
    result["chosen"] = chosen
    result["rewired"] = rewired

    # Clock leaves and scan neighbours of the new registers
    clock_choice = {}
    scan_neighbour = {}
    leaf_cache = {}
    scan_flops = []
    for name, (cell_type, pins) in base.netlist.insts.items():
        if re.match(r"^sky130_fd_sc_hd__s(df|edf)[a-z]+_\d+$", cell_type) and "sync" not in name:
            scan_flops.append(name)
    port_cache = {}
    for register in patch.registers if options.def_file else []:
        item = patch.cells[register]
        port = None
        for pin, reference in item["pins"].items():
            if reference[0] != "clock":
                continue
            root = reference[1]
            if root not in leaf_cache:
                leaf_cache[root] = [leaf for leaf in clock_leaves(base, root, patch.clock_nets) if not leaf[1]]
            leaves = leaf_cache[root]
            if not leaves:
                raise SystemExit("eco_patch: no clock leaf below %s for %s" % (root, register))
            point = location[register]
            best = min(leaves, key=lambda leaf: (abs(patch.driver_position(leaf[0])[0] - point[0]) + abs(patch.driver_position(leaf[0])[1] - point[1]))
                       if patch.driver_position(leaf[0]) else 1e12)
            clock_choice[register] = (pin, best[0])
            port = root[1] if root[0] == "port" else clock_port_of(base, root[1])
        point = location[register]
        candidates = []
        for flop in scan_flops:
            if flop not in positions:
                continue
            if flop not in port_cache:
                port_cache[flop] = clock_port_of(base, flop)
            if port_cache[flop] != port:
                continue
            scan_net = base.netlist.insts[flop][1].get("SCD")
            driver = base.driver.get(scan_net, (None, None))[0]
            if driver is None or (driver != "port" and "sync" in driver):
                continue
            flop_point = positions[flop]
            candidates.append((abs(flop_point[0] - point[0]) + abs(flop_point[1] - point[1]), flop))
        if not candidates:
            raise SystemExit("eco_patch: no scan flop on clock %s near %s" % (port, register))
        scan_neighbour[register] = min(candidates)[1]
    result["clock_choice"] = clock_choice
    result["scan_neighbour"] = scan_neighbour

    # Dead cells after the rewiring
    loads = {net: [load for load in items if not (load[0] != "port" and DIODE_TYPES.match(base.netlist.insts[load[0]][0]))]
             for net, items in base.loads.items()}
    taken = defaultdict(int)
    for (name, pin), net in chosen.items():
        taken[net] += 1
    for base_name, pin, kind, target in rewired:
        if kind == "base":
            taken[target] += 1
    moved = defaultdict(int)
    for base_name, pin, kind, target in rewired:
        moved[base.netlist.insts[base_name][1][pin] if base_name != "port" else base.netlist.find(pin)] += 1
    dead = set()
    queue = list(moved)
    remaining = {net: len(loads.get(net, [])) - moved.get(net, 0) + taken.get(net, 0) for net in set(moved) | set(loads)}
    while queue:
        net = queue.pop()
        if remaining.get(net, 0) > 0:
            continue
        driver, pin = base.driver.get(net, (None, None))
        if driver in (None, "port") or driver in dead:
            continue
        cell = base.cell(driver)
        if cell is None or cell.sequential or cell.macro:
            continue
        outputs = [base.netlist.insts[driver][1][output] for output in base.netlist.insts[driver][1] if base_pin(output) in cell.outputs]
        if any(remaining.get(output, 0) > 0 for output in outputs):
            continue
        dead.add(driver)
        for input_pin in cell.inputs:
            input_net = base.netlist.insts[driver][1].get(input_pin)
            if input_net is not None:
                remaining[input_net] = remaining.get(input_net, len(loads.get(input_net, []))) - 1
                queue.append(input_net)
    dead_nets = {base.netlist.insts[name][1][pin] for name in dead for pin in base.netlist.insts[name][1]
                 if base_pin(pin) in base.cell(name).outputs}
    dead_diodes = sorted({load[0] for net in dead_nets for load in base.loads.get(net, [])
                          if load[0] != "port" and DIODE_TYPES.match(base.netlist.insts[load[0]][0])})
    result["dead"] = dead
    result["dead_diodes"] = dead_diodes
    return result


def main():
    global WIDTH, MASK
    parser = argparse.ArgumentParser(description="Patch commands that turn a placed database's netlist into a new one.")
    parser.add_argument("--base", required=True, help="netlist written from the database")
    parser.add_argument("--def", dest="def_file", help="DEF of the same database, for positions")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--prefix", default="eco_", help="start of the names of new cells and nets")
    parser.add_argument("--expect-unchanged", action="store_true", help="fail unless no endpoint differs")
    parser.add_argument("--rounds", type=int, default=12, help="rounds of exact check and refinement")
    parser.add_argument("--check-seconds", type=int, default=900, help="time limit of one exact check")
    parser.add_argument("--tcl", required=True, help="patch commands to write")
    parser.add_argument("--report", required=True, help="JSON summary to write")
    options = parser.parse_args()

    cells = read_liberty(options.liberty)
    constants = {item.split("=")[0]: int(item.split("=")[1]) for item in options.constant}
    base_netlist = read_netlist(options.base)
    new_netlist = read_netlist(options.new)
    positions, port_positions = read_positions(options.def_file) if options.def_file else ({"": (0.0, 0.0)}, {})
    folder = os.path.join(os.path.dirname(os.path.abspath(options.report)), "exact")
    os.makedirs(folder, exist_ok=True)

    # Patch, check exactly, and start again with the counterexample until the check passes
    for attempt in range(options.rounds):
        result = build(options, cells, constants, base_netlist, new_netlist, positions, port_positions)
        changed, added, removed = result["changed"], result["added"], result["removed"]
        if options.expect_unchanged:
            for key, *_ in changed[:20]:
                print("eco_patch: changed %s" % "/".join(key[1:]))
            for name in (added + removed)[:20]:
                print("eco_patch: register %s is in one netlist only" % name)
            if changed or added or removed or result["suspects"]:
                sys.exit("eco_patch: %d endpoints differ and %d registers are in one netlist only, so the database is not of this netlist"
                         % (len(changed), len(added) + len(removed)))
            patched = base_netlist
            new_endpoints = result["new"].endpoints()
            base_endpoints = result["base"].endpoints()
            pairs = {output_name(key): (new_endpoints[key][2], base_endpoints[key][2]) for key in new_endpoints}
        else:
            patched = patched_netlist(base_netlist, result["patch"], result["chosen"], result["rewired"],
                                      result["dead"] | set(result["dead_diodes"]), result["clock_choice"])
            pairs = check_pairs(result, Design(patched, cells, constants).endpoints())
        example = exact_check(new_netlist, patched, cells, constants, folder, options.check_seconds, pairs)
        if example is None:
            break
        COUNTEREXAMPLES.append(example)
        WIDTH = RANDOM_WIDTH + COUNTEREXAMPLE_WIDTH * len(COUNTEREXAMPLES)
        MASK = (1 << WIDTH) - 1
    else:
        sys.exit("eco_patch: the exact check still fails after %d rounds" % options.rounds)

    if options.expect_unchanged:
        print("eco_patch: the database matches the netlist at all %d endpoints, by simulation and by the exact check" % result["endpoints"])
        return

    patch = result["patch"]
    location = result["location"]
    chosen = result["chosen"]
    rewired = result["rewired"]
    clock_choice = result["clock_choice"]
    scan_neighbour = result["scan_neighbour"]
    dead = result["dead"]
    dead_diodes = result["dead_diodes"]
    base = result["base"]
    new = result["new"]

    # Commands
    def brace(text):
        return "{" + text + "}"

    lines = []
    for name in sorted(patch.nets):
        lines.append("eco_net %s" % brace(name))
    for name, item in sorted(patch.cells.items()):
        x, y = location[name]
        lines.append("eco_cell %s %s %.3f %.3f" % (brace(name), item["master"], x, y))
    for name, item in sorted(patch.cells.items()):
        for pin, reference in sorted(item["pins"].items()):
            if reference[0] == "clock":
                continue
            net = chosen[(name, pin)] if reference[0] == "base" else reference[1]
            lines.append("eco_connect %s %s %s" % (brace(name), pin, brace(net)))
    for register, (pin, leaf) in sorted(clock_choice.items()):
        lines.append("eco_connect %s %s %s" % (brace(register), pin, brace(leaf)))
    for register in sorted(scan_neighbour):
        lines.append("eco_scan %s %s" % (brace(register), brace(scan_neighbour[register])))
    for base_name, pin, kind, target in rewired:
        if base_name == "port":
            raise SystemExit("eco_patch: output port %s changes, which this script does not patch" % pin)
        lines.append("eco_connect %s %s %s" % (brace(base_name), pin, brace(target)))
    for name in sorted(dead) + dead_diodes:
        lines.append("eco_remove %s" % brace(name))
    open(options.tcl, "w").write("\n".join(lines) + "\n")

    report = {
        "base_cells": len(base.netlist.insts),
        "new_cells": len(new.netlist.insts),
        "unresolved_base": base.unresolved,
        "unresolved_new": new.unresolved,
        "counterexamples": len(COUNTEREXAMPLES),
        "changed_endpoints": [list(key) for key, *_ in result["changed"]],
        "cells_by_endpoint": result["cone_cells"],
        "new_registers": patch.registers,
        "registers_only_in_base": result["removed"],
        "registers_only_in_new": result["added"],
        "cells_added": len(patch.cells),
        "cells_added_by_master": dict(sorted(Counter(item["master"] for item in patch.cells.values()).items())),
        "cells_removed": len(dead) + len(dead_diodes),
        "removed": sorted(dead) + dead_diodes,
        "nets_reused": len(set(chosen.values())),
        "scan_neighbours": scan_neighbour,
        "clock_leaves": {register: leaf for register, (pin, leaf) in clock_choice.items()},
    }
    json.dump(report, open(options.report, "w"), indent=1)
    print("eco_patch: %d changed endpoints, %d new registers, %d cells to add, %d to remove, exact check passed after %d counterexamples"
          % (len(result["changed"]), len(patch.registers), len(patch.cells), len(dead) + len(dead_diodes), len(COUNTEREXAMPLES)))


if __name__ == "__main__":
    main()
