#!/usr/bin/env python3
"""Split equivalence proof of the ECO's final netlist: eco_equiv.py --help"""

# The patch leaves most of the routed base netlist as it was, so we prove the
# ECO netlist in three comparisons, each combinational with every register,
# clock gate and SRAM cut and paired by name:
#   unchanged  the ECO final netlist against the base final netlist
#   scope      the patched RTL against the base RTL
#   patched    the ECO final netlist against the patched RTL, at every compare
#              point that either of the first two found changed or new
# A compare point is a register's next state, clock and asynchronous reset, a
# pin of a clock gate or SRAM, or an output port. The base final netlist's own
# proof against the base RTL (the final netlist proof of the base revision)
# covers the points outside the patch. Yosys elaborates the designs and ABC
# proves the miters by SAT sweeping, then one SAT call for each point left, so
# the result does not depend on a random draw.

import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIBERTY_FLOP = re.compile(r"^\$flatten\\(.*)\.\$auto\$liberty\.cc:\d+:create_ff\$\d+$")
SYNTH_SUFFIX = re.compile(r"\$_[A-Z0-9]+_[A-Z0-9]*_?$")
# Fine-grained flops from the cell library: (reset pin, active level, value)
CELL_FLOPS = {"$_DFF_P_": None, "$_DFF_PP0_": ("R", 1, 0), "$_DFF_PP1_": ("R", 1, 1),
              "$_DFF_PN0_": ("R", 0, 0), "$_DFF_PN1_": ("R", 0, 1)}
RTL_FLOPS = ("$dff", "$adff", "$dffe", "$adffe")
STATE_TYPES = re.compile(r"^\$(_DFF|_SDFF|_DLATCH|_SR|_ALDFF|_FF|dff|adff|sdff|aldff|dlatch|sr|ff|mem|fsm)")
TOP_ATTRIBUTE = "00000000000000000000000000000001"


def log(text):
    print("eco_equiv: " + text, flush=True)


def run(command, folder, name):
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, name + ".log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode:
        raise SystemExit("eco_equiv: %s failed (exit %d), see %s.log" % (command[0], result.returncode, name))
    return result.stdout


# Elaboration

def elaborate_netlist(netlist, liberty, macro_liberty, top, folder, name):
    # Sequential cells without a function (the clock gates) and the SRAMs stay
    # black boxes, and cells without pins (taps) are left unresolved
    script = "; ".join([
        "read_liberty -lib %s" % liberty,
        "read_liberty -overwrite -ignore_miss_func %s" % liberty,
        "read_liberty -lib %s" % macro_liberty,
        "read_verilog %s" % netlist,
        "hierarchy -top %s" % top,
        "flatten",
        "delete t:$scopeinfo",
        "opt_clean",
        "write_json %s.json" % name])
    run(["yosys", "-q", "-p", script], folder, name)
    return os.path.join(folder, name + ".json")


def elaborate_rtl(files, liberty, macro_liberty, top, folder, name):
    # Registers are named after the variable that they drive, as synthesis names them
    script = "; ".join([
        "read_liberty -lib %s" % liberty,
        "read_liberty -lib %s" % macro_liberty,
        "read_slang --top %s %s" % (top, " ".join(files)),
        "hierarchy -check -top %s" % top,
        "proc",
        "flatten",
        "memory -nomap -nordff",
        "memory_map",
        "opt_dff -nodffe -nosdff",
        "opt_clean",
        "rename -wire t:$dff t:$adff t:$dffe t:$adffe",
        "delete t:$scopeinfo",
        "write_json %s.json" % name])
    run(["yosys", "-q", "-p", script], folder, name)
    return os.path.join(folder, name + ".json")


