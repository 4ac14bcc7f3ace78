release-1.4.3: the short DSP reset mended, on a new layout
==========================================================

Release 1.4.3 mends one fault of release 1.4.2's RTL (run record function-4): a DSP reset shorter than about two
``fabric_clk`` periods let the DSP side of the FIFOs leave its link reset before the fabric side was cleared. Each
``link_sync`` now keeps a ``cleared`` flag for the other domain, and a domain's link level leaves its own reset only
three edges after the other domain's flag. The mend adds six flip-flops and changes the netlist, so the layout was
made anew on release 1.4.2's flow with two changes found on the way: both link reset synchronizers stand in the
framers' fence, and the ECO keeps a port's own buffer when it takes out a doubled-back chain of buffers. The outline,
keep-out, pins, macros and straps are release 1.4.2's.

Run signoff-19 is the whole sign-off with ``--record`` of commit 3349422's layout in the project's checkout, and run
release-1.4.3 the clean ``make release`` of commit 0e8de40, which adds run signoff-19's figures to the run table.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Run
     - Commit
     - Outcome
   * - signoff-16
     - 3b47375
     - FAIL: ``lock`` (the vectors of ``dsp_reset``, which are locked copies, had the short resets) and ``faults``
       (its clean copy was taken while the vectors of ``clip_status`` were being written); the other 29 passed
   * - signoff-17
     - 42bec00
     - SIGNOFF PASS, 31 passed, with the short resets in ``clip_status``; but the ``cmd_*`` port group 92 ps and
       ``rpt_*`` 2 ps under release 1.0's margins, the cell area 1,247,879 um2 and the ``dsp_clk`` skew 0.213 ns
   * - trials link_fabric_fence, link_both_fence
     - 42bec00
     - the fabric side's synchronizer alone, or both, in the framers' fence (table below)
   * - signoff-18
     - 9d2d4ee
     - FAIL: ``electrical``, ``port_buffers: 1 ports meet logic with no buffer or pad between: cmd_ready``
   * - signoff-19
     - 3349422
     - SIGNOFF PASS, 31 passed
   * - release-1.4.3
     - 0e8de40
     - clean ``make release``: SIGNOFF PASS at the release bars, final DEF equal to signoff-19's

The link reset synchronizers
----------------------------

In release 1.4.2's layout the six flip-flops of the two synchronizers sat by the command FIFO, at x = 2,080 to
2,097 um. With the cleared flags each synchronizer drives the other, and in the first layout of the new RTL all
twelve flip-flops settled at x = 1,690 to 1,732 um, 400 um west. The fabric side's link level gates the command
FIFO's writes, and the FIFO's write gating was drawn toward it: the global-route repair met the ``cmd_*`` store
paths at -1.008 ns (release 1.4.2: -0.843 ns at another path), resized 10,861 cells up (686 in release 1.4.2) and
added 3% of area, and the ``cmd_*`` group still ended 92 ps under its margin.

