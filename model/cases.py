#!/usr/bin/env python3
# ==========================================================================
# cases.py : writes the case files of tests/cases
# ==========================================================================

import argparse
import os
import sys

from channel import sigma_for_error_rate
from stream import (DRAIN_CYCLES, REGISTER_NAMES, RESET_CYCLES, Line, Stream, decoded_errors,
                    run, write_case)

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_DIRECTORY = os.path.join(HERE, "..", "tests", "cases")
SETTLE_CYCLES = 200


# --------------------------------------------------------------------------
# Random traffic
# --------------------------------------------------------------------------

def workload(decoders=4):
    line = Line(seed=11, sigma=sigma_for_error_rate(0.006))
    stream = Stream(seed=11)
    stream.reset(RESET_CYCLES)
    stream.chunks(line, 44)
    stream.idle(DRAIN_CYCLES)
    return stream, 0x3, decoders


def workload_d3():
    return workload(decoders=3)


CASES = {
    "workload": workload,
    "workload_d3": workload_d3,
}


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def build(name, directory, trace_directory=None):
    stream, ctrl, decoders = CASES[name]()
    trace = None
    if trace_directory is not None:
        trace = open(os.path.join(trace_directory, name + ".trace"), "w")
    model, outputs, registers = run(stream, decoders=decoders, ctrl=ctrl, trace=trace,
                                    extra=SETTLE_CYCLES)
    if trace is not None:
        trace.close()
    assert model.registers() == registers, "%s: activity after the end of the stream" % name
    write_case(directory, name, stream, outputs, registers, ctrl)

    errors, compared = decoded_errors(stream, outputs, model.slots)
    valid = sum(valid for valid, _ in outputs)
    counters = " ".join("%s=%d" % item for item in zip(REGISTER_NAMES[3:13], registers[3:13]))
    print("%-16s %5d cycles %5d outputs  errors %d/%d  %s" % (
        name, len(stream), valid, errors, compared, counters))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    parser.add_argument("--trace", metavar="DIRECTORY",
                        help="also write NAME.trace of commits, records and flips")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    os.makedirs(arguments.directory, exist_ok=True)
    for name in names:
        build(name, arguments.directory, arguments.trace)
    return 0


if __name__ == "__main__":
    sys.exit(main())
