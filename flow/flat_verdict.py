#!/usr/bin/env python3
# ==========================================================================
# flat_verdict.py : timing verdict on a flat timing output folder
# ==========================================================================
# Usage: flat_verdict.py FOLDER SESSION...
#
# FOLDER holds one subfolder a session (SS_func, FF_shift, ...) with the
# session's session.out, and the merged boundary.csv of all sessions. The
# verdict fails when
#
#   * a file is missing, or a line of boundary.csv or a summary line of a
#     session.out cannot be read;
#   * a session's setup_wns_ps or hold_wns_ps is negative;
#   * a row of boundary.csv has a negative setup_ps or hold_ps;
#   * a row has no timed path ('none') and is not excused below;
#   * the table is incomplete: an instance, a session, or a group of an
#     instance in some session is missing, or the lanes differ in groups.
#
# Every failure is printed on a line of its own, starting with
# 'flat verdict: FAIL', and the last line is the verdict.

import csv
import fnmatch
import os
import re
import sys

INSTANCES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3", "u_chase"]
LANES = [inst for inst in INSTANCES if inst.startswith("u_lane")]
HEADER = ["instance", "group", "direction", "corner", "mode", "setup_ps", "hold_ps",
          "setup_start", "setup_end", "hold_start", "hold_end"]
CORNERS = {"SS", "FF"}
MODES = {"func", "shift"}
DIRECTIONS = {"in", "out"}
SUMMARY = re.compile(r"^flat: setup_wns_ps (\S+) setup_tns_ps (\S+) "
                     r"hold_wns_ps (\S+) hold_tns_ps (\S+)$")

# Groups that may have no timed path, with the reason. Each entry is an
# instance pattern, a group, a mode pattern and the reason; anything else
# with 'none' fails.
EXCUSED = [
    ("u_lane*", "lane_id", "*",
     "tied by design: the top drives each lane's lane_id with a constant "
     "(2'd0 to 2'd3 in rtl/ebro_fec.sv), so no path reaches it"),
    ("*", "rst_n", "shift",
     "the top holds rst_n at 1 by case analysis in shift "
     "(constraints/ebro_fec.sdc), and with test_mode high the partition "
     "reset mux (ebro_reset_control, ebro_test_mux) passes that pin "
     "straight to every partition's rst_n, which is then a constant"),
]


def excuse(inst, group, mode):
    """The entry of EXCUSED that covers a 'none', or None."""
    for entry in EXCUSED:
        inst_pattern, excused_group, mode_pattern, _ = entry
        if (fnmatch.fnmatchcase(inst, inst_pattern) and group == excused_group
                and fnmatch.fnmatchcase(mode, mode_pattern)):
            return entry
    return None


def number(text):
    """A slack in ps, or None for 'none'; raises ValueError otherwise."""
    if text == "none":
        return None
    value = float(text)
    if value != value:
        raise ValueError(text)
    return value


def judge_sessions(folder, sessions, fail):
    for session in sessions:
        path = os.path.join(folder, session, "session.out")
        if not os.path.isfile(path):
            fail(f"{session}: missing {path}")
            continue
        found = []
        with open(path, errors="replace") as file:
            for line in file:
                line = line.rstrip("\n")
                if not line.startswith("flat: setup_wns_ps"):
                    continue
                match = SUMMARY.match(line)
                try:
                    if not match:
                        raise ValueError(line)
                    setup, _, hold, _ = (float(field) for field in match.groups())
                except ValueError:
                    fail(f"{session}: summary line not understood: {line}")
                    continue
                found.append((setup, hold))
        if len(found) != 1:
            fail(f"{session}: {len(found)} summary lines in {path}, one expected")
            continue
        setup, hold = found[0]
        print(f"flat verdict: {session} setup_wns_ps {setup:.1f} hold_wns_ps {hold:.1f}")
        if setup < 0:
            fail(f"{session}: setup_wns_ps {setup:.1f}")
        if hold < 0:
            fail(f"{session}: hold_wns_ps {hold:.1f}")


