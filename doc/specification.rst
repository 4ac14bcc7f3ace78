Tracking receiver core specification
====================================

The core turns a 550 MS/s real IF stream into tracked, decimated complex baseband for one deep-space carrier. A
polyphase decimator at the centre of the block mixes the IF at a quarter of the sample rate down to baseband and
decimates by four. A tracking channel follows it with a carrier NCO, a complex mixer and a CIC decimator, and a
third-order loop filter closes the carrier loop. An acquisition engine captures 1,024 decimated samples, transforms
them with a radix-2 FFT and accumulates bin powers for a peak search. Configuration, predicts and reports travel as
packets on two 32-bit streams in the fabric clock domain. The ports, packets and registers are in the interface
document.

The block is hardened flat as one level, ``trk_core``, on IHP SG13G2 at 137.5 MHz.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Modules
     - Function
   * - IF input
     - ``if_rx``
     - port register and one repeater stage toward the centre
   * - Decimator
     - ``poly_decim``
     - fs/4 mixing, 32-tap symmetric low-pass in polyphase form, decimation by 4
   * - Channel
     - ``trk_channel``
     - NCO, phase-to-amplitude converter, complex mixer, CIC, phase detector, phase count, SNR estimator
   * - Loop filter
     - ``loop_filter``
     - third-order filter with one multiplier time-shared across channels
   * - Acquisition
     - ``fft_engine``, ``acq_capture``, ``fft_butterfly``, ``spec_accum``, ``peak_search``
     - capture, in-place FFT, power accumulation, peak search
   * - Control
     - ``cmd_rx``, ``rpt_tx``, ``cfg_regs``, ``time_base`` and the framers
     - packet decoding and encoding, registers, the 48-bit time base
   * - Crossing
     - ``cdc_fifo``, ``sync_2ff``, ``rst_sync``, ``link_sync``
     - command and report FIFOs with Gray pointers, synchronizers, reset and link reset synchronizers
   * - Wrappers
     - ``clk_gate``, ``sram_2p_256x32``, ``sram_1p_256x64``, ``sram_1p_256x32``
     - the kit's clock gate and SRAM macros

``NUM_CHANNELS`` is 1. The first synthesis counted 66,570 cells, of which one channel is 29,641 against the 12,000
planned, because its CIC, mixer and SNR estimator are wide adders and full multipliers and the kit has no full-adder
cell. One channel thus already exceeds the planned size of about 34,000 cells, so ``NUM_CHANNELS`` stays 1 and the
planned size is corrected to the counted cells, with no function cut. The count per unit is in the run record
synth-1.

.. toctree::
   :maxdepth: 1

   spec/decimator
   spec/channel
   spec/loop_filter
   spec/acquisition
   spec/control

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fft_bank0`` to ``u_fft_bank3``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - FFT samples, 1,024 words of 16-bit I and Q, port A reads and port B writes
   * - ``u_spec_bank0``, ``u_spec_bank1``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - spectrum, 1,024 bins of 32 bits, two bins to a word
   * - ``u_twiddle``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - quarter-wave twiddle table, loaded by command

The macros give read data 5.3 ns after the clock at the slow corner, which leaves about 1 ns of the period after
uncertainty, derating and setup. Every read data pin therefore feeds a flip-flop with no logic between, and the
logic starts after that register. The enables need up to 0.97 ns of setup and the address and data pins up to
1.05 ns of hold at the slow corner, so the layout places hold buffers at the macro inputs where the tree leaves too
little.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Domain
   * - ``dsp_clk``
     - ``dsp_clk``, west edge
     - 7.2727 ns
     - 0.2182 ns
     - 0.05 ns
     - every DSP unit, registers, time base, all SRAMs
   * - ``fabric_clk``
     - ``fabric_clk``, east edge
     - 16.0 ns
     - 0.48 ns
     - 0.05 ns
     - packet streams and the outer side of the FIFOs

The clocks are asynchronous. ``dsp_clk`` is the ADC interface's divided sample clock, which also launches the IF
bus, so the clock port itself is the boundary clock of the IF inputs and no phase signal is needed. The baseband
outputs are timed to ``dsp_clk`` at the port, and the telemetry demodulator is clocked from the same chip net. Only
the two FIFOs and the reset handshakes cross between the domains.

Timing holds at the slow corner (1.08 V, 125 C) with 5% on-chip variation on cells and nets, and hold also at the
fast corner (1.32 V, -40 C).

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Share of the period
   * - ``if_*``
     - ``dsp_clk``
     - 2.6 ns input delay
     - 36%
   * - ``bb_*``
     - ``dsp_clk``
     - 2.9 ns output delay
     - 40%
   * - ``cmd_*``, ``rpt_*``
     - ``fabric_clk``
     - 8.0 ns input and output delay
     - 50%

Every input is driven by ``sg13g2_buf_4`` and every output drives 15 fF. Port delays count from the mean clock
arrival at the registers.

Signal transitions
~~~~~~~~~~~~~~~~~~

Each mode's SDC sets a maximum transition of 0.75 ns on every net, at every corner, against the library's 2.5 ns;
sign-off's ``electrical`` check holds the layout to it. The limit bounds the density fill's load on long nets. The
fill is in the GDS alone, so the extracted timing leaves it out, and timed as grounded metal it adds 7 to 26 fF to
each long net. A weak driver pays that load at its own high resistance: release 1.2, with no limit below the
library's, lost 0.34 ns of setup on its worst path to the fill, where an ``a22oi_1`` drove 69 fF at a 0.92 ns slew
and a ``nand2_2`` 146 fF at 0.80 ns (run record signoff-8, section Fill bound by layer). The limit, about a tenth of
the ``dsp_clk`` period, makes the repairs size or buffer such drivers. A tighter limit bought little more: at 0.6 ns
(trial spares-1) it reached about 1,800 nets of release 1.2's layout and added buffers at every stage, while the
fill's loss on the new worst path was no smaller than at 0.75 ns (run record spares-trials). In release 1.3's layout
the fill timed as grounded metal takes 0.094 ns from the worst ``func`` setup slack (``make reports`` of run
signoff-9). The ``shift`` mode's worst path is the test-mode reset bypass from ``dsp_rst_n`` on the west edge to
``cmd_ready`` on the east, a chain of strong buffers with 50 ps slews whose delay is mostly wire: the limit does not
touch it, and grounded fill adds 0.29 ns, about a tenth, to it.

