release-1.4.1: every port group at release 1.0's margins, from a new ECO on release 1.4's flow
=============================================================================================

Release 1.4.1 is release 1.4's flow up to the routed database, with the ECO that run record ports-1 arrived at: hold
paths counted under their margins where the margins' constraints put them, the output groups timed from the clock
arrival that sign-off reads, a last trim and a hold padding step on the port paths behind the rounds, and a hold
repair that keeps the setup margin. Run signoff-13 is the whole sign-off with ``--record`` of commit b1ed09d's
layout in the project's checkout; a second build of the same layout from a later commit, whose files differ only in
settings that keep their values and in documents, gave the same final DEF (SHA-256 ``2002a786b1a81b1e...``).

Run signoff-13
--------------

SIGNOFF PASS with every check run: 31 passed, and ``frozen``, ``levels`` and ``record`` had nothing to judge
(``record`` wrote the 15 figures to ``runs/signoff.csv``). ``lock`` compared the specification's limits (3 of 3),
and ``faults`` planted the four faults of the clipping status in copies of the project, each of which failed the
bench.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  faults       4 of 4 items passed
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_core: 31 passed; not applicable: frozen, levels, record

   setup/func/slow_1p08V_125C          0.36175 ns  u_cic/out_q[1] to u_snr/half_sum[31] (in gen_channel[0].u_channel)
   setup/shift/slow_1p08V_125C         1.3523 ns   u_cmd_fifo/store[17] to u_cmd_rx/state[1]
   output_setup/shift/slow_1p08V_125C  1.0887 ns   dsp_rst_n to cmd_ready
   hold/func/fast_1p32V_m40C           0.11527 ns  u_acq/u_butterfly/bank_data[65] to spare_063_sdfrbpq_1_0/SCD
   output_hold/func/fast_1p32V_m40C    0.20912 ns  u_rpt_framer/rpt_data[20] to rpt_data[20]

Against release 1.4
-------------------

