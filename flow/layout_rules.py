#!/usr/bin/env python3
# ==========================================================================
# layout_rules.py : design-manual rules measured over the whole die
# ==========================================================================
"""Measures, over every shape of a layout's GDS, two groups of rules of
the ASAP7 design rule manual that the sign-off deck judges only in its
sampled windows, or measures with a test on edge lengths that lets gaps
at short edges pass:

cut width  V0.M1.AUX.3 (manual table 3.11.2): the merged M1 over a V0
           cut is exactly as wide as the cut across the M1's length, so
           M1 ends flush with the cut on two opposite sides and covers
           none of the strip just outside either of them.
gaps       M1.S.1 to M1.S.5 (manual table 3.12.1; M2 and M3 follow M1):
           the gap between two facing edges of the merged layer, judged
           by both edges' whole lengths: 18 nm when both are over 36 nm,
           25 nm when one is at most 36 nm and the other over, 27 nm
           when both lie in 24 to 36 nm, 31 nm when both are under 24 nm
           or one is and the other lies in 24 to 36 nm.

Each marker is then sorted: 'kit' where the same marker stands in a kit
cell's own layout alone (the kit's, at every instance of the cell),
'flow' where wires, vias, a partition or a neighbouring cell take part.
Flow markers fail the check; kit markers are counted and listed.

usage: layout_rules.py GDS TOP REPORT [--boxes FILE] [--jobs N] [--strips N]

REPORT lists every marker; --boxes writes the flow's V0.M1.AUX.3 cuts,
four numbers (um) a line, for the eco stage. Exit 0: no flow marker;
1: flow markers; 2: the check could not run.
"""

import argparse
import multiprocessing
import re
import sys

import klayout.db as db

V0 = (18, 0)
METALS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
KIT_CELL = re.compile(r".*_ASAP7_75t_[RLS]L?$")


def fail(message):
    print(f"layout_rules: {message}", file=sys.stderr)
    sys.exit(2)


def nm(layout, value):
    """A length in nm in database units; the rules' values are whole
    multiples of the database unit."""
    units = value / (layout.dbu * 1000.0)
    if abs(units - round(units)) > 1e-6:
        fail(f"{value} nm is off the database grid of {layout.dbu * 1000.0} nm")
    return int(round(units))


def gap_rule(layout, first, second):
    """The rule and its gap for two facing edges of these lengths."""
    long_edge, short_edge, tip = nm(layout, 36), nm(layout, 24), sorted((first, second))
    if tip[0] > long_edge:
        return "S.1", nm(layout, 18)
    if tip[1] > long_edge:
        return "S.2", nm(layout, 25)
    if tip[0] >= short_edge:
        return "S.3", nm(layout, 27)
    if tip[1] < short_edge:
        return "S.4", nm(layout, 31)
    return "S.5", nm(layout, 31)


def edge_key(edge):
    ends = sorted(((edge.p1.x, edge.p1.y), (edge.p2.x, edge.p2.y)))
    return ends[0] + ends[1]


def pair_key(pair):
    return tuple(sorted((edge_key(pair.first), edge_key(pair.second))))


def gaps(layout, region):
    """Markers of one merged layer: (key, rule, gap, box)."""
    widest = nm(layout, 31)
    pairs = region.space_check(widest, True, db.Metrics.Projection)
    found = []
    for pair in pairs.each():
        rule, limit = gap_rule(layout, pair.first.length(), pair.second.length())
        distance = pair.distance()
        if distance < limit:
            found.append((pair_key(pair), rule, distance, gap_box(pair)))
    return found


def gap_box(pair):
    """The gap between the facing parts of two edges: along both edges
    where they face each other, across the gap between them. A pair that
    is not of two horizontal or two vertical edges keeps its bounding box."""
    first, second = pair.first, pair.second
    if first.dy() == 0 and second.dy() == 0:
        low = max(min(first.x1, first.x2), min(second.x1, second.x2))
        high = min(max(first.x1, first.x2), max(second.x1, second.x2))
        if low <= high:
            return db.Box(low, min(first.y1, second.y1), high, max(first.y1, second.y1))
    if first.dx() == 0 and second.dx() == 0:
        low = max(min(first.y1, first.y2), min(second.y1, second.y2))
        high = min(max(first.y1, first.y2), max(second.y1, second.y2))
        if low <= high:
            return db.Box(min(first.x1, second.x1), low, max(first.x1, second.x1), high)
    return pair.bbox()


def cut_markers(layout, cuts, metal):
    """Cuts over which the merged M1 reaches past the cut on a side
    across x and on a side across y, so that neither way is it exactly
    as wide as the cut: (key, box)."""
    one = 1
    past_x = (cuts.sized(one, 0, 2) - cuts) & metal
    past_y = (cuts.sized(0, one, 2) - cuts) & metal
    found = []
    for polygon in cuts.interacting(past_x).interacting(past_y).each():
        box = polygon.bbox()
        found.append(((box.left, box.bottom, box.right, box.top), box))
    return found


def region_of(cell, index, window=None):
    """The merged shapes of one layer, or of those that overlap the window."""
    if window is None:
        region = db.Region(cell.begin_shapes_rec(index))
    else:
        region = db.Region(cell.begin_shapes_rec_overlapping(index, window))
    region.merge()
    return region


