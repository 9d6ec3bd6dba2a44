#!/usr/bin/env python3
# ==========================================================================
# cases.py : writes the case files of tests/cases
# ==========================================================================

import argparse
import io
import itertools
import os
import sys

import numpy as np

import ebro
import zipper
from channel import InjectionChannel, sigma_for_error_rate
from ebro import chase_search
from stream import (DRAIN_CYCLES, REGISTER_NAMES, RELEASE_IDLE, RESET_CYCLES, Line, Stream,
                    decoded_errors, run, write_case)

HERE = os.path.dirname(os.path.abspath(__file__))
CASE_DIRECTORY = os.path.join(HERE, "..", "tests", "cases")
SETTLE_CYCLES = 200


# --------------------------------------------------------------------------
# Random traffic
# --------------------------------------------------------------------------

def workload(decoders=3):
    line = Line(seed=11, sigma=sigma_for_error_rate(0.006))
    stream = Stream(seed=11)
    stream.reset(RESET_CYCLES)
    stream.chunks(line, 44)
    stream.idle(DRAIN_CYCLES)
    return stream, 0x3, decoders


def workload_d4():
    return workload(decoders=4)


def gaps():
    line = Line(seed=12, sigma=sigma_for_error_rate(0.006))
    stream = Stream(seed=12)
    stream.reset(RESET_CYCLES)
    for count in (20, 1, 29):
        stream.chunks(line, count, gap_probability=0.25, junk=True)
        stream.idle(23, junk=True)
    stream.idle(DRAIN_CYCLES)
    return stream, 0x3, 3


def random_traffic(seed, error_rate, chunks):
    """Random errors at one rate on every lane, with every unit on."""
    line = Line(seed=seed, sigma=sigma_for_error_rate(error_rate))
    stream = Stream(seed=seed)
    stream.reset(RESET_CYCLES)
    stream.chunks(line, chunks)
    stream.idle(DRAIN_CYCLES)
    return stream, 0x3, 3


def high_error():
    return random_traffic(13, 0.012, 44)


def core_reset():
    """Traffic stops seven cycles before the reset, so no output is in flight."""
    line = Line(seed=14, sigma=sigma_for_error_rate(0.006))
    stream = Stream(seed=14)
    stream.reset(RESET_CYCLES)
    stream.chunks(line, 20)
    chunk = line.next_chunk()
    for index in range(7):
        stream.beat(line, chunk, index)
    stream.idle(7)
    line.next_chunk()
    stream.reset(16)
    assert (len(stream) - RESET_CYCLES - RELEASE_IDLE) % 16 == 0, "restart off the line chunks"
    stream.chunks(line, 40)
    stream.idle(DRAIN_CYCLES)
    return stream, 0x3, 3


# --------------------------------------------------------------------------
# Directed cases
# --------------------------------------------------------------------------

class ErrorGraph:
    """Injected errors and the rows that see them."""

    def __init__(self):
        self.injection = InjectionChannel()
        self.rows = {}

    def stored(self, chunk, row, column, magnitude=None):
        self.injection.flip(chunk, row, column, magnitude)
        partner = zipper.partner_of_real(chunk, row, column)
        for key, position in (((chunk, row), zipper.HALF + column), (partner[:2], column)):
            self.rows.setdefault(key, set()).symmetric_difference_update({position})

    def virtual(self, chunk, row, column, magnitude=None):
        source = zipper.virtual_source(chunk, row, column)
        self.stored(*source, magnitude=magnitude)

    def degree(self, chunk, row):
        return len(self.rows.get((chunk, row), ()))

    def expect(self, degrees):
        for (chunk, row), count in degrees.items():
            assert self.degree(chunk, row) == count, (chunk, row, self.rows.get((chunk, row)))
            if count > 2:
                syndrome = zipper.syndrome_of_positions(self.rows[(chunk, row)])
                assert zipper.decode(syndrome) is zipper.FAILURE, (chunk, row)


def quiet_chase(graph, chunk, row, rng):
    """Low magnitudes on four real bits so that the Chase finds no candidate."""
    syndrome = zipper.syndrome_of_positions(graph.rows[(chunk, row)])
    for _ in range(4000):
        columns = [int(column) for column in rng.choice(zipper.HALF, size=4, replace=False)]
        magnitudes = np.full(zipper.HALF, 7, dtype=np.uint8)
        for rank, column in enumerate(columns):
            magnitudes[column] = rank
        if chase_search(syndrome, magnitudes) is None:
            for rank, column in enumerate(columns):
                graph.injection.set_magnitude(chunk, row, column, rank)
            return columns
    raise AssertionError("no quiet magnitudes for row %d of chunk %d" % (row, chunk))