def load_top(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [module for module in modules.values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit("eco_equiv: %s has %d top modules" % (path, len(tops)))
    return tops[0]


# Cut at the state elements

class CutModule:
    def __init__(self, next_bit):
        self.next_bit = next_bit
        self.cells = {}
        self.ports = {}

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit

    def add_cell(self, kind, connections):
        directions = {pin: ("output" if pin == "Y" else "input") for pin in connections}
        self.cells["$cut$%d" % len(self.cells)] = {
            "type": kind, "parameters": {}, "attributes": {},
            "port_directions": directions, "connections": connections}

    def invert(self, signal):
        if signal in ("0", "1"):
            return "1" if signal == "0" else "0"
        out = self.new_bit()
        self.add_cell("$_NOT_", {"A": [signal], "Y": [out]})
        return out

    def select(self, enable, hold, load):
        out = self.new_bit()
        self.add_cell("$_MUX_", {"A": [hold], "B": [load], "S": [enable], "Y": [out]})
        return out

    def add_port(self, name, direction, bits):
        if name in self.ports:
            raise SystemExit("eco_equiv: two compare points named %s" % name)
        self.ports[name] = {"direction": direction, "bits": bits}

    def add_register(self, key, data, clock, state, reset):
        self.add_port("q:" + key, "input", [state])
        self.add_port("d:" + key, "output", [data])
        self.add_port("c:" + key, "output", [clock])
        clear, preset = "0", "0"
        if reset is not None:
            signal, level, value = reset
            active = signal if level else self.invert(signal)
            if value:
                preset = active
            else:
                clear = active
        self.add_port("r0:" + key, "output", [clear])
        self.add_port("r1:" + key, "output", [preset])

    def json(self):
        return {"attributes": {"top": TOP_ATTRIBUTE}, "ports": self.ports, "cells": self.cells,
                "netnames": {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}}
                             for name, port in self.ports.items()}}


