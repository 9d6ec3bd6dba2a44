# ==========================================================================
# encoder.py : continuous zipper encoder
# ==========================================================================

import numpy as np

from zipper import DELAY, H_ARRAY, HALF, ROW_BITS, ROWS

INFO_COLUMNS = 111
PARITY_FIRST = 239
PARITY_COUNT = ROW_BITS - PARITY_FIRST


def _bit_columns(values, width):
    return np.array([[(value >> bit) & 1 for bit in range(width)] for value in values],
                    dtype=np.uint8)


def _gf2_inverse(matrix):
    size = matrix.shape[0]
    work = np.concatenate([matrix.copy() % 2, np.eye(size, dtype=np.uint8)], axis=1)
    for column in range(size):
        pivots = np.nonzero(work[column:, column])[0]
        if len(pivots) == 0:
            raise ValueError("parity positions are not independent")
        pivot = column + pivots[0]
        work[[column, pivot]] = work[[pivot, column]]
        for other in range(size):
            if other != column and work[other, column]:
                work[other] ^= work[column]
    return work[:, size:]


class ZipperEncoder:
    """Chunks of 32 rows, each row's virtual half taken from earlier chunks."""

    def __init__(self, rng):
        self.rng = rng
        self.real = []
        self.h_bits = _bit_columns(H_ARRAY.tolist(), 17)
        parity_columns = self.h_bits[PARITY_FIRST:].T
        self.parity_solve = _gf2_inverse(parity_columns)

    # Virtual half
    def virtual_half(self, chunk):
        half = np.zeros((ROWS, HALF), dtype=np.uint8)
        rows = np.arange(ROWS)
        for column in range(HALF):
            source = chunk - DELAY[column]
            if source < 0:
                continue
            half[:, column] = self.real[source][(rows + column) % ROWS, column]
        return half

    # One chunk
    def next_chunk(self, information=None):
        chunk = len(self.real)
        if information is None:
            information = self.rng.integers(0, 2, size=(ROWS, INFO_COLUMNS), dtype=np.uint8)
        rows = np.zeros((ROWS, ROW_BITS), dtype=np.uint8)
        rows[:, :HALF] = self.virtual_half(chunk)
        rows[:, HALF:HALF + INFO_COLUMNS] = information

        syndrome = (rows.astype(np.int64) @ self.h_bits.astype(np.int64)) % 2
        parity = (syndrome @ self.parity_solve.T.astype(np.int64)) % 2
        rows[:, PARITY_FIRST:] = parity.astype(np.uint8)

        self.real.append(rows[:, HALF:].copy())
        return rows

    def full_row(self, chunk, row):
        rows = np.zeros(ROW_BITS, dtype=np.uint8)
        rows[:HALF] = self.virtual_half(chunk)[row]
        rows[HALF:] = self.real[chunk][row]
        return rows
