#!/usr/bin/env python3
"""Tap design and response of the decimator's 32-tap low-pass filter."""

import argparse
import sys

import numpy as np

TAP_COUNT = 32
HALF = TAP_COUNT // 2

# band edges in cycles per input sample (fs = 550 MHz)
PASS_EDGE = 0.0625
STOP_EDGE = 0.1875

# relative error weight of the passband against the stopband
PASS_WEIGHT = 0.1

# integer taps sum to exactly 2^SUM_BITS
SUM_BITS = 15

# largest passband ripple allowed while the integer taps are refined, dB
RIPPLE_LIMIT = 0.05


def amplitude_matrix(frequencies):
    # amplitude of a symmetric even-length filter from its upper half taps
    return 2.0 * np.cos(2.0 * np.pi * np.outer(frequencies, np.arange(HALF) + 0.5))


def design_float():
    # Lawson's iteration turns weighted least squares into a near-minimax design
    grid = np.linspace(0.0, 0.5, 4001)
    passband = grid[grid <= PASS_EDGE]
    stopband = grid[grid >= STOP_EDGE]
    frequencies = np.concatenate([passband, stopband])
    desired = np.concatenate([np.ones(passband.size), np.zeros(stopband.size)])
    weight = np.concatenate([np.full(passband.size, PASS_WEIGHT), np.ones(stopband.size)])
    basis = amplitude_matrix(frequencies)
    lawson = np.ones(frequencies.size)
    for _ in range(200):
        root = np.sqrt(weight * lawson)
        half = np.linalg.lstsq(basis * root[:, None], desired * root, rcond=None)[0]
        error = np.abs(basis @ half - desired) * weight
        lawson = lawson * error
        lawson = lawson / lawson.sum()
    return np.concatenate([half[::-1], half])


def response(taps, points=4097):
    frequencies = np.linspace(0.0, 0.5, points)
    upper = np.asarray(taps[HALF:], dtype=float) / 2**SUM_BITS
    return frequencies, amplitude_matrix(frequencies) @ upper


def figures(taps):
    frequencies, amplitude = response(taps)
    magnitude = np.abs(amplitude)
    passband = magnitude[frequencies <= PASS_EDGE]
    stopband = magnitude[frequencies >= STOP_EDGE]
    alias_one = magnitude[np.abs(frequencies - 0.25) <= PASS_EDGE]
    alias_two = magnitude[frequencies >= 0.5 - PASS_EDGE]
    half_power = frequencies[np.argmax(magnitude < 2**-0.5)]
    half_amplitude = frequencies[np.argmax(magnitude < 0.5)]
    return {
        "ripple_db": 20 * np.log10(passband.max() / passband.min()),
        "stop_db": -20 * np.log10(stopband.max()),
        "alias_one_db": -20 * np.log10(alias_one.max()),
        "alias_two_db": -20 * np.log10(alias_two.max()),
        "half_power": half_power,
        "half_amplitude": half_amplitude,
    }


def quantize(taps):
    # round to integers, then put the remainder of the sum on the two centre taps
    scaled = np.round(taps / taps.sum() * 2**SUM_BITS).astype(int)
    remainder = 2**SUM_BITS - scaled.sum()
    scaled[HALF - 1] += remainder // 2
    scaled[HALF] += remainder // 2
    return scaled


def refine(taps):
    # Step each symmetric pair by one against the centre pair while the stopband improves.
    # The sum stays at 2^SUM_BITS, so the DC gain is exact.
    def score(candidate):
        result = figures(candidate)
        if result["ripple_db"] > RIPPLE_LIMIT:
            return -np.inf
        return result["stop_db"]

    best = score(taps)
    improved = True
    while improved:
        improved = False
        for index in range(HALF - 1):
            for step in (1, -1):
                candidate = taps.copy()
                candidate[index] += step
                candidate[TAP_COUNT - 1 - index] += step
                candidate[HALF - 1] -= step
                candidate[HALF] -= step
                value = score(candidate)
                if value > best + 1e-9:
                    best = value
                    taps = candidate
                    improved = True
    return taps


def csd_digits(value):
    digits = []
    position = 0
    while value != 0:
        if value & 1:
            digit = 2 - (value & 3)
            digits.append((position, digit))
            value -= digit
        value >>= 1
        position += 1
    return digits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true", help="compare with the taps of model/decimator.py")
    arguments = parser.parse_args()

    taps = [int(value) for value in refine(quantize(design_float()))]
    result = figures(taps)

    print("taps", taps)
    print("sum %d" % sum(taps))
    print("nonzero CSD digits %d" % sum(len(csd_digits(value)) for value in taps))
    print("passband ripple %.4f dB peak to peak, 0 to %.4f fs" % (result["ripple_db"], PASS_EDGE))
    print("stopband attenuation %.1f dB, %.4f fs to 0.5 fs" % (result["stop_db"], STOP_EDGE))
    print("attenuation %.1f dB over 0.25 fs +- %.4f fs" % (result["alias_one_db"], PASS_EDGE))
    print("attenuation %.1f dB over %.4f fs to 0.5 fs" % (result["alias_two_db"], 0.5 - PASS_EDGE))
    print("-3 dB at %.4f fs, -6 dB at %.4f fs" % (result["half_power"], result["half_amplitude"]))

    if arguments.check:
        sys.path.insert(0, __file__.rsplit("/", 1)[0])
        import decimator

        if list(decimator.TAPS) != taps:
            print("FAIL model taps differ from the design")
            return 1
        print("PASS model taps match the design")
    return 0


if __name__ == "__main__":
    sys.exit(main())
