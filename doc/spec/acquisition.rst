Acquisition engine
==================

The acquisition engine looks for the carrier when the loop is open. A start command picks a channel, a block count
and a number of peaks. The engine captures 1,024 consecutive baseband samples of that channel, transforms them with a
radix-2 FFT in place in four two-port banks, and adds the power of every bin into a 1,024-bin spectrum held in two
single-port banks. It repeats this for each block, then reads the whole spectrum once and reports the strongest bins
with their powers and the block's time tags. The host loads the twiddle table and reads the spectrum through command
accesses.

``fft_engine`` is the unit's top. It holds the run sequence, the schedule of the transform and the input registers of
all seven SRAMs, and it contains the submodules below and the unit's clock gate. The SRAM wrappers sit beside it in
``trk_core`` and are clocked by its ``sram_clk``.

.. list-table:: Modules
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Function
   * - ``acq_capture``
     - channel select, sample count and the bit-reversed bank and word of each captured sample
   * - ``fft_address``, ``fft_bank_map``
     - operand indices, banks, words and twiddle exponent of a butterfly
   * - ``fft_butterfly``
     - bank and twiddle read data registers, operand select, twiddle product, halving and saturation
   * - ``spec_accum``
     - spectrum read data registers, bin powers, saturating accumulation
   * - ``peak_search``
     - sorted list of the eight strongest bins
   * - ``acq_access``
     - command accesses to the twiddle table and the spectrum

Ports
-----

.. list-table:: ``fft_engine`` ports
   :header-rows: 1
   :widths: 26 6 12 56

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
     - ``scan_en``, opens the clock gate
   * - ``time_now``
     - in
     - 48
     - the time base
   * - ``cap_valid``, ``cap_i``, ``cap_q``
     - in
     - N, 16N, 16N
     - the channels' baseband outputs, channel c in bit c and bits ``[16c+15:16c]``
   * - ``start``
     - in
     - 1
     - one-cycle start strobe
   * - ``start_channel``, ``start_blocks``, ``start_peaks``
     - in
     - 8, 16, 4
     - run arguments, read in the cycle of ``start``
   * - ``busy``
     - out
     - 1
     - a run is in progress
   * - ``mem``, ``mem_rsp``
     - in, out
     - ``mem_req_t``, ``mem_rsp_t``
     - command access and its answer
   * - ``peaks``
     - out
     - ``peak_event_t``
     - result of a run, valid for one cycle
   * - ``sram_clk``
     - out
     - 1
     - gated clock of the seven SRAM wrappers
   * - ``fft_a_read``, ``fft_a_addr``, ``fft_a_rdata``
     - out, out, in
     - 4, 4 x 8, 4 x 32
     - port A (read) of ``u_fft_bank0`` to ``u_fft_bank3``
   * - ``fft_b_write``, ``fft_b_addr``, ``fft_b_wdata``
     - out
     - 4, 4 x 8, 4 x 32
     - port B (write) of the FFT banks
   * - ``spec_enable``, ``spec_write``, ``spec_addr``
     - out
     - 2, 2, 2 x 8
     - ``u_spec_bank0`` and ``u_spec_bank1``
   * - ``spec_wdata``, ``spec_rdata``
     - out, in
     - 64, 2 x 64
     - write data, shared by both spectrum banks, and read data
   * - ``twiddle_enable``, ``twiddle_write``, ``twiddle_addr``, ``twiddle_wdata``, ``twiddle_rdata``
     - out, in
     - 1, 1, 8, 32, 32
     - ``u_twiddle``

In this section cycle n ends with edge n, a register loaded at edge n shows its new value in cycle n + 1, and the
time tag of an edge is the value ``time_now`` holds in the cycle that the edge ends.

Run sequence
------------

A start strobe is taken when ``busy`` is low and ``start_channel`` is below ``NUM_CHANNELS``. Otherwise it is ignored,
because the command decoder answers a start during a run with ``BUSY`` and refuses a bad channel itself. The decoder
passes only block counts of 1 or more and peak counts of 1 to 8. The engine itself takes a block count of 0 as
65,536 blocks and fills min(peaks, 8) entries, and the event carries both counts as given.

