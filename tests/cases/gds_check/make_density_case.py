#!/usr/bin/env python3
# ==============================================================================
# make_density_case.py -- a stream whose top metal breaks the global density
# ==============================================================================

"""Usage: make_density_case.py OUTPUT.gds OUTPUT.def

Writes a 100 x 100 um design with a seal ring, TopMetal1 over 81% of the die
and no TopMetal2, and the DEF that it stands for. gds_check must report
TopMetal1 over the 70% maximum and TopMetal2 under the 25% minimum.
"""

import sys

import klayout.db as kdb

SIZE = 100.0

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("density_case")
seal = layout.create_cell("sealring")

# EdgeSeal as one ring with one hole, and the seal boundary over the die
ring = kdb.DPolygon(kdb.DBox(0, 0, SIZE, SIZE))
ring.insert_hole(kdb.DBox(5, 5, SIZE - 5, SIZE - 5))
seal.shapes(layout.layer(39, 0)).insert(ring)
seal.shapes(layout.layer(39, 4)).insert(kdb.DBox(0, 0, SIZE, SIZE))
top.insert(kdb.DCellInstArray(seal.cell_index(), kdb.DTrans()))

# TopMetal1 drawn over 81% of the die
top.shapes(layout.layer(126, 0)).insert(kdb.DBox(5, 5, 95, 95))

layout.write(sys.argv[1])

with open(sys.argv[2], "w") as channel:
    channel.write(
        "VERSION 5.8 ;\n"
        "DESIGN density_case ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\n"
        f"DIEAREA ( 0 0 ) ( {int(SIZE * 1000)} {int(SIZE * 1000)} ) ;\n"
        "COMPONENTS 0 ;\nEND COMPONENTS\n"
        "SPECIALNETS 0 ;\nEND SPECIALNETS\n"
        "NETS 0 ;\nEND NETS\n"
        "END DESIGN\n"
    )
