#!/usr/bin/env python3
# ==============================================================================
# make_ir_case.py -- voltage files with one clock cell at a high drop
# ==============================================================================

"""Usage: make_ir_case.py IR_DIR OUTPUT_DIR [PATTERN]

The first instance that matches PATTERN (default: a buffer of the clock
tree) gets a drop 60 mV above the worst in the files. Prints the instance.
"""

import csv
import os
import re
import sys

SUPPLY_VOLTS = 1.2
EXTRA_VOLTS  = 0.060


def read(path):
    with open(path, newline="") as stream:
        return list(csv.reader(stream))


source, target = sys.argv[1], sys.argv[2]
pattern = re.compile(sys.argv[3] if len(sys.argv) > 3 else r"^clkbuf_")
power  = read(os.path.join(source, "VDD.voltage.csv"))
ground = read(os.path.join(source, "VSS.voltage.csv"))

# Worst drop in the files
lowest = {}
for row in power[1:]:
    lowest[row[0]] = min(float(row[5]), lowest.get(row[0], SUPPLY_VOLTS))
highest = {}
for row in ground[1:]:
    highest[row[0]] = max(float(row[5]), highest.get(row[0], 0.0))
worst = max(SUPPLY_VOLTS - lowest[name] + highest[name] for name in lowest if name in highest)

chosen = next((name for name in lowest if name in highest and pattern.search(name.replace("\\", ""))), None)
if chosen is None:
    sys.exit(f"no instance in {source} matches {pattern.pattern}")

# Raised drop on VDD
planted = SUPPLY_VOLTS - (worst + EXTRA_VOLTS - highest[chosen])
for row in power[1:]:
    if row[0] == chosen:
        row[5] = f"{planted:.6f}"

# Case files
os.makedirs(target, exist_ok=True)
for name, rows in (("VDD.voltage.csv", power), ("VSS.voltage.csv", ground)):
    with open(os.path.join(target, name), "w", newline="") as stream:
        csv.writer(stream, lineterminator="\n").writerows(rows)

print(chosen.replace("\\", ""))
