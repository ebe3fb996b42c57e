#!/usr/bin/env python3
"""Scan chains of a stitched marshwort_dpd netlist, traced from scan_out back to scan_in."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["core_clk"] * 6 + ["obs_clk", "reg_clk"]
CELL_PREFIX = "sky130_fd_sc_hd__"

# Pins that drive their net, by cell family; any other pin is a load
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class NetlistError(Exception):
    pass


def family(cell):
    """Cell name without the library prefix and drive strength (sdfrtp_1 -> sdfrtp)."""
    if not cell.startswith(CELL_PREFIX):
        return cell
    return re.sub(r"_\d+$", "", cell[len(CELL_PREFIX):])


def is_buffer(kind):
    return kind in ("buf", "clkbuf", "bufbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
                    "clkdlybuf4s50", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
                    "dlymetal6s4s", "dlymetal6s6s", "lpflow_clkbufkapwr", "lpflow_isobufsrc")


def is_inverter(kind):
    return kind in ("inv", "clkinv", "bufinv", "clkinvlp")


def is_scan_flop(kind):
    return kind.startswith("sdf") or kind.startswith("sedf")


def is_sequential(kind):
    return bool(re.match(r"(s?e?df|s?dl|dlx|dlr|dlclk|sdlclk)", kind)) and not kind.startswith("dly")


def split_net(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return text.replace(" ", "")


def read_netlist(path):
    """Instances as {name: (cell, {pin: net})} and ports as {name: direction}."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    modules = re.findall(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        raise NetlistError(f"expected one flat module, found {len(modules)}")
    _, _, body = modules[0]

    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split()[0]
        if word in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if word == "wire":
            continue
        if word == "assign":
            assigns.append(statement)
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise NetlistError(f"unparsed statement: {statement[:120]}")
        cell, name, body_text = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body_text):
            if net.startswith("{"):
                continue
            pins[pin] = split_net(net) if net else None
        instances[split_net(name)] = (cell, pins)

    # Plain net-to-net assigns only; anything else would hide a link
    aliases = {}
    for statement in assigns:
        match = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)$", statement)
        if not match:
            raise NetlistError(f"unparsed assign: {statement[:120]}")
        aliases[split_net(match.group(1))] = split_net(match.group(2))
    return ports, instances, aliases


class Netlist:
    def __init__(self, path):
        self.ports, self.instances, self.aliases = read_netlist(path)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                if pin in OUTPUT_PINS:
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def source(self, net, through_gates=False, limit=64):
        """Follow a net back through buffers and inverters (and clock gates if
        asked) to a port or another cell's output. Returns (kind, name, pin,
        inverted, cells passed)."""
        inverted = False
        passed = []
        for _ in range(limit):
            net = self.aliases.get(net, net)
            if self.ports.get(net) == "input":
                return ("port", net, None, inverted, passed)
            if net not in self.driver:
                return ("undriven", net, None, inverted, passed)
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            kind = family(cell)
            if is_buffer(kind) or is_inverter(kind):
                inverted ^= is_inverter(kind)
                passed.append(name)
                net = pins.get("A")
            elif through_gates and kind.startswith(("sdlclkp", "dlclkp")) and pin == "GCLK":
                passed.append(name)
                net = pins.get("CLK")
            else:
                return ("cell", name, pin, inverted, passed)
            if net is None:
                return ("undriven", name, None, inverted, passed)
        raise NetlistError(f"no source within {limit} cells of {net}")


