release-1.4.2: the link resets and the loop report count mended, on a new layout
==================================================================================

Release 1.4.2 mends three faults of release 1.4.1's RTL (run record function-3): each link reset now takes the other
domain's reset through a synchronizer on its own clock, the report arbiter holds its update count at 0 while
``REPORT_EVERY`` is 0, and it judges each loop update with the enable and ``REPORT_EVERY`` of its own cycle. All three
change the netlist, so the layout was made anew on release 1.4.1's flow with three changes found on the way: the
command receiver's box stands 40 um clear of the network region with Metal2 and Metal3 giving up 0.40 of their
tracks in global route, the ECO's trim of the port paths takes every delay cell and plain buffer of a port path, and
the ECO mends the slew of nets that the layout tool holds constant. The outline, keep-out, pins, macros and straps
are release 1.4.1's.

Run signoff-15 is the whole sign-off with ``--record`` of commit 24d8610's layout in the project's checkout, and run
release-1.4.2 the clean ``make release`` of commit 00a2309, with the same final DEF.

Run signoff-15
--------------

SIGNOFF PASS with every check run: 31 passed, and ``frozen``, ``levels`` and ``record`` had nothing to judge
(``record`` wrote the 15 figures to ``runs/signoff.csv``). ``lock`` compared the specification's limits (3 of 3),
``faults`` planted seven faults, each of which failed the bench (``link_at_once`` in ``dsp_reset``, ``frozen_count``
and ``stale_due`` in ``report_count``, the four of the clipping status in ``clip_status``), and ``crossings`` found
every crossing listed, the port resets' among them (10).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    5 of 5 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  faults       7 of 7 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_core: 31 passed; not applicable: frozen, levels, record

   setup/func/slow_1p08V_125C          0.35044 ns  u_cmd_fifo/rd_bin[2] to u_cmd_rx/state[1]
   setup/shift/slow_1p08V_125C         1.4303 ns   u_cmd_fifo/store[16] to u_cmd_rx/state[1]
   output_setup/shift/slow_1p08V_125C  1.5676 ns   dsp_rst_n to cmd_ready
   hold/func/fast_1p32V_m40C           0.10378 ns  u_cic/history[199] to spare_028_sdfrbpq_1_0/SCD
   output_hold/func/fast_1p32V_m40C    0.22175 ns  u_rpt_framer/rpt_data[1] to rpt_data[1]
   mutants all: 28 of 30 caught (5 others proved equivalent); control: 19 of 20 caught

The mutant figures count the extra bench ``tb/reset_bypass_tb.sv``, which catches survivor 34 of run record
function-3; at the release bars the extra bench does not count, and the locked bench alone catches 27 of 30.

Run signoff-14
--------------

The same sign-off of commit 4208867's layout, one stage earlier, failed ``electrical`` alone and passed the other 30
checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
           fail slew/func/slow_1p08V_125C: 13 pins over; worst _4175_/A 1.002 ns (at most 0.75), _4662_/A 1.001 ns (at most 0.75)
           fail slew/shift/slow_1p08V_125C: 13 pins over; worst _4175_/A 1.002 ns (at most 0.75), _4662_/A 1.001 ns (at most 0.75)
   SIGNOFF FAIL trk_core (not signed off): 30 passed; failed: electrical; not applicable: frozen, levels, record

The 13 pins lay on two nets that the layout tool holds constant and gives no slew, so neither its repairs nor its own
reports (``max_slew 0 violations``) saw them: an inverter of ``scan_en`` (``_3995_``, inv_1) drove 160 fF to five
loads up to 500 um apart at 1.00 ns, and a buffer of the tie net of ``u_fft_bank3``'s test pins, which also carries
its two tied data bits, drove 80 fF at 0.66 ns against the SRAMs' 0.60 ns. The ECO now ends with a reading of every
net's slew by OpenROAD's timer on the extracted wires, and each driver over a limit is made one size larger (inv_1 to
inv_2, buf_1 to buf_2 here); the second reading found no pin over. Setup, hold and the port groups did not move, and
the views did not change.

