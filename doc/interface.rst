Interface of the tracking receiver core
=======================================

The core has four groups of ports. The IF sample bus and the baseband outputs run on ``dsp_clk``, the command and
report streams on ``fabric_clk``, and the scan ports serve production test. Everything the host does goes through
the command stream as packets, and everything the core tells the host comes back as packets on the report stream.
This document gives every port, packet and register, and the outcome wherever two requests meet on one register,
memory or resource. The arithmetic behind the data is in the specification.

Ports
-----

``N`` is ``NUM_CHANNELS`` (1 in this design). Channel ``c`` uses bits ``[16c+15:16c]`` of ``bb_i`` and ``bb_q``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 12 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``dsp_clk``
     - in
     -
     - 137.5 MHz sample clock from the ADC interface, west edge
   * - ``dsp_rst_n``
     - in
     - async
     - active-low reset of the DSP domain, released through a two-flop synchronizer
   * - ``if_valid``
     - in
     - ``dsp_clk``
     - ``if_data`` holds a sample word; ignored while the DSP domain is in reset
   * - ``if_data[47:0]``
     - in
     - ``dsp_clk``
     - four 12-bit two's-complement samples, sample ``4m+k`` in bits ``[12k+11:12k]``
   * - ``bb_valid[N-1:0]``
     - out
     - ``dsp_clk``
     - channel ``c`` presents a baseband sample; low in reset and while the channel is stopped
   * - ``bb_i[16N-1:0]``, ``bb_q[16N-1:0]``
     - out
     - ``dsp_clk``
     - CIC output of each channel, 16-bit two's complement
   * - ``fabric_clk``
     - in
     -
     - 62.5 MHz fabric clock, east edge, asynchronous to ``dsp_clk``
   * - ``fabric_rst_n``
     - in
     - async
     - active-low reset of the fabric domain, released through a two-flop synchronizer
   * - ``cmd_valid``, ``cmd_data[31:0]``
     - in
     - ``fabric_clk``
     - command word; a transfer happens on an edge where ``cmd_valid`` and ``cmd_ready`` are both high
   * - ``cmd_ready``
     - out
     - ``fabric_clk``
     - the core can take a command word; low from the fall of ``fabric_rst_n``, and from the second edge after
       ``dsp_rst_n`` falls, until the link is back after both resets (section Resets)
   * - ``rpt_valid``, ``rpt_data[31:0]``
     - out
     - ``fabric_clk``
     - report word; held until taken; ``rpt_valid`` is low in reset
   * - ``rpt_ready``
     - in
     - ``fabric_clk``
     - the host takes the report word on this edge
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - 0 in functional mode; both 1 during scan shift
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - shift clocks
     - eight scan chains; ``scan_out`` is 0 whenever ``scan_en`` is 0

Streams
-------

Both streams move one 32-bit word per edge of ``fabric_clk`` at most, with the usual valid/ready rule: the sender
keeps a word and its valid stable until the receiver takes it. ``cmd_valid`` may fall between words and
``rpt_ready`` may stay low for any time.

Every packet starts with a header word followed by its payload.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - opcode (commands) or type (reports)
   * - 23:16
     - payload length in words, 0 to 16
   * - 15:0
     - argument

A command header with a length over 16 is drained: its payload words are accepted and thrown away, and the core
answers with an error report of code ``LENGTH``. A command of a known opcode whose length or argument is not one
that the table below allows is drained in the same way and answered with code ``ARGUMENT``. A header with an unknown
opcode is drained and answered with code ``OPCODE``. Where several apply, ``LENGTH`` comes before ``OPCODE`` and
``OPCODE`` before ``ARGUMENT``. Each command gets exactly one answer (an acknowledge, read data or an error report),
in the order the commands were sent.

