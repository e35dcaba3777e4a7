#!/usr/bin/env python3
# ==============================================================================
# counters_map.py -- layout picture of release 1.2's rewired spares
# ==============================================================================
"""Draws the die of release 1.2 at 5 um a pixel beside a view of the
rewired spares at 1 um a pixel: cells grey, macros and pads dark grey,
spare cells blue, the spare cells that the ECO used green, and the wires of
the changed nets (counters_nets.rpt) red, other than tie nets.
Usage: counters_map.py START.def ECO.def NETS.rpt OUT.ppm LEF..."""

import re
import sys

from crc_map import macro_sizes, read_def

DIE_UM = 5.0
ZOOM_UM = 1.0
ZOOM_MARGIN_UM = 60.0
GREY = bytes((200, 200, 200))
DARK = bytes((110, 110, 110))
RED = bytes((220, 0, 0))
GREEN = bytes((0, 150, 0))
BLUE = bytes((0, 60, 230))
WHITE = bytes((255, 255, 255))
BLACK = bytes((0, 0, 0))


def fail(reason):
    sys.exit(f"FAIL counters_map: {reason}")


def changed_nets(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                fail(f"{path}: a line that is not 'KIND NET': {line.strip()}")
            nets[words[1].replace("\\", "")] = words[0]
    return nets


def net_wires(path, names, missing_ok=False):
    """Segments (x1, y1, x2, y2) in um of the routed nets named, and their pins."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"no NETS in {path}")
    wires = {}
    pins = {}
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        if name not in names:
            continue
        pins[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        segments = []
        for statement in re.split(r"\bNEW\b|\+ ROUTED", entry)[1:]:
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement):
                last = points[-1] if points else (None, None)
                px = last[0] if x == "*" else float(x) / units
                py = last[1] if y == "*" else float(y) / units
                points.append((px, py))
            segments += [points[index] + points[index + 1] for index in range(len(points) - 1)]
        wires[name] = segments
    missing = set(names) - set(wires)
    if missing and not missing_ok:
        fail(f"{len(missing)} changed nets are not in {path}, first {sorted(missing)[0]}")
    return wires, pins


class Picture:
    def __init__(self, box, scale):
        self.box = box
        self.scale = scale
        self.width = int((box[2] - box[0]) / scale) + 1
        self.height = int((box[3] - box[1]) / scale) + 1
        self.rows = [[WHITE] * self.width for _ in range(self.height)]

    def paint(self, x, y, colour, size=0):
        column = int((x - self.box[0]) / self.scale)
        row = self.height - 1 - int((y - self.box[1]) / self.scale)
        for offset_row in range(-size, size + 1):
            for offset_column in range(-size, size + 1):
                if 0 <= column + offset_column < self.width and 0 <= row + offset_row < self.height:
                    self.rows[row + offset_row][column + offset_column] = colour

    def line(self, x1, y1, x2, y2, colour, size):
        steps = int(max(abs(x2 - x1), abs(y2 - y1)) / self.scale) + 1
        for step in range(steps + 1):
            self.paint(x1 + (x2 - x1) * step / steps, y1 + (y2 - y1) * step / steps, colour, size)


def draw(picture, cells, sizes, used, wires):
    for name, (master, x, y, orient) in cells.items():
        if master in sizes and sizes[master][0] > 20:
            size_x, size_y = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            step = picture.scale / 2
            position_y = y
            while position_y < y + size_y:
                position_x = x
                while position_x < x + size_x:
                    picture.paint(position_x, position_y, DARK)
                    position_x += step
                position_y += step
        elif not name.startswith("spare_") and not master.startswith("sg13g2_fill"):
            picture.paint(x, y, GREY)
    mark = 1 if picture.scale > 2 else 2
    for segments in wires.values():
        for segment in segments:
            picture.line(*segment, RED, 0 if picture.scale > 2 else 1)
    for name, (master, x, y, orient) in cells.items():
        if name.startswith("spare_"):
            picture.paint(x, y, GREEN if name in used else BLUE, mark + (1 if name in used else 0))


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    start_path, eco_path, nets_path, out_path = sys.argv[1:5]
    sizes = macro_sizes(sys.argv[5:])
    _, start = read_def(start_path)
    die, cells = read_def(eco_path)
    if set(start) != set(cells):
        fail("the cells differ from the start DEF's")

    nets = changed_nets(nets_path)
    shown = [name for name, kind in nets.items() if kind != "tie"]
    wires, pins = net_wires(eco_path, set(nets))
    wires = {name: wires[name] for name in shown}
    used = {instance for name in shown for instance, _ in pins[name] if instance.startswith("spare_")}

    # Zoom on the used spares and the new wires
    points = [(x, y) for segments in wires.values() for segment in segments
              for x, y in (segment[:2], segment[2:])]
    points += [cells[name][1:3] for name in used]
    if not points:
        fail("no wire and no used spare to show")
    zoom = (min(x for x, _ in points) - ZOOM_MARGIN_UM, min(y for _, y in points) - ZOOM_MARGIN_UM,
            max(x for x, _ in points) + ZOOM_MARGIN_UM, max(y for _, y in points) + ZOOM_MARGIN_UM)

    whole = Picture(die, DIE_UM)
    detail = Picture(zoom, ZOOM_UM)
    draw(whole, cells, sizes, used, wires)
    draw(detail, cells, sizes, used, wires)
    for x1, y1, x2, y2 in ((zoom[0], zoom[1], zoom[2], zoom[1]), (zoom[2], zoom[1], zoom[2], zoom[3]),
                           (zoom[2], zoom[3], zoom[0], zoom[3]), (zoom[0], zoom[3], zoom[0], zoom[1])):
        whole.line(x1, y1, x2, y2, BLACK, 0)

    gap = 10
    width = whole.width + gap + detail.width
    height = max(whole.height, detail.height)
    with open(out_path, "wb") as handle:
        handle.write(f"P6 {width} {height} 255\n".encode())
        for row in range(height):
            left = whole.rows[row] if row < whole.height else [WHITE] * whole.width
            right = detail.rows[row] if row < detail.height else [WHITE] * detail.width
            handle.write(b"".join(left) + WHITE * gap + b"".join(right))
    print(f"counters_map: {len(used)} used spares, {len(wires)} nets drawn, detail "
          f"{zoom[2] - zoom[0]:.0f} x {zoom[3] - zoom[1]:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
