#!/usr/bin/env python3
# ============================================================================
# chase_reset.py : case of core resets around Chase starts
# ============================================================================

# Each segment of the stream carries the chase_parity row at its chunk 9,
# which only the Chase corrects, and ends in a core reset of 16 cycles whose
# first low cycle lies at one offset from that row's engine start. The last
# segment runs on to its outputs, so the Chase is checked after the reset.
#
# The model resets at the pin and never makes an offer that the reset cuts,
# so each start cycle comes from a run of the same stream without the reset.
#
#    python3 tests/cases/chase_reset.py
#    python3 tests/cases/chase_reset.py --decoders 4 --directory DIR

import argparse
import io
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

from cases import ErrorGraph  # noqa: E402
from stream import (DRAIN_CYCLES, RELEASE_IDLE, RESET_CYCLES, Line, Stream,  # noqa: E402
                    run, write_case)

CORE_RESET_MIN = 16
CHASE_CHUNK = 9
CHASE_ROW = 13
# First cycle with rst_n low, from the start cycle, one a segment. The pin
# falls in the cycle before. A synchronizer of two stages and the partition
# stage put the reset at the Chase three edges later, so offsets -2 and -1
# clear a start; with a reset that asserts at the pin, 0 and 1 do.
OFFSETS = (-7, -6, -5, -4, -3, -2, -1, 0, 1, 2)
LAST_CHUNKS = 30


def chase_parity_row(graph, chunk, row):
    """Errors and magnitudes of the chase_parity case."""
    for column in (84, 91, 120):
        graph.injection.set_magnitude(chunk, row, column, 0)
    graph.stored(chunk, row, 95, magnitude=0)
    graph.stored(chunk, row, 110, magnitude=1)
    graph.stored(chunk, row, 127, magnitude=1)


def make_stream(starts, falls, tail):
    """Segments from line chunks `starts`, each ended by a reset at `falls`.

    The tail is "last" for the last segment and the drain, ("offer",) for
    the next segment's first chunks, or ("cut", fall) for its beats up to
    three cycles before fall. The last two end idle.
    """
    graph = ErrorGraph()
    for start in starts:
        chase_parity_row(graph, start + CHASE_CHUNK, CHASE_ROW)
    line = Line(seed=20, injection=graph.injection)
    stream = Stream(seed=20)
    stream.reset(RESET_CYCLES)
    origin = len(stream)

    def beats(last_cycle, chunks):
        for _ in range(chunks):
            chunk = line.next_chunk()
            for index in range(16):
                if len(stream) > last_cycle:
                    return
                stream.beat(line, chunk, index)

    for index, fall in enumerate(falls):
        beats(fall - 3, 64)
        stream.idle(fall - len(stream))
        stream.reset(CORE_RESET_MIN)
        # line keeps its chunk boundaries
        stream.idle((origin - len(stream)) % 16)
        while len(line.sent) < (len(stream) - origin) // 16:
            line.next_chunk()
        assert len(line.sent) == starts[index + 1]
    if tail == "last":
        beats(1 << 30, LAST_CHUNKS)
        stream.idle(DRAIN_CYCLES)
    elif tail[0] == "offer":
        beats(1 << 30, CHASE_CHUNK + 5)
        stream.idle(64)
    else:
        beats(tail[1] - 3, 64)
        stream.idle(64)
    return stream


def offers(stream, decoders, first_cycle):
    trace = io.StringIO()
    run(stream, decoders=decoders, ctrl=3, trace=trace)
    found = []
    starts = []
    for text in trace.getvalue().splitlines():
        match = re.match(r"\s*(\d+) L(\d) stall offer c(\d+) r(\d+)", text)
        if match and int(match.group(1)) >= first_cycle:
            found.append(int(match.group(1)))
        match = re.match(r"\s*(\d+) chase start", text)
        if match and int(match.group(1)) >= first_cycle:
            starts.append(int(match.group(1)))
    return found, starts


def build(decoders, offsets=OFFSETS):
    starts = [0]
    falls = []
    for segment, offset in enumerate(offsets):
        first_cycle = falls[-1] + CORE_RESET_MIN if falls else 0
        found, chase_starts = offers(make_stream(starts, falls, ("offer",)), decoders, first_cycle)
        assert found, "segment %d: no offer" % segment
        offer = found[0]
        start = offer + 3
        assert start in chase_starts, "segment %d: the offer at %d starts no engine" % (segment, offer)
        fall = start + offset
        # offer made from the beats before the reset
        found_cut, _ = offers(make_stream(starts, falls, ("cut", fall)), decoders, first_cycle)
        assert offer in found_cut, "segment %d: the offer at %d needs beats after %d" % (
            segment, offer, fall - 3)
        falls.append(fall)
        # next segment at the first chunk boundary after the release
        release = fall + CORE_RESET_MIN + RELEASE_IDLE
        starts.append(-(-(release - RESET_CYCLES - RELEASE_IDLE) // 16))
    return make_stream(starts, falls, "last"), falls, starts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--decoders", type=int, default=3)
    parser.add_argument("--directory", default=HERE)
    parser.add_argument("--name", default="chase_reset")
    parser.add_argument("--offsets", type=int, nargs="+", default=OFFSETS)
    arguments = parser.parse_args()

    stream, falls, starts = build(arguments.decoders, tuple(arguments.offsets))
    trace = io.StringIO()
    model, outputs, registers = run(stream, decoders=arguments.decoders, ctrl=3, trace=trace,
                                    extra=200)
    assert model.registers() == registers, "activity after the end of the stream"
    write_case(arguments.directory, arguments.name, stream, outputs, registers, 3)
    for index, fall in enumerate(falls):
        print("segment %d from line chunk %d: rst_n low from cycle %d, start S %+d" % (
            index, starts[index], fall, arguments.offsets[index]))
    events = [text for text in trace.getvalue().splitlines()
              if "offer" in text or "chase" in text]
    print("model Chase events:\n  " + "\n  ".join(events))
    valid = sum(valid for valid, _ in outputs)
    print("%s: %d cycles, %d outputs, registers %s" % (
        arguments.name, len(stream), valid, " ".join("%x" % value for value in registers)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
