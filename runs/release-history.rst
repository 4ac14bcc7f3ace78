Release history
===============

Every release of ``trk_core`` is a clean ``make release`` of one commit, and the run that made it carries the
release's name. Each section below gives a release's commit, its run records, what it changed against the release
before it and its figures, newest first. A figure is sign-off's unless its row names ``make reports`` or the flow,
and rows that name ``make reports`` come from the reports of the release layout.

Release 1.4.3
-------------

Release 1.4.3 mends one fault of release 1.4.2's RTL on a new layout with release 1.4.2's boundary: the outline,
keep-out, pins, macros, straps and the abstract's outline and obstructions are unchanged, and the abstract has new
antenna figures on its pins. Run records: :doc:`function-4` (the tests of the mend) and :doc:`release-1.4.3` (the
layout trials and runs signoff-16 to signoff-19).

- Each link reset synchronizer keeps a flag that its side of the FIFOs has been cleared after the other domain's
  reset, and a domain leaves its own link reset only at the third edge of its clock after the other domain's flag,
  so a DSP reset of a few nanoseconds can no longer let the DSP side read the fabric side's old pointers. After a
  fabric reset ``cmd_ready`` rises at the third to fifth ``fabric_clk`` edge after the release (was the second).
- The bench run ``clip_status`` ends with five short DSP resets, the extra bench ``link_reset`` checks the release
  edges at the rated clocks and with ``dsp_clk`` at 40 ns, and the planted fault ``early_release`` puts the fault back.
- Both link reset synchronizers stand in the framers' fence by the command FIFO.
- The ECO keeps a port's own buffer when it takes out a doubled-back chain of buffers.

Every port group keeps release 1.0's margins and the cell area (1,198,899 um2) is under its aim; power (61.17 mW)
and the ``dsp_clk`` skew (0.271 ns) are over theirs. Its figures are in the README and in run record release-1.4.3.

Release 1.4.2
-------------

Release 1.4.2 mends three faults of release 1.4.1's RTL on a new layout with release 1.4.1's boundary: the outline,
keep-out, pins, macros, straps and the abstract's outline and obstructions are unchanged, and the abstract has new
antenna figures on its pins. Run records: :doc:`function-3` (the tests of the mends) and :doc:`release-1.4.2` (the
layout trials and runs signoff-14 and signoff-15).

- Each link reset follows its own domain's reset at once and the other domain's reset through a capture flop and
  two flops on its own clock (``link_sync``), so ``cmd_ready`` and every register input that reads a link level
  change only at their own clock's edges. ``cmd_ready`` now falls at the second ``fabric_clk`` edge after
  ``dsp_rst_n`` falls, and rises at the third after it rises.
- The report arbiter holds its loop update count at 0 while ``REPORT_EVERY`` is 0, and judges each update with the
  enable and ``REPORT_EVERY`` of its own cycle.
- A simulation check in ``trk_core``, the bench run ``report_count``, the extra bench ``reset_bypass`` and three
  planted faults test the mends.
- The command receiver's box stands 40 um clear of the network region, and Metal2 and Metal3 give up 0.40 of their
  tracks in global route, which ended with edges a track over at the box's corner otherwise.
- The ECO's trim of the port paths takes every delay cell and plain buffer of a path, runs again on the extracted
  wires while it mends, and the ECO ends by reading the slew of the nets that the layout tool holds constant.

Release 1.3.1's ``eco/`` folder, its three scripts, its two sign-off configurations and its spare table are back in
the tree as they were at commit 5cfb461, where they run; nothing on main builds or tests them.

Every port group keeps release 1.0's margins and the ``dsp_clk`` skew meets its aim (0.192 ns); power (61.12 mW)
and cell area (1,201,537 um2) are over their aims. Its figures are in the README and in run record release-1.4.2.

Release 1.4.1
-------------

Release 1.4.1 changes the ECO on the routed database alone; the boundary, the RTL and every stage up to the routed
database are release 1.4's. Run records: :doc:`ports-1` (the trials) and :doc:`release-1.4.1` (runs signoff-13 and
release-1.4.1).

- The ECO counts a hold path under its margin where the margins' constraints put it, below the hold repair's margin
  less the guard, as it counts setup paths; it had counted hold below 0, so the ``rpt_*`` outputs' hold stayed 5 ps
  under release 1.0's margin in release 1.4.
