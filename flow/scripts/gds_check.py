# ==============================================================================
# gds_check.py -- final stream against its DEF
# ==============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db

# Words that can follow a point in DEF routing without being a via
ROUTING_WORDS = {"NEW", "RECT", "VIRTUAL", "MASK", "DO", "BY", "STEP", "SHAPE", "STYLE", "POLYGON"}

EDGE_SEAL = (39, 0)
SEAL_BOUNDARY = (39, 4)
FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
TOP_DENSITY = {"TopMetal1": 126, "TopMetal2": 134}
ROUTING_LAYERS = {
    "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
    "TopMetal1": 126, "TopMetal2": 134,
}

failures = []


def result(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name:12s} {detail}", flush=True)
    if not passed:
        failures.append(f"{name}: {detail}")


def finish():
    if failures:
        print(f"FAIL gds_check: {len(failures)} items failed, first {failures[0]}")
        sys.exit(1)
    print("PASS gds_check")
    sys.exit(0)


def stop(reason):
    print(f"FAIL gds_check: {reason}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def section(text, name):
    found = re.search(rf"^{name} (\d+) ;(.*?)^END {name}\b", text, re.S | re.M)
    if found is None:
        stop(f"the DEF has no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path):
    try:
        with open(path) as channel:
            text = channel.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")

    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not (design and units and die):
        stop(f"{path}: DESIGN, UNITS or a rectangular DIEAREA line is missing")
    scale = 1.0 / int(units.group(1))
    die_box = db.DBox(*(int(value) * scale for value in die.groups()))

    declared, components = section(text, "COMPONENTS")
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", components, re.M))
    if sum(masters.values()) != declared:
        stop(f"{path}: COMPONENTS declares {declared} and lists {sum(masters.values())}")

    vias = collections.Counter()
    layers = set()
    for name in ("SPECIALNETS", "NETS"):
        routing = section(text, name)[1]
        for via, columns, rows in re.findall(r"\)\s+([A-Za-z_][\w.\[\]/$-]*)(?:\s+DO\s+(\d+)\s+BY\s+(\d+))?", routing):
            if via not in ROUTING_WORDS:
                vias[via] += int(columns or 1) * int(rows or 1)
        # A layer counts when it carries a wire or a patch, not only vias.
        layers.update(re.findall(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)[^()]*\([^)]*\)\s+(?:\(|RECT)", routing))
    return design.group(1), die_box, masters, vias, layers & set(ROUTING_LAYERS)


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the final stream against the DEF it was made from.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--allow-empty", required=True, help="regular expression of cells that may be empty")
    arguments = parser.parse_args()

    design, die, masters, vias, routed_layers = read_def(arguments.def_path)

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        stop(f"cannot read {arguments.gds}: {error}")
    dbu = layout.dbu

    # Top cell and outline
    tops = [cell.name for cell in layout.top_cells()]
    result("top", tops == [design], f"top cells {tops}, DEF design {design}")
    if tops != [design]:
        finish()
    top = layout.cell(design)
    outline = top.dbbox()
    result("outline", outline == die, f"layout {outline}, DEF die {die}")

    # Instances of the DEF's masters
    placed = collections.Counter()
    placed_vias = collections.Counter()
    extra = collections.Counter()
    for instance in top.each_inst():
        name = instance.cell.name
        count = instance.size() if instance.is_regular_array() else 1
        if name.startswith("VIA_"):
            placed_vias[name[4:]] += count
        elif name in masters:
            placed[name] += count
        else:
            extra[name] += count
    differing = sorted(name for name in set(masters) | set(placed) if masters[name] != placed[name])
    result("instances", not differing,
           f"{sum(placed.values())} of {sum(masters.values())} components over {len(masters)} masters"
           + (f", differing {[(name, masters[name], placed[name]) for name in differing[:5]]}" if differing else ""))

    # Cells without layout
    allowed = re.compile(arguments.allow_empty)
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and not allowed.fullmatch(layout.cell(index).name))
    result("layouts", not empty, f"{len(empty)} cells without layout" + (f": {empty[:5]}" if empty else ""))

    # Vias and top-level wiring
    differing = sorted(name for name in set(vias) | set(placed_vias) if vias[name] != placed_vias[name])
    result("vias", not differing and sum(vias.values()) > 0,
           f"{sum(placed_vias.values())} of {sum(vias.values())} vias over {len(vias)} kinds"
           + (f", differing {[(name, vias[name], placed_vias[name]) for name in differing[:5]]}" if differing else ""))

    missing = []
    for name in sorted(routed_layers):
        index = layout.find_layer(ROUTING_LAYERS[name], 0)
        if index is None or top.shapes(index).is_empty():
            missing.append(name)
    result("wiring", not missing and bool(routed_layers),
           f"top-level shapes on {len(routed_layers) - len(missing)} of {len(routed_layers)} routed layers"
           + (f", none on {missing}" if missing else ""))

    # Seal ring
    rings = [name for name, count in extra.items() if name.startswith("sealring")]
    index = layout.find_layer(*EDGE_SEAL)
    boundary_index = layout.find_layer(*SEAL_BOUNDARY)
    seal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    boundary = db.Region(top.begin_shapes_rec(boundary_index)).merged() if boundary_index is not None else db.Region()
    ring_ok = len(rings) == 1 and extra[rings[0]] == 1 and seal.count() == 1 and seal.holes().count() == 1
    result("seal_ring", ring_ok and boundary.bbox() == top.bbox(),
           f"{sum(extra[name] for name in rings)} seal ring instances, EdgeSeal in {seal.count()} pieces, "
           f"boundary {boundary.bbox().to_dtype(dbu)}")
    if not ring_ok:
        finish()

    # Pads against the seal ring
    inside = seal.holes()
    pads = db.Region()
    bond_pads = db.Region()
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("bondpad_"):
            bond_pads.insert(instance.bbox())
        elif re.match(r"sg13g2_[A-Z]", name):
            pads.insert(instance.bbox())
    die_box = top.bbox()
    seal_edge = (inside.bbox().left - die_box.left) * dbu
    low, high = -1000, 100000
    if not (bond_pads + pads).is_empty():
        while high - low > 1:
            middle = (low + high) // 2
            if ((bond_pads + pads).sized(middle) - inside).is_empty():
                low = middle
            else:
                high = middle
    margin = low * dbu

    def from_edge(region):
        if region.is_empty():
            return float("nan")
        return min(min(box.left - die_box.left, box.bottom - die_box.bottom,
                       die_box.right - box.right, die_box.top - box.top) for box in (polygon.bbox() for polygon in region.each())) * dbu

    result("seal_margin", margin > 0 and not bond_pads.is_empty(),
           f"{margin:.2f} um from pads to the seal ring; from the die edge: seal ring inner edge {seal_edge:.2f} um, "
           f"bond pads {from_edge(bond_pads):.2f} um, I/O cells {from_edge(pads):.2f} um")

    # Fill
    empty_fill = []
    areas = []
    for name, number in FILL_LAYERS.items():
        index = layout.find_layer(number, 22)
        area = db.Region(top.begin_shapes_rec(index)).area() * dbu * dbu if index is not None else 0.0
        areas.append(f"{name} {100 * area / die.area():.1f}%")
        if area == 0 and name not in TOP_DENSITY:
            empty_fill.append(name)
    result("fill", not empty_fill, "fill of the die: " + ", ".join(areas) + (f"; none on {empty_fill}" if empty_fill else ""))

    # Top metal: gds_finish.py fills a top layer only while its drawn shapes
    # cover under 35% of the die. Drawn and fill together stay within the
    # kit's global density (TM1.c/TM1.d and TM2.c/TM2.d: 25% to 70%).
    for name, number in TOP_DENSITY.items():
        total = db.Region()
        for datatype in (0, 22):
            index = layout.find_layer(number, datatype)
            if index is not None:
                total += db.Region(top.begin_shapes_rec(index))
        density = total.merged().area() * dbu * dbu / die.area()
        result(f"{name} dens", 0.25 <= density <= 0.70,
               f"{100 * density:.1f}% of the die, drawn and fill, within 25% to 70%")

    finish()


if __name__ == "__main__":
    main()
