#!/usr/bin/env python3
# ==========================================================================
# test_model.py : self-checks of the code, encoder and model
# ==========================================================================

import argparse
import random
import sys

import numpy as np

import io
import os
import re
import tempfile

import ebro
import zipper
from encoder import ZipperEncoder

RESULTS = []
FIELD_PEAKS = []
QUEUE_EVENT = re.compile(r"^\s*(\d+) L(\d) (queue|rmw[01]|merge) e(\d+) c(-?\d+) r(\d+) col(\d+) ",
                         re.MULTILINE)
ROW_COMMIT = re.compile(r"^\s*(\d+) L0 commit (chase|d\d) \([\d, ]*\) c7 r1$", re.MULTILINE)
CASE_SUFFIXES = (".in.hex", ".out.hex", ".regs.hex", ".cfg.hex")


def check(name, condition, detail=""):
    RESULTS.append(bool(condition))
    state = "ok  " if condition else "FAIL"
    print("%s %s %s" % (state, name, detail))


def checked_run(stream, guarded=True, **options):
    from stream import run
    model, outputs, registers = run(stream, **options)
    if guarded:
        FIELD_PEAKS.append(model.statistics["credit_field_peak"])
    return model, outputs, registers


def with_credits(credits, spread, action, holdover=True):
    saved = ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD, ebro.CREDIT_HOLDOVER
    ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD = credits, credits, spread
    ebro.CREDIT_HOLDOVER = holdover
    try:
        return action()
    finally:
        ebro.CREDITS, ebro.QUEUE_SHARE, ebro.CREDIT_SPREAD, ebro.CREDIT_HOLDOVER = saved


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
    from stream import Line, Stream, decoded_errors
    for decoders in (4, 3):
        line = Line(seed=5)
        stream = Stream(seed=5)
        stream.reset(48)
        stream.chunks(line, 30, gap_probability=0.1)
        stream.idle(48)
        model, outputs, registers = checked_run(stream, decoders=decoders)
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
    share = ebro.QUEUE_SHARE
    expected = {
        "r1_below_array": lambda m, r: m.statistics["outside_array"] >= 4 and r[4] == 6,
        "r2_late": lambda m, r: (m.statistics["outgoing_merges"] >= 1 and r[8] == 2
                                 and m.statistics["chase_no_candidate"] == 2),
        "r3_shared_bit": lambda m, r: r[10] == 4,
        "r4_queue_stress": lambda m, r: m.statistics["share_peak"] == share and r[6] > 0,
        "chase_parity": lambda m, r: r[7] == 1 and r[8] == 1,
        "same_row_records": lambda m, r: r[4] == 12 and r[10] == 0,
        "race_lane2": lambda m, r: r[10] == 2,
        "race_traffic": lambda m, r: r[10] > 0,
        "queue_stress_lane3": lambda m, r: m.statistics["share_peak"] == share and r[6] > 0,
        "race_lane1": lambda m, r: r[10] == 2,
        "chase_hit_lane3": lambda m, r: r[7] == 2 and r[9] == 1 and m.statistics["drop_flag"] == 1,
        "queue_stress_lane0": lambda m, r: m.statistics["share_peak"] == share and r[6] > 0,
        "chase_ties": lambda m, r: r[7] == 8 and r[8] == 7 and r[9] == 0,
        "credit_burst": lambda m, r: r[4] == 6 and r[6] == m.statistics["held_credits"],
        "credit_spread": lambda m, r: r[4] == 27 and m.statistics["share_peak"] == min(share, 8),
    }
    for name, condition in expected.items():
        stream, ctrl, decoders = cases.CASES[name]()
        model, _, registers = checked_run(stream, decoders=decoders, ctrl=ctrl)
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
    for name in ("high_error", "r3_shared_bit"):
        stream, ctrl, decoders = cases.CASES[name]()
        model, _, _ = checked_run(stream, decoders=decoders, ctrl=ctrl, extra=100)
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


def row_errors(stream, outputs, slots, chunk, row):
    """Wrong bits in the output of one row, or None if it is not output."""
    for cycle, (valid, data) in enumerate(outputs):
        source = stream.sent_by_cycle.get(cycle - 6)
        if not valid or source is None:
            continue
        line, beat_chunk, index = source
        if beat_chunk - slots == chunk and 2 * index <= row < 2 * index + 2:
            half = (data >> (zipper.HALF * (row - 2 * index))) & ((1 << zipper.HALF) - 1)
            sent = line.sent[chunk][row]
            expected = sum(int(bit) << column for column, bit in enumerate(sent))
            return bin(half ^ expected).count("1")
    return None


