#!/usr/bin/env python3
"""Bit-exact, cycle-accurate model of the tracking channel; running it runs the self-test."""

import math
import sys
from dataclasses import dataclass, field

try:
    from model import loop_filter as lf
    from model.sine_table import TABLE
except ImportError:
    import loop_filter as lf
    from sine_table import TABLE

NCO_W = 48
FRAC_W = 24
PHASE_W = NCO_W + FRAC_W
COUNT_W = 64
CIC_W = 52
TIME_W = 48
ERR_W = 24
SNR_W = 64

MASK_PHASE = (1 << PHASE_W) - 1
MASK_COUNT = (1 << COUNT_W) - 1
MASK_CIC = (1 << CIC_W) - 1
MASK_TIME = (1 << TIME_W) - 1
MASK48 = (1 << 48) - 1
MASK_SNR = (1 << SNR_W) - 1

PI_Q8 = 804
SQUARE_STEPS = 8
LATE_LEAD = 16

# cycle offsets between the ports
SAMPLE_TO_BASEBAND = 9
BASEBAND_TO_ERROR = 2
BASEBAND_TO_LOOP_EVENT = 11
BASEBAND_TO_SNR_EVENT = 10


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def round_convergent(value, shift):
    """Round value / 2^shift to the nearest integer, ties to even."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1)) - 1 + ((value >> shift) & 1)) >> shift


# phase to amplitude converter, one function per pipeline stage

def converter_stage1(phase20):
    octant = phase20 >> 17
    rest = phase20 & 0x1FFFF
    if octant & 1:
        rest ^= 0x1FFFF
    index = rest >> 10
    fine = rest & 0x3FF
    delta = 2 * fine - 1023
    slope = (delta * PI_Q8) >> 6
    sine, cosine = TABLE[index]
    return octant, sine, cosine, slope


def converter_stage2(stage1):
    octant, sine, cosine, slope = stage1
    return octant, (sine << 22) + slope * cosine, (cosine << 22) - slope * sine


def converter_stage3(stage2):
    octant, sum_sine, sum_cosine = stage2
    s = round_convergent(sum_sine, 25)
    c = round_convergent(sum_cosine, 25)
    if (octant ^ (octant >> 1)) & 1:
        s, c = c, s
    if octant & 4:
        s = -s
    if ((octant >> 1) ^ (octant >> 2)) & 1:
        c = -c
    return saturate(s, 16), saturate(c, 16)


def phase_to_amplitude(phase20):
    """Sine and cosine of the phase (top 20 bits) as the converter's pipeline gives them."""
    return converter_stage3(converter_stage2(converter_stage1(phase20)))


def cic_output(y, shift):
    return saturate(round_convergent(signed(y, CIC_W), shift), 16)


# saturation paths of the output requantization
CLIP_NONE = 0
CLIP_RANGE = 1
CLIP_CARRY = 2


def cic_saturation(y, shift):
    """The path by which cic_output saturates y, if any.

    CLIP_RANGE: the shifted value before rounding lies outside the 16-bit range. CLIP_CARRY: it is 32,767 and
    rounding carries it over. A truncated value of -32,769 counts as out of range even where rounding would
    bring it back to -32,768.
    """
    value = signed(y, CIC_W)
    truncated = value >> shift
    if not -(1 << 15) <= truncated < (1 << 15):
        return CLIP_RANGE
    if shift and truncated == (1 << 15) - 1 and (value >> (shift - 1)) & 1:
        return CLIP_CARRY
    return CLIP_NONE


@dataclass
class ChannelConfig:
    """One channel's configuration as cfg_regs drives it (chan_cfg_t)."""
    enable: int = 0
    cic_ratio: int = 8
    cic_shift: int = 0
    pd_interval: int = 1
    k1: int = 0
    k2: int = 0
    k3: int = 0
    s1: int = 0
    s2: int = 0
    s3: int = 0
    loop_closed: int = 0
    report_every: int = 0
    snr_half: int = 1
    snr_symbols: int = 1


@dataclass
class Predict:
    """A predict write (predict_t with write = 1); 48-bit raw fields."""
    phase: int
    freq: int
    rate: int
    tag: int


