#!/usr/bin/env python3
"""Print the settings sections of a level file that one layout stage reads.

A level file (flow/ebro_lane.tcl and its kin) groups its settings into
sections, each headed by the stages that read it:

    settings {cts grt repair} {
      set hold_margin 10
    }

The header stands alone on its line and the closing brace at the start of
its own line. Outside the sections only comments and blank lines may
stand. The build counts the printed text into a stage's stamp, so a
setting that one stage reads rebuilds that stage and the stages after it,
not the whole level. Comments outside the sections count for no stage.

Usage: level_sections.py LEVEL_FILE STAGE --stages "NAME NAME ..."

Exit 0 with the stage's sections (possibly none) on standard output;
exit 1 with a message on any line that does not fit the format or any
stage name that is not in the list.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^settings \{([a-z_ ]+)\} \{$")


class FormatError(Exception):
    pass


def sections(lines, known):
    """Yield (stages, text) for each section, checking the format."""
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
            yield current[0], text
            current = None
    if current is not None:
        raise FormatError(f"line {start}: section is not closed")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level_file")
    parser.add_argument("stage")
    parser.add_argument("--stages", required=True, help="the known stage names")
    args = parser.parse_args()
    known = args.stages.split()
    if args.stage not in known:
        print(f"level_sections: {args.stage} is not a known stage", file=sys.stderr)
        return 1
    try:
        with open(args.level_file) as handle:
            found = list(sections(handle.readlines(), known))
    except (OSError, FormatError) as error:
        print(f"level_sections: {args.level_file}: {error}", file=sys.stderr)
        return 1
    if not found:
        print(f"level_sections: {args.level_file}: no settings section", file=sys.stderr)
        return 1
    for names, text in found:
        if args.stage in names:
            sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
