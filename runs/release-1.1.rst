release-1.1: the placement by unit, from one clean run at the release bars
========================================================================

A fresh clone of commit 83c2f40 with an empty build folder ran ``make release`` in 86 minutes: synthesis, the
layout to the filled GDS, the hand-off views, the sign-off command with ``--release``, the project's own checks with
their broken copies, the kit's density rules as a record beside the verdict, a second stream of the final DEF, and
the release record. The final DEF and the filled GDS equal those of run signoff-6 byte for byte, and the committed
views equalled the rebuilt ones (``rebuilt``, 5 of 5), so release 1.1 is the layout of signoff-6. The recorded
figures of signoff-6 matched this run's (``record``, 17 of 17).

The verdict is SIGNOFF PASS at the release bars: 31 checks passed and 3 had nothing to judge. The kit's extra DRC
rules are left out of every release of over 10,000 cells.

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  slack        42 of 42 items passed, 281 s
   PASS  clocks       16 of 16 items passed, 505 s
   PASS  power        4 of 4 items passed, 826 s
   PASS  ir           2 of 2 items passed, 1077 s
   PASS  routing      6 of 6 items passed, 1189 s
   PASS  lvs          12 of 12 items passed, 1714 s
   PASS  drc          3 of 3 items passed, 1802 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_core: 31 passed; not applicable: frozen, levels, faults

The density deck ran on the same GDS in a run of its own (``make density``): all 37 of its rules were met but TM2.c,
the global TopMetal2 density, which is the chip's, since the block draws nothing on TopMetal2. The record below gives
them rule by rule. The density record's script refused both of its bad inputs in the same run. A second stream and
fill of the final DEF (``make gds-repeat``) equalled the hand-off GDS record for record:

.. code-block:: text

   gds_diff: 10801426 and 10801426 records
   gds_diff: PASS the streams are equal record by record     (cells, before fill)
   gds_diff: 14261286 and 14261286 records
   gds_diff: PASS the streams are equal record by record     (filled, the hand-off GDS)

``make reports`` on this run's layout afterwards gave the same cell, path, unit and fill-timing reports as run
signoff-6, byte for byte; the rows below that name it come from them. The project's own checks all passed in the
same run: the floorplan check (102 items) and its damaged copies, the
region usage check (no overflow, and its four bad router logs refused), the scan shift of the placed and of the
routed netlist, the four-state reset check, and each broken copy failed as it must.

Against release 1.0
-------------------

The RTL, the outline, the pins, the macros, the keep-out and the TopMetal1 straps are release 1.0's. The units are
placed along the data flow (specification, section Floorplan), and the ECO holds every margin of release 1.0. Run
record signoff-6 gives every figure of the same layout beside release 1.0's, with the port groups and their worst
paths; the main ones, from this run unless the row says otherwise:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (run release-1.0, layout of signoff-3)
     - release 1.1 (this run)
   * - power at the workload, typical corner
     - 73.77 mW
     - 73.18 mW (-0.8%; the aim was -5%)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 14.92 / 42.50 / 14.11 / 2.24 mW
     - 14.37 / 42.52 / 14.05 / 2.23 mW
   * - routed wirelength
     - 4,676,177 um
     - 4,619,523 um (-1.2%)
   * - dsp_clk skew and mean latency, slow corner
     - 0.253 ns, 1.904 ns
     - 0.171 ns, 1.911 ns (aim: skew under 0.2 ns, met)
   * - setup slack ``func`` / ``shift``, slow corner
     - +0.596 / +2.090 ns
     - +0.755 / +2.426 ns
   * - hold slack, fast / slow corner
     - +0.086 / +0.322 ns
     - +0.118 / +0.389 ns
   * - port groups (12, ``make reports``)
     - 
     - each at least release 1.0's margin
   * - worst baseband output path, register to pin (``make reports``)
     - 2,182 um
     - 211 um (aim: under 0.6 mm, met)
   * - global-route overflow (flow)
     - 0
     - 0
   * - static IR drop, VDD / VSS
     - 0.065 / 0.068%
     - 0.052 / 0.054%
   * - cells placed, of them added by the layout (``make reports``)
     - 77,873, 11,310
     - 77,758, 11,195
   * - GDS SHA-256
     - ``c2cfb315...``
     - ``f604de24...``