def directed_stream(graph, chunks, gap_before=None, ctrl=0x3, gap_at=None):
    line = Line(seed=20, injection=graph.injection)
    stream = Stream(seed=20)
    stream.reset(RESET_CYCLES)
    for chunk in range(chunks):
        if gap_before and chunk in gap_before:
            stream.idle(gap_before[chunk])
        if gap_at and any(key[0] == chunk for key in gap_at):
            line.next_chunk()
            for index in range(16):
                stream.idle(gap_at.get((chunk, index), 0))
                stream.beat(line, chunk, index)
        else:
            stream.chunks(line, 1)
    stream.idle(DRAIN_CYCLES)
    return stream, ctrl, 3


def r1_below_array():
    """Rows of chunk 7 correct a d = 1 virtual bit in their last pass (w = 0).

    Their third error is a d = 4 real bit, fixed by the first pass of its
    partner row in chunk 11 at the end of period 12. The gap before chunk 13
    lets that fix arrive before the w = 0 read in period 13, when the array
    holds chunks 7 to 20, so the records to chunks 6 and 0 fall below it.
    The Chase is off because the rows stall in their third pass.
    """
    graph = ErrorGraph()
    for row, virtual_near, virtual_far, real in ((5, 9, 120, 70), (22, 20, 115, 72)):
        graph.virtual(7, row, virtual_near)
        graph.virtual(7, row, virtual_far)
        graph.stored(7, row, real)
        graph.expect({(7, row): 3, (11, (row - real) % 32): 1})
    return directed_stream(graph, 40, gap_before={13: 8}, ctrl=0x1)


def r2_late():
    """Flips close to their outgoing read, and Chase results late in the window.

    Eight rows of chunk 7, two in each lane, correct in their last pass
    (w = 0, period 13) a d = 7 virtual bit stored in row 4m of chunk 0, all in
    SRAM 1 of lane 0. Chunk 0 is read in period 14, so the read-modify-write
    engine cannot write them all and the outgoing read merges the rest. The
    gap before chunk 13 and the first-pass fixes from chunk 11 are as in
    r1_below_array. The rows stall in their third pass with magnitudes that
    leave the Chase without a candidate.

    Rows 1 and 18 of chunk 9 stall in their third pass on beats 8 and 9. The
    first result commits with a d = 7 virtual flip. The second waits three
    cycles in the holding register. Both commit at w = 2, because the gap
    before chunk 13 delays the period shift.
    """
    graph = ErrorGraph()
    rng = np.random.default_rng(22)
    late_rows = ((4, 6), (20, 4), (5, 7), (21, 5), (6, 0), (22, 3), (7, 1), (23, 2))
    for row, target in late_rows:
        far = 96 + (4 * target - row) % 32
        assert far >= 112
        graph.virtual(7, row, far)
        graph.virtual(7, row, (3 * target + 1) % 32)
        graph.stored(7, row, 64 + 2 * target)
    for row, target in late_rows:
        graph.expect({(7, row): 3, (11, (row - 64 - 2 * target) % 32): 1})
        quiet_chase(graph, 7, row, rng)

    graph.stored(9, 1, 100, magnitude=0)
    graph.stored(9, 1, 110, magnitude=1)
    graph.virtual(9, 1, 115, magnitude=0)
    graph.stored(9, 1, 127, magnitude=0)
    graph.stored(9, 18, 97, magnitude=0)
    graph.stored(9, 18, 105, magnitude=1)
    graph.stored(9, 18, 122, magnitude=2)
    graph.expect({(9, 1): 4, (9, 18): 3})
    return directed_stream(graph, 34, gap_before={13: 8})


def shared_bit_pair(graph, rng, row_a, row_b, fix_a, far_a, far_b, via_g, fix_g, far_g):
    """Rows A of chunk 10 and B of chunk 11 share an erroneous bit, and row G
    of chunk 7 feeds B a third error through its own correction."""
    shared = (row_a - row_b) % 32
    row_g = (row_b + via_g) % 32
    graph.stored(10, row_a, shared)
    graph.stored(10, row_a, fix_a)
    graph.virtual(10, row_a, far_a)
    graph.virtual(11, row_b, via_g)
    graph.virtual(11, row_b, far_b)
    graph.stored(7, row_g, fix_g)
    graph.virtual(7, row_g, far_g)
    graph.expect({(10, row_a): 3, (11, row_b): 3, (7, row_g): 3,
                  (11, (row_a - fix_a) % 32): 1, (11, (row_g - fix_g) % 32): 1})
    quiet_chase(graph, 7, row_g, rng)


