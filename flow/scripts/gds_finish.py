# ==============================================================================
# gds_finish.py -- seal ring and fill on the merged stream
# ==============================================================================

# klayout -n sg13g2 -zz -rd input=MERGED -rd output=FINAL -r gds_finish.py, with
# PDK and KLAYOUT_PATH set so that the kit's PCell library is loaded.

import json
import os
import re
import sys
import time

import pya

started = time.time()


def log(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


def fail(text):
    print(f"ERROR: {text}", flush=True)
    sys.exit(1)


for name in ("input", "output"):
    if name not in globals():
        fail(f"missing -rd {name}=PATH")

layout = pya.Layout()
layout.read(input)
if len(layout.top_cells()) != 1:
    fail(f"{input} holds {len(layout.top_cells())} top cells, expected one")
top = layout.top_cell()
dbu = layout.dbu
die = top.bbox()
log(f"read {input}: top cell {top.name}, {die.to_dtype(dbu)}")


def dbu_of(microns):
    return int(round(microns / dbu))


def area_mm2(region):
    return region.area() * dbu * dbu * 1e-6


# ------------------------------------------------------------------------------
# Seal ring
# ------------------------------------------------------------------------------

# The PCell's l runs along x and w along y, and both leave out the edge box
# on each side. The kit's sealring.py passes them the other way round.
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's PCell library SG13_dev is not loaded (klayout -n sg13g2, KLAYOUT_PATH)")
declaration = library.layout().pcell_declaration("sealring")
defaults = {spec.name: spec.default for spec in declaration.get_parameters()}
edge_box = float(re.sub("[a-zA-Z]+", "", str(defaults["edgeBox"])))

seal_length = die.width() * dbu - 2 * edge_box
seal_width = die.height() * dbu - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"l": f"{seal_length}u", "w": f"{seal_width}u"})
top.insert(pya.CellInstArray(variant, pya.Trans(die.left, die.bottom)))

edge_seal = pya.Region(top.begin_shapes_rec(layout.layer(39, 0))).merged()
seal_boundary = pya.Region(top.begin_shapes_rec(layout.layer(39, 4))).merged()
if edge_seal.count() != 1 or seal_boundary.bbox() != die:
    fail(f"seal ring is not one ring on the die: {edge_seal.count()} pieces, boundary {seal_boundary.bbox().to_dtype(dbu)}")
seal_inside = edge_seal.holes()
log(f"seal ring {seal_length + 2 * edge_box:.2f} x {seal_width + 2 * edge_box:.2f} um, "
    f"inner edge at {(seal_inside.bbox().left - die.left) * dbu:.2f} um from the die edge")

# ------------------------------------------------------------------------------
# Outlines
# ------------------------------------------------------------------------------

# Instance outlines by kind
io_outline = pya.Region()
macro_outline = pya.Region()
cell_outline = pya.Region()
via_outline = pya.Region()
io_cells = set()
macro_cells = set()

for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        via_outline.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        macro_outline.insert(instance.bbox())
        macro_cells.add(instance.cell_index)
    elif re.match(r"sg13g2_[A-Z]|bondpad_", name):
        io_outline.insert(instance.bbox())
        io_cells.add(instance.cell_index)
    elif instance.cell_index != variant:
        cell_outline.insert(instance.bbox())

for region in (io_outline, macro_outline, cell_outline, via_outline):
    region.merge()
log(f"outlines: I/O {area_mm2(io_outline):.3f} mm2, SRAM {area_mm2(macro_outline):.3f} mm2, "
    f"cells {area_mm2(cell_outline):.3f} mm2")


def drawn(number, datatypes=(0, 2), skip=()):
    """Flat shapes of one layer, with the listed cells left out."""
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes = top.begin_shapes_rec(index)
        if skip:
            shapes.unselect_cells(list(skip))
        region.insert(shapes)
    return region.merged()


# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

def fill_cell(name, boxes):
    cell = layout.create_cell(name)
    for (number, datatype), box in boxes:
        cell.shapes(layout.layer(number, datatype)).insert(pya.DBox(*box).to_itype(dbu))
    return cell.cell_index()


