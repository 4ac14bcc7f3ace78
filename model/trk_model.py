#!/usr/bin/env python3
"""Top-level model of trk_core: the DSP domain cycle by cycle, with its registers and reports."""

import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acquisition as acq  # noqa: E402
import channel as ch  # noqa: E402
import decimator as dec  # noqa: E402
import protocol as p  # noqa: E402

NUM_CHANNELS = 1

# dsp_clk edges from dsp_rst_n rising to the first cycle in which the time base reads 0
TIME_ALIGN = 2

# cycles from an IF word on the port to its decimator output at the channel input: port register,
# repeater, decimator input register and the decimator's latency
IF_TO_CHANNEL = 3 + dec.LATENCY

CHANNEL_FIELDS = {
    p.CH_CIC_RATIO: ("cic_ratio", 8, 512),
    p.CH_CIC_SHIFT: ("cic_shift", 0, 36),
    p.CH_PD_INTERVAL: ("pd_interval", 1, 65535),
    p.CH_REPORT_EVERY: ("report_every", 0, 65535),
    p.CH_SNR_HALF: ("snr_half", 1, 65535),
    p.CH_SNR_SYMBOLS: ("snr_symbols", 1, 65535),
}
GAIN_FIELDS = {p.CH_LOOP_K1: "k1", p.CH_LOOP_K2: "k2", p.CH_LOOP_K3: "k3"}
STATUS_OFFSETS = (p.CH_PHASE_COUNT_LO, p.CH_PHASE_COUNT_HI, p.CH_FREQ_LO, p.CH_FREQ_HI, p.CH_LATENCY_MAX,
                  p.CH_UPDATE_COUNT, p.CH_PREDICT_STATUS, p.CH_CLIP_STATUS)
GLOBAL_READ_ONLY = (p.REG_ID, p.REG_CONFIG, p.REG_TIME_LO, p.REG_TIME_HI, p.REG_ACQ_STATUS, p.REG_ACQ_BLOCK_MAX,
                    p.REG_ACQ_TAG_CAPTURED_LO, p.REG_ACQ_TAG_CAPTURED_HI, p.REG_ACQ_TAG_WRITTEN_LO,
                    p.REG_ACQ_TAG_WRITTEN_HI, p.REG_ACQ_BLOCKS, p.REG_ERROR_COUNT)


class Register:
    """One decoded register address."""

    def __init__(self, address):
        self.address = address
        self.channel = None
        self.offset = None
        if address >= p.CHANNEL_BASE:
            self.channel = (address - p.CHANNEL_BASE) // p.CHANNEL_STRIDE
            self.offset = (address - p.CHANNEL_BASE) % p.CHANNEL_STRIDE

    def exists(self, channels):
        if self.channel is None:
            return self.address in GLOBAL_READ_ONLY or self.address == p.REG_SCRATCH
        if self.channel >= channels:
            return False
        return self.offset <= p.CH_SNR_SYMBOLS or self.offset in STATUS_OFFSETS

    def writable(self):
        if self.channel is None:
            return self.address == p.REG_SCRATCH
        return self.offset <= p.CH_SNR_SYMBOLS