Clock gates
~~~~~~~~~~~

Clock gates use the kit's gate with a test enable (``sg13g2_slgcp_1``) behind the ``clk_gate`` wrapper, and every
gate's test enable is ``scan_en``, so every gate is open in scan shift. There are two kinds. A unit gate stops a
whole unit, and a bank gate stops one register bank between its loads.

The unit gates stop the acquisition engine together with its SRAM clocks when it is idle, the channel when it is
disabled, the SNR estimator and the CIC comb section between their outputs, and the loop filter between updates.
The acquisition gate is also open while a command access to its SRAMs is pending, through the read data register
cycle, so a twiddle load with the engine idle is not lost. Each unit gate's enable comes from a flip-flop on the
gate's input clock, and every unit gate is open during reset.

Most registers outside the signal path hold their value for thousands of cycles. In the workload (run record
activity-1) configuration, predict, FIFO, report, peak and monitor registers load at fewer than 4% of their clock's
edges, yet each of their flip-flops draws about 5.3 uW on ``dsp_clk`` and 2.7 uW on ``fabric_clk``, four fifths of
it at the clock pin. Release 1.2 gives each such bank a gate of its own, 54 gates over 2,356 flip-flops:

.. list-table::
   :header-rows: 1
   :widths: 20 36 10 8 26

   * - Unit
     - Banks
     - Flip-flops
     - Gates
     - Enable
   * - ``u_rpt_fifo``
     - each word of ``store``, on ``dsp_clk``
     - 256
     - 8
     - ``push`` with the write pointer at the word
   * - ``u_cmd_fifo``
     - each word of ``store``, on ``fabric_clk``
     - 256
     - 8
     - ``wr_ready`` with the write pointer at the word
   * - ``u_cfg``
     - ``cfg``
     - 172
     - 3
     - a register write to a channel register that passes its range check, or reset
   * - ``u_cfg``
     - ``predict_stage``
     - 192
     - 4
     - a predict word, or reset
   * - ``u_cfg``
     - ``acq_block_max``, ``acq_tag_captured``, ``acq_tag_written``, ``acq_block_count``
     - 128
     - 2
     - ``peaks.valid``, or reset
   * - ``u_cfg``
     - ``time_high``, ``acq_tag_captured_high``, ``acq_tag_written_high``, ``phase_count_high``, ``freq_high``
     - 96
     - 2
     - a register read, or reset
   * - ``u_cfg``
     - ``scratch``
     - 32
     - 1
     - a register write to the scratch register, or reset
   * - ``u_rpt_tx``
     - the loop report's waiting place (``loop_latency``, ``loop_error``, ``loop_amplitude``, ``loop_tag_start``,
       ``loop_tag_end``)
     - 120
     - 2
     - a due loop report that finds its place empty
   * - ``u_rpt_tx``
     - the SNR report's waiting place (``snr_sum_sq``, ``snr_diff_sq``)
     - 128
     - 2
     - an SNR event that finds its place empty
   * - ``u_acq/u_search``
     - each entry of the peak list (``index`` and ``power``), behind the acquisition gate
     - 336
     - 8
     - the entry moves down or takes a bin, or a clear
   * - channel ``u_predict``
     - ``phase``, ``freq``, ``rate``, ``tag_early``
     - 192
     - 4
     - an accepted predict
   * - channel ``u_monitor``
     - each ``slots`` word, and the event registers (``event_latency``, ``event_error``, ``event_amplitude``,
       ``event_start``, ``event_end``), behind the channel gate
     - 232
     - 5
     - an update written to that slot, and an update's arrival (five gates, since ``event_start`` and
       ``event_end`` have 48 bits in the RTL, of which synthesis keeps 32)
   * - channel ``u_nco``
     - ``correction``, and ``rate``, behind the channel gate
     - 120
     - 3
     - a correction or a clear, and a load or a clear, or reset
   * - ``u_acq``
     - ``tag_captured``, ``tag_written``, behind the acquisition gate
     - 96
     - 2
     - the last capture, and the end of a transform, or reset

A bank is worth a gate when it has at least 16 flip-flops and loads at fewer than a quarter of its clock's edges.
A gate draws 2 to 7 uW, while 16 idle flip-flops on ``dsp_clk`` draw about 85 uW, so even the smallest such bank
saves ten times the gate's own power. 3,661 flip-flops in 79 banks pass that test. The table gates 2,340 of them,
and 16 more in two 8-bit banks that share a gate with larger ones. The other 1,321 (5.7 mW at most) stay on their
clock for these reasons:

- The SRAM read data registers (``u_accumulate/spec_data``, ``u_access/rdata``, ``u_butterfly/twiddle_data``) take
  the read data straight from the macro's output, with no logic in between. ``spec_data`` also has no load
  condition of its own.
