#!/usr/bin/env python3
"""Print the settings sections that one layout stage reads.

The shared settings (flow/levels.tcl) and each level file (flow/ebro_lane.tcl
and its kin) group their settings into sections, each headed by the stages
that read it:

    settings {cts grt repair} {
      set hold_margin 10
    }

The header stands alone on its line and the closing brace at the start of
its own line. Outside the sections only comments and blank lines may
stand. A name is set in one section of the files given, never in two, so
that a level cannot override a shared value unseen. The build counts the
printed text into a stage's stamp, so a setting that one stage reads
rebuilds that stage and the stages after it, not the whole level. Comments
outside the sections count for no stage.

Usage: level_sections.py STAGE FILE [FILE ...] --stages "NAME NAME ..."

Exit 0 with the stage's sections (possibly none) on standard output, file
by file; exit 1 with a message on any line that does not fit the format, a
stage name that is not in the list, or a name set in two sections.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^settings \{([a-z_ ]+)\} \{$")
SETTING = re.compile(r"^\s*set\s+([A-Za-z_][A-Za-z0-9_]*)\s")


class FormatError(Exception):
    pass


def sections(lines, known):
    """Yield (first line, stages, text) for each section, checking the format."""
    current = None
    start = 0
    for number, line in enumerate(lines, 1):
        body = line.rstrip("\n")
        if current is None:
            match = HEADER.match(body)
            if match:
                names = match.group(1).split()
                unknown = [n for n in names if n not in known]
                if not names or unknown:
                    raise FormatError(f"line {number}: unknown stage {' '.join(unknown) or '(none)'}")
                current = (names, [line])
                start = number
            elif body.strip() and not body.lstrip().startswith("#"):
                raise FormatError(f"line {number}: text outside a settings section: {body.strip()}")
            continue
        if body.startswith("settings "):
            raise FormatError(f"line {number}: section inside the section of line {start}")
        current[1].append(line)
        if body == "}":
            text = "".join(current[1])
            depth = text.count("{") - text.count("}")
            if depth != 0:
                raise FormatError(f"line {start}: braces of the section do not balance")
            yield start, current[0], text
            current = None
    if current is not None:
        raise FormatError(f"line {start}: section is not closed")


def read(path, known, owners):
    """Sections of one file; owners maps each name set so far to its place."""
    with open(path) as handle:
        found = list(sections(handle.readlines(), known))
    if not found:
        raise FormatError("no settings section")
    for start, _, text in found:
        for name in sorted({m.group(1) for m in map(SETTING.match, text.splitlines()) if m}):
            if name in owners:
                raise FormatError(f"line {start}: {name} is already set at {owners[name]}")
            owners[name] = f"{path} line {start}"
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("stage")
    parser.add_argument("files", nargs="+")
    parser.add_argument("--stages", required=True, help="the known stage names")
    args = parser.parse_args()
    known = args.stages.split()
    if args.stage not in known:
        print(f"level_sections: {args.stage} is not a known stage", file=sys.stderr)
        return 1
    owners = {}
    chosen = []
    for path in args.files:
        try:
            found = read(path, known, owners)
        except (OSError, FormatError) as error:
            print(f"level_sections: {path}: {error}", file=sys.stderr)
            return 1
        chosen += [text for _, names, text in found if args.stage in names]
    sys.stdout.write("".join(chosen))
    return 0


if __name__ == "__main__":
    sys.exit(main())
