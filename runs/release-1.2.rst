release-1.2: the bank clock gates, from one clean run at the release bars
=========================================================================

A fresh clone of commit d480a4c with an empty build folder and no other folder beside it ran ``make release`` in
38 minutes: synthesis, the layout to the filled GDS, the hand-off views with the abstract and its check, the
sign-off command with ``--release``, the project's own checks with their broken copies, the kit's density rules as a
record beside the verdict, a second stream of the final DEF, and the release record.

The verdict is SIGNOFF PASS at the release bars: 30 checks passed and 4 had nothing to judge. ``lock`` is one of the
four, because the clone had no locked copy of the specification beside it to compare; the sign-off runs of the
project's own checkout compare it (run signoff-8: ``lock``, 3 of 3). The ``mutants`` check passed (2 of 2, ending
156 s into the run, the three survivors of run record function-2 listed) and did not meet the command's intermittent
error that a clean run of release 1.1 met, so the release was not run again.

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared [folder left out]
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        42 of 42 items passed, 118 s
   PASS  mutants      2 of 2 items passed, 156 s
   PASS  clocks       16 of 16 items passed, 214 s
   PASS  power        4 of 4 items passed, 325 s
   PASS  routing      6 of 6 items passed, 381 s
   PASS  ir           2 of 2 items passed, 427 s
   PASS  lvs          12 of 12 items passed, 632 s
   PASS  drc          3 of 3 items passed, 655 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 665 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_core: 30 passed; not applicable: lock, frozen, levels, faults

