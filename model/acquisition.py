#!/usr/bin/env python3
"""Bit-exact model of the acquisition engine: capture, FFT, power accumulation and peak search."""

import sys

POINTS = 1024
STAGES = 10
BUTTERFLIES = POINTS // 2
TWIDDLE_ENTRIES = 256
SPECTRUM_BINS = POINTS
MAX_PEAKS = 8

SAMPLE_BITS = 16
TWIDDLE_ONE = 32767
TWIDDLE_FRACTION_BITS = 15
POWER_MAX = (1 << 32) - 1
TIME_MASK = (1 << 48) - 1

# cycles from the start strobe to the first cycle whose sample can be captured
START_TO_CAPTURE = 2

# edges from the edge that captures a block's last sample to the edge of its last spectrum write
BLOCK_CYCLES = STAGES * BUTTERFLIES + 8

# edges from a block's last spectrum write to the edge that raises peaks.valid
SEARCH_CYCLES = SPECTRUM_BINS + 3

# mem_rsp.ack is high this many cycles after the cycle that issues an access, and an idle engine issues a
# request one cycle after it first sees it, while its clock gate opens
ACCESS_CYCLES = 4
GATE_OPEN_CYCLES = 1


def bit_reverse(value, bits=STAGES):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bank_map(index):
    """Bank and word of an FFT index: bank bit 0 is the index parity, bank bit 1 is index bit 9."""
    parity = bin(index).count("1") & 1
    return ((index >> 9) << 1) | parity, (index >> 1) & 0xFF


def butterfly_indices(stage, butterfly):
    low = butterfly & ((1 << stage) - 1)
    upper = (butterfly >> stage) << (stage + 1)
    first = upper | low
    exponent = (low << (STAGES - 1 - stage)) & (BUTTERFLIES - 1)
    return first, first | (1 << stage), exponent


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def twiddle_table():
    """Default table: cosine and sine of 2 pi k / 1024 for k = 0 to 255, rounded, 1.0 stored as 32,767."""
    import math

    table = []
    for k in range(TWIDDLE_ENTRIES):
        angle = 2.0 * math.pi * k / POINTS
        cosine = int(math.floor(TWIDDLE_ONE * math.cos(angle) + 0.5))
        sine = int(math.floor(TWIDDLE_ONE * math.sin(angle) + 0.5))
        table.append(pack_sample(cosine, sine))
    return table


def saturate(value, bits=SAMPLE_BITS):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class Counts:
    def __init__(self):
        self.saturated = 0
        self.accumulate_saturated = 0


def twiddle_product(b, word, second_quadrant):
    """W b at full precision (15 fraction bits), W = cos - j sin, quadrant two as -j times quadrant one."""
    cosine, sine = unpack_sample(word)
    b_in_phase, b_quadrature = b
    real = cosine * b_in_phase + sine * b_quadrature
    imaginary = cosine * b_quadrature - sine * b_in_phase
    if second_quadrant:
        return imaginary, -real
    return real, imaginary


def halve(full, counts=None):
    # round half up, then saturate to 16 bits
    rounded = (full + (1 << TWIDDLE_FRACTION_BITS)) >> (TWIDDLE_FRACTION_BITS + 1)
    result = saturate(rounded)
    if counts is not None and result != rounded:
        counts.saturated += 1
    return result


def butterfly(a, b, word, second_quadrant, counts=None):
    real, imaginary = twiddle_product(b, word, second_quadrant)
    a_real = a[0] << TWIDDLE_FRACTION_BITS
    a_imaginary = a[1] << TWIDDLE_FRACTION_BITS
    x = (halve(a_real + real, counts), halve(a_imaginary + imaginary, counts))
    y = (halve(a_real - real, counts), halve(a_imaginary - imaginary, counts))
    return x, y


def fft_block(samples, table, counts=None):
    """1,024 samples in time order, as (I, Q) pairs or complex integers, -> 1,024 (I, Q) bins in natural order.

    The bins are the DFT scaled by 1/1024, computed exactly as the engine does from the 256 twiddle words.
    """
    assert len(samples) == POINTS and len(table) == TWIDDLE_ENTRIES
    data = [None] * POINTS
    for time, sample in enumerate(samples):
        if isinstance(sample, complex):
            sample = (int(sample.real), int(sample.imag))
        data[bit_reverse(time)] = (saturate(sample[0]), saturate(sample[1]))
    for stage in range(STAGES):
        for number in range(BUTTERFLIES):
            first, second, exponent = butterfly_indices(stage, number)
            word = table[exponent % TWIDDLE_ENTRIES]
            data[first], data[second] = butterfly(data[first], data[second], word, exponent >= TWIDDLE_ENTRIES,
                                                  counts)
    return data


def power(bin_value):
    return bin_value[0] * bin_value[0] + bin_value[1] * bin_value[1]


def accumulate(spectrum, bins, first, counts=None):
    """Adds the powers of one block, saturating at 2^32 - 1; the first block of a run writes them."""
    result = []
    for index, bin_value in enumerate(bins):
        total = power(bin_value) if first else spectrum[index] + power(bin_value)
        if total > POWER_MAX:
            total = POWER_MAX
            if counts is not None:
                counts.accumulate_saturated += 1
        result.append(total)
    return result


def spectrum_word(spectrum, bank, word):
    """64-bit word of a spectrum bank: bin k in bits 31:0 and bin k + 512 in bits 63:32, k = 2 word + bank."""
    k = 2 * word + bank
    return (spectrum[k + BUTTERFLIES] << 32) | spectrum[k]


