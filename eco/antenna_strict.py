#!/usr/bin/env python3
# ==============================================================================
# antenna_strict.py -- markers of the stricter antenna deck, by gate
# ==============================================================================
"""Reads the report of the kit's antenna deck run without its diode credit
(the stricter copy of the sign-off notes) and names the cell under each
marked gate from the DEF. Fails on a ratio over 220, on a marker at a cell
that a changed net of NETS.rpt reaches, and on a report it cannot read.
Usage: antenna_strict.py REPORT.lyrdb DESIGN.def NETS.rpt LEF..."""

import re
import sys

from counters_map import changed_nets
from crc_map import read_def

RATIO_BAR = 220.0
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(reason):
    print(f"FAIL antenna_strict: {reason}")
    sys.exit(1)


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def markers(path):
    with open(path) as handle:
        text = handle.read()
    if "<report-database>" not in text:
        fail(f"{path} is no report database")
    found = []
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        polygon = re.search(r"<value>polygon: \(([^)]*)\)</value>", item)
        if not category or not polygon:
            fail(f"an item without category or polygon: {item.strip()[:120]}")
        points = [tuple(float(value) for value in pair.split(",")) for pair in polygon.group(1).split(";")]
        values = dict((name, float(value)) for name, value in
                      re.findall(r"<value>\[#(\w+)\] float: ([-0-9.eE+]+)</value>", item))
        rule = category.group(1)
        layer = rule.split("_", 1)[1] if "_" in rule else ""
        ratio = values.get(CUMULATIVE.get(layer, ""), max(values.values(), default=0.0))
        found.append((rule, points, ratio))
    return found


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, def_path, nets_path = sys.argv[1:4]
    sizes = cell_sizes(sys.argv[4:])
    _, cells = read_def(def_path)
    nets = changed_nets(nets_path)

    # Cells on the changed nets
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"no NETS in {def_path}")
    reached = set()
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) >= 2 and words[0] == "-" and words[1].replace("\\", "") in nets:
            reached.update(instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0]))

    failures = 0
    gates = {}
    for rule, points, ratio in markers(report):
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        under = "no cell"
        for name, (master, left, bottom, orient) in cells.items():
            width, height = sizes.get(master, (0.0, 0.0))
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            if left <= x <= left + width and bottom <= y <= bottom + height and not master.startswith("sg13g2_fill"):
                under = name
                break
        key = (round(x, 2), round(y, 2))
        gate = gates.setdefault(key, {"cell": under, "rules": [], "ratio": 0.0})
        gate["rules"].append(rule)
        gate["ratio"] = max(gate["ratio"], ratio)

    for (x, y), gate in sorted(gates.items()):
        changed = gate["cell"].replace("\\", "") in {name.replace("\\", "") for name in reached}
        state = "FAIL" if gate["ratio"] > RATIO_BAR or changed else "note"
        failures += state == "FAIL"
        print(f"{state} gate at ({x:.2f}, {y:.2f}) um in {gate['cell']}: ratio {gate['ratio']:.1f}, "
              f"{', '.join(sorted(gate['rules']))}{', on a changed net' if changed else ''}")
    if failures:
        fail(f"{failures} of {len(gates)} marked gates over {RATIO_BAR:.0f} or on a changed net")
    print(f"PASS antenna_strict: {len(gates)} marked gates, none over {RATIO_BAR:.0f} "
          f"and none on the {len(reached)} cells of the changed nets")


if __name__ == "__main__":
    main()