- The arithmetic registers of the channel, the SNR estimator and the loop filter (detector sums, SNR accumulators,
  the loop multiplier's products) sit behind unit gates already and save less than 0.25 mW each.
- Counters and sequence numbers (``error_count``, ``loop_seq``, ``update_count``, ``high_count``, ``blocks_done`` and
  the like) are 16 to 32 flip-flops each and share their block with control state.
- ``u_cmd_rx``'s operation registers (0.46 mW together) are written inside the receiver's state machine.
- ``u_rpt_framer/rpt_data`` drives the ``rpt_data`` port.

Registers that load at most edges stay on their clock as well, like every register of the signal path. The run
record's estimate of what the table saves is 14.9 mW at most, counted from value changes, which are fewer than the
enables, and without the gates' own power. The aim of release 1.2 is 65.9 mW at the workload, 10% below
release 1.1. Its layout (run signoff-8, which run release-1.2 repeats) measures 60.01 mW, 18.0% below: the registers'
own power falls from 42.52 to 31.11 mW and the clock network's from 14.37 to 12.20 mW, and 5,908 of the 7,755
flip-flops sit behind a gate, against 4,347 in release 1.1.

Each bank gate works to these rules:

- The enable is the condition under which the bank's ``always_ff`` block assigns its registers, clear branches
  included. For a bank with a reset it is ORed with the module's reset asserted, so the gate is open in reset like
  the unit gates. A bank without a reset needs no open gate in reset, because nothing reads it before its first
  load, and its gate gets no reset term, which would only add loads and timed paths to the reset trees.
- The registers keep their load condition in front of their D pins, so an open gate costs power and never changes
  what a bank holds. A bank that shares its ``always_ff`` block with other registers gets a block of its own first.
- On the command FIFO a word's enable is the write side's ``wr_ready`` with the write pointer at that word, not
  ``push``. ``push`` contains ``cmd_valid`` there, and the port would then end at gate latches clocked ahead of its
  registers, which would narrow the command port group's margin. The word under the write pointer therefore stays
  open while the FIFO is not full, and the other seven are stopped. The report FIFO is written from a register in
  ``u_rpt_tx``, so its words open on ``push`` (``cdc_fifo`` parameter ``GATE_ON_PUSH``).
- A gate drives at most 64 flip-flops, counted in the RTL's bits. A larger bank is split at its fields, and each
  part gets its own gate on the same enable, so that the placer can put each gate beside its part.
- A bank behind a unit gate takes the unit's gated clock as its gate's input, so its gate is a second level. Its
  enable may come from flip-flops on the free clock before the unit gate (the NCO's ``clear``, the peak list's
  clear), which are timed like any other path to the latch.
- Every register and the FIFOs' ``store`` arrays keep their names, since the constraints and the crossing list name
  them. Gate instances are named ``u_<bank>_gate``.

In ``func`` mode each synchronized reset is released just after a clock edge, so at the first edge after release
the gate's latch already holds the enable computed from the registers' reset state. An access in the first cycle
after a reset therefore loads its bank at the next edge, as it did without the gate. In scan shift ``scan_en`` opens
every gate at both levels. In capture each gate follows its enable, which comes from scanned flip-flops except on
the command FIFO, whose ``wr_ready`` takes the link reset and in test mode the reset ports directly.

An enable ends at its gate's latch, which closes at the rising edge at the gate's clock pin. That edge arrives
ahead of the edge at the bank's flip-flops by the delay of the gate and of the subtree behind it. In release 1.1 the
unit gates' clock pins sit 1.1 to 1.45 ns ahead of their flip-flops, and a bank of 32 to 64 flip-flops behind one
or two buffers should sit 0.4 to 0.7 ns ahead. An enable path therefore has that much less time than the bank's data
paths. In release 1.1 the logic that becomes the enables has at least 1 ns of slack at the banks' D pins, and it
skips the wide select logic in front of them. Sign-off times each enable as the gate's setup check in both modes,
and the run records give the worst enable slack.

The NCO's gates are open while the channel is armed but not yet started, because ``clear`` is the inverse of
``running``. In the workload that keeps them open at about one edge in ten, against loads at one in 80 or fewer,
which the estimate above does not count.

The clock tree keeps every gate as an inner node and balances the flip-flops behind the gates against all others.
Each gate is connected only to its part of a bank, so the placer puts it within its unit's fence and beside its
flip-flops. Before the tree is built, each bank gate that drives more than 8 and at most 64 sinks is copied, so
that each copy drives one cluster of at most 8 of them, cut by location, and stands at its centre; the copies share
the gate's clock, enable and test enable, so each register keeps the gate it had. A gate behind which the tree
builder had to put buffers made it delay every free branch to match (``fabric_clk``'s mean latency at the slow
corner was 1.01 ns with one gate per bank, and 0.75 ns with the copies, trial gates-13). The 54 bank gates have 248
copies. The activity check takes the registers behind a copy as its gate's. The skew, the fast-corner hold in both modes and
the number of hold cells are watched in each layout.

As built, the tree builder hangs a bank gate where a buffer of the same depth would hang, so the gate's own delay
comes on top of its branch, and once routed the registers behind bank gates arrived up to 0.18 ns after the mean of
the clock's registers (run record gates-trials). The ECO therefore moves such a gate, in its first round and on the
extracted routes, onto the input of the buffer in front of it, when its latest register arrives more than 0.05 ns
after the clock's mean, its earliest then stays at or after the clock's earliest, and the buffer's input net keeps
within the fanout limit of 8. Only buffers are passed, so every register keeps the gates it had. The enable paths of
the moved gates lose that buffer's delay, and the ECO's setup repair sees them like any other path.

Port delays count from the mean clock arrival (section Clocks), through the register nearest to it, which the
constraints pick when they are read; each layout stage reads them again once its wires are estimated or extracted.
A port path takes that register's clock latency late and its own register's early, 5% each way, with no
reconvergence credit between the two, so each port group gives up about a tenth of its clock's latency. The bank
gates made both trees deeper at the slow corner (mean latency of ``dsp_clk`` 1.857 to 2.157 ns, of ``fabric_clk``
0.569 to 0.865 ns, release 1.1.1 against run signoff-7); the gates' copies take ``fabric_clk`` back to 0.75 ns and
``dsp_clk`` to 2.11 ns. The repairs behind the tree and at global route hold the ``fabric_clk`` port groups to
release 1.0's margins, the global-route repair also the ``shift`` mode's setup slack, and the ECO all margins, each
port group's hold margin with its own guard alone (run records gates-trials-2 and gates-trials-3). Hold repair pads
a port path in whole cells and the setup repair leaves hold cells and port buffers alone, so the ECO trims the
padding of each port path under its setup margin where its hold margin allows: a delay cell one step smaller, a
plain buffer of the path one step larger, or a hold buffer or a buffer driven by another buffer taken out (any delay
cell and any plain buffer of the path since release 1.4.2, run record release-1.4.2). The layout tool times the reference register of an output's
budget as a capturing register, early with reconvergence credit for setup and late less it for hold, and so read the
``rpt_*`` outputs' setup up to 51 ps and their hold 21 ps below sign-off; since release 1.4.1 the ECO times each
output group against its clock's edge, the delay moved by the reference's late arrival at the slow corner and its
early arrival at the fast one, as sign-off reads them. Behind its rounds and the port clock buffers, the ECO trims
the padding once more, down to the hold margins, and slows a buffer or hold cell on the own branch of a port path
that keeps less than the hold repair's margin, where the path keeps its setup margin, again on the extracted wires
while the count of violations falls; and its hold repair keeps the setup repair's margin (run record ports-1). The command FIFO's words stay 500 to 750 um from the ``cmd_*``
pins (release 1.0: 91 um), and the group's margin rests on those repairs: from the tree stage alone it reached
global route about 0.7 ns short, and a fence that held the FIFO beside the pins kept it but took the report outputs'
margin and left ten edges over in global route (trial gates-27). In release 1.2's layout (trial gates-31,
repeated byte for byte by runs signoff-8 and release-1.2) every port group keeps its margin. The port registers
themselves sit within 77 ps of their clock's mean at the slow corner, much as in release 1.1.1; a drift by corner
that run record gates-trials reported was read against a register picked before the wires were loaded.

