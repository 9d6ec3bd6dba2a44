#!/usr/bin/env python3
# ==========================================================================
# test_model.py : self-checks of the code, encoder and model
# ==========================================================================

import argparse
import random
import sys

import numpy as np

import os
import tempfile

import zipper
from encoder import ZipperEncoder

RESULTS = []


def check(name, condition, detail=""):
    RESULTS.append(bool(condition))
    state = "ok  " if condition else "FAIL"
    print("%s %s %s" % (state, name, detail))


def direct_power(exponent):
    value = 1
    for _ in range(exponent % 255):
        value <<= 1
        if value & 0x100:
            value ^= zipper.POLY
    return value


def direct_h(position):
    if position == 255:
        return 1 << 16
    return (1 << 16) | (direct_power(3 * position) << 8) | direct_power(position)


# --------------------------------------------------------------------------
# Code primitives
# --------------------------------------------------------------------------

def test_field():
    check("alpha^255 is 1", direct_power(255) == 1)
    distinct = len({zipper.EXP[power] for power in range(255)}) == 255
    check("alpha is primitive", distinct)
    table = all(zipper.H[position] == direct_h(position) for position in range(256))
    check("h(p) matches the direct power", table)


def test_decoder(rng):
    singles = all(zipper.decode(zipper.H[position]) == (position,) for position in range(256))
    check("every single error is found", singles)

    pairs = True
    for first in range(256):
        for second in range(first + 1, 256):
            if zipper.decode(zipper.H[first] ^ zipper.H[second]) != (first, second):
                pairs = False
    check("every double error is found", pairs)

    triples = True
    for _ in range(20000):
        chosen = rng.sample(range(256), 3)
        syndrome = zipper.syndrome_of_positions(chosen)
        if zipper.decode(syndrome) is not zipper.FAILURE:
            triples = False
    check("random triple errors are uncorrectable", triples)
    check("zero syndrome is no error", zipper.decode(0) == ())


def test_interleaver():
    owners = {}
    for chunk in range(8, 16):
        for row in range(zipper.ROWS):
            for column in range(zipper.HALF):
                key = zipper.virtual_source(chunk, row, column)
                owners.setdefault(key, []).append((chunk, row))
    check("each stored bit is virtual in one row",
          all(len(rows) == 1 for rows in owners.values()))

    back = True
    for (chunk, row, column), rows in owners.items():
        if zipper.partner_of_real(chunk, row, column) != (rows[0][0], rows[0][1], column):
            back = False
    check("partner row inverts the virtual source", back)

    shared = {}
    for (chunk, row, _), rows in owners.items():
        pair = ((chunk, row), rows[0])
        shared[pair] = shared.get(pair, 0) + 1
    check("two rows share at most one bit", max(shared.values()) == 1)


def test_encoder():
    encoder = ZipperEncoder(np.random.default_rng(7))
    worst = 0
    for _ in range(12):
        rows = encoder.next_chunk()
        direct = np.zeros(rows.shape[0], dtype=np.int64)
        for position in range(256):
            direct ^= rows[:, position].astype(np.int64) * direct_h(position)
        worst = max(worst, int(np.count_nonzero(direct)))
    check("every encoded row has zero syndrome", worst == 0, "(%d rows nonzero)" % worst)


# --------------------------------------------------------------------------
# Cycle model
# --------------------------------------------------------------------------

def test_noiseless():
    from stream import Line, Stream, decoded_errors, run
    for decoders in (4, 3):
        line = Line(seed=5)
        stream = Stream(seed=5)
        stream.reset(48)
        stream.chunks(line, 30, gap_probability=0.1)
        stream.idle(48)
        model, outputs, registers = run(stream, decoders=decoders)
        errors, compared = decoded_errors(stream, outputs, model.slots, first_chunk=0)
        check("noiseless output equals the data, D=%d" % decoders,
              errors == 0 and compared > 0, "(%d of %d bits)" % (errors, compared))
        quiet = all(value == 0 for value in registers[3:12])
        check("noiseless run moves only BEATS, D=%d" % decoders,
              quiet and registers[12] == 30 * 16, "(%s)" % registers[3:13])

        window = 2 * decoders
        passes = {count for (chunk, _), count in model.decode_counts.items()
                  if 7 <= chunk <= 30 - window - 1}
        rows = sum(1 for (chunk, _) in model.decode_counts if 7 <= chunk <= 30 - window - 1)
        check("every row is decoded W times, D=%d" % decoders,
              passes == {window} and rows == 32 * (30 - window - 7), "(%s)" % sorted(passes))


