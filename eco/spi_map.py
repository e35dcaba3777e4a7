#!/usr/bin/env python3
# ==============================================================================
# spi_map.py -- layout picture of release 1.3's changes
# ==============================================================================
"""Draws the die of release 1.3 at 5 um a pixel beside a view of the
changes at 1 um a pixel, or coarser where they span more than 800 pixels:
cells grey, macros and pads dark grey, the spare cells
of release 1.1 blue, the added and resized cells green, and the wires of the
nets that the stage routed (spi_nets.rpt) red.
Usage: spi_map.py FINAL.def CELLS.rpt NETS.rpt OUT.ppm LEF..."""

import sys

from counters_map import BLACK, DIE_UM, GREEN, WHITE, ZOOM_MARGIN_UM, ZOOM_UM, Picture, changed_nets, draw, net_wires
from crc_map import macro_sizes, read_def


def fail(reason):
    sys.exit(f"FAIL spi_map: {reason}")


def changed_cells(path):
    cells = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] not in ("removed", "added", "resized"):
                fail(f"{path}: a line that is not 'KIND CELL ...': {line.strip()}")
            if words[0] != "removed":
                cells.append(words[1].replace("\\", ""))
    return cells


def main():
    if len(sys.argv) < 6:
        sys.exit(__doc__)
    def_path, cells_path, nets_path, out_path = sys.argv[1:5]
    sizes = macro_sizes(sys.argv[5:])
    die, cells = read_def(def_path)
    marked = changed_cells(cells_path)
    missing = [name for name in marked if name not in cells]
    if missing:
        fail(f"{len(missing)} changed cells are not in {def_path}, first {missing[0]}")
    wires, _ = net_wires(def_path, set(changed_nets(nets_path)))
    if not wires:
        fail("no routed net to show")

    points = [(x, y) for segments in wires.values() for segment in segments for x, y in (segment[:2], segment[2:])]
    points += [cells[name][1:3] for name in marked]
    zoom = (min(x for x, _ in points) - ZOOM_MARGIN_UM, min(y for _, y in points) - ZOOM_MARGIN_UM,
            max(x for x, _ in points) + ZOOM_MARGIN_UM, max(y for _, y in points) + ZOOM_MARGIN_UM)

    whole = Picture(die, DIE_UM)
    detail = Picture(zoom, max(ZOOM_UM, (zoom[2] - zoom[0]) / 800, (zoom[3] - zoom[1]) / 800))
    for picture in (whole, detail):
        draw(picture, cells, sizes, set(), wires)
        for name in marked:
            picture.paint(*cells[name][1:3], GREEN, 1 if picture.scale > 2 else 3)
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
    print(f"spi_map: {len(marked)} changed cells, {len(wires)} nets drawn, detail "
          f"{zoom[2] - zoom[0]:.0f} x {zoom[3] - zoom[1]:.0f} um, {width} x {height} pixels")


if __name__ == "__main__":
    main()