def test_credits():
    import cases

    def case_run(name, guarded=True):
        stream, ctrl, decoders = cases.CASES[name]()
        return (stream,) + checked_run(stream, guarded, decoders=decoders, ctrl=ctrl)

    _, model, _, registers = with_credits(4, True, lambda: case_run("credit_burst"))
    check("credit_burst holds a decode for credits at 4 credits",
          registers[6] > 0 and model.statistics["held_credits"] == registers[6],
          "(HELD %d)" % registers[6])
    _, model, _, registers = with_credits(8, True, lambda: case_run("credit_burst"))
    check("credit_burst commits every decode at 8 credits",
          registers[6] == 0 and model.statistics["share_peak"] > 4,
          "(HELD %d, share peak %d)" % (registers[6], model.statistics["share_peak"]))

    stream, model, outputs, _ = with_credits(8, ebro.CREDIT_SPREAD,
                                             lambda: case_run("credit_spread"))
    spread = model.statistics["credit_spread"]
    first = spread[0][0] if spread else 0
    check("credit_spread returns 7 and then 1 credit at 8 credits",
          spread == [(first, 2, 0, 8, 7, 1), (first + 1, 2, 0, 0, 1, 0)], "(%s)" % spread)
    check("credit_spread restores row 18 of chunk 6",
          row_errors(stream, outputs, model.slots, 6, 18) == 0)

    _, model, _, registers = with_credits(8, ebro.CREDIT_SPREAD, lambda: case_run("credit_return"))
    returns = [(lane, source, freed, sent)
               for _, lane, source, freed, sent, _ in model.statistics["credit_spread"]]
    check("credit_return returns 7 and then 1 credit of lane 2 from lane 0, twice, at 8 credits",
          returns == [(0, 2, 8, 7), (0, 2, 0, 1)] * 2 and registers[6] == 0,
          "(%s, HELD %d)" % (returns, registers[6]))

    # The second burst needs every credit back, so a lost held-over credit holds a decode.
    _, model, _, registers = with_credits(8, ebro.CREDIT_SPREAD, lambda: case_run("credit_return"),
                                          holdover=False)
    check("credit_return holds a decode for credits when the held-over credit is lost",
          registers[6] > 0 and model.statistics["held_credits"] == registers[6],
          "(HELD %d)" % registers[6])

    # Without the spread the guard must see a field of eight.
    _, model, _, _ = with_credits(16, False, lambda: case_run("credit_spread", guarded=False))
    check("credit guard trips without the spread at 16 credits",
          model.statistics["credit_field_peak"] > ebro.CREDIT_FIELD_MAX,
          "(field peak %d)" % model.statistics["credit_field_peak"])