``busy`` rises in the cycle after the start strobe and falls in the cycle in which ``peaks.valid`` is high, so a new
start may come in that cycle. With the strobe in cycle s, the first block captures the first 1,024 samples with
``cap_valid`` high in cycles s + 2 and later. Samples that arrive while a block is transformed are not captured. Each
later block captures the first 1,024 valid samples after the cycle that ends with the previous block's last spectrum
write.

.. list-table:: Run timing
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - start strobe sampled
     - S
   * - first sample that can be captured
     - S + 2
   * - last sample of a block captured (its time tag is ``tag_captured``)
     - C
   * - last spectrum write of that block (``tag_written``)
     - C + 5,128
   * - ``peaks.valid`` raised and ``busy`` cleared, after the last block
     - C + 5,128 + 1,027

The block time is therefore always 5,128 cycles, against the 5,400 that the requirements allow. The engine measures
it from the two time tags, not from its own schedule, and reports the largest of the run.

Capture
-------

Sample t of a block (t = 0 to 1,023 in order of arrival) is written as the word {I[15:0], Q[15:0]} to FFT index
n = bitrev(t), the 10-bit reversal of t. Index n lives in bank {n[9], parity(n)} at word n[8:1], where parity(n) is
the XOR of all ten bits. For example, sample 0x123 goes to index 0x312, which is bank 2, word 137.

The two operands of a radix-2 butterfly differ in exactly one index bit, so their parities differ and they always lie
in different banks. Each bank then sees at most one read on port A and one write on port B at any edge. The map is a
bijection onto 4 banks of 256 words.

Butterfly arithmetic
--------------------

The transform is radix-2 decimation in time in ten stages of 512 butterflies. Butterfly j of stage s (s = 0 to 9,
j = 0 to 511) takes the index i formed by inserting a 0 at bit s of j, its partner i + 2^s, and the twiddle exponent
e = (j mod 2^s) 2^(9-s), from 0 to 511. For example, stage 3, butterfly 13 combines indices 21 and 29 with e = 320.
After stage 9 index k holds bin k in natural order.

The twiddle table holds entry m = 0 to 255 as the word {C[15:0], S[15:0]}, two's complement with 15 fraction bits,
normally C = round(32,767 cos(2 pi m / 1,024)) and S = round(32,767 sin(2 pi m / 1,024)). 1.0 is therefore stored
as 32,767. The engine uses the table as loaded, with entry e mod 256. With the operand b = (b_I, b_Q) the engine
forms at full precision

   R = C b_I + S b_Q,   M = C b_Q - S b_I

which is W b for W = cos - j sin. For e below 256, (P_r, P_i) = (R, M). For e of 256 and above, the angle is a
quarter turn more, so the product is multiplied by -j: (P_r, P_i) = (M, -R). This is the second quadrant's
swap and negation, done on the products so that no table value is negated. R and M are exact 33-bit integers in units
of 2^-15 sample LSB.

The outputs, with a = (a_I, a_Q), are halved with round half up and saturated:

   X = sat16(floor((a 2^15 + P + 2^15) / 2^16)),   Y = sat16(floor((a 2^15 - P + 2^15) / 2^16))

taken on the real and imaginary parts alike, where sat16 clips to -32,768 and 32,767. The sums before rounding are
at most 34 bits and never overflow. Every stage halves, so the result is the DFT divided by 1,024, and a complex tone
of amplitude A at bin k gives about A in bin k. The model stays within 1.7 LSB of a floating-point FFT divided by
1,024 on full-scale noise.

Examples: in stage 0 (e = 0, C = 32,767, S = 0), a = (1000, -3) and b = (10, 0) give X = (505, -1) and Y = (495, -1).
With entry 128 = (23170, 23170) in the second quadrant (e = 384), a = (100, 200) and b = (300, -400) give
X = (-197, 135) and Y = (297, 65). A table of magnitude 1 can still saturate an output. For a = (32767, 0),
b = (32767, 32767) and e = 128, X_r would be 39,553 and saturates to 32,767.

Schedule
--------

Butterfly g = 512 s + j is issued at edge C + 1 + g, in natural order with no gap between stages. Each butterfly
passes the pipeline below, where e0 is its issue edge.

