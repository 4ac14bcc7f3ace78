Run ports-1: the port margins in the ECO, read as sign-off reads them
=====================================================================

Release 1.4's layout kept every port group's margin of release 1.0 (run signoff-3) but one: the ``rpt_*`` outputs'
hold read +0.193 ns at the fast corner in sign-off, 5 ps under +0.198 ns (run signoff-12). These trials trace why the
ECO on the routed database neither counted nor mended it, and change the ECO until every margin holds. Each trial is
release 1.4's flow (commit fd011c7) with the changes named in its row, built from synthesis to the final DEF; the
trials of the ECO alone start from the same routed database, which is release 1.4's. Port figures are the path
report's (``make reports``, one session per mode and corner, as sign-off times them) unless a row names sign-off;
setup and hold of the internal paths are the flow's, on its extraction. Sign-off ran its ``slack`` check on trial
padding (probe 1) and its ``slack``, ``clocks``, ``electrical`` and ``power`` checks on trial hold_setup_margin
(probe 2). The flow of the row signoff-13 is release 1.4.1's, and run signoff-13 signed its layout off whole.

Causes
------

- **Hold counted at 0.** The margins' SDCs put each port group's hold margin, with its 20 ps guard, at the hold
  repair's margin of 50 ps, so a port path keeps its margin while its slack there is at least 30 ps. The ECO counted
  hold violations below 0, as it had counted setup before trial gates-22 mended that: a port path up to 30 ps under
  its hold margin was no violation, and the port clock buffers, which may only change where the count does not
  grow, made the fabric_clk leaves in front of the report framer's registers larger and took the ``rpt_*`` hold
  further down. Now a hold path counts under its margin below 30 ps, as a setup path does.
- **Hold repair padded no further.** Run on the ``rpt_*`` outputs alone, the repair ended with ``rpt_data[16]`` at
  16 ps in the margins' terms and said it could not repair all hold checks within the margin. A hold
  padding step behind the port clock buffers now slows a buffer or hold cell on the path's own branch, nearest the
  port first, one step at a time (``sg13g2_buf_1``, then the three delay cells), where the path's setup margin
  allows.
- **Outputs read unlike sign-off.** Port budgets count from a reference register's clock arrival. Sign-off's timer
  takes that register's late arrival for an output's setup and its early arrival for hold, with no common-path
  credit; the layout tool times the register as a capturing one, early plus credit for setup and late less credit
  for hold. For ``rpt_data[26]`` the ECO's session required the data by 8.387 ns and the path report by 8.438 ns
  (51 ps); for ``rpt_data[14]``'s hold 0.407 ns against 0.386 ns (21 ps). So the padding step read ``rpt_data[16]``
  as having no setup to give for a delay cell, which it had. In the ECO, the output groups are now timed against
  their clock's edge alone, each delay moved by the arrival that sign-off reads (flow/margins.tcl). Inputs keep the
  reference register, which both tools time alike for a launch.
- **Hold repair on a shared branch.** With the outputs read right, the ECO's hold repair put a 0.65 ns delay cell
  (``sg13g2_dlygate4sd3_1``) for ``bb_q[0]``'s hold on the branch of the CIC output register that also feeds the SNR
  estimator, and took ``u_cic/out_q[0]`` to ``u_snr/half_sum[31]`` from +0.713 ns at detailed routing to +0.244 ns,
  6 ps under the setup guard band. Three and four ECO rounds left it there. The hold repair now keeps the setup
  repair's margin (``-setup_margin``), and the path keeps the band.
- **The IF input buffers.** ``if_data[40]``'s input buffer, a ``sg13g2_buf_1``, drove 56 fF at a 0.36 ns slew, and
  the path stayed 3 ps under its setup margin (the flow's reading; 6 ps in the path report). A step larger gains
  0.168 ns of setup and keeps 16 ps of hold above the margin, but the rounds' trim keeps 35 ps (the hold repair's
  margin and the trim guard), since the next round's hold repair would pad a path below its margin again. Behind
  the rounds no hold repair follows, so a last trim goes down to the hold margins with the trim guard alone, and the
  hold padding restores what it can.

Trials
------

