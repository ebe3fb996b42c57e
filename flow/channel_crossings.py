#!/usr/bin/env python3
"""Which nets cross the tap columns, and where the logic sits.

usage: channel_crossings.py DEF GUIDE [REPORT]

The netlist is flat, so only flops and macros carry their module's name.
Every other cell is given the module of the nearest register or macro that
it feeds. Each channel between SRAMs is then cut at the middle of every tap
column, and the global route's met1 and met3 guides across that cut are
counted by the units that their nets join.
"""

import collections
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "COUT", "SUM", "GCLK", "HI", "LO", "dout0", "dout1"}
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_WIDTH = 479.78
MACRO_HEIGHT = 397.5
GCELL = 6.9
# Pitch and the share kept free at global route, per horizontal layer
HORIZONTAL = {"met1": (0.34, 0.45), "met3": (0.68, 0.10)}
# The met1 rails take two of the eight tracks of every row
RAIL_SHARE = {"met1": 0.25, "met3": 0.0}


def read_def(path):
    units = 1000
    cells = {}
    pins = {}
    nets = {}
    section = None
    text = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            elif stripped.startswith("PINS "):
                section = "pins"
            elif stripped.startswith("NETS "):
                section = "nets"
            elif stripped.startswith("END "):
                section = None
                text = ""
            elif section:
                text += " " + stripped
                if stripped.endswith(";"):
                    parse_statement(section, text, cells, pins, nets, units)
                    text = ""
    return cells, pins, nets


def parse_statement(section, text, cells, pins, nets, units):
    words = text.split()
    if not words or words[0] != "-":
        return
    name = words[1].replace("\\", "")
    if section == "components":
        match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        x, y = (int(match.group(1)) / units, int(match.group(2)) / units) if match else (None, None)
        cells[name] = (words[2], x, y)
    elif section == "pins":
        match = re.search(r"\+ DIRECTION (\w+)", text)
        pins[name] = match.group(1) if match else "INPUT"
    else:
        if "+ USE POWER" in text or "+ USE GROUND" in text:
            return
        terms = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in terms]
        nets[name + "#clock"] = "+ USE CLOCK" in text


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else None


def unit_of(module):
    """Coarse unit of a module path, such as tap1.loop or estimator."""
    if module is None:
        return "top"
    parts = [p for p in module.split(".") if not p.startswith("g_")]
    if parts[0].startswith("u_tap"):
        tap = parts[0][2:]
        if len(parts) > 1:
            sub = parts[1][2:]
            if sub == "update" and len(parts) > 2 and parts[2] == "u_loop":
                return tap + ".loop"
            return tap + "." + sub
        return tap + ".port"
    return parts[0][2:] if parts[0].startswith("u_") else parts[0]


def label_cells(cells, nets):
    """Each cell's unit, by the nearest register or macro that it feeds."""
    driver = {}
    inputs = collections.defaultdict(list)
    for name, terms in nets.items():
        if name.endswith("#clock") or nets.get(name + "#clock"):
            continue
        for inst, pin in terms:
            if inst == "PIN":
                continue
            if pin in OUTPUT_PINS:
                driver[name] = inst
            else:
                inputs[inst].append(name)
    label = {}
    frontier = []
    for name, (master, _, _) in cells.items():
        if master == SRAM or re.search(r"__s?e?d[a-z]*f[a-z]*_\d+$", master) or "clkp" in master:
            module = module_of(name)
            if module is not None:
                label[name] = unit_of(module)
                frontier.append(name)
    while frontier:
        following = []
        for inst in frontier:
            for net in inputs.get(inst, ()):
                source = driver.get(net)
                if source and source not in label:
                    label[source] = label[inst]
                    following.append(source)
        frontier = following
    return label, driver


def read_guides(path, units):
    guides = collections.defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
            elif len(words) == 5 and words[4] in HORIZONTAL:
                x1, y1, x2, y2 = (int(w) / units for w in words[:4])
                guides[net].append((x1, y1, x2, y2, words[4]))
    return guides


def channels(cells):
    """Horizontal channels of each tap column, from the SRAM positions."""
    columns = collections.defaultdict(dict)
    for name, (master, x, y) in cells.items():
        if master == SRAM:
            match = re.search(r"u_tap(\d)\.u_(\w+)\.u_macro", name)
            columns[int(match.group(1))][match.group(2)] = (x, y)
    result = []
    for tap, tables in sorted(columns.items(), reverse=True):
        # On a gcell edge, so that a guide across the cut is a wire across it
        x = round((tables["live"][0] + MACRO_WIDTH / 2) / GCELL) * GCELL
        live_y, shadow_y, count_y = (tables[t][1] for t in ("live", "shadow", "count"))
        result.append((tap, "south band", x, 0.0, live_y))
        result.append((tap, "middle", x, live_y + MACRO_HEIGHT, shadow_y))
        result.append((tap, "loop", x, shadow_y + MACRO_HEIGHT, count_y))
        result.append((tap, "north band", x, count_y + MACRO_HEIGHT, None))
    return result


