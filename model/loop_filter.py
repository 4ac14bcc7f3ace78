"""Bit-exact, cycle-accurate model of the shared third-order loop filter."""

CORR_W = 72
ERR_W = 24
PRODUCT_W = 48

MASK72 = (1 << CORR_W) - 1

# issue order of the three gains in one update
PHASE_K3 = 0
PHASE_K2 = 1
PHASE_K1 = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def term(gain, error, scale):
    """Tn = sat72(Kn * e * 2^Sn), in units of 2^-72 cycle per sample."""
    return saturate(signed(gain, 24) * signed(error, ERR_W) << scale, CORR_W)


class LoopFilter:
    """One pipelined 24 x 24 multiplier serves every channel in turn.

    Call outputs() for the values the ports show in a cycle, then clock() with that
    cycle's inputs to pass the edge that ends it.
    """

    def __init__(self, channels=1):
        self.channels = channels
        self.pending = [0] * channels
        self.fresh = [1] * channels
        self.gate_open = 0
        self.stage1_valid = 0
        self.stage1_channel = 0
        self.stage1_phase = 0
        self.stage1_product = 0
        self.stage1_scale = 0
        self.term_valid = 0
        self.term_channel = 0
        self.term_phase = 0
        self.term_value = 0
        self.i3 = [0] * channels
        self.i2 = [0] * channels

    def outputs(self, cfgs, stopped):
        c = self.term_channel
        corr_valid = [0] * self.channels
        if self.term_valid and self.term_phase == PHASE_K1 and not stopped[c]:
            corr_valid[c] = 1
        if cfgs[c].loop_closed:
            corr = saturate(self.term_value + self.i2[c], CORR_W)
        else:
            corr = 0
        return corr_valid, corr

    def clock(self, cfgs, err_valid, err, stopped):
        n = self.channels

        # issue: finish the running update first, then the lowest waiting channel
        request = [bool((self.pending[c] or err_valid[c]) and not stopped[c]) for c in range(n)]
        issue = 0
        issue_channel = 0
        issue_phase = PHASE_K3
        first = 0
        if self.stage1_valid and self.stage1_phase != PHASE_K1:
            issue = 1
            issue_channel = self.stage1_channel
            issue_phase = self.stage1_phase + 1
        elif any(request):
            issue = 1
            issue_channel = request.index(True)
            first = 1
        if stopped[issue_channel]:
            issue = 0
        cfg = cfgs[issue_channel]
        gain, scale = ((cfg.k3, cfg.s3), (cfg.k2, cfg.s2), (cfg.k1, cfg.s1))[issue_phase]
        pending = [int(request[c] and not (first and issue_channel == c)) for c in range(n)]

        # accumulate stage, gated clock
        i3 = list(self.i3)
        i2 = list(self.i2)
        c = self.term_channel
        if self.gate_open and self.term_valid and not stopped[c]:
            closed = cfgs[c].loop_closed
            if self.term_phase == PHASE_K3:
                base = 0 if self.fresh[c] else self.i3[c]
                i3[c] = saturate(base + self.term_value, CORR_W) if closed else 0
            elif self.term_phase == PHASE_K2:
                base = 0 if self.fresh[c] else self.i2[c]
                i2[c] = saturate(base + self.term_value + self.i3[c], CORR_W) if closed else 0
        fresh = list(self.fresh)
        for k in range(n):
            if stopped[k]:
                fresh[k] = 1
            elif self.term_valid and self.term_phase == PHASE_K2 and self.term_channel == k:
                fresh[k] = 0

        # term stage: the value on the gated clock, its tags on the free clock
        term_value = self.term_value
        if self.gate_open:
            term_value = saturate(self.stage1_product << self.stage1_scale, CORR_W)
        term_valid = int(self.stage1_valid and not stopped[self.stage1_channel])

        gate_open = int(issue or self.stage1_valid)

        # commit
        self.pending = pending
        self.fresh = fresh
        self.i3 = i3
        self.i2 = i2
        self.term_value = term_value
        self.term_valid = term_valid
        self.term_channel = self.stage1_channel
        self.term_phase = self.stage1_phase
        self.stage1_product = signed(gain, 24) * signed(err[issue_channel], ERR_W)
        self.stage1_scale = scale
        self.stage1_valid = issue
        self.stage1_channel = issue_channel
        self.stage1_phase = issue_phase
        self.gate_open = gate_open