Cells are counted after the ECO; ``rpt_*`` and ``if_*`` are the tightest groups (margins: ``if_*`` setup +3.185 and
hold +0.137 ns, ``rpt_*`` setup +6.612 and hold +0.198 ns). "Internal" is the worst ``dsp_clk`` setup slack of the
flow's timing after the ECO, which must keep the setup guard band of +0.25 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change against the row above
     - ``rpt_*`` setup / hold (ns)
     - ``if_*`` setup / hold (ns)
     - Internal (ns)
     - ECO violations left
     - Cells, area (um2)
   * - base
     - hold counted at 30 ps (against release 1.4's flow)
     - +6.645 / +0.190
     - +3.191 / +0.174
     - +0.583
     - 6
     - 81,177, 1,196,727
   * - padding
     - hold padding behind the port clock buffers
     - +6.645 / +0.197 (sign-off +0.1929, probe 1)
     - +3.191 / +0.174
     - +0.583
     - 5
     - 81,177, 1,196,735
   * - hold_sum
     - port clock buffers held to the hold paths' total shortfall too (not kept)
     - +6.624 / +0.197
     - +3.191 / +0.174
     - not read
     - 10
     - 81,177, 1,196,718
   * - outputs_all
     - padding, with the outputs read as sign-off reads them in the tree, global-route and ECO repairs
     - +6.603 / +0.208
     - +3.171 / +0.168
     - +0.545
     - 8
     - 81,258, 1,205,921
   * - outputs_eco
     - the same in the ECO alone
     - +6.616 / +0.228
     - +3.179 / +0.170
     - +0.244
     - 2
     - 81,240, 1,195,564
   * - rounds_3
     - three ECO rounds
     - +6.616 / +0.228
     - +3.179 / +0.168
     - +0.244
     - 2
     - 81,256, 1,195,666
   * - rounds_4
     - four ECO rounds
     - not read
     - not read
     - +0.244
     - 2
     - 81,258, 1,195,691
   * - last_trim
     - outputs_eco with the last trim down to the hold margins
     - +6.616 / +0.228
     - +3.188 / +0.156
     - +0.244
     - 1
     - 81,240, 1,195,568
   * - hold_setup_margin
     - hold repair keeps the setup margin
     - +6.623 / +0.221 (sign-off +0.2162, probe 2)
     - +3.203 / +0.146
     - +0.521
     - 0
     - 81,210, 1,195,220
   * - signoff-13
     - the tree and global-route repairs with the outputs' move to the mean of the right sign (commit b1ed09d)
     - +6.642 / +0.211
     - +3.203 / +0.146
     - +0.307
     - 0
     - 81,210, 1,197,145
   * - hold_keep
     - the ECO's hold repair leaves 0.30 ns of setup (about +0.52 ns in ``func``) instead of 0.05
     - +6.639 / +0.211
     - +3.177 / +0.148
     - +0.576
     - 1
     - 81,175, 1,196,749
   * - hold_keep_guard
     - hold_keep, with the hold padding held to 15 ps above each path's setup margin
     - +6.655 / +0.197
     - +3.200 / +0.144
     - +0.576
     - 0
     - 81,175, 1,196,713

The rows outputs_eco to hold_setup_margin were built with an error that the row signoff-13 mends: where only the
ECO read the outputs against their clock's edge, the tree and global-route repairs moved each output group's delay
by the move to the mean with the wrong sign, 8 ps at most. Their global route ended with one gcell edge a track
over at (814, 770) um, which the flow's region check refused; signoff-13's has none.

Run signoff-13 is the whole sign-off of the row signoff-13, SIGNOFF PASS: ``func`` setup +0.362 ns, hold +0.115 ns,
output hold +0.209 ns at the fast corner (``rpt_data[20]``). Its ECO keeps every margin, but with the hold repair's
delay cells on shared branches its worst ``func`` path (``u_cic/out_q[1]`` to the SNR estimator, behind a 0.67 ns
delay cell) keeps +0.307 ns in the flow's timing, and +0.107 ns with the fill timed as grounded metal, under the
band. hold_keep keeps that path at +0.576 ns (+0.267 ns with the fill), but the hold padding left ``if_data[35]`` 1
ps above its setup margin and the route took it 5 ps under; held to a guard (hold_keep_guard), the padding found no
step for ``rpt_data[16]``, whose hold stayed 1 ps under its margin. Every margin at once came only with the row
signoff-13, which release 1.4.1 takes.

A first try of outputs_all also timed the inputs against their clock's edge alone. One SDC serves both corners in
the flow's sessions, so an input's hold at the slow corner then counted from the fast corner's arrival, 1.5 ns too
early: the ECO read 158 violations and slowed 73 cells on the IF input paths, and the layout was not used. The
inputs keep the reference register since.

Probe 2 on trial hold_setup_margin: setup +0.540 ns (``func``), hold +0.1235 ns, output hold +0.2162 ns at
``rpt_data[22]``, power 60.08 mW at the workload, ``dsp_clk`` skew 0.351 ns, port skew 0.199 ns; slack, clocks,
electrical and power passed.

Other trials of this run
------------------------

Three placement trials on the ``base`` row's flow, each built whole with 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Cells
     - Area (um2)
     - Internal (ns)
   * - keep_none
     - the timing-driven placement keeps none of its own repairs (``-keep_resize_below_overflow 0``), so that the
       repair behind it buffers the nets as they end up; it split the synthesized tie-high net of 4,294 reset pins
       into tie cells instead of buffering it
     - 80,003
     - 1,195,878
     - +0.273
   * - spend_slack
     - placement and the repairs give slack beyond their aims for area and power (layout tool option)
     - 86,928
     - 1,253,016
     - -0.081
   * - keep_none with spend_slack
     - both
     - 80,187
     - 1,196,198
     - +0.191

keep_none took 1,174 cells but no area off, and 0.31 ns of setup, so the flow keeps the placement's repairs. Most of
the 9,205 buffers that the placement stage makes are design repair of the 0.75 ns transition limit on long nets
(specification, section Signal transitions): kept none, the repair behind the placement still inserted 5,736.

Three trials on the ``dsp_clk`` skew, whose aim is under 0.2 ns. The spread is the flow's clock report of register
clock pins at the slow corner (release 1.4: 2.145 to 2.495 ns; sign-off's skew 0.341 ns).

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register arrivals (ns)
     - Clock-tree cells
     - Result
   * - skew_rounds
     - three times the rounds that even out the built tree (layout tool option), on outputs_all's flow
     - 2.155 to 2.505
     - 1,486
     - the same layout as outputs_all: the rounds end when no clock wins one
   * - skew_bound
     - the tree builder's skew bound at 0.075 ns against 0.15, on trial hold_setup_margin's flow
     - 2.390 to 2.600
     - 1,707
     - 81,432 cells, 1,204,506 um2 (over the area aim), internal +0.314 ns, 4 ECO violations
   * - skew_10
     - the bound at 0.10 ns, on trial hold_setup_margin's flow
     - 2.200 to 2.410
     - 1,522
     - 81,152 cells, 1,196,136 um2, internal +0.367 ns, 1 ECO violation; ``if_*`` setup +3.184 ns, 1 ps under its
       margin in the path report

skew_10 halves the spread at the cost of one port margin by a picosecond; it ran on trial hold_setup_margin's flow
and was not taken into release 1.4.1, and sign-off did not run on it. The late registers in the flow's layout are
those behind the bank gates' copies in the configuration unit and the loop predictor, each a gate, a buffer and
eight registers, about 0.2 ns after the mean; the early ones hang on the shortest leaves of the root tree.

Three trials on power at the workload, whose aim is at most 60.0 mW, each on the flow of commit b4c228e with 4
threads, and sign-off's ``power`` check alone on each layout (run signoff-13: 60.14 mW, clock network 12.11 mW):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Power, clock network (mW)
     - Cells, area (um2)
     - Internal (ns)
     - Register arrivals (ns)
   * - spend_slack
     - placement and the repairs give slack beyond their aims for area and power (layout tool option)
     - 62.63, 12.97
     - 86,929, 1,253,282
     - -0.081
     - 1.925 to 2.220
   * - area_per_power
     - power priced at 1% of area for 1% of power in placement and the repairs, so that placement lines registers up
       for their clock (layout tool option)
     - 60.03, 11.74
     - 81,957, 1,203,268
     - -0.807
     - 2.190 to 2.515
   * - tree_small
     - clock trees of the four- and eight-fold buffers alone
     - 63.53, 12.77
     - 91,675, 1,306,591
     - +0.410
     - 1.880 to 2.090

Pricing power took 0.37 mW off the clock network and missed the clock by 0.81 ns; the others cost power in the
repairs that they set off. None is in release 1.4.1. tree_small's tree is 0.3 ns shorter with a register spread of
0.21 ns, bought with 10,465 more cells.

Four trials on the density fill's cost to timing, whose aims are the guard band's shares (0.094 ns in ``func``,
0.292 ns in ``shift``). Each fills release 1.4.1's routed layout again with a wider space between the fill and the
drawn shapes of some layers, and times the fill as grounded metal as ``make reports`` does
(``scripts/fill_trial.sh``); the fill script itself refuses a fill under the kit's density limits. The layout and its
release fill stay as they are.

.. list-table::
   :header-rows: 1

   * - Trial
     - Fill space to drawn shapes (release: Metal2 0.5 um, Metal3 to Metal5 0.6 um)
     - Densities after fill (limit: at least 35% over the die, 25% in each window)
     - Setup lost, ``func`` and ``shift`` (ns)
   * - base
     - as released
     - Metal2 39.2%, Metal3 41.8%, Metal4 41.5%, Metal5 37.2%
     - 0.200, 0.382 (as ``make reports``)
   * - space_1.2
     - 1.2 um on Metal2 to Metal5
     - Metal2 29.1%, Metal5 27.9%, windows down to 19.3%: refused
     - not timed
   * - space_0.8
     - 0.8 um on Metal2 to Metal4
     - Metal2 34.6%: refused
     - not timed
   * - space_m34
     - 1.0 um on Metal3 and Metal4
     - Metal3 34.0%, Metal4 34.5%: refused
     - not timed
   * - space_m34_0.8
     - 0.8 um on Metal3 and Metal4
     - Metal3 37.3%, Metal4 37.3%: met
     - 0.178, 0.355

The kit's minimum density bounds how far the fill can stand off the wires: the one fill that met it took a tenth off
each loss, still over both shares, and sign-off and the kit's density deck did not run on it. It is not in release
1.4.1.
