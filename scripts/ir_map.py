#!/usr/bin/env python3
# ==============================================================================
# ir_map.py -- static IR drop map of one rail as a picture
# ==============================================================================
"""Bins the voltages of one rail over the die and writes a PPM picture, red at
the largest drop and blue at none, with the colour scale in a bar on the
right from none at the bottom to the largest drop at the top.
Usage: ir_map.py CSV NET NOMINAL_V DEF OUT.ppm
The die size is read from the DEF's DIEAREA. NET CLOCK takes a CSV of the
drop at each clock-tree cell (check_clock_ir with CLOCK_IR_CSV)."""

import csv
import sys

WIDTH = 311
HEIGHT = 391
BAR = 16


def die_size(path):
    with open(path) as handle:
        units = None
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    sys.exit(f"FAIL ir_map: unreadable DIEAREA in {path}")
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    sys.exit(f"FAIL ir_map: no DIEAREA in {path}")


def column(header, start):
    for index, name in enumerate(header):
        if name.strip().lower().startswith(start):
            return index
    sys.exit(f"FAIL ir_map: no column starting with '{start}' in {header}")


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0, 0, 160), (0, 180, 255), (0, 200, 0), (255, 230, 0), (220, 0, 0)]
    position = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = int(position)
    high = min(low + 1, len(stops) - 1)
    weight = position - low
    return bytes(round(a + (b - a) * weight) for a, b in zip(stops[low], stops[high]))


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    path, net, nominal, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[5]
    die_um = die_size(sys.argv[4])
    ground = net.upper().startswith("VSS")
    direct = net.upper() == "CLOCK"

    drop = [[None] * WIDTH for _ in range(HEIGHT)]
    points = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None:
            sys.exit(f"FAIL ir_map: {path} is empty")
        x_col = column(header, "x")
        y_col = column(header, "y")
        v_col = column(header, "drop" if direct else "volt")
        for row in rows:
            x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            value = volts if ground or direct else nominal - volts
            i = min(WIDTH - 1, max(0, int(x / die_um[0] * WIDTH)))
            j = min(HEIGHT - 1, max(0, int((die_um[1] - y) / die_um[1] * HEIGHT)))
            if drop[j][i] is None or value > drop[j][i]:
                drop[j][i] = value
            points += 1
    if not points:
        sys.exit(f"FAIL ir_map: {path} holds no voltages")

    worst = max(value for line in drop for value in line if value is not None)
    scale = worst if worst > 0 else 1.0
    with open(out, "wb") as picture:
        picture.write(f"P6 {WIDTH + 2 * BAR} {HEIGHT} 255\n".encode())
        for row, line in enumerate(drop):
            for value in line:
                picture.write(b"\x18\x18\x18" if value is None else colour(value / scale))
            picture.write(b"\xff\xff\xff" * BAR + colour(1.0 - row / (HEIGHT - 1)) * BAR)
    print(f"{net}: {points} points, worst drop {worst * 1000:.2f} mV ({worst / nominal * 100:.3f}%), map {out}")


if __name__ == "__main__":
    main()