A ``WRITE_REG`` must name a range of writable registers, or it is drained with ``ARGUMENT``. Within such a range each
value is judged alone. Values out of range are refused, the others are written, and the answer is then ``ERROR``
with code ``ARGUMENT``. No 16 consecutive registers are writable, so a 16-word ``WRITE_REG`` is always answered with
an error after its payload has been taken.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 18 48

   * - Opcode
     - Name
     - Length
     - Argument
     - Payload and answer
   * - 0x01
     - ``WRITE_REG``
     - 1 to 16
     - first register address
     - values for consecutive addresses; answered with ``ACK`` once every word is written
   * - 0x02
     - ``READ_REG``
     - 0
     - register address
     - answered with ``READ_DATA`` holding the register
   * - 0x03
     - ``PREDICT``
     - 8
     - channel
     - phase, frequency, rate and time tag, each as a low word then a high word (bits 47:32 in the high word's
       bits 15:0); answered with ``ACK`` or, for a late tag, ``ERROR`` code ``LATE``
   * - 0x04
     - ``TWIDDLE_WRITE``
     - 1 to 8
     - first table index, 0 to 255
     - one entry per word, cosine in bits 31:16 and sine in 15:0; answered with ``ACK``. Index plus length must not
       pass 256
   * - 0x05
     - ``TWIDDLE_READ``
     - 0
     - table index, 0 to 255
     - answered with ``READ_DATA`` holding the entry
   * - 0x06
     - ``ACQ_START``
     - 1
     - channel
     - bits 15:0 block count (1 or more), bits 19:16 number of peaks (1 to 8); answered with ``ACK``, or ``ERROR``
       code ``BUSY`` while a run is in progress
   * - 0x07
     - ``SPECTRUM_READ``
     - 0
     - bin, 0 to 1,023
     - answered with ``READ_DATA`` holding the bin's accumulated power

Reports
-------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 18 52

   * - Type
     - Name
     - Length
     - Argument
     - Payload
   * - 0x81
     - ``ACK``
     - 0
     - opcode in bits 7:0, bits 15:8 0
     -
   * - 0x82
     - ``READ_DATA``
     - 1
     - the command's argument
     - the value read
   * - 0x83
     - ``ERROR``
     - 1
     - opcode in bits 7:0, bits 15:8 0
     - error code in bits 7:0
   * - 0x84
     - ``RESET``
     - 0
     - 0
     - sent once each time the DSP domain leaves reset, power-on included, ahead of every other report made after
       that reset
   * - 0x90
     - ``LOOP``
     - 5
     - sequence number
     - word 0: channel in 31:24, dropped count in 23:16, latency in 7:0; word 1: phase error (the saturated Q sum),
       sign-extended; word 2: the saturated I sum of the same interval, sign-extended; words 3 and 4: bits 31:0 of
       the time tags at the update's edge 0 and at the edge its correction reached the mixer
   * - 0x91
     - ``SNR``
     - 5
     - sequence number
     - word 0: channel in 31:24, dropped count in 23:16; words 1 and 2: sum of squared symbol sums, low then high;
       words 3 and 4: sum of squared half differences, low then high
   * - 0xA0
     - ``PEAKS``
     - 2P
     - channel in 15:8, P in 3:0
     - for each of the P strongest bins, strongest first (the lower bin first on equal power): the bin number, then
       its accumulated power
   * - 0xFF
     - fill
     -
     -
     - a word that pads a report cut by a DSP reset, value 0xFF000000

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 1
     - ``OPCODE``
     - unknown opcode
   * - 2
     - ``LENGTH``
     - payload length over 16
   * - 3
     - ``ARGUMENT``
     - a length, channel, index, address or value that the command does not allow, or a write to a read-only
       register
   * - 4
     - ``LATE``
     - a predict whose time tag is not at least 16 cycles ahead of the time base when it reaches the channel
   * - 5
     - ``BUSY``
     - ``ACQ_START`` while an acquisition run is in progress

Periodic reports
~~~~~~~~~~~~~~~~

``LOOP`` and ``SNR`` reports are periodic. Each channel has one waiting place for each kind. A report that finds the
previous one of its kind and channel still waiting is dropped whole, and the dropped count of the next one that is
delivered says how many were lost (saturating at 255). Every periodic report of a kind and channel takes the next
sequence number, whether it is delivered or dropped, so the host can tell which were lost. A channel emits a ``LOOP``
report at every ``REPORT_EVERY``-th update, counted from the channel's enable or from its last report (none when it is
0), and an ``SNR`` report at the end of every estimate. A new ``REPORT_EVERY`` applies from the next update, counted
from the last due one, so a value at or below the count makes the next update due. Answers, ``RESET`` and ``PEAKS``
reports always wait for room and are never dropped. The order between reports of different kinds is free. Within one
kind and channel it is the order of the events.

Registers
---------