def trace(netlist):
    errors = []
    flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(family(cell))}
    unscanned = sorted(name for name, (cell, _) in netlist.instances.items()
                       if is_sequential(family(cell)) and not is_scan_flop(family(cell))
                       and not family(cell).startswith("sdlclkp"))
    for name in unscanned:
        errors.append(f"flop {name} has no scan twin ({netlist.instances[name][0]})")

    clock_of = {}
    for name in flops:
        kind, port, _, inverted, _ = netlist.source(netlist.instances[name][1].get("CLK"), through_gates=True)
        clock_of[name] = port if kind == "port" and not inverted else f"{kind} {port}{' inverted' if inverted else ''}"

    chains = []
    seen = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        out_port = f"scan_out[{index}]"
        in_port = f"scan_in[{index}]"
        if out_port not in netlist.ports or in_port not in netlist.ports:
            errors.append(f"chain {index}: port {in_port} or {out_port} missing")
            chains.append(None)
            continue

        links = []
        inverted = False
        kind, name, pin, flip, _ = netlist.source(out_port)
        inverted ^= flip
        while True:
            if kind == "port":
                if name != in_port:
                    errors.append(f"chain {index}: starts at port {name}, not {in_port}")
                break
            if kind != "cell" or name not in flops or pin not in ("Q", "Q_N"):
                errors.append(f"chain {index}: link {len(links)} from the end is driven by {kind} {name} {pin or ''}".rstrip())
                break
            if name in seen:
                errors.append(f"chain {index}: flop {name} already on chain {seen[name]}")
                break
            seen[name] = index
            inverted ^= pin == "Q_N"
            links.append(name)
            kind, name, pin, flip, _ = netlist.source(netlist.instances[name][1].get("SCD"))
            inverted ^= flip

        links.reverse()
        for name in links:
            if clock_of[name] != clock:
                errors.append(f"chain {index}: flop {name} is clocked by {clock_of[name]}, not {clock}")
        chains.append({"index": index, "clock": clock, "flops": links, "inverted": inverted})

    for name in sorted(flops - set(seen)):
        errors.append(f"scan flop {name} is on no chain")

    return chains, errors, clock_of


def scan_enable_tree(netlist):
    """Buffers between scan_en and the SCE pins, and the deepest path."""
    errors = []
    buffers = set()
    depth = 0
    pins = 0
    for name, (cell, connections) in netlist.instances.items():
        if "SCE" not in connections:
            continue
        pins += 1
        kind, source, _, inverted, passed = netlist.source(connections["SCE"])
        if kind != "port" or source != "scan_en" or inverted:
            errors.append(f"{name}: SCE comes from {kind} {source}{' inverted' if inverted else ''}, not scan_en")
        buffers.update(passed)
        depth = max(depth, len(passed))
    return {"pins": pins, "buffers": len(buffers), "depth": depth}, errors


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="file of chain lengths for the shift testbench")
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist)
        chains, errors, clock_of = trace(netlist)
        tree, tree_errors = scan_enable_tree(netlist)
    except (OSError, NetlistError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1
    errors += tree_errors

    gates = sorted(name for name, (cell, _) in netlist.instances.items() if family(cell).startswith("sdlclkp"))
    gated = defaultdict(int)
    for name in clock_of:
        _, _, _, _, passed = netlist.source(netlist.instances[name][1].get("CLK"), through_gates=True)
        for cell in passed:
            if cell in gates:
                gated[cell] += 1

    print(f"{'chain':>5} {'clock':>8} {'flops':>6} {'inverted':>8}  first flop -> last flop")
    for chain in chains:
        if chain is None:
            continue
        ends = f"{chain['flops'][0]} -> {chain['flops'][-1]}" if chain["flops"] else "(empty)"
        print(f"{chain['index']:>5} {chain['clock']:>8} {len(chain['flops']):>6} {'yes' if chain['inverted'] else 'no':>8}  {ends}")
    print(f"scan flops {sum(len(c['flops']) for c in chains if c)} of {len(clock_of)}")
    for gate in gates:
        print(f"clock gate {gate}: {gated[gate]} flops")
    print(f"scan_en tree: {tree['pins']} SCE pins, {tree['buffers']} buffers and inverters, depth {tree['depth']}")

    if args.chains:
        with open(args.chains, "w") as handle:
            for chain in chains:
                if chain is not None:
                    handle.write(f"{chain['index']} {len(chain['flops'])} {int(chain['inverted'])}\n")

    for chain in chains:
        if chain is not None and not chain["flops"]:
            errors.append(f"chain {chain['index']} is empty")
    for error in errors[:40]:
        print(f"error: {error}")
    if errors:
        print(f"SCAN TRACE FAIL: {len(errors)} errors")
        return 1
    print("SCAN TRACE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
