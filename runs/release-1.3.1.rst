release-1.3.1: the clipping status as a metal-only change on release 1.3, from one clean run at the release bars
==============================================================================================================

A fresh clone of commit 0cf153b with an empty build folder and no other folder beside it ran ``make release`` in
61 minutes. It first made release 1.3 as in run record release-1.3: synthesis, the layout to the filled GDS, the
views, sign-off with ``--release``, the project's own checks, the density record and the GDS's repeat. Then it made
release 1.3.1: release 1.3's DEF and GDS checked against release 1.3's record, the patched copy
and its synthesis, the gate-level patch, the route of the changed nets, their wires into the database, the change's
views and GDS, the layer comparison with its broken copy, the patched model's cases, the change's sign-off with
``--release``, the scan shift and four-state checks of the changed netlist, and the change's release record.

Both verdicts are SIGNOFF PASS at the release bars. ``lock`` had nothing to judge in either, because the clone had no
locked copy beside it; the sign-off runs of the project's own checkout compare it (run signoff-11: ``lock``, 2 of 2).

.. code-block:: text

   SIGNOFF PASS trk_core: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  frozen       10 of 10 items passed, 328 s
   PASS  equiv        6 of 6 items passed, 183 s
   PASS  rtl          7 of 7 items passed, 831 s
   PASS  gatesim      22 of 22 items passed, 260 s
   PASS  faults       4 of 4 items passed, 41 s
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_core_eco: 32 passed; not applicable: lock, levels

Release 1.3's database before the patch
---------------------------------------

The run rebuilt release 1.3's layout from release 1.3's sources and flow, and its DEF and GDS equal release 1.3's
record byte for byte (``make eco-base``, ``eco/release-1.3.sha256``):

.. code-block:: text

   final.def: OK      (SHA-256 00eded943d6d3736...)
   final.gds: OK      (SHA-256 147be55d9ca01432...)

Release 1.3's own verdict, views, checks and density record in this run are those of run record release-1.3, figure
for figure (its ``record`` check, 17 of 17).

The change
----------

The gate-level patch moved 68 pins of 25 spare cells in 10 groups and of two release 1.3 cells
(``u_cmd_rx/_2250_`` and ``u_cmd_rx/op_data[0]``), created 23 nets, and routed 59 nets on Metal1 to Metal3 with every
other net held; no held net was in the way. ``frozen`` found no cell added, removed, resized or moved, the pins, the
outline and the clock tree unchanged and no wire or via from Via3 up changed, and reports 59 nets rerouted. The
change's DEF and GDS equal those of run signoff-11 and of the density record (SHA-256 ``7b8bb79f9bef22e5...`` and
``941488f86042a2a4...``).

The masks that changed, from the layer-by-layer comparison of the two releases' GDS (``build/eco/gds_layers.txt``,
shown here with the unchanged layers shortened); the same script failed on a copy with one Activ box more
(``FAIL Activ.drawing 1/0 changed: cell trk_core``):

.. code-block:: text

   layer                    gds      shapes before   shapes after   status
   Activ.drawing              1/0               947            947   same
   Activ.filler               1/22             2203           2203   same
   Metal1.drawing             8/0              2352           2400   changed
   Metal1.filler              8/22            85200          85197   changed
   Metal2.drawing            10/0            414292         414587   changed
   Metal2.filler             10/22           116895         116815   changed
   Via1.drawing              19/0               279            279   changed
   Via2.drawing              29/0               252            252   changed
   Metal3.drawing            30/0            229706         229870   changed
   Metal3.filler             30/22           108110         107908   changed
   Via3.drawing              49/0               261            261   same
   Metal4.drawing            50/0             62022          62022   same
   Metal5.drawing            67/0             50090          50090   same
   TopMetal1.drawing        126/0               229            229   same
   masks changed: Metal1 (8), Metal2 (10), Via1 (19), Via2 (29), Metal3 (30)
   gds_layers: only Metal1,Via1,Metal2,Via2,Metal3 may have changed, and nothing else did

Five masks are new: Metal1, Via1, Metal2, Via2 and Metal3. Every base layer and Via3, Metal4, Via4, Metal5, TopVia1 and
TopMetal1 are release 1.3's; the fill of Activ, Metal4, Metal5 and TopMetal1 is release 1.3's shape for shape.

