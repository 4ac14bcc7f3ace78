Control, crossings and the top level
====================================

The host talks to the core through two packet streams on ``fabric_clk``, while every register and unit it reaches
lives on ``dsp_clk``. The control section joins the two. On the fabric side a command framer and a report framer
follow the packet lengths, and two eight-word asynchronous FIFOs carry the words across. On the DSP side a decoder
checks each command and hands it to the register file one payload word at a time, and a report arbiter builds the
answers and the unit reports and writes them into the report FIFO. Packets, opcodes, report layouts and the
register map are those of the interface document, and this section gives what the interface document leaves to
the implementation.

.. list-table:: Modules
   :header-rows: 1
   :widths: 18 14 68

   * - Module
     - Clock
     - Function
   * - ``cmd_framer``
     - ``fabric_clk``
     - follows command lengths, drives ``cmd_ready``, discards the rest of a command cut by a DSP reset
   * - ``cdc_fifo``
     - both
     - eight-word asynchronous FIFO with Gray pointers (``u_cmd_fifo``, ``u_rpt_fifo``)
   * - ``cmd_rx``
     - ``dsp_clk``
     - header checks, draining, one operation per payload word, the answer
   * - ``cfg_regs``
     - ``dsp_clk``
     - registers, predict staging, memory accesses and the acquisition start
   * - ``rpt_tx``
     - ``dsp_clk``
     - report arbiter with one waiting place per periodic kind and channel
   * - ``rpt_framer``
     - ``fabric_clk``
     - the ``rpt_valid`` and ``rpt_data`` register, pads a report cut by a DSP reset
   * - ``time_base``
     - ``dsp_clk``
     - 48-bit count of ``dsp_clk`` edges for time tags
   * - ``rst_sync``, ``sync_2ff``
     - either
     - reset synchronizer with a test bypass, two-flop synchronizer
   * - ``clk_gate``, ``scan_out_gate``
     - either
     - wrappers of the kit's clock gate and of the scan output AND gate
   * - ``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_256x32``
     - ``sram_clk``
     - wrappers of the three SRAM macros

Command path
------------

Command framer
~~~~~~~~~~~~~~

The framer counts the payload words of the packet in flight. A word taken when the count is zero is a header, and
its length field (bits 23:16, 0 to 255) loads the count. It passes every word to the command FIFO, over-long packets
included, because the decoder drains those. ``cmd_ready`` is the FIFO's write ready, which is low while either
domain is in reset or the FIFO holds eight words.

The framer is reset by the fabric reset only. When the link goes down (a DSP reset) while a packet is partly
taken, the framer marks it cut. Once the link is back it takes the rest of that packet with ``cmd_ready`` high and
throws it away, so the first word that reaches the decoder after a DSP reset is a header.

Decoder
~~~~~~~

``cmd_rx`` reads the command FIFO word by word and runs one command at a time. It checks the header in the order
below and stops at the first rule that fails. A failed header is drained: its payload words are read and thrown
away, and the error answer follows the last of them.

.. list-table:: Header checks, in order
   :header-rows: 1
   :widths: 20 50 30

   * - Opcode
     - Rule
     - Error code
   * - any
     - length at most 16
     - ``LENGTH``
   * - any
     - opcode 0x01 to 0x07
     - ``OPCODE``
   * - ``WRITE_REG``
     - length 1 to 16, and every address from the argument to argument + length - 1 is a writable register
     - ``ARGUMENT``
   * - ``READ_REG``
     - length 0, and the argument is a register of the map
     - ``ARGUMENT``
   * - ``PREDICT``
     - length 8, channel below ``NUM_CHANNELS``
     - ``ARGUMENT``
   * - ``TWIDDLE_WRITE``
     - length 1 to 8, index at most 255, index + length at most 256
     - ``ARGUMENT``
   * - ``TWIDDLE_READ``
     - length 0, index at most 255
     - ``ARGUMENT``
   * - ``ACQ_START``
     - length 1, channel below ``NUM_CHANNELS``
     - ``ARGUMENT``
   * - ``SPECTRUM_READ``
     - length 0, bin at most 1,023
     - ``ARGUMENT``

