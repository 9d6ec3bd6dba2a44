#!/usr/bin/env python3
# ==========================================================================
# ir_map.py : static drop map from sign-off voltage files
# ==========================================================================
"""Draws the static drop of both rails as a PNG and lists the worst cells.

Reads NET.voltage.csv of VDD and VSS from a sign-off ir folder. Each pixel
shows the larger drop of the two rails at the cell pins inside it, on a
fixed scale from 0 to the limit, so maps of different runs compare.
"""

import argparse
import csv
import sys

from png import write_png

# Scale from blue (no drop) over green and yellow to red (the limit)
COLORS = [(0.00, (40, 60, 160)), (0.33, (40, 170, 90)),
          (0.66, (230, 210, 40)), (1.00, (210, 30, 30))]
EMPTY = (24, 24, 24)


def color(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(COLORS, COLORS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return COLORS[-1][1]


def read_drops(path, reference):
    drops = []
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for field in ("Instance", "X location", "Y location", "Voltage"):
            if field not in rows.fieldnames:
                sys.exit(f"ir_map: {path} has no column '{field}'")
        for row in rows:
            drop_mv = abs(float(row["Voltage"]) - reference) * 1000.0
            drops.append((drop_mv, row["Instance"], float(row["X location"]),
                          float(row["Y location"])))
    if not drops:
        sys.exit(f"ir_map: {path} holds no pins")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_folder")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=1.0)
    parser.add_argument("--pixel", type=float, default=0.5, help="um per pixel")
    parser.add_argument("--worst", type=int, default=8)
    args = parser.parse_args()

    limit_mv = args.supply * args.limit_pct * 10.0
    width = int(args.die[0] / args.pixel + 0.5)
    height = int(args.die[1] / args.pixel + 0.5)
    grid = [[None] * width for _ in range(height)]

    for net, reference in (("VDD", args.supply), ("VSS", 0.0)):
        drops = read_drops(f"{args.ir_folder}/{net}.voltage.csv", reference)
        for drop_mv, _, x, y in drops:
            column = min(int(x / args.pixel), width - 1)
            row = min(int((args.die[1] - y) / args.pixel), height - 1)
            if grid[row][column] is None or drop_mv > grid[row][column]:
                grid[row][column] = drop_mv
        drops.sort(reverse=True)
        print(f"{net}: worst {drops[0][0]:.2f} mV ({100 * drops[0][0] / 1000 / args.supply:.3f} %)")
        for drop_mv, name, x, y in drops[:args.worst]:
            print(f"  {drop_mv:6.2f} mV  {name}  ({x:.2f}, {y:.2f})")

    pixels = [[EMPTY if value is None else color(value / limit_mv) for value in row] for row in grid]
    write_png(args.png, pixels)
    print(f"ir_map: {args.png} {width}x{height} px, red at {limit_mv:.1f} mV")


if __name__ == "__main__":
    main()
