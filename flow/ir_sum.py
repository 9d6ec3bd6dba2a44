#!/usr/bin/env python3
# ==========================================================================
# ir_sum.py : partition drop plus the top's drop at it
# ==========================================================================
"""Adds each partition's own worst static drop to the top's worst drop at
that partition's supply pins, per rail, from sign-off voltage files.

usage: ir_sum.py TOP_IR INSTANCE=PARTITION_IR ... [--supply V] [--limit-pct P]
"""

import argparse
import csv
import sys


def drops(path, reference):
    with open(path, newline="") as handle:
        rows = csv.DictReader(handle)
        for field in ("Instance", "Voltage"):
            if field not in rows.fieldnames:
                sys.exit(f"ir_sum: {path} has no column '{field}'")
        for row in rows:
            yield row["Instance"], abs(float(row["Voltage"]) - reference) * 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_ir")
    parser.add_argument("partitions", nargs="+", metavar="INSTANCE=IR_FOLDER")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    args = parser.parse_args()

    failed = False
    print(f"{'instance':10} {'rail':4} {'top mV':>7} {'own mV':>7} {'sum mV':>7} {'sum %':>6}")
    for item in args.partitions:
        instance, folder = item.split("=", 1)
        for net, reference in (("VDD", args.supply), ("VSS", 0.0)):
            at_instance = [d for name, d in drops(f"{args.top_ir}/{net}.voltage.csv", reference)
                           if name == instance]
            if not at_instance:
                sys.exit(f"ir_sum: no {net} pin of {instance} in {args.top_ir}")
            own = max(d for _, d in drops(f"{folder}/{net}.voltage.csv", reference))
            total = max(at_instance) + own
            percent = 100.0 * total / 1000.0 / args.supply
            failed |= percent > args.limit_pct
            print(f"{instance:10} {net:4} {max(at_instance):7.2f} {own:7.2f} {total:7.2f} {percent:6.3f}")
    print(f"ir_sum: {'FAIL' if failed else 'PASS'} against {args.limit_pct}% a rail")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
