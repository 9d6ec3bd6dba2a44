#!/usr/bin/env python3
# ==========================================================================
# handoff.py : hand-off folder, manifest and sign-off comparison
# ==========================================================================

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys

from sums import file_sum

CORNERS = ("SS", "TT", "FF")
PARTITIONS = ("ebro_lane", "ebro_chase")
TOP = "ebro_fec"
MODES = ("func", "shift", "abstract")
FIELDS = ("file", "bytes", "sha256", "source", "commit", "run", "signoff")


# --------------------------------------------------------------------------
# Files of a level
# --------------------------------------------------------------------------
def layout_of(level, args):
    """A level's layout folder: --layout LEVEL=DIR, else PNR_ROOT/LEVEL."""
    return args.layouts.get(level, os.path.join(args.pnr_root, level))


def signoff_of(level, args):
    return os.path.join(args.signoff_root, level)


def level_files(level, args):
    """Pairs of (name in the hand-off folder, source path or None)."""
    layout = layout_of(level, args)
    files = [
        (f"{level}.gds", os.path.join(layout, "final.gds")),
        (f"{level}.def", os.path.join(layout, "final.def")),
        (f"{level}.v", os.path.join(layout, "final.v")),
    ]

    # Views written into the hand-off folder itself have no source.
    if level in PARTITIONS:
        abstract = os.path.join(layout, "abstract")
        files.append((f"{level}.lef", os.path.join(abstract, f"{level}.lef")))
        for corner in CORNERS:
            name = f"{level}_{corner}.lib"
            files.append((name, os.path.join(abstract, name)))
    else:
        files.append((f"{level}.lef", None))
        for corner in CORNERS:
            files.append((f"{level}_{corner}.lib", None))

    # The parasitics are those that the level's sign-off run extracted and
    # timed, one file a corner.
    for corner in CORNERS:
        files.append((f"{level}_{corner}.spef", parasitics_of(level, corner, args)))

    files.append((f"{level}.sdc", os.path.join("constraints", f"{level}.sdc")))
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        files.append((name, os.path.join("constraints", name)))
    return files


WRITTEN = "written by the view session"


def parasitics_of(level, corner, args):
    return os.path.join(signoff_of(level, args), "parasitics", f"{corner}.spef")


def is_parasitics(source, args):
    if not source.endswith(".spef"):
        return False
    for level in PARTITIONS + (TOP,):
        folder = os.path.abspath(signoff_of(level, args))
        if os.path.abspath(source).startswith(folder + os.sep):
            return True
    return False


def signoff_key(source):
    """The path under which a sign-off report names a source file: from
    the project's root, as the configurations name it."""
    if source == WRITTEN:
        return source
    if source.startswith("constraints" + os.sep):
        return source
    return os.path.relpath(os.path.abspath(source)).replace(os.sep, "/")


# --------------------------------------------------------------------------
# Sums and reports
# --------------------------------------------------------------------------
def copy_with_sum(source, target):
    digest = hashlib.sha256()
    with open(source, "rb") as reader, open(target, "wb") as writer:
        while True:
            block = reader.read(1 << 22)
            if not block:
                break
            digest.update(block)
            writer.write(block)
    return digest.hexdigest()


def read_reports(args, problems):
    reports = {}
    for level in PARTITIONS + (TOP,):
        path = os.path.join(signoff_of(level, args), "report.json")
        try:
            with open(path) as handle:
                report = json.load(handle)
            reports[level] = (path, report["inputs"])
            if report["not_run"]:
                problems.append(f"sign-off report {path} is not a whole run, it left out "
                                f"{' '.join(report['not_run'])}")
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f"sign-off report {path} cannot be read: {error}")
    return reports


def commit_of_checkout():
    head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"],
                          capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+changes" if changes else "")