.. list-table:: Butterfly pipeline
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Registers loaded
     - Memory
   * - e0
     - port A address and read enable of the two operand banks
     -
   * - e1
     - twiddle address
     - operand banks read
   * - e2
     - bank read data (all four banks)
     - twiddle table read
   * - e3
     - operands a and b, picked from their banks, and the twiddle read data
     -
   * - e4
     - products R and M, and in stage 9 the spectrum address of bin j
     -
   * - e5
     - X and Y, and in stages 0 to 8 the port B address of both banks
     - in stage 9 the spectrum read of bin j's word
   * - e6
     - in stage 9 the powers of X and Y, and the spectrum read data
     - in stages 0 to 8 X and Y written back in place
   * - e7
     - in stage 9 the spectrum write data and address
     -
   * - e8
     -
     - in stage 9 the spectrum write

The last butterfly (g = 5,119) writes the spectrum at edge C + 1 + 5,119 + 8 = C + 5,128, which is the fixed block
time. The model gives it as ``BLOCK_CYCLES``.

No drain cycles are needed between stages. Let j(s, n) be n with bit s removed, the butterfly of stage s that
touches index n. Stage s writes n at edge C + 7 + 512 s + j(s, n), and stage s + 1 reads it at edge
C + 2 + 512 (s + 1) + j(s + 1, n). The two butterfly numbers differ by (n[s] - n[s+1]) 2^s, at least -256, so every
read comes at least 251 edges after the write that it needs, and a read never meets a write of the same word at one
edge. The capture's last write (edge C + 1) also comes before
the first read (edge C + 2).

Stage 9 does not write the FFT banks back, because its outputs go only to the spectrum.

Accumulation
------------

Butterfly j of stage 9 gives bin k = j (X) and bin k + 512 (Y). Both live in word k div 2 of spectrum bank k mod 2,
with bin k in bits 31:0 and bin k + 512 in bits 63:32. The power of a bin is P = I^2 + Q^2 of its 16-bit output, an
unsigned 32-bit number of at most 2^31, so it never overflows. The first block of a run writes P into the word. Each
later block reads the word and writes min(S + P, 2^32 - 1) for each half.

The read is at e5 and the write at e8, three edges later. Because that latency is odd and consecutive butterflies
alternate between the banks, at every edge one spectrum bank may read and the other write, and a single-port bank
never sees both. The first block does not read.

Peak search
-----------

After the last block's last spectrum write (edge Z = C + 5,128) the engine reads bin b at edge Z + 2 + b from bank
b mod 2, word (b mod 512) div 2, half b div 512, for b = 0 to 1,023 in order. Each word is therefore read twice.
The read data register feeds the sorted list at edge Z + 4 + b. The list holds eight entries ordered by power. A bin
enters ahead of the first entry that is empty or strictly weaker, and the entries behind it move down by one. Because
bins arrive in increasing order, the list keeps power descending with the lower bin first among equal powers. Only
the first min(peaks, 8) entries take bins, and the start of a run clears all eight to zero, so the others read 0. The
last bin enters at edge Z + 1,027, which also raises ``peaks.valid``.

.. list-table:: Peak event (``peak_event_t``)
   :header-rows: 1
   :widths: 26 74

   * - Field
     - Content
   * - ``valid``
     - high for one cycle at the end of a run
   * - ``channel``, ``count``, ``blocks``
     - the channel, peak count and block count of the start, as given
   * - ``max_block_cycles``
     - the largest block time of the run, ``tag_written - tag_captured`` of each block in 16 bits
   * - ``tag_captured``, ``tag_written``
     - time tags of the last block's last captured sample and of its last spectrum write
   * - ``index[e]``, ``power[e]``
     - entry e of the list for e below ``count``, else 0

The fields hold their values after the strobe until the next run changes them. A run with only silent samples reports
bins 0 to ``count`` - 1 with power 0.

Command access
--------------

``mem`` is a request level. ``req``, ``write``, ``space``, ``addr`` and ``wdata`` must stay unchanged until
``mem_rsp.ack``, a one-cycle strobe that carries ``rdata`` for a read. ``req`` must be low, or present the next
request, in the cycle after the ack. The engine never takes a request in the cycle of its own ack.

