Tracking channel
================

A channel takes the decimator's complex samples, turns the residual carrier down to zero frequency with its own
oscillator, and decimates the result with a fourth-order CIC filter. The CIC output is the channel's baseband
stream, which goes to the ``bb_*`` ports and to the acquisition capture. The phase detector sums the baseband
samples over an update interval and hands the Q sum to the loop filter as the phase error, and the loop filter's
correction comes back into the oscillator's frequency. A predict loads phase, frequency and Doppler rate at a given
time tag. Beside the loop the channel keeps a 64-bit phase count and a split-symbol SNR estimator.

``trk_channel`` is built from ``predict_control``, ``nco``, ``phase_to_amplitude`` (with the generated
``sine_table``), ``complex_mixer``, ``cic_decimator``, ``phase_detector``, ``update_monitor`` and
``snr_estimator``. All of them but ``predict_control`` run on the channel's gated clock.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``dsp_clk`` and the synchronized DSP reset
   * - ``test_enable``
     - in
     - 1
     - opens the clock gates in scan shift (``scan_en``)
   * - ``cfg``
     - in
     - ``chan_cfg_t``
     - the channel's registers from ``cfg_regs``
   * - ``predict``
     - in
     - ``predict_t``
     - shadow register write, ``write`` high for one cycle
   * - ``time_now``
     - in
     - 48
     - the time base
   * - ``sample_valid``, ``sample_i``, ``sample_q``
     - in
     - 1, 16, 16
     - the decimator's output register, with gaps
   * - ``corr_valid``, ``corr``
     - in
     - 1, 72
     - a new correction from the loop filter, in the cycle before the correction register takes it
   * - ``latency_clear``
     - in
     - 1
     - clears ``latency_max``, high in the cycle of a ``LATENCY_MAX`` read
   * - ``err_valid``, ``err``
     - out
     - 1, 24
     - the phase error of an update, to the loop filter. ``err`` holds until the next update
   * - ``stopped``
     - out
     - 1
     - the channel is not running, to the loop filter
   * - ``bb_valid``, ``bb_i``, ``bb_q``
     - out
     - 1, 16, 16
     - the baseband register, which also feeds the phase detector and the SNR estimator
   * - ``bb_clip``
     - out
     - 1
     - release 1.3.1: high in a cycle in which ``bb_valid`` is high and the output clipped, to ``cfg_regs``
   * - ``status``
     - out
     - ``chan_status_t``
     - phase count, frequency, largest latency, update count, predict waiting
   * - ``loop_event``
     - out
     - ``loop_event_t``
     - one cycle per loop update, when its correction reaches the mixer
   * - ``snr_event``
     - out
     - ``snr_event_t``
     - one cycle per SNR estimate. The two sums are valid in that cycle only
   * - ``predict_event``
     - out
     - ``predict_event_t``
     - ``late`` in the cycle after a late write, ``applied`` in the cycle after a predict is applied

Number formats
--------------

Phases are in cycles and frequencies in cycles per sample, at the decimator's rate of 137.5 MS/s. The oscillator
carries 24 fraction bits below its 48-bit phase and frequency registers, so the rate and the correction are added
without any requantization.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Quantity
     - Bits
     - LSB
     - Notes
   * - phase ``P``
     - 72
     - 2^-72 cycle
     - unsigned modulo one cycle. The top 48 bits are the 48-bit phase of a predict
   * - frequency ``F``
     - 72
     - 2^-72 cycle/sample
     - two's complement. ``status.freq`` is bits 71:24, LSB 2^-48 cycle/sample (0.49 uHz)
   * - rate ``Ra``
     - 48
     - 2^-72 cycle/sample^2
     - two's complement, 4.0 uHz/s. A rate of 1 Hz/s is 249,778
   * - correction ``C``
     - 72
     - 2^-72 cycle/sample
     - two's complement, from the loop filter
   * - phase count
     - 64
     - 2^-48 cycle
     - two's complement, 16 bits of whole cycles above 48 bits of phase
   * - sine, cosine
     - 16
     - 2^-15
     - two's complement, amplitude 32,767
   * - mixer and CIC samples
     - 16
     - input LSB
     - two's complement
   * - CIC registers
     - 52
     - input LSB
     - modulo 2^52
   * - error, amplitude
     - 24
     - input LSB
     - saturated detector sums

