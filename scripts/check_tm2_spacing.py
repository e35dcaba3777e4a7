#!/usr/bin/env python3
# ==============================================================================
# check_tm2_spacing.py -- TopMetal2 spacing of wide parallel lines
# ==============================================================================

"""Usage: check_tm2_spacing.py [--gds FILE] [--odb FILE]

The GDS is measured when it exists, otherwise the special wires of the
database.
"""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as kdb

NAME = "check_tm2_spacing"

# TM2.bR and search radius
WIDE_UM   = 5.0
SPACE_UM  = 5.0
RUN_UM    = 50.0
SEARCH_UM = 20.0

# GDS layers
TOPMETAL2 = (134, 0)
INDUCTOR  = (27, 0)

# Via tops lie inside the TopMetal2 wires that they land on, so only the
# wires are read.
DUMP_TCL = r"""
read_db $::env(TM2_ODB)
set block [ord::get_db_block]
set channel [open $::env(TM2_BOXES) w]
puts $channel "dbu [$block getDbUnitsPerMicron]"
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        puts $channel "box [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]"
      }
    }
  }
}
close $channel
"""


def fail(reason):
    print(f"FAIL {NAME}: {reason}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Shapes
# ------------------------------------------------------------------------------

def read_gds(path):
    layout = kdb.Layout()
    layout.read(path)
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        fail(f"{path} has {len(top_cells)} top cells, expected one")
    top = top_cells[0]
    metal_index = layout.find_layer(*TOPMETAL2)
    if metal_index is None:
        fail(f"{path} has no TopMetal2 drawing layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")

    # Copy the shapes, because a region that only iterates the layout is
    # left empty once the layout is freed.
    metal = kdb.Region()
    metal.insert(top.begin_shapes_rec(metal_index))
    inductor_index = layout.find_layer(*INDUCTOR)
    if inductor_index is not None:
        inductor = kdb.Region()
        inductor.insert(top.begin_shapes_rec(inductor_index))
        metal -= inductor
    return metal, layout.dbu, f"GDS {path}, layer {TOPMETAL2[0]}/{TOPMETAL2[1]}"


def read_odb(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.tcl")
        boxes = os.path.join(folder, "boxes.txt")
        with open(script, "w") as stream:
            stream.write(DUMP_TCL)
        environment = dict(os.environ, TM2_ODB=path, TM2_BOXES=boxes)
        command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", script]
        result = subprocess.run(command, env=environment, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(boxes):
            fail(f"openroad could not read the special wires of {path}: {result.stdout[-300:]}{result.stderr[-300:]}")
        with open(boxes) as stream:
            lines = stream.read().split("\n")

    metal = kdb.Region()
    dbu = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "dbu" and len(fields) == 2:
            dbu = 1.0 / int(fields[1])
        elif fields[0] == "box" and len(fields) == 6:
            metal.insert(kdb.Box(*[int(value) for value in fields[1:5]]))
        else:
            fail(f"cannot parse the wire dump line '{line}'")
    if dbu is None:
        fail("the wire dump gives no database unit")
    return metal, dbu, f"special wires of {path}"


# ------------------------------------------------------------------------------
# Measurement
# ------------------------------------------------------------------------------

def run_length(pair):
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low  = max(min(first.p1.x, first.p2.x), min(second.p1.x, second.p2.x))
        high = min(max(first.p1.x, first.p2.x), max(second.p1.x, second.p2.x))
        return high - low
    if first.dx() == 0 and second.dx() == 0:
        low  = max(min(first.p1.y, first.p2.y), min(second.p1.y, second.p2.y))
        high = min(max(first.p1.y, first.p2.y), max(second.p1.y, second.p2.y))
        return high - low
    return min(first.length(), second.length())


# Shielding stays off, because the edges of a wide line lie on its own
# TopMetal2 edges and would hide the pair of two wide lines from each other.
def close_pairs(metal, wide, distance, dbu):
    pairs = metal.separation_check(wide, distance, False, kdb.Region.Projection, None,
                                   round(RUN_UM / dbu) + 1, None, False)
    found = []
    seen = set()
    for pair in pairs.each():
        box = pair.bbox()
        key = (box.left, box.bottom, box.right, box.top)
        if key in seen:
            continue
        seen.add(key)
        found.append((pair.distance() * dbu, run_length(pair) * dbu, box.center()))
    return found


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing of wide parallel lines (TM2.bR)")
    parser.add_argument("--gds", default="build/flow/final.gds")
    parser.add_argument("--odb", default="build/flow/final.odb")
    arguments = parser.parse_args()

    if os.path.exists(arguments.gds):
        metal, dbu, source = read_gds(arguments.gds)
    elif os.path.exists(arguments.odb):
        metal, dbu, source = read_odb(arguments.odb)
    else:
        fail(f"neither {arguments.gds} nor {arguments.odb} exists")
    print(f"source      {source}")

    # Merged metal
    metal.merge()
    if metal.is_empty():
        fail("no TopMetal2 shapes found")

    # Lines wider than 5 um
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half)
    print(f"shapes      {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um")
    if wide.is_empty():
        fail("no TopMetal2 line wider than 5 um found, so the grid was not read")

    # Pairs under 5 um and nearest pair
    violations = close_pairs(metal, wide, round(SPACE_UM / dbu), dbu)
    nearby     = close_pairs(metal, wide, round(SEARCH_UM / dbu), dbu)

    for space, run, centre in sorted(violations)[:20]:
        print(f"violation   {space:6.2f} um over {run:8.1f} um at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f})")
    if nearby:
        space, run, centre = min(nearby)
        smallest = f"{space:.2f} um"
        print(f"nearest     {space:6.2f} um over {run:8.1f} um at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f})")
    else:
        smallest = f"none within {SEARCH_UM:g} um"
        print(f"nearest     no wide line has a neighbour within {SEARCH_UM:g} um over more than {RUN_UM:g} um")
    print(f"violations  {len(violations)}")

    # Verdict
    if violations:
        plural = "" if len(violations) == 1 else "s"
        fail(f"{len(violations)} violation{plural}, smallest spacing {smallest}, "
             f"TM2.bR needs {SPACE_UM:g} um beside lines wider than {WIDE_UM:g} um over more than {RUN_UM:g} um")
    print(f"PASS {NAME}: smallest spacing {smallest} beside lines wider than {WIDE_UM:g} um")


if __name__ == "__main__":
    main()
