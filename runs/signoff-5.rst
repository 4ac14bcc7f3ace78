signoff-5: the placement by unit with release 1.0's port margins, signed off in full
===================================================================================

Run signoff-4 showed the placement by unit narrowing seven of the twelve port-group margins against release 1.0.
Three trials (below) brought them back. The layout of commit a64681f adds them to the flow: a fence for the two
stream framers beside the stream pins, and an ECO on the routed database that holds each port group to release
1.0's margin. It was built by the committed flow from synthesis to the filled GDS, its views were rebuilt and copied
to ``views/``, and the sign-off command ran in full with ``--record``. The verdict is SIGNOFF PASS.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 342 s
   PASS  clocks       16 of 16 items passed, 577 s
   PASS  power        4 of 4 items passed, 890 s
   PASS  ir           2 of 2 items passed, 1125 s
   PASS  routing      6 of 6 items passed, 1354 s
   PASS  lvs          12 of 12 items passed, 1764 s
   PASS  drc          3 of 3 items passed, 1859 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, levels, faults, record

Every port group now keeps at least release 1.0's margin, but two other margins came out narrower than release
1.0's: the worst hold slack at the fast corner (+0.075 against +0.086 ns) and the worst setup slack of the
``shift`` mode (+1.891 against +2.090 ns). This layout is therefore not released either, and release 1.0 stays the
release.

.. figure:: signoff-5-units.png
   :width: 100%

   Placement of run signoff-5 coloured by unit (``make reports``). The framers sit in the strip under the keep-out.

Port-margin trials
------------------

Each trial ran the committed flow of run signoff-4 with the change named, to the routed and extracted layout, and
``make reports`` gave the port groups' margins. Setup slack is the flow's, at the slow corner.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Port groups at release 1.0's margin or wider
     - Setup slack
   * - margin-1
     - release 1.0's port margins held through every repair (tree and global route stages)
     - 11 of 12; the IF input setup 6 ps short
     - +0.435 ns
   * - margin-2
     - the margins held in the ECO on the routed database only
     - 10 of 12; the IF input setup 34 ps and the report output setup 53 ps short
     - +0.683 ns
   * - margin-3
     - margin-2 with the two framers fenced under the keep-out, beside the stream pins; the layout of this run
     - 12 of 12
     - +0.697 ns
   * - margin-4
     - this run's routed layout, with the ECO's hold uncertainty 0.06 ns higher and the ``shift`` setup uncertainty
       raised by release 1.0's shift slack (below)
     - not measured
     - +0.698 ns (sign-off)

Held through every repair, the margins set the repair after the clock tree working on the port paths at the same
time as on the design's own, and the worst setup slack came out 0.25 ns lower. Held in the ECO alone, only the port
paths that keep less than their margin are touched. The report words left from registers 0.4 mm from their pins until the framers
got their fence; margin-3's first ECO round ended with no violation.

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-3)
     - signoff-4
     - signoff-5
   * - power at the workload, typical corner (sign-off)
     - 73.77 mW
     - 73.25 mW
     - 73.09 mW (-0.9%)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 14.92 / 42.50 / 14.11 / 2.24
     - 14.72 / 42.38 / 13.92 / 2.23
     - 14.37 / 42.52 / 13.98 / 2.23
   * - routed wirelength (sign-off)
     - 4,676,200 um
     - 4,561,000 um
     - 4,615,000 um (-1.3%)
   * - global-route wirelength, overflow (flow)
     - 6,128,957 um, 0
     - 5,953,960 um, 0
     - 6,014,541 um, 0
   * - track usage over the network region, Metal1 to Metal5 (flow)
     - 0.8, 15.6, 20.3, 25.7, 29.7%
     - 0.8, 15.1, 19.3, 26.6, 29.6%
     - 0.9, 13.8, 19.3, 22.7, 31.9%
   * - cells, of them added by the layout
     - 77,873, 11,310
     - 77,243, 10,680
     - 77,119, 10,556
   * - setup repair buffers, design-rule buffers, hold cells
     - 7,273, 2,089, 883
     - 7,171, 1,771, 729
     - 6,917, 1,629, 827
   * - clock-tree buffers and gates, reset-tree buffers
     - 1,272, 526
     - 1,238, 398
     - 1,195, 521
   * - dsp_clk register arrivals, spread, slow / fast (flow)
     - 0.240 / 0.095 ns
     - 0.140 / 0.075 ns
     - 0.170 / 0.095 ns
   * - dsp_clk mean latency at the port registers, slow (sign-off)
     - 1.904 ns
     - 2.044 ns
     - 1.911 ns
   * - port skew, worst over modes and corners (sign-off)
     - 0.137 ns
     - 0.062 ns
     - 0.108 ns
   * - clock-pin slew, typical corner (sign-off)
     - 103 ps
     - 81 ps
     - 86 ps
   * - setup slack ``func`` / ``shift``, slow (sign-off)
     - +0.596 / +2.090 ns
     - +0.703 / +1.669 ns
     - +0.698 / +1.891 ns
   * - hold slack, fast / slow (sign-off)
     - +0.086 / +0.322 ns
     - +0.087 / +0.355 ns
     - +0.075 / +0.328 ns
   * - static IR drop, VDD / VSS (sign-off)
     - 0.065 / 0.068%
     - 0.041 / 0.045%
     - 0.052 / 0.054%
   * - worst baseband output, distance from its register
     - 2,182 um
     - 161 um
     - 130 um

The clock skew aim is met (0.170 ns), with the latency back at release 1.0's. The power aim is missed, for the
reason given in run record signoff-4: 42.5 mW of the 73.1 are the registers' own, and the clock network and the
logic fell by 3.7% and 0.9%.