@dataclass
class LoopEvent:
    valid: int = 0
    latency: int = 0
    error: int = 0
    amplitude: int = 0
    tag_start: int = 0
    tag_end: int = 0


@dataclass
class SnrEvent:
    valid: int = 0
    sum_sq: int = 0
    diff_sq: int = 0


@dataclass
class Status:
    phase_count: int = 0
    freq: int = 0
    latency_max: int = 0
    update_count: int = 0
    predict_pending: int = 0


@dataclass
class ChannelPorts:
    bb_valid: int = 0
    bb_i: int = 0
    bb_q: int = 0
    bb_saturation: tuple = (CLIP_NONE, CLIP_NONE)
    err_valid: int = 0
    err: int = 0
    stopped: int = 1
    status: Status = field(default_factory=Status)
    loop_event: LoopEvent = field(default_factory=LoopEvent)
    snr_event: SnrEvent = field(default_factory=SnrEvent)
    predict_applied: int = 0
    predict_late: int = 0


class Channel:
    """All registers of one channel, as they stand after the synchronized reset."""

    def __init__(self, channel=0):
        self.channel = channel

        # control on the free clock
        self.enable_q = 0
        self.gate_open = 1
        self.running = 0
        self.pending = 0
        self.due = 0
        self.applied_event = 0
        self.late_event = 0
        self.shadow_phase = 0
        self.shadow_freq = 0
        self.shadow_rate = 0
        self.shadow_tag_early = 0

        # fields taken at the start
        self.ratio = 0
        self.shift = 0
        self.interval = 0
        self.half = 0
        self.symbols = 0

        # oscillator and phase count
        self.phase = 0
        self.freq = 0
        self.rate = 0
        self.corr = 0
        self.next_phase = 0
        self.count = 0
        self.previous = 0
        self.delta = 0

        # sample delay and converter
        self.delay = [(0, 0, 0)] * 4
        self.converter1 = converter_stage1(0)
        self.converter2 = converter_stage2(self.converter1)
        self.sine, self.cosine = phase_to_amplitude(0)

        # mixer
        self.sum_valid = 0
        self.sum_i = 0
        self.sum_q = 0
        self.mix_valid = 0
        self.mix_i = 0
        self.mix_q = 0

        # CIC
        self.integrator_i = [0, 0, 0, 0]
        self.integrator_q = [0, 0, 0, 0]
        self.decimation_count = 0
        self.comb_open = 1
        self.comb_due = 0
        self.history_i = [0, 0, 0, 0]
        self.history_q = [0, 0, 0, 0]
        self.comb_i = 0
        self.comb_q = 0
        self.comb_valid = 0
        self.bb_valid = 0
        self.bb_i = 0
        self.bb_q = 0
        self.bb_saturation = (CLIP_NONE, CLIP_NONE)

        # phase detector
        self.detector_count = 0
        self.detector_last = 0
        self.detector_restart = 1
        self.detector_sum_i = 0
        self.detector_sum_q = 0
        self.err_due = 0
        self.err_valid = 0
        self.err = 0
        self.amplitude = 0
        self.start_time = 0

        # update monitor
        self.slots = [(0, 0, 0), (0, 0, 0)]
        self.write_slot = 0
        self.read_slot = 0
        self.reached = [0, 0, 0, 0]
        self.event = LoopEvent()
        self.latency_max = 0
        self.update_count = 0

        # SNR estimator
        self.snr_open = 1
        self.half_sum = 0
        self.half_restart = 1
        self.half_count = 0
        self.second_half = 0
        self.first_half_sum = 0
        self.first_done = 0
        self.symbol_done = 0
        self.symbol_sum = 0
        self.symbol_diff = 0
        self.square_step = 0
        self.product = 0
        self.square = 0
        self.sum_sq = 0
        self.diff_sq = 0
        self.symbol_count = 0
        self.first_symbol = 1
        self.snr_valid = 0

    def outputs(self):
        return ChannelPorts(
            bb_valid=self.bb_valid,
            bb_i=self.bb_i,
            bb_q=self.bb_q,
            bb_saturation=self.bb_saturation,
            err_valid=self.err_valid,
            err=self.err,
            stopped=int(not self.running),
            status=Status(
                phase_count=self.count,
                freq=self.freq >> FRAC_W,
                latency_max=self.latency_max,
                update_count=self.update_count,
                predict_pending=self.pending,
            ),
            loop_event=LoopEvent(**vars(self.event)),
            snr_event=SnrEvent(self.snr_valid, self.sum_sq, self.diff_sq),
            predict_applied=self.applied_event,
            predict_late=self.late_event,
        )

    def clock(self, sample_valid, sample_i, sample_q, time_now, cfg, predict=None,
              corr_valid=0, corr=0, latency_clear=0):
        running = self.running
        clear = not running
        gate = self.gate_open

        # predicts, free clock
        write = predict is not None
        late = write and signed(predict.tag - time_now, TIME_W) < LATE_LEAD
        accept = write and not late
        apply = self.due
        load = apply and self.enable_q
        start = load and not running
        pending = int(accept or (self.pending and not apply))
        due = int(self.pending and not apply and not accept
                  and self.shadow_tag_early == time_now)
        shadow = (self.shadow_phase, self.shadow_freq, self.shadow_rate)
        if accept:
            self.shadow_phase = predict.phase & MASK48
            self.shadow_freq = predict.freq & MASK48
            self.shadow_rate = predict.rate & MASK48
            self.shadow_tag_early = (predict.tag - 1) & MASK_TIME
        self.pending = pending
        self.due = due
        self.late_event = int(late)
        self.applied_event = int(load)
        self.running = int(self.enable_q and (running or apply))
        self.gate_open = int(cfg.enable or self.enable_q or running)
        self.enable_q = int(cfg.enable)

        if gate:
            self._gated(sample_valid, sample_i, sample_q, time_now, cfg, corr_valid, corr,
                        latency_clear, running, clear, load, start, shadow)

    def _gated(self, sample_valid, sample_i, sample_q, time_now, cfg, corr_valid, corr,
               latency_clear, running, clear, load, start, shadow):
        taken = int(bool(sample_valid and running))

        # fields taken at the start
        fields = (self.ratio, self.shift, self.interval, self.half, self.symbols)
        ratio, shift, interval, half, symbols = fields
        if start:
            fields = (cfg.cic_ratio, cfg.cic_shift, cfg.pd_interval, cfg.snr_half, cfg.snr_symbols)
        elif clear:
            fields = (0, 0, 0, 0, 0)

        # oscillator
        step = (self.phase + self.freq + self.corr) & MASK_PHASE
        next_phase = step >> (PHASE_W - 20)
        if load:
            nco = (shadow[0] << FRAC_W, shadow[1] << FRAC_W, signed(shadow[2], NCO_W))
        elif clear:
            nco = (0, 0, 0)
        elif taken:
            nco = (step, (self.freq + self.rate) & MASK_PHASE, self.rate)
        else:
            nco = (self.phase, self.freq, self.rate)
        new_corr = self.corr
        if clear:
            new_corr = 0
        elif corr_valid:
            new_corr = signed(corr, PHASE_W)

        # phase count, two edges behind the phase
        previous = shadow[0] if start else self.phase >> FRAC_W
        delta = 0 if clear else ((self.phase >> FRAC_W) - self.previous) & MASK48
        count = 0 if clear else (self.count + signed(self.delta, NCO_W)) & MASK_COUNT

        # converter and sample delay
        converter1 = converter_stage1(self.next_phase)
        converter2 = converter_stage2(self.converter1)
        sine, cosine = converter_stage3(self.converter2)
        delay = [(taken, sample_i, sample_q)] + [(0 if clear else v, i, q) for v, i, q in self.delay[:3]]

        # mixer
        valid, xi, xq = self.delay[3]
        sum_valid = 0 if clear else valid
        sum_i = xi * self.cosine + xq * self.sine
        sum_q = xq * self.cosine - xi * self.sine
        mix_valid = 0 if clear else self.sum_valid
        mix_i = saturate(round_convergent(self.sum_i, 15), 16)
        mix_q = saturate(round_convergent(self.sum_q, 15), 16)

        # CIC integrators and decimation
        last = self.mix_valid and self.decimation_count == (ratio - 1) & 0x3FF
        if clear:
            integrator_i = [0, 0, 0, 0]
            integrator_q = [0, 0, 0, 0]
            decimation_count = 0
        elif self.mix_valid:
            integrator_i = [(a + b) & MASK_CIC for a, b in zip(self.integrator_i, [self.mix_i] + self.integrator_i[:3])]
            integrator_q = [(a + b) & MASK_CIC for a, b in zip(self.integrator_q, [self.mix_q] + self.integrator_q[:3])]
            decimation_count = 0 if last else (self.decimation_count + 1) & 0x3FF
        else:
            integrator_i = self.integrator_i
            integrator_q = self.integrator_q
            decimation_count = self.decimation_count
        comb_open = int(bool(clear or last))
        comb_due = 0 if clear else int(bool(last))

        # comb section, behind its own gate
        comb_i, comb_q = self.comb_i, self.comb_q
        history_i, history_q = self.history_i, self.history_q
        if self.comb_open:
            if clear:
                comb_i = comb_q = 0
                history_i = history_q = [0, 0, 0, 0]
            else:
                comb_i = self._comb(self.integrator_i[3], self.history_i)
                comb_q = self._comb(self.integrator_q[3], self.history_q)
                history_i = [self.integrator_i[3]] + self.history_i[:3]
                history_q = [self.integrator_q[3]] + self.history_q[:3]
        comb_valid = 0 if clear else self.comb_due
        bb_valid = 0 if clear else self.comb_valid
        bb_i = cic_output(self.comb_i, shift)
        bb_q = cic_output(self.comb_q, shift)
        bb_saturation = (cic_saturation(self.comb_i, shift), cic_saturation(self.comb_q, shift))

        # phase detector
        hit = self.comb_valid and self.detector_count == (interval - 1) & 0xFFFF
        if clear:
            detector_count = 0
        elif self.comb_valid:
            detector_count = 0 if hit else (self.detector_count + 1) & 0xFFFF
        else:
            detector_count = self.detector_count
        detector_last = 0 if clear else int(bool(hit))
        start_time = (time_now & 0xFF) if hit else self.start_time
        detector_sum_i, detector_sum_q, detector_restart = self.detector_sum_i, self.detector_sum_q, self.detector_restart
        if self.bb_valid:
            detector_sum_i = signed((0 if self.detector_restart else self.detector_sum_i) + self.bb_i, 32)
            detector_sum_q = signed((0 if self.detector_restart else self.detector_sum_q) + self.bb_q, 32)
            detector_restart = self.detector_last
        if clear:
            detector_restart = 1
        err_due = 0 if clear else self.detector_last
        err_valid = 0 if clear else self.err_due
        err, amplitude = self.err, self.amplitude
        slots = list(self.slots)
        write_slot = self.write_slot
        if clear:
            err = amplitude = 0
        elif self.err_due:
            err = saturate(self.detector_sum_q, ERR_W)
            amplitude = saturate(self.detector_sum_i, ERR_W)

        # update monitor
        if clear:
            write_slot = 0
        elif self.err_valid:
            slots[self.write_slot] = (self.err, self.amplitude, self.start_time)
            write_slot ^= 1
        reached = [0, 0, 0, 0] if clear else [int(bool(corr_valid)), *self.reached[:3]]
        arrive = self.reached[3] and not clear
        head = self.slots[self.read_slot]
        latency = (time_now - head[2]) & 0xFF
        event = LoopEvent(**vars(self.event))
        event.valid = int(bool(arrive))
        read_slot = self.read_slot
        if clear:
            read_slot = 0
        elif arrive:
            event = LoopEvent(1, latency, head[0], head[1], (time_now - latency) & MASK_TIME, time_now)
            read_slot ^= 1
        latency_max = self.latency_max
        update_count = self.update_count
        if clear:
            latency_max = 0
            update_count = 0
        elif arrive:
            latency_max = latency if latency_clear else max(latency, self.latency_max)
            update_count = (update_count + 1) & 0xFFFFFFFF
        elif latency_clear:
            latency_max = 0

        # SNR estimator sequencing, channel clock
        half_end = self.bb_valid and self.half_count == (half - 1) & 0xFFFF
        symbol_end = self.square_step == SQUARE_STEPS and self.symbol_count == (symbols - 1) & 0xFFFF
        if clear:
            flags = (0, 0, 0, 0)
        else:
            if self.symbol_done:
                square_step = 1
            elif self.square_step:
                square_step = (self.square_step + 1) % (SQUARE_STEPS + 1)
            else:
                square_step = 0
            flags = (int(bool(half_end and not self.second_half)),
                     int(bool(half_end and self.second_half)),
                     square_step, int(bool(symbol_end)))
        snr_open = int(bool(clear or self.comb_valid or self.bb_valid or self.symbol_done
                            or 0 < self.square_step < SQUARE_STEPS))

        # SNR estimator data, behind its own gate
        if self.snr_open:
            self._snr_data(clear, half_end, symbol_end)

        # commit
        self.ratio, self.shift, self.interval, self.half, self.symbols = fields
        self.phase, self.freq, self.rate = nco
        self.next_phase = next_phase
        self.corr = new_corr
        self.previous = previous
        self.delta = delta
        self.count = count
        self.converter1, self.converter2 = converter1, converter2
        self.sine, self.cosine = sine, cosine
        self.delay = delay
        self.sum_valid, self.sum_i, self.sum_q = sum_valid, sum_i, sum_q
        self.mix_valid, self.mix_i, self.mix_q = mix_valid, mix_i, mix_q
        self.integrator_i, self.integrator_q = integrator_i, integrator_q
        self.decimation_count = decimation_count
        self.comb_open = comb_open
        self.comb_due = comb_due
        self.comb_i, self.comb_q = comb_i, comb_q
        self.history_i, self.history_q = history_i, history_q
        self.comb_valid = comb_valid
        self.bb_valid, self.bb_i, self.bb_q = bb_valid, bb_i, bb_q
        self.bb_saturation = bb_saturation
        self.detector_count = detector_count
        self.detector_last = detector_last
        self.start_time = start_time
        self.detector_sum_i, self.detector_sum_q, self.detector_restart = detector_sum_i, detector_sum_q, detector_restart
        self.err_due = err_due
        self.err_valid = err_valid
        self.err, self.amplitude = err, amplitude
        self.slots = slots
        self.write_slot = write_slot
        self.reached = reached
        self.event = event
        self.read_slot = read_slot
        self.latency_max = latency_max
        self.update_count = update_count
        self.first_done, self.symbol_done, self.square_step, self.snr_valid = flags
        self.snr_open = snr_open

    @staticmethod
    def _comb(integrator, history):
        return (integrator - 4 * history[0] + 6 * history[1] - 4 * history[2] + history[3]) & MASK_CIC

    def _snr_data(self, clear, half_end, symbol_end):
        if clear:
            self.half_sum = 0
            self.half_restart = 1
            self.half_count = 0
            self.second_half = 0
            self.symbol_count = 0
            self.first_symbol = 1
            self.sum_sq = 0
            self.diff_sq = 0
            return
        step = self.square_step

        if step in (2, 5):
            square = self.product << 32
        elif step in (3, 6):
            square = self.square + (self.product << 17)
        elif step in (4, 7):
            square = self.square + self.product
        else:
            square = self.square
        if step == 5:
            self.sum_sq = self.square if self.first_symbol else min(self.sum_sq + self.square, MASK_SNR)
        if step == SQUARE_STEPS:
            self.diff_sq = self.square if self.first_symbol else min(self.diff_sq + self.square, MASK_SNR)
            self.symbol_count = 0 if symbol_end else (self.symbol_count + 1) & 0xFFFF
            self.first_symbol = int(bool(symbol_end))
        self.square = signed(square, 66)

        # one multiplier: high x high, high x low, low x low of the sum, then of the difference
        if 1 <= step <= 6:
            operand = self.symbol_sum if step <= 3 else self.symbol_diff
            high = operand >> 16
            low = operand & 0xFFFF
            part = (step - 1) % 3
            self.product = (low if part == 2 else high) * (high if part == 0 else low)

        if self.symbol_done:
            self.symbol_sum = self.first_half_sum + self.half_sum
            self.symbol_diff = self.first_half_sum - self.half_sum
        if self.first_done:
            self.first_half_sum = self.half_sum
        if self.bb_valid:
            self.half_sum = signed((0 if self.half_restart else self.half_sum) + self.bb_q, 32)
            self.half_count = 0 if half_end else (self.half_count + 1) & 0xFFFF
            self.half_restart = int(bool(half_end))
            self.second_half ^= int(bool(half_end))


