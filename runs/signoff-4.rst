signoff-4: the placement by unit, signed off in full
====================================================

The layout of commit 21ab306, with the units fenced along the data flow (specification, section Floorplan,
placement by unit; run fence-trials, trial fence-26), was built by the committed flow from synthesis to the filled
GDS, its views were rebuilt and copied to ``views/``, and the sign-off command ran in full with ``--record``. The
RTL, the outline, the pins, the macros and the power grid are those of release 1.0. The verdict is SIGNOFF PASS.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 360 s
   PASS  clocks       16 of 16 items passed, 598 s
   PASS  power        4 of 4 items passed, 917 s
   PASS  ir           2 of 2 items passed, 1198 s
   PASS  routing      6 of 6 items passed, 1312 s
   PASS  lvs          12 of 12 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 1922 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, levels, faults, record

The layout is better than release 1.0 in power, wire, setup slack, clock skew and IR drop, and it brings every
baseband output within 0.16 mm of its pin. It narrows the margins of five port groups, and the worst ``shift`` setup slack
(+1.669 against +2.090 ns), though, so it is not released: release 1.0 stays the release (below).

.. figure:: signoff-4-units.png
   :width: 100%

   Placement of run signoff-4 coloured by unit (``make reports``). The channel holds the band east of the decimator
   and the band north of it, the loop filter the band south of it, and the read registers line the SRAM pin edges.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of run signoff-3, whose layout release-1.0 rebuilt byte for byte. Sign-off figures
are the sign-off command's; the flow's are from its final extraction and clock report.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (signoff-3)
     - signoff-4
   * - power at the workload, typical corner (sign-off)
     - 73.77 mW
     - 73.25 mW (-0.7%)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 14.92 / 42.50 / 14.11 / 2.24 mW
     - 14.72 / 42.38 / 13.92 / 2.23 mW
   * - routed wirelength (sign-off)
     - 4,676,200 um
     - 4,561,000 um (-2.5%)
   * - global-route wirelength, overflow (flow)
     - 6,128,957 um, 0
     - 5,953,960 um, 0
   * - track usage over the network region, Metal1 to Metal5 (flow)
     - 0.8, 15.6, 20.3, 25.7, 29.7%
     - 0.8, 15.1, 19.3, 26.6, 29.6%
   * - cells, of them added by the layout
     - 77,873, 11,310
     - 77,243, 10,680
   * - setup repair buffers, design-rule buffers, hold cells
     - 7,273, 2,089, 883
     - 7,171, 1,771, 729
   * - clock-tree buffers and gates, reset-tree buffers
     - 1,272, 526
     - 1,238, 398
   * - dsp_clk register arrivals, spread, slow / fast (flow)
     - 0.240 / 0.095 ns
     - 0.140 / 0.075 ns
   * - dsp_clk mean latency at the port registers, slow (sign-off)
     - 1.904 ns
     - 2.044 ns
   * - port skew, worst over modes and corners (sign-off)
     - 0.137 ns
     - 0.062 ns
   * - clock-pin slew, typical corner (sign-off)
     - 103 ps
     - 81 ps
   * - setup slack ``func`` / ``shift``, slow (sign-off)
     - +0.596 / +2.090 ns
     - +0.703 / +1.669 ns
   * - hold slack, fast / slow (sign-off)
     - +0.086 / +0.322 ns
     - +0.087 / +0.355 ns
   * - static IR drop, VDD / VSS (sign-off)
     - 0.065 / 0.068%
     - 0.041 / 0.045%
   * - cell area without SRAMs and fillers
     - 1,150,580 um2
     - 1,150,384 um2