Timing convention
-----------------

Edge k ends cycle k-1, and a register loaded at edge k shows its value in cycle k. A sample is taken in cycle t when
``sample_valid`` is high in cycle t and the channel is running. ``time_now`` is T in a cycle, and the time of an edge
is the value ``time_now`` holds in the cycle that the edge ends.

Start and stop
--------------

Three flip-flops on the free clock control the channel. ``enable_q`` follows ``cfg.enable`` one cycle later,
``running`` is set by the first predict applied while ``enable_q`` is high, and the clock gate's enable is
``cfg.enable``, ``enable_q`` or ``running`` of the cycle before. The channel's state is cleared at every edge at which
``running`` is low, and the reset holds the gate open so that the same clear acts during reset. When ``cfg.enable``
falls, ``running`` falls two edges later and the gate stays open for one more edge, which clears the state. The
channel is therefore all zero whenever it is stopped, its status included, apart from ``predict_pending``. The clip
flag of release 1.3.1 is the one exception: it is kept in ``cfg_regs`` and a stop leaves it as it is (section Clip
status).

At the start edge the oscillator takes the predict, and the CIC ratio, CIC shift, update interval, half-symbol length
and symbol count are taken from ``cfg``. They are kept until the channel stops. Samples are taken from the cycle after
the start edge. Gains, scales and the loop-closed bit are read by the loop filter in every cycle.

``stopped`` is the inverse of ``running``. While it is high the loop filter drops the channel's work in progress, and
its next update starts from zero integrators.

Predicts
--------

``predict_control`` holds the shadow registers. In the cycle of a write it computes ``tag - time_now`` as a signed
48-bit number. Below 16 the predict is late, ``predict_event.late`` is high in the next cycle, and the shadow
registers and any waiting predict are unchanged. Otherwise the predict replaces the shadow registers and waits, and
``status.predict_pending`` is high from the next cycle.

A waiting predict is applied at the edge that ends the cycle in which ``time_now`` equals its tag, and
``predict_event.applied`` is high in the cycle after that edge. The shadow registers keep the tag less one, and a
registered compare marks the apply cycle. A write that is accepted one cycle before the tag replaces the waiting
predict, which is then never applied. A write in the apply cycle itself is kept as the next waiting predict.

A predict is applied only while ``enable_q`` is high. At its tag on a disabled channel it is dropped without a
strobe. A disabled channel keeps a waiting predict, so a host may write the predict before it sets the enable bit.

Oscillator
----------

In every cycle the oscillator forms the phase of the next sample,

  n = P + F + C (modulo 2^72),

and loads its top 20 bits into the converter's input register. When a sample is taken, ``P`` takes ``n`` and ``F``
takes ``F + Ra`` at the same edge, so the phase step of a sample uses the frequency from before that sample's rate
step. The sample taken in cycle t is mixed with the sine and cosine of ``n`` as formed in cycle t. Because ``n`` is
formed in every cycle, a new correction reaches the mixer four edges after the correction register takes it, whether
or not samples arrive.

A predict sets ``P`` to its phase and ``F`` to its frequency, both with zero fraction bits, and ``Ra`` to its rate.
The phase is that of a sample at the tag, so the first sample after the predict has the phase
``phase + freq + C``. A sample taken in the apply cycle is still mixed with the old values, and its step is lost.

For example, a predict of rate 249,778 (1 Hz/s) and frequency 0 gives ``status.freq`` = 975 after 65,536 samples,
where 65,536 x 249,778 / 2^24 = 975.7.

The correction register takes ``corr`` at an edge where ``corr_valid`` was high, and is cleared while the channel is
stopped. It is a separate register from those of a predict, so a predict and a loop update in the same cycle both
take effect.

Phase count
-----------

