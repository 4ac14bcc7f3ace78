release-1.3: spare cells, the transition limit and the fenced command path, from one clean run at the release bars
====================================================================================================================

A fresh clone of commit 56be271 with an empty build folder and no other folder beside it ran ``make release`` in
40 minutes: synthesis, the layout to the filled GDS, the hand-off views with the abstract, its check and the spare
table, the sign-off command with ``--release``, the project's own checks with their broken copies, the kit's density
rules as a record beside the verdict, a second stream of the final DEF, and the release record.

The verdict is SIGNOFF PASS at the release bars: 30 checks passed and 4 had nothing to judge. ``lock`` is one of the
four, because the clone had no locked copy of the specification beside it to compare; the sign-off runs of the
project's own checkout compare it (run signoff-9: ``lock``, 3 of 3). The ``mutants`` check passed (2 of 2, ending
158 s into the run, the three survivors of run record function-2 listed) and did not meet the command's intermittent
error that a clean run of release 1.1 met, so the release was not run again.

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared [folder left out]
   PASS  rebuilt      6 of 6 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 158 s
   PASS  gatesim      20 of 20 items passed, 232 s
   PASS  clocks       16 of 16 items passed, 243 s
   PASS  lvs          12 of 12 items passed, 718 s
   PASS  rtl          7 of 7 items passed, 720 s
   PASS  drc          3 of 3 items passed, 744 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_core: 30 passed; not applicable: lock, frozen, levels, faults

The final DEF equals run signoff-9's byte for byte (SHA-256 ``00eded943d6d3736...``), and so do the filled GDS
(``147be55d9ca01432...``), the routed netlist and the six views under ``views/`` (``rebuilt``, 6 of 6, and a byte
compare against signoff-9's build). The spare table, ``trk_core_spares.csv``, is 117,490 bytes with SHA-256
``b5c5ccbcbc7f92d8698f223716736f08752b1c4a022a7fd66df12bd38a321ea3``; the generated list of hand-off files below
leaves it out. The ``record`` check held this run's figures to those that run signoff-9 wrote into
``runs/signoff.csv`` (17 of 17), so every figure of run record signoff-9 is this release's. The project's own checks
after the verdict passed, and each broken copy failed as it must: the floorplan check, the spare check with its four
broken copies, the abstract check with its broken copies, region usage (no overflow, its bad router logs refused),
the scan shift of the placed and routed netlists, the four-state reset check of the RTL, and the bank gates' activity
at the workload with a gate held open. The four-state reset check of the routed netlist, added after the release
commit, ran on this run's netlist afterwards (``make xcheck-routed xcheck-routed-mutant`` with the release's build
folder): 6 of 6 outputs known after reset, and its broken copy failed on ``rpt_valid`` alone.

The GDS repeats byte for byte from its DEF (``make gds-repeat`` in the same run):

.. code-block:: text

   gds_diff: 11251256 and 11251256 records
   gds_diff: PASS the streams are equal record by record     (cells, before fill)
   gds_diff: 14553251 and 14553251 records
   gds_diff: PASS the streams are equal record by record     (filled, the hand-off GDS)

The density deck ran on the same GDS in a run of its own (``make density``): all 37 of its rules were met but TM2.c,
the global TopMetal2 density, which is the chip's, since the block draws nothing on TopMetal2. The record below gives
them rule by rule, and the density record's script refused both of its bad inputs in the same run. The fill's own
report in the same run (``build/pnr/metal_fill.log``):

.. code-block:: text

       layer  drawn %  fill shapes  fill added %  final %  windows %               limits %  meets
       Activ     34.9         2203           1.0     35.9  34.3-37.0  35.0-55.0 / 25.0-65.0    yes
      Metal1     27.2        85200          19.2     46.4  44.5-49.0  35.0-60.0 / 25.0-75.0    yes
      Metal2     13.6       116895          24.3     38.0  31.5-44.2  35.0-60.0 / 25.0-75.0    yes
      Metal3     16.8       108110          24.2     41.1  35.1-47.5  35.0-60.0 / 25.0-75.0    yes
      Metal4     15.8       180521          25.7     41.5  35.8-44.5  35.0-60.0 / 25.0-75.0    yes
      Metal5     10.3       156598          26.8     37.1  33.0-41.9  35.0-60.0 / 25.0-75.0    yes
   TopMetal1     10.9        10872          30.1     40.9  39.8-49.0              25.0-70.0    yes

Against release 1.2
-------------------

