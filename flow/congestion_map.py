#!/usr/bin/env python3
"""Global-route overflow around the tap 1 to tap 0 channel, one panel per layout.

usage: congestion_map.py OUT.png DEF REPORT [DEF REPORT ...]
"""

import re
import struct
import sys
import zlib

import numpy

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_WIDTH = 479.78
MACRO_HEIGHT = 397.5
# Window in microns, from just west of the tap 1 column to the east edge of the die
WINDOW_X = (1100.0, 2801.9)
WINDOW_Y = (0.0, 1876.8)
SCALE = 0.5
GAP = 16

WHITE = (255, 255, 255)
CORE = (238, 238, 238)
MACRO = (170, 170, 170)
EDGE = (90, 90, 90)
REGISTER = (0, 0, 0)
CHANNEL = (30, 80, 200)
OVERFLOW = {1: (245, 205, 0), 2: (240, 128, 0), 3: (205, 0, 0)}


def read_def(path):
    macros = []
    registers = []
    die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = [value / 1000 for value in numbers]
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            name, master, x, y = match.groups()
            x, y = int(x) / 1000, int(y) / 1000
            if master == SRAM:
                macros.append((x, y, x + MACRO_WIDTH, y + MACRO_HEIGHT))
            elif name.startswith("u_uplink.stage_"):
                registers.append((x, y))
    return die, macros, registers


def read_report(path):
    overflow = {}
    pattern = re.compile(r"congestion:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            tracks = int(match.group(1))
            box = tuple(float(value) for value in match.groups()[1:])
            overflow[box] = overflow.get(box, 0) + tracks
    if not overflow:
        sys.exit(f"{path}: no congested gcell found")
    return overflow


def middle_row(macros):
    rows = sorted({round(box[1], 2) for box in macros})
    return rows[len(rows) // 2]


def pixels(x, y):
    column = int(round((x - WINDOW_X[0]) * SCALE))
    row = int(round((WINDOW_Y[1] - y) * SCALE))
    return column, row


def fill(image, box, colour):
    x0, y0, x1, y1 = box
    left, bottom = pixels(max(x0, WINDOW_X[0]), max(y0, WINDOW_Y[0]))
    right, top = pixels(min(x1, WINDOW_X[1]), min(y1, WINDOW_Y[1]))
    if right > left and bottom > top:
        image[top:bottom, left:right] = colour


def outline(image, box, colour):
    x0, y0, x1, y1 = box
    left, bottom = pixels(x0, y0)
    right, top = pixels(x1, y1)
    image[top, left:right] = colour
    image[bottom - 1, left:right] = colour
    image[top:bottom, left] = colour
    image[top:bottom, right - 1] = colour


def panel(def_path, report_path):
    die, macros, registers = read_def(def_path)
    overflow = read_report(report_path)
    width, _ = pixels(WINDOW_X[1], 0)
    _, height = pixels(0, WINDOW_Y[0])
    image = numpy.full((height, width, 3), WHITE, dtype=numpy.uint8)
    fill(image, (die[0], die[1], die[2], die[3]), CORE)
    for box in macros:
        if box[0] >= WINDOW_X[0]:
            fill(image, box, MACRO)
            outline(image, box, EDGE)
    for box, tracks in overflow.items():
        fill(image, box, OVERFLOW[min(tracks, 3)])

    # The channel beside the shadow tables, the only way north and south there
    shadow_row = sorted(box for box in macros if box[0] >= WINDOW_X[0] and abs(box[1] - middle_row(macros)) < 1)
    if len(shadow_row) == 2:
        outline(image, (shadow_row[0][2], shadow_row[0][1], shadow_row[1][0], shadow_row[0][3]), CHANNEL)
    for x, y in registers:
        column, row = pixels(x, y)
        image[max(row - 2, 0):row + 2, max(column - 1, 0):column + 2] = REGISTER
    total = sum(overflow.values())
    inside = sum(tracks for box, tracks in overflow.items() if WINDOW_X[0] <= box[0] < WINDOW_X[1])
    print(f"{report_path}: {total} tracks over, {inside} of them in the window")
    return image


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4 or len(sys.argv) % 2:
        sys.exit(__doc__.strip().splitlines()[2])
    panels = [panel(def_path, report_path) for def_path, report_path in zip(sys.argv[2::2], sys.argv[3::2])]
    height = panels[0].shape[0]
    spacer = numpy.full((height, GAP, 3), WHITE, dtype=numpy.uint8)
    parts = []
    for image in panels:
        parts += [image, spacer]
    write_png(sys.argv[1], numpy.concatenate(parts[:-1], axis=1))


if __name__ == "__main__":
    main()
