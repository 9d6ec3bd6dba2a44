# ==========================================================================
# channel.py : BPSK channel, quantizer and error injection
# ==========================================================================

import math

import numpy as np

MAGNITUDE_STEP = 0.25
MAGNITUDE_MAX = 7


def sigma_for_error_rate(error_rate):
    """Noise deviation that gives `error_rate` hard-decision errors."""
    low, high = 0.05, 5.0
    for _ in range(80):
        middle = 0.5 * (low + high)
        rate = 0.5 * math.erfc(1.0 / (middle * math.sqrt(2.0)))
        if rate < error_rate:
            low = middle
        else:
            high = middle
    return 0.5 * (low + high)


def quantize(received):
    magnitude = np.floor(np.abs(received) / MAGNITUDE_STEP)
    return np.minimum(magnitude, MAGNITUDE_MAX).astype(np.uint8)


class GaussianChannel:
    """Code bit 1 is sent as -1; the sign bit is 1 for a negative sample."""

    def __init__(self, rng, sigma):
        self.rng = rng
        self.sigma = sigma

    def transmit(self, bits):
        bits = np.asarray(bits, dtype=np.uint8)
        sent = 1.0 - 2.0 * bits
        received = sent + self.rng.normal(0.0, self.sigma, size=bits.shape)
        signs = (received < 0).astype(np.uint8)
        return signs, quantize(received)


class InjectionChannel:
    """Noiseless line with chosen bits flipped and chosen magnitudes set."""

    def __init__(self, magnitude=MAGNITUDE_MAX):
        self.magnitude = magnitude
        self.flips = {}
        self.magnitudes = {}

    def flip(self, chunk, row, column, magnitude=None):
        key = (chunk, row, column)
        self.flips[key] = self.flips.get(key, 0) ^ 1
        if magnitude is not None:
            self.magnitudes[key] = magnitude

    def set_magnitude(self, chunk, row, column, magnitude):
        self.magnitudes[(chunk, row, column)] = magnitude

    def transmit_chunk(self, chunk, real):
        signs = np.array(real, dtype=np.uint8)
        magnitudes = np.full(signs.shape, self.magnitude, dtype=np.uint8)
        for (flip_chunk, row, column), value in self.flips.items():
            if flip_chunk == chunk and value:
                signs[row, column] ^= 1
        for (mag_chunk, row, column), value in self.magnitudes.items():
            if mag_chunk == chunk:
                magnitudes[row, column] = value
        return signs, magnitudes