- The ECO times the output groups from the clock arrival that sign-off reads, the reference register's late
  arrival for setup and its early one for hold, where the layout tool had timed that register as a capturing one
  and read the ``rpt_*`` outputs up to 51 ps below sign-off.
- Behind the rounds and the port clock buffers, a last trim of the port padding goes down to the hold margins, and a
  hold padding step slows a cell on the own branch of a port path under its hold margin. The hold repair keeps the
  setup repair's margin.

Every port group keeps release 1.0's margins; the ``func`` setup slack falls from +0.602 to +0.362 ns, still over the
guard band. Its figures are in the README and in run record release-1.4.1.

Release 1.4
-----------

Commit f832b1a, run release-1.4. Run records: :doc:`recovery-trials`, :doc:`release-1.4`.

Release 1.4 makes new base layers. The boundary is release 1.3.1's: the outline, the keep-out, the pins, the macros,
the TopMetal1 straps and the abstract's rules.

- Release 1.3.1's ``CLIP_STATUS`` register is part of the sources: the RTL (``rtl/``), the model (``model/``), the
  bench run ``clip_status`` (``tests/cases/clip_status``) and ``design.json``. The four faults planted in its logic
  are entries of the block's sign-off configuration, and each fails the bench. The ``eco/`` folder and release
  1.3.1's own make rules and sign-off configurations have left main, and release 1.3.1 still builds from commit
  5cfb461.
- The flow no longer holds every internal path to release 1.0's worst setup slack (+0.596 ns in ``func``, +2.090 ns
  in ``shift``). It holds them to the setup guard band of the specification (section Setup guard band), +0.25 ns in
  ``func`` and +0.50 ns in ``shift``. The port groups and hold keep release 1.0's margins.
- Area and power are recovered by fixing the causes of the cells that the layout adds. Setup repair changes only the
  cells of failing paths, and the SRAMs' test pins share tie cells, at most 8 pins within 20 um to a tie cell (run
  record recovery-trials).

Its figures are in the README and in run record release-1.4.

Release 1.3.1
-------------

Commit 0cf153b, run release-1.3.1. Run records: :doc:`eco-trials` (the trials that led to the change's route and
taps, and run signoff-10), :doc:`release-1.3.1` (run signoff-11 and the release run). Release 1.3.1's make rules
left main after commit 5cfb461, from which it still builds.

Release 1.3.1 adds the channel register ``CLIP_STATUS`` as a metal-only change on release 1.3. The change is wired
from release 1.3's spare cells on its routed database, and only Metal1 to Metal3, Via1 and Via2 are new. The clean
``make release`` of commit 0cf153b (run release-1.3.1) rebuilt release 1.3's database equal to its record, then made
the change and ended in SIGNOFF PASS at the release bars for both configurations, release 1.3's
(``signoff/trk_core.toml``) and the change's (``signoff/trk_core_eco.toml``, with ``frozen`` passing). Release 1.3
(commit 56be271, run release-1.3) stays the base of the masks below Metal1, and the outline is fixed at 2,260.80 x
1,508.22 um. The kit's density rules, which judge a filled chip, ran beside the block's sign-off as a record for the
chip, and every one is met but the global TopMetal2 density, since TopMetal2 belongs to the chip. The release record
in ``runs/`` gives the hand-off files with their SHA-256 sums.

What changed against release 1.3:

- ``CLIP_STATUS`` at channel offset 0x18 (interface document, section Registers) is a flag set where ``bb_valid``
  is asserted with an output whose I or Q value took the saturation path of the output requantization. It is cleared
  by its read and by a DSP reset, and kept by a fabric reset and by a stop and start. Offset 0x17 stays unmapped.
- The RTL, model and bench changes were patches in ``eco/`` that ``make`` applied to a copy, so release 1.3's
  sources and flow were unchanged and rebuilt its database. The new bench run ``clip_status`` was written by the
  patched model, and four faults planted in the new logic each fail it.
- The gate-level patch ``eco/clip_status.eco`` uses 25 spare cells in 10 groups and moves two pins of release 1.3's
  cells. No cell is added, moved, resized or removed. Its 59 nets are routed on Metal1 to Metal3 with every other
  wire held (specification, section Metal-only change), and a layer-by-layer comparison of the GDS finds only
  Metal1, Via1, Metal2, Via2 and Metal3 changed.
