#!/usr/bin/env python3
# ==============================================================================
# make_tm2_case.py -- TopMetal2 line pairs around the TM2.bR limits
# ==============================================================================

"""Usage: make_tm2_case.py OUTPUT.gds

The first two pairs break TM2.bR and the other three keep it.
"""

import sys

import klayout.db as kdb

# x, first width, gap, second width, run (um)
PAIRS = [
    (0,   10.0, 3.0, 10.0, 100.0),
    (100, 10.0, 3.0,  2.2, 100.0),
    (200, 10.0, 3.0, 10.0,  40.0),
    (300,  2.2, 3.0,  2.2, 100.0),
    (400, 10.0, 5.0, 10.0, 100.0),
]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_case")
metal = layout.layer(134, 0)

for x, first, gap, second, run in PAIRS:
    top.shapes(metal).insert(kdb.DBox(x, 0, x + first, run))
    top.shapes(metal).insert(kdb.DBox(x + first + gap, 0, x + first + gap + second, run))

layout.write(sys.argv[1])