class ChannelBank:
    """The channels of the core with the shared loop filter between them.

    step() takes the inputs of one dsp_clk cycle, returns the port values of that same cycle
    (one ChannelPorts per channel) and then passes the edge that ends it.
    """

    def __init__(self, channels=1):
        self.channels = [Channel(c) for c in range(channels)]
        self.loop = lf.LoopFilter(channels)

    def step(self, sample_valid, sample_i, sample_q, time_now, cfgs, predicts=None, latency_clear=None):
        n = len(self.channels)
        predicts = predicts or [None] * n
        latency_clear = latency_clear or [0] * n
        ports = [ch.outputs() for ch in self.channels]
        stopped = [p.stopped for p in ports]
        corr_valid, corr = self.loop.outputs(cfgs, stopped)
        self.loop.clock(cfgs, [p.err_valid for p in ports], [p.err for p in ports], stopped)
        for c, ch in enumerate(self.channels):
            ch.clock(sample_valid, sample_i, sample_q, time_now, cfgs[c], predicts[c],
                     corr_valid[c], corr, latency_clear[c])
        return ports


# self-test

SAMPLE_RATE = 137.5e6


def hertz_to_freq(hertz):
    return round(hertz / SAMPLE_RATE * (1 << NCO_W)) & MASK48


def hertz_per_second_to_rate(rate):
    return round(rate / SAMPLE_RATE ** 2 * (1 << (NCO_W + FRAC_W))) & MASK48


