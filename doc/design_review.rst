Design review
=============

The plan was reviewed twice before the RTL was written, each time against the requirements and the plan alone.
Every finding below came with a concrete failing case. The plan was fixed for each, and the last column names the
bench run (``test=NAME`` in the bench's plusargs), assertion or layout run that shows the fix. Every bench run and
assertion named here passed in the sign-off runs function-1, signoff-2 and signoff-3, and the layout items are in the
records of runs synth-1, place-1, signoff-2 and signoff-3.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A FIFO that commits a whole packet moves its Gray write pointer by several codes at once. A ``dsp_clk`` edge
       inside the bits' skew captures a code that decodes to a wrong count, and the reader takes stale words.
     - blocks requirement 4
     - Ordinary asynchronous FIFOs whose Gray pointers step one code per word. Framers on each side keep the packet
       boundaries.
     - assertions in ``cdc_fifo`` that each Gray pointer changes exactly one bit per word at its source edge and
       that neither side ever sees more than eight words in flight, active in every run; ``test=commands`` loads
       them under back-pressure
   * - DR-2
     - A 4-word FIFO receives a 7-word packet that commits only when complete. ``cmd_ready`` stays low and the stream
       hangs. The 8-bit length allowed 255 words.
     - blocks requirement 4
     - Payload capped at 16 words, longer headers drained with an error report, twiddles loaded 8 to a packet, 8-word
       FIFOs read word by word.
     - ``test=commands`` (16-word packet, lengths 17 and 255, an 8-peak report with ``rpt_ready`` held low)
   * - DR-3
     - A DSP reset after three payload words of a predict leaves the host presenting word 4, which a fresh framer
       reads as a header of length 127. A DSP reset inside a report leaves the host taking the next header as
       payload.
     - blocks the reset requirement
     - The fabric framer outlives a DSP reset, discards the rest of a cut command and pads a cut report to its
       length. The DSP side sends a reset report. A fabric reset resets both stream partners, and the DSP side
       restarts at a packet boundary.
     - ``test=dsp_reset`` and ``test=fabric_reset``: a predict cut at word 4 and a report at word 2, then a read in
       the first cycle after ``cmd_ready`` returns, with one aligned reply
   * - DR-4
     - With frequency and rate on one 48-bit LSB, a rate added every sample steps in 67 Hz/s, so a 1 Hz/s predict
       loads as 0.
     - blocks requirement 2
     - The frequency accumulator carries 24 fraction bits below its register and the rate is added there
       (4.0 uHz/s per LSB).
     - ``test=doppler_rate``: frequency after 65,536 samples of a 1 Hz/s predict, against the model
   * - DR-5
     - At R = 8 and an interval of one output, a 4-word loop report every update loads the report stream to 110% per
       channel, and reports are lost in a pattern set by back-pressure.
     - blocks requirements 5 and 6
     - Loop reports every Kth update, periodic reports dropped whole and counted, sequence numbers, a latency
       register per channel.
     - ``test=loop_reports``: R = 8, interval 1, ``rpt_ready`` low for 10,000 cycles
   * - DR-6
     - With no decimator output in the two cycles after a correction is registered, the phase advances late and the
       mixer sees the new rate after 17 edges.
     - blocks requirement 6
     - The NCO computes the next sample's sine and cosine every cycle. The bound is measured at the mixer's sine and
       cosine register.
     - ``test=if_gaps``: gaps in ``if_valid`` after an interval ends, latency at most 16
   * - DR-7
     - The host loads the twiddles before any start command, the idle engine's clock gate holds the table's clock
       low, and the writes are lost.
     - blocks requirement 3
     - The acquisition gate is open while a command access is pending, through the read data register cycle.
     - ``test=twiddle_reset``: twiddle load from reset, read back, one block against the model
   * - DR-8
     - 12,000 decimator cells fill 88% of a 500 x 500 um region before the tree and repairs, and the FFT buses also
       crossed it.
     - blocks requirement 12
     - The region is sized from the synthesized decimator area at no more than 46%, and the buses run around it.
     - placed density of the region in the floorplan check; zero global-route overflow with per-layer usage over
       the region
   * - DR-9
     - With no full-adder cell, one channel and the loop filter alone may exceed the planned size, moving the
       outline.
     - redesign later
     - Estimates raised, the outline derived from the counted area only, ``NUM_CHANNELS`` kept at 1 if one channel
       exceeds the plan.
     - the first synthesis' count per unit in the run record
   * - DR-10
     - The slow Liberty gives the SRAM enables up to 0.97 ns of setup, and address and data need up to 1.05 ns of
       hold.
     - minor
     - The specification states both, with hold buffers at the macro inputs.
     - slow- and fast-corner hold at the SRAM pins in sign-off timing
   * - DR-11
     - The latency table counted the mixer input register as the multiply cycle, which gives a different total.
     - minor
     - The bound counts edges from the one that loads the last sample into the phase detector to the one that loads
       the mixer's sine and cosine register.
     - ``test=workload``: ``FIGURE loop_update_cycles``
   * - DR-12
     - The chip's TopMetal2 drop adds to the block's, so a block at 1.9% leaves the cells near 3%.
     - minor
     - The grid is designed for 1%, the limit stays 2%, and the integration notes give the chip the other 1%.
     - sign-off IR figure of each rail

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Integer gains on a frequency LSB cannot express a 10 Hz third-order loop at R = 512 and 256 outputs per update
       (K2 = 0.053, K3 = 0.0006), so the loop falls to first order.
     - blocks requirement 2
     - Integrators and correction carry 24 fraction bits below the frequency LSB, and each gain has its own binary
       scale.
     - ``test=doppler_rate`` with fractional gains, against the model
   * - R2-2
     - The split-symbol estimator summed the I arm, which carries the residual carrier, not the telemetry.
     - blocks requirement 2
     - The estimator sums symbol halves on the Q arm.
     - ``test=snr``: phase-modulated carrier of known symbol SNR
   * - R2-3
     - A reset of one domain clears a FIFO pointer, which can reach the other side a cycle before the reset does, so
       a stale word looks new.
     - blocks the reset requirement
     - Each synchronized pointer passes one flop more than the other domain's reset level, and that level blocks the
       FIFO directly.
     - ``test=dsp_reset`` and ``test=fabric_reset`` with the FIFOs holding old words
   * - R2-4
     - A predict that loads the phase of a tracking channel leaves the whole-cycle bits of the phase count unchanged,
       so the count can lose a cycle.
     - blocks requirement 2
     - The signed 48-bit phase difference is added to the whole 64-bit count.
     - ``test=doppler_rate``: phase-loading predict during tracking
   * - R2-5
     - A predict that arrives after its tag either waits for the 48-bit counter to wrap or applies a stale phase, and
       the host cannot tell which.
     - blocks requirement 2
     - A tag less than 16 cycles ahead at arrival is late. The predict is discarded with an error report.
     - ``test=doppler_rate``: late predict

Review of the placement by unit
-------------------------------

The plan for release 1.1 (specification, section Floorplan, placement by unit) was reviewed against the
requirements and the specification alone, with the release 1.0 figures by unit, before it was built. The first
trial, fence-1, ran while the review was under way, on the plan as written. The findings below changed the plan,
and the trials fence-2 to fence-26 in the run record fence-trials follow from them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F-1
     - The butterfly fence holds the read data registers of all five SRAMs it reads. Those of ``u_fft_bank2`` and
       ``u_fft_bank3`` would sit 0.9 to 1.5 mm from their pins, against about 1 ns left after the 5.3 ns read.
     - blocks timing
     - No butterfly fence. Each flip-flop that an SRAM data output drives, with any buffer on the way, is held
       20 um in front of its pin through both global placements.
     - fence-13 to fence-26; the SRAM read paths in run signoff-4
   * - F-2
     - A fence admits only its members, and the tree builder and repair put new cells at legal places, so every
       tree, repair and hold buffer of a fenced unit lands outside it. The 20 to 40 um gaps around the channel would
       have to take 84% of their area in buffers.
     - blocks routing and skew
     - The fences are lifted while cells are added and restored before each legalization, when each new cell inside
       a box joins that fence.
     - fence-1 (skew 0.90 ns from the tree builder, 50 overflowing edges) against fence-4 (0.14 ns, 5 edges)
   * - F-3
     - The decimator moved 350 um west, off the core's centre, against the requirement that the reduction network
       sits at the centre.
     - blocks a requirement
     - The decimator's region stays at the centre. The channel takes the band east of it and the band north of it.
     - fence-2 onwards
   * - F-4
     - The fences were filled above 45%, the only fenced fill known to route, and the channel's box was sized
       with wrong arithmetic (850,000 um2 where 975,000 are needed at 45%).
     - risk
     - Each fence's fill is reported by the floorplan script and held under 60% by the floorplan check. The channel
       gets 787,000 um2 and is filled to 57% with its added cells, which routed with no overflow.
     - floorplan check on every placement; fence-18 to fence-26
   * - F-5
     - The butterfly's buses to ``u_fft_bank3`` have no route around the fences and use half of the tracks of the
       40 um gap beside the decimator.
     - risk
     - As F-1: no butterfly fence, so the engine stays free between its banks.
     - fence-12 (a butterfly fence west of the twiddle table: 4 overflowing edges and less setup slack)
   * - F-6
     - Figures in the plan that did not match its boxes (IF lanes of 0.7 mm, not 0.5 mm; no free band south of the
       decimator; strips of 59.25 um).
     - text
     - The plan was rewritten with the arrangement that was built.
     - specification, section Floorplan

Review of the released abstract
-------------------------------

The LEF abstract of release 1.1 was read as the chip's placer and router would read it. Release 1.1.1 replaces it
with an abstract written from the hand-off rules (integration notes, section Abstract), and keeps the layout.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - The chip places its process monitor in the keep-out and wires it on Metal1 to Metal3. The abstract obstructs
       the keep-out on every layer from Metal1 to TopMetal1, so the monitor's cells and wires short to the block's
       obstructions.
     - blocks integration
     - Nothing in the keep-out on any layer. The block's L-shaped outline is on the OVERLAP layer.
     - abstract check (``make check-abstract``) in every whole sign-off run and in CI; its broken copy with an
       obstruction in the keep-out fails with ``keep-out obstructed``, and so does release 1.1's abstract on all
       seven layers
   * - R3-2
     - A chip route on Metal2 crosses the block through a gap between the block's own routes. The abstract leaves the
       gap open, but the GDS has density fill there, so the route shorts to the fill or couples to the block's nets
       outside the block's timing.
     - blocks integration
     - Metal1 to TopMetal1 obstructed over the whole block less the keep-out, with each signal pin and supply strap
       cleared by its layer's spacing to a wide shape and each signal pin reachable from the die edge.
     - abstract check; its broken copies fail with ``block area free`` (a Metal4 obstruction removed) and ``pin not
       reachable`` (an obstruction at a pin, a pin moved off the edge, a strap covered), and release 1.1's abstract
       fails with ``block area free`` on all six layers
   * - R3-3
     - The chip's placer reads ``SIZE 2260.8 BY 1508.22`` and takes the whole rectangle as the block, so it never
       puts the monitor's cells in the keep-out.
     - blocks integration
     - The die less the keep-out as a polygon on the OVERLAP layer, which the kit's technology LEF defines.
     - abstract check (broken copies with no outline and with the full rectangle fail with ``overlap outline``); the
       layout tool's report of the outline in the views check of run release-1.1.1

Review of the bank clock gates
------------------------------

Release 1.2 adds a clock gate to each register bank that seldom loads (specification, section Clock gates). The
design was reviewed against the requirements and the specification, and against the RTL where it names a load
condition, before the RTL was changed. The review ran a scratch copy of the RTL with the gates as first written
through the ten bench runs and the four-state reset check, all of which passed, and timed release 1.1's paths that
become enables. It found no lost write, stale read, reset or scan fault. The findings below changed the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-4
     - In the workload 42.5 of 73.2 mW are the registers' own. Configuration, predict, FIFO, report and peak
       registers hold their value at most edges, but no gate stops their clock: the five gates each stop a whole
       unit.
     - aim of release 1.2
     - Gates by register bank, chosen from the workload's load fractions.
     - run record activity-1; power at the workload against release 1.1 (runs signoff-7 and signoff-8: 73.18 to
       60.01 mW in the release layout) and each bank gate's clock activity (run record activity-2)
   * - G-1
     - The stated rule (16 flip-flops, under a quarter of the edges) selects 3,661 flip-flops, not the 2,356 of the
       list. Among them are SRAM read data registers, which would get a load mux between the macro and the register.
     - blocks timing if followed
     - The rule gives the smallest bank worth a gate. The banks left out are named with their reasons, the SRAM read
       registers first.
     - specification, section Clock gates
   * - G-2
     - The command FIFO's word enables would contain ``push`` and so the ``cmd_valid`` port, which then ends at gate
       latches clocked ahead of the registers. Nested gates take enables from flip-flops on the free clock, not the
       gate's input clock, against the text.
     - risk
     - A word's enable is ``wr_ready`` with the write pointer at the word, which keeps the port off the latches and
       still stops seven words of eight. The text names the enables' real sources.
     - bench runs ``commands`` and ``fabric_reset``; the enable slacks in the path reports of runs signoff-7 and
       signoff-8
   * - G-3
     - The split of banks over 64 flip-flops, the counts in RTL bits, the new test enable ports and the names that
       the constraints and the crossing list depend on were left to the RTL.
     - risk
     - Split at fields in RTL bits, a ``test_enable`` port on each module with bank gates, register names and the
       FIFOs' ``store`` arrays kept, gate instances named ``u_<bank>_gate``.
     - the constraint checks in CI and sign-off's crossing check
   * - G-4
     - The control and acquisition sections say that every enable comes from a flop on the ungated clock and that a
       DSP reset closes the acquisition gate, against the RTL and the new section.
     - text
     - The unit sections describe the unit gates and the bank gates as built.
     - specification, sections Control, Acquisition and Channel
   * - G-5
     - The enables' lead of 0.2 to 0.4 ns was unsupported: release 1.1's unit gates sit 1.1 to 1.45 ns ahead of
       their flip-flops.
     - risk
     - The measured figures, and the worst gate setup slack in every run record.
     - enable paths in the path reports of runs signoff-7 and signoff-8 (release layout: setup +1.344 ns, hold
       +0.444 ns)
   * - G-6
     - An OR with the reset in the enable of a bank without a reset adds an asynchronous input to the latch and loads
       on the reset trees, and does nothing.
     - risk
     - Only banks with a reset have the reset term.
     - four-state reset check; bench runs ``dsp_reset`` and ``fabric_reset``
   * - G-7
     - Two statements about the reset release and about capture hold in ``func`` mode only. In test mode the resets
       come from the ports.
     - text
     - Both are stated for their mode.
     - specification, section Clock gates
   * - G-8
     - The NCO's gates are open about one edge in ten, while ``clear`` holds, against loads at one edge in 80.
     - text
     - Noted beside the estimate.
     - gate activity at the workload
   * - G-9
     - 54 small gated trees: the command FIFO's words behind their gates may become the deepest leaves of the
       shallow ``fabric_clk`` tree, and scan stitching by location chains flip-flops of different trees.
     - risk, seen: the gated words are 256 of the 351 ``fabric_clk`` registers, and the gates made both trees
       about 0.30 ns deeper; a port path takes its reference register's latency late and its own register's early
       with no reconvergence credit, so four port groups kept 26 ps to 0.37 ns less setup margin than release 1.0
       in the trials. The drift by corner first given as the cause was read against a register picked before the
       wires were loaded.
     - Watched in each layout. Fixed in the flow: each bank gate is copied per leaf of 8 sinks, which took
       ``fabric_clk``'s mean latency from 1.01 to 0.75 ns; the repairs behind the tree and at global route hold the
       ``fabric_clk`` port groups to their margins; the ECO trims the hold padding of port paths under their setup
       margins (specification, section Clock gates). Every port group keeps release 1.0's margins in run signoff-8,
       the release layout (narrowest: ``if_*`` 23 ps, ``rpt_*`` 24 ps and ``cmd_*`` 29 ps over).
     - run records gates-trials, gates-trials-2 and gates-trials-3; skew, hold in both modes and port groups of
       runs signoff-7 and signoff-8
   * - G-10
     - The specification did not say how release 1.2 changes frozen RTL.
     - text
     - The freeze is lifted for the gates alone, with run record activity-1 as the reason.
     - specification, section RTL freeze

Review of release 1.2's layout (release 1.3)
--------------------------------------------

Release 1.2's layout, its run records and its flow were read the way a chip team reads a block before tape-out
(R4-1 to R4-3), and the plan of the spare cells against the requirements, the RTL and the sign-off command's
documentation (R4-6). Release 1.3 makes new base layers for the fixes. The findings and the runs that cover them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - After tape-out a one-gate fix is needed, such as a wrong reset value or a missing term in a decode. The layout
       has no spare gates or flip-flops, so the fix needs every mask again.
     - risk
     - Spare logic by region in the base layers, scan flip-flops with tied data among them, and a spare table
       handed to the chip (specification, section Spare cells).
     - spare table ``views/trk_core_spares.csv``, held to the rebuilt one by sign-off's ``rebuilt`` check; the
       spare check of ``make check`` with its broken copies; run signoff-9 (87 groups, farthest register 139 um
       from a group). Release 1.3.1's change uses 25 of them, judged with the base layers frozen (run signoff-11).
   * - R4-2
     - On release 1.2's worst ``func`` path, inside the command receiver spread over about 1.2 mm, an ``a22oi_1``
       drives 69 fF at a 0.92 ns slew and a ``nand2_2`` 146 fF at 0.80 ns. Density fill timed as grounded metal adds
       7 to 26 fF to each long net and takes the path from +0.735 to +0.394 ns; no SDC transition limit below the
       library's makes the repairs touch those drivers.
     - risk
     - A 0.75 ns transition limit in each mode's SDC (specification, section Signal transitions), and the command
       receiver held in a box of its own (section Command path placement).
     - fill-timing report of run signoff-9: ``func`` setup loses 0.094 ns (aim at most 0.1). Open: the ``shift``
       mode's worst path, a buffered 2.2 mm port-to-port path across the die, loses 0.29 ns
   * - R4-3
     - The command FIFO's words sit 500 to 700 um from the ``cmd_*`` pins (release 1.0: 91 um), and the ``cmd_*``
       group keeps release 1.0's margin only through the setup repairs.
     - risk
     - The whole FIFO in the framers' fence by the pins, keeping the report outputs' margin and zero overflow; the
       read multiplexer, which synthesis put into the command receiver, left out of the receiver's box. Trial
       gates-27's fence failed because the words' outputs crossed to a multiplexer fenced 1.3 mm away (run record
       spares-trials).
     - unit report of run signoff-9: median word 168 um from its nearest ``cmd_*`` pin, 167 of 256 within 200 um,
       the farthest 330 um (aim: all within 200 um, missed; specification, section Command path placement); every
       port group at release 1.0's margins, zero overflow
   * - R4-6
     - A spare flip-flop with a tied clock pin stops the chain stitcher, and inserted after stitching it sits off
       the chains, so a register made from it later breaks full scan. A spare whose reset pin is on a link reset
       would be cleared by the other domain's reset alone.
     - risk
     - Spare flip-flops clocked from the ungated branch of their own domain and stitched into its chains; their
       reset pins on their domain's synchronized reset, which the spare stage checks comes from no link reset
       synchronizer.
     - scan shift simulation of the placed and routed netlists with the spares in the chains (``make scan-shift
       scan-shift-routed``, run signoff-9); four-state reset check of the routed netlist (``make xcheck-routed``);
       spare table; the spare stage's reset check

Review of the clipping status (release 1.3.1)
---------------------------------------------

Two job descriptions, for release 1.3's spare cells and for this change, were read against the requirements, the
RTL, the model, the flow and the sign-off command's documentation before either was filed (R4-4, R4-5, R4-7, R4-8).
Before the patch was written, a reviewer who had no part in the change then worked the change's specification
through the requirements and the interface document, edge by edge: an output against a reload, a read that meets
a setting output, each reset alone, the first access after each reset, a stopped channel, and the ``ARGUMENT``
answers at 0x17 and for writes (R5-1 to R5-5). The cases that the reviewer worked without a fault are the run
clip_status's own: the reloads between outputs, a DSP reset alone, the first read after each reset, the read at
0x17 and the refused write to 0x18. The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-4
     - The change is made by editing ``rtl/`` and adding ``[frozen]`` to the block's own configuration. ``make``
       then lays out the new RTL, so it can no longer rebuild the database that the change starts from, and
       ``frozen`` fails on every moved cell.
     - high
     - Release 1.3's RTL and scripts stay as they are. The RTL, model and bench changes are patches in ``eco/``
       that ``make`` applies to a copy; the change is a gate-level patch and a script on the rebuilt database,
       with its own configuration ``signoff/trk_core_eco.toml`` (specification, section Metal-only change).
     - run release-1.3.1: release 1.3's DEF and GDS rebuilt equal to release 1.3's record, then patched;
       ``frozen`` on the changed layout
   * - R4-5
     - The baseband register reloads at every channel clock edge, not only at outputs, and after a stop and start
       it loads a saturated value. A flag set at every saturated load would be set by a stop and start and set
       again right after a read clears it.
     - medium
     - The flag is set only where ``bb_valid`` is asserted with a clipped output.
     - run clip_status: reloads between outputs, two stops and starts; fault ``set_on_reload``
   * - R4-7
     - "Rounded value outside 16 bits" is not what the RTL computes: for a shifted value of -32,769 with a carry the
       saturation path returns -32,768, which is also the rounded value, so RTL written to that text would differ
       from the existing saturation logic.
     - medium
     - The flag is defined by the two saturation conditions of the output requantization.
     - run clip_status: both conditions on I and on Q; the model's self-test of ``cic_saturation``
   * - R4-8
     - Mutants are drawn from all of the RTL's text, so the change's few lines will seldom be drawn.
     - medium
     - ``[[fault]]`` entries in the change's configuration plant a lost set, a lost clear, a set from a reload and
       a lost DSP reset of the flag; each must fail the bench.
     - sign-off's ``faults`` check, runs signoff-10 and release-1.3.1
   * - R5-1
     - The flag is 1 and the host holds ``rpt_ready`` low while it reads ``CLIP_STATUS``. The read clears the flag
       and its answer waits in the report FIFO; a fabric reset then empties the FIFO. The host never gets the
       answer and its next read returns 0, so a fabric reset alone can lose a clip. ``LATENCY_MAX`` has the same
       gap.
     - medium
     - A metal-only change cannot hold the clear until the host has taken the answer. The interface's reset
       table states the outcome and the host's rule: a ``CLIP_STATUS`` read left without an answer by a fabric
       reset counts as a clip.
     - document only. Open: no bench run cuts a ``CLIP_STATUS`` answer with a fabric reset; clip_status resets
       the fabric side while no read is waiting
   * - R5-2
     - At shift 2 the comb value -131,073 (a quotient of -32,768.25) takes the saturation path of the RTL, yet the
       output -32,768 is exact, and the model, which rounds and then saturates, had no flag to say so.
     - medium
     - The flag is defined on whole numbers, the shifted value q = floor(y / 2^shift) and the rounding increment:
       q below -32,768, q above 32,767, or q = 32,767 with an increment. The model's ``cic_saturation`` follows it
       (specification, channel section Clip status).
     - the model's self-test (-32,769 and -65,537 at shifts 0 and 1); run clip_status: out-of-range and carry
       clips on I and on Q. Not in a bench run: a quotient between -32,768.5 and -32,768, which the model alone
       checks
   * - R5-3
     - "Each edge at which ``bb_valid`` is asserted" can be the edge that loads the output or the first edge that
       samples ``bb_valid`` high. A read carried out in the output's cycle then returns 1 and leaves 0, or
       returns 0 and leaves 1, so no bench can be written to one outcome.
     - medium
     - The flag is set at the edge that samples ``bb_valid`` high, the interface's convention for a transfer; a
       read returns the flag of the cycle in which it is carried out and clears it at that cycle's edge, and a
       set at the same edge wins. The reviewer proposed the loading edge; the sampling edge needs a second spare
       flip-flop, which the spare groups hold.
     - run clip_status: a read aimed at the edge of a clipping output (DSP time 9607), the next read finding the
       flag set; fault ``lost_clear``. The aim rests on this bench's clock phases: a read one cycle early would
       still pass without testing the meeting
   * - R5-4
     - Two loads of the baseband register that are not outputs were not named: the stop edge, which loads a due
       output with ``bb_valid`` low, and the first edges after the channel is armed again, which load the held
       comb value at shift 0 and saturate. An implementation that qualifies the set with ``out_due`` would set a
       false flag there.
     - low
     - The specification lists every load that sets no flag (channel section Clip status).
     - run clip_status: a stop and start with the flag set, and one after a clear (the re-arm loads saturate and
       the flag stays 0); fault ``set_on_reload``. Open: no run aims a stop at a clipping output
   * - R5-5
     - Released documents contradict the change: the channel is "all zero whenever it is stopped, its status
       included", the control section lists offsets 0x17 to 0x3F as unmapped, and the interface's tables lack the
       register.
     - low
     - The channel, control and interface documents amended with the change.
     - run clip_status: ``CLIP_STATUS`` kept over a stop, 0x17 refused, 0x18 read

Review of release 1.3.1 and of the plan for release 1.4
-------------------------------------------------------

Release 1.3.1's README, its run records, release 1.3's unit picture and the sign-off configurations were read as a
chip team reads a block before a new tape-out (R6-1 to R6-3). The plan for release 1.4 was then read against the
requirements, the flow's margin scripts, the cell report, the planted faults and the sign-off command's
documentation before it was filed (R6-4 to R6-8). The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R6-1
     - The layout placed 89,533 cells from 66,612 synthesized (run signoff-9), 21,616 of them added besides the
       spares, and no report said where they sit or which nets they serve. They cost area (1,269,962 um2) and
       power (62.3 mW).
     - high
     - A report of the added cells by category, unit and net (``make reports``), trials for each cause, and the
       causes fixed: setup repair held to the cells of failing paths, the SRAMs' test pins sharing tie cells, and
       the guard band in place of the floors.
     - run record recovery-trials; the cell report and power at the workload of runs signoff-12 and release-1.4
   * - R6-2
     - A base-layer release built from ``rtl/`` would drop ``CLIP_STATUS``, which lived only in patches applied to
       a copy; the chip's software reads offset 0x18.
     - high
     - The register folded into ``rtl/``, the model and the bench runs; release 1.3.1's own rules leave main and it
       builds from its commit.
     - the bench with ``clip_status`` (15 of 15), ``make cases`` in CI, and the ``faults`` check
   * - R6-3
     - The README ran to 217 lines with six release columns and two pictures, the history before the targets.
     - low
     - A short README with one picture and the targets of release 1.4 beside release 1.3.1; the history in
       ``runs/release-history.rst``.
     - the README
   * - R6-4
     - The flow held release 1.0's worst setup slack (+0.596 ns in ``func``, +2.090 ns in ``shift``) on every
       internal path, so the repairs bought buffers on every path that would have closed between zero and +0.6 ns.
     - high
     - The setup guard band of the specification (section Setup guard band): +0.25 ns in ``func`` and +0.50 ns
       in ``shift``, from the fill's bound, the extraction gap and the room for a metal-only change. The port
       groups and hold keep release 1.0's margins.
     - sign-off's ``slack`` against the band and the path report in runs signoff-12 and release-1.4; trial
       guard_band. The band alone did not lower the count (recovery-trials), which is recorded
   * - R6-5
     - An aim on added cells falls if buffers move into synthesis with none removed.
     - medium
     - The aim counts placed cells other than the spares and their ties (at most 80,700), with synthesis under
       its locked 68,000; the report covers every category of the cell report.
     - the cell report after the ECO in runs signoff-12 and release-1.4
   * - R6-6
     - Port budgets count from the mean clock arrival, so the tree's latency cancels at the ports, and clocking
       port registers early would spend the 11 to 30 ps that input setup and output hold keep over release 1.0's
       margins.
     - medium
     - Hold cells reported by the endpoints they serve (SRAM inputs, scan paths, ports, other); port clocking is
       not taken as a cause.
     - the hold-cell table of the cell report; port groups in the path report of run release-1.4
   * - R6-7
     - One trial with every fix bundled cannot give what each cause accounts for, and global route does not show
       the ECO's repairs.
     - medium
     - One trial for each cause against one fixed base, side by side, cells counted after the ECO and overflow at
       global route, then the justified fixes combined.
     - run record recovery-trials (``scripts/trial.sh``)
   * - R6-8
     - The planted faults patched the copy under the build folder; moved as they were, none would apply and
       ``faults`` would fail.
     - high
     - The faults rebased onto ``rtl/`` in ``tests/faults/`` as ``[[fault]]`` entries of the block's configuration.
     - the ``faults`` check (each of the four fails the bench), runs signoff-12 and release-1.4

Findings of release 1.4's open items
------------------------------------

Release 1.4's open port margin was traced through the ECO's logs and its sessions' timing against the path report's
per-corner sessions and sign-off's ``slack`` check (R7-1 to R7-3); its open skew aim through the flow's clock report
and three trials (R7-4). The findings and what covers them:

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R7-1
     - The ``rpt_*`` outputs' hold kept +0.193 ns in sign-off against release 1.0's +0.198 ns. The ECO counted a
       hold path as a violation below 0 in its margins' SDC, where a port path keeps its margin down to 30 ps, so
       it neither repaired nor protected it, and the port clock buffers took it further down.
     - high
     - Hold paths count under their margins below the hold repair's margin less the guard, as setup paths do; a
       hold padding step behind the port clock buffers slows a cell on the port path's own branch.
     - run record ports-1 (trials base and padding); sign-off's output hold +0.2162 ns in probe 2 and run
       signoff-13
   * - R7-2
     - The layout tool times the reference register of an output's port budget as a capturing register; sign-off
       takes its late arrival for setup and its early one for hold with no reconvergence credit. The ECO read the
       ``rpt_*`` outputs' setup up to 51 ps and their hold 21 ps below sign-off, and took margins for met that
       were not and cells for short that were not.
     - high
     - In the ECO each output group is timed against its clock's edge, the delay moved by the reference's late
       arrival at the slow corner and its early one at the fast corner (specification, section Clock
       gates). Left open: this reads an output's setup at the fast corner and its hold at the slow one too high,
       where no repair binds; the tree and global-route repairs keep the reference register, since with the
       change there too two setup margins came out short (trial outputs_all).
     - run record ports-1 (trials outputs_all to hold_setup_margin); the path report of run signoff-13
   * - R7-3
     - With the outputs read right, the ECO's hold repair put a 0.65 ns delay cell for ``bb_q[0]`` on a branch
       that the CIC output register shares with the SNR estimator, and took that internal path 6 ps under the
       setup guard band; more ECO rounds did not mend it.
     - high
     - The ECO's hold repair keeps the setup repair's margin.
     - run record ports-1 (trials rounds_3, rounds_4, hold_setup_margin); sign-off's ``slack`` in run signoff-13
   * - R7-4
     - ``dsp_clk`` skew stays about 0.35 ns against the aim under 0.2 ns. The late registers hang behind the bank
       gates' copies (a gate, a buffer and eight registers), the early ones on the root tree's shortest leaves.
     - medium
     - Open. The tree builder's skew bound at 0.10 ns halved the register spread in the flow's clock report with
       36 more tree cells, but left the ``if_*`` setup 1 ps under its margin; at 0.075 ns it added 221 tree cells
       and went over the area aim. Neither is in release 1.4.1.
     - run record ports-1 (trials skew_rounds, skew_bound, skew_10); sign-off's ``clocks`` figure in run
       signoff-13

Findings of release 1.4.1's RTL
-------------------------------

Release 1.4.1's RTL was read against the interface document's streams and resets and the control section's periodic
reports, with a host that takes ``cmd_ready`` anywhere within its output budget and resets that fall between clock
edges. Three faults were found (R8-1 to R8-3); the mends, their tests and one weakness of the new tests (R8-4) are
below, and run record function-3 gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - Each link reset fell at once when the other domain's port reset fell. A DSP reset 5.1 ns before a
       ``fabric_clk`` edge dropped ``cmd_ready`` after a host within its 8 ns budget had read it high, so host and
       framer counted different words until a fabric reset. On the DSP side a fabric reset could split the decoder's
       header registers between two values and write a register with the previous command's data.
     - high
     - ``link_sync``: the own domain's reset at once, the other domain's through a capture flop and two flops on
       the own clock, so each link level and ``cmd_ready`` change only at their own clock's edges outside their own
       domain's reset (specification, control section, Link resets).
     - the simulation check in ``trk_core`` with the runs ``dsp_reset`` and ``fabric_reset``, which fire it on the
       RTL before the mend; planted fault ``link_at_once``; the reset bypass bench for the test-mode path
   * - R8-2
     - ``REPORT_EVERY`` written to 0 in mid-period froze the update count, so the next ``LOOP`` report came two
       updates after ``REPORT_EVERY`` was written back instead of three.
     - medium
     - The count is held at 0 while ``REPORT_EVERY`` is 0, as while ``CTRL`` bit 0 is clear.
     - bench run ``report_count``; planted fault ``frozen_count``
   * - R8-3
     - The due decision was a register one cycle behind that never saw ``CTRL`` bit 0, so an update whose loop
       event came after the channel's stop took a sequence number or counted as dropped, and an event in the cycle
       of a ``REPORT_EVERY`` write was judged with the old value.
     - medium
     - Each event is judged with the enable and ``REPORT_EVERY`` of its own cycle.
     - bench run ``report_count`` (28 stops and 14 ``REPORT_EVERY`` writes stepped across updates); planted fault
       ``stale_due``
   * - R8-4
     - ``report_count`` places each write to the cycle from the testbench's clocks and an idle command path, in the
       first epoch only. A change of the bench's clocks or of the command path's latency moves every write.
     - low
     - Open as a limit of the run. Built with every write a cycle early or late, the run fails on the mended RTL,
       so a move shows as a failure and cannot hide a fault.
     - run record function-3

Findings of release 1.4.2's RTL
-------------------------------

Release 1.4.2's link resets were read against the rule that a reset of any length is seen and that either reset
empties both sides of both FIFOs, with resets of a few nanoseconds placed between the edges of the two clocks. One
fault was found (R9-1). Its mend, its test and three weaknesses that remain (R9-2 to R9-4) are below, and run
record function-4 gives the runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 12 28 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R9-1
     - A DSP reset shorter than about two ``fabric_clk`` periods released the DSP side of both FIFOs at its second
       ``dsp_clk`` edge, before the fabric side had been cleared at its second ``fabric_clk`` edge after the fall.
       The DSP side's synchronizers took the fabric side's old pointers, so the decoder read old command words as
       a new packet (0xBAD7D51B as the header of a 215-word packet) and the host's next commands went unanswered.
     - high
     - Each ``link_sync`` keeps a ``cleared`` flag for the other domain, which the other domain's port reset
       holds low and which rises two edges after this side's link level is first seen low after that reset. The
       other domain's link level rises at the third edge of its own clock after the flag (specification, control
       section, Link resets).
     - bench run ``clip_status``, which ends with five DSP resets of 5.4 to 10.2 ns after commands, each followed
       by a write and a read; ``cdc_fifo``'s assertion on words in flight; planted fault ``early_release``
   * - R9-2
     - The main testbench runs only the rated clocks, where a short fabric reset never showed the fault because
       the DSP side is cleared within two ``dsp_clk`` periods, so no run of it reaches the fabric side's wait.
       Sign-off drew that as mutant survivor 29 (``u_fabric_link_rst.cleared_seen`` stuck at 1).
     - medium
     - The extra bench ``tb/link_reset_tb.sv`` checks the release edges of ``cmd_ready`` after fabric and DSP resets
       of 2.5 to 170 ns at the rated clocks, and runs short fabric resets after traffic with ``dsp_clk`` at 40 ns,
       slower than ``fabric_clk``. It fails with the fabric side's flag tied high and with ``early_release``.
       Sign-off counts an extra bench outside a release only, and other clock ratios are not run.
     - extra bench ``link_reset`` (runs ``rated`` and ``slow_dsp``); run record function-4
   * - R9-3
     - After a fabric reset ``cmd_ready`` now rises at the third or fourth ``fabric_clk`` edge after the release,
       and the fifth at the latest, instead of the second, since the fabric side waits for the DSP side's flag.
     - low
     - Stated in the interface document (section Resets) and the control section (Release timing). A host that
       waits for ``cmd_ready`` is not affected.
     - the locked testbench's check that the first command word is taken in the first cycle of ``cmd_ready``
   * - R9-4
     - The testbench counts a DSP reset only at a ``dsp_clk`` edge with ``dsp_rst_n`` low. A reset that falls and
       rises within the high half of ``dsp_clk`` is therefore not run. The three short resets that fall while
       ``dsp_clk`` is high are given one cycle, so each of the five holds over exactly one ``dsp_clk`` edge. The
       resets end the run ``clip_status``, since the locked runs cannot change and the bench keeps to twelve runs.
     - low
     - Open as a limit of the testbench. Such a reset clears the DSP side asynchronously like any other, and the
       fabric side's capture flop sees it, so the same wait applies.
     - run record function-4
