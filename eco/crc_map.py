#!/usr/bin/env python3
# ==============================================================================
# crc_map.py -- layout picture of an ECO with its new cells marked
# ==============================================================================
"""Draws the placed cells of an ECO's DEF over the die and writes a PPM
picture: cells of the start DEF in grey, macros and pads in dark grey, new
cells in red and spare cells (names starting with 'spare_') in blue.
Usage: crc_map.py START.def ECO.def OUT.ppm LEF..."""

import re
import sys

SCALE_UM = 5.0
GREY = bytes((200, 200, 200))
DARK = bytes((110, 110, 110))
RED = bytes((220, 0, 0))
BLUE = bytes((0, 60, 230))
WHITE = bytes((255, 255, 255))


def fail(reason):
    sys.exit(f"FAIL crc_map: {reason}")


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    units = None
    die = None
    cells = {}
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS in {path}")
    units = float(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not match:
        fail(f"no DIEAREA in {path}")
    die = [float(value) / units for value in match.groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not place:
            continue
        cells[words[1]] = (words[2], float(place.group(1)) / units, float(place.group(2)) / units,
                           place.group(3))
    return die, cells


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    start_path, eco_path, out_path = sys.argv[1:4]
    sizes = macro_sizes(sys.argv[4:])
    _, start = read_def(start_path)
    die, cells = read_def(eco_path)
    width = int((die[2] - die[0]) / SCALE_UM) + 1
    height = int((die[3] - die[1]) / SCALE_UM) + 1
    image = [[WHITE] * width for _ in range(height)]

    def paint(x, y, colour):
        column = int((x - die[0]) / SCALE_UM)
        row = height - 1 - int((y - die[1]) / SCALE_UM)
        if 0 <= column < width and 0 <= row < height:
            image[row][column] = colour

    # Macros and pads as filled boxes, everything else as one point
    new = []
    spare = []
    for name, (master, x, y, orient) in cells.items():
        if master in sizes and sizes[master][0] > 20:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            step = SCALE_UM / 2
            position_y = y
            while position_y < y + size_y:
                position_x = x
                while position_x < x + size_x:
                    paint(position_x, position_y, DARK)
                    position_x += step
                position_y += step
        elif name.startswith("spare_"):
            spare.append((x, y))
        elif name not in start and not master.startswith("sg13g2_fill"):
            new.append((x, y))
        else:
            paint(x, y, GREY)

    # New and spare cells over the rest, each as a 3 x 3 block
    for points, colour in ((new, RED), (spare, BLUE)):
        for x, y in points:
            for offset_x in (-SCALE_UM, 0, SCALE_UM):
                for offset_y in (-SCALE_UM, 0, SCALE_UM):
                    paint(x + offset_x, y + offset_y, colour)

    with open(out_path, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in image:
            handle.write(b"".join(row))
    print(f"crc_map: {len(new)} new cells, {len(spare)} spare cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
