#!/usr/bin/env python3
# ==============================================================================
# counters_fill.py -- release 1.1's Activ and GatPoly fill in release 1.2
# ==============================================================================
"""Replaces the Activ and GatPoly fill units of a GDS streamed by release
1.0's rule with those of the start GDS. The stream keeps that fill 1.2 um
from every via, so a metal-only change would move it; the base layers of
the start are fixed masks.
Usage: counters_fill.py START.gds STREAM.gds OUT.gds"""

import sys

import klayout.db as db

FILL_CELLS = ("brambling_fill_active", "brambling_fill_active_small")


def fail(reason):
    sys.exit(f"FAIL counters_fill: {reason}")


def shapes_of(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        boxes = sorted(str(shape.box) for shape in cell.shapes(index).each())
        if boxes:
            found[(info.layer, info.datatype)] = boxes
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    start_path, stream_path, out_path = sys.argv[1:]
    start = db.Layout()
    start.read(start_path)
    stream = db.Layout()
    stream.read(stream_path)
    start_top = start.top_cell()
    stream_top = stream.top_cell()
    if start_top.name != stream_top.name:
        fail(f"top cells {start_top.name} and {stream_top.name}")

    for name in FILL_CELLS:
        start_cell = start.cell(name)
        stream_cell = stream.cell(name)
        if start_cell is None or stream_cell is None:
            fail(f"{name} is missing from {start_path if start_cell is None else stream_path}")
        if shapes_of(start, start_cell) != shapes_of(stream, stream_cell):
            fail(f"{name} holds other shapes in the two streams")

        dropped = [instance for instance in stream_top.each_inst()
                   if instance.cell_index == stream_cell.cell_index()]
        for instance in dropped:
            instance.delete()
        copied = 0
        for instance in start_top.each_inst():
            if instance.cell_index == start_cell.cell_index():
                array = instance.cell_inst.dup()
                array.cell_index = stream_cell.cell_index()
                stream_top.insert(array)
                copied += 1
        print(f"counters_fill: {name}: {len(dropped)} placements of the stream dropped, {copied} of the start copied")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    stream.write(out_path, options)
    print(f"counters_fill: wrote {out_path}")


if __name__ == "__main__":
    main()