.. code-block:: text

   Iter | Resized | Inserted | Area  |  WNS   | Worst endpoint                       (global-route repair, signoff-17's layout)
      0 |       0 |        0 | +0.0% | -1.008 | u_cmd_fifo/store\[147\]$_DFFE_PP_/D
     4c |     965 |        0 | +0.3% | -0.164 | u_cmd_fifo/store\[22\]$_DFFE_PP_/D
  final |   11225 |      945 | +3.0% | -0.260 | u_cmd_fifo/store\[6\]$_DFFE_PP_/D

Two trials put the synchronizers in the framers' fence, which holds the command FIFO and the framers. Each is a
clean build from synthesis (``scripts/trial.sh NAME 4``, settings in ``flow/trials/NAME.tcl``); port groups are
those under release 1.0's margins in the path report.

.. list-table::
   :header-rows: 1
   :widths: 20 34 22 12 12

   * - Trial
     - Change
     - Port groups short
     - Cell area (flow)
     - ``func`` setup (flow)
   * - (run signoff-17's layout)
     - none
     - ``cmd_*`` 92, ``rpt_*`` 2 ps
     - 1,247,879 um2
     - +0.320
   * - link_fabric_fence
     - ``u_fabric_link_rst`` in the framers' fence
     - ``cmd_*`` 70 ps
     - 1,200,761 um2
     - +0.302
   * - link_both_fence
     - both synchronizers in the framers' fence
     - none
     - 1,198,896 um2
     - +0.343

Release 1.4.3 takes link_both_fence.

The port buffer
---------------

Run signoff-18 of that layout failed ``electrical`` alone:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 130 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cmd_ready

The ECO's first round takes out chains of buffers whose wire doubles back, and it found one from ``_4612_`` (the
gate that forms ``cmd_ready``) to the port, 309 um of wire for 246 um, whose last buffer was the port's own output
buffer ``output17933`` (buf_8). With the chain gone, the gate drove the port. The chain now keeps the buffer at an
output port or behind an input port: two buffers went, ``output17933`` drives ``cmd_ready`` again, and the port
groups and the ``func`` setup slack stayed as they were within 30 ps (``cmd_ready`` setup +5.744 to +5.721 ns).

Run signoff-19
--------------

SIGNOFF PASS with every check run: 31 passed, and ``frozen``, ``levels`` and ``record`` had nothing to judge
(``record`` wrote the 15 figures to ``runs/signoff.csv``). ``faults`` planted the eight faults, and each failed the
bench (``early_release`` in ``clip_status`` with ``cdc_fifo``'s assertion).

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  bench        16 of 16 items passed
   PASS  mutants      2 of 2 items passed
   PASS  crossings    6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  faults       8 of 8 items passed
   SIGNOFF PASS trk_core: 31 passed; not applicable: frozen, levels, record

   setup/func/slow_1p08V_125C          0.33991 ns  u_cic/out_i[0] to u_detector/sum_i[30]
   setup/shift/slow_1p08V_125C         2.0474 ns   u_cmd_fifo/store[168] to u_cmd_rx/state[1]
   output_setup/shift/slow_1p08V_125C  1.7043 ns   dsp_rst_n to cmd_ready
   hold/func/fast_1p32V_m40C           0.12142 ns  u_acq/bin_e5[0] to u_acq/bin_e6[0]
   output_hold/func/fast_1p32V_m40C    0.20084 ns  u_rpt_framer/rpt_valid to rpt_valid
   mutants all: 28 of 30 caught (5 others proved equivalent); control: 19 of 20 caught

The crossings check found the cleared flags as synchroniser crossings into the other domain's capture flops. Its
first run asked for the flags under ``gated_by`` of the port resets' entry, since each gates the first flop of a link
reset chain, and the flag's first version (one flop, holding itself) as a chain's first stage fed more than one
flip-flop, as did a link flop that took the flag beside its chain's own flop; the flag now passes a flop of its own
first (``link_low``) and gates the first link flop. These findings came from runs of the crossings check alone on
the first two layouts, before the RTL was committed.

Against release 1.4.2
---------------------

Release 1.4.2's figures are those of run signoff-15, and release 1.4.3's those of run signoff-19, unless the row
names ``make reports`` or the flow (the flow's extraction, on the same DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4.2
     - release 1.4.3
   * - cells synthesized; placed; placed besides the spares and their ties
     - 66,852; 81,496; 80,176
     - 66,810; 81,333; 80,043 (aim at most 80,700)
   * - cell area without the SRAMs
     - 1,201,537 um2
     - 1,198,899 um2 (aim at most 1,200,000)
   * - power at the workload: total, clock network, registers, logic, SRAMs
     - 61.12, 13.02, 31.24, 14.62, 2.23 mW
     - 61.17, 13.12, 31.20, 14.62, 2.23 mW (aim at most 60.0)
   * - setup, ``func`` and ``shift``, slow corner
     - +0.350, +1.430 ns; the reset bypass +1.568 ns
     - +0.340, +2.047 ns; the reset bypass +1.704 ns (bars: the guard band, +0.25 and +0.50 ns)
   * - hold, fast and slow corners
     - +0.104, +0.380 ns
     - +0.121, +0.375 ns (bars +0.086, +0.322 ns)
   * - port groups, worst slack of each (path report, ``make reports``)
     - setup ``if_*`` +3.209, ``bb_*`` +1.637, ``cmd_*`` +5.379, ``cmd_ready`` +5.733, ``rpt_*`` +6.623,
       ``rpt_ready`` +4.974 ns; hold ``if_*`` +0.167, ``bb_*`` +0.742, ``cmd_*`` +0.214, ``cmd_ready`` +0.453,
       ``rpt_*`` +0.218 (sign-off +0.222), ``rpt_ready`` +0.254 ns
     - setup ``if_*`` +3.208, ``bb_*`` +1.634, ``cmd_*`` +5.379, ``cmd_ready`` +5.721, ``rpt_*`` +6.625,
       ``rpt_ready`` +5.005 ns; hold ``if_*`` +0.151, ``bb_*`` +0.794, ``cmd_*`` +0.205, ``cmd_ready`` +0.448,
       ``rpt_*`` +0.198 (sign-off +0.201), ``rpt_ready`` +0.274 ns
   * - release 1.0's port margins (run signoff-3)
     - every group keeps its margin
     - every group keeps its margin; the closest are ``cmd_*`` setup (+5.379 against 5.373 ns) and ``rpt_*`` output
       hold (+0.198 in the path report and +0.201 in sign-off, against 0.198 ns)
   * - fill timed as grounded metal, worst setup change of ``dsp_clk`` in ``func`` and of ``fabric_clk`` in
       ``shift``; slack left (``make reports``)
     - 0.251, 0.312 ns; +0.088, +1.242 ns
     - 0.256, 0.433 ns; +0.034, +1.276 ns (shares of the band: 0.094, 0.292 ns)
   * - largest signal slew, slow corner
     - 0.733 ns
     - 0.715 ns (``rebuffer2424/A``)
   * - ``dsp_clk`` skew and mean latency, slow corner; port skew
     - 0.192, 2.119 ns; 0.116 ns
     - 0.271, 2.346 ns (aim: skew under 0.2 ns); 0.136 ns
   * - ``fabric_clk`` register arrivals, slow corner (flow's clock report)
     - 0.630 to 0.790 ns
     - 0.610 to 0.750 ns
   * - global-route overflow; usage of the network region's tracks
     - 0; 18.3%
     - 0; 17.9%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.094%, 0.047%
     - 0.044%, 0.037%
   * - spare cells: groups, cells with their ties, farthest register from a group
     - 88, 1,320, 140.6 um
     - 86, 1,290, 139.4 um
   * - scan chains, ``dsp_clk`` and ``fabric_clk``
     - 1,069 or 1,070 each, 357
     - 1,070 each, 360
   * - wire length
     - 4.727 m
     - 4.657 m

The cell area is back under its aim. The new tree has a later mean ``dsp_clk`` latency (2.346 ns) and a wider
register spread (0.271 ns against 0.192 ns), so the skew aim that release 1.4.2 met is missed again; the flow's own
clock report gives register arrivals of 2.155 to 2.420 ns. No trial of this release aimed at the tree, and the skew
stays open with the power, 1.17 mW over its aim.

The release run
---------------

A fresh clone of commit 0e8de40 with an empty build folder ran ``make release`` in 50 minutes: synthesis, the
layout to the filled GDS, the hand-off views with the abstract, its check and the spare table, the sign-off command
with ``--release``, the project's own checks with their broken copies, the kit's density rules as a record beside
the verdict, a second stream of the final DEF, the layer comparison with its broken copy, and the release record.
Commit 0e8de40 is commit 3349422 with run signoff-19's figures in the run table, and its final DEF equals run
signoff-19's byte for byte (SHA-256 ``9cccfa663444602d...``), so every figure of that run is this release's.

The verdict is SIGNOFF PASS at the release bars: 31 checks passed and 3 had nothing to judge. ``lock`` is one of the
three, because the clone had no locked copy of the specification beside it; run signoff-19 compared it (3 of 3).
``record`` held the run's figures to run signoff-19's in ``runs/signoff.csv`` (17 of 17). ``faults`` planted the
eight faults, and each failed the bench. ``mutants`` passed without the extra benches, with survivors 29, 31, 34 and
93; survivor 29 is the one that the extra bench ``link_reset`` catches outside a release (run record function-4).

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  faults       8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_core: 31 passed; not applicable: lock, frozen, levels

The record's hand-off files (``build/release/record.rst``, written by ``scripts/release_record.py``):

.. code-block:: text

   trk_core.gds        150468578  0f7daf2da516c3d1bb35d19013b848d9bed3802a515f8a2d03a86c5e171a740c
   trk_core.v           16607615  7c759d43f2eaead2e1ead6da572eee5d5a7cd5f1a4a11fd84a5a5652d49a7a0f
   trk_core_func.sdc      138573  dfe5d0d565f249acfa8d8e28019dc380adee3dfcc6d94ec6132c0b79ffaa9379
   trk_core_shift.sdc     144574  ce606bb621817644162317a8a61a52684bb1337c965d74efee9e8acb41a137c9
   trk_core_slow.spef  112236739  d2799ed910842fc85e78b3d4537d7fe431f358f2daf5c1aaf529ef905b595e69
   trk_core_fast.spef  112236739  c391cfd07557a0c5f25fc59df853f836f7b5f173ee3e6010026e6db2c58e3548
   trk_core.lef            94277  23a841976e985f35ae44293ac32b5725bb0f8085441d2baa6b61842efba7384d
   trk_core_slow.lib      477172  9577e0acfb67f76cadd060a353ca373428e62a3e70b95f9af175908ff347ca07
   trk_core_fast.lib      483395  10acc2c6d24552cffcf2ca7e7cd0f115b9db14131bb759dd18da3bef71db9bdf

In the same run the project's own checks passed and each broken copy failed, the density record met every rule but
TM2.c (the chip's, on ``signoff/pending``) and refused both of its bad inputs, a second stream of the final DEF gave
the same GDS record by record, before and after fill, and the layer comparison found no mask changed between the GDS
and itself and failed on the copy with one Activ box more.

Release 1.4.2 stays buildable from its commit, 00a2309.

Missed aims and open items
--------------------------

- Power at the workload is 61.17 mW against the aim of 60.0 mW.
- The ``dsp_clk`` skew is 0.271 ns against the aim of 0.2 ns.
- The density fill timed as grounded metal costs 0.256 ns in ``func``, and ``func`` keeps +0.034 ns with it, under
  the guard band of +0.25 ns; in ``shift`` 0.433 ns, with +1.276 ns left. The shares of the band are 0.094 and 0.292
  ns.
- The ``rpt_*`` output hold stands exactly at release 1.0's margin in the path report (+0.198 ns) and 3 ps over it in
  sign-off.
- The ECO reads an output's setup at the fast corner and its hold at the slow corner too high (design review R7-2).

Not checked here: the kit's extra DRC rules, which the block's configuration leaves out, and the SRAMs' insides in
DRC and LVS, as in every release.