.. list-table:: Accesses
   :header-rows: 1
   :widths: 24 76

   * - Access
     - Outcome
   * - twiddle write
     - entry ``addr[7:0]`` takes ``wdata``, and ``addr[9:8]`` are ignored
   * - twiddle read
     - ``rdata`` is entry ``addr[7:0]``
   * - spectrum read
     - ``rdata`` is the accumulated power of bin ``addr``
   * - spectrum write
     - no effect, acknowledged like the others

An access is issued in a cycle in which the gated clock runs and its memory is free. It loads the memory's input
registers at the end of that cycle, the memory acts at the next edge, the read data register takes the word at the
edge after, and the ack rises one edge later. The ack is thus high in the fourth cycle after the issue cycle. With the
engine idle, the gate opens one edge after ``req`` is first sampled, so a request that starts in cycle c is answered
in cycle c + 5. A running engine answers in cycle c + 4.

While a block is transformed (from the cycle after its last capture to the cycle that ends with its last spectrum
write) both memories are in use and every access is held. A held access is issued in the first cycle after that
write and answered four cycles later. Capture uses neither memory, so it holds nothing. During the peak search the
twiddle table is free. The search reads one spectrum bank a cycle, alternating, so a spectrum read waits at most one
cycle for the other bank. A spectrum read during a run returns the bins as accumulated so far. A twiddle write takes
effect for every block transformed after it.

Clock gating
------------

The engine and its seven SRAMs run on ``sram_clk``, the output of one ``clk_gate``. Its enable is a register on the
free clock, loaded at every edge with

   start_accept or busy or mem.req

so the gate is open for every edge from the one after the start strobe is sampled to the one after ``peaks.valid``
rises, and from the edge after ``req`` is first sampled to the edge after its last cycle. Because ``req`` stays high
until the ack, the gate stays open through the read data register edge and the ack, and the edge that clears the ack
also runs. A twiddle load from reset with no start command therefore lands in the table. ``busy``, the start strobe
register and the run arguments are on the free clock as well, so a start is never lost while the gate is closed.
``test_enable`` opens the gate in shift mode.

Behind ``sram_clk`` two kinds of register bank have gates of their own, each on the condition that loads it. Each
entry of the peak list (``index`` and ``power``) is clocked only when it moves down, takes a bin or is cleared, and
``tag_captured`` and ``tag_written`` only at the last capture and at the end of a transform, or in reset. The
registers keep those conditions on their D pins, so these gates save power and change nothing else. The
specification's section Clock gates gives the rules.

SRAM timing
-----------

Every SRAM enable and address comes straight from a register. The FFT banks' write data is the x or the y register,
picked by a registered select, and ``twiddle_wdata`` comes straight from the request, which is stable from the issue
cycle to the ack. Every read data bit goes straight into a register with no logic before it:
the four bank registers and the twiddle register in ``fft_butterfly``, and the two spectrum registers in
``spec_accum``. These registers load at every edge of ``sram_clk``, and the macros keep their outputs between reads,
so a command read's word stays in its register until the memory is read again.

The macros' read data changes after the read edge and is taken by the register at the next edge. A write on a
single-port bank leaves its read data unchanged. Port B of the FFT banks never reads, and port A never writes.

Reset
-----

A DSP reset stops a run at once. ``busy``, ``peaks.valid``, ``mem_rsp.ack`` and all SRAM enables go low, the gate's
enable register resets to 1 so the gate stays open in reset, and an access in flight is lost, so the requester must start it again after the reset. The SRAMs keep their
contents, the twiddle table included. The first run after a reset captures from sample 0 again, and its first block
overwrites the spectrum. A request in the first cycle after the reset is answered as from idle.

Implementation
--------------

The twiddle product takes four 16 x 16 products, summed in pairs, in the stage from e3 to e4, and the powers two
16-bit squares in the stage from e5 to e6. These two stages hold the deepest logic of the unit, about 5 ns at the
slow corner in a build for speed, twice the 2.5 ns that the other units keep per stage. Synthesis meets 7.27 ns at
the slow corner, and the same RTL still meets 5.5 ns by the layout estimate at 9% more area, so the stages are not
split. Splitting them would cost registers and up to two cycles of block time.
