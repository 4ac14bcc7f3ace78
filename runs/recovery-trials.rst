Trials base to metal4_full: the causes of the layout's added cells
=================================================================

Release 1.3's layout placed 89,533 cells from 66,612 synthesized (run signoff-9), and its cell area without the
SRAMs rose to 1,269,962 um2. These trials measure what each candidate cause accounts for, each against one fixed
base: the RTL with ``CLIP_STATUS`` folded in (66,758 cells after synthesis) and release 1.3's flow. Every trial is
a copy of the working tree under ``build/trials/NAME``, with its settings appended to the copy's
``flow/settings.tcl`` (``flow/trials/NAME.tcl``) or its options of the layout tool to the copy's hooks
(``tools/trials/NAME.tcl``), built from synthesis to the final DEF with 4 threads by ``scripts/trial.sh NAME``, three
side by side. Cells are counted after the ECO on the routed database, from the flow's timing summary and the cell
report of the final DEF (``flow/cell_report.tcl``); setup and hold are the flow's, on its extraction. Overflow
counts gcell edges over the adjusted capacity at the end of the last global route. Sign-off ran on none of the
trials; the layouts of runs signoff-12 and release-1.4 are the combination at the end.

Trial base ran with 4 threads and gave the same cell counts at every stage as the same flow with 8 threads.

Changes
-------

- **base**: release 1.3's flow on the folded RTL. ``u_cmd_rx/state[1]`` came out at +0.269 ns, under release 1.0's
  floor of +0.596 ns that the flow holds, through a path from the command FIFO's read pointer across the die to the
  command receiver's box.
- **guard_band**: the setup guard band of the specification (+0.25 ns in ``func``, +0.50 ns in ``shift``) in place of
  release 1.0's worst slacks, also as ``dsp_clk``'s aim in the global-route repair.
- **price**: the repairs at the layout tool's default price of period, in place of 20% of area for 1% of period.
- **few_cells**: setup repair changes the cells of failing paths alone. In every other trial the global-route repair
  ended with one port path (``rpt_data[2]``, ``rpt_valid``) a few ps under its margin, and before detailed routing
  the tool then sized every cell together, most of them on paths that met, and rebuilt cones of logic: 11,969
  cells resized and 2,348 buffers added in that repair of trial base, 23,186 and 3,955 in guard_band.
- **cts_setup**: no setup repair on the placement's wire estimates behind the clock tree, so that the global-route
  repair is the first.
- **sram_ties**: the SRAMs' test pins share tie cells, eight to a cell within 20 um along the macro's edge. Design
  repair had given each of the 1,538 tied pins a tie cell of its own.
- **few_cells_ties**: few_cells, sram_ties and guard_band together.
- **groute_rounds** and **metal4_full**: few_cells_ties with twice the router's rounds on overflow, and with Metal4
  at its full capacity in global route (adjustment 0 against 0.05). few_cells_ties left one Metal4 edge a track over
  at (792, 770) um.

