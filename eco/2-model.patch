Release 1.3.1 reference model: the saturation paths of the output requantization and CLIP_STATUS
diff -ruN a/model/channel.py b/model/channel.py
--- a/model/channel.py
+++ b/model/channel.py
@@ -99,6 +99,28 @@
     return saturate(round_convergent(signed(y, CIC_W), shift), 16)
 
 
+# saturation paths of the output requantization
+CLIP_NONE = 0
+CLIP_RANGE = 1
+CLIP_CARRY = 2
+
+
+def cic_saturation(y, shift):
+    """The path by which cic_output saturates y, if any.
+
+    CLIP_RANGE: the shifted value before rounding lies outside the 16-bit range. CLIP_CARRY: it is 32,767 and
+    rounding carries it over. A truncated value of -32,769 counts as out of range even where rounding would
+    bring it back to -32,768.
+    """
+    value = signed(y, CIC_W)
+    truncated = value >> shift
+    if not -(1 << 15) <= truncated < (1 << 15):
+        return CLIP_RANGE
+    if shift and truncated == (1 << 15) - 1 and (value >> (shift - 1)) & 1:
+        return CLIP_CARRY
+    return CLIP_NONE
+
+
 @dataclass
 class ChannelConfig:
     """One channel's configuration as cfg_regs drives it (chan_cfg_t)."""
@@ -158,6 +180,7 @@
     bb_valid: int = 0
     bb_i: int = 0
     bb_q: int = 0
+    bb_saturation: tuple = (CLIP_NONE, CLIP_NONE)
     err_valid: int = 0
     err: int = 0
     stopped: int = 1
@@ -232,6 +255,7 @@
         self.bb_valid = 0
         self.bb_i = 0
         self.bb_q = 0
+        self.bb_saturation = (CLIP_NONE, CLIP_NONE)
 
         # phase detector
         self.detector_count = 0
@@ -279,6 +303,7 @@
             bb_valid=self.bb_valid,
             bb_i=self.bb_i,
             bb_q=self.bb_q,
+            bb_saturation=self.bb_saturation,
             err_valid=self.err_valid,
             err=self.err,
             stopped=int(not self.running),
@@ -411,6 +436,7 @@
         bb_valid = 0 if clear else self.comb_valid
         bb_i = cic_output(self.comb_i, shift)
         bb_q = cic_output(self.comb_q, shift)
+        bb_saturation = (cic_saturation(self.comb_i, shift), cic_saturation(self.comb_q, shift))
 
         # phase detector
         hit = self.comb_valid and self.detector_count == (interval - 1) & 0xFFFF
@@ -512,6 +538,7 @@
         self.history_i, self.history_q = history_i, history_q
         self.comb_valid = comb_valid
         self.bb_valid, self.bb_i, self.bb_q = bb_valid, bb_i, bb_q
+        self.bb_saturation = bb_saturation
         self.detector_count = detector_count
         self.detector_last = detector_last
         self.start_time = start_time
@@ -643,6 +670,25 @@
     return worst < 1.0
 
 
+def check_saturation():
+    import random
+    generator = random.Random(3)
+    cases = [(65535, 1, CLIP_CARRY), (65534, 1, CLIP_NONE), (65533, 1, CLIP_NONE), (32768, 0, CLIP_RANGE),
+             (-32769 & MASK_CIC, 0, CLIP_RANGE), (-65537 & MASK_CIC, 1, CLIP_RANGE), (-65536 & MASK_CIC, 1, CLIP_NONE)]
+    ok = all(cic_saturation(y, shift) == kind for y, shift, kind in cases)
+    for _ in range(20000):
+        shift = generator.randrange(37)
+        exact = generator.randrange(-(1 << 16), 1 << 16) << shift
+        y = (exact + generator.randrange(-(1 << shift), 1 << shift)) & MASK_CIC
+        rounded = round_convergent(signed(y, CIC_W), shift)
+        if cic_output(y, shift) != rounded and cic_saturation(y, shift) == CLIP_NONE:
+            ok = False
+        if cic_saturation(y, shift) == CLIP_NONE and not -(1 << 15) <= rounded < (1 << 15):
+            ok = False
+    print("CIC saturation paths:", "as expected" if ok else "WRONG")
+    return ok
+
+
 def run_rate_predict():
     bank = ChannelBank(1)
     cfg = ChannelConfig(enable=1, cic_ratio=8, cic_shift=12)