The phase count follows the top 48 bits of ``P``. In every cycle the signed 48-bit difference between ``P[71:24]``
and its value one cycle before is registered, and at the next edge that difference is added to the 64-bit count. A
sample step, or a predict that loads the phase of a running channel, shows in ``status.phase_count`` two edges after
it reaches ``P``. A predict's jump is the signed 48-bit difference new minus old, so its carry or borrow reaches the
whole cycles. At the start the count is zero and the loaded phase does not count as a jump, so the low 48 bits of the
count are always ``P[71:24]`` less the start phase, modulo 2^48.

Each step counts as less than half a cycle, which holds for every frequency of the baseband band (``F`` + ``C`` is
below 1/2 cycle per sample in magnitude).

Phase-to-amplitude converter
----------------------------

The converter turns the 20-bit phase ``p`` into sine and cosine in three register stages, the last of which is the
mixer's sine and cosine register. It evaluates the angle 2 pi (p + 1/2) / 2^20, the centre of the phase step.

1. The top three bits select an octant. In odd octants the low 17 bits ``r`` are inverted, which mirrors the angle
   about pi/4. Bits 16:10 of the result address a 128-entry table, and bits 9:0 (f) give the odd offset
   ``d = 2f - 1023`` from the segment centre in half phase LSBs. The slope factor is ``u = floor(804 d / 64)``,
   where 804/256 approximates pi.
2. Table entries are ``S_k = round(262136 sin((k + 1/2) pi / 512))`` and ``C_k`` likewise with the cosine, 18 bits
   with 3 fraction bits (262,136 = 8 x 32,767). The stage forms ``S_k 2^22 + u C_k`` and ``C_k 2^22 - u S_k``.
3. Both sums are rounded to even by 25 bits, swapped and negated by octant, and saturated to 16 bits.

.. list-table:: Octant unfolding (s and c are the rounded sums)
   :header-rows: 1

   * - Octant
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - sine
     - s
     - c
     - c
     - s
     - -s
     - -c
     - -c
     - -s
   * - cosine
     - c
     - s
     - -s
     - -c
     - -c
     - -s
     - s
     - c

The largest error against 32,767 sin and cos of that angle is 0.71 LSB, of which 0.5 LSB is the final rounding.
``model/sine_table.py`` computes the table and writes ``rtl/sine_table.sv`` from it.

Mixer
-----

A taken sample waits four registers, the converter's latency, and meets the sine and cosine of its own phase in the
mixer's operand registers. The mixer forms

  (I + jQ)(cos - j sin) = (I cos + Q sin) + j (Q cos - I sin)

at full precision (33 bits, 30 fraction bits), then rounds each part to even by 15 bits and saturates it to 16
bits.

CIC decimator
-------------

The decimator has four integrators at the sample rate and a comb section at the output rate, all with 52-bit
arithmetic modulo 2^52. The gain is R^4, at most 2^36, so the output fits 52 bits for every ratio from 8 to 512.

The integrators are pipelined. At each mixer output the first adds the sample and each later one adds the previous
stage's value from before that edge. A decimation counter counts the mixer outputs, and the Rth output opens the comb
section's clock gate for the next edge only. At that edge the comb takes the fourth difference of the decimated
fourth integrator in one step,

  y = i4 - 4 h1 + 6 h2 - 4 h3 + h4 (modulo 2^52),

where h1 to h4 are the four previous decimated values, and shifts the history. The baseband register then takes
``y`` shifted right by the CIC shift (0 to 36), rounded to even and saturated to 16 bits. Any shift value of the
6-bit field rounds exactly.

Because of the pipelined integrators, the output after the Rth mixer output of a period holds the mixer outputs up
to three before it. For example, at R = 512 and shift 36 a constant input of 1,000 (with the oscillator at rest)
gives the outputs 41, 498 and 958, and 1,000 from the fourth output on.

Clip status
-----------

Release 1.3.1 adds a clip flag for each channel, which the host reads as ``CLIP_STATUS``. It shows that
``CIC_SHIFT`` is too small for the signal. The flag is set at the edge that ends a cycle in which ``bb_valid`` is
high, when the output's I or Q value took the saturation path of the requantization above: the shifted value
before rounding lies outside -32,768 to 32,767, or it is 32,767 and rounding carries it over. A shifted value of
-32,769 that rounds to -32,768 therefore counts as a clip.

