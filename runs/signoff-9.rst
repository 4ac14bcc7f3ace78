signoff-9: release 1.3's layout, with spare cells, signed off in full with ``--record``
========================================================================================

Main's flow at commit cae2bfe, the flow of trial spares-13 (run record spares-trials), laid out the unchanged RTL of
release 1.2 with ``make layout views`` and ``make update-views``. The layout was built twice, every stage from
synthesis on running again because its inputs had changed, the second time from the committed files, and the final
DEF was the same byte for byte both times (SHA-256 00eded94...); run release-1.3 rebuilt it from an empty build folder
in a fresh clone, byte for byte again. The
sign-off command then ran in full with ``--record`` on that layout at commit 56be271 (the same flow, with the views
and this run's figures in ``runs/signoff.csv``), and the views it rebuilt equalled those under ``views/``
(``rebuilt``, 6 of 6, the spare table among them). The project's own checks passed on this layout in the same
session (``make check check-abstract-mutants check-region-usage-input scan-shift scan-shift-routed
scan-shift-mutant xcheck xcheck-mutant gate-activity gate-activity-mutant``, the gate activity read from the
placed netlist), each broken copy failing as it must; the four-state reset check of the routed netlist, added after
this run's commit, passed on the same layout with its broken copy failing (``make xcheck-routed
xcheck-routed-mutant``); and ``make reports`` wrote the cell, path, unit,
fill-timing and gate reports that the rows below name.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        42 of 42 items passed, 154 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 174 s
   PASS  gatesim      20 of 20 items passed, 263 s
   PASS  clocks       16 of 16 items passed, 264 s
   PASS  power        4 of 4 items passed, 387 s
   PASS  ir           2 of 2 items passed, 501 s
   PASS  routing      6 of 6 items passed, 577 s
   PASS  rtl          7 of 7 items passed, 742 s
   PASS  lvs          12 of 12 items passed, 762 s
   PASS  drc          3 of 3 items passed, 789 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, levels, faults, record

Spare cells
-----------

Spare table ``views/trk_core_spares.csv`` (``scripts/spare_table.py``, from the spare stage's report and the routed
DEF, which holds every spare cell at its place, fixed and of its kind):

.. code-block:: text

   spare groups: 87, cells: 1305, area: 16259 um2
     sg13g2_a21oi_1              87
     sg13g2_buf_2                87
     sg13g2_dlygate4sd3_1        87
     sg13g2_inv_1               174
     sg13g2_mux2_1               87
     sg13g2_nand2_1             174
     sg13g2_nor2_1              174
     sg13g2_o21ai_1              87
     sg13g2_sdfrbpq_1            87
     sg13g2_tielo               261
   spare flip-flops by domain: dsp_clk 82, fabric_clk 5
   registers: 7755, farthest from its nearest group: 139.3 um

