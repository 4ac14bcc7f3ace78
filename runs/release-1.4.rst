release-1.4: new base layers with the clipping status in the RTL, the setup guard band and fewer added cells
=============================================================================================================

A fresh clone of commit f832b1a with an empty build folder and no other folder beside it ran ``make release``:
synthesis, the layout to the filled GDS, the hand-off views with the abstract, its check and the spare table, the
sign-off command with ``--release``, the project's own checks with their broken copies, the kit's density rules as a
record beside the verdict, a second stream of the final DEF, the layer comparison with its broken copy, and the
release record. The final DEF equals the one of run signoff-12 byte for byte (SHA-256 ``0c462a964c446d5f...``), the
whole sign-off with ``--record`` of the same commit's layout in the project's checkout, so every figure of that run
is this release's.

The verdict is SIGNOFF PASS at the release bars: 31 checks passed and 3 had nothing to judge. ``lock`` is one of the
three, because the clone had no locked copy of the specification beside it; run signoff-12 compared it (3 of 3).
``faults`` planted the four faults of the clipping status in copies of the project, and each failed the bench.

.. code-block:: text

   N/A   lock         there is no locked copy beside the clone, so nothing was compared
   PASS  faults       4 of 4 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          12 of 12 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS trk_core: 31 passed; not applicable: lock, frozen, levels

The record's hand-off files (``build/release/record.rst``, written by ``scripts/release_record.py``):

.. code-block:: text

   trk_core.gds        150283666  ef9c32749c6e92a6e4f1be2ae327d8c38b5bf4161d7a840fd6d60c48f1794a63
   trk_core.v           16582306  7dec2cc6bea17c19e1e05e1debe8784c470ffd9b77ebe4274cfef9dd7a592a5a
   trk_core_func.sdc      133312  bdfd540044fefea74c7877da921552128f3abcc6bf23757999bb1974699b0635
   trk_core_shift.sdc     138265  c6e574db836ad70a0c214980fe6c59010021a2d81f5b566c25d97eeaff74fe2c
   trk_core_slow.spef  112325823  ef036fb0af417321a8dac9af04a799450eaff1f45301aefccf1f76b761cee718
   trk_core_fast.spef  112325823  ade79df49e5378c94c116defa1f760f746a981cb114bb641ac18f5bd8da64852
   trk_core.lef            95206  61c35f041447f84b4a481f9fdf3bd8e221de579a8212e60eb2aee66de28a671a
   trk_core_slow.lib      478328  26044a89e43f8e7703e92f82d49be2a1986cc84175e66586c2e58b1c0a94f608
   trk_core_fast.lib      481224  253d7caaba8d6447a2c3a553e94479564791c347f61087c27a61eed7e0d7e6d4