def queue_at_start(trace, model, lane, entry):
    """Entries of the SRAM of `entry` that wait in the queue of `lane` when
    a start takes `entry`, as (entry, chunk, local row, age), and the
    entries that the start takes."""
    events = [(int(cycle), int(event_lane), action, int(index), int(chunk), int(local), int(column))
              for cycle, event_lane, action, index, chunk, local, column
              in QUEUE_EVENT.findall(trace)]
    starts = [(cycle, action, column) for cycle, event_lane, action, index, _, _, column in events
              if event_lane == lane and action.startswith("rmw") and index == entry]
    if not starts:
        return [], []
    start, action, column = starts[0]

    waiting = {}
    for cycle, event_lane, event, index, chunk, local, entry_column in events:
        if event_lane != lane or cycle >= start:
            continue
        if event == "queue":
            waiting[index] = (chunk, local, entry_column)
        else:
            waiting.pop(index, None)

    # Ages count chunks from the next outgoing read.
    reads = sorted((cycle, chunk) for (read_lane, chunk, _), cycle
                   in model.statistics["row_reads"].items() if read_lane == lane and cycle > start)
    out_chunk = reads[0][1]
    held = sorted((index, chunk, local, chunk - out_chunk)
                  for index, (chunk, local, entry_column) in waiting.items()
                  if entry_column // 64 == column // 64)
    taken = sorted(index for cycle, event_lane, event, index, _, _, _ in events
                   if (cycle, event_lane, event) == (start, lane, action))
    return held, taken


def test_eco_cases():
    import cases

    def case_model(name, trace=None):
        stream, ctrl, decoders = cases.CASES[name]()
        return checked_run(stream, decoders=decoders, ctrl=ctrl, trace=trace)[0]

    # The lane 0 row corrects the bit a few cycles before the lane 2 row, as in race_traffic.
    model = with_credits(8, ebro.CREDIT_SPREAD, lambda: case_model("race_traffic_eco"))
    races = [(cycle, sent)
             for cycle, lane, input_slot, sent, slot in model.statistics["race_drops"]
             if lane == 2 and input_slot == 0 and slot == 1
             and sent > cycle - ebro.RECORD_LATENCY]
    check("race_traffic_eco races into lane 2 on its second record to lane 0 at 8 credits",
          races, "(drop and lane 2 commit %s)" % races)

    share = 8
    model = with_credits(share, ebro.CREDIT_SPREAD, lambda: case_model("queue_stress_pairs"))
    partners = {}
    full = set()
    for _, lane, held, entering, held_fill, _ in model.statistics["same_bit_pairs"]:
        if lane != 0:
            continue
        low, high = sorted((held, entering))
        partners.setdefault(low, set()).add(high // share)
        if held_fill == share:
            full.add((held // share, entering // share))
    for entry in (0, 1):
        check("queue_stress_pairs pairs entry %d with shares 1, 2 and 3 at 8 credits" % entry,
              partners.get(entry, set()) >= {1, 2, 3}, "(%s)" % sorted(partners.get(entry, ())))
    check("queue_stress_pairs fills share 0 while shares 1, 2 and 3 take its bits at 8 credits",
          full >= {(0, 1), (0, 2), (0, 3)}, "(full, taking %s)" % sorted(full))

    # Entry 10 alone gives share 1 its age of 11, and entry 1 gives share 0 an age of 12.
    trace = io.StringIO()
    model = with_credits(share, ebro.CREDIT_SPREAD, lambda: case_model("pick_share_age", trace))
    held, taken = queue_at_start(trace.getvalue(), model, 0, 10)
    check("pick_share_age starts on entry 10 at age 11 while entry 1 waits at age 12 on the same row "
          "at 8 credits", held == [(1, 7, 5, 12), (10, 6, 5, 11)] and taken == [10],
          "(waiting %s, taken %s)" % (held, taken))

    # Row 4 is read after its Chase commit one cycle before lane 0 drops the record of row 23.
    trace = io.StringIO()
    stream, ctrl, decoders = cases.CASES["chase_race_reopen"]()
    model, _, registers = with_credits(share, ebro.CREDIT_SPREAD, lambda: checked_run(
        stream, decoders=decoders, ctrl=ctrl, trace=trace))
    commits = [(int(cycle), kind) for cycle, kind in ROW_COMMIT.findall(trace.getvalue())]
    chase = [cycle for cycle, kind in commits if kind == "chase"]
    reads = [cycle - ebro.DECODER_DEPTH for cycle, kind in commits if kind != "chase"]
    drops = [(cycle, input_slot) for cycle, lane, input_slot, sent, _
             in model.statistics["race_drops"] if lane == 0 and sent in chase]
    check("chase_race_reopen reads row 4 of chunk 7 after its Chase commit one cycle before a race "
          "drop on input slot 7, and the decode commits at 8 credits",
          len(chase) == 1 and [(read + 1, 7) for read in reads[:1]] == drops and registers[4] == 12,
          "(Chase commit %s, drops %s, reads %s, CORRECTED %d)" % (chase, drops, reads,
                                                                   registers[4]))


def test_credit_fields():
    check("no credit return field carries more than %d" % ebro.CREDIT_FIELD_MAX,
          max(FIELD_PEAKS) <= ebro.CREDIT_FIELD_MAX,
          "(peak %d in %d runs)" % (max(FIELD_PEAKS), len(FIELD_PEAKS)))


def same_files(first, second):
    if not os.path.exists(first) or not os.path.exists(second):
        return False
    with open(first, "rb") as one, open(second, "rb") as other:
        return one.read() == other.read()


def test_case_files(case_directory):
    import cases
    with tempfile.TemporaryDirectory() as directory:
        for name in cases.CASES:
            model = cases.build(name, directory, quiet=True)
            FIELD_PEAKS.append(model.statistics["credit_field_peak"])
            current = all(same_files(os.path.join(directory, name + suffix),
                                     os.path.join(case_directory, name + suffix))
                          for suffix in CASE_SUFFIXES)
            check("%s case files are current" % name, current)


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
    parser.add_argument("--credits", type=int, default=ebro.CREDITS,
                        help="credits and queue share for each pair of lanes")
    parser.add_argument("--no-credit-spread", action="store_true",
                        help="return all freed credits at once to show that the checks fail")
    parser.add_argument("--cases", metavar="DIRECTORY",
                        help="committed case files to compare with (tests/cases by default)")
    arguments = parser.parse_args()

    ebro.CREDITS = arguments.credits
    ebro.QUEUE_SHARE = arguments.credits
    if arguments.no_credit_spread:
        ebro.CREDIT_SPREAD = False

    if arguments.corrupt_h:
        table = list(zipper.H)
        table[200] ^= 0x01
        zipper.set_h_table(table)
    if arguments.no_race_filter:
        ebro.RACE_FILTER = False
    if arguments.race_history is not None:
        ebro.HISTORY_CYCLES = arguments.race_history

    rng = random.Random(3)
    test_field()
    test_decoder(rng)
    test_interleaver()
    test_encoder()
    test_noiseless()
    test_directed()
    test_consistency(arguments.corrupt_ram)
    test_credits()
    test_eco_cases()
    if not arguments.quick:
        import cases
        test_case_files(arguments.cases or cases.CASE_DIRECTORY)
    test_credit_fields()

    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