def gains_third_order(bandwidth, update_samples, detector_gain):
    """Gains and scales of a third-order loop of noise bandwidth `bandwidth` (Hz)."""
    omega = bandwidth / 0.7845 * update_samples / SAMPLE_RATE
    oscillator = 2 * math.pi * update_samples / (1 << (NCO_W + FRAC_W))
    values = (2.4 * omega, 1.1 * omega ** 2, omega ** 3)
    result = []
    for value in values:
        total = value / (detector_gain * oscillator)
        scale = max(0, math.ceil(math.log2(total / (1 << 22))))
        result += [round(total / (1 << scale)), scale]
    return result


def check_converter():
    worst = 0.0
    for phase20 in range(0, 1 << 20, 3):
        s, c = phase_to_amplitude(phase20)
        angle = 2 * math.pi * (phase20 + 0.5) / (1 << 20)
        worst = max(worst, abs(s - 32767 * math.sin(angle)), abs(c - 32767 * math.cos(angle)))
    print(f"converter: largest error {worst:.3f} LSB against 32767 sin and cos")
    return worst < 1.0


def check_saturation():
    import random
    generator = random.Random(3)
    cases = [(65535, 1, CLIP_CARRY), (65534, 1, CLIP_NONE), (65533, 1, CLIP_NONE), (32768, 0, CLIP_RANGE),
             (-32769 & MASK_CIC, 0, CLIP_RANGE), (-65537 & MASK_CIC, 1, CLIP_RANGE), (-65536 & MASK_CIC, 1, CLIP_NONE)]
    ok = all(cic_saturation(y, shift) == kind for y, shift, kind in cases)
    for _ in range(20000):
        shift = generator.randrange(37)
        exact = generator.randrange(-(1 << 16), 1 << 16) << shift
        y = (exact + generator.randrange(-(1 << shift), 1 << shift)) & MASK_CIC
        rounded = round_convergent(signed(y, CIC_W), shift)
        if cic_output(y, shift) != rounded and cic_saturation(y, shift) == CLIP_NONE:
            ok = False
        if cic_saturation(y, shift) == CLIP_NONE and not -(1 << 15) <= rounded < (1 << 15):
            ok = False
    print("CIC saturation paths:", "as expected" if ok else "WRONG")
    return ok


