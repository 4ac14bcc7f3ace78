IF input, decimator and time base
=================================

The IF bus brings four 12-bit two's-complement samples per ``dsp_clk`` cycle, 550 MS/s in all, with the
IF at a quarter of the sample rate. ``if_rx`` registers the bus at the west edge and repeats it once toward
the centre. ``poly_decim`` mixes the samples to baseband, low-pass filters them and keeps one complex
sample per word, so its output rate is 137.5 MS/s, one 16-bit I and Q pair per valid input word.
``time_base`` counts ``dsp_clk`` edges for the time tags of the other units.

IF input
--------

``if_rx`` is a port register followed by one repeater register, for ``if_valid`` and ``if_data`` alike.
The two valid flip-flops are cleared by the DSP reset, so ``if_valid`` is ignored during a reset and
``out_valid`` can first rise at the second edge after the reset ends. The data flip-flops have no reset.

.. list-table:: ``if_rx`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``dsp_clk`` and the synchronized DSP reset
   * - ``if_valid``, ``if_data``
     - in
     - 1, 48
     - IF bus at the block port
   * - ``out_valid``, ``out_data``
     - out
     - 1, 48
     - the bus two edges later

Decimator
---------

Lanes and mixing
~~~~~~~~~~~~~~~~

Word m of the valid words carries samples 4m to 4m+3, sample 4m+k in bits ``[12k+11:12k]``. Mixing by
exp(-j pi n / 2) is a sign change per lane, because the mixer's phase repeats every four samples.

.. list-table:: Mixing by lane
   :header-rows: 1

   * - Lane k
     - Mixer value
     - Feeds
     - Sign
   * - 0
     - 1
     - I
     - \+
   * - 1
     - -j
     - Q
     - \-
   * - 2
     - -1
     - I
     - \-
   * - 3
     - j
     - Q
     - \+

Filter response
~~~~~~~~~~~~~~~

The low-pass filter has 32 symmetric integer taps (h[k] = h[31-k]) whose sum is exactly 2^15, so its DC
gain is 1 with 15 fraction bits. The taps come from a near-minimax design (Lawson's iteration on weighted
least squares, passband weight 0.1 against the stopband), rounded to integers and refined by unit steps
that keep the sum. ``model/fir_design.py`` repeats the design and prints the figures below, and its
``--check`` option compares the result with the model's taps.

.. list-table:: Filter response, fs = 550 MHz
   :header-rows: 1

   * - Figure
     - Value
   * - passband
     - 0 to 0.0625 fs (34.4 MHz)
   * - passband ripple
     - 0.024 dB peak to peak
   * - stopband
     - 0.1875 fs to 0.5 fs (103.1 to 275 MHz), at least 73.9 dB down
   * - band that aliases onto the passband at 137.5 MHz
     - 103.1 to 171.9 MHz, at least 74.0 dB down
   * - band that aliases onto the passband at 275 MHz
     - 240.6 to 275 MHz, at least 76.5 dB down
   * - -3 dB and -6 dB points
     - 0.1057 fs (58.1 MHz) and 0.1194 fs (65.7 MHz)

The frequencies are those after mixing, so the passband is the IF at 137.5 MHz plus or minus 34.4 MHz.
A tone at 0.2 fs (110 MHz) lands at -27.5 MHz in the passband, and its image at -247.5 MHz falls in the
stopband.

.. list-table:: Taps (h[k] = h[31-k])
   :header-rows: 1

   * - k
     - 31-k
     - h[k]
     - Canonical signed digits
   * - 0
     - 31
     - -13
     - -2^4 +2^2 -2^0
   * - 1
     - 30
     - -31
     - -2^5 +2^0
   * - 2
     - 29
     - -34
     - -2^5 -2^1
   * - 3
     - 28
     - 15
     - +2^4 -2^0
   * - 4
     - 27
     - 130
     - +2^7 +2^1
   * - 5
     - 26
     - 257
     - +2^8 +2^0
   * - 6
     - 25
     - 272
     - +2^8 +2^4
   * - 7
     - 24
     - 41
     - +2^5 +2^3 +2^0
   * - 8
     - 23
     - -448
     - -2^9 +2^6
   * - 9
     - 22
     - -977
     - -2^10 +2^6 -2^4 -2^0
   * - 10
     - 21
     - -1121
     - -2^10 -2^7 +2^5 -2^0
   * - 11
     - 20
     - -431
     - -2^9 +2^6 +2^4 +2^0
   * - 12
     - 19
     - 1278
     - +2^10 +2^8 -2^1
   * - 13
     - 18
     - 3708
     - +2^12 -2^9 +2^7 -2^2
   * - 14
     - 17
     - 6117
     - +2^13 -2^11 -2^5 +2^2 +2^0
   * - 15
     - 16
     - 7621
     - +2^13 -2^9 -2^6 +2^2 +2^0

Output equation
~~~~~~~~~~~~~~~

Output m uses the 32 samples of valid words m-7 to m, oldest first. With x[n] the sample values as
integers and s = (+1, -1, -1, +1) the lane signs, the full-precision sums are

   A_I[m] = sum over even k of s[k mod 4] h[k] x[4(m-7) + k]

   A_Q[m] = sum over odd k of s[k mod 4] h[k] x[4(m-7) + k]

Tap k thus weights lane k mod 4 of word m-7 + k div 4. Because the filter is symmetric this is the
convolution of the mixed samples with h taken at sample 4m+3, and the output is centred on input sample
4m-12.5. Even taps serve I and odd taps serve Q, and every output takes 32 constant products. Before
the first eight valid words after a reset the missing words count as zero.

The sums are 27-bit two's-complement integers and never overflow (the largest magnitude is 2,048 x 22,494,
under 2^26). With the taps read as fractions, a sum has 15 fraction bits, so its LSB is 2^-15 of an input
LSB. The output drops 10 of them and keeps 5, so an output LSB is 2^-5 of an input LSB:

   I[m] = sat16(round(A_I[m] / 2^10)),   Q[m] = sat16(round(A_Q[m] / 2^10))

where round is convergent rounding (half to even) and sat16 clips to -32,768 and 32,767. A constant
complex baseband value c therefore gives 32c. A full-scale IF tone at exactly fs/4 (amplitude 2,047)
gives a magnitude of 32,752, just inside full scale, because the real tone puts half its amplitude at
baseband. Saturation needs inputs that follow the signs of the taps: words whose samples are 2,047 where
s h[k] is positive and -2,048 where it is negative would give A_I / 2^10 = 44,988, which saturates to
32,767.

For example, after a reset the word with lane 0 = 512 and the other lanes 0, followed by zero words,
gives I = 8, 20 and -216 for its first three outputs (7.5, 20.5 and -215.5 rounded to even) and Q = 0.

Valid and latency
~~~~~~~~~~~~~~~~~

The input register of ``poly_decim`` is the newest place of an eight-word window. The window shifts only
on an edge where ``in_valid`` is high, so a cycle without ``in_valid`` produces no output and leaves the
filter state unchanged. Every valid word gives exactly one output, with ``out_valid`` high on the fifth
edge after the edge that loads the word. From the edge that samples ``if_valid`` at the block port, the
output follows seven edges later.

.. list-table:: ``poly_decim`` pipeline
   :header-rows: 1

   * - Edge
     - Register loaded
     - Logic before it
   * - 0
     - window (newest word)
     - enable on ``in_valid``
   * - 1
     - first partial rows, 16 per arm
     - product rows, three levels of 3:2 compressors (50 rows to 16)
   * - 2
     - second partial rows, 6 per arm
     - three levels (16 to 6)
   * - 3
     - carry-save pair
     - three levels (6 to 2)
   * - 4
     - lower 14 bits of the sum with their carry, upper 13 bits of the pair
     - 14-bit add
   * - 5
     - ``out_i``, ``out_q``, ``out_valid``
     - 13-bit add, rounding, saturation

``out_i`` and ``out_q`` are defined only while ``out_valid`` is high. A DSP reset clears the window and the
valid pipeline, so words in flight give no output and ``out_valid`` stays low for at least five edges after
the reset ends. The data stages have no reset.

.. list-table:: ``poly_decim`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``dsp_clk`` and the synchronized DSP reset
   * - ``in_valid``, ``in_data``
     - in
     - 1, 48
     - from ``if_rx``
   * - ``out_valid``
     - out
     - 1
     - one per valid input word
   * - ``out_i``, ``out_q``
     - out
     - 16 each
     - signed baseband sample