The baseband register also reloads while ``bb_valid`` is low, and none of those loads sets the flag. There are
three kinds. Between the outputs of a run it reloads the last output, clipped or not. At a stop, an output that
falls due in the cycle in which the clear starts is loaded with ``bb_valid`` low. Once a channel has stopped its
shift reads 0 while the comb still holds the last value, so the first reloads after the channel is armed again are
usually saturated.

A ``READ_REG`` of ``CLIP_STATUS`` returns the flag and clears it at the edge that ends the read's cycle. A clip at
that same edge wins: the read returns the flag from before the edge and the flag is set after it, so no clip is
lost. The flag is kept in ``cfg_regs`` on the free clock, so a channel's stop and start leave it as it is. A DSP
reset clears it and a fabric reset alone leaves it.

For example, at R = 14 and shift 14 the CIC gain after the shift is 14^4 / 2^14 = 2.345. A steady mixer output of
13,975 becomes 32,767.55, which rounds to 32,768 and saturates to 32,767, and sets the flag. 13,976 lies out of
range before rounding and sets it too, while 13,974 (32,765.2) does not clip.

Phase detector
--------------

The detector counts baseband outputs. The edge at which the baseband register takes the last output of an interval
is edge 0 of that update, and the counter knows it one cycle before, so edge 0's time is kept for the latency. At
edge 1 the I and Q sums (32 bits) include the last output, at edge 2 the Q sum saturated to 24 bits is the error and
the I sum saturated to 24 bits is the amplitude, and ``err_valid`` is high in cycle 2. The next output starts new
sums.

Loop update and latency
-----------------------

The loop filter is described in its own section. The latency of an update is the number of the first edge at which
the mixer's sine and cosine register holds values computed with the update's correction. It does not depend on gaps
in the input.

.. list-table:: Loop update, one channel or the first of two whose intervals end together
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Register loaded
   * - 0
     - baseband register, with the interval's last output
   * - 1
     - detector sums
   * - 2
     - error and amplitude, ``err_valid``
   * - 3
     - multiplier first stage, K3 e
   * - 4
     - term T3, first stage K2 e
   * - 5
     - I3, term T2, first stage K1 e
   * - 6
     - I2, term T1
   * - 7
     - the channel's correction register, with T1 + I2
   * - 8
     - phase of the next sample
   * - 9, 10
     - converter stages 1 and 2
   * - 11
     - converter stage 3, the mixer's sine and cosine register, and the loop event

A second channel whose interval ends in the same cycle waits three cycles for the multiplier, so its edges from 3 on
are three later and its latency is 14. Requirement 6 allows 16. The multiplier serves one product a cycle, so the
update period, R times the interval, must be at least three cycles per channel, which R = 8 always gives.

At R = 8 and an interval of one output, a new update starts every 8 cycles, before the previous one ends. The update
monitor therefore keeps the error, amplitude and edge-0 time of each update in a two-entry queue from cycle 3 until
its event.

Loop events and status
----------------------

Four edges after the correction register takes an update's correction, ``loop_event.valid`` is high for one cycle.
The event's latency is the low 8 bits of ``time_now`` at that edge less those at edge 0, ``tag_end`` is ``time_now``
at that edge and ``tag_start`` is ``tag_end`` less the latency. With the loop open the correction stays 0, and the
updates and their events go on.

.. list-table:: Status
   :header-rows: 1
   :widths: 22 78

   * - Field
     - Content
   * - ``phase_count``
     - the 64-bit phase count
   * - ``freq``
     - ``F[71:24]``, one edge after a taken sample
   * - ``latency_max``
     - the largest latency since the last ``latency_clear``, updated at the event edge. A clear in the cycle of an
       event leaves that event's latency
   * - ``update_count``
     - loop events since the start, 32 bits, wrapping. In the cycle of an event it already counts that event
   * - ``predict_pending``
     - a predict is waiting

SNR estimator
-------------