75 groups stand on the lattice, ten in the units where changes are likeliest (command receiver two, configuration
registers three, report path two, channel control two, channel output one) and two more for reach. The spares take
1.3% of the standard-cell area. The scan chains (``build/pnr/scan_chains.rpt``): chains 0 to 6 on ``dsp_clk`` hold
1,069 or 1,070 flip-flops, chain 7 on ``fabric_clk`` 356 (release 1.2: 1,057 or 1,058, and 351); the scan shift
simulation of the placed and routed netlists passed each chain after exactly its length. The spares' own power at
the workload is 0.518 mW (``scripts/power_groups.py``, sign-off's per-instance table), about 6 uW a flip-flop
mostly for its clock pin; the clock buffers that drive them are counted in the clock network and not apportioned.

The spare stage's reset check was seen to refuse a bad input: run on this layout's power-grid stage with a scratch
copy of the settings that took the ``dsp_clk`` reset from the command FIFO's read pointer, which the link reset
clears, it stopped with ``the dsp_clk reset root _3857_ does not come from u_dsp_rst/*``, naming
``u_dsp_link_rst/stage[1]`` in the root's fan-in.

Figures against release 1.2
---------------------------

Release 1.2's figures are from run signoff-8 (its layout is release 1.2's, byte for byte); this run's are
sign-off's unless the row names the flow or ``make reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (signoff-8)
     - signoff-9
   * - power at the workload, typical corner (aim: at most 60.6 mW)
     - 60.01 mW
     - 62.29 mW (+3.8%; aim missed, see below)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 12.20 / 31.11 / 14.46 / 2.23
     - 12.99 / 31.35 / 15.72 / 2.23; the spares' own 0.52
   * - setup slack ``func`` / ``shift``, slow corner (release 1.0: +0.596 / +2.090)
     - +0.747 / +2.289 ns
     - +0.657 / +2.136 ns
   * - hold slack, fast / slow corner (release 1.0: +0.086 / +0.322)
     - +0.121 / +0.389 ns
     - +0.110 / +0.344 ns
   * - setup slack ``func``, typical / fast; hold slack, typical
     - +2.752 / +3.244; +0.224 ns
     - +3.054 / +3.956; +0.197 ns
   * - fill-timing loss, grounded fill: ``func`` / ``shift`` setup (``make reports``; aim: at most 0.1 ns each)
     - -0.341 / -0.338 ns
     - -0.094 / -0.292 ns (``shift`` missed, see below)
   * - largest signal slew, slow corner
     - 1.42 ns (flow's extraction, ``u_fft_bank1/_211_/A``)
     - 0.733 ns (limit 0.75 ns, ``rebuffer27823/A``)
   * - ``dsp_clk`` skew and mean latency, slow corner (aim: skew under 0.2 ns)
     - 0.167, 2.193 ns
     - 0.199, 2.249 ns (met by 1 ps)
   * - ``fabric_clk`` mean latency, slow / fast corner
     - 0.761 / 0.323 ns
     - 0.696 / 0.294 ns
   * - port skew, worst over modes and corners; clock-pin slew, typical corner
     - 0.089 ns; 90 ps
     - 0.139 ns; 80 ps
   * - command FIFO words to the nearest ``cmd_*`` pin (unit report; aim: within 200 um)
     - 500 to 700 um on the worst port paths
     - median 168 um, largest 330 um, 167 of 256 within 200 um (aim missed, see below)
   * - worst enable path into a clock gate, setup ``func`` slow / hold fast (``make reports``)
     - +1.344 / +0.444 ns
     - +1.642 / +0.382 ns
   * - routed wirelength; global-route wirelength, overflow (flow)
     - 4,498,067 um; 5,914,872 um, 0
     - 4,798,660 um (+6.7%); 6,282,398 um, 0
   * - track usage over the network region, Metal1 to Metal5 (flow)
     - 0.0, 12.2, 17.8, 24.6, 32.3%
     - 0.0, 13.2, 19.9, 27.2, 30.5%
   * - static IR drop, VDD / VSS
     - 0.057 / 0.042%
     - 0.052 / 0.050%
   * - cells placed, spares among them; added by the layout (``make reports``; aim: others at most 82,903)
     - 82,903, none; 16,291
     - 89,533, 1,305; 22,921 (others 88,228: aim missed, see below)
   * - setup repair buffers, design-rule buffers, hold cells (``make reports``)
     - 9,047, 1,237, 1,072
     - 12,358, 1,430, 1,535
   * - clock-tree buffers and gates, reset-tree buffers (``make reports``)
     - 1,525, 436
     - 1,562, 425
   * - cell area without the SRAMs
     - 1,197,831 um2
     - 1,269,962 um2
   * - ``dsp_clk`` to ``bb_valid[0]`` into 15 fF, slow / fast model (views check)
     - 4.098 / 1.649 ns
     - 4.261 / 1.686 ns

Release 1.2's slew figure was read in this session from its layout (run signoff-8's DEF and parasitics, the flow's
own extraction at the slow corner), since run signoff-8's electrical check judged only the library's limit.

Port groups (worst path of each, ``func`` mode, setup at the slow corner and hold at the fast one, ``make
reports``):

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 (signoff-3)
     - release 1.2 (signoff-8)
     - signoff-9
     - signoff-9 path, distance
   * - ``if_*`` in, setup
     - 3.185
     - 3.208
     - 3.215 (+30 ps)
     - ``if_data[45]`` to ``u_if_rx``, 365 um
   * - ``bb_*`` out, setup
     - 1.611
     - 1.784
     - 1.937
     - ``u_cic/out_valid`` to ``bb_valid[0]``, 236 um
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.402
     - 5.435 (+62 ps)
     - ``cmd_valid`` to ``u_cmd_fifo/store[41]``, 318 um
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.753
     - 5.847
     - ``u_cmd_fifo/wr_gray[1]`` to ``cmd_ready``, 185 um
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.636
     - 6.665 (+53 ps)
     - ``u_rpt_framer`` to ``rpt_data[22]``, 158 um
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.315
     - 5.221
     - ``rpt_ready`` to ``u_rpt_framer``, 269 um
   * - ``if_*`` in, hold
     - 0.137
     - 0.174
     - 0.172
     - ``if_data[29]`` to ``u_if_rx``, 238 um
   * - ``bb_*`` out, hold
     - 0.416
     - 0.629
     - 0.684
     - ``u_cic/out_q[5]`` to ``bb_q[5]``, 160 um
   * - ``cmd_*`` in, hold
     - 0.151
     - 0.189
     - 0.216
     - ``cmd_data[20]`` to ``u_cmd_fifo/store[244]``, 55 um
   * - ``cmd_ready`` out, hold
     - 0.241
     - 0.462
     - 0.364
     - ``u_cmd_framer/discard`` to ``cmd_ready``, 124 um
   * - ``rpt_*`` out, hold
     - 0.198
     - 0.212
     - 0.209 (+11 ps)
     - ``u_rpt_framer`` to ``rpt_data[24]``, 276 um
   * - ``rpt_ready`` in, hold
     - 0.187
     - 0.308
     - 0.290
     - ``rpt_ready`` to ``u_rpt_framer``, 82 um

Every port group keeps at least release 1.0's margin. The ECO's last step resized seven ``fabric_clk`` leaf buffers
of port registers, so that the report framer's registers launch earlier (``build/pnr/eco.log``).

Worst paths (``make reports``, the flow's extraction; sign-off's own reads +0.657 ns of setup and +0.110 ns of hold):

.. code-block:: text

   Five worst setup endpoints, func mode, slow corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.596    44     0.404    0.004    0.261   -0.203      175  dsp_clk: gen_channel[0].u_channel/u_snr/step[3]$_DFFE_PP0P_/Q -> gen_channel[0].u_channel/u_snr/product[33]$_DFFE_PP_/D
     3    0.662    47     0.406    0.038    0.281   -0.218      672  dsp_clk: u_acq/u_butterfly/twiddle_data[17]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_imag[29]$_DFF_P_/D

   Five worst hold endpoints, func mode, fast corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.109     0     0.151    0.000    0.000   +0.104       19  fabric_clk: u_cmd_fifo/wr_bin[1]$_DFFE_PP0P_/Q -> u_cmd_fifo/store[119]$_DFFE_PP_/SCD

The worst setup path is the SNR estimator's multiplier, 175 um long, inside the channel's gated tree, which clocks
its end 0.2 ns before its start. The flow reads it at exactly release 1.0's +0.596 ns, inside the ECO's 20 ps guard,
and sign-off's extraction at +0.657 ns.

The fill in the GDS, timed as grounded metal (``make reports``, fill-timing report), which bounds its coupling from
above:

.. code-block:: text

   scene      check  group           without   filled   change
   slow       setup  dsp_clk           0.596    0.502   -0.094
   slow       setup  path delay        2.705    2.534   -0.171
   fast       hold   dsp_clk           0.123    0.116   -0.007
   fast       hold   fabric_clk        0.109    0.111   +0.002
   slow_shift setup  fabric_clk        2.146    1.854   -0.292

The aims that were missed
-------------------------

- **Fill timing, ``shift`` mode: -0.292 ns, aim at most 0.1 ns.** The ``shift`` mode's worst path is the test-mode
  reset bypass, from ``dsp_rst_n`` on the west edge through the link-reset AND and the synchronizer's bypass to
  ``cmd_ready`` on the east edge: about 2.2 mm of wire in a chain of repeaters, in trial spares-4 sixteen ``buf_8``
  and ``buf_2`` cells with slews near 50 ps and 3.1 ns of delay, mostly wire. Grounded fill above, below and beside every segment adds about a tenth to it. The
  transition limit does not touch it, the pins are fixed, and the fill's density leaves no room to keep the fill off
  the wires' neighbouring layers: a trial of the fill with a 0.3 um clearance from the drawn shapes of the signal
  layers above and below (on spares-4's GDS) left Metal4 at 16 to 25% in most windows and Metal5 at 28.5% overall,
  under the kit's 25% and 35% (its run of ``scripts/metal_fill.py`` with that clearance is not kept). Release 1.2
  lost 0.338 ns on the same path. No extraction of floating fill was run.
- **The command FIFO's words: 167 of 256 within 200 um, aim all.** The rows within 200 um of the ``cmd_*`` pins,
  between the east bank, the keep-out and the channel's fence, hold about 33,000 um2, and the words (16,700 um2),
  their gates and write logic with both framers need more at the fences' density. The worst ``cmd_*`` path ends
  318 um from its pin, and the group's margin (+62 ps over release 1.0's) no longer rests on the repairs alone.
- **Power: 62.29 mW, aim at most 60.6 mW.** The spares' own power is 0.52 mW; the logic grew 1.26 mW and the clock
  network 0.79 mW, from the transition limit's sizing and buffers (1,430 design-rule buffers and 3,311 more setup
  repair buffers than release 1.2), the longer wire of the fenced command path (+6.7%) and the tree's 87 more sinks.
  A power recovery after the ECO's rounds (``repair_timing -recover_power``, on this layout's routed database alone)
  changed no cell while port paths stood under their margins. Running it with a lower target, so that it would act,
  would spend the 20 ps guard that the margins keep against sign-off's extraction, and was not tried.
- **Placed cells other than the spares: 88,228, aim at most 82,903.** The setup repairs add 3,311 more buffers and
  the hold repair 463 more cells than in release 1.2, the design-rule repair 193 more buffers; the trial at 0.6 ns
  (spares-1) added more. The synthesized netlist is 66,612 cells, as in release 1.2, under the specification's
  68,000.