Resets
------

``dsp_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously and released through a two-flop
``rst_sync`` in their own domain. A reset of one domain alone is described in the interface document. The release
timing and the crossing of each reset into the other domain are in the control section.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - as above
     - 0
     - 0
     - normal operation
   * - ``shift``
     - both clock ports at 40 ns (25 MHz)
     - 1
     - 1
     - scan shift, every port with 16 ns input and output delay

Every flip-flop is a scan flip-flop. There are eight chains, chains 0 to 6 on ``dsp_clk`` and chain 7 on
``fabric_clk``, balanced within 10% in each domain, and no chain ends on a synchronizer's first stage. In shift mode
the clock gates are open and the reset synchronizers are bypassed, so the tester drives the resets. ``scan_out`` is
forced low when ``scan_en`` is 0. The RTL has the scan ports and the output gates, and the layout swaps the
flip-flops for their scan twins and stitches the chains by location after a first placement.

The tester shifts with both clocks in phase at 40 ns. It first pulses both resets with ``test_mode`` at 1, then holds
``scan_en`` at 1, changes ``scan_in`` at the falling edge and reads ``scan_out`` before the rising edge. The first bit
shifted into a chain appears at its ``scan_out`` after exactly the chain's length in shifts, and chains 0 to 6 move
only on ``dsp_clk`` and chain 7 only on ``fabric_clk``. The run record of each layout gives the chain lengths.

Floorplan
---------

The die is a rectangle of 1.5:1 with a 150 x 150 um keep-out at its north-east corner for the chip's process
monitor. The keep-out has no cells, wires or straps, and the hand-off LEF marks it. The core is sized so that cells
and macros fill 46% of the core less the keep-out. The floorplan script derives the outline from the synthesized
netlist's area, and the outline is fixed at RTL freeze.

The SRAMs line the core's edges with their pin edges facing the logic and 40 um channels between macros.

.. list-table::
   :header-rows: 1

   * - Place
     - Macros, west to east or south to north
     - Orientation
   * - south edge
     - ``u_fft_bank0``, ``u_twiddle``, ``u_fft_bank1``
     - flipped, pins facing north
   * - north edge
     - ``u_fft_bank2``, ``u_fft_bank3``, ending well short of the keep-out
     - pins facing south
   * - west edge, middle
     - ``u_spec_bank0``, rotated
     - pins facing east
   * - east edge, middle
     - ``u_spec_bank1``, rotated
     - pins facing west

The decimator's reduction network sits in a region at the core's centre, sized from the decimator's synthesized
area at no more than 46% density. The plan put the FFT engine west of it, the channel and loop filter east of it and
the control near the east edge. The counted channel is larger than the decimator and does not fit east of the
region, and soft guides for that arrangement made the wire half as long again (run place-1). The other units are
therefore placed freely around the region. The IF pins sit on the west edge beside ``u_spec_bank0`` nearest the centre
row. The baseband, command, report and scan pins sit on the east edge below the keep-out, all on Metal3. The FFT
engine's buses to ``u_fft_bank1`` and ``u_fft_bank3`` and the spectrum bus to ``u_spec_bank1`` run in the bands
between the network region and the macro rows, around the region rather than through it.

.. figure:: ../runs/signoff-3-units.png
   :width: 100%

   Placement of the layout of run signoff-3 coloured by unit. Grey cells were added by the layout (repair, clock
   and reset trees, scan enable tree, tie cells).

The picture shows where the data flow is followed and where it is not:

- The IF samples enter on the west edge, and the input registers (``u_if_rx``) sit beside the pins. From there the
  lanes run about 0.8 mm to the decimator at the centre.
- The channel (28,281 cells) does not sit between the decimator and the baseband pins. It wraps around the region
  over most of the die, with its centroid west of the centre, because it is two and a half times its planned size
  and the free placement pulls its parts towards the decimator, the capture and the loop filter. The baseband
  outputs therefore leave from the CIC decimator up to 2.2 mm from their pins, and the worst baseband path uses
  4.5 ns of its 6.1 ns inside the block (run signoff-3).
- The FFT engine with its capture and spectrum accumulation sits west of the region and north of it, between the
  four FFT banks, as planned. Its path to ``u_spec_bank1`` on the east edge is the longest of its buses.
- The loop filter sits in the south-east, beside the baseband pins, rather than east of the region.
- The command FIFO, the framers and the reset synchronizers sit beside the stream pins at the north-east. The
  configuration registers and the report sequencer sit nearer the centre, between the units that they serve.

