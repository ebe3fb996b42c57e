#!/usr/bin/env python3
"""Compare the pins, outline and obstructions of two LEF abstracts of the block."""

import sys


class LefError(Exception):
    pass


def number(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return word


def statement(line, path, line_number):
    if not line.endswith(";"):
        raise LefError(f"{path}:{line_number}: unparsed line: {line}")
    return " ".join(number(word) for word in line[:-1].split())


def read_lef(path):
    """Top-level lines, and for each macro its header, pins and obstructions."""
    top = []
    macros = {}
    macro = pin = None
    shapes = None
    layer = None
    with open(path) as lef:
        lines = lef.read().splitlines()
    for line_number, raw in enumerate(lines, start=1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"header": [], "pins": {}, "obs": []}
                macros[words[1]] = macro
                macro_name = words[1]
            else:
                top.append(line)
            continue
        if shapes is not None:
            if line == "END":
                shapes = None
            elif words[0] == "LAYER":
                layer = statement(line, path, line_number)
            elif words[0] in ("RECT", "POLYGON", "VIA", "PATH"):
                if layer is None and words[0] != "VIA":
                    raise LefError(f"{path}:{line_number}: shape before any layer")
                shapes.append((layer, statement(line, path, line_number)))
            else:
                shapes.append(("", statement(line, path, line_number)))
            continue
        if pin is not None:
            if words == ["END", pin_name]:
                pin = None
            elif line == "PORT":
                shapes = []
                layer = None
                pin["ports"].append(shapes)
            else:
                pin["attributes"].append(statement(line, path, line_number))
            continue
        if words[0] == "PIN" and len(words) == 2:
            pin_name = words[1]
            if pin_name in macro["pins"]:
                raise LefError(f"{path}:{line_number}: pin {pin_name} given twice")
            pin = {"attributes": [], "ports": []}
            macro["pins"][pin_name] = pin
        elif line == "OBS":
            shapes = macro["obs"]
            layer = None
        elif words == ["END", macro_name]:
            macro = None
        else:
            macro["header"].append(statement(line, path, line_number))
    if macro is not None or pin is not None or shapes is not None:
        raise LefError(f"{path}: ends inside a block")
    if not macros:
        raise LefError(f"{path}: no macro")
    return top, macros


def compare(first, second):
    top_a, macros_a = first
    top_b, macros_b = second
    differences = []
    if top_a != top_b:
        differences.append("the lines outside the macros differ")
    for name in sorted(set(macros_a) | set(macros_b)):
        if name not in macros_a or name not in macros_b:
            differences.append(f"macro {name} is in one LEF only")
            continue
        a, b = macros_a[name], macros_b[name]
        if sorted(a["header"]) != sorted(b["header"]):
            changed = sorted(set(a["header"]) ^ set(b["header"]))
            differences.append(f"{name}: outline or class differs: {changed}")
        for pin in sorted(set(a["pins"]) | set(b["pins"])):
            if pin not in a["pins"] or pin not in b["pins"]:
                differences.append(f"{name}: pin {pin} is in one LEF only")
                continue
            pin_a, pin_b = a["pins"][pin], b["pins"][pin]
            if sorted(pin_a["attributes"]) != sorted(pin_b["attributes"]):
                differences.append(f"{name}: pin {pin} attributes differ")
            ports_a = sorted(sorted(port) for port in pin_a["ports"])
            ports_b = sorted(sorted(port) for port in pin_b["ports"])
            if ports_a != ports_b:
                differences.append(f"{name}: pin {pin} shapes differ")
        if sorted(a["obs"]) != sorted(b["obs"]):
            differences.append(f"{name}: obstructions differ")
    return differences


def main():
    if len(sys.argv) != 3:
        print("usage: compare_lef.py FIRST.lef SECOND.lef", file=sys.stderr)
        return 2
    try:
        first = read_lef(sys.argv[1])
        second = read_lef(sys.argv[2])
    except (OSError, LefError) as error:
        print(f"compare_lef: {error}")
        return 1
    differences = compare(first, second)
    macros = first[1]
    pins = sum(len(macro["pins"]) for macro in macros.values())
    obstructions = sum(len(macro["obs"]) for macro in macros.values())
    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        print(f"LEF COMPARISON FAIL: {len(differences)} item(s)")
        return 1
    print(f"LEF COMPARISON PASS: {len(macros)} macro, {pins} pins, {obstructions} obstruction shapes alike")
    return 0


if __name__ == "__main__":
    sys.exit(main())
