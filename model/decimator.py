#!/usr/bin/env python3
"""Bit-exact model of the IF mixer, polyphase decimator and its output rounding."""

import sys

# low-pass taps from model/fir_design.py, symmetric, sum 2^15
TAPS = [
    -13, -31, -34, 15, 130, 257, 272, 41,
    -448, -977, -1121, -431, 1278, 3708, 6117, 7621,
    7621, 6117, 3708, 1278, -431, -1121, -977, -448,
    41, 272, 257, 130, 15, -34, -31, -13,
]

# edges from the input register loading a valid word to out_valid
LATENCY = 5

WORDS = 8
LANES = 4
SAMPLE_BITS = 12
SUM_BITS = 15
OUTPUT_GAIN_BITS = 5
DROP_BITS = SUM_BITS - OUTPUT_GAIN_BITS
OUTPUT_BITS = 16

# mixing by exp(-j pi n / 2): lanes 0 and 2 feed I, lanes 1 and 3 feed Q
LANE_SIGN = [1, -1, -1, 1]


def lane_sample(word, lane):
    value = (word >> (SAMPLE_BITS * lane)) & ((1 << SAMPLE_BITS) - 1)
    if value >= 1 << (SAMPLE_BITS - 1):
        value -= 1 << SAMPLE_BITS
    return value


def round_half_even(value, drop):
    quotient = value >> drop
    remainder = value - (quotient << drop)
    half = 1 << (drop - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def saturate(value, bits=OUTPUT_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class PolyDecimator:
    """Window of the last eight valid words, oldest first, reset to zero."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.window = [0] * WORDS

    def sums(self):
        # tap k weights lane k mod 4 of the word k div 4 places after the oldest
        total = [0, 0]
        for tap, coefficient in enumerate(TAPS):
            lane = tap % LANES
            sample = lane_sample(self.window[tap // LANES], lane)
            total[tap % 2] += LANE_SIGN[lane] * coefficient * sample
        return total

    def push(self, word48):
        self.window = self.window[1:] + [word48 & ((1 << (LANES * SAMPLE_BITS)) - 1)]
        in_phase, quadrature = self.sums()
        return (
            saturate(round_half_even(in_phase, DROP_BITS)),
            saturate(round_half_even(quadrature, DROP_BITS)),
        )


def pack(samples):
    word = 0
    for lane, value in enumerate(samples):
        word |= (value & ((1 << SAMPLE_BITS) - 1)) << (SAMPLE_BITS * lane)
    return word


def self_test():
    import numpy as np

    assert len(TAPS) == 32
    assert all(TAPS[k] == TAPS[31 - k] for k in range(32))
    assert sum(TAPS) == 1 << SUM_BITS
    assert round_half_even(3 << (DROP_BITS - 1), DROP_BITS) == 2
    assert round_half_even(5 << (DROP_BITS - 1), DROP_BITS) == 2
    assert round_half_even(-(3 << (DROP_BITS - 1)), DROP_BITS) == -2
    assert round_half_even(-(1 << (DROP_BITS - 1)), DROP_BITS) == 0

    generator = np.random.default_rng(1)
    count = 4000
    tone = np.round(1500 * np.cos(2 * np.pi * 0.2 * np.arange(4 * count) + 0.3))
    noise = generator.integers(-300, 301, 4 * count)
    samples = np.clip(tone + noise, -2048, 2047).astype(int)

    # float reference: mix, filter, keep every fourth output, scale
    index = np.arange(samples.size)
    mixed = samples * np.array([1, -1j, -1, 1j])[index % 4]
    filtered = np.convolve(mixed, np.array(TAPS, dtype=float))[: samples.size]
    reference = filtered[3::4] * 2.0**OUTPUT_GAIN_BITS / 2**SUM_BITS

    model = PolyDecimator()
    worst = 0.0
    for word_index in range(count):
        in_phase, quadrature = model.push(pack(samples[4 * word_index : 4 * word_index + 4]))
        expected = reference[word_index]
        worst = max(worst, abs(in_phase - expected.real), abs(quadrature - expected.imag))
    if worst > 0.5 + 1e-9:
        print("FAIL largest error %.4f LSB against the float reference" % worst)
        return 1

    # full-scale words whose signs follow the I taps saturate I
    model = PolyDecimator()
    for word_index in range(WORDS):
        lanes = []
        for lane in range(LANES):
            tap = LANES * word_index + lane
            weight = LANE_SIGN[lane] * TAPS[tap]
            lanes.append(2047 if weight > 0 else -2048)
        result = model.push(pack(lanes))
    if result[0] != (1 << (OUTPUT_BITS - 1)) - 1:
        print("FAIL full-scale input gave I = %d" % result[0])
        return 1

    print("PASS largest error %.4f LSB over %d outputs, saturation reached" % (worst, count))
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
