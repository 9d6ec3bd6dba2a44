#!/usr/bin/env python3
# ==========================================================================
# test_model.py : self-checks of the code, encoder and model
# ==========================================================================

import argparse
import random
import sys

import numpy as np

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
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt-h", action="store_true",
                        help="damage h(200) to show that the checks fail")
    arguments = parser.parse_args()

    if arguments.corrupt_h:
        table = list(zipper.H)
        table[200] ^= 0x01
        zipper.set_h_table(table)

    rng = random.Random(3)
    test_field()
    test_decoder(rng)
    test_interleaver()
    test_encoder()

    passed = sum(RESULTS)
    failed = len(RESULTS) - passed
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
