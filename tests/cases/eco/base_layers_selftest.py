#!/usr/bin/env python3
# ==============================================================================
# base_layers_selftest.py -- eco/check_base_layers.py on small cases
# ==============================================================================
"""Writes a start layout (an Activ box and the Metal2 wires of nets a and b)
and three changed ones into FOLDER, with their DEFs, and runs the check on
each. Net a is the changed net. Moving its wire must pass; moving the Activ
box as well, or the wire of net b, which did not change, must fail.
Usage: base_layers_selftest.py FOLDER"""

import os
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "eco", "check_base_layers.py")

DEF_TEXT = """VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 0 ;
END COMPONENTS
NETS 2 ;
- a + ROUTED Metal2 ( 10000 {a} ) ( 60000 * ) ;
- b + ROUTED Metal2 ( 10000 {b} ) ( 60000 * ) ;
END NETS
END DESIGN
"""


def write_case(folder, name, activ_x, a_y, b_y):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    top.shapes(layout.layer(1, 0)).insert(db.DBox(activ_x, 120, activ_x + 10, 130))
    for y in (a_y, b_y):
        top.shapes(layout.layer(10, 0)).insert(db.DBox(9.9, y - 0.1, 60.1, y + 0.1))
    layout.write(os.path.join(folder, f"{name}.gds"))
    with open(os.path.join(folder, f"{name}.def"), "w") as handle:
        handle.write(DEF_TEXT.format(a=int(a_y * 1000), b=int(b_y * 1000)))


def check(folder, name):
    result = subprocess.run([sys.executable, CHECK, os.path.join(folder, "start.gds"),
                             os.path.join(folder, f"{name}.gds"), os.path.join(folder, "start.def"),
                             os.path.join(folder, f"{name}.def"), os.path.join(folder, "nets.rpt"), "10"],
                            capture_output=True, text=True)
    last = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
    return result.returncode, last


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "nets.rpt"), "w") as handle:
        handle.write("tapped   a\n")
    write_case(folder, "start", 10, 20, 100)
    write_case(folder, "moved_a", 10, 25, 100)
    write_case(folder, "moved_activ", 30, 25, 100)
    write_case(folder, "moved_b", 10, 25, 140)

    failures = 0
    for name, wanted in (("moved_a", 0), ("moved_activ", 1), ("moved_b", 1)):
        status, last = check(folder, name)
        passed = (status == 0) == (wanted == 0)
        print(f"{'PASS' if passed else 'FAIL'} {name}: the check exited {status} ({last})")
        failures += not passed
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