def region_finder(cells):
    """Name of the floorplan region that holds a point."""
    columns = {}
    rows = {}
    for name, (master, x, y) in cells.items():
        if master == SRAM:
            match = re.search(r"u_tap(\d)\.u_(\w+)\.u_macro", name)
            columns[int(match.group(1))] = x
            rows[match.group(2)] = y
    edges = sorted((x, tap) for tap, x in columns.items())
    bands = [("south", rows["live"]), ("live", rows["live"] + MACRO_HEIGHT), ("middle", rows["shadow"]),
             ("shadow", rows["shadow"] + MACRO_HEIGHT), ("loop", rows["count"]),
             ("count", rows["count"] + MACRO_HEIGHT), ("north", float("inf"))]

    def find(x, y):
        previous = "west strip"
        for left, tap in edges:
            if x < left:
                return previous
            if x < left + MACRO_WIDTH:
                band = next(name for name, top in bands if y < top)
                return f"tap{tap} {band}"
            previous = f"east of tap{tap}"
        return previous
    return find


def main():
    def_path, guide_path = sys.argv[1:3]
    out = open(sys.argv[3], "w") if len(sys.argv) > 3 else sys.stdout
    cells, pins, nets = read_def(def_path)
    label, driver = label_cells(cells, nets)
    guides = read_guides(guide_path, 1000)
    die_top = max(y for _, _, y in cells.values() if y is not None) + 20

    # Cell count by unit and by region
    print("cells by unit", file=out)
    counts = collections.Counter(label.values())
    for unit, count in sorted(counts.items()):
        print(f"  {unit:22s} {count:7d}", file=out)
    print(f"  {'unlabelled':22s} {len(cells) - len(label):7d}", file=out)

    # Cells by unit and region
    regions = region_finder(cells)
    spread = collections.defaultdict(collections.Counter)
    for name, unit in label.items():
        master, x, y = cells[name]
        if master != SRAM and x is not None:
            spread[unit][regions(x, y)] += 1
    print("\ncells by unit and region (largest shares)", file=out)
    for unit in sorted(spread):
        total = sum(spread[unit].values())
        shares = ", ".join(f"{region} {100 * count / total:.0f}%" for region, count in spread[unit].most_common(4))
        print(f"  {unit:16s} {total:6d}  {shares}", file=out)

    for tap, channel, x, y_low, y_high in channels(cells):
        y_high = y_high if y_high is not None else die_top
        height = y_high - y_low
        crossing = collections.Counter()
        layers = collections.Counter()
        for net, boxes in guides.items():
            if nets.get(net + "#clock"):
                continue
            # One track per net and layer, however the guide is cut into boxes
            hits = {(b[4], b[1]) for b in boxes if b[0] < x < b[2] and y_low <= b[1] and b[3] <= y_high}
            if not hits:
                continue
            for layer, _ in hits:
                layers[layer] += 1
            source = driver.get(net)
            source_unit = label.get(source, "port" if source is None else "unlabelled")
            sinks = {label.get(inst, "port" if inst == "PIN" else "unlabelled")
                     for inst, pin in nets.get(net, ()) if inst != source}
            key = source_unit + " -> " + ",".join(sorted(sinks))
            crossing[key] += len(hits)
            layers["within one unit" if sinks == {source_unit} else "between units"] += len(hits)
        capacity = {layer: int(height / pitch * (1 - RAIL_SHARE[layer]) * (1 - share))
                    for layer, (pitch, share) in HORIZONTAL.items()}
        print(f"\ntap {tap} column, {channel} channel, cut at x = {x:.1f} um, "
              f"y {y_low:.1f} to {y_high:.1f} ({height:.1f} um)", file=out)
        for layer in HORIZONTAL:
            print(f"  {layer}: {layers[layer]} guides across the cut, about {capacity[layer]} tracks after the adjustment",
                  file=out)
        print(f"  within one unit {layers['within one unit']}, between units {layers['between units']}", file=out)
        for key, count in crossing.most_common(12):
            print(f"  {count:5d}  {key}", file=out)


if __name__ == "__main__":
    main()
