#!/usr/bin/env python3
# ==========================================================================
# timing_tables.py : document tables from a flat timing output folder
# ==========================================================================
# Usage: timing_tables.py FOLDER RUN [OUTPUT]
#
# FOLDER is the output of a flat timing run: the merged boundary.csv and
# one subfolder a session (SS_func, SS_shift, FF_func, FF_shift) with its
# flat.rpt. RUN names the run in the generated file's first line. OUTPUT
# defaults to doc/timing_tables.rst. The file holds
#
#   * the boundary slack of every port group of every partition instance:
#     setup at SS func, hold at FF func, setup and hold in shift at SS and
#     FF;
#   * the clock arrival at the registers of each owner (the top and each
#     instance) at SS and FF, from the 'latency by instance' section of
#     flat.rpt, with each owner's mean against the top's.
#
# Any missing file, row or section, or a line that cannot be read, stops
# the script with an error and writes nothing.

import csv
import os
import sys

INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_chase"]
LANES = INSTANCES[:4]
OWNERS = ["top"] + INSTANCES
SESSIONS = ["SS_func", "SS_shift", "FF_func", "FF_shift"]
# (session, kind, heading) of the slack columns
COLUMNS = [("SS_func", "setup", "SS func setup"),
           ("FF_func", "hold", "FF func hold"),
           ("SS_shift", "setup", "SS shift setup"),
           ("SS_shift", "hold", "SS shift hold"),
           ("FF_shift", "setup", "FF shift setup"),
           ("FF_shift", "hold", "FF shift hold")]
HERE = os.path.dirname(os.path.abspath(__file__))
DEFAULT_OUTPUT = os.path.join(HERE, "..", "doc", "timing_tables.rst")


class Unreadable(Exception):
    pass


# --------------------------------------------------------------------------
# Reading
# --------------------------------------------------------------------------

def read_boundary(folder):
    path = os.path.join(folder, "boundary.csv")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    table = {}
    order = {}
    with open(path, newline="") as file:
        for row in csv.DictReader(file):
            if None in row or None in row.values():
                raise Unreadable(f"{path}: row not understood: {row}")
            for field in ("setup_ps", "hold_ps"):
                if row[field] != "none":
                    try:
                        float(row[field])
                    except ValueError:
                        raise Unreadable(f"{path}: slack not understood: {row}")
            session = f"{row['corner']}_{row['mode']}"
            key = (row["instance"], row["group"], row["direction"])
            order.setdefault(row["instance"], [])
            if key[1:] not in order[row["instance"]]:
                order[row["instance"]].append(key[1:])
            table[key + (session,)] = {"setup": row["setup_ps"], "hold": row["hold_ps"]}
    for inst in INSTANCES:
        if inst not in order:
            raise Unreadable(f"{path}: no row of {inst}")
        for group, direction in order[inst]:
            for session in SESSIONS:
                if (inst, group, direction, session) not in table:
                    raise Unreadable(f"{path}: no row of {inst} {group} {direction} {session}")
    for inst in LANES[1:]:
        if order[inst] != order[LANES[0]]:
            raise Unreadable(f"{path}: {inst} has other groups than {LANES[0]}")
    return table, order


def read_latency(folder, session):
    """{(clock, owner): (pins, early, mean, late)} of one session's flat.rpt."""
    path = os.path.join(folder, session, "flat.rpt")
    if not os.path.isfile(path):
        raise Unreadable(f"missing {path}")
    found = {}
    inside = False
    with open(path, errors="replace") as file:
        for line in file:
            line = line.rstrip("\n")
            if line.startswith("== "):
                inside = line == "== latency by instance"
                continue
            if not inside or not line.strip():
                continue
            fields = line.split()
            if fields[0] != "latency":
                if fields[:3] == ["clock", "owner", "pins"]:
                    continue
                raise Unreadable(f"{path}: latency line not understood: {line}")
            try:
                clock, owner = fields[1], fields[2]
                pins = int(fields[3])
                early, mean, late = (float(value) for value in fields[4:7])
                if len(fields) != 7:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{path}: latency line not understood: {line}")
            found[(clock, owner)] = (pins, early, mean, late)
    for owner in OWNERS:
        if ("core_clk", owner) not in found:
            raise Unreadable(f"{path}: no core_clk latency of {owner}")
    return found


# --------------------------------------------------------------------------
# Writing
# --------------------------------------------------------------------------

