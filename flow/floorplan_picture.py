#!/usr/bin/env python3
# ==========================================================================
# floorplan_picture.py : top floorplan picture from the routed DEFs
# ==========================================================================
"""Draws the top's partitions, their macros, the keep-out and the signal
pins by layer from the routed DEF files and the partitions' LEF views.
Wires and the supply grid are left out.

usage: floorplan_picture.py TOP.def OUT.png --partition NAME LEF DEF ...
"""

import argparse
import re
import sys

from png import write_png

BACKGROUND = (20, 20, 24)
DIE = (48, 48, 56)
PARTITION = {"ebro_lane": (52, 86, 140), "ebro_chase": (104, 70, 140)}
EDGE = (210, 210, 220)
MACRO = (175, 175, 175)
KEEPOUT = (200, 60, 60)
PIN_LAYER = {"M2": (240, 140, 40), "M4": (240, 220, 60), "M5": (80, 210, 90),
             "M6": (70, 200, 230), "M7": (230, 90, 210)}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Units, die, placed components, placement blockages and signal pins."""
    units, die, components, blockages, pins = None, None, [], [], []
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                blockages.append([int(value) for value in re.findall(r"-?\d+", line)][:4])
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"special": "SPECIAL" in words, "layer": None, "box": None, "at": None}
                    pins.append(pin)
                if pin is None:
                    continue
                if "LAYER" in words:
                    pin["layer"] = words[words.index("LAYER") + 1]
                    pin["box"] = [int(value) for value in re.findall(r"-?\d+", line.split("LAYER")[1])][:4]
                if "PLACED" in words or "FIXED" in words:
                    pin["at"] = [int(value) for value in re.findall(r"-?\d+", line)][:2]
    if units is None or die is None:
        sys.exit(f"floorplan_picture: {path} has no UNITS or DIEAREA")
    return units, die, components, blockages, pins


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("png")
    parser.add_argument("--partition", nargs=3, action="append", required=True,
                        metavar=("NAME", "LEF", "DEF"))
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--pixel", type=float, default=0.75, help="um per pixel")
    args = parser.parse_args()

    units, die, components, blockages, pins = read_def(args.top_def)
    sizes = lef_sizes([lef for _, lef, _ in args.partition] + args.macro_lef)
    die_w, die_h = die[2] / units, die[3] / units
    width, height = int(die_w / args.pixel) + 1, int(die_h / args.pixel) + 1
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, rgb, outline=None, stripes=False):
        c1, c2 = int(x1 / args.pixel), int(x2 / args.pixel)
        r1, r2 = int((die_h - y2) / args.pixel), int((die_h - y1) / args.pixel)
        for row in range(max(r1, 0), min(r2, height - 1) + 1):
            for column in range(max(c1, 0), min(c2, width - 1) + 1):
                edge = row in (r1, r2) or column in (c1, c2)
                if stripes and not edge and (row + column) % 6 > 1:
                    continue
                pixels[row][column] = outline if (edge and outline) else rgb

    fill(0, 0, die_w, die_h, DIE, outline=EDGE)

    macros_of, pins_of = {}, {}
    for name, _, part_def in args.partition:
        part_units, _, part_components, _, part_pins = read_def(part_def)
        macros_of[name] = [(master, x / part_units, y / part_units)
                           for _, master, x, y, _ in part_components if master in sizes]
        pins_of[name] = [(pin["layer"], pin["at"][0] / part_units, pin["at"][1] / part_units)
                         for pin in part_pins
                         if not pin["special"] and pin["at"] and pin["layer"] in PIN_LAYER]
    placed = 0
    for name, master, x, y, orient in components:
        if master not in PARTITION:
            continue
        if master not in sizes:
            sys.exit(f"floorplan_picture: no LEF size for {master}")
        if orient not in ("N", "FS"):
            sys.exit(f"floorplan_picture: {name} in orientation {orient} is not drawn")
        px, py = x / units, y / units
        pw, ph = sizes[master]
        fill(px, py, px + pw, py + ph, PARTITION[master], outline=EDGE)
        for macro, mx, my in macros_of.get(master, []):
            mw, mh = sizes[macro]
            if orient == "FS":
                my = ph - my - mh
            fill(px + mx, py + my, px + mx + mw, py + my + mh, MACRO)
        for layer, x_pin, y_pin in pins_of.get(master, []):
            if orient == "FS":
                y_pin = ph - y_pin
            fill(px + x_pin - 0.4, py + y_pin - 0.4, px + x_pin + 0.4, py + y_pin + 0.4, PIN_LAYER[layer])
        placed += 1
    if not placed:
        sys.exit("floorplan_picture: no partition placed in the top")

    for x1, y1, x2, y2 in blockages:
        fill(x1 / units, y1 / units, x2 / units, y2 / units, KEEPOUT, outline=KEEPOUT, stripes=True)

    drawn = 0
    for pin in pins:
        if pin["special"] or not pin["at"] or pin["layer"] not in PIN_LAYER:
            continue
        x, y = pin["at"][0] / units, pin["at"][1] / units
        reach = 2.0
        fill(x - reach, y - reach, x + reach, y + reach, PIN_LAYER[pin["layer"]])
        drawn += 1

    write_png(args.png, pixels)
    print(f"floorplan_picture: {args.png} {width}x{height} px, {placed} partitions, "
          f"{len(blockages)} keep-outs, {drawn} pins")


if __name__ == "__main__":
    main()