def run_rate_predict():
    bank = ChannelBank(1)
    cfg = ChannelConfig(enable=1, cic_ratio=8, cic_shift=12)
    rate = hertz_per_second_to_rate(1.0)
    start = 40
    freq_at_start = None
    for t in range(start + 20 + 65536 + 2):
        predict = [Predict(0, 0, rate, start)] if t == 3 else None
        ports = bank.step(int(t > start), 0, 0, t, [cfg], predict)
        if t == start + 2:
            freq_at_start = ports[0].status.freq
    grown = ports[0].status.freq - freq_at_start
    expected = 65536 * rate / (1 << FRAC_W)
    print(f"rate predict: 1 Hz/s loads as {rate} x 2^-72 cycle per sample^2, frequency grew "
          f"{grown} LSB in 65,536 samples (exact {expected:.1f})")
    return abs(grown - expected) < 2


def run_loop(closed, cycles=60000, seed=1):
    import random
    generator = random.Random(seed)
    amplitude = 8000
    offset = 3000.0
    ramp = 2.0e7
    ratio = 8
    interval = 16
    detector_gain = amplitude * interval
    k1, s1, k2, s2, k3, s3 = gains_third_order(50e3, ratio * interval, detector_gain)
    cfg = ChannelConfig(enable=1, cic_ratio=ratio, cic_shift=12, pd_interval=interval,
                        k1=k1, k2=k2, k3=k3, s1=s1, s2=s2, s3=s3, loop_closed=int(closed))
    bank = ChannelBank(1)
    start = 40
    carrier = 0.0
    frequency = 25e3
    errors = []
    for t in range(cycles):
        predict = [Predict(0, hertz_to_freq(frequency - offset), 0, start)] if t == 2 else None
        valid = int(t > start and generator.random() < 0.9)
        i = q = 0
        if valid:
            noise_i = generator.gauss(0, 300)
            noise_q = generator.gauss(0, 300)
            i = round(amplitude * math.cos(carrier) + noise_i)
            q = round(amplitude * math.sin(carrier) + noise_q)
            carrier += 2 * math.pi * frequency / SAMPLE_RATE
            frequency += ramp / SAMPLE_RATE
        ports = bank.step(valid, i, q, t, [cfg], predict)
        event = ports[0].loop_event
        if event.valid:
            errors.append(math.degrees(math.atan2(event.error, event.amplitude)))
    quarter = len(errors) // 4

    def rms(values):
        return math.sqrt(sum(e * e for e in values) / len(values))

    head = rms(errors[:quarter])
    tail = rms(errors[-quarter:])
    kind = "closed" if closed else "open"
    print(f"{kind} loop: {len(errors)} updates, phase error {head:.1f} deg rms in the first quarter, "
          f"{tail:.1f} deg rms in the last, latency {ports[0].status.latency_max} edges")
    return tail, ports[0].status.latency_max