@@ -735,6 +781,7 @@
 
 def self_test():
     ok = check_converter()
+    ok &= check_saturation()
     ok &= check_offsets()
     ok &= run_rate_predict()
     open_rms, _ = run_loop(False)
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -230,12 +230,12 @@
         self.model = tm.DspModel(if_words, twiddles=twiddles)
         self.estimate = 0
 
-    def at(self, time):
+    def at(self, time, land=LAND):
         if time < self.estimate + SCHEDULE_SLACK:
             raise RuntimeError("%s: step at %d leaves too little time after %d" % (self.case.name, time,
                                                                                   self.estimate))
         self.case.wait_dsp(time)
-        self.model.advance(time + LAND)
+        self.model.advance(time + land)
         self.estimate = time
 
     def cmd(self, words, flags=None, answer=None, wait=True):
@@ -1093,8 +1093,214 @@
     return s
 
 
+# CLIP_STATUS: R = 14 and shift 14 give a CIC gain of 14^4 / 2^14 = 2.345, so a steady mixer output of 13,975
+# is 32,767.55 after the shift and saturates only through the rounding carry. The oscillator rests at a
+# small phase, which lets the IF levels below set I and Q to any value.
+CLIP_RATIO = 14
+CLIP_SHIFT = 14
+CLIP_PHASE = 5200 << 28
+CLIP_QUIET = (375, -190)
+CLIP_I_RANGE = (1000, -190)
+CLIP_Q_RANGE = (190, 1000)
+CLIP_BOTH = (-1000, -1000)
+CLIP_I_CARRY = (874, 4)
+CLIP_Q_CARRY = (4, -874)
+CLIP_PULSE = (1400, -190)
+CLIP_PULSE_WORDS = 14
+
+# A read is placed at least this far from any change of the flag it reports, since the model places commands
+# only roughly in time
+CLIP_MARGIN = 80
+
+# DSP cycles from the script's wait to the aimed read acting in the register file, found from the RTL
+# simulation with the register file's read strobe traced
+CLIP_AIM = 9600
+CLIP_AIM_LAND = 7
+
+
+def clip_level(level, count):
+    in_phase, quadrature = level
+    return [(1, pack_word([in_phase, quadrature, -in_phase, -quadrature]))] * count
+
+
+def clip_setup():
+    return channel_setup(CLIP_RATIO, CLIP_SHIFT, 1, snr_half=65535, snr_symbols=65535, ctrl=1)
+
+
+def clip_reads_hold(name, model, aimed=None):
+    """Every CLIP_STATUS read gives the same answer anywhere within the margin, but the aimed read and the next.
+
+    The aimed read must meet the only clip between the reads before and after it.
+    """
+    clips = [entry[0] for entry in model.clips[0]]
+    times = [time for time, _ in model.clip_reads[0]]
+    if aimed is not None:
+        index = times.index(aimed)
+        near = [t for t in clips if times[index - 1] - CLIP_MARGIN <= t <= times[index + 1] + CLIP_MARGIN]
+        if near != [aimed]:
+            raise RuntimeError("%s: clips at %s around the aimed read at %d" % (name, near, aimed))
+    previous = 0
+    for time, value in model.clip_reads[0]:
+        if aimed is None or time not in times[index:index + 2]:
+            surely_set = any(previous + CLIP_MARGIN <= t < time - CLIP_MARGIN for t in clips)
+            surely_clear = not any(previous - CLIP_MARGIN <= t < time + CLIP_MARGIN for t in clips)
+            if not (value and surely_set) and not (not value and surely_clear):
+                raise RuntimeError("%s: CLIP_STATUS read at %d is too close to a clip" % (name, time))
+        previous = time
+
+
+def clip_kinds(model, first, last):
+    """The saturation paths taken on I and on Q by the outputs between two times."""
+    found = set()
+    for time, in_phase, quadrature in model.clips[0]:
+        if first <= time <= last:
+            found |= {("I", in_phase), ("Q", quadrature)}
+    return found - {("I", chm.CLIP_NONE), ("Q", chm.CLIP_NONE)}
+
+
+def run_clip_status():
+    s = Scenario("clip_status")
+    base = p.channel_reg(0, 0)
+    clip = base + p.CH_CLIP_STATUS
+    start = 1500
+    segments = [("I out of range", CLIP_I_RANGE, {("I", chm.CLIP_RANGE)}),
+                ("Q out of range", CLIP_Q_RANGE, {("Q", chm.CLIP_RANGE)}),
+                ("both out of range", CLIP_BOTH, {("I", chm.CLIP_RANGE), ("Q", chm.CLIP_RANGE)}),
+                ("I rounding carry", CLIP_I_CARRY, {("I", chm.CLIP_CARRY)}),
+                ("Q rounding carry", CLIP_Q_CARRY, {("Q", chm.CLIP_CARRY)})]
+    first_segment = 2400
+    period = 1400
+    pulse_at = 9506
+
+    def epoch_words(gap):
+        words = idle(1000) + clip_level(CLIP_QUIET, first_segment - 1000)
+        for _, level, _ in segments:
+            words += clip_level(level, period // 2) + clip_level(CLIP_QUIET, period // 2)
+        words += clip_level(CLIP_QUIET, pulse_at - len(words)) + idle(gap)
+        words += clip_level(CLIP_PULSE, CLIP_PULSE_WORDS) + clip_level(CLIP_QUIET, 10300 - pulse_at - CLIP_PULSE_WORDS)
+        words += clip_level(CLIP_I_RANGE, 400) + idle(1100) + clip_level(CLIP_QUIET, 1200)
+        words += idle(1300) + clip_level(CLIP_QUIET, 900) + clip_level(CLIP_I_RANGE, 1300)
+        return words
+
+    def pulse_clip(gap):
+        model = tm.DspModel(epoch_words(gap))
+        model.advance(200)
+        model.command(p.write_reg(base, clip_setup()))
+        model.advance(201)
+        model.command(p.predict(0, CLIP_PHASE, 0, 0, start))
+        model.advance(pulse_at + gap + 400)
+        return [entry[0] for entry in model.clips[0] if entry[0] > pulse_at]
+
+    # idle IF words ahead of the pulse move its one clipping output onto the edge of the aimed read
+    aimed = CLIP_AIM + CLIP_AIM_LAND
+    gap = aimed - pulse_clip(0)[0]
+    if gap < 0 or pulse_clip(gap) != [aimed]:
+        raise RuntimeError("clip_status: the pulse gives clips at %s, not one at %d" % (pulse_clip(gap), aimed))
+    words = epoch_words(gap)
+
+    # power-on value, the address map and refused writes
+    s.begin_epoch(words)
+    s.case.timeout(300)
+    s.read(clip)
+    s.at(300)
+    for address in (clip, base + 0x17):
+        s.write(address, [1])
+    for address in (base + 0x17, base + 0x19, base + 0x3F, clip):
+        s.read(address)
+    s.write(base, clip_setup())
+    s.cmd(p.predict(0, CLIP_PHASE, 0, 0, start))
+    s.wait_answers()
+    s.at(first_segment - 300)
+    s.read(clip)
+
+    # each kind of clip sets the flag, which holds until read, and a second read finds it clear
+    for index, (name, level, kinds) in enumerate(segments):
+        begin = first_segment + index * period
+        s.at(begin + 350)
+        s.read(clip)
+        s.at(begin + 950)
+        if s.read(clip) != 1:
+            raise RuntimeError("clip_status: %s left the flag clear" % name)
+        s.at(begin + 1200)
+        s.read(clip)
+        if clip_kinds(s.model, begin, begin + period) != kinds:
+            raise RuntimeError("clip_status: %s gave %s" % (name, clip_kinds(s.model, begin, begin + period)))
+        steady = clip_kinds(s.model, begin + 450, begin + period)
+        if steady != kinds:
+            raise RuntimeError("clip_status: %s after the first read gave %s" % (name, steady))
+        s.notes.append("%s: %d clipping outputs" % (name, sum(1 for c in s.model.clips[0]
+                                                              if begin <= c[0] <= begin + period)))
+
+    # a read at the edge of a clipping output returns the value before it, and the clip is kept
+    s.at(CLIP_AIM, land=CLIP_AIM_LAND)
+    if s.read(clip) != 0:
+        raise RuntimeError("clip_status: the flag was set before the aimed read")
+    s.at(CLIP_AIM + 250)
+    if s.read(clip) != 1:
+        raise RuntimeError("clip_status: the clip at the aimed read was lost")
+    s.at(CLIP_AIM + 500)
+    s.read(clip)
+
+    # a stop and a start keep the flag, and the reloads around a start never set it
+    stop = 10700 + gap
+    s.at(stop + 100)
+    s.write(base + p.CH_CTRL, [0])
+    s.write(base + p.CH_CTRL, [1])
+    s.cmd(p.predict(0, CLIP_PHASE, 0, 0, stop + 1250))
+    s.wait_answers()
+    s.at(stop + 1450)
+    if s.read(clip) != 1:
+        raise RuntimeError("clip_status: the flag did not survive a stop and a start")
+    s.at(stop + 1700)
+    s.read(clip)
+    restart = stop + 2300
+    s.at(restart + 300)
+    s.write(base + p.CH_CTRL, [0])
+    s.write(base + p.CH_CTRL, [1])
+    s.cmd(p.predict(0, CLIP_PHASE, 0, 0, restart + 1200))
+    s.wait_answers()
+    s.at(restart + 2000)
+    if s.read(clip) != 0:
+        raise RuntimeError("clip_status: the start after a clear set the flag")
+    loads = [entry[0] for entry in s.model.saturated_holds[0] if restart < entry[0] < restart + 2000]
+    if not loads:
+        raise RuntimeError("clip_status: no saturated load around the second start")
+    s.notes.append("saturated baseband with bb_valid low around the second start at %s"
+                   % ", ".join(str(time) for time in loads))
+
+    # a DSP reset while clipping outputs go on
+    reset_at = restart + 2200 + 400
+    s.wait_answers()
+    s.at(reset_at)
+    if not s.model.clip_status[0]:
+        raise RuntimeError("clip_status: the flag is clear when the DSP reset comes")
+    clip_reads_hold("clip_status", s.model, aimed)
+    s.case.dsp_reset(40)
+    s.finish_epoch(cut=True)
+
+    # cleared by the DSP reset, kept through a fabric reset
+    s.begin_epoch(idle(1000) + clip_level(CLIP_QUIET, 1000) + clip_level(CLIP_BOTH, 600)
+                  + clip_level(CLIP_QUIET, 2400))
+    s.read(clip)
+    s.at(300)
+    s.write(base, clip_setup())
+    s.cmd(p.predict(0, CLIP_PHASE, 0, 0, 1500))
+    s.wait_answers()
+    s.at(3400)
+    s.case.fabric_reset(10)
+    if s.read(clip) != 1:
+        raise RuntimeError("clip_status: the flag did not survive the fabric reset")
+    s.wait_answers()
+    s.at(4000)
+    if s.read(clip) != 0:
+        raise RuntimeError("clip_status: a read did not clear the flag")
+    s.wait_answers()
+    clip_reads_hold("clip_status", s.model)
+    return s
+
+
 RUNS = [run_workload, run_commands, run_dsp_reset, run_fabric_reset, run_doppler_rate, run_loop_reports,
-        run_if_gaps, run_twiddle_reset, run_cic_limits, run_snr]
+        run_if_gaps, run_twiddle_reset, run_cic_limits, run_snr, run_clip_status]
 
 
 def main():
