#!/usr/bin/env python3
# ==========================================================================
# spef_totals.py : total wire capacitance and resistance of SPEF files
# ==========================================================================
# Usage: spef_totals.py FILE...
#
# Prints, for each file, the number of nets, the sum of the *D_NET total
# capacitances in pF and the sum of the *RES segments in ohm. A file whose
# units are not pF and ohm, or that holds no net, stops the script with an
# error.

import sys


def totals(path):
    nets = 0
    cap = 0.0
    res = 0.0
    segments = 0
    units = {}
    section = None
    with open(path) as file:
        for line in file:
            fields = line.split()
            if not fields:
                continue
            head = fields[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head] = " ".join(fields[1:])
            elif head == "*D_NET":
                nets += 1
                cap += float(fields[2])
                section = None
            elif head in ("*CONN", "*CAP", "*RES", "*END"):
                section = head
            elif section == "*RES" and len(fields) == 4:
                res += float(fields[3])
                segments += 1
    if units.get("*C_UNIT") != "1 PF" or units.get("*R_UNIT") != "1 OHM":
        raise ValueError(f"{path}: units {units} are not 1 PF and 1 OHM")
    if not nets:
        raise ValueError(f"{path}: no net")
    return nets, cap, res, segments


def main(paths):
    if not paths:
        print("usage: spef_totals.py FILE...", file=sys.stderr)
        return 2
    for path in paths:
        try:
            nets, cap, res, segments = totals(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"spef_totals: {error}", file=sys.stderr)
            return 1
        print(f"{path}: nets {nets} capacitance_pf {cap:.3f} resistance_ohm {res:.0f} segments {segments}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
