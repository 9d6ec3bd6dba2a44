#!/usr/bin/env python3
# ==========================================================================
# drc_windows.py : which DRC windows a sampled run drew
# ==========================================================================
"""Places each window clip of a sign-off drc folder on the die's grid of
windows, by the centre of its cut shapes, and writes the list and a
picture (drawn windows light, the rest dark).

usage: drc_windows.py DRC_FOLDER OUT.png --die W H --windows N
"""

import argparse
import glob
import math
import os
import sys

import klayout.db as db

from png import write_png

CUT_LAYERS = [(18, 0), (21, 0), (25, 0), (35, 0), (45, 0)]


def grid_shape(width, height, count):
    """Columns and rows of the window grid whose product is count and
    whose windows come closest to square."""
    best = None
    for columns in range(1, count + 1):
        if count % columns:
            continue
        rows = count // columns
        skew = abs(math.log((width / columns) / (height / rows)))
        if best is None or skew < best[0]:
            best = (skew, columns, rows)
    return best[1], best[2]


def clip_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for layer, datatype in CUT_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            box += top.dbbox_per_layer(index)
    if box.empty():
        return None
    return box.center()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_folder")
    parser.add_argument("png")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--windows", type=int, required=True, help="windows of the whole die")
    parser.add_argument("--scale", type=int, default=6, help="pixels a window")
    args = parser.parse_args()

    columns, rows = grid_shape(args.die[0], args.die[1], args.windows)
    step_x, step_y = args.die[0] / columns, args.die[1] / rows
    clips = sorted(glob.glob(os.path.join(args.drc_folder, "window*.gds")))
    if not clips:
        sys.exit(f"drc_windows: no window clip in {args.drc_folder}")

    drawn = set()
    for clip in clips:
        centre = clip_centre(clip)
        if centre is None:
            sys.exit(f"drc_windows: {clip} holds no cut shape to place it by")
        drawn.add((min(int(centre.x / step_x), columns - 1), min(int(centre.y / step_y), rows - 1)))
    if len(drawn) != len(clips):
        sys.exit(f"drc_windows: {len(clips)} clips fall on {len(drawn)} windows")

    print(f"drc_windows: {len(drawn)} of {args.windows} windows drawn, grid {columns} x {rows}, "
          f"{step_x:.3f} x {step_y:.3f} um")
    for row in range(rows):
        used = [column for column in range(columns) if (column, row) in drawn]
        print(f"row {row:2d} (y {row * step_y:7.2f}): columns {' '.join(str(c) for c in used) or 'none'}")

    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            rgb = (230, 200, 60) if (column, row) in drawn else (40, 40, 60)
            line += [rgb] * (args.scale - 1) + [(0, 0, 0)]
        pixels += [line] * (args.scale - 1) + [[(0, 0, 0)] * len(line)]
    write_png(args.png, pixels)


if __name__ == "__main__":
    main()