diff -ruN a/model/protocol.py b/model/protocol.py
--- a/model/protocol.py
+++ b/model/protocol.py
@@ -73,6 +73,7 @@
 CH_LATENCY_MAX = 0x14
 CH_UPDATE_COUNT = 0x15
 CH_PREDICT_STATUS = 0x16
+CH_CLIP_STATUS = 0x18
 
 MASK16 = 0xFFFF
 MASK32 = 0xFFFFFFFF
diff -ruN a/model/trk_model.py b/model/trk_model.py
--- a/model/trk_model.py
+++ b/model/trk_model.py
@@ -31,7 +31,7 @@
 }
 GAIN_FIELDS = {p.CH_LOOP_K1: "k1", p.CH_LOOP_K2: "k2", p.CH_LOOP_K3: "k3"}
 STATUS_OFFSETS = (p.CH_PHASE_COUNT_LO, p.CH_PHASE_COUNT_HI, p.CH_FREQ_LO, p.CH_FREQ_HI, p.CH_LATENCY_MAX,
-                  p.CH_UPDATE_COUNT, p.CH_PREDICT_STATUS)
+                  p.CH_UPDATE_COUNT, p.CH_PREDICT_STATUS, p.CH_CLIP_STATUS)
 GLOBAL_READ_ONLY = (p.REG_ID, p.REG_CONFIG, p.REG_TIME_LO, p.REG_TIME_HI, p.REG_ACQ_STATUS, p.REG_ACQ_BLOCK_MAX,
                     p.REG_ACQ_TAG_CAPTURED_LO, p.REG_ACQ_TAG_CAPTURED_HI, p.REG_ACQ_TAG_WRITTEN_LO,
                     p.REG_ACQ_TAG_WRITTEN_HI, p.REG_ACQ_BLOCKS, p.REG_ERROR_COUNT)