The writable registers are ``SCRATCH`` and offsets 0x00 to 0x0A of each channel, so a ``WRITE_REG`` is either
``SCRATCH`` alone or a run of at most 11 channel registers. A 16-word ``WRITE_REG`` is therefore always drained with
``ARGUMENT``. Addresses that are not in the map (0x00D to 0x0FF, channel offsets 0x0B to 0x0F, 0x17 and 0x19 to 0x3F, and
every address from 0x100 + 0x40 ``NUM_CHANNELS`` up) are refused by both ``READ_REG`` and ``WRITE_REG``.

A good command becomes one operation per payload word, or a single operation when it has no payload. The decoder
holds the opcode, the argument, the current address (the argument plus the number of words done) and the payload
word in registers for the whole operation, and the register file reads them from there.

.. list-table:: Operations
   :header-rows: 1
   :widths: 18 52 30

   * - Command
     - Each operation
     - Answer
   * - ``WRITE_REG``
     - writes one register if its value is allowed, else leaves it unchanged
     - ``ACK``, or ``ERROR ARGUMENT`` if any word was refused
   * - ``READ_REG``
     - reads the register
     - ``READ_DATA``
   * - ``PREDICT``
     - stores one word in the predict staging register; the eighth writes the channel's shadow registers
     - ``ACK``, or ``ERROR LATE``
   * - ``TWIDDLE_WRITE``
     - writes one table entry and waits for the engine's acknowledge
     - ``ACK`` after the last entry
   * - ``TWIDDLE_READ``, ``SPECTRUM_READ``
     - reads the entry or bin through the engine
     - ``READ_DATA``
   * - ``ACQ_START``
     - checks the payload word and the busy state, then strobes the engine's start
     - ``ACK``, ``ERROR ARGUMENT`` or ``ERROR BUSY``

Note that the words of a ``WRITE_REG`` are judged one by one. In a run of channel registers with one value out of
range, the other registers are written, the refused one keeps its value and the answer is ``ERROR ARGUMENT``.

After the last operation the decoder holds the answer until the report arbiter has written it into the report FIFO,
and only then reads the next header. A held answer thus stops the command stream once the FIFO has filled behind
it, which is how report back-pressure reaches ``cmd_ready``. Every payload word is taken as soon as its operation
is done, so no packet ever needs room for more than one word in the FIFO.

Registers
---------

The register map is in the interface document. ``cfg_regs`` holds the global and channel registers, reads the
channels' status and the acquisition results, and carries out the operations above.

.. list-table:: Register writes
   :header-rows: 1
   :widths: 20 30 50

   * - Register
     - Bits taken
     - Refused values
   * - ``SCRATCH``
     - 31:0
     - none
   * - ``CTRL``
     - 1:0
     - none, bits 31:2 are ignored
   * - ``CIC_RATIO``
     - 9:0
     - below 8 or above 512, as a 32-bit value
   * - ``CIC_SHIFT``
     - 5:0
     - above 36
   * - ``PD_INTERVAL``, ``SNR_HALF``, ``SNR_SYMBOLS``
     - 15:0
     - 0, or above 65,535
   * - ``LOOP_K1`` to ``LOOP_K3``
     - 23:0
     - none, bits 31:24 are ignored
   * - ``LOOP_SCALE``
     - 5:0, 13:8, 21:16
     - a field above 48; bits 7:6, 15:14 and 31:22 are ignored
   * - ``REPORT_EVERY``
     - 15:0
     - above 65,535

Reads return 0 in every bit that the register does not hold, so ``LOOP_K1`` to ``LOOP_K3`` read with bits 31:24 at
0. After a DSP reset ``CIC_RATIO`` is 8, ``PD_INTERVAL``, ``SNR_HALF`` and ``SNR_SYMBOLS`` are 1, and every other
register is 0.