def wire_positions(module):
    positions = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        offset = net.get("offset", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = offset + (width - 1 - position if net.get("upto") else position)
            positions.setdefault(name, {})[bit] = (index, width)
    return positions


def cut(module, kind, constants, dropped, undefined, label):
    """A combinational copy: state outputs become inputs and state inputs outputs."""
    substitute = {}
    for name, port in module["ports"].items():
        if name in constants:
            substitute.update((bit, constants[name]) for bit in port["bits"])
    free = []

    def fix(bits):
        fixed = []
        for bit in bits:
            bit = substitute.get(bit, bit)
            if bit in ("x", "z"):
                if undefined == "zero":
                    bit = "0"
                else:
                    free.append(len(free))
                    bit = ("free", free[-1])
            fixed.append(bit)
        return fixed

    numbers = [bit for port in module["ports"].values() for bit in port["bits"] if isinstance(bit, int)]
    numbers += [bit for cell in module["cells"].values() for bits in cell["connections"].values()
                for bit in bits if isinstance(bit, int)]
    out = CutModule(max(numbers) + 1)
    for name, port in module["ports"].items():
        if name in constants or name in dropped:
            continue
        bits = fix(port["bits"])
        if len(bits) == 1:
            out.add_port(name, port["direction"], bits)
            continue
        for index, bit in enumerate(bits):
            out.add_port("%s[%d]" % (name, index), port["direction"], [bit])
    positions = wire_positions(module) if kind == "rtl" else {}
    counts = {"registers": 0, "black boxes": 0}

    for name, cell in sorted(module["cells"].items()):
        kind_of = cell["type"]
        pins = {pin: fix(bits) for pin, bits in cell["connections"].items()}
        if kind_of in CELL_FLOPS:
            match = LIBERTY_FLOP.match(name)
            if kind != "gate" or not match:
                raise SystemExit("eco_equiv: register %s of an unexpected form" % name)
            reset = CELL_FLOPS[kind_of]
            if reset is not None:
                reset = (pins[reset[0]][0], reset[1], reset[2])
            out.add_register(SYNTH_SUFFIX.sub("", match.group(1)), pins["D"][0], pins["C"][0], pins["Q"][0], reset)
            counts["registers"] += 1
        elif kind_of in RTL_FLOPS:
            counts["registers"] += cut_rtl_register(out, name, cell, pins, positions)
        elif STATE_TYPES.match(kind_of):
            raise SystemExit("eco_equiv: state element %s of type %s is not handled" % (name, kind_of))
        elif kind_of.startswith("$"):
            out.cells[name] = dict(cell, connections=pins)
        else:
            # Black box: its outputs are free, its inputs compared. Tap and
            # fill cells have no pins.
            if not pins:
                continue
            directions = cell.get("port_directions")
            if not directions:
                raise SystemExit("eco_equiv: black box %s has no pin directions" % name)
            instance = name.lstrip("\\")
            for pin, bits in sorted(pins.items()):
                for index, bit in enumerate(bits):
                    point = "%s.%s" % (instance, pin) if len(bits) == 1 else "%s.%s[%d]" % (instance, pin, index)
                    if directions[pin] == "output":
                        out.add_port("o:" + point, "input", [bit])
                    else:
                        out.add_port("i:" + point, "output", [bit])
            counts["black boxes"] += 1

    # Undriven bits (the words that an array read past its end selects) are
    # free, named after their net without the elaboration's running number,
    # so that both revisions share them
    driven, used = set(), set()
    for cell in out.cells.values():
        for pin, bits in cell["connections"].items():
            target = driven if cell["port_directions"].get(pin) == "output" else used
            target.update(bit for bit in bits if isinstance(bit, int))
    for port in out.ports.values():
        target = driven if port["direction"] == "input" else used
        target.update(bit for bit in port["bits"] if isinstance(bit, int))
    undriven = used - driven
    names = {}
    for name, net in sorted(module["netnames"].items()):
        for position, bit in enumerate(net["bits"]):
            if bit in undriven and bit not in names:
                names[bit] = "u:%s[%d]" % (re.sub(r"\$\d+$", "", name.lstrip("\\")), position)
    for bit in sorted(undriven):
        out.add_port(names.get(bit, "u:%s:%d" % (label, bit)), "input", [bit])
    counts["undriven"] = len(undriven)

    # Undefined values as free inputs of their own
    if free:
        fresh = {index: out.new_bit() for index in free}
        for index in free:
            out.add_port("x:%s:%d" % (label, index), "input", [fresh[index]])

        def resolve(bits):
            return [fresh[bit[1]] if isinstance(bit, tuple) else bit for bit in bits]
        for cell in out.cells.values():
            cell["connections"] = {pin: resolve(bits) for pin, bits in cell["connections"].items()}
        for port in out.ports.values():
            port["bits"] = resolve(port["bits"])
    counts["undefined"] = len(free)
    return out, counts


def cut_rtl_register(out, name, cell, pins, positions):
    parameters = cell["parameters"]
    if int(parameters.get("CLK_POLARITY", "1"), 2) != 1:
        raise SystemExit("eco_equiv: falling-edge register %s" % name)
    base = re.sub(r"\$[a-z]+$", "", name.lstrip("\\"))
    if base not in positions:
        base = re.sub(r"\[\d+(:\d+)?\]$", "", base)
    if base not in positions:
        raise SystemExit("eco_equiv: register %s drives no variable of its name" % name)
    width = int(parameters["WIDTH"], 2)
    for position in range(width):
        state = pins["Q"][position]
        if state not in positions[base]:
            raise SystemExit("eco_equiv: bit %d of register %s is not in its variable" % (position, name))
        index, variable_width = positions[base][state]
        key = base if variable_width == 1 and index == 0 else "%s[%d]" % (base, index)
        data = pins["D"][position]
        if cell["type"] in ("$dffe", "$adffe"):
            enable = pins["EN"][0]
            if int(parameters.get("EN_POLARITY", "1"), 2) != 1:
                enable = out.invert(enable)
            data = out.select(enable, state, data)
        reset = None
        if cell["type"] in ("$adff", "$adffe"):
            value = parameters["ARST_VALUE"].rjust(width, "0")[::-1][position]
            reset = (pins["ARST"][0], int(parameters["ARST_POLARITY"], 2), int(value))
        out.add_register(key, data, pins["CLK"][0], state, reset)
    return width


# Comparison

def outputs_of(module, direction):
    return {name: port["bits"] for name, port in module["ports"].items() if port["direction"] == direction}


def compare(gold, gate, points, folder, conflicts):
    """Prove each named output of gold and gate equal, inputs joined by name."""
    os.makedirs(folder, exist_ok=True)
    gold_inputs = outputs_of(gold, "input")
    gate_inputs = outputs_of(gate, "input")
    gold_outputs = outputs_of(gold, "output")
    gate_outputs = outputs_of(gate, "output")
    numbers = [bit for module in (gold, gate) for cell in module["cells"].values()
               for bits in cell["connections"].values() for bit in bits if isinstance(bit, int)]
    numbers += [bit for module in (gold, gate) for port in module["ports"].values()
                for bit in port["bits"] if isinstance(bit, int)]
    offset = max(numbers) + 2
    joined = {}
    for name, bits in gate_inputs.items():
        if name in gold_inputs:
            joined.update(zip(bits, gold_inputs[name]))

    def move(bit):
        return joined.get(bit, bit + offset) if isinstance(bit, int) else bit

    cells = {"gold/" + name: cell for name, cell in gold["cells"].items()}
    for name, cell in gate["cells"].items():
        cells["gate/" + name] = dict(cell, connections={pin: [move(bit) for bit in bits]
                                                        for pin, bits in cell["connections"].items()})
    ports = {name: {"direction": "input", "bits": bits} for name, bits in gold_inputs.items()}
    for name, bits in gate_inputs.items():
        if name not in gold_inputs:
            ports[name] = {"direction": "input", "bits": [move(bit) for bit in bits]}
    next_bit = 3 * offset
    for index, point in enumerate(points):
        next_bit += 1
        cells["miter/%d" % index] = {
            "type": "$_XOR_", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": gold_outputs[point], "B": [move(gate_outputs[point][0])], "Y": [next_bit]}}
        ports["miter_%d" % index] = {"direction": "output", "bits": [next_bit]}
    miter = {"attributes": {"top": TOP_ATTRIBUTE}, "ports": ports, "cells": cells,
             "netnames": {name: {"hide_name": 0, "bits": port["bits"], "attributes": {}} for name, port in ports.items()}}
    with open(os.path.join(folder, "miter.json"), "w") as handle:
        json.dump({"creator": "eco_equiv.py", "modules": {"miter": miter}}, handle)
    run(["yosys", "-q", "-p", "read_json miter.json; hierarchy -check -top miter; opt_clean; techmap; opt_clean; "
         "aigmap; opt_clean; write_aiger -map miter.map miter.aig"], folder, "miter")

    # Output k of the AIGER file is miter_<index>
    order = {}
    for line in open(os.path.join(folder, "miter.map")):
        field = line.split()
        if field[0] == "output":
            order[int(field[1])] = int(field[3].split("_")[1])
    if sorted(order.values()) != list(range(len(points))):
        raise SystemExit("eco_equiv: the miter in %s lost compare points" % folder)

    # SAT sweeping settles most points, one SAT call each the rest
    run(["yosys-abc", "-c", "read_aiger miter.aig; strash; print_stats; fraig -C %d -v; print_stats; "
         "write_blif swept.blif" % conflicts], folder, "sweep")
    constant = constant_outputs(os.path.join(folder, "swept.blif"))
    verdict = {}
    for position, index in sorted(order.items()):
        if constant.get(position) == "0":
            verdict[points[index]] = "equal"
            continue
        text = run(["yosys-abc", "-c", "read_aiger miter.aig; cone -O %d -R 1; strash; dsat -v" % position],
                   folder, "point_%d" % position)
        if "UNSATISFIABLE" in text:
            verdict[points[index]] = "equal"
        elif "SATISFIABLE" in text:
            verdict[points[index]] = "different"
        else:
            verdict[points[index]] = "undecided"
    return verdict


def constant_outputs(path):
    lines = open(path).read().replace("\\\n", " ").splitlines()
    constant = {}
    index = 0
    while index < len(lines):
        field = lines[index].split()
        index += 1
        if len(field) != 2 or field[0] != ".names" or not re.fullmatch(r"po\d+", field[1]):
            continue
        body = []
        while index < len(lines) and not lines[index].startswith("."):
            if lines[index].strip():
                body.append(lines[index].strip())
            index += 1
        if body in ([], ["0"]):
            constant[int(field[1][2:])] = "0"
        elif body == ["1"]:
            constant[int(field[1][2:])] = "1"
    return constant


def counted(verdict, value):
    return sorted(point for point, outcome in verdict.items() if outcome == value)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base-netlist", required=True)
    parser.add_argument("--eco-netlist", required=True)
    parser.add_argument("--base-rtl", nargs="+", required=True)
    parser.add_argument("--eco-rtl", nargs="+", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--drop-output", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--conflicts", type=int, default=100000)
    parser.add_argument("--reuse-rtl", help="folder of an earlier run whose RTL elaboration is taken")
    args = parser.parse_args()
    constants = dict(item.split("=") for item in args.constant)
    for name in ("base_netlist", "eco_netlist", "liberty", "macro_liberty", "work", "report"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    args.base_rtl = [os.path.abspath(path) for path in args.base_rtl]
    args.eco_rtl = [os.path.abspath(path) for path in args.eco_rtl]
    os.makedirs(args.work, exist_ok=True)

    # Elaborate the four designs side by side
    with ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {
            "base_netlist": pool.submit(elaborate_netlist, args.base_netlist, args.liberty, args.macro_liberty,
                                        args.top, args.work, "base_netlist"),
            "eco_netlist": pool.submit(elaborate_netlist, args.eco_netlist, args.liberty, args.macro_liberty,
                                       args.top, args.work, "eco_netlist")}
        for name, files in (("base_rtl", args.base_rtl), ("eco_rtl", args.eco_rtl)):
            if args.reuse_rtl:
                jobs[name] = pool.submit(lambda name=name: os.path.join(args.reuse_rtl, name + ".json"))
            else:
                jobs[name] = pool.submit(elaborate_rtl, files, args.liberty, args.macro_liberty,
                                         args.top, args.work, name)
        elaborated = {name: job.result() for name, job in jobs.items()}
    log("elaborated the base and ECO netlists and RTL")

    designs = {}
    report = {"counts": {}}
    for name, kind, undefined in (("base_netlist", "gate", "zero"), ("eco_netlist", "gate", "zero"),
                                  ("base_rtl", "rtl", "zero"), ("eco_rtl", "rtl", "zero"),
                                  ("eco_rtl_free", "rtl", "free")):
        source = elaborated[name.replace("_free", "")]
        module, counts = cut(load_top(source), kind, constants, set(args.drop_output), undefined, name)
        designs[name] = module.json()
        report["counts"][name] = counts
        log("%s: %d registers, %d black boxes, %d compare points and inputs" % (
            name, counts["registers"], counts["black boxes"], len(module.ports)))

    def changed(gold, gate, folder):
        gold_points = outputs_of(designs[gold], "output")
        gate_points = outputs_of(designs[gate], "output")
        common = sorted(set(gold_points) & set(gate_points))
        verdict = compare(designs[gold], designs[gate], common, os.path.join(args.work, folder), args.conflicts)
        return {"compared": len(common), "equal": len(counted(verdict, "equal")),
                "different": counted(verdict, "different"), "undecided": counted(verdict, "undecided"),
                "new": sorted(set(gate_points) - set(gold_points)),
                "removed": sorted(set(gold_points) - set(gate_points))}

    # The unchanged logic, and the scope of the RTL change
    with ThreadPoolExecutor(max_workers=2) as pool:
        unchanged = pool.submit(changed, "base_netlist", "eco_netlist", "unchanged")
        scope = pool.submit(changed, "base_rtl", "eco_rtl", "scope")
        report["unchanged"] = unchanged.result()
        report["scope"] = scope.result()
    for part in ("unchanged", "scope"):
        result = report[part]
        log("%s: %d points compared, %d equal, %d different, %d undecided, %d new, %d removed" % (
            part, result["compared"], result["equal"], len(result["different"]), len(result["undecided"]),
            len(result["new"]), len(result["removed"])))

    # The patched points against the patched RTL, undefined values free
    patched_points = sorted(set(report["unchanged"]["different"]) | set(report["unchanged"]["new"])
                            | set(report["scope"]["different"]) | set(report["scope"]["new"]))
    gold_points = outputs_of(designs["eco_rtl_free"], "output")
    gate_points = outputs_of(designs["eco_netlist"], "output")
    unpaired = [point for point in patched_points if point not in gold_points or point not in gate_points]
    paired = [point for point in patched_points if point in gold_points and point in gate_points]
    verdict = compare(designs["eco_rtl_free"], designs["eco_netlist"], paired,
                      os.path.join(args.work, "patched"), args.conflicts)
    report["patched"] = {"compared": len(paired), "equal": len(counted(verdict, "equal")),
                         "different": counted(verdict, "different"), "undecided": counted(verdict, "undecided"),
                         "unpaired": unpaired}
    log("patched: %d points compared, %d equal, %d different, %d undecided, %d without a partner" % (
        len(paired), report["patched"]["equal"], len(report["patched"]["different"]),
        len(report["patched"]["undecided"]), len(unpaired)))

    # Verdict
    faults = []
    for part in ("unchanged", "scope", "patched"):
        if report[part]["undecided"]:
            faults.append("%s: %d points undecided" % (part, len(report[part]["undecided"])))
    for part in ("unchanged", "scope"):
        if report[part]["removed"]:
            faults.append("%s: %d compare points removed" % (part, len(report[part]["removed"])))
    outside = sorted(set(report["unchanged"]["different"]) - set(report["scope"]["different"]))
    if outside:
        faults.append("unchanged: %d points changed where the RTL did not change, %s" % (len(outside), outside[:5]))
    added = sorted(set(report["unchanged"]["new"]) ^ set(report["scope"]["new"]))
    if added:
        faults.append("the new compare points of the netlist and the RTL differ, %s" % added[:5])
    if report["patched"]["different"]:
        faults.append("patched: %d points differ from the patched RTL, %s" % (
            len(report["patched"]["different"]), report["patched"]["different"][:5]))
    if unpaired:
        faults.append("patched: %d points without a partner, %s" % (len(unpaired), unpaired[:5]))
    report["faults"] = faults
    with open(args.report, "w") as handle:
        json.dump(report, handle, indent=1)
    if faults:
        for fault in faults:
            log("FAIL " + fault)
        return 1
    log("PASS: the ECO netlist equals the base netlist at every compare point outside the patch, "
        "and the patched RTL at the %d patched points" % len(paired))
    return 0


if __name__ == "__main__":
    sys.exit(main())