class DspModel:
    """The DSP domain from one release of its reset to the next.

    advance(time) simulates every cycle before `time`. Commands act in the cycle after the last one
    simulated, so a scenario places them by advancing the model first.
    """

    def __init__(self, if_words, channels=NUM_CHANNELS, twiddles=None):
        self.if_words = if_words
        self.channels = channels
        self.time = 0
        self.decimator = dec.PolyDecimator()
        self.pipe = deque([(0, 0, 0)] * IF_TO_CHANNEL)
        self.bank = ch.ChannelBank(channels)
        self.cfg = [ch.ChannelConfig() for _ in range(channels)]
        self.ports = [ch.ChannelPorts() for _ in range(channels)]
        self.predicts = [None] * channels
        self.latency_clear = [0] * channels
        self.clip_status = [0] * channels
        self.clip_clear = [0] * channels
        self.scratch = 0
        self.error_count = 0
        self.snapshots = {}

        # outputs
        self.baseband = [[] for _ in range(channels)]
        self.baseband_at = [{} for _ in range(channels)]
        self.baseband_held = [[] for _ in range(channels)]
        self.baseband_last = [None] * channels
        self.loop_events = [[] for _ in range(channels)]
        self.snr_events = [[] for _ in range(channels)]
        self.records = []
        self.loop_seq = [0] * channels
        self.due_count = [0] * channels
        self.snr_seq = [0] * channels
        self.late_events = [[] for _ in range(channels)]
        self.clips = [[] for _ in range(channels)]
        self.saturated_holds = [[] for _ in range(channels)]
        self.clip_reads = [[] for _ in range(channels)]

        # acquisition
        self.twiddles = list(twiddles) if twiddles is not None else [0] * p.TWIDDLE_ENTRIES
        self.spectrum = [0] * p.SPECTRUM_BINS
        self.runs = []
        self.run_pending = None
        self.acq_state = None
        self.acq_blocks = 0
        self.acq_block_max = 0
        self.acq_tag_captured = 0
        self.acq_tag_written = 0
        self.peaks_records = 0
        self.acq_counts = acq.Counts()

    # simulation

    def step(self):
        t = self.time
        valid, word = self.if_words[t] if t < len(self.if_words) else (0, 0)
        if valid:
            in_phase, quadrature = self.decimator.push(word)
            self.pipe.append((1, in_phase, quadrature))
        else:
            self.pipe.append((0, 0, 0))
        sample_valid, sample_i, sample_q = self.pipe.popleft()
        ports = self.bank.step(sample_valid, sample_i, sample_q, t, self.cfg, self.predicts, self.latency_clear)
        self.predicts = [None] * self.channels
        self.latency_clear = [0] * self.channels
        self.ports = ports

        # CLIP_STATUS is set at the edge that ends an output's cycle, and a clip there outlasts a clearing read
        for c, port in enumerate(ports):
            clipped = port.bb_valid and any(port.bb_saturation)
            if clipped:
                self.clips[c].append((t,) + port.bb_saturation)
            elif any(port.bb_saturation):
                self.saturated_holds[c].append((t,) + port.bb_saturation)
            self.clip_status[c] = int(bool(clipped or (self.clip_status[c] and not self.clip_clear[c])))
        self.clip_clear = [0] * self.channels
        for c in range(self.channels):
            if not self.cfg[c].enable or not self.cfg[c].report_every:
                self.due_count[c] = 0
        for c, port in enumerate(ports):
            value = (ch.signed(port.bb_i, 16), ch.signed(port.bb_q, 16))
            if port.bb_valid:
                self.baseband[c].append((t,) + value)
                self.baseband_at[c][t] = value
            elif self.baseband_last[c] is not None and value != self.baseband_last[c]:
                # a change of the held value, from the first sample on
                self.baseband_held[c].append((t,) + value)
            if port.bb_valid or self.baseband_last[c] is not None:
                self.baseband_last[c] = value
            if port.loop_event.valid:
                self._loop_report(c, t, port)
            if port.snr_event.valid:
                self._snr_report(c, t, port)
            if port.predict_late:
                self.late_events[c].append(t)
        self._acquisition_step(t)
        self.time = t + 1

    def advance(self, time):
        while self.time < time:
            self.step()

    def _loop_report(self, c, t, port):
        # the arbiter counts updates since the enable bit was set or since the last due update
        event = port.loop_event
        number = port.status.update_count
        self.loop_events[c].append((t, number, event))
        every = self.cfg[c].report_every
        if not self.cfg[c].enable or not every:
            return
        self.due_count[c] += 1
        if self.due_count[c] >= every:
            self.due_count[c] = 0
            words = p.loop_report(self.loop_seq[c], c, 0, event.latency, p.to_signed(event.error, 24),
                                  p.to_signed(event.amplitude, 24), event.tag_start, event.tag_end)
            self.records.append((p.RPT_LOOP, c, self.loop_seq[c], words, t))
            self.loop_seq[c] += 1

    def _snr_report(self, c, t, port):
        event = port.snr_event
        self.snr_events[c].append((t, event))
        words = p.snr_report(self.snr_seq[c], c, 0, event.sum_sq, event.diff_sq)
        self.records.append((p.RPT_SNR, c, self.snr_seq[c], words, t))
        self.snr_seq[c] += 1

    # acquisition: the capture is followed cycle by cycle to find the run's end, and the run is
    # computed from the recorded baseband once its peak report is due

    def _acquisition_step(self, t):
        if self.run_pending is None:
            return
        start, channel, blocks, peaks = self.run_pending
        state = self.acq_state
        if state["strobe"] is None:
            if t >= state["from"] and t in self.baseband_at[channel]:
                state["count"] += 1
                if state["count"] == acq.POINTS:
                    written = t + acq.BLOCK_CYCLES
                    state["block"] += 1
                    state["count"] = 0
                    state["from"] = written + 1
                    if state["block"] == blocks:
                        state["strobe"] = written + acq.SEARCH_CYCLES + 1
        elif t + 1 >= state["strobe"]:
            self._finish_run()

    def _run(self, start, channel, blocks, peaks, counts=None):
        captured = self.baseband_at[channel]

        def stream(cycle):
            if cycle >= self.time:
                raise RuntimeError("acquisition stream read ahead of the simulation")
            if cycle in captured:
                return (1,) + captured[cycle]
            return (0, 0, 0)

        return acq.Run(stream, start, blocks, peaks, self.twiddles, channel=channel, counts=counts)

    def _finish_run(self):
        start, channel, blocks, peaks = self.run_pending
        result = self._run(start, channel, blocks, peaks, self.acq_counts)
        assert result.strobe_cycle == self.acq_state["strobe"]
        self.spectrum = result.spectrum
        self.acq_blocks = result.blocks
        self.acq_block_max = result.max_block_cycles
        self.acq_tag_captured = result.tag_captured
        self.acq_tag_written = result.tag_written
        pairs = list(zip(result.index[:result.count], result.power[:result.count]))
        words = p.peaks_report(channel, pairs)
        self.records.append((p.RPT_PEAKS, channel, self.peaks_records, words, result.strobe_cycle))
        self.peaks_records += 1
        self.runs.append(result)
        self.run_pending = None

    def spectrum_now(self):
        """The spectrum as a command access sees it during a run.

        An access during a transform waits for the block's last write, so it sees that block, and one during a
        capture sees the block before. The model has no cycle-exact access, so a scenario must keep accesses clear
        of the edges of those windows.
        """
        if self.run_pending is None or self.acq_state["block"] == 0:
            return self.spectrum
        start, channel, _, peaks = self.run_pending
        return self._run(start, channel, self.acq_state["block"], peaks).spectrum

    def acq_busy(self):
        return self.run_pending is not None

    # commands: each returns the answer words

    def command(self, words):
        opcode, length, argument = p.split_header(words[0])
        code = p.command_check(words)
        if code is not None:
            return self._error(opcode, code)
        payload = words[1:]
        if opcode == p.OP_WRITE_REG:
            return self._write_reg(argument, payload)
        if opcode == p.OP_READ_REG:
            return self._read_reg(argument)
        if opcode == p.OP_PREDICT:
            return self._predict(argument, payload)
        if opcode == p.OP_TWIDDLE_WRITE:
            for offset, entry in enumerate(payload):
                self.twiddles[argument + offset] = entry
            return p.ack(opcode)
        if opcode == p.OP_TWIDDLE_READ:
            return p.read_data(argument, self.twiddles[argument])
        if opcode == p.OP_ACQ_START:
            return self._acq_start(argument, payload[0])
        if opcode == p.OP_SPECTRUM_READ:
            return p.read_data(argument, self.spectrum_now()[argument])
        raise AssertionError("opcode %02x passed the checks" % opcode)

    def _error(self, opcode, code):
        self.error_count = min(self.error_count + 1, p.MASK16)
        return p.error(opcode, code)

    def _write_reg(self, address, values):
        # the decoder refuses the whole command unless every address is writable, then judges each word
        for offset in range(len(values)):
            register = Register(address + offset)
            if not register.exists(self.channels) or not register.writable():
                return self._error(p.OP_WRITE_REG, p.ERR_ARGUMENT)
        refused = False
        for offset, value in enumerate(values):
            change = self._check_value(Register(address + offset), value)
            if change is None:
                refused = True
            else:
                change()
        if refused:
            return self._error(p.OP_WRITE_REG, p.ERR_ARGUMENT)
        return p.ack(p.OP_WRITE_REG)

    def _check_value(self, register, value):
        if register.channel is None:
            def change():
                self.scratch = value
            return change
        cfg = self.cfg[register.channel]
        offset = register.offset
        if offset == p.CH_CTRL:
            def change():
                cfg.enable = value & 1
                cfg.loop_closed = (value >> 1) & 1
            return change
        if offset in CHANNEL_FIELDS:
            name, low, high = CHANNEL_FIELDS[offset]
            if not low <= value <= high:
                return None
            return lambda: setattr(cfg, name, value)
        if offset in GAIN_FIELDS:
            return lambda: setattr(cfg, GAIN_FIELDS[offset], value & 0xFFFFFF)
        if offset == p.CH_LOOP_SCALE:
            scales = [(value >> shift) & 0x3F for shift in (0, 8, 16)]
            if max(scales) > 48:
                return None

            def change():
                cfg.s1, cfg.s2, cfg.s3 = scales
            return change
        return None

    def _read_reg(self, address):
        register = Register(address)
        if not register.exists(self.channels):
            return self._error(p.OP_READ_REG, p.ERR_ARGUMENT)
        return p.read_data(address, self.read_value(register))

    def read_value(self, register):
        address = register.address
        if register.channel is None:
            if address == p.REG_ID:
                return p.ID_VALUE
            if address == p.REG_CONFIG:
                return self.channels
            if address == p.REG_SCRATCH:
                return self.scratch
            if address == p.REG_TIME_LO:
                self.snapshots[p.REG_TIME_LO] = self.time
                return self.time & p.MASK32
            if address == p.REG_TIME_HI:
                return (self.snapshots.get(p.REG_TIME_LO, 0) >> 32) & p.MASK16
            if address == p.REG_ACQ_STATUS:
                return int(self.acq_busy())
            if address == p.REG_ACQ_BLOCK_MAX:
                return self.acq_block_max
            if address in (p.REG_ACQ_TAG_CAPTURED_LO, p.REG_ACQ_TAG_WRITTEN_LO):
                value = self.acq_tag_captured if address == p.REG_ACQ_TAG_CAPTURED_LO else self.acq_tag_written
                self.snapshots[address] = value
                return value & p.MASK32
            if address in (p.REG_ACQ_TAG_CAPTURED_HI, p.REG_ACQ_TAG_WRITTEN_HI):
                return (self.snapshots.get(address - 1, 0) >> 32) & p.MASK16
            if address == p.REG_ACQ_BLOCKS:
                return self.acq_blocks
            if address == p.REG_ERROR_COUNT:
                return self.error_count
            raise AssertionError("global register %03x" % address)
        c = register.channel
        offset = register.offset
        cfg = self.cfg[c]
        status = self.ports[c].status
        if offset == p.CH_CTRL:
            return cfg.enable | (cfg.loop_closed << 1)
        if offset in CHANNEL_FIELDS:
            return getattr(cfg, CHANNEL_FIELDS[offset][0])
        if offset in GAIN_FIELDS:
            return getattr(cfg, GAIN_FIELDS[offset]) & 0xFFFFFF
        if offset == p.CH_LOOP_SCALE:
            return cfg.s1 | (cfg.s2 << 8) | (cfg.s3 << 16)
        key = (c, offset)
        if offset == p.CH_PHASE_COUNT_LO:
            self.snapshots[key] = status.phase_count
            return status.phase_count & p.MASK32
        if offset == p.CH_PHASE_COUNT_HI:
            return (self.snapshots.get((c, p.CH_PHASE_COUNT_LO), 0) >> 32) & p.MASK32
        if offset == p.CH_FREQ_LO:
            self.snapshots[key] = status.freq
            return status.freq & p.MASK32
        if offset == p.CH_FREQ_HI:
            return (self.snapshots.get((c, p.CH_FREQ_LO), 0) >> 32) & p.MASK16
        if offset == p.CH_LATENCY_MAX:
            self.latency_clear[c] = 1
            return status.latency_max
        if offset == p.CH_UPDATE_COUNT:
            return status.update_count
        if offset == p.CH_PREDICT_STATUS:
            return status.predict_pending
        if offset == p.CH_CLIP_STATUS:
            self.clip_clear[c] = 1
            self.clip_reads[c].append((self.time, self.clip_status[c]))
            return self.clip_status[c]
        raise AssertionError("channel register %02x" % offset)

    def _predict(self, channel, payload):
        if channel >= self.channels:
            return self._error(p.OP_PREDICT, p.ERR_ARGUMENT)
        phase = p.join48(payload[0], payload[1])
        freq = p.join48(payload[2], payload[3])
        rate = p.join48(payload[4], payload[5])
        tag = p.join48(payload[6], payload[7])
        if ch.signed(tag - self.time, 48) < ch.LATE_LEAD:
            self.predicts[channel] = ch.Predict(phase, freq, rate, tag)
            return self._error(p.OP_PREDICT, p.ERR_LATE)
        self.predicts[channel] = ch.Predict(phase, freq, rate, tag)
        return p.ack(p.OP_PREDICT)

    def _acq_start(self, channel, word):
        blocks = word & p.MASK16
        peaks = (word >> 16) & 0xF
        if channel >= self.channels or blocks == 0 or not 1 <= peaks <= p.MAX_PEAKS:
            return self._error(p.OP_ACQ_START, p.ERR_ARGUMENT)
        if self.acq_busy():
            return self._error(p.OP_ACQ_START, p.ERR_BUSY)
        self.run_pending = (self.time, channel, blocks, peaks)
        self.acq_state = {"from": self.time + acq.START_TO_CAPTURE, "count": 0, "block": 0, "strobe": None}
        return p.ack(p.OP_ACQ_START)