The LEF's outline, its 174 pins, its TopMetal1 obstructions and the keep-out's obstructions equal release 1.0's.
Its other obstructions on Metal1 to Metal5 follow the block's own cells and routes, so they differ from release
1.0's; the integration notes tell the chip not to
route over the block below TopMetal2, where the density fill lies in the GDS.

.. figure:: signoff-6-units.png
   :width: 100%

   Placement of the release layout coloured by unit (run signoff-6, the same DEF).

The record that follows was written by the release target and is copied here unchanged.

.. Generated by scripts/release_record.py from build/signoff/release/report.json; do not edit. Command:
   python3 scripts/release_record.py --release --density build/signoff/density.rst --output build/release/record.rst build/signoff/release/report.json

Sign-off 1.6d of ``trk_core`` (top ``trk_core``), with the release bars: **SIGNOFF PASS**, 31 of 34 checks passed, 3 had nothing to judge and 0 did not pass.

.. list-table:: Checks
   :header-rows: 1
   :widths: 12 6 10 8 64

   * - Check
     - Status
     - Items passed
     - Time (s)
     - Notes
   * - ``lock``
     - PASS
     - 3 of 3
     - 0
     -
   * - ``design``
     - PASS
     - 14 of 14
     - 12
     -
   * - ``bench``
     - PASS
     - 14 of 14
     - 58
     -
   * - ``coverage``
     - PASS
     - 3 of 3
     - 229
     - 69 points in constant functions, or in code that constants switch off, are not counted
   * - ``mutants``
     - PASS
     - 2 of 2
     - 306
     - * survivor 12 (all): rtl/peak_search.sv:57: u_acq.u_search.clear stuck at 0 as the condition of 'clear ? '0 : candidate_index', in the logic of u_acq.u_search.new_index
       * survivor 29 (all): rtl/sync_2ff.sv:13: u_rpt_fifo.u_rd_gray_sync.stage is never reset
       * survivor 92 (control): rtl/update_monitor.sv:106: 'latency_clear \|\| latency > latency_max' stuck at 1, in the logic of gen_channel[0].u_channel.u_monitor.latency_max
       * survivor 100 (control): rtl/rpt_tx.sv:271: 'loop_due[c] && !loop_full[c]' inverted as the condition of 'if (loop_due[c] && !loop_full[c]) begin', in the logic of u_rpt_tx.loop_latency
   * - ``gatesim``
     - PASS
     - 20 of 20
     - 399
     -
   * - ``size``
     - PASS
     - 2 of 2
     - 31
     -
   * - ``equiv``
     - PASS
     - 6 of 6
     - 294
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - ``rtl``
     - PASS
     - 7 of 7
     - 1216
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
       * not a full proof: 482 of 25283 compare points rest on 20000 random cycles (gen_channel[0].u_channel.u_cic.comb[100], gen_channel[0].u_channel.u_cic.comb[101], gen_channel[0].u_channel.u_cic.comb[102] and 479 more)
   * - ``structure``
     - PASS
     - 6 of 6
     - 103
     -
   * - ``crossings``
     - PASS
     - 5 of 5
     - 225
     - * mode shift only shifts scan chains, and was not searched
       * an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
       * structure only: Gray coding, pulse widths and the data's stability are left to the bench
   * - ``frozen``
     - N/A
     - none
     - 0
     - the configuration freezes nothing
   * - ``placement``
     - PASS
     - 3 of 3
     - 75
     -
   * - ``macros``
     - PASS
     - 15 of 15
     - 261
     -
   * - ``grid``
     - PASS
     - 7 of 7
     - 124
     -
   * - ``routing``
     - PASS
     - 6 of 6
     - 1189
     - * the router's checker skips some LEF58_ENCLOSURE rules of the LEF
       * nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - ``antenna``
     - PASS
     - 1 of 1
     - 171
     -
   * - ``power``
     - PASS
     - 4 of 4
     - 826
     - activity comes from a run without cell delays, so glitch power is left out
   * - ``ir``
     - PASS
     - 2 of 2
     - 1077
     - static, with ideal supplies: VDD over its 56 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1
   * - ``drc``
     - PASS
     - 3 of 3
     - 1802
     - * black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
       * the kit's extra rules were not run: this is a release of over 10,000 cells
       * density was not checked
   * - ``lvs``
     - PASS
     - 12 of 12
     - 1714
     - black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   * - ``corners``
     - PASS
     - 12 of 12
     - 290
     - IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   * - ``parasitics``
     - PASS
     - 3 of 3
     - 273
     -
   * - ``slack``
     - PASS
     - 42 of 42
     - 281
     -
   * - ``clocks``
     - PASS
     - 16 of 16
     - 505
     -
   * - ``electrical``
     - PASS
     - 19 of 19
     - 274
     -
   * - ``sdc``
     - PASS
     - 21 of 21
     - 506
     -
   * - ``constrained``
     - PASS
     - 19 of 19
     - 505
     -
   * - ``exceptions``
     - PASS
     - 3 of 3
     - 506
     -
   * - ``rebuilt``
     - PASS
     - 5 of 5
     - 2
     -
   * - ``levels``
     - N/A
     - none
     - 0
     - no macro is a hardened block with a gds and no netlist
   * - ``goals``
     - PASS
     - 3 of 3
     - 0
     -
   * - ``faults``
     - N/A
     - none
     - 0
     - no [[fault]] is listed for this run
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
     - 66,563
     - at most 68,000
     - specification (``cells``)
     - met
   * - ``ir_drop_pct``
     - 0.053833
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
   * - ``setup_slack_ns``
     - 0.75543
     - at least 0
     - ``slack`` check
     - met
   * - ``hold_slack_ns``
     - 0.11762
     - at least 0
     - ``slack`` check
     - met