Two sources make the centre wire-bound. The decimator's adder trees draw every input lane into every filter branch,
and the FFT's bank permutation meets seven SRAM strips whose pins all sit on one edge. The run record of each global
route gives the track usage per layer over the network region.

Placement by unit (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout of release 1.0 leaves every unit but the decimator free, and the channel spreads over the whole core
(above). Release 1.1 places the units along the data flow: IF pins (west), IF receiver, decimator at the centre,
channel, baseband pins (east), with the loop filter beside the channel and the stream side at the stream pins. The
RTL, the outline, the keep-out, every pin, the macros and the TopMetal1 straps stay as in release 1.0.

A fence holds its unit's cells, found by hierarchy (``gen_channel*`` for example), and keeps all other cells out.
The tree builder and repair put each new cell at a legal place, which a fence is not for a cell outside its group,
so the fences are lifted while cells are added and restored before each legalization. Each new cell inside a box
then joins that fence. The cells that are not fenced are placed at a target density of 45%, so that they gather
near what they connect to instead of spreading thinly over the rest of the core.

Sizes are in um, with the core from (4.8, 3.78) to (2,256.0, 1,504.44). The SRAM pins along the macro rows and the
west edge of ``u_spec_bank1`` keep a strip of 60 um free of every fence. The areas are those of the synthesized
cells with their flip-flops as scan flip-flops, from the floorplan script.

.. list-table:: Fences
   :header-rows: 1
   :widths: 14 26 40 20

   * - Fence
     - Members
     - Boxes, x0 y0 x1 y1
     - Member fill
   * - decimator
     - ``u_decim``
     - the network region at the centre: 852.5, 476.3, 1,408.1, 1,031.9
     - 140,364 um2, 45%
   * - channel
     - ``gen_channel*`` but the CIC's output registers
     - east of the decimator: 1,448.2, 204.1, 2,077.4, 1,198.3; north of it, 60 um away: 852.5, 1,092.4,
       1,448.2, 1,307.9; east of ``u_fft_bank1``: 2,087.0, 3.8, 2,256.0, 200.3
     - 432,691 um2, 55%
   * - baseband
     - the CIC's output registers
     - under ``u_spec_bank1``, beside the baseband pins: 2,087.0, 204.1, 2,256.0, 359.1
     - 2,165 um2, 8%
   * - loop filter
     - ``u_loop``
     - south of the decimator: 852.5, 204.1, 1,448.2, 434.7
     - 71,447 um2, 52%
   * - framers
     - ``u_cmd_framer``, ``u_rpt_framer``
     - under the keep-out, beside the stream pins: 2,111.0, 1,152.9, 2,256.0, 1,357.0
     - 7,210 um2, 24%

Why this arrangement:

- The decimator's region stays at the core's centre, where the requirements put the reduction network.
- The channel (28,281 placed cells in release 1.0) is the largest unit. East of the decimator there are 626,000 um2
  between the region, the pin strip of ``u_spec_bank1`` and the macro rows, which it would fill to 69%, so the
  channel also takes the band north of the decimator and the corner east of ``u_fft_bank1``: 787,000 um2, filled
  to 57% once the layout's own cells have joined it (floorplan check, runs signoff-4 to signoff-6). A 60 um channel between the
  north band and the region carries the routes from the west of the core to the channel's east part.
- The stream side (FIFOs, command decoder, report sequencer) is left free, and gathers at the north-east beside its
  pins. The two framers, which launch the report words on ``rpt_data`` and take ``rpt_ready``, have a small fence
  in the strip under the keep-out, so that the stream ports keep release 1.0's margins (run margin-3).
- The CIC's output registers have a fence of their own in the corner beside the baseband pins (y = 264 to 332 on
  the east edge), so every baseband output leaves from within about 0.3 mm of its pin.
- The loop filter sits south of the decimator, beside the channel's east box: it exchanges only the phase error and
  the correction with the channel, and its configuration with ``u_cfg``.
- The butterfly and the bank permutation stay free. A fence in the band below the decimator would hold the bank
  read registers away from the north banks, and a fence west of the twiddle table (run fence-12) routed worse and
  lost setup slack. Instead, each flip-flop that an SRAM data output drives is put 20 um in front of its pin and
  held there through both global placements, so the read keeps its 1 ns, the scan chains are stitched with the
  registers in place, and the placer puts the engine between them.
- The configuration registers, the time base, the spectrum accumulation, the peak search and the capture stay free,
  in the west and north-west of the core.

