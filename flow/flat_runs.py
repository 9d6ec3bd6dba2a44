#!/usr/bin/env python3
# ==========================================================================
# flat_runs.py : the sign-off runs whose files the flat timing reads
# ==========================================================================
# Usage: flat_runs.py --pnr-root DIR --corners "SS FF" LEVEL=RUN_DIR[=NAME] ...
#
# The flat timing reads, for every level, the netlist and the parasitics
# that the level's whole sign-off run wrote and timed. This check refuses
# a level whose run folder is missing, whose report cannot be read, names
# another design, left checks out (an --only run), or was made on another
# layout than the one in the layout folder, and a level whose netlist or a
# corner's parasitics are missing or empty. Each problem is printed; the
# exit status is 1 when there is any.

import argparse
import json
import os
import sys

from sums import file_sum


def nonempty(path):
    return os.path.isfile(path) and os.path.getsize(path) > 0


def check_level(level, run, pnr_root, corners, problems, expected=None):
    report_path = os.path.join(run, "report.json")
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        name = report["name"]
        not_run = report["not_run"]
        inputs = report["inputs"]
        verdict = report["verdict"]
        release = report["release"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        problems.append(f"{level}: sign-off report {report_path} cannot be read: {error}")
        return

    expected = expected or level
    if name != expected:
        problems.append(f"{level}: {report_path} is the run of {name}")
    if not isinstance(not_run, list) or not_run:
        problems.append(f"{level}: {report_path} is not a whole run, it left out {not_run}")

    if expected == level:
        key = f"build/pnr/{level}/final.def"
        layout = os.path.join(pnr_root, level, "final.def")
    else:
        key = f"build/eco/pnr/{level}/final.def"
        layout = os.path.join(os.path.dirname(os.path.normpath(pnr_root)), "eco", "pnr", level, "final.def")
    if key not in inputs:
        problems.append(f"{level}: {report_path} names no {key}")
    elif not nonempty(layout):
        problems.append(f"{level}: layout {layout} is missing or empty")
    elif inputs[key] != file_sum(layout):
        problems.append(f"{level}: {report_path} was signed off on another layout than {layout}")

    files = [os.path.join(run, "layout", "final.v")]
    files += [os.path.join(run, "parasitics", f"{corner}.spef") for corner in corners]
    for path in files:
        if not nonempty(path):
            problems.append(f"{level}: {path} is missing or empty")

    print(f"flat runs: {level} {run} verdict {verdict} release {str(release).lower()} "
          f"parasitics {' '.join(corners)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pnr-root", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("runs", nargs="+", metavar="LEVEL=RUN_DIR[=NAME]")
    args = parser.parse_args()

    corners = args.corners.split()
    problems = []
    if not corners:
        problems.append("no corner given")
    for pair in args.runs:
        level, sep, run = pair.partition("=")
        run, _, name = run.partition("=")
        if not sep or not level or not run:
            problems.append(f"argument {pair!r} is not LEVEL=RUN_DIR")
            continue
        check_level(level, run, args.pnr_root, corners, problems, name or None)

    for problem in problems:
        print(f"flat runs: FAIL {problem}")
    print(f"flat runs: {'FAIL' if problems else 'PASS'}, {len(args.runs)} levels, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