Each pair of ``_LO`` and ``_HI`` registers has its own snapshot. Reading ``TIME_LO``, ``ACQ_TAG_CAPTURED_LO``,
``ACQ_TAG_WRITTEN_LO``, ``PHASE_COUNT_LO`` or ``FREQ_LO`` returns the low 32 bits and keeps the upper bits of the
same value, which the matching ``_HI`` register returns until the next ``_LO`` read. A ``_HI`` read before any
``_LO`` read returns 0. ``TIME_LO`` returns the time base of the cycle in which the read is carried out.

``LATENCY_MAX`` is read and cleared in one cycle. The register file raises the channel's ``latency_clear`` in the
cycle of the read, and the channel keeps an update of that same cycle for the next read.

``CLIP_STATUS`` is read and cleared in one cycle as well. The flag register takes the channel's ``bb_clip`` OR the
flag held before, unless that read clears it, so a clip in the cycle of the read is kept for the next read.

``ERROR_COUNT`` is 16 bits wide and stops at 65,535. It counts an error answer when the report arbiter has finished
with it, so a ``READ_REG`` of ``ERROR_COUNT`` always includes every error answer of the commands before it.

``ACQ_BLOCK_MAX``, ``ACQ_TAG_CAPTURED``, ``ACQ_TAG_WRITTEN`` and ``ACQ_BLOCKS`` are loaded from the engine's end-of-run
strobe, so they describe the last finished run and do not change during a run. ``ACQ_STATUS`` is the engine's
``busy``.

Predicts
~~~~~~~~

The eight ``PREDICT`` words go, low word first, to the phase, frequency, rate and time tag of one staging register
shared by the channels, and bits 31:16 of each high word are ignored. One cycle after the eighth word the register
file raises ``predict.write`` of the addressed channel for one cycle. The channel judges the tag in that cycle and
raises its late strobe in the next, which is the last cycle of the register file's wait. The answer is
``ERROR LATE`` if the strobe came, else ``ACK``. An assertion checks that a late strobe never comes outside that
wait.

Memory accesses
~~~~~~~~~~~~~~~

A twiddle or spectrum access raises ``mem.req`` and holds it until the one-cycle ``mem_rsp.ack``. Its address and
write data are the decoder's address and payload registers, which stay in place for the whole access. The engine may
hold the access for the rest of a block transform, and the decoder waits with it, so later commands queue in the
command FIFO and nothing is lost.

Acquisition start
~~~~~~~~~~~~~~~~~

The payload word carries the block count in bits 15:0 and the number of peaks in bits 19:16, and bits 31:20 are
ignored. A block count of 0 or a peak count of 0 or above 8 is answered with ``ARGUMENT``. A valid start is answered
with ``BUSY`` while any of these holds: the engine is busy, the engine raises its end-of-run strobe in that cycle,
the ``PEAKS`` report of the last run has not yet been written into the report FIFO, or a start was strobed in the
cycle before. Otherwise the register file strobes ``start`` for one cycle and answers ``ACK``.

The third condition keeps the ``PEAKS`` report intact. The engine holds its peak results from the end-of-run strobe
until the next start, and the report arbiter reads them from there rather than copying 340 bits.

Reports
-------

``rpt_tx`` writes one report at a time into the report FIFO, one word per cycle while the FIFO has room. When no
report is being written it starts the waiting source of highest priority.

.. list-table:: Report sources, highest priority first
   :header-rows: 1
   :widths: 20 40 40

   * - Source
     - Waits
     - Freed
   * - ``RESET``
     - from every DSP reset
     - when its header is written
   * - answer
     - while the decoder holds an answer
     - when its last word is written
   * - ``PEAKS``
     - from the engine's end-of-run strobe
     - when its last word is written
   * - ``LOOP`` of channel 0, 1 ...
     - in its waiting place
     - when its last word is written
   * - ``SNR`` of channel 0, 1 ...
     - in its waiting place
     - when its last word is written

Answers, ``RESET`` and ``PEAKS`` are never dropped: they wait as long as the stream is stopped.

Periodic reports
~~~~~~~~~~~~~~~~