def judge_boundary(folder, sessions, fail):
    path = os.path.join(folder, "boundary.csv")
    if not os.path.isfile(path):
        fail(f"missing {path}")
        return
    keys = {}
    excused = {}
    unlisted = {}
    rows = 0
    worst = {"setup": None, "hold": None}
    with open(path, newline="") as file:
        lines = list(csv.reader(file))
    if not lines or lines[0] != HEADER:
        fail(f"{path}: header not understood: {','.join(lines[0]) if lines else '(empty)'}")
        return
    for number_of_line, row in enumerate(lines[1:], start=2):
        where = f"boundary.csv line {number_of_line}"
        if len(row) != len(HEADER):
            fail(f"{where}: {len(row)} fields, {len(HEADER)} expected: {','.join(row)}")
            continue
        inst, group, direction, corner, mode, setup_text, hold_text = row[:7]
        session = f"{corner}_{mode}"
        if (inst not in INSTANCES or not group or direction not in DIRECTIONS
                or corner not in CORNERS or mode not in MODES):
            fail(f"{where}: row not understood: {','.join(row)}")
            continue
        if session not in sessions:
            unlisted[session] = unlisted.get(session, 0) + 1
            continue
        try:
            slacks = {"setup": number(setup_text), "hold": number(hold_text)}
        except ValueError:
            fail(f"{where}: slack not understood: {','.join(row)}")
            continue
        key = (inst, group, direction)
        if session in keys.setdefault(key, {}):
            fail(f"{where}: {inst} {group} {direction} {session} appears twice")
            continue
        keys[key][session] = slacks
        rows += 1
        label = f"{inst} {group} {direction} {corner} {mode}"
        for kind, value in slacks.items():
            if value is None:
                entry = excuse(inst, group, mode)
                if entry is None:
                    fail(f"{label}: {kind} none, no timed path")
                else:
                    excused[entry] = excused.get(entry, 0) + 1
            else:
                if value < 0:
                    fail(f"{label}: {kind}_ps {value:.1f}")
                if worst[kind] is None or value < worst[kind][0]:
                    worst[kind] = (value, label)

    for session, count in unlisted.items():
        fail(f"boundary.csv: {count} rows of {session}, a session not judged")
    for inst in INSTANCES:
        if not any(key[0] == inst for key in keys):
            fail(f"boundary.csv: no row of {inst}")
    for key, by_session in sorted(keys.items()):
        for session in sessions:
            if session not in by_session:
                fail(f"boundary.csv: no row of {' '.join(key)} in {session}")
    lane_groups = {inst: sorted(key[1:] for key in keys if key[0] == inst) for inst in LANES}
    for inst in LANES[1:]:
        if lane_groups[inst] != lane_groups[LANES[0]]:
            fail(f"boundary.csv: {inst} has other groups than {LANES[0]}")

    print(f"flat verdict: boundary rows {rows}")
    for kind in ("setup", "hold"):
        if worst[kind] is not None:
            value, label = worst[kind]
            print(f"flat verdict: boundary worst {kind} {value:.1f} ps at {label}")
    for (inst_pattern, group, mode_pattern, reason), count in excused.items():
        print(f"flat verdict: {count} none excused, {inst_pattern} {group} mode {mode_pattern}: {reason}")


def main(argv):
    if len(argv) < 3:
        print("usage: flat_verdict.py FOLDER SESSION...", file=sys.stderr)
        return 2
    folder, sessions = argv[1], argv[2:]
    failures = []

    def fail(message):
        failures.append(message)
        print(f"flat verdict: FAIL {message}")

    for session in sessions:
        if "_" not in session or session.split("_", 1)[0] not in CORNERS \
                or session.split("_", 1)[1] not in MODES:
            fail(f"session name not understood: {session}")
    judge_sessions(folder, sessions, fail)
    judge_boundary(folder, sessions, fail)

    if failures:
        print(f"flat verdict: FAIL {len(failures)} failures")
        return 1
    print("flat verdict: PASS every session and boundary row meets setup and hold")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