Port groups (worst path of each, func mode, setup at the slow corner and hold at the fast one, ``make reports``):

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 (ns)
     - signoff-5 (ns)
     - signoff-5 path, distance
   * - ``if_*`` in, setup
     - 3.185
     - 3.217
     - ``if_data[6]`` to ``u_if_rx``, 242 um
   * - ``bb_*`` out, setup
     - 1.611
     - 1.836
     - ``u_cic/out_q[11]`` to ``bb_q[11]``, 130 um
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.405
     - ``cmd_valid`` to ``u_cmd_fifo``, 826 um
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.768
     - ``u_cmd_fifo/wr_gray[3]`` to ``cmd_ready``, 748 um
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.613
     - ``u_rpt_framer`` to ``rpt_data[9]``, 120 um
   * - ``rpt_ready`` in, setup
     - 4.848
     - 4.932
     - ``rpt_ready`` to ``u_rpt_framer``, 87 um
   * - ``if_*`` in, hold
     - 0.137
     - 0.168
     - ``if_valid`` to ``u_if_rx``, 669 um
   * - ``bb_*`` out, hold
     - 0.416
     - 0.659
     - ``u_cic/out_i[4]`` to ``bb_i[4]``, 144 um
   * - ``cmd_*`` in, hold
     - 0.151
     - 0.199
     - ``cmd_data[1]`` to ``u_cmd_fifo``, 650 um
   * - ``cmd_ready`` out, hold
     - 0.241
     - 0.397
     - ``u_fabric_link_rst`` to ``cmd_ready``, 394 um
   * - ``rpt_*`` out, hold
     - 0.198
     - 0.235
     - ``u_rpt_framer`` to ``rpt_data[16]``, 83 um
   * - ``rpt_ready`` in, hold
     - 0.187
     - 0.273
     - ``rpt_ready`` to ``u_rpt_framer``, 67 um

Worst paths (``make reports``, the flow's extraction):

.. code-block:: text

   Five worst setup endpoints, func mode, slow corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.697    21     0.499    0.063    1.187   -0.158     1132  dsp_clk: u_cmd_fifo/rd_bin[0] -> u_cmd_rx/state[2]
     2    0.701    29     0.442    0.004    0.380   -0.171      518  dsp_clk: u_channel/u_mixer/delay_q[50] -> u_channel/u_mixer/sum_q[25]
     3    0.706    30     0.442    0.004    0.380   -0.178      500  dsp_clk: u_channel/u_mixer/delay_q[50] -> u_channel/u_mixer/sum_q[30]
     4    0.718    29     0.442    0.004    0.380   -0.178      506  dsp_clk: u_channel/u_mixer/delay_q[50] -> u_channel/u_mixer/sum_q[29]
     5    0.737    20     0.499    0.063    1.187   -0.158     1133  dsp_clk: u_cmd_fifo/rd_bin[0] -> u_cmd_rx/state[1]

The worst hold path at sign-off, +0.075 ns at the fast corner, is a scan-data input: from the mixer's
``delay_valid[3]`` to the ``SCD`` pin of a CIC history register, as in release 1.0 (+0.086 ns on a path of the same
kind); the flow's repair holds every path to a 0.05 ns hold margin and reads this hold path 12 ps better than
sign-off does. The worst ``shift`` setup path, +1.891 ns at the slow corner (the sign-off figure), runs from the reset input
``dsp_rst_n`` on the west edge to the output ``cmd_ready`` on the east edge: test mode passes the link reset
around its synchronizers, and the command framer's ready follows it. The input crosses the core through a chain of
fourteen buffers that earlier repairs left doubling back (2.86 mm of wire for 1.94 mm). The next path, +1.993 ns,
is the command side's crossing, from the command FIFO's storage to the command decoder's state, which a
``set_max_delay`` of one ``dsp_clk`` period bounds. An earlier text of this record gave +1.993 ns as the mode's
worst slack, and +2.205 ns for signoff-4, both from the path-delay group alone.

One more trial, margin-4, raised the ECO's hold uncertainty by 0.06 ns in both modes and the ``shift`` setup
uncertainty by release 1.0's shift slack, on the routed layout of this run. The sign-off command's ``slack`` check
alone (``--only slack``, its own folder) then read +0.698 ns of setup and +0.132 ns of fast-corner hold, against
+0.086 ns in release 1.0, for 679 more cells, mostly hold buffers. The ``shift`` setup slack rose only to +1.992 ns:
the reset path to ``cmd_ready`` came to +2.005 ns, as its buffer chain resisted the repair, and the crossing
stayed at +1.992 ns, because the clocks' uncertainty does not reach a path that a ``set_max_delay`` bounds. Holding that crossing to
release 1.0's slack, by the ECO or by placing the command decoder nearer the FIFO, and a full sign-off and release
of the result are the steps that remain. margin-4 is not in the flow.

Density fill
------------

``make reports`` times the fill as grounded metal, which bounds its coupling from above: the worst setup slack at
the slow corner goes from +0.697 to +0.305 ns, and the worst hold slack at the fast corner from +0.087 to +0.101 ns,
in the flow's timing. The Liberty models leave the fill out and say so in their header.

Not run or left open
--------------------

- The fast-corner hold margin and the ``shift`` setup margin are narrower than release 1.0's (above), so no
  release was made of this layout.
- The kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS.
- The LEF's outline, pins, keep-out and TopMetal1 obstructions equal release 1.0's; its metal obstructions on
  Metal2 to Metal5 follow the block's own routes and change with the layout.