def r3_shared_bit():
    """Rows of chunks 10 and 11 correct their shared bit a few beats apart.

    Each row first has three errors. Row A loses one through a first-pass
    fix from chunk 11 at the end of period 12, row B through row G of chunk
    7, whose own third error goes at the same first pass. The gap before
    chunk 13 lets those fixes arrive before G's last read (w = 0) at beat 0
    of period 13, and G's record reaches B before B's read. A (w = 3) then
    decodes at beat 10 and B (w = 4) at beat 13 in one pair, across lanes,
    and at beat 11 in the other, within lane 0. The first pair puts each
    record at an end of the race history (commits 7 and 1 cycles before
    its absorption). G stalls in its third pass, with magnitudes that
    leave the Chase without a candidate.
    """
    graph = ErrorGraph()
    rng = np.random.default_rng(23)
    for pair in ((31, 29, 3, 113, 117, 70, 66, 121),
                 (28, 4, 29, 118, 112, 72, 78, 126)):
        shared_bit_pair(graph, rng, *pair)
    return directed_stream(graph, 30, gap_before={13: 8})


def stressed_lane(lane, seed):
    """Four errors in every stored row of one lane in chunks 8 to 23."""
    graph = ErrorGraph()
    rng = np.random.default_rng(seed)
    for chunk in range(8, 24):
        for local in range(8):
            row = zipper.global_row(lane, local)
            for column in rng.choice(zipper.HALF, size=4, replace=False):
                graph.stored(chunk, row, int(column), magnitude=int(rng.integers(0, 8)))
    return directed_stream(graph, 42)


def r4_queue_stress():
    """Every stored row of lane 1 in chunks 8 to 23 gets four errors."""
    return stressed_lane(1, 24)


def chase_parity():
    """A Chase winner whose pattern leaves two errors, one of them at 255.

    Row 13 of chunk 9 has real errors at columns 95, 110 and 127. Columns 84,
    91, 95 and 120 carry magnitude 0, so column 95 is the third pick, and
    pattern 4 alone leaves 110 and 255 (S3 = S1^3 with even parity) on
    Chase decoder 0. The errors lie at d of 5 or more, so no partner row
    reaches them before the third pass.
    """
    graph = ErrorGraph()
    chunk, row = 9, 13
    for column in (84, 91, 120):
        graph.injection.set_magnitude(chunk, row, column, 0)
    graph.stored(chunk, row, 95, magnitude=0)
    graph.stored(chunk, row, 110, magnitude=1)
    graph.stored(chunk, row, 127, magnitude=1)
    graph.expect({(chunk, row): 3})

    magnitudes = np.full(zipper.HALF, 7, dtype=np.uint8)
    for column, magnitude in ((84, 0), (91, 0), (95, 0), (120, 0), (110, 1), (127, 1)):
        magnitudes[column] = magnitude
    syndrome = zipper.syndrome_of_positions(graph.rows[(chunk, row)])
    assert zipper.decode(syndrome) is zipper.FAILURE
    assert chase_search(syndrome, magnitudes) == (zipper.HALF + 95, zipper.HALF + 110, 255)
    rest = syndrome ^ zipper.H[zipper.HALF + 95]
    assert zipper.decode(rest) == (zipper.HALF + 110, 255)
    return directed_stream(graph, 30)


def same_row_records():
    """Lane 0 and another lane send records for one lane 1 row in one cycle.

    Row 4l of lane 0 and row 4l + L of lane L hold one real error each and
    correct it in their first pass on the same beat and decoder, so lane 0's
    record takes input slot 0 of lane 1 and the other slot 2L. In chunk 10
    the records go to chunks 14 and 15, whose numbers differ only in bit 0,
    and in chunk 12 both go to chunk 16. The local rows 0, 2 and 5 decode on
    different beats, so lane 0 never sends two of these records at once.
    """
    graph = ErrorGraph()
    for chunk, column in ((10, 79), (12, 67)):
        for local, lane in ((0, 1), (2, 2), (5, 3)):
            graph.stored(chunk, 4 * local, column)
            graph.stored(chunk, 4 * local + lane, column + lane)
            first = zipper.partner_of_real(chunk, 4 * local, column)
            second = zipper.partner_of_real(chunk, 4 * local + lane, column + lane)
            assert first[1] == second[1] and zipper.lane_of(first[1]) == 1, (first, second)
    return directed_stream(graph, 30)


