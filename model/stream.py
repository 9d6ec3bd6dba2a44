# ==========================================================================
# stream.py : port streams, model runs and case files
# ==========================================================================

import os

import numpy as np

from channel import GaussianChannel, InjectionChannel
from ebro import EbroFec
from encoder import ZipperEncoder
from zipper import HALF

RESET_CYCLES = 48
RELEASE_IDLE = 2
DRAIN_CYCLES = 48
IN_DIGITS = 257
OUT_DIGITS = 65
REGISTER_NAMES = ("ID", "CTRL", "STATUS", "CHASE_MAX", "CORRECTED", "UNCORRECTABLE", "HELD",
                  "STALLS", "CHASE_COMMITS", "CHASE_DROPS", "RACE_DROPS", "LATE_FLIPS",
                  "BEATS", "CLEAR")


class Line:
    """Encoder and channel that deliver the line one chunk at a time."""

    def __init__(self, seed, sigma=None, injection=None):
        self.rng = np.random.default_rng(seed)
        self.encoder = ZipperEncoder(self.rng)
        self.gaussian = GaussianChannel(self.rng, sigma) if sigma is not None else None
        self.injection = injection if injection is not None else InjectionChannel()
        self.sent = []
        self.signs = []
        self.magnitudes = []

    def next_chunk(self):
        chunk = len(self.sent)
        self.encoder.next_chunk()
        real = self.encoder.real[chunk]
        if self.gaussian is not None:
            signs, magnitudes = self.gaussian.transmit(real)
        else:
            signs, magnitudes = self.injection.transmit_chunk(chunk, real)
        self.sent.append(real)
        self.signs.append(signs)
        self.magnitudes.append(magnitudes)
        return chunk

    def beat(self, chunk, index):
        rows = slice(2 * index, 2 * index + 2)
        return self.signs[chunk][rows], self.magnitudes[chunk][rows]


class Stream:
    """Port inputs, one entry for each rising edge of clk."""

    def __init__(self, seed=0):
        self.lines = []
        self.rng = np.random.default_rng(seed + 1000)
        self.sent_by_cycle = {}
        self.chunk_since_reset = {}
        self.beats_since_reset = 0

    def reset(self, cycles):
        self.beats_since_reset = 0
        for _ in range(cycles):
            self.lines.append((0, 0, None, None))
        for _ in range(RELEASE_IDLE):
            self.lines.append((1, 0, None, None))

    def idle(self, cycles, junk=False):
        for _ in range(cycles):
            if junk:
                signs = self.rng.integers(0, 2, size=(2, HALF), dtype=np.uint8)
                magnitudes = self.rng.integers(0, 8, size=(2, HALF), dtype=np.uint8)
                self.lines.append((1, 0, signs, magnitudes))
            else:
                self.lines.append((1, 0, None, None))

    def beat(self, line, chunk, index):
        signs, magnitudes = line.beat(chunk, index)
        self.sent_by_cycle[len(self.lines)] = (line, chunk, index)
        self.chunk_since_reset[len(self.lines)] = self.beats_since_reset // 16
        self.beats_since_reset += 1
        self.lines.append((1, 1, signs, magnitudes))

    def chunks(self, line, count, gap_probability=0.0, junk=False):
        for _ in range(count):
            chunk = line.next_chunk()
            for index in range(16):
                while gap_probability and self.rng.random() < gap_probability:
                    self.idle(1, junk)
                self.beat(line, chunk, index)

    def __len__(self):
        return len(self.lines)


def run(stream, decoders=4, ctrl=3, idealized_chase=False, trace=None, extra=0):
    model = EbroFec(decoders=decoders, ctrl=ctrl, idealized_chase=idealized_chase, trace=trace)
    outputs = []
    for rst_n, valid, signs, magnitudes in stream.lines:
        outputs.append(model.step(rst_n, valid, signs, magnitudes))
    settled = model.registers()
    for _ in range(extra):
        model.step(1, 0)
    return model, outputs, settled


# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

def _bits_value(bits):
    flat = np.asarray(bits, dtype=np.uint8).reshape(-1)[::-1]
    return int.from_bytes(np.packbits(flat).tobytes(), "big") >> ((-len(flat)) % 8)


def input_word(rst_n, valid, signs, magnitudes):
    value = (rst_n << 1 | valid) << 1024
    if signs is not None:
        value |= _bits_value(signs)
        packed = 0
        for index, magnitude in enumerate(np.asarray(magnitudes).reshape(-1).tolist()):
            packed |= int(magnitude) << (3 * index)
        value |= packed << 256
    return value


def write_case(directory, name, stream, outputs, registers, ctrl):
    count = len(stream.lines)
    with open(os.path.join(directory, name + ".in.hex"), "w") as handle:
        handle.write("%0*x\n" % (IN_DIGITS, count))
        for line in stream.lines:
            handle.write("%0*x\n" % (IN_DIGITS, input_word(*line)))
    with open(os.path.join(directory, name + ".out.hex"), "w") as handle:
        handle.write("%0*x\n" % (OUT_DIGITS, count))
        for valid, data in outputs:
            handle.write("%0*x\n" % (OUT_DIGITS, (valid << 256 | data) if valid else 0))
    with open(os.path.join(directory, name + ".regs.hex"), "w") as handle:
        for value in registers:
            handle.write("%08x\n" % value)
    with open(os.path.join(directory, name + ".cfg.hex"), "w") as handle:
        handle.write("%08x\n" % ctrl)


def read_case(directory, name):
    def lines(suffix):
        with open(os.path.join(directory, name + suffix)) as handle:
            return [int(text, 16) for text in handle.read().split()]
    inputs = lines(".in.hex")
    outputs = lines(".out.hex")
    return inputs[1:1 + inputs[0]], outputs[1:1 + outputs[0]], lines(".regs.hex"), lines(".cfg.hex")[0]


def decoded_errors(stream, outputs, slots, first_chunk=7):
    """Output bits that differ from the transmitted data, and bits compared.

    Bits of the first seven chunks after a reset are skipped by default,
    because some of them have no decoded row at all.
    """
    errors = 0
    compared = 0
    for cycle, (valid, data) in enumerate(outputs):
        if not valid:
            continue
        source = stream.sent_by_cycle.get(cycle - 6)
        assert source is not None, "output without a beat six cycles earlier"
        line, chunk, index = source
        if stream.chunk_since_reset[cycle - 6] - slots < first_chunk:
            continue
        sent = line.sent[chunk - slots][2 * index:2 * index + 2]
        errors += bin(data ^ _bits_value(sent)).count("1")
        compared += 2 * HALF
    return errors, compared