.. list-table:: Hand-off files
   :header-rows: 1
   :widths: 30 12 58

   * - File
     - Bytes
     - SHA-256
   * - ``build/views/trk_core.gds``
     - 154559494
     - ``f604de24661181cdc4a6e364ff262d048e51fdbd56eb5a25f046c158e2b17cb5``
   * - ``build/views/trk_core.v``
     - 16267119
     - ``575b1da1adadfdc387ce26916e64b3a4f7dc3907e4c35cb0dd148ae81273595a``
   * - ``build/views/trk_core_func.sdc``
     - 138081
     - ``833a3fadebff5f2662361f8e14d549cd26aae1a820b48d058ab4b865993b900b``
   * - ``build/views/trk_core_shift.sdc``
     - 144076
     - ``56ac0157d50364641de64e38200aa836dfb9bbfb3248973aec367276bb2f1c5c``
   * - ``build/views/trk_core_slow.spef``
     - 112964260
     - ``a45d69b4de7c9023287753bec49ad924029979c145c2835566d73f5efe4e9a46``
   * - ``build/views/trk_core_fast.spef``
     - 112964260
     - ``f9b497d6a4dfcecd188eb4de99b53380ca33691819dd3cbfdc26d6b2ced5f3be``
   * - ``build/views/trk_core.lef``
     - 550598
     - ``1d625d7bbc47c380fe8788b10820e57c6fae7e854e3af2216c498acb0d9cf11e``
   * - ``build/views/trk_core_slow.lib``
     - 544584
     - ``60cf9e8bd381f742a443c24d584d706ebc7c2b74cd87df6cf0e6a21724fb0dd9``
   * - ``build/views/trk_core_fast.lib``
     - 545890
     - ``e87ea19104e3b3055af1b954ea6a4f4c6169ead38bb2169e6e4992a870edd02d``

