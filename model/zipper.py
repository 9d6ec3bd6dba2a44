# ==========================================================================
# zipper.py : component code, interleaver and line order
# ==========================================================================

from functools import lru_cache

import numpy as np

POLY = 0x11D
ROW_BITS = 256
HALF = 128
ROWS = 32
BEATS = 16
LANES = 4
DELAY_MAX = 7

# --------------------------------------------------------------------------
# GF(2^8)
# --------------------------------------------------------------------------

EXP = [0] * 512
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(255, 512):
    EXP[_power] = EXP[_power - 255]


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_div(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def gf_cube(a):
    return gf_mul(a, gf_mul(a, a))


def gf_trace(a):
    total = 0
    power = a
    for _ in range(8):
        total ^= power
        power = gf_mul(power, power)
    return total


# y^2 + y = c, smallest root for every c of trace 0
QUADRATIC_ROOT = {}
for _y in range(256):
    _c = gf_mul(_y, _y) ^ _y
    if _c not in QUADRATIC_ROOT:
        QUADRATIC_ROOT[_c] = _y

# --------------------------------------------------------------------------
# Syndrome of one position
# --------------------------------------------------------------------------


def h_exact(position):
    if position == 255:
        return 1 << 16
    return (1 << 16) | (EXP[(3 * position) % 255] << 8) | EXP[position]


H = [h_exact(position) for position in range(ROW_BITS)]
H_ARRAY = np.array(H, dtype=np.int64)


def set_h_table(values):
    """Replace h(p) in place, used by the self-check to prove it can fail."""
    H[:] = values
    H_ARRAY[:] = values
    decode.cache_clear()


def syndrome_of_positions(positions):
    value = 0
    for position in positions:
        value ^= H[position]
    return value


def syndrome_of_bits(bits):
    """Syndromes of rows given as an (n, 256) array of 0 and 1."""
    bits = np.asarray(bits, dtype=np.int64)
    result = np.zeros(bits.shape[0], dtype=np.int64)
    for position in range(ROW_BITS):
        result ^= bits[:, position] * H_ARRAY[position]
    return result


# --------------------------------------------------------------------------
# Decoding rules
# --------------------------------------------------------------------------

FAILURE = None


@lru_cache(maxsize=None)
def decode(syndrome):
    """Positions to flip (ascending) or FAILURE."""
    s1 = syndrome & 0xFF
    s3 = (syndrome >> 8) & 0xFF
    parity = (syndrome >> 16) & 1

    if s1 == 0:
        if s3 != 0:
            return FAILURE
        return (255,) if parity else ()

    cube = gf_cube(s1)
    if s3 == cube:
        if parity:
            return (LOG[s1],)
        return (LOG[s1], 255)
    if parity:
        return FAILURE

    c = 1 ^ gf_div(s3, cube)
    if gf_trace(c):
        return FAILURE
    y0 = QUADRATIC_ROOT[c]
    x1 = gf_mul(s1, y0)
    x2 = x1 ^ s1
    return tuple(sorted((LOG[x1], LOG[x2])))


# --------------------------------------------------------------------------
# Interleaver
# --------------------------------------------------------------------------


def delay(column):
    return max(1, column // 16)


DELAY = np.array([delay(column) for column in range(HALF)], dtype=np.int64)


def virtual_source(chunk, row, column):
    """Stored bit behind virtual bit `column` of (chunk, row)."""
    return chunk - delay(column), (row + column) % ROWS, column


def partner_of_real(chunk, row, column):
    """Row whose virtual half holds real column `column` of (chunk, row)."""
    return chunk + delay(column), (row - column) % ROWS, column


# --------------------------------------------------------------------------
# Line order and lanes
# --------------------------------------------------------------------------


def lane_of(row):
    return row % LANES


def local_row(row):
    return row // LANES


def global_row(lane, local):
    return LANES * local + lane


def own_row_beat(lane, beat):
    return (beat % 2) == (lane // 2)


def beat_row(lane, beat):
    """Local row carried for `lane` on an own-row beat."""
    return beat // 2


def own_beat_of_local(lane, local):
    return 2 * local + lane // 2


def sizes(decoders):
    window = 2 * decoders
    return {"W": window, "SLOTS": window + 8}