- The GDS, the netlist and the parasitics are new. The LEF abstract, the Liberty models and the SDC are release
  1.3's, and every margin of release 1.3 holds.

At commit 5cfb461, ``make eco`` makes the change on release 1.3's database: the patched copy and its synthesis, the
gate-level patch, the route of the changed nets, the GDS with its fill, the layer comparison and the change's
views. ``make eco-signoff`` signs it off with ``signoff/trk_core_eco.toml``, ``make eco-taps`` simulates the patch
against the patched RTL, and ``make eco-density`` runs the kit's density rules on the change's GDS. ``make release``
builds both releases with the release bars. Continuous integration also ran the patched copy's bench (the ten runs
and ``clip_status``) and the patched model writing every case again. The ``eco/`` folder held the patches of the
RTL, model and bench, the gate-level patch, the planted faults and the make rules, and ``views/eco/`` held release
1.3.1's spare table.

.. figure:: release-1.3.1-change.png
   :width: 100%

   Release 1.3.1's change: its routed nets by layer (Metal1 blue, Metal2 red, Metal3 green) and the spare groups it
   used.

The figures are from run signoff-11, the whole sign-off with ``--record`` of the change's layout
(``signoff/trk_core_eco.toml``), and the port groups from the path report of that layout. Run record release-1.3.1
compares them with release 1.3's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, or aim
     - Release 1.3.1
   * - Loop update latency, sustained workload
     - at most 16 cycles
     - 11 cycles
   * - Acquisition block time
     - at most 5,400 cycles
     - 5,128 cycles
   * - Setup, ``func``, slow corner with 5% OCV
     - no negative slack at 7.2727 ns, and at least release 1.0's
     - +0.657 ns
   * - Setup, ``shift``, slow corner
     - no negative slack at 40 ns, and at least release 1.0's
     - +2.136 ns
   * - Hold, both modes, fast and slow corners
     - no negative slack, and at least release 1.0's
     - +0.110 ns (fast), +0.344 ns (slow)
   * - Port budgets, skew at port registers
     - IF 2.6 ns, baseband 2.9 ns, streams 8 ns, and each group's margin at least release 1.0's
     - met, every group's slack within 1 ps of release 1.3's (path report of the change's layout), port skew 0.139 ns
   * - Clock skew and latency, ``dsp_clk``, slow corner
     - aim: skew under 0.2 ns
     - 0.199 ns and 2.249 ns, the tree is release 1.3's
   * - Clock gates, flip-flops behind a gate
     -
     - as release 1.3
   * - Spare cells
     -
     - 25 cells in 10 groups used by the change (2 flip-flops, 9 NAND2, 3 NOR2, 3 inverters, 2 AOI, 2 multiplexers,
       4 buffers), and 1,019 logic spares and flip-flops left besides the 261 tie cells
   * - Slew, capacitance, fanout
     - the kit's limits, fanout 8, signal transition at most 0.75 ns
     - no violation
   * - Density fill's timing bound, grounded fill (``make reports``)
     - release 1.3's aim: each mode's setup loses at most 0.1 ns
     - not run on the change
   * - Command FIFO words to the ``cmd_*`` pins (``make reports``)
     - release 1.3's aim: within 200 um
     - as release 1.3
   * - Global-route overflow
     - 0
     - release 1.3's routes, and the change's 59 nets routed clean on Metal1 to Metal3
   * - Static IR drop per rail
     - 2% (grid designed for 1%)
     - 0.052% ``VDD``, 0.050% ``VSS``
   * - DRC, LVS, antennas, router markers
     - none
     - none, the kit's extra DRC rules not run
   * - Metal density, as a record for the chip
     - the kit's rules
     - met with fill, TopMetal2 left to the chip (``make eco-density`` on the release's GDS)
   * - Outline
     - at most 3,410,000 um2
     - 3,409,784 um2
   * - Start utilization
     - 46%
     - 46.09%
   * - Coverage
     - 90% of lines and branches
     - 99.6% and 95.5%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20, and 4 of 4 planted faults in the new logic
   * - Power at the workload
     - release 1.3's aim: at most 60.6 mW, release 1.2's plus 1%
     - 62.3 mW (clock network 13.0 mW)
   * - Routed wirelength
     -
     - 4.804 m (+5.4 mm on Metal1 to Metal3)
   * - Worst baseband output path, register to pin
     - aim: under 0.6 mm
     - 236 um
   * - Cells
     - 68,000 synthesized at most
     - 66,758 synthesized (the patched RTL), 89,533 placed, as release 1.3

Closed at release 1.3.1: the specification (``doc/``), the bit-exact model, the RTL of every unit, the
self-checking testbench with ten runs, coverage and mutants above the bars, the equivalence of the placed netlist
with the RTL, the floorplan by unit, pins, scan chains, power grid, placement, clock trees, routing, density fill and
GDS, the hand-off views kept under ``views/`` and held to the rebuilt ones in every whole sign-off run, the abstract
written from the hand-off rules and its check, the integration notes, the bank clock gates of release 1.2 with their
activity check at the workload, and release 1.3's spare cells with their table and check, the signal transition
limit and the fenced command path, with every margin of release 1.0 kept. Release 1.3.1's clipping status was wired
from the spares in metal and vias alone on release 1.3's base layers, with its own sign-off configuration, planted
faults and the masks that changed.

Open at release 1.3.1, besides the open items of release 1.3 (section Release 1.3):

- A fabric reset that drops the answer of a ``CLIP_STATUS`` read loses the clip that the read cleared. A metal-only
  change cannot hold the clear until the host has the answer, so the interface states the outcome and the host's
  rule, and no bench run cuts such an answer (design review R5-1).
- The run ``clip_status`` aims one read at the edge of a clipping output by this bench's clock phases and command
  timing, so a read that drifted one cycle early would still pass without testing the meeting. A shifted value
  between -32,768.5 and -32,768 is checked by the model's self-test alone, and no run aims a stop at a clipping
  output (design review R5-2 to R5-4).
- The kit's density deck ran on release 1.3.1's GDS beside the release run, not in it (``make eco-density``, every
  rule met but TM2.c, the chip's). The fill's timing bound was not run on the change, and the change's router drew
  36 um of wire on Metal1, which release 1.3 leaves to pins and rails.
- The simulation that found the patch's taps (``make eco-taps``) samples 1,024 register values with chosen words,
  and an earlier, coarser draw matched a wrong tap (run record eco-trials). The equivalence and RTL checks of
  sign-off prove the patch.

Release 1.3
-----------

Commit 56be271, run release-1.3. Run records: :doc:`spares-trials` (the trials that led to its flow),
:doc:`signoff-9` (its figures by group against release 1.2's: power, cells added by kind, port groups with their
worst paths, the fill's timing bound, the spare table's counts, the aims missed and what limits each) and
:doc:`release-1.3` (the verdict and the hand-off files).

The RTL is release 1.2's. What changed against release 1.2 (commit d480a4c, run release-1.2):

- Spare cells for changes in metal and vias alone (specification, section Spare cells): 87 groups of two-input
  NAND and NOR gates, inverters, AOI and OAI gates, a multiplexer, a buffer, a delay cell and a scan flip-flop with
  a reset pin, each group with its tie cells. They are placed after the first global placement so that every
  register has a group within 139 um, and denser where changes are likeliest. The spare flip-flops are clocked from
  their domain's ungated branch, reset by their domain's synchronized reset, and stitched into the scan chains. The
  spare table (``views/trk_core_spares.csv``) lists every spare cell with its place, and the integration notes say
  how a chip team uses it.
- A maximum transition of 0.75 ns on every net in both modes' SDC, which bounds the density fill's load on long
  nets (specification, section Signal transitions). The worst ``func`` setup slack loses 0.094 ns to the fill timed
  as grounded metal, against 0.341 ns in release 1.2.
- The command path placed by fences (specification, section Command path placement). The command FIFO sits with the
  framers by the ``cmd_*`` pins and the command receiver in a box of its own. The FIFO's read multiplexer, which
  synthesis had moved into the receiver, is left free to sit by the FIFO's words.
- An ECO step that resizes the clock buffers of port registers still under release 1.0's setup margins.

Every setup, hold and port-group margin is at least release 1.0's, and global route ends with no edge over. The
outline, the keep-out, the pins, the macros, the TopMetal1 straps and the abstract's obstructions are release 1.2's,
and the LEF abstract differs only in the pins' antenna figures. The Liberty models, the SDC (now with the transition
limit), the netlist, the parasitics and the GDS are new. ``dsp_clk`` to ``bb_valid[0]`` into 15 fF reads 4.261 ns in
the slow model and 1.686 ns in the fast one (release 1.2: 4.098 and 1.649 ns), so the chip must time against
release 1.3's models. Four aims of the release were missed, and run record signoff-9 (section The aims that were
missed) records what limits each. They lead the list of open items below.

.. figure:: signoff-9-units.png
   :width: 100%

   Placement by unit with the spare groups, run signoff-9, the layout of release 1.3.

The figures are from run signoff-9, the whole sign-off with ``--record`` of the same layout, byte for byte, as run
release-1.3, unless the row says otherwise. Run release-1.3 repeated the figures that sign-off records (``record``
check).

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, or aim of the release
     - Release 1.3
   * - Loop update latency, sustained workload
     - at most 16 cycles
     - 11 cycles
   * - Acquisition block time
     - at most 5,400 cycles
     - 5,128 cycles
   * - Setup, ``func``, slow corner with 5% OCV
     - no negative slack at 7.2727 ns, and at least release 1.0's
     - +0.657 ns
   * - Setup, ``shift``, slow corner
     - no negative slack at 40 ns, and at least release 1.0's
     - +2.136 ns
   * - Hold, both modes, fast and slow corners
     - no negative slack, and at least release 1.0's
     - +0.110 ns (fast), +0.344 ns (slow)
   * - Port budgets, skew at port registers
     - IF 2.6 ns, baseband 2.9 ns, streams 8 ns, and each group's margin at least release 1.0's
     - met, each group's margin at least release 1.0's, narrowest ``rpt_*`` hold 11 ps over (``make reports``),
       port skew 0.139 ns
   * - Clock skew and latency, ``dsp_clk``, slow corner
     - aim: skew under 0.2 ns
     - 0.199 ns and 2.249 ns
   * - Clock gates, flip-flops behind a gate
     -
     - 5 unit and 54 bank gates (307 cells with their copies), 5,908 of 7,755 flip-flops (``make reports``)
   * - Spare cells
     - groups within about 150 um of every register, about 1% of the cell area
     - 87 groups, 1,305 cells, 16,259 um2 (1.3%), farthest register 139 um, and 87 scan flip-flops (82
       ``dsp_clk``, 5 ``fabric_clk``)
   * - Slew, capacitance, fanout
     - the kit's limits, fanout 8, signal transition at most 0.75 ns
     - no violation, largest slew 0.733 ns at the slow corner, clock pins 80 ps at typical
   * - Density fill's timing bound, grounded fill (``make reports``)
     - each mode's setup loses at most 0.1 ns
     - ``func`` -0.094 ns, ``shift`` -0.292 ns (missed)
   * - Command FIFO words to the ``cmd_*`` pins (``make reports``)
     - within 200 um
     - median 168 um, largest 330 um, 167 of 256 within 200 um (missed)
   * - Global-route overflow
     - 0
     - 0, region usage Metal1 to Metal5 0.0, 13.2, 19.9, 27.2, 30.5%
   * - Static IR drop per rail
     - 2% (grid designed for 1%)
     - 0.052% ``VDD``, 0.050% ``VSS``
   * - DRC, LVS, antennas, router markers
     - none
     - none, the kit's extra DRC rules not run
   * - Metal density, as a record for the chip
     - the kit's rules
     - met on Activ, Metal1 to Metal5 and TopMetal1 with fill, TopMetal2 left to the chip (run release-1.3)
   * - Outline
     - at most 3,410,000 um2
     - 3,409,784 um2
   * - Start utilization
     - 46%
     - 46.09%
   * - Coverage
     - 90% of lines and branches
     - 99.6% and 95.5%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
   * - Power at the workload
     - at most 60.6 mW, release 1.2's plus 1%
     - 62.3 mW (clock network 13.0 mW, the spares' own 0.52 mW), +3.8% (missed)
   * - Routed wirelength
     -
     - 4.799 m
   * - Worst baseband output path, register to pin
     - under 0.6 mm
     - 236 um (``make reports``)
   * - Cells
     - 68,000 synthesized at most, placed cells other than the spares at most release 1.2's
     - 66,612 synthesized, 89,533 placed, 88,228 without the spares (missed)

Open at release 1.3, and still open at release 1.3.1:

- Four aims were missed after the trials of run record spares-trials (run record signoff-9, section The aims that
  were missed). Power at the workload is 62.29 mW against at most 60.6 mW, of which the spares' own take 0.52 mW and
  the rest comes from the transition limit's sizing and buffers and the longer command path. The fill timed as
  grounded metal takes 0.292 ns from the ``shift`` mode's worst path, a 2.2 mm buffered port-to-port path across the
  die, against at most 0.1 ns (``func`` loses 0.094 ns, within its aim). 167 of the command FIFO's 256 words lie
  within 200 um of the ``cmd_*`` pins (median 168 um, largest 330 um), since the rows there hold less than the FIFO
  and the framers need. The layout has 88,228 cells besides the spares, against release 1.2's 82,903.
- The fill in the GDS is not in the extracted timing or the Liberty models, and no extraction of floating fill was
  run. The fill-timing report bounds it from above.
- The ``dsp_clk`` skew, 0.199 ns, meets its aim of under 0.2 ns by 1 ps, and the flow reads the worst ``func`` setup
  path at exactly release 1.0's +0.596 ns, inside the ECO's 20 ps guard (sign-off: +0.657 ns).
- The specification bounds the synthesized count (66,612 of 68,000) and sign-off's size check the mapped cells, and
  both are met, but the placed count, 89,533, is far above the figure the design was planned at.
- The sign-off command's ``mutants`` check can stop with an error of its own (section Release 1.1).
- The layout tool reads the abstract's OVERLAP outline but still gives the block the whole rectangle as its
  placement boundary (section Release 1.1.1).
- The kit's global TopMetal2 density, in the density record beside the sign-off, is left to the chip, whose grid and
  fill must bring it to 25% (integration notes).
- Three mutants survive (run record function-2, listed again by run signoff-9): a synchronizer's first stage never
  reset and the loop monitor's largest latency, which no activity at the ports shows with one channel, and the scan
  output gate's test enable, which the RTL ties low before the layout stitches the chains.
- The scan shift simulation runs the placed and the routed netlists without delays, so it shows connections, order
  and lengths, not shift timing (which sign-off's ``shift`` mode times).
- The kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS.
- The ``rtl`` check rests on random cycles for 330 of its 25,283 compare points (run signoff-9).
- The design is one flat level, so flat timing across a hierarchy does not apply.

Release 1.2
-----------

Commit d480a4c, run release-1.2. Run records: :doc:`activity-1`, :doc:`activity-2`, :doc:`function-2`,
:doc:`gates-trials`, :doc:`gates-trials-2`, :doc:`gates-trials-3`, :doc:`signoff-7`, :doc:`signoff-8` and
:doc:`release-1.2`.

Release 1.2 added the bank clock gates, with their activity check at the workload. Releases 1.2 to 1.3.1 hold every
setup and hold margin at least at release 1.0's.

The figures are from run signoff-8, whose layout is release 1.2's.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, or aim
     - Release 1.2
   * - Loop update latency, sustained workload
     - at most 16 cycles
     - 11 cycles
   * - Acquisition block time
     - at most 5,400 cycles
     - 5,128 cycles
   * - Setup, ``func``, slow corner with 5% OCV
     - no negative slack at 7.2727 ns, and at least release 1.0's
     - +0.747 ns
   * - Setup, ``shift``, slow corner
     - no negative slack at 40 ns, and at least release 1.0's
     - +2.289 ns
   * - Hold, both modes, fast and slow corners
     - no negative slack, and at least release 1.0's
     - +0.121 ns (fast), +0.389 ns (slow)
   * - Port budgets, skew at port registers
     - IF 2.6 ns, baseband 2.9 ns, streams 8 ns, and each group's margin at least release 1.0's
     - met, each group's margin at least release 1.0's, narrowest ``if_*`` setup 23 ps over, port skew 0.089 ns
   * - Clock skew and latency, ``dsp_clk``, slow corner
     - aim: skew under 0.2 ns
     - 0.167 ns and 2.193 ns
   * - Clock gates, flip-flops behind a gate
     -
     - 5 unit and 54 bank gates (307 cells with their copies), 5,908 flip-flops (run record release-1.2)
   * - Spare cells
     -
     - none
   * - Slew, capacitance, fanout
     - the kit's limits, fanout 8
     - no violation of the kit's limits, largest slew 1.42 ns (flow's extraction), clock pins 90 ps
   * - Density fill's timing bound, grounded fill (``make reports``)
     -
     - -0.341 ns (``func``), -0.338 ns (``shift``)
   * - Command FIFO words to the ``cmd_*`` pins (``make reports``)
     -
     - 500 to 700 um on the worst port paths
   * - Global-route overflow
     - 0
     - 0, region usage Metal1 to Metal5 0.0, 12.2, 17.8, 24.6, 32.3%
   * - Static IR drop per rail
     - 2% (grid designed for 1%)
     - 0.057% ``VDD``, 0.042% ``VSS``
   * - DRC, LVS, antennas, router markers
     - none
     - none, the kit's extra DRC rules not run
   * - Metal density, as a record for the chip
     - the kit's rules
     - met on Activ, Metal1 to Metal5 and TopMetal1 with fill, TopMetal2 left to the chip (run release-1.2)
   * - Outline
     - at most 3,410,000 um2
     - 3,409,784 um2
   * - Start utilization
     - 46%
     - 46.09%
   * - Coverage
     - 90% of lines and branches
     - 99.6% and 95.5%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 19 of 20
   * - Power at the workload
     - aim: at most 65.9 mW (run record release-1.2)
     - 60.0 mW (clock network 12.2 mW), -18.0% against release 1.1
   * - Routed wirelength
     -
     - 4.498 m
   * - Worst baseband output path, register to pin
     - aim: under 0.6 mm
     - 136 um
   * - Cells
     - 68,000 synthesized at most
     - 66,612 synthesized, 82,903 placed

Release 1.1.1
-------------

Commit 9f7ba79, run release-1.1.1. Run record: :doc:`release-1.1.1`.

Release 1.1.1 gave release 1.1's layout a new LEF abstract, written from the hand-off rules (integration notes,
section Abstract). Its layout is release 1.1's byte for byte, and so are its figures (section Release 1.1).

Open since release 1.1.1: the layout tool reads the abstract's OVERLAP outline but still gives the block the whole
rectangle as its placement boundary, so a chip placed with it puts the monitor's cells in the keep-out by a region
of its own (integration notes, section Abstract).

Release 1.1
-----------

Commit 83c2f40, run release-1.1, the layout of run signoff-6. Run records: :doc:`fence-trials`, :doc:`signoff-4`,
:doc:`signoff-5`, :doc:`signoff-6` and :doc:`release-1.1`.

Release 1.1 placed the units along the data flow with fences and held every margin of release 1.0 in the ECO.

The figures are from run release-1.1, which release 1.1.1 keeps.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, or aim
     - Release 1.1
   * - Loop update latency, sustained workload
     - at most 16 cycles
     - 11 cycles
   * - Acquisition block time
     - at most 5,400 cycles
     - 5,128 cycles
   * - Setup, ``func``, slow corner with 5% OCV
     - no negative slack at 7.2727 ns
     - +0.755 ns
   * - Setup, ``shift``, slow corner
     - no negative slack at 40 ns
     - +2.426 ns
   * - Hold, both modes, fast and slow corners
     - no negative slack
     - +0.118 ns (fast), +0.389 ns (slow)
   * - Port budgets, skew at port registers
     - IF 2.6 ns, baseband 2.9 ns, streams 8 ns, and each group's margin at least release 1.0's
     - met, each group's margin at least release 1.0's, port skew 0.106 ns
   * - Clock skew and latency, ``dsp_clk``, slow corner
     - aim: skew under 0.2 ns
     - 0.171 ns and 1.911 ns
   * - Clock gates, flip-flops behind a gate
     -
     - 5 unit gates, 4,347 flip-flops (run record signoff-7)
   * - Spare cells
     -
     - none
   * - Slew, capacitance, fanout
     - the kit's limits, fanout 8
     - no violation, clock pins 86 ps
   * - Density fill's timing bound, grounded fill (``make reports``)
     -
     - -0.076 ns (``func``)
   * - Global-route overflow
     - 0
     - 0, region usage Metal1 to Metal5 0.9, 13.8, 19.3, 22.7, 31.9%
   * - Static IR drop per rail
     - 2% (grid designed for 1%)
     - 0.052% ``VDD``, 0.054% ``VSS``
   * - DRC, LVS, antennas, router markers
     - none
     - none, the kit's extra DRC rules not run
   * - Metal density, as a record for the chip
     - the kit's rules
     - met on Activ, Metal1 to Metal5 and TopMetal1 with fill, TopMetal2 left to the chip
   * - Outline
     - at most 3,410,000 um2
     - 3,409,784 um2
   * - Start utilization
     - 46%
     - 46.06%
   * - Coverage
     - 90% of lines and branches
     - 99.5% and 99.0%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 18 of 20
   * - Power at the workload
     - aim: 5% below release 1.0
     - 73.2 mW (clock network 14.4 mW)
   * - Routed wirelength
     -
     - 4.620 m
   * - Worst baseband output path, register to pin
     - aim: under 0.6 mm
     - 211 um
   * - Cells
     - 68,000 synthesized at most
     - 66,563 synthesized, 77,758 placed

Open since release 1.1:

- The power aim of release 1.1, 5% below release 1.0 at the workload, was missed (-0.8%).
- The sign-off command's ``mutants`` check can stop with an error of its own. In a clean ``make release`` of
  release 1.1 it ended after 36 s with ``the bench did not start: prlimit: failed to execute
  .../mutants/bench0/test=workload.sh: Text file busy``, so that run ended in SIGNOFF FAIL while every other check
  passed, and the same check run again alone with its own ``--out`` passed (2 of 2, the four survivors already
  listed). The error comes from the command starting its own bench, not from the design. A release run that meets
  it is run again whole, and its record says so. Runs release-1.1.1, release-1.2 and release-1.3 did not meet it.

Release 1.0
-----------

Commit 74d5264, run release-1.0, the layout of run signoff-3. Run records: :doc:`function-1`, :doc:`synth-1`,
:doc:`place-1`, :doc:`signoff-1`, :doc:`signoff-2`, :doc:`release-1`, :doc:`signoff-3`, :doc:`release-1.0-first`
(the first release run of the same layout, which failed on the kit's global TopMetal2 density) and
:doc:`release-1.0`.

Release 1.0 is the first release, and it still builds from its commit. Its margins, from run signoff-3, are the
floor that releases 1.1 to 1.3.1 held.

The figures are from run signoff-3, the same layout as release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification, or aim
     - Release 1.0
   * - Loop update latency, sustained workload
     - at most 16 cycles
     - 11 cycles
   * - Acquisition block time
     - at most 5,400 cycles
     - 5,128 cycles
   * - Setup, ``func``, slow corner with 5% OCV
     - no negative slack at 7.2727 ns
     - +0.596 ns
   * - Setup, ``shift``, slow corner
     - no negative slack at 40 ns
     - +2.090 ns
   * - Hold, both modes, fast and slow corners
     - no negative slack
     - +0.086 ns (fast), +0.322 ns (slow)
   * - Port budgets, skew at port registers
     - IF 2.6 ns, baseband 2.9 ns, streams 8 ns
     - met, port skew 0.137 ns
   * - Clock skew and latency, ``dsp_clk``, slow corner
     - aim: skew under 0.2 ns
     - 0.253 ns and 1.904 ns
   * - Clock gates, flip-flops behind a gate
     -
     - the same as release 1.1
   * - Spare cells
     -
     - none
   * - Slew, capacitance, fanout
     - the kit's limits, fanout 8
     - no violation, clock pins 103 ps
   * - Density fill's timing bound, grounded fill (``make reports``)
     -
     - not run
   * - Command FIFO words to the ``cmd_*`` pins (``make reports``)
     -
     - 91 um on the worst port path
   * - Global-route overflow
     - 0
     - 0, region usage Metal1 to Metal5 0.8, 15.6, 20.3, 25.7, 29.7%
   * - Static IR drop per rail
     - 2% (grid designed for 1%)
     - 0.065% ``VDD``, 0.068% ``VSS``
   * - DRC, LVS, antennas, router markers
     - none
     - none, the kit's extra DRC rules not run
   * - Metal density, as a record for the chip
     - the kit's rules
     - met on Activ, Metal1 to Metal5 and TopMetal1 with fill, TopMetal2 left to the chip (run release-1.0)
   * - Outline
     - at most 3,410,000 um2
     - 3,409,784 um2
   * - Start utilization
     - 46%
     - 46.06% (run place-1)
   * - Coverage
     - 90% of lines and branches
     - 99.5% and 99.0%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 18 of 20
   * - Power at the workload
     -
     - 73.8 mW (clock network 14.9 mW)
   * - Routed wirelength
     -
     - 4.676 m
   * - Worst baseband output path, register to pin
     - aim: under 0.6 mm
     - 2,182 um
   * - Cells
     - 68,000 synthesized at most
     - 66,563 synthesized, 77,873 placed
