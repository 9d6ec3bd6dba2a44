#!/usr/bin/env python3
# ==========================================================================
# eco_picture.py : new and kept cells of an ECO layout
# ==========================================================================
"""usage: eco_picture.py START.def ECO.def OUT.png [--scale PIXELS_PER_UM]

Cells of ECO.def that START.def lacks are drawn red, kept cells grey and
macros blue, on a black core. Tap and filler cells are left out."""

import argparse
import re
import sys

import numpy as np

sys.path.insert(0, __import__("os").path.dirname(__file__))
from png import write_png  # noqa: E402

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    units, die, cells = 1000, None, {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                section = False
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name.replace("\\", "")] = (master, int(x), int(y))
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("out")
    parser.add_argument("--scale", type=float, default=4.0)
    args = parser.parse_args()

    _, _, start = read_def(args.start)
    units, die, cells = read_def(args.eco)
    width = int((die[2] - die[0]) / units * args.scale) + 1
    height = int((die[3] - die[1]) / units * args.scale) + 1
    image = np.zeros((height, width, 3), dtype=np.uint8)

    new = 0
    for name, (master, x, y) in cells.items():
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        if master.startswith("fake"):
            colour, size = (40, 80, 200), (int(20 * args.scale), int(20 * args.scale))
        elif name in start:
            colour, size = (110, 110, 110), (2, 1)
        else:
            colour, size = (230, 40, 40), (2, 1)
            new += 1
        column = int((x - die[0]) / units * args.scale)
        row = height - 1 - int((y - die[1]) / units * args.scale)
        if master.startswith("fake"):
            continue
        image[max(0, row - size[1] + 1):row + 1, column:column + size[0]] = colour
    write_png(args.out, [[tuple(pixel) for pixel in row] for row in image])
    print(f"eco_picture: {new} new cells of {len(cells)} drawn")


if __name__ == "__main__":
    main()