The final DEF equals run signoff-8's byte for byte (SHA-256 ``c657de71dede414e...``), and so do the filled GDS and
the five views under ``views/`` (``rebuilt``, 5 of 5, and a byte compare against signoff-8's build). The ``record``
check held this run's figures to those that run signoff-8 wrote into ``runs/signoff.csv`` (17 of 17), so every
figure of run record signoff-8 is this release's. The project's own checks after the verdict passed, and each broken
copy failed as it must: the floorplan check, the abstract check with its nine broken copies, region usage (no
overflow, its bad router logs refused), the scan shift of the placed and routed netlists, the four-state reset check,
and the bank gates' activity at the workload with a gate held open.

The GDS repeats byte for byte from its DEF (``make gds-repeat`` in the same run):

.. code-block:: text

   gds_diff: 10503367 and 10503367 records
   gds_diff: PASS the streams are equal record by record     (cells, before fill)
   gds_diff: 13945387 and 13945387 records
   gds_diff: PASS the streams are equal record by record     (filled, the hand-off GDS)

The density deck ran on the same GDS in a run of its own (``make density``): all 37 of its rules were met but TM2.c,
the global TopMetal2 density, which is the chip's, since the block draws nothing on TopMetal2. The record below gives
them rule by rule, and the density record's script refused both of its bad inputs in the same run. The fill's own
report in the same run (``build/pnr/metal_fill.log``):

.. code-block:: text

       layer  drawn %  fill shapes  fill added %  final %  windows %               limits %  meets
       Activ     34.5         2203           1.0     35.5  34.3-36.9  35.0-55.0 / 25.0-65.0    yes
      Metal1     26.5        88107          20.2     46.8  44.9-49.0  35.0-60.0 / 25.0-75.0    yes
      Metal2     13.2       123333          26.5     39.7  31.9-45.6  35.0-60.0 / 25.0-75.0    yes
      Metal3     16.1       115332          26.9     43.0  36.4-49.3  35.0-60.0 / 25.0-75.0    yes
      Metal4     15.5       184931          26.7     42.1  36.9-44.2  35.0-60.0 / 25.0-75.0    yes
      Metal5     10.0       163626          28.1     38.1  33.3-42.0  35.0-60.0 / 25.0-75.0    yes
   TopMetal1     10.9        10872          30.1     40.9  39.8-49.0              25.0-70.0    yes

Against release 1.1.1
---------------------

Release 1.1.1 has release 1.1's layout (run release-1.1), so the figures below compare with release 1.1's; run
record signoff-8 gives the rest of them, by group, with the port groups' worst paths. This release's are sign-off's
(runs signoff-8 and release-1.2 agree on every recorded figure) unless the row names ``make reports`` or the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 and 1.1.1
     - release 1.2
   * - power at the workload, typical corner (aim: at most 65.9 mW)
     - 73.18 mW
     - 60.01 mW (-18.0%)
   * - clock network / registers / logic / SRAMs, mW (``scripts/power_groups.py``)
     - 14.37 / 42.52 / 14.05 / 2.23
     - 12.20 / 31.11 / 14.46 / 2.23
   * - clock gates; flip-flops behind a gate, of 7,755 (``make reports``)
     - 5 unit gates; 4,347
     - 5 unit and 54 bank gates, 307 gate cells with the copies; 5,908, of them 2,356 behind bank gates
   * - ``dsp_clk`` skew and mean latency, slow corner (aim: skew under 0.2 ns)
     - 0.171, 1.911 ns
     - 0.167, 2.193 ns
   * - setup ``func`` / ``shift``, slow corner (release 1.0: +0.596 / +2.090 ns)
     - +0.755 / +2.426 ns
     - +0.747 / +2.289 ns
   * - hold, fast / slow corner (release 1.0: +0.086 / +0.322 ns)
     - +0.118 / +0.389 ns
     - +0.121 / +0.389 ns
   * - port groups, setup at slow and hold at fast (``make reports``)
     - each at least release 1.0's margin
     - each at least release 1.0's margin; narrowest ``if_*`` setup 3.208 ns (release 1.0: 3.185), worst path
       ``if_data[14]`` to ``u_if_rx``, 276 um
   * - worst enable path into a clock gate, setup slow / hold fast (``make reports``)
     - no bank gates
     - +1.344 / +0.444 ns
   * - global-route overflow; track usage over the network region, Metal1 to Metal5 (flow)
     - 0; 0.9, 13.8, 19.3, 22.7, 31.9%
     - 0; 0.0, 12.2, 17.8, 24.6, 32.3%
   * - static IR drop, VDD / VSS
     - 0.052 / 0.054%
     - 0.057 / 0.042%
   * - cells placed, of them added by the layout (``make reports``)
     - 77,758, 11,195
     - 82,903, 16,291
   * - routed wirelength
     - 4.620 m
     - 4.498 m

The outline, the keep-out, the pins, the macros, the TopMetal1 straps and the abstract's obstructions are release
1.1.1's: the LEF abstract differs from release 1.1.1's only in the pins' antenna figures, and the views check printed
the same obstructions. The hand-off files against the release 1.1.1 record:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes, release 1.1.1
     - Bytes, release 1.2
     - SHA-256, release 1.2
     - Against release 1.1.1
   * - ``trk_core.gds``
     - 154,559,494
     - 150,161,738
     - ``48135065e776a88b...``
     - changed
   * - ``trk_core.v``
     - 16,267,119
     - 16,717,668
     - ``06be3b3b01a5ca81...``
     - changed
   * - ``trk_core_func.sdc``
     - 138,081
     - 132,177
     - ``9e5adce7b2081efe...``
     - changed
   * - ``trk_core_shift.sdc``
     - 144,076
     - 136,948
     - ``60d9d2a0553cee59...``
     - changed
   * - ``trk_core_slow.spef``
     - 112,964,260
     - 112,098,488
     - ``6621c09512d9f5a8...``
     - changed
   * - ``trk_core_fast.spef``
     - 112,964,260
     - 112,098,488
     - ``9f7cef2c5b938a42...``
     - changed
   * - ``trk_core.lef``
     - 95,737
     - 102,769
     - ``95d0a29f102c76af...``
     - changed, pins' antenna figures alone
   * - ``trk_core_slow.lib``
     - 544,584
     - 542,843
     - ``1c677e25f7d0895a...``
     - changed
   * - ``trk_core_fast.lib``
     - 545,890
     - 556,104
     - ``a6bc0e32ce5ad572...``
     - changed

The placement by unit is run record signoff-8's picture (the same layout). The record that follows was written by
the release target and is copied here unchanged, but for the ``lock`` check's note, twice, whose folder name is left
out.

.. Generated by scripts/release_record.py from build/signoff/release/report.json; do not edit. Command:
   python3 scripts/release_record.py --release --density build/signoff/density.rst --output build/release/record.rst build/signoff/release/report.json

Sign-off 1.6d of ``trk_core`` (top ``trk_core``), with the release bars: **SIGNOFF PASS**, 30 of 34 checks passed, 4 had nothing to judge and 0 did not pass.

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
     - there is no locked copy beside the clone, so nothing was compared [the command names the copy's folder here]
   * - ``design``
     - PASS
     - 14 of 14
     - 4
     -
   * - ``bench``
     - PASS
     - 14 of 14
     - 15
     -
   * - ``coverage``
     - PASS
     - 3 of 3
     - 165
     - 69 points in constant functions, or in code that constants switch off, are not counted
   * - ``mutants``
     - PASS
     - 2 of 2
     - 156
     - * survivor 30 (all): rtl/sync_2ff.sv:13: u_rpt_fifo.u_rd_gray_sync.stage is never reset
       * survivor 33 (all): rtl/scan_out_gate.sv:8: gen_channel[0].u_channel.u_monitor.gen_slot[0].u_slot_gate.test_enable inverted at pin A of gen_scan_out[0].u_scan_out.u_cell
       * survivor 93 (control): rtl/update_monitor.sv:152: 'latency_clear \|\| latency > latency_max' stuck at 1, in the logic of gen_channel[0].u_channel.u_monitor.latency_max
   * - ``gatesim``
     - PASS
     - 20 of 20
     - 214
     -
   * - ``size``
     - PASS
     - 2 of 2
     - 14
     -
   * - ``equiv``
     - PASS
     - 6 of 6
     - 123
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - ``rtl``
     - PASS
     - 7 of 7
     - 665
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
       * not a full proof: 330 of 25283 compare points rest on 20000 random cycles (gen_channel[0].u_channel.u_cic.comb[48], gen_channel[0].u_channel.u_converter.sum_cosine2[10], gen_channel[0].u_channel.u_converter.sum_cosine2[11] and 327 more)
   * - ``structure``
     - PASS
     - 6 of 6
     - 46
     -
   * - ``crossings``
     - PASS
     - 5 of 5
     - 96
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
     - 33
     -
   * - ``macros``
     - PASS
     - 15 of 15
     - 138
     -
   * - ``grid``
     - PASS
     - 7 of 7
     - 62
     -
   * - ``routing``
     - PASS
     - 6 of 6
     - 381
     - * the router's checker skips some LEF58_ENCLOSURE rules of the LEF
       * nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - ``antenna``
     - PASS
     - 1 of 1
     - 63
     -
   * - ``power``
     - PASS
     - 4 of 4
     - 325
     - activity comes from a run without cell delays, so glitch power is left out
   * - ``ir``
     - PASS
     - 2 of 2
     - 427
     - static, with ideal supplies: VDD over its 56 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1
   * - ``drc``
     - PASS
     - 3 of 3
     - 655
     - * black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
       * the kit's extra rules were not run: this is a release of over 10,000 cells
       * density was not checked
   * - ``lvs``
     - PASS
     - 12 of 12
     - 632
     - black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   * - ``corners``
     - PASS
     - 12 of 12
     - 119
     - IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   * - ``parasitics``
     - PASS
     - 3 of 3
     - 112
     -
   * - ``slack``
     - PASS
     - 42 of 42
     - 118
     -
   * - ``clocks``
     - PASS
     - 16 of 16
     - 214
     -
   * - ``electrical``
     - PASS
     - 19 of 19
     - 116
     -
   * - ``sdc``
     - PASS
     - 21 of 21
     - 214
     -
   * - ``constrained``
     - PASS
     - 19 of 19
     - 214
     -
   * - ``exceptions``
     - PASS
     - 3 of 3
     - 215
     -
   * - ``rebuilt``
     - PASS
     - 5 of 5
     - 0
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
     - 66,612
     - at most 68,000
     - specification (``cells``)
     - met
   * - ``ir_drop_pct``
     - 0.057417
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
     - 0.74673
     - at least 0
     - ``slack`` check
     - met
   * - ``hold_slack_ns``
     - 0.12081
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
     - 150161738
     - ``48135065e776a88b9e94195c4bf6bd5a9c4becf137907e71de5f1c0e36fb1199``
   * - ``build/views/trk_core.v``
     - 16717668
     - ``06be3b3b01a5ca8101f70e470f676d6cb0ffb8f037d3de33a404b98e46e35c66``
   * - ``build/views/trk_core_func.sdc``
     - 132177
     - ``9e5adce7b2081efe2879fd64fb0268718bf804b5fa948dcd6ca36e47d6a8a696``
   * - ``build/views/trk_core_shift.sdc``
     - 136948
     - ``60d9d2a0553cee59215e0c46a22707d541532d6bb5cd64b39963e0ec71baa88b``
   * - ``build/views/trk_core_slow.spef``
     - 112098488
     - ``6621c09512d9f5a8055cbcf67b2e92a9f14855306459a09bdb8a1d76e668a658``
   * - ``build/views/trk_core_fast.spef``
     - 112098488
     - ``9f7cef2c5b938a42af7063a362133b654c5d4ab0799842cf09330159785a9c06``
   * - ``build/views/trk_core.lef``
     - 102769
     - ``95d0a29f102c76af6e9275a32f0f88acb20fba147e0929f7665863a6d9afff49``
   * - ``build/views/trk_core_slow.lib``
     - 542843
     - ``1c677e25f7d0895a503020874144922f8c3405c25cd610e04714fff743dca50d``
   * - ``build/views/trk_core_fast.lib``
     - 556104
     - ``a6bc0e32ce5ad572d57f1d4a0b3ecdb7903dbaae70a3216494cf8152ab325296``

The hand-off GDS is the one that sign-off judged (``build/pnr/final.gds``, the same SHA-256).

Not run:

* ``lock`` had nothing to judge: there is no locked copy beside the clone, so nothing was compared [the command names the copy's folder here]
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
     - 35.54
     - 35.00
     - 55.00
   * - GatPoly
     - 24.05
     - 15.00
     -
   * - Metal1
     - 46.79
     - 35.00
     - 60.00
   * - Metal2
     - 39.67
     - 35.00
     - 60.00
   * - Metal3
     - 43.00
     - 35.00
     - 60.00
   * - Metal4
     - 42.15
     - 35.00
     - 60.00
   * - Metal5
     - 38.10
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