def test_directed():
    import cases
    from stream import run
    expected = {
        "r1_below_array": lambda m, r: m.statistics["outside_array"] >= 4 and r[4] == 6,
        "r2_late": lambda m, r: (m.statistics["outgoing_merges"] >= 1 and r[8] == 2
                                 and m.statistics["chase_no_candidate"] == 2),
        "r3_shared_bit": lambda m, r: r[10] == 4,
        "r4_queue_stress": lambda m, r: m.statistics["share_peak"] == 4 and r[6] > 0,
        "chase_parity": lambda m, r: r[7] == 1 and r[8] == 1,
        "same_row_records": lambda m, r: r[4] == 12 and r[10] == 0,
        "race_lane2": lambda m, r: r[10] == 2,
        "race_traffic": lambda m, r: r[10] > 0,
        "queue_stress_lane3": lambda m, r: m.statistics["share_peak"] == 4 and r[6] > 0,
        "race_lane1": lambda m, r: r[10] == 2,
        "chase_hit_lane3": lambda m, r: r[7] == 2 and r[9] == 1 and m.statistics["drop_flag"] == 1,
        "queue_stress_lane0": lambda m, r: m.statistics["share_peak"] == 4 and r[6] > 0,
        "chase_ties": lambda m, r: r[7] == 8 and r[8] == 7 and r[9] == 0,
    }
    for name, condition in expected.items():
        stream, ctrl, decoders = cases.CASES[name]()
        model, _, registers = run(stream, decoders=decoders, ctrl=ctrl)
        check("%s reaches its condition" % name, condition(model, registers))


def stored_bit(model, chunk, row, column):
    lane = model.lanes[zipper.lane_of(row)]
    local = zipper.local_row(row)
    word = (chunk % model.slots) * 8 + local
    value = lane.hard_ram[0][word] | (lane.hard_ram[1][word] << 64)
    for entry in lane.queue:
        if entry is not None and entry.chunk == chunk and entry.local == local:
            value ^= 1 << entry.column
    return (value >> column) & 1


def test_consistency(corrupt_ram):
    import cases
    from stream import run
    for name in ("high_error", "r3_shared_bit"):
        stream, ctrl, decoders = cases.CASES[name]()
        model, _, _ = run(stream, decoders=decoders, ctrl=ctrl, extra=100)
        frame = model.lanes[0].frame
        if corrupt_ram:
            word = ((frame - 3) % model.slots) * 8 + 5
            model.lanes[2].hard_ram[1][word] ^= 1 << 9
        wrong = 0
        for position in range(model.window + 1):
            chunk = frame - model.window + position
            if chunk < 7:
                continue
            for row in range(zipper.ROWS):
                syndrome = 0
                for column in range(zipper.HALF):
                    if stored_bit(model, chunk, row, column):
                        syndrome ^= zipper.H[zipper.HALF + column]
                    source = zipper.virtual_source(chunk, row, column)
                    if stored_bit(model, *source):
                        syndrome ^= zipper.H[column]
                lane = model.lanes[zipper.lane_of(row)]
                if syndrome != int(lane.syndrome[position, zipper.local_row(row)]):
                    wrong += 1
        check("%s array agrees with the stored bits" % name, wrong == 0, "(%d rows differ)" % wrong)


def test_case_files():
    import cases
    from stream import read_case
    with tempfile.TemporaryDirectory() as directory:
        for name in cases.CASES:
            cases.build(name, directory, quiet=True)
            fresh = read_case(directory, name)
            committed = read_case(cases.CASE_DIRECTORY, name)
            check("%s case files are current" % name, fresh == committed)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt-h", action="store_true",
                        help="damage h(200) to show that the checks fail")
    parser.add_argument("--corrupt-ram", action="store_true",
                        help="flip one stored bit before the array is compared with the buffer")
    parser.add_argument("--no-race-filter", action="store_true",
                        help="switch the model's race filter off to show that the checks fail")
    parser.add_argument("--race-history", type=int, metavar="CYCLES",
                        help="shorten or lengthen the model's race history to show where the checks fail")
    parser.add_argument("--quick", action="store_true",
                        help="leave out the regeneration of the case files")
    arguments = parser.parse_args()

    if arguments.corrupt_h:
        table = list(zipper.H)
        table[200] ^= 0x01
        zipper.set_h_table(table)
    if arguments.no_race_filter:
        import ebro
        ebro.RACE_FILTER = False
    if arguments.race_history is not None:
        import ebro
        ebro.HISTORY_CYCLES = arguments.race_history

    rng = random.Random(3)
    test_field()
    test_decoder(rng)
    test_interleaver()
    test_encoder()
    test_noiseless()
    test_directed()
    test_consistency(arguments.corrupt_ram)
    if not arguments.quick:
        test_case_files()

    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