Release 1.4's figures are those of run signoff-12, and release 1.4.1's those of run signoff-13, unless the row names
``make reports`` (the flow's extraction, on the same DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.4
     - release 1.4.1
   * - cells synthesized; placed; placed besides the spares and their ties
     - 66,758; 81,177; 79,872
     - 66,758; 81,210; 79,905 (aim at most 80,700)
   * - cell area without the SRAMs
     - 1,196,746 um2
     - 1,197,145 um2 (aim at most 1,200,000)
   * - power at the workload: total, clock network, registers, logic, SRAMs
     - 60.14, 12.11, 31.32, 14.48, 2.23 mW
     - 60.14, 12.11, 31.18, 14.62, 2.23 mW (aim at most 60.0)
   * - setup, ``func`` and ``shift``, slow corner
     - +0.602, +1.352 ns
     - +0.362, +1.352 ns; the ``shift`` mode's port-to-port reset bypass +1.089 ns (bars: the guard band, +0.25 and
       +0.50 ns)
   * - hold, fast and slow corners
     - +0.115, +0.366 ns
     - +0.115, +0.366 ns (bars +0.086, +0.322 ns)
   * - port groups, worst slack of each (path report, ``make reports``)
     - setup ``if_*`` +3.191, ``bb_*`` +1.809, ``cmd_*`` +5.379, ``cmd_ready`` +5.802, ``rpt_*`` +6.671,
       ``rpt_ready`` +4.957 ns; hold ``if_*`` +0.174, ``bb_*`` +0.710, ``cmd_*`` +0.200, ``cmd_ready`` +0.411,
       ``rpt_*`` +0.190 (sign-off +0.193), ``rpt_ready`` +0.277 ns
     - setup ``if_*`` +3.203, ``bb_*`` +1.648, ``cmd_*`` +5.431, ``cmd_ready`` +5.686, ``rpt_*`` +6.642,
       ``rpt_ready`` +5.001 ns; hold ``if_*`` +0.146, ``bb_*`` +0.766, ``cmd_*`` +0.215, ``cmd_ready`` +0.464,
       ``rpt_*`` +0.211 (sign-off +0.209), ``rpt_ready`` +0.273 ns
   * - release 1.0's port margins (run signoff-3)
     - setup ``if_*`` 3.185, ``bb_*`` 1.611, ``cmd_*`` 5.373, ``cmd_ready`` 5.620, ``rpt_*`` 6.612, ``rpt_ready``
       4.848 ns; hold 0.137, 0.416, 0.151, 0.241, 0.198, 0.187 ns
     - the same; every group keeps its margin
   * - fill timed as grounded metal, worst setup change, ``func`` and ``shift``; slack left (``make reports``)
     - 0.199, 0.380 ns; +0.384, +0.830 ns
     - 0.200, 0.382 ns; +0.107, +0.698 ns (shares of the band: 0.094, 0.292 ns)
   * - largest signal slew, slow corner
     - 0.729 ns
     - 0.728 ns (``gen_scan_out[0].u_scan_out/u_cell/A``)
   * - ``dsp_clk`` skew and mean latency, slow corner; port skew
     - 0.341, 2.356 ns; 0.198 ns
     - 0.341, 2.356 ns (aim: skew under 0.2 ns); 0.198 ns
   * - ``fabric_clk`` register arrivals, slow corner (flow's clock report)
     - 0.740 to 0.935 ns
     - 0.735 to 0.945 ns
   * - global-route overflow; region usage
     - 0; 17.9% of the tracks over the die
     - 0; 17.9%
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.048%, 0.050%
     - 0.048%, 0.050%
   * - spare cells: groups, cells with their ties, farthest register from a group
     - 87, 1,305, 146.8 um
     - 87, 1,305, 146.8 um
   * - wire length
     - 4.669 m
     - 4.669 m

The cells that the layout adds
------------------------------

The cell report (``make reports``) of this layout, against the synthesized netlist:

.. code-block:: text

   cells placed (fill cells and SRAMs aside, no taps)     81210
   spare cells and their ties, added on purpose            1305
   added besides the spares, net, by category:           +13147
     setup repair buffers                                 +9204
     design-rule buffers                                  +2124
     hold cells                                           +1696
     clock-tree buffers and gates                         +1486
     scan additions                                       +1179
     reset-tree buffers                                    +520
     tie cells                                             +295
     port buffers                                          +163
     antenna diodes                                          +2
     buffers and inverters removed                        -3522

   Hold cells by the endpoints they serve
   group                                                 cells  delay     pins  area_um2
   ports                                                   283    145     3318    3296.8
   SRAM inputs                                             791    274     1195    8108.6
   other                                                   127      6      162     967.1
   scan paths (SCD pins, scan_in and scan_out ports)       495     40      495    3926.4

Against release 1.4 the ECO adds 34 hold cells, 30 of them on port paths.

.. figure:: release-1.4.1-units.png
   :width: 100%

   Placement of release 1.4.1 coloured by unit, with the added buffers, the hold cells and the spare groups
   (``make reports``).

The aims that were missed
-------------------------

- ``dsp_clk`` skew is 0.341 ns against an aim under 0.2 ns, as in release 1.4. The late registers hang behind the
  bank gates' copies, each a gate, a buffer and eight registers about 0.2 ns after the mean; the early ones on the
  root tree's shortest leaves. A skew bound of 0.10 ns for the tree builder halved the register spread in trial
  skew_10 (run record ports-1) but left an ``if_*`` setup path 1 ps under its margin; it is not in this release.
- Power at the workload is 60.14 mW against 60.0 mW; registers (31.2 mW) and the clock network (12.1 mW) are most of
  it. Three trials aimed at it (run record ports-1): pricing power in placement and the repairs reached 60.03 mW
  with the clock missed by 0.81 ns, and slack spent for area and power and a tree of smaller buffers each cost power
  in the repairs that they set off (62.63 and 63.53 mW).
- The fill timed as grounded metal costs 0.200 ns in ``func`` and 0.382 ns in ``shift``, over the shares of the band,
  and ``func`` keeps +0.107 ns with the fill in, under the band. The worst path runs from a CIC output register
  through a 0.67 ns delay cell that the ECO's hold repair put there for a ``bb_*`` output's hold, on a branch shared
  with the SNR estimator. A hold repair that keeps 0.30 ns of setup (trial hold_keep) kept +0.267 ns with the fill,
  but the port padding then left one port margin short by a picosecond or five. Four fill trials (run record
  ports-1) moved the fill away from the wires: three fell under the kit's minimum density, and the one that met it,
  0.8 um on Metal3 and Metal4, took the losses to 0.178 and 0.355 ns.

The release run
---------------

A fresh clone of commit b4c228e with an empty build folder and no other folder beside it ran ``make release``:
synthesis, the layout to the filled GDS, the hand-off views with the abstract, its check and the spare table, the
sign-off command with ``--release``, the project's own checks with their broken copies, the kit's density rules as a
record beside the verdict, a second stream of the final DEF, the layer comparison with its broken copy, and the
release record. Commit b4c228e differs from b1ed09d in documents, in trial settings and in two settings that keep
the values that b1ed09d's flow used, and its final DEF equals the one of run signoff-13 byte for byte (SHA-256
``2002a786b1a81b1e...``), so every figure of that run is this release's.