Placing the units closer to their ports shortened the port paths, which narrowed some port groups' hold margins,
and moved the stream side, which narrowed some of its setup margins. The ECO on the routed database therefore holds
every port group to at least release 1.0's margin: it reads the functional SDC again with each group's input or
output delay moved by that margin less the repair margin, so only the port paths that keep less are repaired. It
holds the internal setup paths to the setup guard band (section Setup guard band) in the same way: the ``shift``
SDC is read with its setup uncertainty raised by the band and its ``set_max_delay`` bounds lowered by as much, and
both modes' hold uncertainty is raised by 0.04 ns, since sign-off reads the worst hold path slightly below the flow's
extraction. The ECO's first round also takes out runs of buffers on a failing setup path that double back (wire
over 1.25 times the direct distance), so that the net is buffered again along its own tree (run signoff-6: the
reset input's 14 buffers towards ``cmd_ready``).

The run record fence-trials gives each trial at placement and global route, and the design review's section on
this placement the findings that shaped it.

.. figure:: ../runs/signoff-6-units.png
   :width: 100%

   Placement of run signoff-6 coloured by unit. Grey cells were added by the layout.

Command path placement (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 left the command receiver spread over about 1.2 mm, and the command FIFO's words 500 to 700 um from the
``cmd_*`` pins (run signoff-8). Release 1.3 fences both:

- the whole command FIFO joins the framers' fence, which reaches 375 um west from the east edge between the east
  bank's top and the keep-out, so that its words, their gates and its write pointer sit by the ``cmd_*`` pins;
- the command receiver sits in a box of 360 x 180 um west of the network region, where its cells were centred, at
  25% of the box. Its long south edge gives its buses to the configuration registers room to leave. Since release
  1.4.2 the box stands 40 um clear of the region, because at the region's edge those buses met the region's own
  north-south wires in the columns of the TopMetal1 straps and left global route a track over there (run record
  release-1.4.2);
- since release 1.4.3 both link reset synchronizers join the framers' fence too. Their cleared flags wire them to
  each other, and left free they settled 400 um west of the FIFO, which stretched the FIFO's write gating and left
  the ``cmd_*`` port group 92 ps under release 1.0's margin (run record release-1.4.3);
- synthesis moved the FIFO's read multiplexer across the hierarchy into the command receiver, whose names its cells
  carry. The two levels of logic behind the words (160 cells) therefore stay out of the receiver's box, so that the
  multiplexer sits by the words and 32 read data leave for the receiver instead of 256 words.

Run record spares-trials gives the trials, and the cause of the overflow that the FIFO's fence of trial gates-27
left: the words' 256 outputs crossed the fence's edge to a multiplexer fenced 1.3 mm away, and with the report
framer in a fence of its own, the report path's wires crossed the FIFO's. The corner within 200 um of the ``cmd_*``
pins holds about 33,000 um2 of rows, less than the words, their gates and write logic with the framers need at the
fences' density, so about a third of the words stay farther (the run record of each
release gives the distances).

Spare cells
-----------

Spare cells let a later change be made in metal and vias alone, on the base layers of a release already made. The
layout places groups of spare gates and flip-flops after the first global placement and fixes them there; the
spare table lists every group's cells with their kinds, instances and places (``views/trk_core_spares.csv``,
generated from the routed layout by ``scripts/spare_table.py``), and the integration notes say how a chip team uses
them.

.. list-table:: The cells of each group
   :header-rows: 1

   * - Kind
     - Count
     - Use in a change
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - any two-input term of a decode or an enable; with both inputs joined, an inverter
   * - ``sg13g2_inv_1``
     - 2
     - polarity of an input or an output
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - AND-OR and OR-AND in one stage, such as a flag's next state, set or held unless cleared
   * - ``sg13g2_mux2_1``
     - 1
     - a read data bit, or a register's load or hold
   * - ``sg13g2_buf_2``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - a longer wire or more loads, and the hold repair of changed paths with the delay cell that the hold repair
       uses
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a new register with a reset, already on a scan chain
   * - ``sg13g2_tielo``
     - 3
     - the group's ties, eight inputs each (the library's fanout limit)

Each spare flip-flop is a scan flip-flop with a reset pin. Its data input is tied low, its scan enable is on
``scan_en``, and the scan stitch takes it into the chains with the other flip-flops, so a register made from it
needs no new clock or scan wire. Its clock pin is on its domain's clock port net before the tree is built, so the
tree builder hangs it on the ungated branch of that domain's tree: a flip-flop with a tied clock pin could not shift,
and could be neither stitched nor made into a scannable register later. A group takes the domain of most of the
registers it serves, which gives ``fabric_clk`` flip-flops by the framers and ``dsp_clk`` ones elsewhere. At the
workload an ungated ``dsp_clk`` flip-flop costs about 5 uW for its clock pin and its share of the tree; the spares'
own power in all was 0.52 mW in release 1.3 (run record signoff-9). Its reset pin takes its domain's own synchronized reset, the
root of the reset pins of the time base (``dsp_clk``) or the command framer (``fabric_clk``). The spare stage stops
unless that root comes from the domain's reset synchronizer and from no link reset synchronizer: the link resets are
asserted by a reset of either domain, so a spare on one would be cleared by the other domain's reset alone.

Groups stand on a triangular lattice of points 242 um apart (the reach, 140 um, times the square root of three),
where registers lie within that reach of a point. One more group stands at each cluster of the units where changes
are most likely: the command receiver (two), the configuration registers (three), the report path (two), the
channel's control (two) and its output stage (one). Any register still farther than the reach from every group gets
one more. The reach is kept under the 150 um aimed at, because the second global placement moves registers after
the groups are fixed. In release 1.3's layout 87 groups stand (75 on the lattice, ten in those units and two for
reach), 1,305 cells of 16,259 um2, 1.3% of the standard-cell area, and the farthest register's centre lies 139 um
from its nearest group's (run signoff-9). A group is 49.4 um long in one row. Groups are fifteen cells rather than the
ten first planned, since the mix above has 22 tied inputs and the library's fanout limit makes that three ties, so
the spares take 1.3% of the area rather than about 1%.

Each group has its tie cells, and every spare output is open. The logic spares and the ties are ``dont_touch``, so
the repairs neither resize, buffer nor remove them, and the tie nets are ``dont_touch``. The flip-flops are left free
for the tree builder, which stops on a ``dont_touch`` sink, and keep their places because they are fixed. A spare
group in a fence joins it. ``make check`` refuses a placed layout in which a spare cell moved, changed its kind or is
gone, and is seen to fail on broken copies (``tests/cases/spare_mutations.txt``).

The spare flip-flops enter the chains by location, so the seven ``dsp_clk`` chains take the ``dsp_clk`` spares in their
bands and chain 7 takes the ``fabric_clk`` ones. In release 1.3 (run signoff-9) 82 spares are on ``dsp_clk`` and five
on ``fabric_clk``; chains 0 to 6 hold 1,069 or 1,070 flip-flops each and chain 7 356 (release 1.2: 1,057 or 1,058 and
351; release 1.4.2, with 83 spares on ``dsp_clk`` and the two capture flops of the link reset synchronizers: 1,069 or
1,070 and 357; release 1.4.3, with 81 spares on ``dsp_clk`` and six flip-flops in each link reset synchronizer: 1,070
and 360), so the seven ``dsp_clk`` chains stay within one flip-flop of each other. The equivalence check, the scan shift
simulation and the clock-gate activity check run on netlists with the spares in place, and the activity check counts
the spare flip-flops apart from the RTL's banks. The four-state reset check runs on the RTL, which has no spares,
and on the routed netlist, where each spare flip-flop is reset to 0 with its domain (``make xcheck-routed``, with a
broken copy that must fail). Sign-off's gate-level runs of the bench use the routed netlist with the spares too.
Sign-off takes spares with no entry of their own.

