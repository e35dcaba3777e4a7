#!/usr/bin/env python3
# ==============================================================================
# check_base_layers.py -- masks of a metal-only change against its start
# ==============================================================================
"""Compares two GDS files layer by layer, flat. Every layer and datatype
other than Metal1 to Metal5 and Via1 to Via4 must be the same in both.
Those may differ only within MARGIN um of the wires of the changed nets,
read from both DEFs (counters_nets.rpt: 'KIND NET' lines).
Usage: check_base_layers.py START.gds ECO.gds START.def ECO.def NETS.rpt MARGIN"""

import sys

import klayout.db as db

from counters_map import changed_nets, net_wires

# Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5
METAL_LAYERS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3",
                50: "Metal4", 66: "Via4", 67: "Metal5"}


def flat(layout, index):
    return db.Region(layout.top_cell().begin_shapes_rec(index)).merged()


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    start_path, eco_path, start_def, eco_def, nets_path = sys.argv[1:6]
    margin = float(sys.argv[6])
    layouts = []
    for path in (start_path, eco_path):
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    start, eco = layouts
    dbu = start.dbu
    if abs(eco.dbu - dbu) > 1e-12 or start.top_cell().name != eco.top_cell().name:
        print(f"FAIL check_base_layers: the two files differ in unit or top cell")
        sys.exit(1)

    # Where the metal layers may differ: the changed nets' old and new wires
    nets = changed_nets(nets_path)
    allowed = db.Region()
    for path in (start_def, eco_def):
        wires, _ = net_wires(path, set(nets), missing_ok=True)
        for segments in wires.values():
            for x1, y1, x2, y2 in segments:
                allowed.insert(db.DBox(min(x1, x2) - margin, min(y1, y2) - margin,
                                       max(x1, x2) + margin, max(y1, y2) + margin).to_itype(dbu))
    allowed.merge()

    keys = {}
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys[(info.layer, info.datatype)] = True
    failures = 0
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            regions.append(flat(layout, index) if index is not None else db.Region())
        differ = regions[0] ^ regions[1]
        if layer in METAL_LAYERS:
            outside = differ - allowed
            state = "PASS" if outside.is_empty() else "FAIL"
            print(f"{state} {METAL_LAYERS[layer]:<7} {layer}/{datatype}: {differ.count()} differing polygons, "
                  f"{outside.count()} of them beyond {margin} um of the changed nets")
        else:
            state = "PASS" if differ.is_empty() else "FAIL"
            where = "" if differ.is_empty() else f", first at {differ.bbox().to_dtype(dbu)}"
            print(f"{state} layer {layer}/{datatype}: {differ.count()} differing polygons{where}")
        failures += state == "FAIL"
    if failures:
        print(f"FAIL check_base_layers: {failures} layers differ where a metal-only change may not")
        sys.exit(1)
    print(f"PASS check_base_layers: {len(keys)} layers, only Metal1 to Metal5 and Via1 to Via4 changed, "
          f"within {margin} um of the changed nets")


if __name__ == "__main__":
    main()