def race_lane2():
    """The first pair of r3_shared_bit one row lower, so the race is between
    row 30 of chunk 10 in lane 2 and row 28 of chunk 11 in lane 0."""
    graph = ErrorGraph()
    rng = np.random.default_rng(25)
    shared_bit_pair(graph, rng, 30, 28, 3, 113, 117, 70, 66, 121)
    return directed_stream(graph, 30, gap_before={13: 8})


def race_traffic():
    """Random traffic at 1.6% errors whose seed gives a race into lane 2 on
    the second record that lane 2 sent to lane 0 in one cycle."""
    return random_traffic(2067, 0.016, 30)


def queue_stress_lane3():
    """Every stored row of lane 3 in chunks 8 to 23 gets four errors."""
    return stressed_lane(3, 26)


def race_lane1():
    """A race into lane 0 at the old end of its history, on the second record
    that lane 1 sends to lane 0 in one cycle.

    Row 28 of chunk 10 (lane 0) commits the bit shared with row 29 of chunk
    11 (lane 1) at beat 10, first in the commit order and as its first
    record to lane 1. Row 29 commits the same bit at beat 13, three cycles
    later, so its record meets the lane 0 history seven cycles after the
    lane 0 commit. Row 1 of chunk 12 commits at the same beat, ahead of row
    29 in the order, and sends a record to lane 0 first.
    """
    graph = ErrorGraph()
    rng = np.random.default_rng(27)
    shared_bit_pair(graph, rng, 28, 29, 3, 114, 117, 70, 66, 121)
    graph.virtual(12, 1, 115)
    graph.expect({(12, 1): 1})
    return directed_stream(graph, 30, gap_before={13: 8})


def chase_hit_lane3():
    """A record from lane 3 lands on a lane 0 row in its Chase commit cycle.

    Rows 13 (lane 1) and 28 (lane 0) of chunk 9 stall on beats 9 and 10, so
    the result for row 28 waits three cycles behind the first request and
    its commit falls four cycles after the first pass of chunk 12 at beat
    15. There row 27 of lane 3 sends its record to lane 0 first and row 31
    follows with the record of its error at column 61 of row 28. The Chase
    result is dropped, and row 28 corrects its other two errors later.
    """
    graph = ErrorGraph()
    rng = np.random.default_rng(28)
    for column in (90, 100, 110):
        graph.stored(9, 13, column)
    quiet_chase(graph, 9, 13, rng)
    graph.stored(9, 28, 61, magnitude=0)
    graph.stored(9, 28, 90, magnitude=1)
    graph.stored(9, 28, 101, magnitude=1)
    graph.virtual(12, 27, 113)
    graph.expect({(9, 13): 3, (9, 28): 3, (12, 31): 1, (12, 27): 1})
    return directed_stream(graph, 30)


def queue_stress_lane0():
    """Every stored row of lane 0 in chunks 8 to 23 gets four errors.

    Local rows l and l + 2 (l of 0, 1, 4 or 5) share one error column of
    residue 2, so a local flip of one row and a flip from lane 2 for the
    other can wait in the queue together. The seed is one of several tried
    whose stream puts them in entries 1 and 10.
    """
    graph = ErrorGraph()
    rng = np.random.default_rng(127)
    for chunk in range(8, 24):
        columns = [[int(column) for column in rng.choice(zipper.HALF, size=4, replace=False)]
                   for _ in range(8)]
        for low in (0, 1, 4, 5):
            shared = 4 * int(rng.integers(0, 32)) + 2
            if shared not in columns[low] and shared not in columns[low + 2]:
                columns[low][0] = shared
                columns[low + 2][0] = shared
        for local in range(8):
            row = zipper.global_row(0, local)
            for column in columns[local]:
                graph.stored(chunk, row, column, magnitude=int(rng.integers(0, 8)))
    return directed_stream(graph, 42)


def record_lanes_fit(row, positions):
    counts = [0] * zipper.LANES
    for position in positions:
        if position >= zipper.HALF:
            counts[(row - position + zipper.HALF) % zipper.LANES] += 1
        else:
            counts[(row + position) % zipper.LANES] += 1
    return max(counts) <= 2 and sum(position >= zipper.HALF for position in positions) <= 4