Registers are 32 bits wide and addressed by word. Unused bits read 0. Reading a ``_LO`` register takes a snapshot of
the whole value, and the ``_HI`` register returns the upper bits of that snapshot. Each pair has its own snapshot.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 22 8 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x54524B31
   * - 0x001
     - ``CONFIG``
     - RO
     - ``NUM_CHANNELS`` in bits 7:0
   * - 0x002
     - ``TIME_LO``
     - RO
     - time base, bits 31:0
   * - 0x003
     - ``TIME_HI``
     - RO
     - time base, bits 47:32
   * - 0x004
     - ``SCRATCH``
     - RW
     - free for the host, 0 after a DSP reset
   * - 0x005
     - ``ACQ_STATUS``
     - RO
     - bit 0 run in progress
   * - 0x006
     - ``ACQ_BLOCK_MAX``
     - RO
     - largest block time of the last run in cycles, from the edge that captures a block's last sample to the edge
       of its last spectrum write
   * - 0x007, 0x008
     - ``ACQ_TAG_CAPTURED_LO``, ``_HI``
     - RO
     - time tag of the last captured sample of the last block
   * - 0x009, 0x00A
     - ``ACQ_TAG_WRITTEN_LO``, ``_HI``
     - RO
     - time tag of the last spectrum write of the last block
   * - 0x00B
     - ``ACQ_BLOCKS``
     - RO
     - blocks completed in the last run
   * - 0x00C
     - ``ERROR_COUNT``
     - RO
     - error reports sent since the DSP reset, 16 bits, saturating

Channel ``c`` has its registers at ``0x100 + 0x40c``. Values outside the stated range are refused with an
``ARGUMENT`` error and leave the register unchanged.

.. list-table:: Channel registers
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Content
   * - 0x00
     - ``CTRL``
     - RW
     - bit 0 enable, bit 1 loop closed
   * - 0x01
     - ``CIC_RATIO``
     - RW
     - decimation ratio R, 8 to 512 (reset 8)
   * - 0x02
     - ``CIC_SHIFT``
     - RW
     - output shift, 0 to 36 (reset 0)
   * - 0x03
     - ``PD_INTERVAL``
     - RW
     - CIC outputs per loop update, 1 to 65,535 (reset 1)
   * - 0x04 to 0x06
     - ``LOOP_K1`` to ``LOOP_K3``
     - RW
     - loop gains, 24-bit two's complement
   * - 0x07
     - ``LOOP_SCALE``
     - RW
     - binary scales of the gains, S1 in bits 5:0, S2 in 13:8, S3 in 21:16, each 0 to 48
   * - 0x08
     - ``REPORT_EVERY``
     - RW
     - loop report period in updates, 0 for none
   * - 0x09
     - ``SNR_HALF``
     - RW
     - CIC outputs per half symbol, 1 to 65,535 (reset 1)
   * - 0x0A
     - ``SNR_SYMBOLS``
     - RW
     - symbols per SNR estimate, 1 to 65,535 (reset 1)
   * - 0x10, 0x11
     - ``PHASE_COUNT_LO``, ``_HI``
     - RO
     - 64-bit phase count, in units of 2^-48 cycle
   * - 0x12, 0x13
     - ``FREQ_LO``, ``_HI``
     - RO
     - NCO frequency register, 48 bits
   * - 0x14
     - ``LATENCY_MAX``
     - RO
     - largest loop update latency in cycles since this register was last read or the channel stopped; the read
       clears it
   * - 0x15
     - ``UPDATE_COUNT``
     - RO
     - loop updates since the channel started
   * - 0x16
     - ``PREDICT_STATUS``
     - RO
     - bit 0 a predict is waiting for its time tag
   * - 0x18
     - ``CLIP_STATUS``
     - RO
     - bit 0 a baseband output of the channel has clipped since this register was last read; the read clears it

Offset 0x17 is not a register, like 0x0B to 0x0F and 0x19 to 0x3F, so a read or write that names it is refused
with ``ARGUMENT``. ``CLIP_STATUS`` is new in release 1.3.1. It tells the host that ``CIC_SHIFT`` is too small for
the signal: its bit is set by every baseband output whose I or Q value saturated in the CIC's output rounding, and
neither the reloads of the baseband register between outputs nor a channel's stop and start change it. A DSP reset
clears it and a fabric reset alone leaves it. The specification, section Tracking channel, Clip status, gives the
exact rule.

Starting and stopping a channel
-------------------------------