def fill(region, cell_index, width, height, space_x, space_y, margin):
    """One pass of units on the die grid; returns the region left, margin away from them."""
    footprint = pya.Box(0, 0, dbu_of(width), dbu_of(height))
    row_step = pya.Vector(dbu_of(width + space_x), 0)
    column_step = pya.Vector(0, dbu_of(height + space_y))
    remaining = pya.Region()
    unfilled = pya.Region()
    before = top.child_instances()
    # Without an origin KLayout gives every piece of the region, down to the
    # parts split off at a neck, a grid of its own, and units on two such grids
    # can end up closer than the step. All units of a pass are therefore placed
    # on one grid from the die corner.
    top.fill_region(region, cell_index, footprint, row_step, column_step, die.p1,
                    remaining, pya.Vector(dbu_of(margin), dbu_of(margin)), unfilled)
    return (remaining + unfilled).merged(), top.child_instances() - before


# Fill layers, with the kit's rule for the space between their fillers
FILL_LAYERS = {
    1:   "AFil_b",
    5:   "GFil_c",
    8:   "MFil_b",
    10:  "MFil_b",
    30:  "MFil_b",
    50:  "MFil_b",
    67:  "MFil_b",
    126: "TM1Fil_b",
    134: "TM2Fil_b",
}

# Fill from the router's DEF would clash with this fill.
for number in FILL_LAYERS:
    index = layout.find_layer(number, 22)
    if index is not None and not top.begin_shapes_rec(index).at_end():
        fail(f"the merged stream already holds fill on {number}/22")

inside = seal_inside.sized(-dbu_of(2.0))

# Activ and GatPoly
#
# A unit is an Activ:filler box under a GatPoly:filler bar that overhangs it
# by 0.2 um (GFil.j), as in the kit's Magic fill. Open ground comes to 60%
# Activ, under the 65% of AFil.g3.
active_unit = fill_cell("brambling_fill_active", [
    ((1, 22), (0.2, 0.0, 4.8, 5.0)),
    ((5, 22), (0.0, 0.8, 5.0, 4.2)),
])
active_small = fill_cell("brambling_fill_active_small", [
    ((1, 22), (0.2, 0.0, 2.2, 2.4)),
    ((5, 22), (0.0, 0.5, 2.4, 1.9)),
])
# Keep-outs
hbt_marks = drawn(26, (0,))
pad_openings = drawn(9, (0,)) & io_outline
active_blocked = ((io_outline + macro_outline + cell_outline + via_outline + hbt_marks).sized(dbu_of(1.2))
                  + pad_openings.sized(dbu_of(12.0)))
active_region = inside.sized(-dbu_of(4.0)) - active_blocked

# Large units, then small ones
left, placed = fill(active_region, active_unit, 5.0, 5.0, 1.0, 1.4, 1.0)
left, placed_small = fill(left, active_small, 2.4, 2.4, 1.0, 1.0, 1.0)
log(f"Activ and GatPoly: {placed} units, {placed_small} small units on {area_mm2(active_region):.3f} mm2")

# Metal1 to Metal5
#
# Fill keeps 1 um from the wires of Metal3 to Metal5, to limit the coupling
# that timing does not see. Metal1 and Metal2 start near 25% and 14%, so their
# fill keeps only 0.5 um away and Metal2 takes larger squares. Pad and SRAM
# metal reaches the cell outline, so the outlines are kept out like wires.
metals = [
    # layer      number  keep-out  large  space  small  space
    ("Metal1",   8,      0.5,      3.5,   1.5,   1.0,   1.0),
    ("Metal2",   10,     0.5,      4.5,   1.0,   1.0,   1.0),
    ("Metal3",   30,     1.0,      4.0,   2.0,   1.0,   1.0),
    ("Metal4",   50,     1.0,      4.0,   2.0,   1.0,   1.0),
    ("Metal5",   67,     1.0,      4.0,   2.0,   1.0,   1.0),
]