The hand-off GDS is the one that sign-off judged (``build/pnr/final.gds``, the same SHA-256).

Not run:

* ``frozen`` had nothing to judge: the configuration freezes nothing
* ``levels`` had nothing to judge: no macro is a hardened block with a gds and no netlist
* ``faults`` had nothing to judge: no [[fault]] is listed for this run

Beside the verdict, not part of it: the kit's density rules on the same GDS, from ``build/signoff/density.rst``.

The kit's density deck ran 37 rules on the GDS in sign-off run ``build/signoff/density`` (configuration ``trk_core_density``, verdict SIGNOFF PARTIAL); its drc check is **OPEN**.

.. list-table:: Density rules
   :header-rows: 1
   :widths: 16 10 74

   * - Rule
     - Markers
     - Result
   * - ``AFil.g``
     - 0
     - met
   * - ``AFil.g1``
     - 0
     - met
   * - ``AFil.g2``
     - 0
     - met
   * - ``AFil.g3``
     - 0
     - met
   * - ``GFil.g``
     - 0
     - met
   * - ``M1.j``
     - 0
     - met
   * - ``M1.k``
     - 0
     - met
   * - ``M2.j``
     - 0
     - met
   * - ``M2.k``
     - 0
     - met
   * - ``M3.j``
     - 0
     - met
   * - ``M3.k``
     - 0
     - met
   * - ``M4.j``
     - 0
     - met
   * - ``M4.k``
     - 0
     - met
   * - ``M5.j``
     - 0
     - met
   * - ``M5.k``
     - 0
     - met
   * - ``M1Fil.h``
     - 0
     - met
   * - ``M1Fil.k``
     - 0
     - met
   * - ``M2Fil.h``
     - 0
     - met
   * - ``M2Fil.k``
     - 0
     - met
   * - ``M3Fil.h``
     - 0
     - met
   * - ``M3Fil.k``
     - 0
     - met
   * - ``M4Fil.h``
     - 0
     - met
   * - ``M4Fil.k``
     - 0
     - met
   * - ``M5Fil.h``
     - 0
     - met
   * - ``M5Fil.k``
     - 0
     - met
   * - ``TM1.c``
     - 0
     - met
   * - ``TM1.d``
     - 0
     - met
   * - ``TM2.c``
     - 1
     - open, the chip's: TopMetal2 belongs to the chip by the requirements' item on layers, so the block draws nothing on it and its global TopMetal2 density is 0% against the kit's 25%; the chip's TopMetal2 grid and fill over the block are judged in the chip's density run
   * - ``TM2.d``
     - 0
     - met
   * - ``LBE.i``
     - 0
     - met
   * - ``Slt.i_M1``
     - 0
     - met
   * - ``Slt.i_M2``
     - 0
     - met
   * - ``Slt.i_M3``
     - 0
     - met
   * - ``Slt.i_M4``
     - 0
     - met
   * - ``Slt.i_M5``
     - 0
     - met
   * - ``Slt.i_TM1``
     - 0
     - met
   * - ``Slt.i_TM2``
     - 0
     - met

.. list-table:: Densities over the whole layout
   :header-rows: 1
   :widths: 20 14 14 14

   * - Layer
     - Density (%)
     - Minimum (%)
     - Maximum (%)
   * - Activ
     - 35.40
     - 35.00
     - 55.00
   * - GatPoly
     - 24.34
     - 15.00
     -
   * - Metal1
     - 43.77
     - 35.00
     - 60.00
   * - Metal2
     - 38.90
     - 35.00
     - 60.00
   * - Metal3
     - 41.45
     - 35.00
     - 60.00
   * - Metal4
     - 42.94
     - 35.00
     - 60.00
   * - Metal5
     - 40.44
     - 35.00
     - 60.00
   * - TopMetal1
     - 40.94
     - 25.00
     - 70.00
   * - TopMetal2
     - 0.00
     - 25.00
     - 70.00
   * - LBE
     - 0.00
     -
     - 20.00