def check_offsets():
    bank = ChannelBank(1)
    cfg = ChannelConfig(enable=1, cic_ratio=8, cic_shift=12, snr_half=1, snr_symbols=1)
    start = 20
    last_sample = start + 8
    seen = {}
    baseband_cycles = []
    for t in range(last_sample + 40):
        predict = [Predict(0, 0, 0, start)] if t == 2 else None
        ports = bank.step(int(t > start), 4096, 0, t, [cfg], predict)[0]
        if ports.bb_valid:
            baseband_cycles.append(t)
        if ports.err_valid:
            seen.setdefault("err_valid", t)
        if ports.loop_event.valid:
            seen.setdefault("loop", t)
        if ports.snr_event.valid:
            seen.setdefault("snr", t)
    # the symbol of two halves ends with the second baseband sample
    first, second = baseband_cycles[:2]
    offsets = (first - last_sample, seen.get("err_valid", -1) - first, seen.get("loop", -1) - first,
               seen.get("snr", -1) - second)
    print(f"offsets: baseband {offsets[0]} cycles after the sample; error, loop event and SNR event "
          f"{offsets[1]}, {offsets[2]} and {offsets[3]} cycles after the baseband")
    return offsets == (SAMPLE_TO_BASEBAND, BASEBAND_TO_ERROR, BASEBAND_TO_LOOP_EVENT, BASEBAND_TO_SNR_EVENT)


def self_test():
    ok = check_converter()
    ok &= check_saturation()
    ok &= check_offsets()
    ok &= run_rate_predict()
    open_rms, _ = run_loop(False)
    closed_rms, latency = run_loop(True)
    ok &= open_rms > 30 and closed_rms < 2 and latency == 11
    print("self-test", "passed" if ok else "FAILED")
    return ok


if __name__ == "__main__":
    sys.exit(0 if self_test() else 1)