.. list-table:: Trials, after the ECO on the routed database (flow's timing)
   :header-rows: 1

   * - Trial
     - Placed cells
     - Cell area um2
     - Setup ``func`` ns
     - Setup ``shift`` ns
     - Hold fast ns
     - Overflow
   * - base
     - 87,164
     - 1,271,798
     - +0.269
     - +1.622
     - +0.112
     - 0
   * - guard_band
     - 89,747
     - 1,291,633
     - +0.796
     - +1.450
     - +0.126
     - 0
   * - price
     - 85,252
     - 1,240,917
     - +0.858
     - +2.308
     - +0.121
     - 1
   * - few_cells
     - 81,689
     - 1,202,933
     - +0.577
     - +1.900
     - +0.112
     - 1
   * - cts_setup
     - 89,843
     - 1,291,445
     - -0.344
     - +1.187
     - +0.110
     - 1
   * - sram_ties
     - 86,587
     - 1,242,358
     - +0.568
     - +2.168
     - +0.108
     - 0
   * - few_cells_ties
     - 81,399
     - 1,212,063
     - +0.498
     - +1.453
     - +0.099
     - 1
   * - groute_rounds
     - 81,399
     - 1,212,063
     - +0.498
     - +1.453
     - +0.099
     - 1
   * - metal4_full
     - 81,412
     - 1,212,576
     - +0.624
     - +1.402
     - +0.120
     - 0

.. list-table:: Added cells by category (cell report of the final DEF)
   :header-rows: 1

   * - Category
     - base
     - guard_band
     - price
     - few_cells
     - sram_ties
     - few_cells_ties
   * - setup repair buffers
     - 11,558
     - 11,380
     - 10,105
     - 9,204
     - not read
     - not read
   * - restructured logic, net
     - +3,890
     - +6,546
     - +2,023
     - 0
     - +3,727
     - 0
   * - buffers and inverters removed
     - 4,126
     - 4,173
     - 4,032
     - 3,522
     - 4,185
     - 3,522
   * - design-rule buffers
     - 1,622
     - 1,666
     - 2,948
     - 2,143
     - 1,485
     - 2,119
   * - hold cells
     - 1,400
     - 1,504
     - 1,389
     - 1,391
     - 1,751
     - 1,708
   * - tie cells
     - 1,537
     - 1,537
     - 1,537
     - 1,069
     - 763
     - 295

What each cause accounts for
----------------------------

The repair's sizing of every cell is the largest cause: with setup repair held to the cells of failing paths, the
layout placed 5,475 cells and 68,865 um2 fewer than base, with no restructured logic and 2,354 fewer setup repair
buffers. Its ``func`` slack fell to +0.577 ns, above the guard band. The default price of period saved 1,912 cells
but doubled the design-rule buffers, since fewer drivers were sized up. The tie cells at the SRAMs' test pins
account for 774 cells (1,538 to 764 tie cells). The guard band alone did not lower the count: with the floors
lowered, the global-route repair still missed one port path by a few ps and sized every cell (4.5% of area against
1.9% in base), so its saving only shows once that sizing is bounded. Skipping the setup repair behind the tree left
the global-route repair 0.7 ns more to mend, and it missed.

The remaining categories are set by the design and kept: the clock trees (1,538 buffers and gate copies, with the
54 bank gates' 248 copies), the reset trees (422 buffers), the scan additions (1,122 cells: the ``scan_en`` tree and
the scan-out gates) and the spare cells (1,305 with their ties, release 1.3's rule). The hold cells serve the SRAM
inputs (703 to 771 cells) and the port paths (about 290) above all, as in run record signoff-3; their count follows
the port groups' hold margins, which the boundary keeps.

Release 1.4 takes few_cells, sram_ties and the guard band, with Metal4 at its full capacity. Its first layout then
failed sign-off's transition check on 233 pins, on the test enables of the bank gates and their copies, which logic
of ``test_mode`` drives without a buffer. The nets are constant in both modes, so no repair saw them; the trials'
layouts before few_cells had met the limit only because the all-cells sizing had grown those drivers. A tree of
buffers on each such net of more than eight loads left 27 pins over, on nets of six loads; a tree of at least one
level on every such net of more than one load mended them (runs signoff-12 and release-1.4).

What is left
------------

The added-cell report of release 1.4's layout (``make reports``, run signoff-12's layout) counts 13,114 cells added
besides the spares. All 9,205 of its buffers sorted as setup repair buffers by their names were made by the
placement stage's design repair, before the clock tree: setup repair behind the tree now adds almost none. The
largest single net is a synthesized tie-high net, ``_3969_`` with 4,294 loads, which carries 895 added cells (897 in trial
base), and two of the reset trees' roots sit on buffers of it. A constant needs no buffer tree, so giving each load
group its own tie cell is the next recovery; it was found too late for release 1.4 and was not tried.