The ``shift`` setup slack is the sign-off figure of the slow corner (``setup_slack_shift_slow_1p08V_125C_ns``).
Its worst path runs from the reset input ``dsp_rst_n`` to the output ``cmd_ready``, through the link reset that
test mode passes around its synchronizers. An earlier text of this record gave +2.205 ns, the slack of the
worst path in the path-delay group (the command FIFO's crossing), which is not the mode's worst.

The clock skew aim (under 0.2 ns at the slow corner) is met: the flow's spread of the register arrivals fell from
0.240 to 0.140 ns, because the tree now reaches each unit's registers inside one compact fence instead of branches
across the core. The tree is 0.14 ns later on average; the channel's 2,911 registers, the largest group, now lie
together in the east half, the farthest from the clock pin on the west edge. The aim of 5% less power is missed:
the power fell by 0.7%. The registers' internal power, 42.4 mW of the 73.2, follows the flip-flop count and the
clock and hardly changes with placement. The clock network and the logic, which do, fell by 1.3% each with 2.5%
less routed wire; to save 5% of the total (3.7 mW) they would have to fall by 13%.

Worst paths
-----------

From ``make reports`` (the flow's extraction, which reads the worst setup slack 20 ps below sign-off), with
``gen_channel[0].`` and the registers' suffixes left out of the names:

.. code-block:: text

   Five worst setup endpoints, func mode, slow corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.684    25     0.710    0.022    0.565   -0.187     1349  dsp_clk: u_channel/u_detector/err[21] -> u_loop/u_multiplier/product_high[27]
     2    0.757    25     0.710    0.022    0.565   -0.187     1332  dsp_clk: u_channel/u_detector/err[21] -> u_loop/u_multiplier/product_high[23]
     3    0.767    36     0.383    0.015    0.306   -0.161      857  dsp_clk: u_acq/u_butterfly/twiddle_data[1] -> u_acq/u_butterfly/rotated_imag[26]
     4    0.773    36     0.383    0.015    0.306   -0.161      872  dsp_clk: u_acq/u_butterfly/twiddle_data[1] -> u_acq/u_butterfly/rotated_imag[27]
     5    0.779    24     0.710    0.022    0.565   -0.190     1381  dsp_clk: u_channel/u_detector/err[21] -> u_loop/u_multiplier/product_high[29]

   Five worst hold endpoints, func and shift mode, fast corner
     1    0.102     0     0.143    0.000    0.000   +0.131       48  dsp_clk: u_channel/u_mixer/sum_i[10] -> u_channel/u_snr/half_restart (SCD)

The worst setup path is now the phase error from the detector in the channel's north band to the loop filter's
multiplier south of the decimator, 1.35 mm, with 0.68 ns to spare. The NCO's correction path of release 1.0
(1.46 mm, second worst) and the reads of ``u_fft_bank3`` (1.3 mm, third and fourth) are gone from the list: the
read registers sit in front of their pins, and the NCO lies inside the channel's fence.

Port groups (worst path of each, func mode, setup at the slow corner and hold at the fast one):

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 slack (ns)
     - signoff-4 slack (ns)
     - signoff-4 path, distance
   * - ``if_*`` in, setup
     - 3.185
     - 3.255
     - ``if_valid`` to ``u_if_rx``, 699 um
   * - ``bb_*`` out, setup
     - 1.611
     - 2.844
     - ``u_cic/out_i[6]`` to ``bb_i[6]``, 161 um (2,182 um in 1.0)
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.307 (narrower)
     - ``cmd_valid`` to ``u_cmd_fifo``, 129 um
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.408 (narrower)
     - ``u_cmd_fifo/wr_gray[0]`` to ``cmd_ready``, 255 um
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.553 (narrower)
     - ``u_rpt_framer`` to ``rpt_data[2]``, 372 um
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.032
     - ``rpt_ready`` to ``u_rpt_framer``, 425 um
   * - ``if_*`` in, hold
     - 0.137
     - 0.119 (narrower)
     - ``if_data[19]`` to ``u_if_rx``, 306 um
   * - ``bb_*`` out, hold
     - 0.416
     - 0.189 (narrower)
     - ``u_cic/out_i[13]`` to ``bb_i[13]``, 151 um
   * - ``cmd_*`` in, hold
     - 0.151
     - 0.137 (narrower)
     - ``cmd_data[25]`` to ``u_cmd_fifo``, 44 um
   * - ``cmd_ready`` out, hold
     - 0.241
     - 0.268
     - ``u_cmd_framer/discard`` to ``cmd_ready``, 198 um
   * - ``rpt_*`` out, hold
     - 0.198
     - 0.214
     - ``u_rpt_framer`` to ``rpt_data[8]``, 346 um
   * - ``rpt_ready`` in, hold
     - 0.187
     - 0.158 (narrower)
     - ``rpt_ready`` to ``u_rpt_framer``, 342 um

Seven of the twelve port-group margins are narrower than in release 1.0. The baseband outputs' hold margin fell
from 0.416 to 0.189 ns because the outputs now launch 0.16 mm from their pins, so the wire that delayed them is
gone: reaching the baseband aim gave up hold margin there. The stream side's setup margins fell by 59 to 212 ps of
5.3 to 6.6 ns, because its cells now gather at the north-east at 45% where they were spread before, and the three
input hold margins by 14 to 29 ps. All of them are still wide against their budgets, but the margins were to stay
at least as wide as release 1.0's, so this layout is not released. The repair steps would have to hold the port
groups to release 1.0's margins (extra hold at the baseband outputs and the three inputs, and setup at the stream
side), which has not been done.

Density fill
------------

The fill is in the GDS alone, so the extracted timing above and the Liberty models leave it out; the models now say
so in their header. ``make reports`` bounds its effect: it puts the GDS's metal fill into a copy of the final
database as grounded metal, which couples more than the floating fill does, extracts it and times it again.

.. list-table::
   :header-rows: 1

   * - Worst slack (flow), fill grounded
     - release 1.0 layout
     - signoff-4
   * - setup, func, slow
     - +0.601 to +0.300 ns
     - +0.683 to +0.287 ns
   * - hold, fast
     - +0.114 to +0.106 ns
     - +0.102 to +0.112 ns
   * - hold, slow
     - +0.337 to +0.266 ns
     - +0.350 to +0.311 ns

The release 1.0 column comes from the same script and fill list run on the layout of signoff-3. Even as grounded
metal the fill leaves every slack positive. The real, floating fill moves the slacks by less, and no extraction of
floating fill was run.

Not run or left open
--------------------

- The port groups' margins are not held to release 1.0's (above).
- The kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS.
- The LEF's outline, pins, keep-out and TopMetal1 obstructions equal release 1.0's, but its metal obstructions on
  Metal2 to Metal5 follow the block's own routes, and 0.3 to 0.7 mm2 of them moved on each of those layers.
- 9 gcells were over capacity in the router's intermediate rounds; the last global route ended with none.