.. figure:: ../runs/signoff-9-units.png
   :width: 100%

   Placement of run signoff-9, release 1.3's layout, coloured by unit, with each spare group marked by a square
   over its cells. Grey cells were added by the layout.

Setup guard band
----------------

Sign-off times the routed layout with its extracted parasitics, 3% setup uncertainty and 5% OCV. Three things that
it does not time must still fit into the setup slack of every internal path, and they set the guard band that the
flow keeps on every one of them:

.. list-table:: Setup guard band by mode
   :header-rows: 1

   * - Part
     - ``func``
     - ``shift``
   * - density fill timed as grounded metal (release 1.3, ``make reports``)
     - 0.094 ns
     - 0.292 ns
   * - flow's extraction against sign-off's (the ECO's guard)
     - 0.020 ns
     - 0.020 ns
   * - room for a later metal-only change on the paths it touches
     - 0.136 ns
     - 0.136 ns
   * - sum
     - 0.250 ns
     - 0.448 ns
   * - guard band
     - **0.25 ns**
     - **0.50 ns**

The room for a metal-only change is judged from release 1.3.1's change. The patch as signed off took 0.020 ns from
the paths it touched (+0.616 to +0.596 ns in the flow's timing), and its trials that tapped a net on a port's path
or the command check's output took up to 0.38 ns (run record eco-trials). A later change that follows the rules of
section Metal-only change should stay within 0.136 ns. In ``shift`` the sum falls short of the requirement's least
band of 0.50 ns, which is taken.

The flow holds every internal setup path to the band plus the repair's margin (``flow/margins.tcl``,
``setup_guard_band`` in ``flow/settings.tcl``), and the README's setup bar is the band. The boundary keeps release
1.0's margins, since the chip has budgeted around those models: each port group's setup and hold as in run record
signoff-3. Hold keeps release 1.0's margins everywhere, +0.086 ns at the fast corner and +0.322 ns at the slow one,
because a hold miss is not cured by a slower clock.

Until release 1.3 the flow held release 1.0's worst setup slack (+0.596 ns in ``func``, +2.090 ns in ``shift``)
on every internal path. The repairs then worked on every path that would otherwise have closed between zero and
+0.6 ns, after each change that added latency or load, and the layout's added cells grew from 11,195 in release 1.1
to 21,616 in release 1.3. Release 1.4's trials (run record recovery-trials) measure what each cause of the added
cells accounts for.

Metal-only change (release 1.3.1)
---------------------------------

Release 1.3.1 added ``CLIP_STATUS`` (channel section Clip status) as a fix to a block already on silicon would be
made: on release 1.3's base layers, from its spare cells, in metal and vias alone. Its RTL, model and bench changes
were patches applied to a copy of the project, and the change itself a gate-level patch, ``clip_status.eco``, that
connected spare pins to nets of release 1.3's routed database. Release 1.3.1 builds from its commit (5cfb461).
Release 1.4 folds the RTL, model and bench changes into the sources, so the register is now synthesized and placed
like any other, and the four faults planted in it are ``[[fault]]`` entries of the block's configuration
(``tests/faults/``). The patch added, moved, resized and removed no cell.

.. list-table:: The patch
   :header-rows: 1

   * - Register or term of the RTL
     - Spare cells
     - Nets of release 1.3 that it takes
   * - ``clip_sample`` (channel), the saturation of each load of the baseband register
     - spare_017: NOR2, two NAND2, the flip-flop
     - I saturates (``u_cic/_05682_``), Q out of range (``u_cic/_07015_``), and the two inputs of Q's carry term
       (``u_cic/_08006_``, ``u_cic/_07011_``)
   * - ``bb_clip``, ``bb_valid`` and ``clip_sample``
     - buffers of spare_027, spare_047 and spare_056, NAND2 of spare_067
     - ``net4735``, a buffered copy of ``bb_valid`` that feeds the phase detector
   * - ``clip_clear``, a register read of channel 0, offset 0x18
     - buffer of spare_055; two NAND2, NOR2, multiplexer as an AND and inverter of spare_075; NAND2 of spare_078
     - ``u_monitor/_0635_`` (a register read of a channel address in the decoder's operating state), and terms of
       ``op_address`` (``_3582_``, ``_3429_``, ``_2412_``, ``_3427_``, ``_2411_``)
   * - ``clip_status`` (configuration registers)
     - NAND2 of spare_078 and of spare_044, the flip-flop of spare_075
     - none
   * - bit 0 of the read data
     - AOI and inverter of spare_075
     - ``u_cmd_rx/_1059_``, the bit as release 1.3 loads it; the D pin of ``u_cmd_rx/op_data[0]`` moves to the new net
   * - legal read address, offset 0x18 added
     - NAND2, NOR2, multiplexer as an AND, AOI and inverter of spare_076
     - bits 2 to 5 of the command word (``net20073``, ``net25468``, ``net59231``, ``u_cmd_rx/_0554_``), bits 0 and 1
       low (``u_cmd_rx/_0666_``), and release 1.3's legal offsets (``u_cmd_rx/_0925_``), whose one load,
       ``u_cmd_rx/_2250_``, moves to the new net

A net that the patch taps is routed again whole, so each tap was chosen among the nets of one function (copies
behind buffers and inverters too) by three rules: its wires lie on Metal1 to Metal3 alone, it stays within the
library's fanout limit of 8, and it lies on no port's path. The copies of ``bb_valid`` by the baseband register all
lie on the path to the ``bb_valid`` port, whose clock-to-output a load there slowed by 1.1% at the slow corner
(4.129 to 4.176 ns, trial eco-9 in run record eco-trials), beyond the 1% to which sign-off holds the Liberty model; the gate therefore stands by the phase detector's copy,
2.4 mm of wire from the requantization logic and the configuration registers, with three spare buffers on the way.
The legal-address term enters release 1.3's check at ``u_cmd_rx/_0925_``, before the check's slowest input, since a
first trial on the check's output took 0.89 ns from the command path's slack (trial eco-6). The taps were found by simulating
release 1.3's routed netlist and the patched copy's netlist on the same register values, some held to chosen words
so that the change's narrow decodes are reached (a simulation of release 1.3.1's own, which had to see seven registers differ
without the patch and none with it); the sign-off's equivalence check proved the result. That simulation left
main with release 1.3.1's other rules; a later change finds its taps anew.

The changed nets, 23 new and 36 of release 1.3 whose pins changed, were routed on Metal1 to Metal3 in a session of
their own (36 um of their wire lies on Metal1, beside pins, where release 1.3's signals have none), in which every other net is a special net holding its wires, which the router never moves
(``flow/eco_route.tcl``). A held net in the way of a pin may be let go and routed again with the change only where
its wires lie on those layers too. The wires then go into the patched database (``flow/eco_wires.tcl``), and a check
holds every net of its DEF to release 1.3's wires or to the session's (``scripts/eco_nets.py``).

The masks that change are Metal1, Via1, Metal2, Via2 and Metal3. Every base layer and Via3 to TopMetal1 are release
1.3's: Metal3 is the highest layer that the change's longest connection needs, and holding the upper metals leaves the
clock trunks, the supply straps and the port paths, which run there, exactly as they were. The density fill is drawn
anew on Metal1 to Metal3 and taken from release 1.3's GDS for Activ, Metal4, Metal5 and TopMetal1, whose drawn shapes
are unchanged. ``scripts/gds_layers.py`` compares the two GDS layer by layer and fails on any other changed layer; it
is seen to fail on a copy with one Activ box more. Sign-off's ``frozen`` check holds the cells and fill, the pins,
the outline, the clock tree and the wires from Via3 up to release 1.3's DEF.

The next change
~~~~~~~~~~~~~~~

A later metal-only change on release 1.4 uses the same stages, which ``flow/metal_change.mk`` keeps for any patch
(``make change CHANGE_PATCH=FILE``). The change's RTL, model and bench run go into the sources on a branch from
release 1.4's commit, whose ``make release`` must first rebuild release 1.4's DEF byte for byte. The gate-level
patch is applied to the fill stage's database, its nets are routed with every other wire held, the fill is drawn
anew on Metal1 to Metal3 and taken from release 1.4's GDS elsewhere, and the two streams are compared layer by
layer. The change writes its own sign-off configuration, as release 1.3.1 did: the block's configuration with
``def`` and ``gds`` set to the change's files, a ``[frozen]`` table that starts from release 1.4's final DEF and keeps
``base_layers``, ``pins``, ``outline`` and ``clock_tree`` with the layers from Via3 up, ``[[goal]]`` entries that
allow no cell added, removed, resized or moved, its own spare table under ``[[rebuilt]]``, and faults planted in the
new logic. Every release runs the layer comparison on its own GDS and on a copy with one Activ box more, which
must fail (``make gds-layers-check``); the held-net route and the fill of the changed layers last ran in release
1.3.1.

Power
-----

Signals use Metal2 to Metal5, and Metal1 is left to the cells' pins and the rails. The grid has Metal1 rails,
vertical TopMetal1 straps of 2.2 um every 40 um, which are the block's supply pins, and horizontal Metal5 straps
over the north and south macro rows, where they cross the vertical Metal4 supply pins of the SRAMs. Over the logic
the rails reach TopMetal1 through via stacks, and Metal5 is left to the signals, which need it at the centre. The
rotated spectrum banks have horizontal Metal4 supply pins, which TopMetal1 straps cross with stacked vias. TopMetal2
is left to the chip. The static IR drop limit is 2% of the supply on each rail. The chip's TopMetal2 grid adds its
own drop to the block's, so the block's grid is designed for 1% and the integration notes give the chip the other 1%.

RTL freeze
----------

The RTL was frozen at commit 4ee533c, whose layout passed sign-off in run signoff-2. The frozen netlist's 925,393 um2
of cells and 620,916 um2 of SRAM at 46% of the core less the keep-out, at 1.5:1, give a core of 2,251.20 x 1,500.66 um
in a die of 2,260.80 x 1,508.22 um. The floorplan settings now hold that core, so a later netlist changes only the
utilization. A later change to the RTL needs a reason from a report, a review or a failing test, named in its commit.

Release 1.2 changes the frozen RTL for the bank gates alone, with run record activity-1 as the reason. The outline,
the keep-out, the pins, the macros and the TopMetal1 straps are to stay as they are, so that the added gates and the
changed cells change the utilization only. In run signoff-7 the pin step, which placed each pin group within its
range as the netlist drew it, put the ``cmd_*`` group one 2.1 um slot lower. The pin step now puts every signal pin
on its rectangle in release 1.1.1's abstract, from a table that ``scripts/pin_places.py`` writes from that LEF
(``flow/pin_places.csv``), and stops on a port that the table lacks or a pin off its place.

Release 1.3 keeps release 1.2's RTL unchanged; its changes are in the layout (spare cells, fences), the constraints
(the transition limit) and the flow. The outline, the keep-out, the pins, the macros and the TopMetal1 straps stay.

Release 1.3.1 adds one read-only channel register, ``CLIP_STATUS`` at channel offset 0x18, because operators set
``CIC_SHIFT`` by hand and nothing reported a clipping baseband. The channel section (Clip status) gives its rule.
Nothing else changes at any address or port.

Release 1.4 folds that register into the RTL and changes nothing else in it, so that the chip's software sees one
behaviour on release 1.3.1 and release 1.4 at every port and register. Its layout keeps release 1.3's outline,
keep-out, pins, macros, TopMetal1 straps and abstract rules.
