#!/usr/bin/env python3
# ==========================================================================
# layout_rules_fault.py : bad and good layouts for flow/layout_rules.py
# ==========================================================================
"""Draws small layouts into FOLDER and runs flow/layout_rules.py on each:

good     a kit-named cell with a V0 cut under an exact M1 arm and a 20 nm
         tip-to-side gap of its own, placed three times; at the top, an M2 tip
         25 nm from a side, M3 tips 31 nm apart, M1 sides 18 nm apart and
         an M1 pad that lengthens the arm of a third copy of the cell.
         Must pass, with the cell's three gaps counted as the kit's.
bad      the same, and: an M1 wire across the arm over a cut, an M1 pad
         under a cut (M1 then wider than the cut both ways), an M2 tip
         20 nm from a side, M3 tips 28 nm apart, M1 tips of 30 nm 26 nm
         apart, an M2 tip of 30 nm 29 nm from one of 18 nm, M3 sides
         17 nm apart. Must fail with exactly these markers.
no cuts  a layout with no V0 layer. Must fail as a check that can't run.

usage: layout_rules_fault.py FOLDER; exit 0 when every case is judged as
it must be.
"""

import os
import subprocess
import sys

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "..", "..", "flow", "layout_rules.py")
LAYERS = {"V0": (18, 0), "M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


class Drawing:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.00025
        self.index = {name: self.layout.layer(*pair) for name, pair in LAYERS.items()}

    def box(self, cell, layer, x1, y1, x2, y2):
        """A rectangle in nm."""
        scale = 4
        cell.shapes(self.index[layer]).insert(db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale))

    def place(self, top, cell, x, y):
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x * 4, y * 4))))


def kit_cell(drawing):
    cell = drawing.layout.create_cell("INVx1_ASAP7_75t_R")
    drawing.box(cell, "M1", 0, 0, 100, 18)       # arm along x
    drawing.box(cell, "V0", 40, 0, 58, 18)       # cut as wide as the arm
    drawing.box(cell, "M1", 200, 0, 218, 200)    # bar
    drawing.box(cell, "M1", 100, 100, 180, 118)  # tip 20 nm from the bar's side
    return cell


def good(drawing, top):
    cell = kit_cell(drawing)
    drawing.place(top, cell, 0, 0)
    drawing.place(top, cell, 0, 2000)
    # a pad that lengthens an arm along its length
    drawing.place(top, cell, 0, 4000)
    drawing.box(top, "M1", -30, 4000, 0, 4018)
    drawing.box(top, "M2", 1000, 0, 1018, 100)     # tip 25 nm from the side below
    drawing.box(top, "M2", 900, -43, 1300, -25)
    drawing.box(top, "M3", 2000, 0, 2018, 100)     # tips 31 nm apart
    drawing.box(top, "M3", 2000, 131, 2018, 231)
    drawing.box(top, "M1", 3000, 0, 3018, 400)     # sides 18 nm apart
    drawing.box(top, "M1", 3036, 0, 3054, 400)
    return cell


def bad(drawing, top):
    cell = good(drawing, top)
    drawing.place(top, cell, 5000, 0)
    drawing.box(top, "M1", 5040, -18, 5058, 36)    # wire across the arm over the cut
    drawing.place(top, cell, 5000, 2000)
    drawing.box(top, "M1", 5040, 1982, 5058, 2000)  # pad under the cut
    drawing.box(top, "M2", 6000, 0, 6018, 100)     # tip 20 nm from the side below
    drawing.box(top, "M2", 5900, -38, 6300, -20)
    drawing.box(top, "M3", 7000, 0, 7018, 100)     # tips of 18 nm, 28 nm apart
    drawing.box(top, "M3", 7000, 128, 7018, 228)
    drawing.box(top, "M1", 8000, 0, 8030, 100)     # tips of 30 nm, 26 nm apart
    drawing.box(top, "M1", 8000, 126, 8030, 226)
    drawing.box(top, "M2", 9000, 0, 9100, 30)      # tip of 30 nm 29 nm from one of 18 nm
    drawing.box(top, "M2", 9129, 6, 9229, 24)
    drawing.box(top, "M3", 10000, 0, 10018, 400)   # sides 17 nm apart
    drawing.box(top, "M3", 10035, 0, 10053, 400)


def write(folder, name, draw, layers=None):
    drawing = Drawing()
    top = drawing.layout.create_cell(name)
    draw(drawing, top)
    if layers is not None:
        for layer, index in drawing.index.items():
            if layer not in layers:
                drawing.layout.clear_layer(index)
                drawing.layout.delete_layer(index)
    path = os.path.join(folder, f"{name}.gds")
    drawing.layout.write(path)
    return path


def run(folder, path, name):
    report = os.path.join(folder, f"{name}.txt")
    done = subprocess.run([sys.executable, CHECK, path, name, report, "--jobs", "2", "--strips", "3"],
                          capture_output=True, text=True)
    counts = {}
    if os.path.exists(report):
        for line in open(report):
            words = line.split()
            if len(words) == 6 and words[2] == "flow" and words[4] == "kit":
                counts[words[1]] = (int(words[3]), int(words[5]))
    return done.returncode, {rule: pair for rule, pair in counts.items() if pair != (0, 0)}, done.stdout + done.stderr


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    failed = []

    code, counts, text = run(folder, write(folder, "good", good), "good")
    want = {"M1.S.2": (0, 3)}
    if code != 0 or counts != want:
        failed.append(f"good: exit {code}, markers {counts}, wanted exit 0 and {want}\n{text}")

    code, counts, text = run(folder, write(folder, "bad", bad), "bad")
    want = {"V0.M1.AUX.3": (2, 0), "M1.S.2": (0, 5), "M2.S.2": (1, 0), "M3.S.4": (1, 0),
            "M1.S.3": (1, 0), "M2.S.5": (1, 0), "M3.S.1": (1, 0)}
    if code != 1 or counts != want:
        failed.append(f"bad: exit {code}, markers {counts}, wanted exit 1 and {want}\n{text}")

    code, counts, text = run(folder, write(folder, "nocuts", good, layers=("M1", "M2", "M3")), "nocuts")
    if code != 2:
        failed.append(f"no cuts: exit {code}, wanted 2 (can't run)\n{text}")

    for line in failed:
        print(f"layout-rules-fault: {line}")
    if failed:
        sys.exit(1)
    print("layout-rules-fault: the good layout passes, the bad one fails with each of its 7 markers, "
          "and a layout without cuts can't be judged")


if __name__ == "__main__":
    main()