@@ -79,6 +79,8 @@
         self.ports = [ch.ChannelPorts() for _ in range(channels)]
         self.predicts = [None] * channels
         self.latency_clear = [0] * channels
+        self.clip_status = [0] * channels
+        self.clip_clear = [0] * channels
         self.scratch = 0
         self.error_count = 0
         self.snapshots = {}
@@ -95,6 +97,9 @@
         self.due_count = [0] * channels
         self.snr_seq = [0] * channels
         self.late_events = [[] for _ in range(channels)]
+        self.clips = [[] for _ in range(channels)]
+        self.saturated_holds = [[] for _ in range(channels)]
+        self.clip_reads = [[] for _ in range(channels)]
 
         # acquisition
         self.twiddles = list(twiddles) if twiddles is not None else [0] * p.TWIDDLE_ENTRIES
@@ -124,6 +129,16 @@
         self.predicts = [None] * self.channels
         self.latency_clear = [0] * self.channels
         self.ports = ports
+
+        # CLIP_STATUS is set at the edge that ends an output's cycle, and a clip there outlasts a clearing read
+        for c, port in enumerate(ports):
+            clipped = port.bb_valid and any(port.bb_saturation)
+            if clipped:
+                self.clips[c].append((t,) + port.bb_saturation)
+            elif any(port.bb_saturation):
+                self.saturated_holds[c].append((t,) + port.bb_saturation)
+            self.clip_status[c] = int(bool(clipped or (self.clip_status[c] and not self.clip_clear[c])))
+        self.clip_clear = [0] * self.channels
         for c in range(self.channels):
             if not self.cfg[c].enable or not self.cfg[c].report_every:
                 self.due_count[c] = 0
@@ -378,6 +393,10 @@
             return status.update_count
         if offset == p.CH_PREDICT_STATUS:
             return status.predict_pending
+        if offset == p.CH_CLIP_STATUS:
+            self.clip_clear[c] = 1
+            self.clip_reads[c].append((self.time, self.clip_status[c]))
+            return self.clip_status[c]
         raise AssertionError("channel register %02x" % offset)
 
     def _predict(self, channel, payload):
@@ -421,6 +440,10 @@
     model.advance(2000)
     assert model.baseband[0] and model.baseband[0][0][0] > 400
     assert model.command(p.read_reg(p.REG_ERROR_COUNT)) == p.read_data(p.REG_ERROR_COUNT, 2)
+    clip = p.channel_reg(0, p.CH_CLIP_STATUS)
+    assert model.command(p.read_reg(clip))[1] in (0, 1)
+    assert model.command(p.write_reg(clip, [1])) == p.error(1, p.ERR_ARGUMENT)
+    assert model.command(p.read_reg(clip - 1)) == p.error(2, p.ERR_ARGUMENT)
     print("trk_model self-test passed: %d baseband samples, first at %d" % (len(model.baseband[0]),
                                                                             model.baseband[0][0][0]))
 