The patched model wrote release 1.3's ten cases byte for byte as the locked copies hold them and ``clip_status`` as
the patch holds it (``make eco-cases``). The four faults planted in the new logic each failed the bench
(``faults``, 4 of 4): a lost set, a lost clear, a set from a reload and a lost DSP reset. The scan shift through
the changed routed netlist passed all eight chains (1,069 or 1,070 flip-flops in the seven ``dsp_clk`` chains, 356
in the ``fabric_clk`` one, as in release 1.3, the two used spares among them), the four-state check of its outputs
after reset passed, and its broken copy failed on ``rpt_valid`` alone.

Views
-----

The GDS, the netlist and the parasitics are new. The LEF abstract and both SDC files are release 1.3's byte for byte
(SHA-256 ``442a1e90...``, ``c0da5bba...`` and ``153d96dd...``, as in run record release-1.3), and ``rebuilt`` holds the
Liberty models to release 1.3's within 1%: the largest change of a value is 0.37 ps, in the slow model. The spare table of
release 1.3.1 is ``views/eco/trk_core_spares.csv`` (SHA-256 ``179ba2870dd1dbf5...``), which ``rebuilt`` held to the
rebuilt one; the generated list of hand-off files below leaves it out.

.. code-block:: text

   spares used by the patch: 25 cells in 10 groups (spare_017, spare_027, spare_044, spare_047, spare_055, spare_056,
     spare_067, spare_075, spare_076, spare_078)
     sg13g2_a21oi_1           used   2  left   85
     sg13g2_buf_2             used   4  left   83
     sg13g2_dlygate4sd3_1     used   0  left   87
     sg13g2_inv_1             used   3  left  171
     sg13g2_mux2_1            used   2  left   85
     sg13g2_nand2_1           used   9  left  165
     sg13g2_nor2_1            used   3  left  171
     sg13g2_o21ai_1           used   0  left   87
     sg13g2_sdfrbpq_1         used   2  left   85

Against release 1.3
-------------------