Against release 1.4.1
---------------------

Release 1.4.1's figures are those of run signoff-13, and release 1.4.2's those of run signoff-15, unless the row
names ``make reports`` or the flow (the flow's extraction, on the same DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4.1
     - release 1.4.2
   * - cells synthesized; placed; placed besides the spares and their ties
     - 66,758; 81,210; 79,905
     - 66,852; 81,496; 80,176 (aim at most 80,700)
   * - cell area without the SRAMs
     - 1,197,145 um2
     - 1,201,537 um2 (aim at most 1,200,000, missed by 1,537 um2)
   * - power at the workload: total, clock network, registers, logic, SRAMs
     - 60.14, 12.11, 31.18, 14.62, 2.23 mW
     - 61.12, 13.02, 31.24, 14.62, 2.23 mW (aim at most 60.0)
   * - setup, ``func`` and ``shift``, slow corner
     - +0.362, +1.352 ns; the reset bypass +1.089 ns
     - +0.350, +1.430 ns; the reset bypass +1.568 ns (bars: the guard band, +0.25 and +0.50 ns)
   * - hold, fast and slow corners
     - +0.115, +0.366 ns
     - +0.104, +0.380 ns (bars +0.086, +0.322 ns)
   * - port groups, worst slack of each (path report, ``make reports``)
     - setup ``if_*`` +3.203, ``bb_*`` +1.648, ``cmd_*`` +5.431, ``cmd_ready`` +5.686, ``rpt_*`` +6.642,
       ``rpt_ready`` +5.001 ns; hold ``if_*`` +0.146, ``bb_*`` +0.766, ``cmd_*`` +0.215, ``cmd_ready`` +0.464,
       ``rpt_*`` +0.211 (sign-off +0.209), ``rpt_ready`` +0.273 ns
     - setup ``if_*`` +3.209, ``bb_*`` +1.637, ``cmd_*`` +5.379, ``cmd_ready`` +5.733, ``rpt_*`` +6.623,
       ``rpt_ready`` +4.974 ns; hold ``if_*`` +0.167, ``bb_*`` +0.742, ``cmd_*`` +0.214, ``cmd_ready`` +0.453,
       ``rpt_*`` +0.218 (sign-off +0.222), ``rpt_ready`` +0.254 ns
   * - release 1.0's port margins (run signoff-3)
     - every group keeps its margin
     - every group keeps its margin; the closest are ``cmd_*`` setup (+5.379 against 5.373 ns) and ``rpt_*`` setup
       (+6.623 against 6.612 ns)
   * - fill timed as grounded metal, worst setup change of ``dsp_clk`` in ``func`` and of ``fabric_clk`` in
       ``shift``; slack left (``make reports``)
     - 0.200, 0.382 ns; +0.107, +0.698 ns
     - 0.251, 0.312 ns; +0.088, +1.242 ns (shares of the band: 0.094, 0.292 ns)
   * - largest signal slew, slow corner
     - 0.728 ns
     - 0.733 ns (``u_cmd_rx/_1348_/A2``)
   * - ``dsp_clk`` skew and mean latency, slow corner; port skew
     - 0.341, 2.356 ns; 0.198 ns
     - 0.192, 2.119 ns (aim: skew under 0.2 ns); 0.116 ns
   * - ``fabric_clk`` register arrivals, slow corner (flow's clock report)
     - 0.735 to 0.945 ns
     - 0.630 to 0.790 ns
   * - global-route overflow; usage of the network region's tracks
     - 0; 17.9%
     - 0; 18.3%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.048%, 0.050%
     - 0.094%, 0.047%
   * - spare cells: groups, cells with their ties, farthest register from a group
     - 87, 1,305, 146.8 um
     - 88, 1,320, 140.6 um
   * - wire length
     - 4.669 m
     - 4.727 m

The new tree meets the ``dsp_clk`` skew aim (0.192 ns; release 1.3: 0.199 ns, releases 1.4 and 1.4.1: 0.341 ns), and
its clock network takes 0.91 mW more, which puts the power at the workload 1.12 mW over its aim. The cell area is
1,537 um2 over its aim. Both moved with the new RTL and layout; no trial here aimed at them, and they stay open.

Layout trials
-------------

The first layout of the new RTL, on release 1.4.1's flow (trial base, built as ``make layout``), ended global route
with two gcell edges a track over: one vertical edge at (792, 770) um in a column of a TopMetal1 strap, whose stacked
vias take Metal2 tracks, and one horizontal edge at (850, 792) um. Both lie at the south-east corner of the command
receiver's box, where its buses to the configuration registers leave the box beside the network region's own
north-south wires. The router named the same 29 um square, (821, 763) to (850, 792) um, as its tightest area in
every trial that kept the box there, at 109 to 112% of what detailed routing can fill. Of the 174 global-route wires
crossing the box's south edge between x = 770 and 860 um, 103 belong to the receiver and the registers. More rounds
of the router changed nothing, and giving up fewer Metal2 and Metal3 tracks moved the overflow between the corner's
strap columns without clearing it. Moved 40 um west, clear of the region, the box's corner was no longer over; the
one edge left lay across the framers' fence's west end, another known crossing, and Metal2 and Metal3 at 0.40
cleared it.

Each trial is a clean build from synthesis in a folder of its own (``scripts/trial.sh NAME 4``, settings in
``flow/trials/NAME.tcl``). Overflow counts gcell edges over at the end of the last global route; port groups are
those under release 1.0's margins in the path report, with the shortfall.

.. list-table::
   :header-rows: 1
   :widths: 18 34 10 26 12

   * - Trial
     - Change against base
     - Overflow
     - Port groups short
     - ``func`` setup (flow)
   * - base
     - none (box ``net_lx`` - 360 to ``net_lx``, Metal2 and Metal3 at 0.45)
     - 2
     - ``cmd_*`` 10, ``rpt_*`` 34, ``rpt_ready`` 36 ps
     - +0.300
   * - groute_rounds
     - 200 router rounds on overflow
     - 2, the same edges
     - as base
     - +0.300
   * - metal2_40
     - Metal2 at 0.40
     - 2
     - ``cmd_*`` 3 ps
     - +0.295
   * - metal23_40
     - Metal2 and Metal3 at 0.40
     - 1
     - ``cmd_*`` 27, ``rpt_*`` 8, ``rpt_ready`` 110 ps
     - +0.272
   * - metal2_35
     - Metal2 at 0.35, Metal3 at 0.40
     - 3
     - not timed
     - +0.377
   * - metal23_35
     - Metal2 and Metal3 at 0.35
     - 1
     - not timed
     - +0.277
   * - receiver_wide
     - box 40 um wider to the west
     - 2
     - not timed
     - +0.345
   * - receiver_wide_m2
     - box 40 um wider, Metal2 at 0.40
     - 2
     - not timed
     - +0.369
   * - receiver_wide_40
     - box 40 um wider, Metal2 and Metal3 at 0.40
     - 0
     - ``cmd_*`` 102, ``rpt_*`` 56 ps
     - +0.306
   * - receiver_price
     - as receiver_wide_40, repairs at twice the price of period
     - 3
     - not timed
     - +0.280
   * - receiver_west
     - box 40 um west, clear of the region
     - 1, at the framers' fence
     - not timed
     - +0.286
   * - receiver_west_m3
     - box 40 um west, Metal3 at 0.40
     - 0
     - ``rpt_*`` 108 ps
     - +0.311
   * - receiver_west_40
     - box 40 um west, Metal2 and Metal3 at 0.40
     - 0
     - ``rpt_*`` 58 ps
     - +0.339

Release 1.4.2 takes receiver_west_40. Its ``rpt_*`` outputs were short because the ECO's trim of the port paths
changed only hold cells and port buffers. ``rpt_data[8]`` kept two buf_1 in a row behind its register, 58 ps short
with 70 ps of hold to spare, and once those counted, ``rpt_data[28]`` kept a delay cell that the hold padding had
made of its output buffer, and ``rpt_data[21]`` a buf_1 hold buffer driving its pin. The trim now takes every delay
cell and plain buffer of the path (a larger buffer inside these paths lost setup, its input loading the register's
long wire), and the last step runs again on the extracted wires while the count of violations falls, since the new
route took two paths back under their margins.

The release run
---------------

A fresh clone of commit 00a2309 with an empty build folder ran ``make release``: synthesis, the layout to the filled
GDS, the hand-off views with the abstract, its check and the spare table, the sign-off command with ``--release``,
the project's own checks with their broken copies, the kit's density rules as a record beside the verdict, a second
stream of the final DEF, the layer comparison with its broken copy, and the release record. Commit 00a2309 is commit
24d8610 with run signoff-15's figures in the run table, and its final DEF equals run signoff-15's byte for byte
(SHA-256 ``caf94a4b190771c4...``), so every figure of that run is this release's.

The verdict is SIGNOFF PASS at the release bars: 31 checks passed and 3 had nothing to judge. ``lock`` is one of the
three, because the clone had no locked copy of the specification beside it; run signoff-15 compared it (3 of 3).
``faults`` planted the seven faults, and each failed the bench. ``mutants`` passed without the extra bench, with the
four survivors that run record function-3 accounts for (numbers 30, 33, 34 and 93).

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS trk_core: 31 passed; not applicable: lock, frozen, levels

The record's hand-off files (``build/release/record.rst``, written by ``scripts/release_record.py``):

.. code-block:: text

   trk_core.gds        150001396  412955fcc08a70137b34f38898e5f43fee7af21860f6a1714579b581a6225257
   trk_core.v           16653653  0ad35f4bcb80fa36fd2bea4708238f2bb582675c7905215e04b7b2108e4b26c2
   trk_core_func.sdc      138124  9b2ff5e3ea121a03f4e8da369314f3dffa9b29c9fda520184428a520303eb8da
   trk_core_shift.sdc     144119  638e4ff4c63c77f4725aa5fa423b10de04e52f94058f32466727384a24b917ea
   trk_core_slow.spef  112438761  d27ffe5efbff332e73fa9a454eb54f7b7b3133fb1d83e50f1bf115e7bef40583
   trk_core_fast.spef  112438761  2c146c1fbacc1ab053e270b96235c8933f288bb2424e4ad587ce1ceaf19e3c47
   trk_core.lef            94227  cb0d2f8d29a014f87f77b7ec84e9c4d605d388d8209321ac96546726f3ee068e
   trk_core_slow.lib      477730  e36e79f384e5cf369c17088d7a82d61d39d82445d872e9613e8dfff3734faf89
   trk_core_fast.lib      479905  d4bd285966753875d5249890fabc227efb11924db38240d6deb4cfd4ea708838

In the same run the project's own checks passed and each broken copy failed, the density record met every rule but
TM2.c (the chip's, on ``signoff/pending``) and refused both of its bad inputs, a second stream of the final DEF gave
the same GDS record by record, before and after fill, and the layer comparison found no mask changed between the GDS
and itself and failed on the copy with one Activ box more.

Release 1.4.1 stays buildable from its commit, b4c228e.

Missed aims and open items
--------------------------

- Power at the workload is 61.12 mW against the aim of 60.0 mW (release 1.4.1: 60.14 mW), the rise being in the
  clock network.
- The cell area without the SRAMs is 1,201,537 um2 against the aim of 1,200,000 um2.
- The density fill timed as grounded metal costs 0.251 ns in ``func``, and ``func`` keeps +0.088 ns with it, under
  the guard band of +0.25 ns; in ``shift`` 0.312 ns, with +1.242 ns left. The shares of the band are 0.094 and 0.292
  ns.
- The ECO reads an output's setup at the fast corner and its hold at the slow corner too high (design review R7-2).
- The flow's own slew reports still leave the constant nets out; only the ECO's last step reads them.

Not checked here: the kit's extra DRC rules, which the block's configuration leaves out, and the SRAMs' insides in
DRC and LVS, as in every release.