def chase_row(graph, chunk, row, magnitudes, needed, fillers, count, filler_magnitude):
    """Row that stalls and whose Chase winner is exactly its errors.

    The needed positions are completed by the first set of `count` fillers
    for which the row fails, its records fit the slots of one commit and the
    Chase finds exactly those errors.
    """
    for extra in itertools.combinations(fillers, count):
        positions = set(needed) | set(extra)
        syndrome = zipper.syndrome_of_positions(positions)
        if not record_lanes_fit(row, positions) or zipper.decode(syndrome) is not zipper.FAILURE:
            continue
        row_magnitudes = np.full(zipper.HALF, 7, dtype=np.uint8)
        for column, magnitude in magnitudes.items():
            row_magnitudes[column] = magnitude
        for position in extra:
            if position >= zipper.HALF:
                row_magnitudes[position - zipper.HALF] = filler_magnitude
        if chase_search(syndrome, row_magnitudes) == tuple(sorted(positions)):
            break
    else:
        raise AssertionError("no errors for row %d of chunk %d" % (row, chunk))

    for column in np.flatnonzero(row_magnitudes != 7):
        graph.injection.set_magnitude(chunk, row, int(column), int(row_magnitudes[column]))
    for position in positions:
        if position >= zipper.HALF:
            graph.stored(chunk, row, position - zipper.HALF)
        else:
            graph.virtual(chunk, row, position)
    return positions


def chase_ties():
    """Stalled rows whose Chase winners depend on each step of the selection.

    Each row has four or five errors, and its real magnitudes place the
    least reliable columns as listed below. A low column may be an error,
    and the rest of the errors lie beyond the fifth column, so the winner is
    lost when the picks go wrong.

    * chunk 7 row 9: columns 24 and 31 alone at level 0 in group 3
    * chunk 8 row 25: column 61 second at level 0, behind column 20
    * chunk 9 row 2: column 44 alone at level 0
    * chunk 10 row 14: column 62 alone at level 0
    * chunk 11 row 26: a five-flip winner with two virtual errors, whose
      third pick (column 120) is its highest position
    * chunk 12 row 19: column 14 alone at level 0, column 120 the fourth pick
    * chunk 14 row 6: columns 90 and 93 alone at level 0 in group 11

    The partner rows of columns 31 and 44 would correct them before the
    stall, so each is given two more errors and magnitudes that leave the
    Chase without a candidate.
    """
    real = zipper.HALF
    rows = (
        (7, 9, {24: 0, 31: 0, 81: 1, 99: 1, 105: 2, 106: 2}, (real + 31, real + 99)),
        (8, 25, {20: 0, 61: 0, 85: 1, 100: 2, 101: 2}, (real + 61, real + 85)),
        (9, 2, {44: 0, 81: 1, 99: 1, 105: 2, 106: 2}, (real + 44, real + 99)),
        (10, 14, {62: 0, 81: 1, 99: 1, 105: 2, 106: 2}, (real + 62, real + 99)),
        (12, 19, {14: 0, 90: 1, 100: 1, 120: 2, 121: 2}, (real + 100, real + 120)),
        (14, 6, {90: 0, 93: 0, 100: 1, 110: 2, 111: 2}, (real + 90, real + 93)),
    )
    graph = ErrorGraph()
    planned = {}
    for chunk, row, magnitudes, needed in rows:
        last = real + max(magnitudes)
        fillers = range(last + 1, 2 * real)
        planned[(chunk, row)] = chase_row(graph, chunk, row, magnitudes, needed, fillers, 2, 3)
    planned[(11, 26)] = chase_row(graph, 11, 26, {85: 0, 96: 0, 120: 1, 105: 2},
                                  (real + 85, real + 96, real + 120), range(112, real), 2, 7)

    rng = np.random.default_rng(29)
    for chunk, row, column in ((9, 2, 44), (7, 9, 31)):
        partner = zipper.partner_of_real(chunk, row, column)
        graph.virtual(partner[0], partner[1], 114)
        graph.virtual(partner[0], partner[1], 126)
        graph.expect({partner[:2]: 3})
        quiet_chase(graph, partner[0], partner[1], rng)
    for key, positions in planned.items():
        assert graph.rows[key] == positions, (key, graph.rows[key])
    return directed_stream(graph, 34)


