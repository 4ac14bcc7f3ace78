signoff-6: the placement by unit at every margin of release 1.0, signed off in full
===================================================================================

Run signoff-5 kept every port group at release 1.0's margin, but its worst fast-corner hold slack (+0.075 against
+0.086 ns) and its worst ``shift`` setup slack (+1.891 against +2.090 ns) were narrower. The ECO of commit 5fe8a6d
holds both (below). Commit 0018494, whose flow files are those of 5fe8a6d, was built by the committed flow: the
stages up to detailed routing were unchanged and came back from the build cache, and the ECO, the fill, the GDS and
the views ran again. The views were copied to ``views/``, and the sign-off command ran in full with ``--record``.
The verdict is SIGNOFF PASS, and every margin is at least as wide as release 1.0's.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 303 s
   PASS  clocks       16 of 16 items passed, 538 s
   PASS  power        4 of 4 items passed, 844 s
   PASS  ir           2 of 2 items passed, 1076 s
   PASS  routing      6 of 6 items passed, 1200 s
   PASS  lvs          12 of 12 items passed, 1621 s
   PASS  drc          3 of 3 items passed, 1775 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, levels, faults, record

The project's own checks (``check``, region usage, the scan shift simulations of the placed and routed netlists,
the four-state reset check, and the broken copy of each) passed on this layout, and ``make reports`` gave the
figures below that are not sign-off's.

.. figure:: signoff-6-units.png
   :width: 100%

   Placement of run signoff-6 coloured by unit (``make reports``): the channel (red) holds one region east of the
   decimator, with the band north of it, between the decimator and the baseband pins.

What the ECO holds
------------------

The ECO on the routed database reads both modes' constraints again with release 1.0's margins, and repairs until
no path keeps less:

- ``func``: each port group's input or output delay moved by its margin, as in run signoff-5;
- ``shift``: the setup uncertainty raised by release 1.0's worst ``shift`` slack (+2.090 ns), and each
  ``set_max_delay`` lowered by the same amount, since no clock uncertainty reaches a bounded path;
- both modes: the hold uncertainty raised by 0.04 ns, because sign-off read the worst fast-corner hold path of run
  signoff-5 12 ps below the repair's own margin.

In run signoff-5 the worst ``shift`` path ran from the reset input ``dsp_rst_n`` on the west edge to ``cmd_ready``
on the east edge, through fourteen buffers that earlier repairs had left doubling back: 2.86 mm of wire for
1.94 mm. In trial margin-4 the raised uncertainty alone could not mend it (+2.005 ns at sign-off): each repair only
added a buffer to the chain. The ECO's first round now takes out any run of three or more buffers on a failing
setup path whose wire is over 1.25 times the direct distance from the run's driver to its load, and the round's
design repair buffers the net again along its own tree. In this run it took out that one chain; the path's slack
under the raised uncertainty went from -0.196 to +0.71 ns before any repair, and the path reads +3.106 ns at
sign-off. The ECO ended with no violation after two rounds.

The ECO stops unless each mode's SDC changes in exactly the lines it expects (the ``func`` mode's 12 port delays and
hold uncertainty, the ``shift`` mode's two uncertainties and six bounds), so that a renamed or added constraint
cannot slip past the margins. A scratch session that ran these procedures alone on a copy of the ``shift`` SDC with
one ``set_max_delay`` taken out stopped with ``shift margins: 7 lines changed, 8 expected``; on the committed SDCs
they passed. That session is not part of the flow or of continuous integration.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-3)
     - signoff-5
     - signoff-6
   * - power at the workload, typical corner (sign-off)
     - 73.77 mW
     - 73.09 mW
     - 73.18 mW (-0.8%)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 14.92 / 42.50 / 14.11 / 2.24
     - 14.37 / 42.52 / 13.98 / 2.23
     - 14.37 / 42.52 / 14.05 / 2.23
   * - routed wirelength (sign-off)
     - 4,676,200 um
     - 4,615,000 um
     - 4,619,500 um (-1.2%)
   * - global-route wirelength, overflow (flow)
     - 6,128,957 um, 0
     - 6,014,541 um, 0
     - 6,014,541 um, 0 (the same global route)
   * - track usage over the network region, Metal1 to Metal5 (flow)
     - 0.8, 15.6, 20.3, 25.7, 29.7%
     - 0.9, 13.8, 19.3, 22.7, 31.9%
     - 0.9, 13.8, 19.3, 22.7, 31.9%
   * - cells, of them added by the layout
     - 77,873, 11,310
     - 77,119, 10,556
     - 77,758, 11,195
   * - setup repair buffers, design-rule buffers, hold cells
     - 7,273, 2,089, 883
     - 6,917, 1,629, 827
     - 7,144, 1,623, 1,245
   * - clock-tree buffers and gates, reset-tree buffers
     - 1,272, 526
     - 1,195, 521
     - 1,195, 521
   * - dsp_clk skew, slow corner (sign-off)
     - 0.253 ns
     - 0.174 ns
     - 0.171 ns
   * - dsp_clk register arrivals, spread, slow / fast (flow)
     - 0.240 / 0.095 ns
     - 0.170 / 0.095 ns
     - 0.165 / 0.095 ns
   * - dsp_clk mean latency at the port registers, slow (sign-off)
     - 1.904 ns
     - 1.911 ns
     - 1.911 ns
   * - port skew, worst over modes and corners (sign-off)
     - 0.137 ns
     - 0.108 ns
     - 0.106 ns
   * - clock-pin slew, typical corner (sign-off)
     - 103 ps
     - 86 ps
     - 86 ps
   * - setup slack ``func`` / ``shift``, slow (sign-off)
     - +0.596 / +2.090 ns
     - +0.698 / +1.891 ns
     - +0.755 / +2.426 ns
   * - hold slack, fast / slow (sign-off)
     - +0.086 / +0.322 ns
     - +0.075 / +0.328 ns
     - +0.118 / +0.389 ns
   * - setup slack ``func``, typical / fast; hold slack, typical (sign-off)
     - +2.645 / +3.217; +0.183 ns
     - +2.745 / +3.238; +0.165 ns
     - +2.726 / +3.226; +0.229 ns
   * - static IR drop, VDD / VSS (sign-off)
     - 0.065 / 0.068%
     - 0.052 / 0.054%
     - 0.052 / 0.054%
   * - worst baseband output path, distance from its register (``make reports``)
     - 2,182 um
     - 130 um
     - 211 um