Each channel has one waiting place for ``LOOP`` and one for ``SNR``, with a 16-bit sequence counter and an 8-bit
drop counter per place. Each periodic event takes the next sequence number. If its place is empty, the event is
stored there with that number and the drop counter's value, and the drop counter is cleared. If the place is full,
the event is dropped and the drop counter counts up, stopping at 255. A place is empty again from the cycle after its
last word is written, so an event in the same cycle as that word is dropped. Both counters start at 0 after a DSP
reset and are not cleared when a channel starts, and the sequence number wraps at 65,536.

For example, with the stream stopped, loop reports 0 and 1 are due while report 0 waits: report 0 is kept with
dropped count 0, report 1 is dropped, and report 2, which finds the place empty again, is kept with sequence
number 2 and dropped count 1.

A channel's ``LOOP`` event is its loop update when it is due. The arbiter counts the channel's updates since the last
due update or since ``CTRL`` bit 0 last rose; a write that leaves bit 0 at 1 changes nothing. An update is due when
that count, including the update itself, reaches or passes ``REPORT_EVERY``. The count is held at 0 while bit 0 is
clear and while ``REPORT_EVERY`` is 0, in which case no update is due. With ``REPORT_EVERY`` unchanged since the
start, the due updates are those whose number is a multiple of it. A new ``REPORT_EVERY`` applies from the next
update, counted from the last due one. Every ``SNR`` event is a periodic event.

The report words are those of the interface document. The ``LOOP`` report carries bits 31:0 of the two time tags,
and its phase error and amplitude are sign-extended from 24 bits.

Report framer
~~~~~~~~~~~~~

``rpt_framer`` moves words from the report FIFO into the ``rpt_data`` register, which holds each word with
``rpt_valid`` until the host takes it, and counts the payload words of the packet in flight. The framer is reset
by the fabric reset only. When the link goes down while a packet is partly taken from the FIFO, the framer stops
reading the FIFO and sends fill words (0xFF000000) until the packet has its stated length, and then waits for the
next header. The words that were already in the ``rpt_data`` register or taken from the FIFO go out unchanged.

FIFOs and synchronizers
-----------------------

Each ``cdc_fifo`` holds eight 32-bit words in flip-flops. Each side keeps a 4-bit binary pointer and its Gray code,
and the Gray pointer moves one code per word. The other side samples it through a ``sync_2ff`` and one more flop,
three flops in all, and compares Gray codes for full and empty. The read side reads its word from the storage
through an eight-way multiplexer on its own binary pointer. That word was written at least three read-clock edges
before the synchronized write pointer shows it, which is the qualified crossing of the data.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 34 16 50

   * - From
     - Scheme
     - Through
   * - ``u_cmd_fifo.wr_gray``, ``u_rpt_fifo.wr_gray``
     - synchronizer
     - ``u_wr_gray_sync`` and ``wr_gray_rd`` in the read domain, three stages
   * - ``u_cmd_fifo.rd_gray``, ``u_rpt_fifo.rd_gray``
     - synchronizer
     - ``u_rd_gray_sync`` and ``rd_gray_wr`` in the write domain, three stages
   * - ``u_cmd_fifo.store``, ``u_rpt_fifo.store``
     - qualified
     - read multiplexer, by the synchronized write pointer
   * - ``u_dsp_link_rst.cleared``, ``u_fabric_link_rst.cleared``
     - synchronizer
     - ``cleared_seen`` and ``stage[0]`` in the other domain's ``link_sync``, two stages
   * - ``dsp_rst_n``, ``fabric_rst_n``
     - reset
     - the two ``rst_sync`` and two ``link_sync`` instances

Link resets
~~~~~~~~~~~

