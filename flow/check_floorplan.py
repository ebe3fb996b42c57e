#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

usage: check_floorplan.py PLACED.def UTILIZATION.rpt [flow/config.mk]
"""

import re
import sys
from collections import defaultdict

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
ORIENTATIONS = {"live": "FS", "shadow": "FS", "count": "N"}
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
MIN_CHANNEL = 60.0
MIN_ROW = 14.0
ROW_HEIGHT = 2.72
GRID = 0.005
CHAINS = {0: "core_clk", 1: "core_clk", 2: "core_clk", 3: "core_clk",
          4: "core_clk", 5: "core_clk", 6: "obs_clk", 7: "reg_clk"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}

WEST = ["core_clk", "core_rst_n", "tx_in_", "obs_", "reg_", "test_mode", "scan_en", "scan_in", "scan_out"]
EAST = ["tx_out_"]
SOUTH = ["ul_in_"]
NORTH = ["ul_out_"]

failures = []


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units))

    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[plain(name)] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"(?:PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"LAYER\s+(\S+)", entry)
        if name and placed and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins[plain(name.group(1))] = (float(placed.group(1)) / units, float(placed.group(2)) / units,
                                          layer.group(1) if layer else "")

    nets = {}
    routed_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";\n"):
        head = re.search(r"-\s+(\S+)", entry)
        if not head:
            continue
        connections = [(plain(c), p) for c, p in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        nets[plain(head.group(1))] = connections
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return units, die, rows, components, pins, nets, routed_layers


def check_utilization(path):
    text = open(path).read()
    value = float(re.search(r"utilization \(%\)\s+(\S+)", text).group(1))
    if abs(value - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization at floorplan is {value:.2f}%, not {UTILIZATION} within {UTILIZATION_TOLERANCE}")
    else:
        print(f"ok   utilization at floorplan {value:.2f}%")


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_macros(components, rows):
    before = len(failures)
    macros = {name: entry for name, entry in components.items() if entry[0] == SRAM}
    if len(macros) != 9:
        fail(f"{len(macros)} SRAMs, not 9")
    core_y = min(row[1] for row in rows)
    boxes = {}
    for name, (master, x, y, orient) in sorted(macros.items()):
        table = re.search(r"u_(live|shadow|count)", name)
        if not table:
            fail(f"{name} is no table's SRAM")
            continue
        if orient != ORIENTATIONS[table.group(1)]:
            fail(f"{name} is placed {orient}, not {ORIENTATIONS[table.group(1)]}")
        if not (on_grid(x, GRID) and on_grid(y, GRID)):
            fail(f"{name} at ({x}, {y}) is off the manufacturing grid")
        if not on_grid(y - core_y, ROW_HEIGHT):
            fail(f"{name} at y {y} is not flush with a row boundary")
        boxes[name] = (x, y, x + 479.78, y + 397.5)

    names = sorted(boxes)
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a = boxes[names[first]]
            b = boxes[names[second]]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            if gap_x < MIN_CHANNEL and gap_y < MIN_CHANNEL:
                fail(f"{names[first]} and {names[second]} leave a channel of {max(gap_x, gap_y):.1f} um")

    narrow = [row for row in rows if row[2] < MIN_ROW - 1e-6]
    if narrow:
        fail(f"{len(narrow)} rows narrower than {MIN_ROW} um, first at ({narrow[0][0]}, {narrow[0][1]})")
    if len(failures) == before:
        print(f"ok   {len(boxes)} SRAMs: orientation, grid, rows and channels")
    return boxes


def side(x, y, die):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(pins, die, boxes):
    before = len(failures)
    expected = {}
    for edge, prefixes in (("west", WEST), ("east", EAST), ("south", SOUTH), ("north", NORTH)):
        for name in pins:
            if any(name == prefix or name.startswith(prefix) for prefix in prefixes):
                expected[name] = edge
    for name, (x, y, layer) in sorted(pins.items()):
        if name not in expected:
            fail(f"pin {name} has no edge in the plan")
            continue
        placed = side(x, y, die)
        if placed != expected[name]:
            fail(f"pin {name} is on the {placed} edge, not the {expected[name]}")

    # Uplink pins in line with the channel between the tap 1 and tap 0 columns
    tap1 = [box for name, box in boxes.items() if "u_tap1" in name]
    tap0 = [box for name, box in boxes.items() if "u_tap0" in name]
    if tap1 and tap0:
        west_edge = max(box[2] for box in tap1)
        east_edge = min(box[0] for box in tap0)
        for name, (x, y, layer) in pins.items():
            if name.startswith("ul_") and not west_edge <= x <= east_edge:
                fail(f"uplink pin {name} at x {x} is outside the channel {west_edge:.1f} to {east_edge:.1f}")
    if len(failures) == before:
        print(f"ok   {len(pins)} pins on their edges")


UPLINK_BAND = 60.0
UPLINK_BITS = 66


def check_uplink(components, rows, boxes):
    """The uplink's first register stage by the south pins, its second by the
    north pins: within UPLINK_BAND of the core edge and inside the tap 1 to
    tap 0 channel."""
    before = len(failures)
    core_y0 = min(row[1] for row in rows)
    core_y1 = max(row[1] for row in rows) + ROW_HEIGHT
    tap1 = [box for name, box in boxes.items() if "u_tap1" in name]
    tap0 = [box for name, box in boxes.items() if "u_tap0" in name]
    if not tap1 or not tap0:
        fail("no tap 1 or tap 0 SRAM to find the uplink channel by")
        return
    west_edge = max(box[2] for box in tap1)
    east_edge = min(box[0] for box in tap0)
    counts = {}
    for name, (master, x, y, orient) in sorted(components.items()):
        match = re.match(r"u_uplink\.stage_(south|north)_", name)
        if not match:
            continue
        stage = match.group(1)
        counts[stage] = counts.get(stage, 0) + 1
        distance = y - core_y0 if stage == "south" else core_y1 - y
        if distance > UPLINK_BAND or not west_edge <= x <= east_edge:
            fail(f"uplink register {name} at ({x:.1f}, {y:.1f}) is not within {UPLINK_BAND:.0f} um of the "
                 f"{stage} edge in the channel {west_edge:.1f} to {east_edge:.1f}")
    for stage in ("south", "north"):
        if counts.get(stage, 0) != UPLINK_BITS:
            fail(f"{counts.get(stage, 0)} uplink {stage} stage registers, not {UPLINK_BITS}")
    if len(failures) == before:
        print(f"ok   {2 * UPLINK_BITS} uplink registers by their pins")


def check_chains(components, nets, pins):
    before = len(failures)
    pin_nets = defaultdict(dict)
    for net, connections in nets.items():
        for component, pin in connections:
            pin_nets[component][pin] = net
    drivers = {}
    loads = defaultdict(list)
    for net, connections in nets.items():
        for component, pin in connections:
            if component == "PIN":
                if pin not in ("scan_out",) and not pin.startswith("scan_out") and pin in pins:
                    drivers.setdefault(net, ("PIN", pin))
            elif pin in OUTPUT_PINS:
                drivers[net] = (component, pin)
            else:
                loads[net].append((component, pin))

    def clock_of(component):
        net = pin_nets[component].get("CLK")
        for _ in range(32):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            upstream = pin_nets[source]
            net = upstream.get("CLK", upstream.get("A"))
        return None

    def buffer_output(component):
        master = components[component][0]
        if re.match(r"sky130_fd_sc_hd__(inv|clkinv|bufinv|clkinvlp)_\d+$", master):
            return "Y"
        if re.match(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal)\w*_\d+$", master):
            return "X"
        return None

    # Scan data loads and scan output ports behind a net, through buffers only
    def reached(net):
        found = []
        queue = [net]
        seen = set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                elif pin == "SCD":
                    found.append((component, pin))
                elif pin == "A" and buffer_output(component):
                    queue.append(pin_nets[component].get(buffer_output(component)))
        return found

    scan_flops = {name for name, entry in components.items()
                  if re.match(r"sky130_fd_sc_hd__s(df|edf)\w+_\d+$", entry[0])}
    port_nets = {pin: net for net, connections in nets.items() for component, pin in connections if component == "PIN"}
    stitched = set()
    for index, clock in CHAINS.items():
        net = port_nets.get(f"scan_in[{index}]")
        chain = []
        ends_at_port = False
        for _ in range(len(scan_flops) + 1):
            following = reached(net)
            if following == [("PIN", f"scan_out[{index}]")]:
                ends_at_port = True
                break
            flops = [component for component, pin in following if pin == "SCD"]
            if len(flops) != 1 or len(following) != 1:
                break
            chain.append(flops[0])
            net = pin_nets[flops[0]].get("Q")
        if not chain or not ends_at_port:
            fail(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}] ({len(chain)} flops)")
            continue
        clocks = {clock_of(flop) for flop in chain}
        if clocks != {clock}:
            fail(f"scan chain {index} holds flops of {sorted(str(c) for c in clocks)}, not only {clock}")
        if re.search(r"sync.*stage1", chain[-1]):
            fail(f"scan chain {index} ends on the synchronizer stage {chain[-1]}")
        stitched.update(chain)
        print(f"     scan chain {index}: {len(chain)} flops on {clock}")
    missing = scan_flops - stitched
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    plain_flops = [name for name, entry in components.items()
                   if re.match(r"sky130_fd_sc_hd__(df|edf)\w+_\d+$", entry[0])]
    if plain_flops:
        fail(f"{len(plain_flops)} flops have no scan, such as {plain_flops[0]}")
    if len(failures) == before:
        print(f"ok   {len(stitched)} scan flops on 8 chains, each in one clock domain")


def check_layers(config, routed_layers):
    before = len(failures)
    text = open(config).read()
    top = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", text, re.M)
    if not top or top.group(1) != "met4":
        fail("the flow does not stop signal routing at met4")
    above = {layer for layer in routed_layers if layer == "met5"}
    if above:
        fail("signal wires on met5")
    if len(failures) == before:
        print("ok   signal routing on met1 to met4")


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    config = sys.argv[3] if len(sys.argv) > 3 else "flow/config.mk"
    units, die, rows, components, pins, nets, routed_layers = read_def(sys.argv[1])
    check_utilization(sys.argv[2])
    boxes = check_macros(components, rows)
    check_pins(pins, die, boxes)
    check_uplink(components, rows, boxes)
    check_chains(components, nets, pins)
    check_layers(config, routed_layers)
    print("FLOORPLAN CHECK " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