def rst_table(caption, headings, rows, indent="   "):
    cells = [headings] + rows
    widths = [max(len(row[i]) for row in cells) for i in range(len(headings))]
    rule = indent + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {caption}", ""]
    lines.append(rule)
    lines.append(indent + "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(indent + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def literal(name):
    return f"``{name}``"


def worst(values):
    """The lowest numeric value of (text, label) pairs, or None."""
    timed = [(float(text), label) for text, label in values if text != "none"]
    return min(timed) if timed else None


def slack_rows(table, order, instances):
    rows = []
    for group, direction in order[instances[0]]:
        for inst in instances:
            cells = [table[(inst, group, direction, session)][kind] for session, kind, _ in COLUMNS]
            rows.append([literal(group), direction, inst] + cells)
    return rows


def generate(folder, run):
    table, order = read_boundary(folder)
    latency = {session: read_latency(folder, session) for session in SESSIONS}
    for corner in ("SS", "FF"):
        if latency[f"{corner}_func"] != latency[f"{corner}_shift"]:
            raise Unreadable(f"{corner}: the func and shift sessions give other latencies")

    out = [f".. Generated by flow/timing_tables.py from the flat timing output of run {run}."
           " Do not edit: run the script again.",
           "",
           f"The tables below come from the flat timing of run {run} (``make flat-timing``):",
           "the worst slack in ps of the paths through each port group of each",
           "partition instance, and the clock arrival at the registers of each owner.",
           "``none`` marks a group with no timed path.",
           ""]

    headings = ["Group", "Dir.", "Instance"] + [heading for _, _, heading in COLUMNS]
    out += rst_table(f"Lane boundary slack, run {run}", headings, slack_rows(table, order, LANES))
    out.append("")
    out += rst_table(f"Chase boundary slack, run {run}", headings,
                     slack_rows(table, order, ["u_chase"]))
    out.append("")

    # Worst figure of each column, lanes and Chase apart
    out.append("The worst figure of each column is given below.")
    out.append("")
    rows = []
    for session, kind, heading in COLUMNS:
        row = [heading]
        for instances in (LANES, ["u_chase"]):
            found = worst((table[(inst, group, direction, session)][kind],
                           f"{inst} {group} {direction}")
                          for inst in instances for group, direction in order[inst])
            row.append("none" if found is None else f"{found[0]:.1f} ({found[1]})")
        rows.append(row)
    out += rst_table(f"Worst boundary slack, run {run}", ["Column", "Lanes", "Chase"], rows)
    out.append("")

    # Clock arrival by owner
    out += ["The clock arrival at the register clock pins of each owner is given below",
            "in ps from the clock port: the earliest early arrival, the mean of early",
            "and late over the owner's registers, and the latest late arrival, with",
            "the derates of the run applied. Offset is the owner's mean less the top's",
            "at the same corner. The shift sessions give the same figures.",
            ""]
    headings = ["Clock", "Owner", "Registers", "SS early", "SS mean", "SS late", "SS offset",
                "FF early", "FF mean", "FF late", "FF offset"]
    rows = []
    clocks = ["core_clk"] + sorted({clock for clock, _ in latency["SS_func"]} - {"core_clk"})
    for clock in clocks:
        owners = [owner for owner in OWNERS if (clock, owner) in latency["SS_func"]]
        for owner in owners:
            row = [literal(clock), owner]
            ss = latency["SS_func"][(clock, owner)]
            if (clock, owner) not in latency["FF_func"]:
                raise Unreadable(f"FF_func: no {clock} latency of {owner}")
            ff = latency["FF_func"][(clock, owner)]
            if ss[0] != ff[0]:
                raise Unreadable(f"{clock} {owner}: {ss[0]} registers at SS, {ff[0]} at FF")
            row.append(f"{ss[0]:,}")
            for corner, figures in (("SS", ss), ("FF", ff)):
                top = latency[f"{corner}_func"][(clock, "top")][2]
                offset = figures[2] - top
                row += [f"{figures[1]:.1f}", f"{figures[2]:.1f}", f"{figures[3]:.1f}",
                        "0.0" if owner == "top" else f"{offset:+.1f}"]
            rows.append(row)
    out += rst_table(f"Clock arrival at the registers, run {run}", headings, rows)
    return "\n".join(out) + "\n"


def main(argv):
    if len(argv) not in (3, 4):
        print("usage: timing_tables.py FOLDER RUN [OUTPUT]", file=sys.stderr)
        return 2
    folder, run = argv[1], argv[2]
    output = argv[3] if len(argv) == 4 else DEFAULT_OUTPUT
    try:
        text = generate(folder, run)
    except Unreadable as error:
        print(f"timing_tables: {error}", file=sys.stderr)
        return 1
    with open(output, "w") as file:
        file.write(text)
    print(f"timing_tables: {os.path.normpath(output)} from {folder}, run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