def credit_burst():
    """Six rows of lane 1 in chunk 7 send a flip each to lane 3 in their
    first pass.

    The rows are local rows 0 and 1 (beat 13), 2 and 3 (beat 14), 5 and 6
    (beat 15), each with one virtual error stored in lane 3 in chunk 0 or 1,
    which is never decoded. With four credits the two rows of beat 15 find
    none left and are held until their second pass. With eight all six
    commit in the first pass.
    """
    graph = ErrorGraph()
    source, destination = 1, 3
    for index, local in enumerate((0, 1, 2, 3, 5, 6)):
        row = zipper.global_row(source, local)
        column = 98 + 4 * index
        stored = zipper.virtual_source(7, row, column)
        assert stored[0] < 7 and zipper.lane_of(stored[1]) == destination
        graph.virtual(7, row, column)
        graph.expect({(7, row): 1})
    return directed_stream(graph, 30)


# Rows of credit_spread: chunk, row, fixed real column, other virtual error
SPREAD_ROWS = (
    (7, 1, 37, 124),
    (7, 8, 33, 113),
    (7, 12, 34, 115),
    (7, 20, 35, 116),
    (7, 24, 36, 117),
    (8, 4, 1, 119),
    (8, 8, 2, 120),
    (8, 12, 3, 121),
    (8, 16, 4, 123),
)


def credit_rows(graph, degrees, rows, target, offset):
    """Add rows whose virtual errors all lie in the target row, each with
    one real error fixed by a partner in chunk 9 + offset and one more
    virtual error in a chunk that is never decoded. Chunks move by offset."""
    for chunk, row, fixed, other in rows:
        chunk += offset
        column = (target[1] - row) % zipper.ROWS + 32 * (chunk - offset - 7)
        assert zipper.virtual_source(chunk, row, column)[:2] == target
        stored = zipper.virtual_source(chunk, row, other)
        assert stored[0] < 7 and zipper.lane_of(stored[1]) != zipper.lane_of(target[1])
        partner = zipper.partner_of_real(chunk, row, fixed)
        assert partner[0] == 9 + offset
        graph.virtual(chunk, row, column)
        graph.virtual(chunk, row, other)
        graph.stored(chunk, row, fixed)
        degrees[(chunk, row)] = 3
        degrees[partner[:2]] = 1


def credit_spread():
    """Lane 0 sends eight flips to one row of lane 2 in four cycles, and a
    read-modify-write takes them all at once.

    The row is row 18 of chunk 6, local row 4 of lane 2, in SRAM 0. It is
    never decoded. Rows of lane 0 decoded in period 11 on beats 6 and 7
    (chunk 7, w = 2) and 8 and 9 (chunk 8, w = 3), two a beat, each correct
    a virtual error stored in that row and one stored in an undecoded chunk
    of another lane. Row 1 of chunk 7 in lane 1 does the same on beat 5.
    Every one of these rows has a third error, a real bit that its partner
    row in chunk 9 corrects in its first pass at the end of period 10, and
    the gap before chunk 11 lets those records arrive before the reads.

    The flip of lane 1 enters the queue one cycle before the first of lane
    0, and the read-modify-write that takes it keeps the word busy for the
    two cycles after. The next start on the word, four cycles after the
    first, takes the eight entries of lane 0, so lane 2 frees eight credits
    of lane 0 in one cycle. The Chase is off because the rows stall in their
    third pass.
    """
    graph = ErrorGraph()
    degrees = {}
    credit_rows(graph, degrees, SPREAD_ROWS, (6, 18), 0)
    graph.expect(degrees)
    return directed_stream(graph, 30, gap_before={11: 8}, ctrl=0x1)


def credit_return():
    """Lane 2 sends eight flips to one row of lane 0 in four cycles, and
    does so again four chunks later.

    The rows of credit_spread are moved up by two, so lane 2 sends the eight
    flips, lane 3 the first one, and the target is row 20 of chunk 6 (lane
    0, local row 5). Lane 0 starts read-modify-writes on the beats on which
    lane 2 reads its own rows, so one idle cycle before chunk 12 moves its
    starts onto the cycles that lane 2 uses in credit_spread. The start four
    cycles after the first then takes all eight entries, and lane 0 frees
    eight credits of lane 2 at once. The same rows in chunks 11 and 12 do
    this again for row 20 of chunk 10, so lane 2 needs all eight credits
    back by then. Their other errors lie in chunks 4 and 5, which are never
    decoded.
    """
    graph = ErrorGraph()
    rows = tuple((chunk, row + 2, fixed, other) for chunk, row, fixed, other in SPREAD_ROWS)
    degrees = {}
    for offset in (0, 4):
        credit_rows(graph, degrees, rows, (6 + offset, 20), offset)
    graph.expect(degrees)
    return directed_stream(graph, 30, gap_before={11: 8, 12: 1, 15: 8, 16: 1}, ctrl=0x1)