for name, number, keep_out, large, large_space, small, small_space in metals:
    large_cell = fill_cell(f"brambling_fill_{name}", [((number, 22), (0, 0, large, large))])
    small_cell = fill_cell(f"brambling_fill_{name}_small", [((number, 22), (0, 0, small, small))])
    if number == 67:
        blocked = io_outline + drawn(number, skip=io_cells)
    else:
        blocked = io_outline + macro_outline + drawn(number, skip=io_cells | macro_cells)
    region = inside - blocked.sized(dbu_of(keep_out)) - hbt_marks.sized(dbu_of(1.0))
    left, placed = fill(region, large_cell, large, large, large_space, large_space, large_space)
    left, placed_small = fill(left, small_cell, small, small, small_space, small_space, small_space)
    log(f"{name}: {placed} large, {placed_small} small on {area_mm2(region):.3f} mm2")

# TopMetal1 and TopMetal2
#
# The kit's 5 x 10 um boxes. Spaces are 3.1 um where TM1Fil.b and TM1Fil.c
# ask 3 um, since the kit's own filler found stray markers at exactly 3 um.
#
# The widened core straps (strap_widen.tcl) draw about half of the die on
# each top layer. Fill in every free place would take that towards the kit's
# global maximum (TM1.d, TM2.d), so a layer already drawn over 35% of the die,
# well above the minimum (TM1.c, TM2.c), gets no fill.
TOP_FILL_BELOW = 0.35
unfilled = set()
for name, number in (("TopMetal1", 126), ("TopMetal2", 134)):
    index = layout.find_layer(number, 0)
    drawn_all = pya.Region(top.begin_shapes_rec(index)).merged() if index is not None else pya.Region()
    density = drawn_all.area() / die.area()
    if density >= TOP_FILL_BELOW:
        log(f"{name}: drawn over {100 * density:.1f}% of the die, no fill (above {100 * TOP_FILL_BELOW:.0f}%)")
        unfilled.add(number)
        continue
    cell = fill_cell(f"brambling_fill_{name}", [((number, 22), (0, 0, 5.0, 10.0))])
    blocked = io_outline + drawn(number, skip=io_cells)
    region = inside - blocked.sized(dbu_of(3.1)) - hbt_marks.sized(dbu_of(4.9))
    left, placed = fill(region, cell, 5.0, 10.0, 3.1, 3.1, 3.1)
    log(f"{name}: {placed} boxes on {area_mm2(region):.3f} mm2")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Kit rule values
#
# The values in sg13g2_tech_default.json are at or above those of the maximal
# deck, which asks 0.42 um between fillers on Activ and Metal1 to Metal5.
rule_file = None
for folder in os.environ.get("KLAYOUT_PATH", "").split(os.pathsep):
    path = os.path.join(folder, "tech", "drc", "rule_decks", "sg13g2_tech_default.json")
    if os.path.isfile(path):
        rule_file = path
        break
if rule_file is None:
    fail("sg13g2_tech_default.json not found under KLAYOUT_PATH")
with open(rule_file) as handle:
    rules = json.load(handle)["drc_rules"]

# Fill per layer
for number, rule in FILL_LAYERS.items():
    index = layout.find_layer(number, 22)
    shapes = pya.Region(top.begin_shapes_rec(index)) if index is not None else pya.Region()
    if number in unfilled:
        if not shapes.is_empty():
            fail(f"fill on layer {number}/22, which was to get none")
        continue
    if shapes.is_empty():
        fail(f"no fill on layer {number}/22")
    log(f"fill {number:3d}/22: {area_mm2(shapes):7.3f} mm2, {100 * shapes.area() / die.area():5.2f} % of the die")
    close = shapes.space_check(dbu_of(rules[rule]))
    if not close.is_empty():
        where = next(iter(close)).bbox().center().to_dtype(dbu)
        fail(f"{close.count()} fill spaces on {number}/22 under {rule} = {rules[rule]} um, first at {where}")

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
log(f"wrote {output}")