def measure(layout, cell, layers, window=None):
    """Every marker of one cell, flattened, or of one window of it:
    {rule: [(key, text, box)]}."""
    found = {"V0.M1.AUX.3": []}
    if window is None:
        cuts = db.Region(cell.begin_shapes_rec(layers["V0"]))
    else:
        cuts = db.Region(cell.begin_shapes_rec_overlapping(layers["V0"], window))
    cuts.merged_semantics = False
    metal = region_of(cell, layers["M1"], window)
    found["V0.M1.AUX.3"] = [(key, "M1 wider than the cut", box) for key, box in cut_markers(layout, cuts, metal)]
    for name in METALS:
        for key, rule, distance, box in gaps(layout, region_of(cell, layers[name], window)):
            found.setdefault(f"{name}.{rule}", []).append(
                (key, f"gap {distance * layout.dbu * 1000.0:.2f} nm", box))
    return found


def open_layout(path, name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} can't be read: {error}")
    top = layout.cell(name)
    if top is None:
        fail(f"{path} has no cell {name}")
    layers = {"V0": layout.find_layer(*V0)}
    layers.update({metal: layout.find_layer(*pair) for metal, pair in METALS.items()})
    missing = [metal for metal, index in layers.items() if index is None]
    if missing:
        fail(f"{path} has no shapes on {', '.join(missing)}")
    return layout, top, layers


# Each strip of the die is measured in a process of its own, over the
# shapes that overlap the strip and a margin around it. A merged edge of
# up to 36 nm near the strip is then whole, and so is every edge that
# decides a marker in it; each marker is kept by the strip that holds the
# centre of its gap.
MARGIN_UM = 0.5
STRIP = {}


def measure_strip(task):
    """Markers of one strip, in a process forked from the one that read
    the layout."""
    left, right = task
    layout, top, layers = STRIP["layout"]
    margin = int(round(MARGIN_UM / layout.dbu))
    die = top.bbox()
    window = db.Box(left - margin, die.bottom - margin, right + margin, die.top + margin)
    kept = {}
    for rule, markers in measure(layout, top, layers, window).items():
        kept[rule] = [marker for marker in markers if left <= marker[2].center().x < right]
    return kept


def moved(key, trans):
    """A marker key carried from a cell into the die."""
    if len(key) == 4 and not isinstance(key[0], tuple):
        box = trans * db.Box(*key)
        return (box.left, box.bottom, box.right, box.top)
    edges = []
    for x1, y1, x2, y2 in key:
        edge = trans * db.Edge(x1, y1, x2, y2)
        edges.append(edge_key(edge))
    return tuple(sorted(edges))


def kit_keys(layout, top, layers):
    """Markers that kit cells hold in their own layout, at each instance."""
    own = {}
    for cell in layout.each_cell():
        if KIT_CELL.match(cell.name):
            own[cell.cell_index()] = measure(layout, cell, layers)
    keys = {}
    iterator = db.RecursiveInstanceIterator(layout, top)
    while not iterator.at_end():
        index = iterator.inst_cell().cell_index()
        if index in own:
            trans = iterator.trans() * iterator.inst_trans()
            for rule, markers in own[index].items():
                for key, _, _ in markers:
                    keys.setdefault(rule, set()).add(moved(key, trans))
        iterator.next()
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("report")
    parser.add_argument("--boxes")
    parser.add_argument("--jobs", type=int, default=4, help="processes, one strip of the die each at a time")
    parser.add_argument("--strips", type=int, default=16)
    args = parser.parse_args()

    layout, top, layers = open_layout(args.gds, args.top)
    STRIP["layout"] = (layout, top, layers)
    if not [cell for cell in layout.each_cell() if KIT_CELL.match(cell.name)]:
        fail(f"{args.gds} holds no kit cell")

    die = top.bbox()
    edges = [die.left + (die.width() * n) // args.strips for n in range(args.strips)] + [die.right + 1]
    tasks = [(edges[n], edges[n + 1]) for n in range(args.strips)]
    found = {}
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        for part in pool.imap(measure_strip, tasks):
            for rule, markers in part.items():
                found.setdefault(rule, []).extend(markers)
    kit = kit_keys(layout, top, layers)
    scale = layout.dbu
    lines, flow_count, kit_count, boxes = [], 0, 0, []
    summary = []
    for rule in sorted(found):
        flow_here = kit_here = 0
        for key, text, box in found[rule]:
            where = box.to_dtype(scale)
            origin = "kit" if key in kit.get(rule, set()) else "flow"
            if origin == "kit":
                kit_here += 1
            else:
                flow_here += 1
                if rule == "V0.M1.AUX.3":
                    boxes.append(where)
            lines.append(f"{rule} {origin} {where.left:.4f} {where.bottom:.4f} {where.right:.4f} {where.top:.4f} {text}")
        summary.append(f"layout_rules: {rule} flow {flow_here} kit {kit_here}")
        flow_count += flow_here
        kit_count += kit_here
    for rule in ["V0.M1.AUX.3"] + [f"{name}.S.{n}" for name in METALS for n in range(1, 6)]:
        if rule not in found:
            summary.append(f"layout_rules: {rule} flow 0 kit 0")
    verdict = "PASS" if flow_count == 0 else "FAIL"
    summary.append(f"layout_rules: {args.top} {verdict}: {flow_count} flow markers, {kit_count} in kit cells' own layout")
    with open(args.report, "w") as handle:
        handle.write("\n".join(summary + lines) + "\n")
    if args.boxes is not None:
        with open(args.boxes, "w") as handle:
            handle.write("".join(f"{b.left:.4f} {b.bottom:.4f} {b.right:.4f} {b.top:.4f}\n" for b in boxes))
    print("\n".join(sorted(set(summary), key=summary.index)))
    sys.exit(0 if flow_count == 0 else 1)


if __name__ == "__main__":
    main()
