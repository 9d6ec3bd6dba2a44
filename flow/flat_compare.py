#!/usr/bin/env python3
# ==========================================================================
# flat_compare.py : two flat timing runs side by side
# ==========================================================================
# Usage: flat_compare.py BEFORE AFTER TITLE OUTPUT
#
# BEFORE and AFTER are output folders of two flat timing runs of the same
# netlists (make flat-timing), each with its merged boundary.csv and one
# subfolder a session holding session.out and endpoints.csv. TITLE names
# the two runs in the generated file's first line. OUTPUT, a
# reStructuredText file, gets
#
#   * the worst setup and hold slack of each session, before and after;
#   * for the worst endpoints of each session's after run, setup and
#     hold, the slack before and after, and over every endpoint that both
#     runs list, the mean and the largest change;
#   * every boundary row (instance, port group, direction) of each
#     session, setup and hold, before and after.
#
# A missing file, session, row or field, or a line that cannot be read,
# stops the script with an error and writes nothing.

import csv
import os
import re
import sys

SESSIONS = ["SS_func", "FF_func", "SS_shift", "FF_shift"]
WORST = 10


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------
def number(text, where):
    if text == "none":
        return None
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a slack")


def read_wns(folder, session):
    path = os.path.join(folder, session, "session.out")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    found = None
    with open(path) as file:
        for line in file:
            match = re.match(r"flat: setup_wns_ps (\S+) setup_tns_ps \S+ hold_wns_ps (\S+) hold_tns_ps \S+$",
                             line.strip())
            if match:
                found = (number(match.group(1), path), number(match.group(2), path))
    if found is None:
        raise Unreadable(f"{path}: no worst slack line")
    return found


def read_endpoints(folder, session):
    path = os.path.join(folder, session, "endpoints.csv")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    table = {"setup": {}, "hold": {}}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            if None in row or None in row.values() or row.get("kind") not in table:
                raise Unreadable(f"{path}: row not understood: {row}")
            slack = number(row["slack_ps"], path)
            kept = table[row["kind"]]
            end = row["end"]
            if end not in kept or slack < kept[end][0]:
                kept[end] = (slack, row["start"])
    for kind, kept in table.items():
        if not kept:
            raise Unreadable(f"{path}: no {kind} endpoint")
    return table


def read_boundary(folder):
    path = os.path.join(folder, "boundary.csv")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    table = {}
    order = []
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            if None in row or None in row.values():
                raise Unreadable(f"{path}: row not understood: {row}")
            session = f"{row['corner']}_{row['mode']}"
            key = (row["instance"], row["group"], row["direction"])
            if key not in order:
                order.append(key)
            table[session, key] = (number(row["setup_ps"], path), number(row["hold_ps"], path))
    return table, order


# --------------------------------------------------------------------------
# Writing
# --------------------------------------------------------------------------
def show(value):
    return "none" if value is None else f"{value:.1f}"


def change(before, after):
    if before is None or after is None:
        return "none"
    return f"{after - before:+.1f}"


def rst_table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", ""]
    lines.append("   " + rule)
    lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append("   " + rule)
    for row in rows:
        lines.append("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("   " + rule)
    lines.append("")
    return lines


def main(argv):
    if len(argv) != 5:
        print(__doc__ or "usage: flat_compare.py BEFORE AFTER TITLE OUTPUT", file=sys.stderr)
        return 2
    before_dir, after_dir, title, output = argv[1:]
    try:
        wns = {(side, s): read_wns(folder, s) for side, folder in (("before", before_dir), ("after", after_dir))
               for s in SESSIONS}
        ends = {(side, s): read_endpoints(folder, s)
                for side, folder in (("before", before_dir), ("after", after_dir)) for s in SESSIONS}
        before_rows, order = read_boundary(before_dir)
        after_rows, after_order = read_boundary(after_dir)
        if set(order) != set(after_order):
            raise Unreadable("the two boundary tables hold different groups")
        for session in SESSIONS:
            for key in order:
                for side, table in (("before", before_rows), ("after", after_rows)):
                    if (session, key) not in table:
                        raise Unreadable(f"{side} boundary table lacks {key} in {session}")
    except Unreadable as error:
        print(f"flat_compare: {error}", file=sys.stderr)
        return 1

    lines = [f".. Generated by flow/flat_compare.py: {title}. Do not edit: run the script again.", ""]

    rows = []
    for session in SESSIONS:
        (bs, bh), (as_, ah) = wns["before", session], wns["after", session]
        rows.append([session.replace("_", " "), show(bs), show(as_), change(bs, as_),
                     show(bh), show(ah), change(bh, ah)])
    lines += rst_table("Worst slack of each session (ps)",
                       ["Session", "Setup before", "Setup after", "Change",
                        "Hold before", "Hold after", "Change"], rows)

    summary = []
    for session in SESSIONS:
        for kind in ("setup", "hold"):
            after = ends["after", session][kind]
            before = ends["before", session][kind]
            common = [end for end in after if end in before]
            if not common:
                print(f"flat_compare: no {kind} endpoint of {session} in both runs", file=sys.stderr)
                return 1
            changes = [after[end][0] - before[end][0] for end in common]
            largest = max(changes, key=abs)
            summary.append([session.replace("_", " "), kind, len(after), len(common),
                            f"{sum(changes) / len(changes):+.1f}", f"{largest:+.1f}"])
    lines += rst_table("Change of the slack at the endpoints that both runs list (ps)",
                       ["Session", "Check", "Listed after", "In both", "Mean change",
                        "Largest change"], summary)

    for session, kind in (("SS_func", "setup"), ("FF_func", "hold"), ("SS_shift", "hold"), ("FF_shift", "hold")):
        after = ends["after", session][kind]
        before = ends["before", session][kind]
        worst = sorted(after, key=lambda end: after[end][0])[:WORST]
        rows = []
        for end in worst:
            was = before[end][0] if end in before else None
            rows.append([f"``{end}``", show(was) if end in before else "not listed",
                         show(after[end][0]), change(was, after[end][0]) if end in before else "",])
        lines += rst_table(f"{WORST} worst {kind} endpoints, {session.replace('_', ' ')} (ps)",
                           ["Endpoint", "Before", "After", "Change"], rows)

    for session in SESSIONS:
        rows = []
        for key in order:
            (bs, bh), (as_, ah) = before_rows[session, key], after_rows[session, key]
            instance, group, direction = key
            rows.append([instance, f"``{group}``", direction, show(bs), show(as_), change(bs, as_),
                         show(bh), show(ah), change(bh, ah)])
        lines += rst_table(f"Boundary slack, {session.replace('_', ' ')} (ps)",
                           ["Instance", "Group", "Dir.", "Setup before", "Setup after", "Change",
                            "Hold before", "Hold after", "Change"], rows)

    with open(output, "w") as file:
        file.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