Every setup and hold slack that sign-off reports, in both modes at all three corners, is at least release 1.0's.
The held margins cost 362 hold cells more than release 1.0 and 418 more than signoff-5, whose logic power was
0.07 mW lower; the power is still 0.8% and the routed wire 1.2% below release 1.0's. Over all 33 baseband outputs the
farthest register, hold cells and buffers passed through, lies 262 um from its pin (a scratch query of the final
database, not a committed report). The power aim (-5%) is missed, for the reason that run record signoff-4 gives:
42.5 mW of the 73.2 are the registers' own and follow the flip-flop count and the clock.

Port groups (worst path of each, func mode, setup at the slow corner and hold at the fast one, ``make reports``):

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 (ns)
     - signoff-6 (ns)
     - signoff-6 path, distance
   * - ``if_*`` in, setup
     - 3.185
     - 3.189
     - ``if_data[25]`` to ``u_if_rx``, 319 um
   * - ``bb_*`` out, setup
     - 1.611
     - 1.793
     - ``u_cic/out_i[15]`` to ``bb_i[15]``, 211 um
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.396
     - ``cmd_valid`` to ``u_cmd_fifo``, 775 um
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.819
     - ``u_cmd_fifo/wr_gray[3]`` to ``cmd_ready``, 748 um
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.645
     - ``u_rpt_framer`` to ``rpt_data[29]``, 135 um
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.102
     - ``rpt_ready`` to ``u_rpt_framer``, 87 um
   * - ``if_*`` in, hold
     - 0.137
     - 0.169
     - ``if_valid`` to ``u_if_rx``, 669 um
   * - ``bb_*`` out, hold
     - 0.416
     - 0.698
     - ``u_cic/out_q[15]`` to ``bb_q[15]``, 184 um
   * - ``cmd_*`` in, hold
     - 0.151
     - 0.247
     - ``cmd_data[23]`` to ``u_cmd_framer``, 153 um
   * - ``cmd_ready`` out, hold
     - 0.241
     - 0.450
     - ``u_fabric_link_rst`` to ``cmd_ready``, 394 um
   * - ``rpt_*`` out, hold
     - 0.198
     - 0.227
     - ``u_rpt_framer`` to ``rpt_data[23]``, 72 um
   * - ``rpt_ready`` in, hold
     - 0.187
     - 0.352
     - ``rpt_ready`` to ``u_rpt_framer``, 67 um

Worst paths at sign-off (the timing reports of this run):

.. code-block:: text

   func  slow setup  +0.755  u_channel/u_mixer/delay_q[50] -> u_channel/u_mixer/sum_q[25]
   func  fast hold   +0.118  u_decim/u_branch_i/u_third_register/g_row[1].g_bit[18] -> g_row[0].g_bit[18] (scan data)
   func  slow hold   +0.389  u_acq/tag_written[6] -> u_cfg/acq_tag_written[9]
   shift slow setup  +2.426  u_cmd_fifo/store[127] -> u_cmd_rx/state[2] (set_max_delay 7.2727 ns)
   shift slow setup  +3.106  dsp_rst_n -> cmd_ready (the worst path of run signoff-5)

The flow's extraction (``make reports``) reads the worst ``func`` setup slack 60 ps below sign-off's (+0.695 ns)
and the worst fast-corner hold slack 17 ps above it (+0.135 ns).

Density fill
------------

``make reports`` times the fill as grounded metal, which bounds its coupling from above. In the flow's timing the
worst ``func`` setup slack at the slow corner goes from +0.695 to +0.619 ns, the worst fast-corner hold slack from
+0.135 to +0.124 ns, the ``shift`` setup slack of the fabric_clk group from +3.131 to +2.842 ns and that of the
bounded crossings from +2.401 to +2.154 ns. No path fails with the fill grounded. The Liberty models leave the fill
out and say so in their header; no extraction of floating fill was run.

Not run or left open
--------------------

- The power aim (-5% at the workload) is missed: -0.8%.
- The kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS.
- The LEF's outline, pins, keep-out and TopMetal1 obstructions equal release 1.0's; its other obstructions on
  Metal1 to Metal5 follow the block's own cells and routes and change with the layout.
- This run's layout came partly from the build cache; the clean release run from an empty build folder is the
  release's record.