def peaks(spectrum, requested):
    """The strongest bins, power descending, the lower bin first on equal power; at most eight."""
    order = sorted(range(SPECTRUM_BINS), key=lambda index: (-spectrum[index], index))
    chosen = order[: min(requested, MAX_PEAKS)]
    return list(chosen), [spectrum[index] for index in chosen]


class Run:
    """One acquisition run, cycle by cycle from the start strobe.

    Cycle n is the clock period that ends with edge n. stream(cycle) gives (valid, i, q) of the chosen channel in a
    cycle and time(cycle) the time base value in it. The start strobe is high in start_cycle, and peaks.valid is
    high in strobe_cycle. busy is high from start_cycle + 1 to strobe_cycle - 1.
    """

    def __init__(self, stream, start_cycle, blocks, requested_peaks, table, channel=0, time=lambda cycle: cycle,
                 counts=None):
        # a block count of 0 stands for 65,536, and the event carries both counts as given
        self.blocks = blocks
        self.count = requested_peaks
        self.captured = []
        self.capture_cycles = []
        self.written_cycles = []
        self.spectra = []
        self.spectrum = [0] * SPECTRUM_BINS
        block_times = []
        cycle = start_cycle + START_TO_CAPTURE
        for number in range(blocks or 1 << 16):
            samples = []
            cycles = []
            while len(samples) < POINTS:
                valid, in_phase, quadrature = stream(cycle)
                if valid:
                    samples.append((in_phase, quadrature))
                    cycles.append(cycle)
                cycle += 1
            last_capture = cycle - 1
            written = last_capture + BLOCK_CYCLES
            self.captured.append(samples)
            self.capture_cycles.append(cycles)
            self.written_cycles.append(written)
            bins = fft_block(samples, table, counts)
            self.spectrum = accumulate(self.spectrum, bins, number == 0, counts)
            self.spectra.append(self.spectrum)
            self.tag_captured = time(last_capture) & TIME_MASK
            self.tag_written = time(written) & TIME_MASK
            block_times.append((self.tag_written - self.tag_captured) & 0xFFFF)
            cycle = written + 1
        self.strobe_cycle = written + SEARCH_CYCLES + 1
        self.max_block_cycles = max(block_times)
        self.channel = channel
        index, value = peaks(self.spectrum, self.count)
        self.index = index + [0] * (MAX_PEAKS - len(index))
        self.power = value + [0] * (MAX_PEAKS - len(value))


def self_test():
    import numpy as np

    table = twiddle_table()
    assert unpack_sample(table[0]) == (TWIDDLE_ONE, 0)
    assert all(bank_map(first)[0] != bank_map(second)[0]
               for stage in range(STAGES) for number in range(BUTTERFLIES)
               for first, second, _ in [butterfly_indices(stage, number)])
    assert sorted(bank_map(index) for index in range(POINTS)) == [(bank, word) for bank in range(4)
                                                                   for word in range(256)]
    assert halve(1 << 15) == 1 and halve((1 << 15) - 1) == 0 and halve(-(1 << 15)) == 0
    assert halve(-(1 << 15) - 1) == -1

    generator = np.random.default_rng(3)
    worst = 0.0
    squared = 0.0
    for trial in range(4):
        amplitude = 16000 if trial else 32767
        values = generator.integers(-amplitude, amplitude + 1, size=(POINTS, 2))
        samples = [(int(i), int(q)) for i, q in values]
        bins = fft_block(samples, table)
        reference = np.fft.fft(values[:, 0] + 1j * values[:, 1]) / POINTS
        error = np.array([complex(*bin_value) for bin_value in bins]) - reference
        worst = max(worst, np.max(np.abs(error.real)), np.max(np.abs(error.imag)))
        squared += np.mean(np.abs(error) ** 2) / 4

    # a tone at bin 37 lands in bin 37 with its full amplitude
    tone = [(int(round(20000 * np.cos(2 * np.pi * 37 * n / POINTS))),
             int(round(20000 * np.sin(2 * np.pi * 37 * n / POINTS)))) for n in range(POINTS)]
    bins = fft_block(tone, table)
    strongest, _ = peaks(accumulate([0] * POINTS, bins, True), 1)
    if strongest != [37] or abs(bins[37][0] - 20000) > 4:
        print("FAIL tone gave bin %d with %s" % (strongest[0], bins[strongest[0]]))
        return 1

    if worst > 3.0:
        print("FAIL largest error %.3f LSB against numpy's FFT / 1024" % worst)
        return 1

    # full-scale DC saturates the power sum on the third block
    counts = Counts()
    dc = [(-32768, -32768)] * POINTS
    bins = fft_block(dc, table, counts)
    spectrum = accumulate([0] * POINTS, bins, True, counts)
    for _ in range(2):
        spectrum = accumulate(spectrum, bins, False, counts)
    if spectrum[0] != POWER_MAX or counts.accumulate_saturated != 1:
        print("FAIL full-scale DC gave %d" % spectrum[0])
        return 1

    print("PASS largest error %.3f LSB, rms %.3f LSB against numpy's FFT / 1024; block %d cycles"
          % (worst, (squared / 4) ** 0.5, BLOCK_CYCLES))
    return 0


if __name__ == "__main__":
    sys.exit(self_test())