def self_test():
    import random

    generator = random.Random(2)
    words = [(1, generator.getrandbits(48)) for _ in range(3000)]
    model = DspModel(words)
    model.advance(100)
    assert model.command(p.read_reg(p.REG_ID)) == p.read_data(0, p.ID_VALUE)
    assert model.command(p.write_reg(p.channel_reg(0, p.CH_CIC_RATIO), [7])) == p.error(1, p.ERR_ARGUMENT)
    assert model.command(p.write_reg(p.channel_reg(0, p.CH_CTRL), [1])) == p.ack(1)
    assert model.command(p.predict(0, 0, 1 << 40, 0, 50)) == p.error(3, p.ERR_LATE)
    model.advance(101)
    assert model.command(p.predict(0, 0, 1 << 40, 0, 400)) == p.ack(3)
    model.advance(2000)
    assert model.baseband[0] and model.baseband[0][0][0] > 400
    assert model.command(p.read_reg(p.REG_ERROR_COUNT)) == p.read_data(p.REG_ERROR_COUNT, 2)
    clip = p.channel_reg(0, p.CH_CLIP_STATUS)
    assert model.command(p.read_reg(clip))[1] in (0, 1)
    assert model.command(p.write_reg(clip, [1])) == p.error(1, p.ERR_ARGUMENT)
    assert model.command(p.read_reg(clip - 1)) == p.error(2, p.ERR_ARGUMENT)
    print("trk_model self-test passed: %d baseband samples, first at %d" % (len(model.baseband[0]),
                                                                            model.baseband[0][0][0]))


if __name__ == "__main__":
    self_test()