def race_traffic_eco():
    """The traffic of race_traffic with a seed drawn at eight credits, where
    the seed of race_traffic gives no race.

    A lane 0 row commits a bit in cycle 294 and sends its record to lane 2
    first in the cycle. The lane 2 row that shares the bit commits it in
    cycle 296, and its record is the second that lane 2 sends to lane 0 in
    that cycle, after one of a Chase result. Lane 2 drops the lane 0 record
    on its arrival in cycle 298. race_traffic gives a race with these
    offsets at four credits, in cycles 229 to 233. The seed is the first
    from 2000 with such a race.
    """
    return random_traffic(2043, 0.016, 30)


def queue_stress_pairs():
    """Every stored row of lane 0 in chunks 8 to 23 gets four errors.

    Such rows are often miscorrected, and then both rows that share a bit
    can flip it outside the race history. The two flips wait in the queue of
    lane 0 together, one in share 0 and one in the share of the other row's
    lane. Four of seeds 1 to 299 pair entries 0 and 1 with all three other
    shares and give a full share 0 while each other share takes a bit that
    it holds. The seed is the one of the four with the most distinct pairs
    of entries.
    """
    return stressed_lane(0, 206)


def pick_share_age():
    """Lane 0 weighs a flip of lane 1 in entry 10 against a local flip one
    chunk younger for the same local row of SRAM 0.

    Rows 1 and 5 of chunk 7 in lane 1 each correct a virtual error stored in
    SRAM 1 of lane 0 (chunk 3), and their flips fill entries 8 and 9. Lane 0
    reads its own row in the cycle after and starts no read-modify-write, so
    both are still queued when the flip of row 9 arrives in that cycle and
    takes entry 10. That flip is column 11 of row 20 of chunk 6, at age 11.
    Rows 28 and 20 of lane 0 each correct one real error in their first pass
    on beat 15, so two local flips wait in share 0 at age 12. The start
    before entry 10 arrives takes row 28, the lower entry of that tie. At
    the next start SRAM 0 holds only entry 1 (row 20 of chunk 7, age 12) and
    entry 10 (row 20 of chunk 6, age 11). Only entry 10 makes share 1 older
    than share 0, and the start must take it without entry 1. Chunks 3 and 6
    are never decoded.
    """
    graph = ErrorGraph()
    for local, column in ((0, 67), (1, 71), (2, 11)):
        row = zipper.global_row(1, local)
        stored = zipper.virtual_source(7, row, column)
        assert stored[0] < 7 and zipper.lane_of(stored[1]) == 0
        graph.virtual(7, row, column)
        graph.expect({(7, row): 1})
    for local, column in ((7, 50), (5, 40)):
        row = zipper.global_row(0, local)
        graph.stored(7, row, column)
        graph.expect({(7, row): 1})
    return directed_stream(graph, 30)


def chase_race_reopen():
    """A Chase commit races a first-pass fix of the same bit, and a
    miscorrection then sets another bit of the row.

    Row 4 of chunk 7 (lane 0, local row 1) has a real error at column 45
    with magnitude 0 and two virtual errors stored in chunks 0 and 1. It
    stalls in its third pass on beat 8, and its Chase result flips all
    three in cycle 248. A gap of 16 cycles before beat 13 of chunk 10 moves
    the first passes of that beat and the next two onto the Chase commit.
    Row 23 of chunk 9 (lane 3) corrects column 45 on beat 15 and commits
    one cycle after the Chase result, so each lane drops the other's record
    from its race history. Row 27 of lane 3 commits an error stored in
    chunk 6 ahead of row 23 on that beat, so the record of row 23 is the
    second that lane 3 sends to lane 0 and takes input slot 7.

    Row 2 of chunk 9 (lane 2) has four virtual errors stored in chunks 4
    and 6, which it miscorrects on beat 13 as virtual column 34 and
    position 255. Its record sets real column 34 of row 4 before the fourth
    pass of that row, which the idle cycle before chunk 11 puts one cycle
    ahead of the drop in lane 0. The decode must commit, because the
    dropped record changes nothing in the row. Rows 2 and 4 then flip
    column 34 in turn, and the gap before chunk 13 lets the flip of row 2
    reach row 4 before its last pass.
    """
    graph = ErrorGraph()
    graph.stored(7, 4, 45, magnitude=0)
    graph.virtual(7, 4, 100)
    graph.virtual(7, 4, 113)
    for column in (48, 50, 83, 93):
        graph.virtual(9, 2, column)
    graph.virtual(9, 27, 49)
    graph.expect({(7, 4): 3, (9, 23): 1, (9, 27): 1})

    syndrome = zipper.syndrome_of_positions(graph.rows[(7, 4)])
    magnitudes = np.full(zipper.HALF, 7, dtype=np.uint8)
    magnitudes[45] = 0
    assert chase_search(syndrome, magnitudes) == tuple(sorted(graph.rows[(7, 4)]))
    miscorrection = zipper.decode(zipper.syndrome_of_positions(graph.rows[(9, 2)]))
    assert miscorrection == (34, 255) and zipper.partner_of_real(7, 4, 34)[:2] == (9, 2)
    return directed_stream(graph, 30, gap_before={11: 1, 13: 2}, gap_at={(10, 13): 16})