Each domain has a link reset (``u_dsp_link_rst``, ``u_fabric_link_rst``, each a ``link_sync``). It clears that
domain's side of both FIFOs, pointers and synchronizer flops included, and it is also the link level that the
domain's framers, decoder and arbiter read. The domain's own port reset clears it at once, together with the rest of
the domain. The other domain's port reset reaches it only through a synchronizer on its own clock. That reset clears
a capture flop at once, so a reset of any length is seen, and two more flops follow before the output. The link
reset therefore falls at the second edge of its own clock after the other port reset falls and stays low until the
third edge after it rises. Outside its own domain's reset it changes only at its own clock's edges, and so do
``cmd_ready``, ``wr_ready``, ``rd_valid`` and every register input that reads it.

After its own reset, a side must not run until the other side has been cleared for that reset, or it would compare
its cleared pointers with the other side's old ones and take old words as new. So each ``link_sync`` also keeps a
``cleared`` flag for the other domain. The other domain's port reset clears ``link_low`` and ``cleared`` at once
and holds them low. After that reset ``link_low`` samples the inverted link level at every edge and ``cleared``
takes it and keeps it. The flag therefore rises at the second edge of its own clock after the link level falls, or
at the second edge after the other reset rises if the link level is already low then. It always rises, because
the link level stays low until the third edge after the other reset rises. The flag then stays high until the other port reset falls again. The other domain takes the flag into
a capture flop (``cleared_seen``, cleared by its own port reset), which gates the first of its two link flops, so
its link level rises at the third edge of its own clock after the flag rises. None of this depends on the ratio of
the clocks.

For example, after a DSP reset longer than one ``fabric_clk`` period the fabric side is already cleared, its flag
rises at the second ``fabric_clk`` edge after ``dsp_rst_n`` rises, and the DSP side's link level rises at the third
``dsp_clk`` edge after that. After a DSP reset of a few nanoseconds the fabric side is cleared at the second
``fabric_clk`` edge after the fall, and the DSP side waits for it.

Both sides of each FIFO are cleared for every reset of either domain, and both are empty from the second edge of the
other domain's clock after the reset falls. The link level gates ``wr_ready`` and ``rd_valid`` directly, and every
synchronized pointer passes one flop more than the link level, so a pointer cleared by a reset can never arrive
ahead of the level that blocks its reader. For example, a DSP reset clears the DSP side at once. The fabric side
goes on until the second ``fabric_clk`` edge, and the cleared read pointer of the command FIFO would reach its full
comparison at the third edge, after the fabric side is cleared itself. A word that the framer writes before the
second edge is counted by the framer and by the host and lost with the FIFO's contents. A side that leaves its link
reset while the other is still held there reads the other side's cleared pointers, and words written after the
other side is released are new ones.

A simulation check in ``trk_core`` reports an error when ``cmd_ready`` or either link level changes between the
edges of its own clock, outside its own domain's reset and test mode.

Two assertions in ``cdc_fifo`` check the crossing in every simulation. The first checks that each Gray pointer
changes in exactly one bit at every word, on the edge that launches it into the synchronizer. The second checks, on
each side at every edge, that its own pointer and the synchronized pointer of the other side never differ by more
than eight words. A wrong Gray code captured in transit, or a stale pointer after a reset, breaks the second.

Note that the synchronized pointer itself may change in more than one bit between two edges of a slower reading
clock (the report FIFO is written at up to 137.5 MHz and read at 62.5 MHz). Every value it takes is still one the
source held, so the check is made at the source edge.

Resets
------

.. list-table:: Reset synchronizers
   :header-rows: 1
   :widths: 22 18 18 42

   * - Instance
     - Clock
     - Input
     - Resets
   * - ``u_dsp_rst``
     - ``dsp_clk``
     - ``dsp_rst_n``
     - every DSP unit, the registers, decoder, report arbiter and time base
   * - ``u_fabric_rst``
     - ``fabric_clk``
     - ``fabric_rst_n``
     - the two framers
   * - ``u_dsp_link_rst``
     - ``dsp_clk``
     - ``dsp_rst_n`` at once, ``fabric_rst_n`` synchronized
     - the DSP side of both FIFOs, and the link state seen by the decoder and arbiter
   * - ``u_fabric_link_rst``
     - ``fabric_clk``
     - ``fabric_rst_n`` at once, ``dsp_rst_n`` synchronized
     - the fabric side of both FIFOs, and the link state seen by the framers

