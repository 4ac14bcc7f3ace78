"""Command and report packets of the tracking receiver core (interface document)."""

# command opcodes
OP_WRITE_REG = 0x01
OP_READ_REG = 0x02
OP_PREDICT = 0x03
OP_TWIDDLE_WRITE = 0x04
OP_TWIDDLE_READ = 0x05
OP_ACQ_START = 0x06
OP_SPECTRUM_READ = 0x07
OPCODES = (OP_WRITE_REG, OP_READ_REG, OP_PREDICT, OP_TWIDDLE_WRITE, OP_TWIDDLE_READ, OP_ACQ_START,
           OP_SPECTRUM_READ)

# report types
RPT_ACK = 0x81
RPT_READ_DATA = 0x82
RPT_ERROR = 0x83
RPT_RESET = 0x84
RPT_LOOP = 0x90
RPT_SNR = 0x91
RPT_PEAKS = 0xA0
RPT_FILL = 0xFF
FILL_WORD = 0xFF000000
ANSWER_TYPES = (RPT_ACK, RPT_READ_DATA, RPT_ERROR)
PERIODIC_TYPES = (RPT_LOOP, RPT_SNR)

# error codes
ERR_OPCODE = 1
ERR_LENGTH = 2
ERR_ARGUMENT = 3
ERR_LATE = 4
ERR_BUSY = 5

MAX_PAYLOAD = 16
MAX_PEAKS = 8
TWIDDLE_ENTRIES = 256
SPECTRUM_BINS = 1024

# global registers
REG_ID = 0x000
REG_CONFIG = 0x001
REG_TIME_LO = 0x002
REG_TIME_HI = 0x003
REG_SCRATCH = 0x004
REG_ACQ_STATUS = 0x005
REG_ACQ_BLOCK_MAX = 0x006
REG_ACQ_TAG_CAPTURED_LO = 0x007
REG_ACQ_TAG_CAPTURED_HI = 0x008
REG_ACQ_TAG_WRITTEN_LO = 0x009
REG_ACQ_TAG_WRITTEN_HI = 0x00A
REG_ACQ_BLOCKS = 0x00B
REG_ERROR_COUNT = 0x00C
ID_VALUE = 0x54524B31

# channel registers, offsets from 0x100 + 0x40 c
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x40
CH_CTRL = 0x00
CH_CIC_RATIO = 0x01
CH_CIC_SHIFT = 0x02
CH_PD_INTERVAL = 0x03
CH_LOOP_K1 = 0x04
CH_LOOP_K2 = 0x05
CH_LOOP_K3 = 0x06
CH_LOOP_SCALE = 0x07
CH_REPORT_EVERY = 0x08
CH_SNR_HALF = 0x09
CH_SNR_SYMBOLS = 0x0A
CH_PHASE_COUNT_LO = 0x10
CH_PHASE_COUNT_HI = 0x11
CH_FREQ_LO = 0x12
CH_FREQ_HI = 0x13
CH_LATENCY_MAX = 0x14
CH_UPDATE_COUNT = 0x15
CH_PREDICT_STATUS = 0x16
CH_CLIP_STATUS = 0x18

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK48 = (1 << 48) - 1


def channel_reg(channel, offset):
    return CHANNEL_BASE + CHANNEL_STRIDE * channel + offset


def header(code, length, argument):
    assert 0 <= code <= 0xFF and 0 <= length <= 0xFF and 0 <= argument <= MASK16
    return (code << 24) | (length << 16) | argument


def split_header(word):
    return (word >> 24) & 0xFF, (word >> 16) & 0xFF, word & MASK16


def split48(value):
    value &= MASK48
    return [value & MASK32, value >> 32]


def join48(low, high):
    return (low & MASK32) | ((high & MASK16) << 32)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# commands

def write_reg(address, values):
    return [header(OP_WRITE_REG, len(values), address)] + [v & MASK32 for v in values]


def read_reg(address):
    return [header(OP_READ_REG, 0, address)]


def predict(channel, phase, freq, rate, tag):
    payload = split48(phase) + split48(freq) + split48(rate) + split48(tag)
    return [header(OP_PREDICT, 8, channel)] + payload


def twiddle_entry(cosine, sine):
    return ((cosine & MASK16) << 16) | (sine & MASK16)


def twiddle_write(index, entries):
    return [header(OP_TWIDDLE_WRITE, len(entries), index)] + [e & MASK32 for e in entries]


def twiddle_read(index):
    return [header(OP_TWIDDLE_READ, 0, index)]