Run record signoff-9 gives the figures by group, the port groups' worst paths and the aims that were missed. This
release's are sign-off's (runs signoff-9 and release-1.3 agree on every recorded figure) unless the row names
``make reports`` or the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - release 1.3
   * - spare cells (spare table)
     - none
     - 87 groups, 1,305 cells, 16,259 um2; farthest register 139 um from a group; 87 scan flip-flops on the chains
   * - power at the workload, typical corner (aim: at most 60.6 mW)
     - 60.01 mW
     - 62.29 mW (+3.8%, missed); the spares' own 0.52 mW
   * - clock network / registers / logic / SRAMs, mW (``scripts/power_groups.py``)
     - 12.20 / 31.11 / 14.46 / 2.23
     - 12.99 / 31.35 / 15.72 / 2.23
   * - setup ``func`` / ``shift``, slow corner (release 1.0: +0.596 / +2.090 ns)
     - +0.747 / +2.289 ns
     - +0.657 / +2.136 ns
   * - hold, fast / slow corner (release 1.0: +0.086 / +0.322 ns)
     - +0.121 / +0.389 ns
     - +0.110 / +0.344 ns
   * - port groups, setup at slow and hold at fast (``make reports``)
     - each at least release 1.0's margin
     - each at least release 1.0's margin; narrowest ``rpt_*`` hold 0.209 ns (release 1.0: 0.198)
   * - fill-timing loss, grounded fill, ``func`` / ``shift`` setup (``make reports``; aim: at most 0.1 ns each)
     - -0.341 / -0.338 ns
     - -0.094 / -0.292 ns (``shift`` missed)
   * - largest signal slew, slow corner
     - 1.42 ns (flow's extraction)
     - 0.733 ns (limit 0.75 ns)
   * - command FIFO words to the nearest ``cmd_*`` pin (``make reports``; aim: within 200 um)
     - 500 to 700 um on the worst port paths
     - median 168 um, largest 330 um, 167 of 256 within 200 um (missed)
   * - ``dsp_clk`` skew and mean latency, slow corner (aim: skew under 0.2 ns)
     - 0.167, 2.193 ns
     - 0.199, 2.249 ns
   * - global-route overflow; track usage over the network region, Metal1 to Metal5 (flow)
     - 0; 0.0, 12.2, 17.8, 24.6, 32.3%
     - 0; 0.0, 13.2, 19.9, 27.2, 30.5%
   * - static IR drop, VDD / VSS
     - 0.057 / 0.042%
     - 0.052 / 0.050%
   * - cells placed, spares among them; added by the layout (``make reports``; aim: others at most 82,903)
     - 82,903, none; 16,291
     - 89,533, 1,305; 22,921 (others 88,228, missed)
   * - routed wirelength
     - 4.498 m
     - 4.799 m

The outline, the keep-out, the pins, the macros, the TopMetal1 straps and the abstract's obstructions are release
1.2's: the LEF abstract differs from release 1.2's only in the pins' antenna figures, and the views check printed the
same obstructions. The hand-off files against the release 1.2 record:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes, release 1.2
     - Bytes, release 1.3
     - SHA-256, release 1.3
     - Against release 1.2
   * - ``trk_core.gds``
     - 150,161,738
     - 154,678,708
     - ``147be55d9ca01432...``
     - changed
   * - ``trk_core.v``
     - 16,717,668
     - 17,194,750
     - ``8e182b9e093789c5...``
     - changed
   * - ``trk_core_func.sdc``
     - 132,177
     - 133,476
     - ``c0da5bba6d9f4462...``
     - changed, with the transition limit
   * - ``trk_core_shift.sdc``
     - 136,948
     - 138,463
     - ``153d96dd0ebb0da7...``
     - changed, with the transition limit
   * - ``trk_core_slow.spef``
     - 112,098,488
     - 122,345,484
     - ``c1a7a45853d761c2...``
     - changed
   * - ``trk_core_fast.spef``
     - 112,098,488
     - 122,345,484
     - ``e42a1c00e3ed4ffd...``
     - changed
   * - ``trk_core.lef``
     - 102,769
     - 93,400
     - ``442a1e90919a6f50...``
     - changed, pins' antenna figures alone
   * - ``trk_core_slow.lib``
     - 542,843
     - 478,280
     - ``48b80a48363ea310...``
     - changed
   * - ``trk_core_fast.lib``
     - 556,104
     - 493,586
     - ``db972e8a170f27ee...``
     - changed
   * - ``trk_core_spares.csv``
     - none
     - 117,490
     - ``b5c5ccbcbc7f92d8...``
     - new

The placement by unit with the spare groups is run record signoff-9's picture (the same layout). The record that
follows was written by the release target and is copied here unchanged, but for the ``lock`` check's note, twice,
whose folder name is left out.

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
     - there is no locked copy beside the clone, so nothing was compared [folder left out]
   * - ``design``
     - PASS
     - 14 of 14
     - 4
     -
   * - ``bench``
     - PASS
     - 14 of 14
     - 28
     -
   * - ``coverage``
     - PASS
     - 3 of 3
     - 161
     - 69 points in constant functions, or in code that constants switch off, are not counted
   * - ``mutants``
     - PASS
     - 2 of 2
     - 158
     - * survivor 30 (all): rtl/sync_2ff.sv:13: u_rpt_fifo.u_rd_gray_sync.stage is never reset
       * survivor 33 (all): rtl/scan_out_gate.sv:8: gen_channel[0].u_channel.u_monitor.gen_slot[0].u_slot_gate.test_enable inverted at pin A of gen_scan_out[0].u_scan_out.u_cell
       * survivor 93 (control): rtl/update_monitor.sv:152: 'latency_clear \|\| latency > latency_max' stuck at 1, in the logic of gen_channel[0].u_channel.u_monitor.latency_max
   * - ``gatesim``
     - PASS
     - 20 of 20
     - 232
     -
   * - ``size``
     - PASS
     - 2 of 2
     - 16
     -
   * - ``equiv``
     - PASS
     - 6 of 6
     - 141
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   * - ``rtl``
     - PASS
     - 7 of 7
     - 720
     - * compared only with scan_en = 0, test_mode = 0
       * outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
       * not a full proof: 330 of 25283 compare points rest on 20000 random cycles (gen_channel[0].u_channel.u_converter.sum_cosine2[10], gen_channel[0].u_channel.u_converter.sum_cosine2[11], gen_channel[0].u_channel.u_converter.sum_cosine2[12] and 327 more)
   * - ``structure``
     - PASS
     - 6 of 6
     - 51
     -
   * - ``crossings``
     - PASS
     - 5 of 5
     - 105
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
     - 154
     -
   * - ``grid``
     - PASS
     - 7 of 7
     - 67
     -
   * - ``routing``
     - PASS
     - 6 of 6
     - 543
     - * the router's checker skips some LEF58_ENCLOSURE rules of the LEF
       * nets with a non-default rule were held to the LEF's spacing, not to that rule's
   * - ``antenna``
     - PASS
     - 1 of 1
     - 69
     -
   * - ``power``
     - PASS
     - 4 of 4
     - 357
     - activity comes from a run without cell delays, so glitch power is left out
   * - ``ir``
     - PASS
     - 2 of 2
     - 475
     - static, with ideal supplies: VDD over its 56 pin shapes on TopMetal1; VSS over its 57 pin shapes on TopMetal1
   * - ``drc``
     - PASS
     - 3 of 3
     - 744
     - * black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
       * the kit's extra rules were not run: this is a release of over 10,000 cells
       * density was not checked
   * - ``lvs``
     - PASS
     - 12 of 12
     - 718
     - black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
   * - ``corners``
     - PASS
     - 12 of 12
     - 139
     - IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   * - ``parasitics``
     - PASS
     - 3 of 3
     - 135
     -
   * - ``slack``
     - PASS
     - 42 of 42
     - 140
     -
   * - ``clocks``
     - PASS
     - 16 of 16
     - 243
     -
   * - ``electrical``
     - PASS
     - 19 of 19
     - 137
     -
   * - ``sdc``
     - PASS
     - 21 of 21
     - 243
     -
   * - ``constrained``
     - PASS
     - 19 of 19
     - 243
     -
   * - ``exceptions``
     - PASS
     - 3 of 3
     - 243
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
   * - ``setup_slack_ns``
     - 0.65721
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
   * - ``build/views/trk_core.gds``
     - 154678708
     - ``147be55d9ca01432060987742b99bb5d3015ad443506634f24d4be4ac485520f``
   * - ``build/views/trk_core.v``
     - 17194750
     - ``8e182b9e093789c557c99f2923ba53518f0a8a4e2289e80e914f60a856f2f99b``
   * - ``build/views/trk_core_func.sdc``
     - 133476
     - ``c0da5bba6d9f4462f97e814d228ce91c3c5c7f3833ce23dae122809ac9d01ce9``
   * - ``build/views/trk_core_shift.sdc``
     - 138463
     - ``153d96dd0ebb0da72631d28968211777bb54d6322147d85232f36736b60e29f0``
   * - ``build/views/trk_core_slow.spef``
     - 122345484
     - ``c1a7a45853d761c236ba061db8b57aed57b495743d7c76da7f9d4884de20ef3d``
   * - ``build/views/trk_core_fast.spef``
     - 122345484
     - ``e42a1c00e3ed4ffd55c3d20f67837b00c68d799dc97f2928191e0b691cec3d1a``
   * - ``build/views/trk_core.lef``
     - 93400
     - ``442a1e90919a6f50ca75945cbd9e89077ef6cdd43afb2e26439476fff3dc90a4``
   * - ``build/views/trk_core_slow.lib``
     - 478280
     - ``48b80a48363ea310196b3d46b061543116b2d52ea91e4618a041267885f06749``
   * - ``build/views/trk_core_fast.lib``
     - 493586
     - ``db972e8a170f27eed762d05a442a1833fc08a14a2155209ca574e9864acf47a3``

The hand-off GDS is the one that sign-off judged (``build/pnr/final.gds``, the same SHA-256).

Not run:

* ``lock`` had nothing to judge: there is no locked copy beside the clone, so nothing was compared [folder left out]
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
     - 35.87
     - 35.00
     - 55.00
   * - GatPoly
     - 23.61
     - 15.00
     -
   * - Metal1
     - 46.38
     - 35.00
     - 60.00
   * - Metal2
     - 37.97
     - 35.00
     - 60.00
   * - Metal3
     - 41.07
     - 35.00
     - 60.00
   * - Metal4
     - 41.46
     - 35.00
     - 60.00
   * - Metal5
     - 37.10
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