Each ``rst_sync`` clears its two flops asynchronously and releases its output on the second edge of its clock after
the input rises. Each ``link_sync`` works as given in section Link resets. With ``test_mode`` high both pass their
port resets straight through, so the tester drives every reset in scan.

The outcome of a reset of one domain alone is given in the interface document. On the DSP side it works as follows.
A DSP reset clears the decoder and arbiter with everything else, and the arbiter then sends ``RESET``. A fabric reset
alone leaves them running but takes the link down. The decoder drops a command whose payload it was still reading,
sends no answer for it and waits for the next header. Operations it already carried out for the earlier words of
that command stay done. A command
whose payload was complete is carried out and answered. The arbiter drops a report of which it had written at least
one word, and a report that had not started stays waiting. Periodic events during the reset fill their places and
are then dropped and counted as usual.

Release timing
~~~~~~~~~~~~~~

Number the rising edges of ``dsp_clk`` after ``dsp_rst_n`` rises 1, 2, 3 and so on, with edge 1 the first edge at
least a recovery time after the rise. The DSP reset is released at edge 2. The time base reads 0 until edge 3 and
n - 2 after edge n, and the first IF word that the core takes is the one sampled at edge 3, whose time tag is 0. In
other words, the first cycle in which the DSP domain runs and the time base reads 0 is the cycle between edges 2
and 3, two edges after ``dsp_rst_n`` rises. A testbench should move ``dsp_rst_n`` away from the rising edges of
``dsp_clk`` so that edge 1 is not in doubt.

``cmd_ready`` falls at once when ``fabric_rst_n`` falls, and at the second edge of ``fabric_clk`` after ``dsp_rst_n``
falls, so it may still be high at the first two edges, and a word taken there counts as a transfer. After a DSP
reset it rises at the third ``fabric_clk`` edge after ``dsp_rst_n`` is released. After a fabric reset it rises at
the third ``fabric_clk`` edge after the DSP side's ``cleared`` flag rises (section Link resets). For a fabric reset
longer than two ``dsp_clk`` periods the flag rises at the second ``dsp_clk`` edge after ``fabric_rst_n`` is
released, or at the third if the release falls within a recovery time of a ``dsp_clk`` edge. At the rated clocks
``cmd_ready`` therefore rises at the third or fourth ``fabric_clk`` edge after the release, and at the fifth at the
latest.
When both resets overlap, the later of these edges counts. A command word that the host presents early is taken at
the edge after ``cmd_ready`` rises.
``rpt_valid`` stays low until the fabric reset is released and a report is available.

Clock gates
-----------

Every clock gate of the core is a ``clk_gate``, which contains the kit's latch-based gate ``sg13g2_slgcp_1`` as
``u_cell`` (``GATE`` from ``enable``, ``SCE`` from ``test_enable``, ``CLK`` from ``clk_in``, ``GCLK`` to
``clk_out``). The latch is open while the clock is low, so an enable that changes after a rising edge takes effect
at the next one. Each unit gate's enable comes from a flop on the ungated clock, and ``test_enable`` is ``scan_en``,
so every gate is open in scan shift.

The control units gate their seldom-loaded banks as well. Each word of a FIFO's ``store`` is clocked only while the
write side is ready with its pointer at that word. In ``u_cfg`` the channel configuration, the predict stage, the
acquisition results, the read holding registers and the scratch register each have gates on the condition that
writes them, or in reset. In ``u_rpt_tx`` each waiting place of the loop and SNR reports is clocked only when a
report enters it. These modules take ``scan_en`` on a ``test_enable`` port. The registers keep their load
conditions on their D pins, and the specification's section Clock gates gives the rules.