# --------------------------------------------------------------------------
# Comparison with the sign-off runs
# --------------------------------------------------------------------------
def compare(level, rows, reports, args, problems):
    collected = set()
    for row in rows:
        # A SPEF must still equal the file in the sign-off run's folder.
        if row["source"] != WRITTEN and is_parasitics(row["source"], args):
            source = row["source"]
            if not os.path.isfile(source):
                problems.append(f"{level}/{row['file']}: sign-off parasitics {source} are gone")
                row["signoff"] = f"{level} parasitics gone"
            elif file_sum(source) != row["sha256"]:
                problems.append(f"{level}/{row['file']} differs from the sign-off parasitics {source}")
                row["signoff"] = f"{level} parasitics differ"
            else:
                row["signoff"] = f"{level} parasitics same"
            continue
        key = signoff_key(row["source"])
        collected.add(key)
        readers = []
        for name, (path, inputs) in reports.items():
            if key not in inputs:
                continue
            if inputs[key] != row["sha256"]:
                problems.append(f"{level}/{row['file']} differs from the {key} "
                                f"that {path} read")
                readers.append(f"{name} differs")
            else:
                readers.append(f"{name} same")
        row["signoff"] = " ".join(readers) if readers else "not read"

    # Files of this level that its own run read must all be handed off,
    # and its layout (GDS and DEF) must be what that run read.
    if level in reports:
        path, inputs = reports[level]
        prefix = signoff_key(layout_of(level, args)) + "/"
        for row in rows:
            key = signoff_key(row["source"])
            if row["file"].endswith((".gds", ".def")) and key not in inputs:
                problems.append(f"{level}/{row['file']}: {path} did not read {key}")
        for key in sorted(inputs):
            if key.startswith(prefix) and key not in collected:
                problems.append(f"{path} read {key}, which the hand-off of {level} lacks")


def write_manifest(folder, rows):
    with open(os.path.join(folder, "manifest.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, extrasaction="ignore")
        writer.writeheader()
        writer.writerows(rows)


# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------
def collect(args):
    problems = []
    folder = os.path.join(args.out, args.level)
    os.makedirs(folder, exist_ok=True)
    commit = commit_of_checkout()
    rows = []

    for name, source in level_files(args.level, args):
        target = os.path.join(folder, name)
        origin = source if source else target
        if not os.path.isfile(origin) or os.path.getsize(origin) == 0:
            problems.append(f"{args.level}/{name}: {origin} is missing or empty")
            continue
        if source:
            digest = copy_with_sum(source, target)
        else:
            digest = file_sum(target)
        if source and not source.startswith("constraints" + os.sep):
            source = os.path.abspath(source)
        rows.append({"file": name, "bytes": os.path.getsize(target), "sha256": digest,
                     "source": source or WRITTEN, "commit": commit, "run": args.run})

    reports = read_reports(args, problems)
    compare(args.level, rows, reports, args, problems)
    write_manifest(folder, rows)
    return finish(args.level, rows, problems)


def check(args):
    problems = []
    folder = os.path.join(args.out, args.level)
    manifest = os.path.join(folder, "manifest.csv")
    try:
        with open(manifest, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        print(f"handoff: {args.level}: {manifest} cannot be read: {error}")
        return 1

    expected = {name for name, _ in level_files(args.level, args)}
    listed = {row["file"] for row in rows}
    for name in sorted(expected - listed):
        problems.append(f"{args.level}/{name} is not in {manifest}")

    for row in rows:
        path = os.path.join(folder, row["file"])
        if not os.path.isfile(path):
            problems.append(f"{args.level}/{row['file']} is missing")
            continue
        digest = file_sum(path)
        if digest != row["sha256"] or os.path.getsize(path) != int(row["bytes"]):
            problems.append(f"{args.level}/{row['file']} differs from {manifest}")
        row["sha256"] = digest

    reports = read_reports(args, problems)
    compare(args.level, rows, reports, args, problems)
    return finish(args.level, rows, problems)


def finish(level, rows, problems):
    for row in rows:
        print(f"handoff: {level}/{row['file']:28s} {int(row['bytes']):>11d}  {row['signoff']}")
    for problem in problems:
        print(f"handoff: FAIL {problem}")
    print(f"handoff: {level} {'FAIL' if problems else 'PASS'}, {len(rows)} files, "
          f"{len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("collect", "check"))
    parser.add_argument("--level", required=True, choices=PARTITIONS + (TOP,))
    parser.add_argument("--pnr-root", required=True)
    parser.add_argument("--signoff-root", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DIR",
                        help="a level's layout folder in place of PNR_ROOT/LEVEL")
    args = parser.parse_args()
    args.layouts = dict(pair.split("=", 1) for pair in args.layout)
    for level in args.layouts:
        if level not in PARTITIONS + (TOP,):
            parser.error(f"unknown level {level}")
    return collect(args) if args.command == "collect" else check(args)


if __name__ == "__main__":
    sys.exit(main())