Sign-off's figures of this run equal those of run signoff-11 (``record``, 17 of 17), and release 1.3's those of run
signoff-9. The port groups are from the path report of each layout (``flow/path_report.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - release 1.3.1
   * - setup, ``func``, slow corner
     - +0.657 ns
     - +0.657 ns (0.2 ps less)
   * - setup, ``shift``, slow corner
     - +2.136 ns
     - +2.136 ns
   * - hold, fast and slow corners
     - +0.110, +0.344 ns
     - +0.110, +0.344 ns
   * - port groups, worst slack of each (path report)
     - setup ``if_*`` +3.215, ``bb_*`` +1.937, ``cmd_*`` +5.435, ``rpt_*`` +6.665 ns; hold ``if_*`` +0.172,
       ``bb_*`` +0.684, ``cmd_*`` +0.216, ``rpt_*`` +0.209 ns
     - ``bb_*`` setup +1.938 ns; every other group as release 1.3
   * - port skew; ``dsp_clk`` skew and latency
     - 0.139 ns; 0.199, 2.249 ns
     - the same; the tree is release 1.3's
   * - power at the workload
     - 62.295 mW
     - 62.299 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.052%, 0.050%
     - the same
   * - routed wire, Metal1 / Metal2 / Metal3 / Metal4 / Metal5
     - 0 / 954.28 / 1,450.71 / 1,192.69 / 1,200.98 mm
     - 0.04 / 956.89 / 1,453.45 / 1,192.69 / 1,200.98 mm
   * - vias
     - 651,256
     - 651,444
   * - placed cells; registers of the RTL
     - 89,533; 7,755
     - 89,533; 7,757 (two spare flip-flops made registers)
   * - synthesized cells (the RTL's own synthesis)
     - 66,612
     - 66,758
   * - coverage, lines and branches; mutants
     - 99.6%, 95.5%; 28 of 30, 19 of 20
     - 99.6%, 95.5%; 28 of 30, 19 of 20, and 4 of 4 planted faults
   * - masks made again
     - every mask
     - Metal1, Via1, Metal2, Via2, Metal3

What was not checked in this run: the kit's density deck on release 1.3.1's GDS, which ran beside it on the same GDS
(``make eco-density``: every rule met but TM2.c, the chip's), the fill's timing bound of ``make reports``, and the kit's
extra DRC rules, as for release 1.3. The record that the release wrote for the change follows, as generated.

.. Generated by scripts/release_record.py from build/signoff/eco_release/report.json; do not edit. Command:
   python3 scripts/release_record.py --release --config signoff/trk_core_eco.toml --views build/eco/views --output build/release/record_eco.rst build/signoff/eco_release/report.json

Sign-off 1.6d of ``trk_core_eco`` (top ``trk_core``), with the release bars: **SIGNOFF PASS**, 32 of 34 checks passed, 2 had nothing to judge and 0 did not pass.

.. list-table:: Checks
   :header-rows: 1
   :widths: 12 6 10 8 64

   * - Check
     - Status
     - Items passed
     - Time (s)
     - Notes
   * - ``lock``
     - N/A
     - none
     - 0
     - there is no locked copy beside the clone, so nothing was compared [folder left out]
   * - ``design``
     - PASS
     - 14 of 14
     - 3
     -
   * - ``bench``
     - PASS
     - 15 of 15
     - 17
     -
   * - ``coverage``
     - PASS
     - 3 of 3
     - 288
     - 69 points in constant functions, or in code that constants switch off, are not counted
   * - ``mutants``
     - PASS
     - 2 of 2
     - 168
     - * survivor 30 (all): build/eco/src/rtl/sync_2ff.sv:13: u_rpt_fifo.u_rd_gray_sync.stage is never reset
       * survivor 33 (all): build/eco/src/rtl/scan_out_gate.sv:8: gen_channel[0].u_channel.u_monitor.gen_slot[0].u_slot_gate.test_enable inverted at pin A of gen_scan_out[0].u_scan_out.u_cell
       * survivor 93 (control): build/eco/src/rtl/update_monitor.sv:152: 'latency_clear \|\| latency > latency_max' stuck at 1, in the logic of gen_channel[0].u_channel.u_monitor.latency_max
   * - ``gatesim``
     - PASS
     - 22 of 22
     - 260
     -
   * - ``size``
     - PASS
     - 2 of 2
     - 16
     -
   * - ``equiv``
     - PASS
     - 6 of 6
     - 183
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - ``rtl``
     - PASS
     - 7 of 7
     - 831
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
       * not a full proof: 486 of 25289 compare points rest on 20000 random cycles (gen_channel[0].u_channel.u_cic.comb[100], gen_channel[0].u_channel.u_cic.comb[101], gen_channel[0].u_channel.u_cic.comb[102] and 483 more)
   * - ``structure``
     - PASS
     - 6 of 6
     - 62
     -
   * - ``crossings``
     - PASS
     - 5 of 5
     - 132
     - * mode shift only shifts scan chains, and was not searched
       * an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
       * structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - ``frozen``
     - PASS
     - 10 of 10
     - 328
     -
   * - ``placement``
     - PASS
     - 3 of 3
     - 55
     -
   * - ``macros``
     - PASS
     - 15 of 15
     - 198
     -
   * - ``grid``
     - PASS
     - 7 of 7
     - 86
     -
   * - ``routing``
     - PASS
     - 6 of 6
     - 566
     - * the router's checker skips some LEF58_ENCLOSURE rules of the LEF
       * nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - ``antenna``
     - PASS
     - 1 of 1
     - 86
     -
   * - ``power``
     - PASS
     - 4 of 4
     - 454
     - activity comes from a run without cell delays, so glitch power is left out
   * - ``ir``
     - PASS
     - 2 of 2
     - 581
     - static, with ideal supplies: VDD over its 56 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1
   * - ``drc``
     - PASS
     - 3 of 3
     - 863
     - * black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
       * the kit's extra rules were not run: this is a release of over 10,000 cells
       * density was not checked
   * - ``lvs``
     - PASS
     - 12 of 12
     - 828
     - black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   * - ``corners``
     - PASS
     - 12 of 12
     - 139
     - IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   * - ``parasitics``
     - PASS
     - 3 of 3
     - 127
     -
   * - ``slack``
     - PASS
     - 42 of 42
     - 137
     -
   * - ``clocks``
     - PASS
     - 16 of 16
     - 245
     -
   * - ``electrical``
     - PASS
     - 19 of 19
     - 128
     -
   * - ``sdc``
     - PASS
     - 21 of 21
     - 252
     -
   * - ``constrained``
     - PASS
     - 19 of 19
     - 245
     -
   * - ``exceptions``
     - PASS
     - 3 of 3
     - 253
     -
   * - ``rebuilt``
     - PASS
     - 6 of 6
     - 0
     -
   * - ``levels``
     - N/A
     - none
     - 0
     - no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - PASS
     - 7 of 7
     - 0
     -
   * - ``faults``
     - PASS
     - 4 of 4
     - 41
     - the project is over 3 GB, so its copies lack 78 built files of over 1 MB; a fault's needs = [paths] adds some
   * - ``record``
     - PASS
     - 17 of 17
     - 0
     -

.. list-table:: Figures against their targets
   :header-rows: 1
   :widths: 30 12 16 30 6

   * - Figure
     - Value
     - Target
     - Source
     - Status
   * - ``synth_cells``
     - 66,758
     - at most 68,000
     - specification (``cells``)
     - met
   * - ``ir_drop_pct``
     - 0.051917
     - at most 2
     - specification (limit ``ir_drop_pct``)
     - met
   * - ``period_dsp_clk_ns``
     - 7.2727
     - at most 7.2727
     - specification (clock ``dsp_clk``)
     - met
   * - ``period_fabric_clk_ns``
     - 16
     - at most 16
     - specification (clock ``fabric_clk``)
     - met
   * - ``bench_loop_update_cycles``
     - 11
     - at most 16
     - goal
     - met
   * - ``bench_acq_block_cycles``
     - 5,128
     - at most 5,400
     - goal
     - met
   * - ``die_area_um2``
     - 3,409,784
     - at most 3,410,000
     - goal
     - met
   * - ``cells_added``
     - 0
     - at most 0
     - goal
     - met
   * - ``cells_removed``
     - 0
     - at most 0
     - goal
     - met
   * - ``cells_resized``
     - 0
     - at most 0
     - goal
     - met
   * - ``cells_moved``
     - 0
     - at most 0
     - goal
     - met
   * - ``setup_slack_ns``
     - 0.65705
     - at least 0
     - ``slack`` check
     - met
   * - ``hold_slack_ns``
     - 0.11012
     - at least 0
     - ``slack`` check
     - met

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Bytes
     - SHA-256
   * - ``build/eco/views/trk_core.gds``
     - 154707574
     - ``941488f86042a2a4a6734f87493c60890e29780a314563d0d7878aaf9dace662``
   * - ``build/eco/views/trk_core.v``
     - 17195614
     - ``e4cd0aa38647152feb9cd08fab47acd1171c6c8afeb18b93cb1ecb3e5e413b35``
   * - ``build/eco/views/trk_core_func.sdc``
     - 133476
     - ``c0da5bba6d9f4462f97e814d228ce91c3c5c7f3833ce23dae122809ac9d01ce9``
   * - ``build/eco/views/trk_core_shift.sdc``
     - 138463
     - ``153d96dd0ebb0da72631d28968211777bb54d6322147d85232f36736b60e29f0``
   * - ``build/eco/views/trk_core_slow.spef``
     - 122487963
     - ``70080edb6f7b23e1a414881b3b2c048bd01006d7fbda4073e57fd597b729fde9``
   * - ``build/eco/views/trk_core_fast.spef``
     - 122487963
     - ``7c87f1e8545217be51b88d96ca6b051dafb95528a2a2df3178de1c407699f4b4``
   * - ``build/eco/views/trk_core.lef``
     - 93400
     - ``442a1e90919a6f50ca75945cbd9e89077ef6cdd43afb2e26439476fff3dc90a4``
   * - ``build/eco/views/trk_core_slow.lib``
     - 478356
     - ``4c5b9178267e3e710a5699d60e15f21c92deb09c651978fc609828877593c81a``
   * - ``build/eco/views/trk_core_fast.lib``
     - 493550
     - ``0d79d503f2622cb701e200f58d4989ea2508728a320312317c4a0020bc73eba1``

The hand-off GDS is the one that sign-off judged (``build/eco/pnr/final.gds``, the same SHA-256).

Not run:

* ``lock`` had nothing to judge: there is no locked copy beside the clone, so nothing was compared [folder left out]
* ``levels`` had nothing to judge: no macro is a hardened block with a gds and no netlist