The verdict is SIGNOFF PASS at the release bars: 31 checks passed and 3 had nothing to judge. ``lock`` is one of the
three, because the clone had no locked copy of the specification beside it; run signoff-13 compared it (3 of 3).
``faults`` planted the four faults of the clipping status, and each failed the bench. ``mutants`` passed with the
three survivors that run record function-2 accounts for (numbers 30, 33 and 93).

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   SIGNOFF PASS trk_core: 31 passed; not applicable: lock, frozen, levels

The record's hand-off files (``build/release/record.rst``, written by ``scripts/release_record.py``):

.. code-block:: text

   trk_core.gds        150280384  53724cce7bcf3b21fee50367034fa4ed7d05007e3ccd7c20c8eac52f2d551e5b
   trk_core.v           16585095  b325d21ebdfd0148ca1eda5346637ee6d141cf516aa7969aec1756675b0ed3f9
   trk_core_func.sdc      133312  bdfd540044fefea74c7877da921552128f3abcc6bf23757999bb1974699b0635
   trk_core_shift.sdc     138265  c6e574db836ad70a0c214980fe6c59010021a2d81f5b566c25d97eeaff74fe2c
   trk_core_slow.spef  112327064  88fda09f8655317622083cbca40112f75409816fb10e230038f4b1a36cc176fb
   trk_core_fast.spef  112327064  c2b4c22db7d86e739a634d9db7dd5f9bc15a6d70c84702c8792cfbc769adaf4e
   trk_core.lef            93615  f88a1e288b4b6ed64e068db4b75e3d8b26770cd50966c969b30b95271318eb3f
   trk_core_slow.lib      473817  b3bb2ef9ee8cea2aebed46353f33166fb017a6090badd3f360bab6ef953cbc7c
   trk_core_fast.lib      478786  a92beb8a2b4d0b5cd6d9b73b1e501291d1b6d437bb9794a5255b61615eb8b8f2

The two SDC files are release 1.4's byte for byte. In the same run the project's own checks passed and each broken
copy failed, the density record met every rule but TM2.c (the chip's, on ``signoff/pending``) and refused both of
its bad inputs, a second stream of the final DEF gave the same GDS record by record, before and after fill, and the
layer comparison found no mask changed between the GDS and itself and failed on the copy with one Activ box more.

Release 1.4 stays buildable from its commit, f832b1a.