The kit's cell Verilog (``sg13g2_stdcell.v`` with its primitives in ``sg13g2_udp.v``) simulates as it is in Verilator
5.046 (``--binary --timing``) and in the team's simulator, so the RTL needs no model of the gate. Verilator ignores
the cell's timing checks with a ``SPECIFYIGN`` warning. The kit's Liberty marks the cell ``dont_use`` and
``dont_touch``, which keeps synthesis from adding gates of its own but leaves the instances of the RTL in place,
with a warning.

SRAM wrappers
-------------

Each wrapper contains its macro as ``u_macro``. ``A_DLY`` and ``B_DLY`` are tied high, the bit masks are all ones,
and every BIST input is tied low with ``BIST_EN`` at 0.

.. list-table:: Macro pins
   :header-rows: 1
   :widths: 22 78

   * - Wrapper
     - Connection
   * - ``sram_2p_256x32``
     - port A reads: ``A_MEN`` and ``A_REN`` from ``a_read``, ``A_WEN`` low. Port B writes: ``B_MEN`` and ``B_WEN``
       from ``b_write``, ``B_REN`` low, ``B_DOUT`` unused. Both ports on ``clk``
   * - ``sram_1p_256x64``, ``sram_1p_256x32``
     - ``A_MEN`` from ``enable``, ``A_WEN`` from ``write``, ``A_REN`` from the inverse of ``write``
   * - all
     - ``A_DLY`` and ``B_DLY`` high, ``A_BM`` and ``B_BM`` all ones, BIST inputs low

Read data appears after the rising edge at which a read is enabled and holds until the next read. A write does not
read, so ``rdata`` of a single-port wrapper keeps its last read value through writes. The macro models simulate as
they are in Verilator. With their timing checks on, a zero-delay RTL simulation reports hold warnings at every access,
so the RTL testbench runs them without timing checks or with ``FUNCTIONAL`` defined.

Scan
----

Every flip-flop becomes a scan flip-flop in the layout, which stitches eight chains by location, chains 0 to 6 on
``dsp_clk`` and chain 7 on ``fabric_clk``. The RTL has the scan ports and the output gates only. ``scan_in`` is not
read by the RTL. Each ``scan_out[i]`` is driven by ``gen_scan_out[i].u_scan_out``, a ``scan_out_gate`` whose
``u_cell`` is the kit's ``sg13g2_and2_1`` with ``A`` on ``scan_en`` and ``B`` on the chain's tail. In the RTL the
tail is tied low, and the stitch script connects ``B`` to the last flop of chain i. ``scan_out`` is therefore 0
whenever ``scan_en`` is 0. Synthesis must keep these eight cells although their tail input is constant.

``test_mode`` drives the bypass of the four reset synchronizers, and ``scan_en`` drives ``test_enable`` of every
clock gate.

Top level
---------

``trk_core`` holds the units and the wiring below. Its ports are those of the interface document. The baseband
outputs are the channels' registered outputs, which also feed the acquisition capture.

.. list-table:: Instances of ``trk_core``
   :header-rows: 1
   :widths: 40 60

   * - Instance
     - Module
   * - ``u_dsp_rst``, ``u_fabric_rst``
     - ``rst_sync``
   * - ``u_dsp_link_rst``, ``u_fabric_link_rst``
     - ``link_sync``
   * - ``u_time``
     - ``time_base``
   * - ``u_if_rx``, ``u_decim``
     - ``if_rx``, ``poly_decim``
   * - ``gen_channel[c].u_channel``
     - ``trk_channel`` with ``CHANNEL = c``
   * - ``u_loop``
     - ``loop_filter``
   * - ``u_acq``
     - ``fft_engine``
   * - ``u_fft_bank0`` to ``u_fft_bank3``, ``u_spec_bank0``, ``u_spec_bank1``, ``u_twiddle``
     - SRAM wrappers on ``u_acq``'s ``sram_clk``
   * - ``u_cmd_framer``, ``u_cmd_fifo``, ``u_cmd_rx``, ``u_cfg``
     - command path
   * - ``u_rpt_tx``, ``u_rpt_fifo``, ``u_rpt_framer``
     - report path
   * - ``gen_scan_out[0..7].u_scan_out``
     - ``scan_out_gate``