In the same run the project's own checks passed and each broken copy failed, the density record met every rule but
TM2.c (the chip's, on ``signoff/pending``) and refused both of its bad inputs, a second stream of the final DEF
gave the same GDS record by record, before and after fill, and the layer comparison found no mask changed between
the GDS and itself and failed on the copy with one Activ box more.

Against release 1.3.1
---------------------

Release 1.3.1's figures are those of run signoff-11 (release 1.3's layout with the change), and its port groups
those of the path report of run record release-1.3.1. Release 1.4's are sign-off's in run signoff-12 unless the row
names ``make reports`` (the flow's extraction, on the same DEF).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3.1
     - release 1.4
   * - cells synthesized; placed; placed besides the spares and their ties
     - 66,612 (release 1.3's netlist); 89,533; 88,228
     - 66,758; 81,177; 79,872 (aim at most 80,700)
   * - cell area without the SRAMs
     - 1,269,962 um2
     - 1,196,746 um2 (aim at most 1,200,000)
   * - power at the workload: total, clock network, registers, logic, SRAMs
     - 62.30, 12.99, 31.35, 15.72, 2.23 mW
     - 60.14, 12.11, 31.32, 14.48, 2.23 mW (aim at most 60.0)
   * - setup, ``func`` and ``shift``, slow corner
     - +0.657, +2.136 ns
     - +0.602, +1.352 ns (bars: the guard band, +0.25 and +0.50 ns)
   * - hold, fast and slow corners
     - +0.110, +0.344 ns
     - +0.115, +0.366 ns (bars +0.086, +0.322 ns)
   * - port groups, worst slack of each (path report, ``make reports``)
     - setup ``if_*`` +3.215, ``bb_*`` +1.938, ``cmd_*`` +5.435, ``rpt_*`` +6.665 ns; hold ``if_*`` +0.172,
       ``bb_*`` +0.684, ``cmd_*`` +0.216, ``rpt_*`` +0.209 ns
     - setup ``if_*`` +3.191, ``bb_*`` +1.809, ``cmd_*`` +5.379, ``cmd_ready`` +5.802, ``rpt_*`` +6.671,
       ``rpt_ready`` +4.957 ns; hold ``if_*`` +0.174, ``bb_*`` +0.710, ``cmd_*`` +0.200, ``cmd_ready`` +0.411,
       ``rpt_*`` +0.190 (sign-off +0.193), ``rpt_ready`` +0.277 ns
   * - fill timed as grounded metal, worst setup change, ``func`` and ``shift`` (``make reports``)
     - 0.094, 0.292 ns (release 1.3)
     - 0.199, 0.380 ns (shares of the band: 0.094, 0.292 ns)
   * - largest signal slew, slow corner
     - 0.733 ns (release 1.3)
     - 0.729 ns (``gen_scan_out[0].u_scan_out/u_cell/A``)
   * - ``dsp_clk`` skew and mean latency, slow corner; port skew
     - 0.199, 2.249 ns; 0.139 ns
     - 0.341, 2.356 ns (aim: skew under 0.2 ns); 0.198 ns
   * - ``fabric_clk`` register arrivals, slow corner (flow's clock report)
     - not recorded
     - 0.740 to 0.935 ns
   * - global-route overflow; region usage
     - 0 (release 1.3's routes)
     - 0; 17.9% of the tracks over the die (``8_groute_region.rpt``)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.052%, 0.050%
     - 0.048%, 0.050%
   * - spare cells: groups, share of the cell area, farthest register from a group
     - 87, 1.3%, 139 um
     - 87 groups of 1,305 cells with their ties (16,259 um2, 1.36%), 146.8 um
   * - wire length
     - 4.804 m
     - 4.669 m

The cells that the layout adds
------------------------------

The cell report (``make reports``) of this layout, against the synthesized netlist:

.. code-block:: text

   cells synthesized (SRAMs aside)                        66758
   cells placed (fill cells and SRAMs aside, no taps)     81177
   spare cells and their ties, added on purpose            1305
   added besides the spares, net, by category:           +13114
     setup repair buffers                                 +9205
     design-rule buffers                                  +2124
     hold cells                                           +1662
     clock-tree buffers and gates                         +1486
     scan additions                                       +1179
     reset-tree buffers                                    +520
     tie cells                                             +295
     port buffers                                          +163
     antenna diodes                                          +2
     buffers and inverters removed                        -3522

   Hold cells by the endpoints they serve
   group                                                 cells  delay     pins  area_um2
   ports                                                   253    120     3219    2859.5
   SRAM inputs                                             789    274     1219    8094.0
   other                                                   127      6      162     967.1
   scan paths (SCD pins, scan_in and scan_out ports)       493     41      493    3917.3

The 9,205 buffers sorted as setup repair buffers by their names were all made by the placement stage's design
repair, before the clock tree. The scan additions include the 57 buffers of the bank gates' test-enable trees. Run
record recovery-trials gives what each cause accounted for and what is left.

.. figure:: release-1.4-units.png
   :width: 100%

   Placement of release 1.4 coloured by unit, with the added buffers, the hold cells and the spare groups
   (``make reports``).

The aims that were missed
-------------------------

- The ``rpt_*`` group's output hold keeps +0.193 ns at the fast corner in sign-off, 5 ps under release 1.0's
  +0.198 ns, and the path report reads +0.190 ns on the flow's extraction, so the ECO's port-margin rounds, which
  aim 20 ps past each margin, did not see it or could not mend it; the cause was not traced in this release and
  no attempt to mend it was made. The other port margins hold.
- ``dsp_clk`` skew is 0.341 ns against an aim under 0.2 ns. The register clock pins spread from 0.18 to 0.36 ns at
  the slow corner in trial sram_ties, whose only change shares the SRAMs' test pins' tie cells, and stayed there in
  every later layout. Its cause was not found. Setup and hold keep their bars with it.
- The fill timed as grounded metal costs 0.199 ns in ``func`` and 0.380 ns in ``shift``, over the shares of the band
  set for it from release 1.3. Both modes keep the band with the fill in (+0.384 and +0.830 ns in the flow's
  timing), so the margins hold; the share in the specification is release 1.3's and was not derived anew.
- Power at the workload is 60.14 mW against 60.0 mW. The trials aimed at the added cells, which took 2.2 mW off
  release 1.3.1's figure; registers (31.3 mW) and the clock network (12.1 mW) are most of what is left, and no trial
  aimed at them.

Release 1.3.1 stays buildable from its commit, 5cfb461.