CASES = {
    "workload": workload,
    "workload_d4": workload_d4,
    "gaps": gaps,
    "high_error": high_error,
    "core_reset": core_reset,
    "r1_below_array": r1_below_array,
    "r2_late": r2_late,
    "r3_shared_bit": r3_shared_bit,
    "r4_queue_stress": r4_queue_stress,
    "chase_parity": chase_parity,
    "same_row_records": same_row_records,
    "race_lane2": race_lane2,
    "race_traffic": race_traffic,
    "queue_stress_lane3": queue_stress_lane3,
    "race_lane1": race_lane1,
    "chase_hit_lane3": chase_hit_lane3,
    "queue_stress_lane0": queue_stress_lane0,
    "chase_ties": chase_ties,
    "credit_burst": credit_burst,
    "credit_spread": credit_spread,
    "credit_return": credit_return,
    "race_traffic_eco": race_traffic_eco,
    "queue_stress_pairs": queue_stress_pairs,
    "pick_share_age": pick_share_age,
    "chase_race_reopen": chase_race_reopen,
}
ECO_CASES = ("credit_burst", "credit_spread", "credit_return", "race_traffic_eco",
             "queue_stress_pairs", "pick_share_age", "chase_race_reopen")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def build(name, directory, trace_directory=None, verbose=False, quiet=False):
    stream, ctrl, decoders = CASES[name]()
    trace = None
    if trace_directory == "-":
        trace = sys.stdout
    elif trace_directory is not None:
        trace = open(os.path.join(trace_directory, name + ".trace"), "w")
    model, outputs, registers = run(stream, decoders=decoders, ctrl=ctrl, trace=trace,
                                    extra=SETTLE_CYCLES)
    if trace is not None and trace is not sys.stdout:
        trace.close()
    assert model.registers() == registers, "%s: activity after the end of the stream" % name
    write_case(directory, name, stream, outputs, registers, ctrl)

    if quiet:
        return model
    errors, compared = decoded_errors(stream, outputs, model.slots)
    valid = sum(valid for valid, _ in outputs)
    counters = " ".join("%s=%d" % item for item in zip(REGISTER_NAMES[3:13], registers[3:13]))
    print("%-16s %5d cycles %5d outputs  errors %d/%d  %s" % (
        name, len(stream), valid, errors, compared, counters))
    if verbose:
        statistics = {key: value for key, value in model.statistics.items()
                      if not isinstance(value, (dict, list))}
        statistics["flip_margin"] = model.flip_margin()
        statistics["credit_spreads"] = len(model.statistics["credit_spread"])
        print("%-16s %s" % ("", " ".join("%s=%s" % item for item in statistics.items())))
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--directory", default=CASE_DIRECTORY)
    parser.add_argument("--verbose", action="store_true", help="print model statistics")
    parser.add_argument("--trace", metavar="DIRECTORY",
                        help="also write NAME.trace of commits, records and flips "
                             "(- for standard output)")
    parser.add_argument("--credits", type=int, default=ebro.CREDITS,
                        help="credits and queue share for each pair of lanes")
    arguments = parser.parse_args()

    ebro.CREDITS = arguments.credits
    ebro.QUEUE_SHARE = arguments.credits

    names = arguments.names or list(CASES)
    os.makedirs(arguments.directory, exist_ok=True)
    for name in names:
        build(name, arguments.directory, arguments.trace, arguments.verbose)
    return 0


if __name__ == "__main__":
    sys.exit(main())