def acq_start(channel, blocks, peaks):
    return [header(OP_ACQ_START, 1, channel), (blocks & MASK16) | ((peaks & 0xF) << 16)]


def spectrum_read(bin_number):
    return [header(OP_SPECTRUM_READ, 0, bin_number)]


def raw_packet(opcode, length, argument, payload=None):
    if payload is None:
        payload = [0x3A7F1C20 ^ (n * 0x01010101) for n in range(length)]
    return [header(opcode, length, argument)] + list(payload)


# answers and reports

def ack(opcode):
    return [header(RPT_ACK, 0, opcode)]


def read_data(argument, value):
    return [header(RPT_READ_DATA, 1, argument), value & MASK32]


def error(opcode, code):
    return [header(RPT_ERROR, 1, opcode & 0xFF), code]


def reset_report():
    return [header(RPT_RESET, 0, 0)]


def loop_report(sequence, channel, dropped, latency, phase_error, amplitude, tag_start, tag_end):
    return [header(RPT_LOOP, 5, sequence & MASK16),
            (channel << 24) | (min(dropped, 255) << 16) | (latency & 0xFF),
            phase_error & MASK32,
            amplitude & MASK32,
            tag_start & MASK32,
            tag_end & MASK32]


def snr_report(sequence, channel, dropped, sum_sq, diff_sq):
    return [header(RPT_SNR, 5, sequence & MASK16),
            (channel << 24) | (min(dropped, 255) << 16),
            sum_sq & MASK32, (sum_sq >> 32) & MASK32,
            diff_sq & MASK32, (diff_sq >> 32) & MASK32]


def peaks_report(channel, peaks):
    words = [header(RPT_PEAKS, 2 * len(peaks), (channel << 8) | len(peaks))]
    for bin_number, power in peaks:
        words += [bin_number, power & MASK32]
    return words


def split_packets(words):
    """Cut a report word stream into packets at the lengths of their headers."""
    packets = []
    position = 0
    while position < len(words):
        _, length, _ = split_header(words[position])
        packets.append(words[position:position + 1 + length])
        position += 1 + length
    return packets


def command_check(words):
    """Static checks of one command packet: None when the header and argument are legal, else an error code.

    Register addresses and values are checked by the register model, which knows the map.
    """
    opcode, length, argument = split_header(words[0])
    if length > MAX_PAYLOAD:
        return ERR_LENGTH
    if opcode not in OPCODES:
        return ERR_OPCODE
    if opcode == OP_WRITE_REG and not 1 <= length <= MAX_PAYLOAD:
        return ERR_ARGUMENT
    if opcode in (OP_READ_REG, OP_TWIDDLE_READ, OP_SPECTRUM_READ) and length != 0:
        return ERR_ARGUMENT
    if opcode == OP_PREDICT and length != 8:
        return ERR_ARGUMENT
    if opcode == OP_TWIDDLE_WRITE and not (1 <= length <= 8 and argument + length <= TWIDDLE_ENTRIES):
        return ERR_ARGUMENT
    if opcode == OP_TWIDDLE_READ and argument >= TWIDDLE_ENTRIES:
        return ERR_ARGUMENT
    if opcode == OP_ACQ_START and length != 1:
        return ERR_ARGUMENT
    if opcode == OP_SPECTRUM_READ and argument >= SPECTRUM_BINS:
        return ERR_ARGUMENT
    return None


def self_test():
    assert split_header(header(0x90, 5, 0x1234)) == (0x90, 5, 0x1234)
    words = predict(0, 0x123456789ABC, 1, (1 << 48) - 1, 0x0000_8000_0001)
    assert len(words) == 9 and words[0] == 0x03080000
    assert join48(words[7], words[8]) == 0x0000_8000_0001
    assert words[5] == 0xFFFFFFFF and words[6] == 0xFFFF
    assert command_check(raw_packet(0x01, 17, 0)) == ERR_LENGTH
    assert command_check(raw_packet(0x09, 0, 0)) == ERR_OPCODE
    assert command_check(twiddle_write(250, [0] * 8)) == ERR_ARGUMENT
    assert command_check(twiddle_write(248, [0] * 8)) is None
    stream = reset_report() + read_data(2, 7) + peaks_report(0, [(3, 9), (5, 8)])
    assert [len(p) for p in split_packets(stream)] == [1, 2, 5]
    assert to_signed(0xFFFFFF, 24) == -1
    print("protocol self-test passed")


if __name__ == "__main__":
    self_test()