The estimator works on the Q arm, since the loop keeps the residual carrier on I and the telemetry lies in
quadrature with it. It sums the first and the second half of each symbol (``SNR_HALF`` outputs each) into a and b, 32
bits each. At the end of the symbol it forms S = a + b and D = a - b (33 bits) and adds S^2 and D^2 to two 64-bit
sums. Each addition saturates at 2^64 - 1, and the first symbol of an estimate writes in place of adding. After
``SNR_SYMBOLS`` symbols ``snr_event.valid`` is high for one cycle with the two sums, and the next symbol starts a new
estimate. Symbols count from the first baseband output after the start.

One 17 x 17 multiplier forms the squares. Each operand is split into a signed high part H (bits 32:16) and an
unsigned low part L, and X^2 = H^2 2^32 + HL 2^17 + L^2 is accumulated exactly in a 66-bit register over three
steps, first for S and then for D. The eight steps fit in the shortest symbol, 16 cycles at R = 8. The event is high
ten cycles after the baseband register takes the symbol's last output.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Gate
     - Input clock
     - Open
   * - channel
     - ``clk``
     - from the cycle after ``cfg.enable`` rises to the third edge after it falls, and in reset
   * - comb
     - channel clock
     - for the edge after each Rth mixer output, and while the channel is stopped
   * - SNR
     - channel clock
     - for the edges that move a baseband output, a half sum or a squaring step, and while the channel is stopped

The comb and SNR gates sit behind the channel gate, and each enable is a flip-flop on its gate's input clock.

Behind the channel gate, register banks that seldom load have gates of their own on the condition that loads them:
the predict shadow registers on an accepted predict, each update queue slot when an update is written to it, the
update event registers when an update arrives, the NCO's ``correction`` on a correction or a clear, and its ``rate``
on a load or a clear. The registers keep those conditions on their D pins, so these gates save power and change
nothing else. The NCO's gates stay open while the channel is armed but not started, since ``clear`` holds then. The
specification's section Clock gates gives the rules.

Cycle offsets
-------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - From
     - To
   * - sample taken in cycle t
     - its mixer output in cycle t + 6, the integrators at edge t + 7
   * - sample taken in cycle t that ends a decimation period
     - ``bb_valid`` in cycle t + 9
   * - ``bb_valid`` in cycle e with an interval's last output
     - ``err_valid`` in cycle e + 2, ``loop_event.valid`` in cycle e + 11 (one channel)
   * - ``bb_valid`` in cycle e with a symbol's last output
     - ``snr_event.valid`` in cycle e + 10
   * - sample taken in cycle t
     - ``status.freq`` in cycle t + 1, ``status.phase_count`` in cycle t + 3
   * - ``predict.write`` in cycle w
     - ``predict_event.late`` or ``status.predict_pending`` in cycle w + 1
   * - ``time_now`` equal to the tag in cycle a
     - the predict in ``P``, ``F`` and ``Ra`` in cycle a + 1, ``predict_event.applied`` in cycle a + 1
   * - ``cfg.enable`` set in cycle c
     - a predict can start the channel from cycle c + 1

Reference model
---------------

``model/channel.py`` holds the bit-exact model. ``Channel`` has every register of one channel and ``ChannelBank``
joins ``NUM_CHANNELS`` channels to the loop filter model of ``model/loop_filter.py``.
``ChannelBank.step(sample_valid, sample_i, sample_q, time_now, cfgs, predicts, latency_clear)`` takes the inputs of
one cycle (``cfgs`` a list of ``ChannelConfig``, ``predicts`` a list of ``Predict`` or ``None``) and returns one
``ChannelPorts`` per channel with the port values of that same cycle, then passes the edge. Every channel output is a
register, so none depends on the inputs of its own cycle. In release 1.3.1, ``ChannelPorts.bb_saturation`` gives the saturation path
of the I and Q values in the baseband register (``cic_saturation``), from which ``DspModel`` in
``model/trk_model.py`` keeps the clip flag. The model starts in the state that a reset leaves when
the clock runs for at least four edges during it. Running ``python3 model/channel.py`` checks the converter, the 1 Hz/s predict, and an open and a closed
loop on a Doppler-ramped carrier.