Implementation
~~~~~~~~~~~~~~

Each arm (``decim_branch``) turns every nonzero digit of its 16 taps into one row, 49 rows per arm. The
lane sign is folded into the digit's sign. A row is the 12-bit sample in offset binary, shifted by the
digit's weight: a positive digit uses the sample with its MSB inverted (x + 2^11), a negative digit the
sample with its lower 11 bits inverted (2^11 - 1 - x). Every row is then unsigned, and one constant row
carries the sum of the offsets together with the rounding half (2^9). The 50 rows are reduced in
carry-save form by levels of 3:2 compressors, three levels per stage, and the last pair is added in two
halves. Because the sum includes the rounding half, a tie shows as ten zero bits below the kept LSB, and
rounding to even then clears that LSB.

The stage registers hold only the bits of each row that can change. Bits that are constant for every
input (the low end of a carry row, the bits above a short row) are not registers, which removes about half
of the carry-save stage flip-flops.

The I arm reads lanes 0 and 2 of the window and the Q arm reads lanes 1 and 3, so the two arms share no
input. About 2.5 ns of logic sits in each stage at the slow corner, and ``in_valid`` drives the enables
of all 384 window flip-flops.

Time base
---------

``time_base`` is a 48-bit count of ``dsp_clk`` edges. It reads 0 in the first cycle after the
synchronized DSP reset is released and increases by one at every edge after that, so it reads n in the
cycle after the n-th edge that follows the release. It wraps after 2^48 edges, about 23 days. The count
is built as two 24-bit halves, with the carry between them registered one edge ahead, which is not
visible at ``time_now``.

.. list-table:: ``time_base`` ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - ``dsp_clk`` and the synchronized DSP reset
   * - ``time_now``
     - out
     - 48
     - edges since the reset was released