Setting ``CTRL`` bit 0 arms the channel. It starts at the first predict applied after that. At the start the channel
takes ``CIC_RATIO``, ``CIC_SHIFT``, ``PD_INTERVAL``, ``SNR_HALF`` and ``SNR_SYMBOLS`` and keeps them until it stops,
and its CIC, update interval and symbol counts, its loop integrators and correction and its phase count all begin at
zero. Gains, scales, the loop-closed bit and ``REPORT_EVERY`` take effect at once. Clearing bit 0 stops the channel
two edges after the write and clears its state one edge later. A stopped channel produces no baseband, updates or
reports. A stopped channel reads 0 in ``PHASE_COUNT``, ``FREQ``, ``LATENCY_MAX`` and ``UPDATE_COUNT``, and
``PREDICT_STATUS`` still shows a waiting predict.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - predict applied in the cycle of a loop update
     - both take effect. The predict loads phase, frequency and rate, and the correction register takes the new
       correction. They are separate registers
   * - a second predict before the first is applied
     - the second replaces the first, which is never applied. Both were acknowledged
   * - predict that is late when it reaches the channel
     - discarded, with an ``ERROR`` of code ``LATE``. The active values and any waiting predict are unchanged
   * - predict that loads the phase of a running channel
     - the signed 48-bit difference between the new and the old phase is added to the 64-bit phase count, so whole
       cycles carry
   * - ``TWIDDLE_WRITE``, ``TWIDDLE_READ`` or ``SPECTRUM_READ`` while a block is transformed
     - held until the block's last spectrum write, then carried out. Nothing is lost, and later commands wait
       behind it
   * - ``ACQ_START`` while a run is in progress, or while the last run's ``PEAKS`` report still waits
     - refused with ``BUSY``, and the run goes on. A start with a bad channel, block count or peak count is refused
       with ``ARGUMENT`` first
   * - a predict whose tag comes while its channel is disabled
     - dropped without a report. It was acknowledged when written. Clearing the enable does not drop a waiting
       predict
   * - ``TWIDDLE_READ`` or ``SPECTRUM_READ`` during the peak search
     - a twiddle access goes ahead at once. A spectrum read waits at most one cycle
   * - a command that the DSP side had taken whole when ``fabric_rst_n`` was asserted
     - carried out and answered after the reset
   * - ``SPECTRUM_READ`` during a run
     - returns the bin as accumulated so far
   * - write to a channel's start-time register while it runs
     - stored, and used at the next start
   * - a periodic report while the previous one of its kind and channel waits
     - the new one is dropped and counted, as above
   * - ``LATENCY_MAX`` read in the cycle of an update that sets it
     - the read returns the old value and the update's latency is kept for the next read
   * - ``CLIP_STATUS`` read in the cycle of a baseband output that clips
     - the read returns the flag from before that output, and the flag is set after it, so the next read
       reports the clip

Resets
------

Each domain has its own reset. The core treats a reset of one domain alone as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Part
     - ``dsp_rst_n`` alone / ``fabric_rst_n`` alone
   * - DSP units, registers, time base, channels, acquisition
     - reset / unchanged
   * - command and report FIFOs
     - emptied on both sides by either reset, the other domain's side at its second clock edge after the reset falls
   * - fabric command framer
     - unchanged. After a DSP reset it accepts and discards the rest of a command packet that the reset cut /
       reset, and the host must start at a packet boundary
   * - fabric report framer
     - unchanged. It pads a report packet that the reset cut to its stated length with fill words / reset
   * - DSP command decoder and report arbiter
     - reset, then a ``RESET`` report is sent / a partly received command and a partly sent report are dropped,
       and both restart at a packet boundary
   * - ``cmd_ready``
     - low from the second ``fabric_clk`` edge after ``dsp_rst_n`` falls, and high again at the third edge after it
       rises / low at once, and high again at the third ``fabric_clk`` edge after the DSP side has been cleared
       for the reset, which at the rated clocks is the third or fourth edge after ``fabric_rst_n`` rises and the
       fifth at the latest
   * - ``rpt_valid``
     - low during a fabric reset. During a DSP reset the framer may still pad a cut report
   * - ``bb_valid``
     - low during a DSP reset / unchanged
   * - ``CLIP_STATUS`` flag (release 1.3.1)
     - cleared / unchanged. A read that the DSP side has carried out has cleared the flag, so if a fabric reset
       then drops its answer, the clip it reported is lost. A host that resets the fabric side while a
       ``CLIP_STATUS`` read has no answer must count that channel as clipped. ``LATENCY_MAX`` behaves the same way.

Each reset is also synchronized into the other domain, where its assertion and its release both take effect at that
domain's clock edges. ``cmd_ready`` therefore changes only at ``fabric_clk`` edges outside a fabric reset. It may
still be high at the first two ``fabric_clk`` edges after ``dsp_rst_n`` falls, and a word taken there is a transfer
that the framer counts, so a host that takes ``cmd_ready`` as it stood up to its output budget before an edge stays
in step with the framer. A FIFO pointer that a reset clears could reach the other side before that side sees the
reset, and a stale word would then look new. So each synchronized pointer passes one flop more than the reset level,
and the reset level blocks FIFO reads and writes directly. A domain's side of the FIFOs also leaves its own reset only
after the other domain has cleared its side for that reset, which the other domain reports through a synchronizer, so a
reset of a few nanoseconds cannot let one side run against the other side's old pointers. The specification's
control section (Link resets, Release timing) gives the edges.
