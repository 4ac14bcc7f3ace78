signoff-8: main's flow with the bank clock gates, signed off in full with ``--record``
======================================================================================

The RTL with the 54 bank gates (specification, section Clock gates) was laid out by main's flow at commit 395360a,
the flow of trial gates-31 (run record gates-trials-3), from an empty build folder on a new machine: ``make layout
views`` and ``make update-views``. The final DEF equalled trial gates-31's byte for byte (SHA-256 c657de71...), so
the layout repeats across machines. The sign-off command then ran in full with ``--record`` on that layout, which
wrote the figures into ``runs/signoff.csv``, and the views it had rebuilt equalled those under ``views/``
(``rebuilt``, 5 of 5). The project's own checks passed on this layout in the same session (``make check
check-abstract-mutants check-region-usage-input scan-shift scan-shift-routed scan-shift-mutant xcheck xcheck-mutant
gate-activity gate-activity-mutant``), each broken copy failing as it must, and ``make reports`` wrote the cell, path,
unit, fill-timing and gate reports that the rows below name (the gate report was added to ``make reports`` after
this run's commit and run on the same layout).

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 130 s
   PASS  slack        42 of 42 items passed, 138 s
   PASS  corners      12 of 12 items passed, 140 s
   PASS  mutants      2 of 2 items passed, 166 s
   PASS  clocks       16 of 16 items passed, 233 s
   PASS  power        4 of 4 items passed, 340 s
   PASS  routing      6 of 6 items passed, 427 s
   PASS  ir           2 of 2 items passed, 442 s
   PASS  lvs          12 of 12 items passed, 655 s
   PASS  rtl          7 of 7 items passed, 671 s
   PASS  drc          3 of 3 items passed, 680 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, levels, faults, record

The lines left out are the other passed checks (lock, design, size, bench, placement, structure, antenna, grid,
crossings, parasitics, electrical, macros, coverage, constrained, sdc, gatesim, exceptions) and the three checks with
nothing to judge (frozen, levels, faults). The ``mutants`` check lists the same three survivors as run record
function-2. The ``rtl`` check rests on random cycles for 330 of its 25,283 compare points.

.. figure:: signoff-8-units.png
   :width: 100%

   Placement of run signoff-8 coloured by unit (``make reports``). The units sit where release 1.1 put them.

Figures against release 1.1
---------------------------

Release 1.1's figures are from run release-1.1 (the layout of signoff-6, which release 1.1.1 keeps) and run record
signoff-7; this run's are sign-off's unless the row names the flow or ``make reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - signoff-8
   * - power at the workload, typical corner
     - 73.18 mW
     - 60.01 mW (-18.0%; the aim was at most 65.9 mW)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 14.37 / 42.52 / 14.05 / 2.23
     - 12.20 / 31.11 / 14.46 / 2.23
   * - clock gates: unit gates, bank gates, copies in the layout
     - 5, 0, 0
     - 5, 54 (46 on ``dsp_clk``, 8 on ``fabric_clk``), 248 (307 gate cells)
   * - flip-flops behind a gate, of 7,755 (``make reports``, gate report, walked back through the routed tree)
     - 4,347 (run record signoff-7)
     - 5,908: 2,356 behind bank gates, 784 of them behind a unit gate too; 4,336 behind a unit gate
   * - ``dsp_clk`` skew and mean latency, slow corner
     - 0.171, 1.911 ns
     - 0.167, 2.193 ns (aim: skew under 0.2 ns, met)
   * - ``fabric_clk`` mean latency, slow / fast corner
     - 0.584 / 0.258 ns
     - 0.761 / 0.323 ns
   * - port skew, worst over modes and corners; clock-pin slew, typical corner
     - 0.106 ns; 86 ps
     - 0.089 ns; 90 ps
   * - setup slack ``func`` / ``shift``, slow corner
     - +0.755 / +2.426 ns
     - +0.747 / +2.289 ns (release 1.0: +0.596 / +2.090)
   * - hold slack, fast / slow corner
     - +0.118 / +0.389 ns
     - +0.121 / +0.389 ns (release 1.0: +0.086 / +0.322)
   * - setup slack ``func``, typical / fast; hold slack, typical
     - +2.726 / +3.226; +0.229 ns
     - +2.752 / +3.244; +0.224 ns
   * - worst enable path into a clock gate, setup ``func`` slow / hold fast (``make reports``)
     - no bank gates
     - +1.344 / +0.444 ns
   * - routed wirelength; Metal2 / Metal3 / Metal4 / Metal5
     - 4,619,523 um
     - 4,498,067 um (-2.6%); 0.893 / 1.324 / 1.136 / 1.145 m, none on Metal1
   * - global-route wirelength, overflow (flow)
     - 6,014,541 um, 0
     - 5,914,872 um, 0
   * - track usage over the network region, Metal1 to Metal5 (flow)
     - 0.9, 13.8, 19.3, 22.7, 31.9%
     - 0.0, 12.2, 17.8, 24.6, 32.3% (Metal1 left to the cells)
   * - static IR drop, VDD / VSS
     - 0.052 / 0.054%
     - 0.057 / 0.042%
   * - cells placed, of them added by the layout (``make reports``)
     - 77,758, 11,195
     - 82,903, 16,291
   * - setup repair buffers, design-rule buffers, hold cells (``make reports``)
     - 7,144, 1,623, 1,245
     - 9,047, 1,237, 1,072
   * - clock-tree buffers and gates, reset-tree buffers (``make reports``)
     - 1,195, 521
     - 1,525, 436
   * - cell area without the SRAMs
     - 1,154,566 um2
     - 1,197,831 um2

The layout adds 5,096 cells more than release 1.1's: 1,903 more setup repair buffers and 4,190 cells of
restructured logic net (9,402 added, 5,212 removed by the timing repairs' rewriting of gates; release 1.0's report
counts none), against fewer design-rule, hold and reset-tree buffers. The synthesized netlist is 66,612 cells, under
the specification's 68,000; the placed count has no limit of its own.

Port groups (worst path of each, ``func`` mode, setup at the slow corner and hold at the fast one, ``make
reports``):

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 (signoff-3)
     - release 1.1
     - signoff-8
     - signoff-8 path, distance
   * - ``if_*`` in, setup
     - 3.185
     - 3.189
     - 3.208 (+23 ps)
     - ``if_data[14]`` to ``u_if_rx``, 276 um
   * - ``bb_*`` out, setup
     - 1.611
     - 1.793
     - 1.784
     - ``u_cic/out_i[11]`` to ``bb_i[11]``, 136 um
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.396
     - 5.402 (+29 ps)
     - ``cmd_valid`` to ``u_cmd_fifo/store[132]``, 510 um
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.819
     - 5.753
     - ``u_cmd_fifo/wr_gray[3]`` to ``cmd_ready``, 464 um
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.645
     - 6.636 (+24 ps)
     - ``u_rpt_framer`` to ``rpt_data[11]``, 125 um
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.102
     - 5.315
     - ``rpt_ready`` to ``u_rpt_framer``, 214 um
   * - ``if_*`` in, hold
     - 0.137
     - 0.169
     - 0.174
     - ``if_data[12]`` to ``u_if_rx``, 339 um
   * - ``bb_*`` out, hold
     - 0.416
     - 0.698
     - 0.629
     - ``u_cic/out_q[15]`` to ``bb_q[15]``, 164 um
   * - ``cmd_*`` in, hold
     - 0.151
     - 0.247
     - 0.189
     - ``cmd_data[15]`` to ``u_cmd_fifo/store[175]``, 697 um
   * - ``cmd_ready`` out, hold
     - 0.241
     - 0.450
     - 0.462
     - ``u_cmd_fifo/rd_gray_wr[2]`` to ``cmd_ready``, 538 um
   * - ``rpt_*`` out, hold
     - 0.198
     - 0.227
     - 0.212
     - ``u_rpt_framer`` to ``rpt_data[25]``, 214 um
   * - ``rpt_ready`` in, hold
     - 0.187
     - 0.352
     - 0.308
     - ``rpt_ready`` to ``u_rpt_framer``, 132 um

Every port group keeps at least release 1.0's margin. The command FIFO's words sit 500 to 700 um from the
``cmd_*`` pins (release 1.0: 91 um), and the ``cmd_*`` margin rests on the repairs, not on the FIFO's place.

Worst paths (``make reports``, the flow's extraction; sign-off's own reads +0.747 ns of setup and +0.121 ns of hold):

.. code-block:: text

   Five worst setup endpoints, func mode, slow corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.736    33     0.353    0.008    0.466   -0.248     1088  dsp_clk: u_acq/u_butterfly/twiddle_data[17]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_real[19]$_DFF_P_/D
     2    0.762    35     0.353    0.008    0.466   -0.248     1144  dsp_clk: u_acq/u_butterfly/twiddle_data[17]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_real[23]$_DFF_P_/D

   Five worst hold endpoints, func mode, fast corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.133     0     0.138    0.000    0.000   +0.062       34  fabric_clk: u_cmd_fifo/u_rd_gray_sync/stage[2]$_DFF_PP0_/Q -> u_cmd_fifo/store[20]$_DFFE_PP_/SCD

   Worst enable path into the clock gates, each mode and corner of the sessions
   mode  corner check slack_ns depth  skew_ns  dist_um  gates: start -> end
   func  slow   setup    1.344    25   -0.551     1798  307 gates, dsp_clk: u_acq/u_accumulate/spec_data[65]$_DFF_P_/Q -> u_acq/u_search/gen_entry[4].u_entry_gate/u_cell_copy1/GATE
   func  fast   hold     0.444     3   -0.073      134  307 gates, fabric_clk: u_cmd_fifo/wr_bin[1]$_DFFE_PP0P_/Q -> u_cmd_fifo/gen_word[5].u_store_gate/u_cell_copy3/GATE

The worst setup paths run inside the FFT butterfly, behind a unit gate, and lose about 0.25 ns to skew inside that
gate's tree, over about 1.1 mm.

The fill in the GDS, timed as grounded metal (``make reports``, fill-timing report), which bounds its coupling
from above:

.. code-block:: text

   scene      check  group           without   filled   change
   slow       setup  dsp_clk           0.735    0.394   -0.341
   fast       hold   dsp_clk           0.138    0.138   +0.000
   fast       hold   fabric_clk        0.133    0.148   +0.015
   slow_shift setup  fabric_clk        2.252    1.914   -0.338

That bound is wider than release 1.1's (+0.695 to +0.619 ns, -0.076 ns). No path fails with it, but it takes 0.34
ns of the 0.74 ns of ``func`` setup slack, and no extraction of floating fill was run, so how much of it is real is
not known.

Fill bound by layer
-------------------

To find where the bound comes from, the fill-timing run of ``make reports`` was repeated on this layout six times
(trial fill-layers), each with the fill's shapes file (``build/reports/fill_timing/shapes.txt``) cut with ``grep``
to one layer, to Metal1 alone, or to every layer but Metal1, and ``scripts/fill_timing.py`` compared each with the
unfilled timing. Worst ``func`` setup slack at the slow corner, flow's extraction:

.. list-table::
   :header-rows: 1

   * - Fill grounded on
     - ``dsp_clk`` setup, slow (no fill: +0.735 ns)
     - ``shift`` ``fabric_clk`` setup, slow (no fill: +2.252 ns)
   * - Metal1 alone
     - +0.727
     - +2.241
   * - Metal2 alone
     - +0.725
     - +2.215
   * - Metal3 alone
     - +0.719
     - +2.190
   * - Metal4 alone
     - +0.699
     - +2.137
   * - Metal5 alone
     - +0.697
     - +2.171
   * - every layer but Metal1
     - +0.411
     - +1.919
   * - every layer (``make reports``)
     - +0.394
     - +1.914

No single layer takes more than 38 ps; the loss comes when the fill is grounded above and below a wire at once,
so the first guess, Metal1 fill under the Metal2 wires now that signals leave Metal1, was wrong (Metal1 alone: 8
ps). With all the fill the worst path is the one sign-off reads as worst without it, ``u_cmd_rx/op_address[5]`` to
``u_cmd_rx/op_data[14]`` (+0.747 ns at sign-off). Its logic is spread over the command receiver's cells, about 1.2 mm
wide, and weak cells drive long wires on it: an ``a22oi_1`` drives 69 fF with a 0.92 ns slew and a ``nand2_2``
146 fF with 0.80 ns (sign-off's slow-corner report), under the library's limits. Grounded fill adds 7 to 26 fF to
each of its long nets, and on those slews the path loses 0.42 ns (+0.812 to +0.394 ns in the flow's timing). The
repairs leave it alone because its slack is above every margin they hold. A layout that sized those drivers or
held the command receiver's cells closer would take most of the bound back; that needs a new layout and is left
open.
