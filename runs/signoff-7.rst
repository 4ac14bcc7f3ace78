signoff-7: the layout with the bank clock gates, signed off in full, not released
==================================================================================

The RTL with the 54 bank gates (specification, section Clock gates) was laid out by the flow of trial gates-2 (run
record gates-trials): the late bank gates moved up the clock tree in the ECO, the ECO holding release 1.0's
``func`` setup slack beside the other margins, and 0.75 on Metal1 and 0.55 on Metal2 in global route. The build
started from an empty build folder and repeated trial gates-2 stage for stage (the same ECO timing, +0.609 ns in the
flow). The views were copied to ``views/``, and the sign-off command ran in full twice: first without
``--record``, which failed only in ``record``, whose figures were still release 1.1's (power 56.968 against
73.176 mW, wire 4.511 against 4.620 m, excepted endpoints 606 against 609), and then with ``--record``, which
wrote ``runs/signoff.csv``. The project's own checks passed on this layout after the first run, and each broken
copy failed as it must: the floorplan check, the abstract check, region usage, the scan shift of the placed and
routed netlists, the four-state reset check, and the bank gates' activity (run record activity-2).

The run with ``--record``:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 240 s
   PASS  clocks       16 of 16 items passed, 443 s
   PASS  power        4 of 4 items passed, 694 s
   PASS  ir           2 of 2 items passed, 902 s
   PASS  routing      6 of 6 items passed, 976 s
   PASS  lvs          12 of 12 items passed, 1266 s
   PASS  drc          3 of 3 items passed, 1388 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, levels, faults, record

Both runs gave the same figures. The layout is not released: four port groups keep less setup margin than release 1.0 (below), which the aims of
release 1.2 do not allow. Release 1.1.1 stays the release. The outline, the keep-out, the macros, the TopMetal1
straps and the abstract's obstructions are release 1.1.1's (the views check printed the same obstructions), but the
pins are not all: the 34 pins of the ``cmd_*`` group (``cmd_valid``, ``cmd_ready`` and ``cmd_data``) sit one
2.1 um slot lower on the east edge, since the pin step places each group within its range as the netlist draws it.
A release of this layout would first have to hold every pin at release 1.1.1's place.

.. figure:: signoff-7-units.png
   :width: 100%

   Placement of run signoff-7 coloured by unit (``make reports``). The units sit where release 1.1 put them.

Figures against release 1.1
---------------------------

Release 1.1's figures are from run release-1.1 (the layout of signoff-6, which release 1.1.1 keeps); this run's
are sign-off's unless the row names the flow or ``make reports``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - signoff-7
   * - power at the workload, typical corner
     - 73.18 mW
     - 56.97 mW (-22.2%; the aim was at most 65.9 mW)
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 14.37 / 42.52 / 14.05 / 2.23
     - 9.73 / 31.07 / 13.93 / 2.23
   * - clock gates: unit gates, bank gates
     - 5, 0
     - 5, 54 (46 on ``dsp_clk``, 8 on ``fabric_clk``)
   * - flip-flops behind a gate, of 7,755 (the layout's tree, read from the routed database)
     - 4,347
     - 5,919 (2,356 behind bank gates, 784 of them behind a unit gate too)
   * - ``dsp_clk`` skew and mean latency, slow corner
     - 0.171, 1.911 ns
     - 0.210, 2.199 ns (aim: skew under 0.2 ns, missed)
   * - ``dsp_clk`` register arrivals, spread, slow / fast (flow)
     - 0.165 / 0.095 ns
     - 0.215 / 0.105 ns
   * - port skew, worst over modes and corners; clock-pin slew, typical corner
     - 0.106 ns; 86 ps
     - 0.107 ns; 91 ps
   * - setup slack ``func`` / ``shift``, slow corner
     - +0.755 / +2.426 ns
     - +0.665 / +2.162 ns (release 1.0: +0.596 / +2.090)
   * - hold slack, fast / slow corner
     - +0.118 / +0.389 ns
     - +0.116 / +0.354 ns (release 1.0: +0.086 / +0.322)
   * - setup slack ``func``, typical / fast; hold slack, typical
     - +2.726 / +3.226; +0.229 ns
     - +2.696 / +3.210; +0.222 ns
   * - worst enable path into a clock gate, setup ``func`` slow / hold fast (``make reports``)
     - 
     - +1.045 / +0.396 ns
   * - routed wirelength
     - 4,619,523 um
     - 4,511,325 um (-2.3%)
   * - global-route wirelength, overflow (flow)
     - 6,014,541 um, 0
     - 5,894,640 um, 0
   * - track usage over the network region, Metal1 to Metal5 (flow)
     - 0.9, 13.8, 19.3, 22.7, 31.9%
     - 0.8, 15.0, 19.3, 22.6, 30.2%
   * - static IR drop, VDD / VSS
     - 0.052 / 0.054%
     - 0.048 / 0.058%
   * - cells placed, of them added by the layout (``make reports``)
     - 77,758, 11,195
     - 78,082, 11,470
   * - setup repair buffers, design-rule buffers, hold cells (``make reports``)
     - 7,144, 1,623, 1,245
     - 7,245, 1,571, 1,397
   * - clock-tree buffers and gates, reset-tree buffers (``make reports``)
     - 1,195, 521
     - 1,288, 508

The flip-flops behind a gate were counted by walking each register's clock pin back through the tree's buffers to a
gate or to the clock port, in a scratch query of the routed database that is not a committed report. Release 1.1's
count is this walk's count less the 1,572 flip-flops that sit behind a bank gate alone; release 1.1's database was
not walked.

Port groups (worst path of each, ``func`` mode, setup at the slow corner and hold at the fast one, ``make reports``):

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 (signoff-3)
     - release 1.1
     - signoff-7
     - signoff-7 path, distance
   * - ``if_*`` in, setup
     - 3.185
     - 3.189
     - 3.154 (-31 ps)
     - ``if_data[7]`` to ``u_if_rx``, 284 um
   * - ``bb_*`` out, setup
     - 1.611
     - 1.793
     - 1.710
     - ``u_cic/out_i[15]`` to ``bb_i[15]``, 204 um
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.396
     - 5.290 (-83 ps)
     - ``cmd_valid`` to ``u_cmd_fifo/store[0]``, 829 um
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.819
     - 5.581 (-39 ps)
     - ``u_cmd_fifo/wr_gray[3]`` to ``cmd_ready``, 495 um
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.645
     - 6.564 (-48 ps)
     - ``u_rpt_framer`` to ``rpt_data[10]``, 78 um
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.102
     - 5.074
     - ``rpt_ready`` to ``u_rpt_framer``, 265 um
   * - ``if_*`` in, hold
     - 0.137
     - 0.169
     - 0.192
     - ``if_data[9]`` to ``u_if_rx``, 304 um
   * - ``bb_*`` out, hold
     - 0.416
     - 0.698
     - 0.702
     - ``u_cic/out_q[8]`` to ``bb_q[8]``, 130 um
   * - ``cmd_*`` in, hold
     - 0.151
     - 0.247
     - 0.258
     - ``cmd_valid`` to ``u_cmd_framer``, 200 um
   * - ``cmd_ready`` out, hold
     - 0.241
     - 0.450
     - 0.425
     - ``u_fabric_link_rst`` to ``cmd_ready``, 421 um
   * - ``rpt_*`` out, hold
     - 0.198
     - 0.227
     - 0.225
     - ``u_rpt_framer`` to ``rpt_data[6]``, 101 um
   * - ``rpt_ready`` in, hold
     - 0.187
     - 0.352
     - 0.309
     - ``rpt_ready`` to ``u_rpt_framer``, 117 um

Four setup margins are narrower than release 1.0's. The ECO ended its two rounds with 56 port paths under the
margins, and repair reported that it could not mend them; run record gates-trials and the specification (section
Clock gates) give the cause as far as it was traced, and the trials that did not win the margins back.

Worst paths (``make reports``, the flow's extraction; sign-off's own reads +0.665 ns of setup and +0.116 ns of hold):

.. code-block:: text

   Five worst setup endpoints, func mode, slow corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.609    36     0.356    0.006    0.488   -0.177      932  dsp_clk: u_acq/u_butterfly/twiddle_data[2]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_real[30]$_DFF_P_/D
     2    0.616    39     0.356    0.006    0.488   -0.234      901  dsp_clk: u_acq/u_butterfly/twiddle_data[2]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_imag[27]$_DFF_P_/D
     3    0.619    34     0.433    0.001    0.466   -0.279      300  dsp_clk: gen_channel[0].u_channel/u_snr/step[2]$_DFFE_PP0P_/Q -> gen_channel[0].u_channel/u_snr/product[25]$_DFFE_PP_/D

   Worst enable path into the clock gates, each mode and corner of the sessions
   mode  corner check slack_ns depth  skew_ns  dist_um  gates: start -> end
   func  slow   setup    1.045    31   -1.096      394  59 gates, dsp_clk: u_cfg/predict_stage[3]$_DFFE_PP0P_/Q -> gen_channel[0].u_channel/u_predict/u_tag_early_gate/u_cell/GATE
   func  fast   hold     0.396     1   -0.149      245  59 gates, fabric_clk: u_cmd_fifo/wr_bin[1]$_DFFE_PP0P_/Q -> u_cmd_fifo/gen_word[4].u_store_gate/u_cell/GATE

The worst setup paths run inside the FFT butterfly and the SNR estimator, behind unit gates, and lose 0.18 to 0.28 ns
to skew inside those gates' trees. The worst enable path ends at the predict tag gate, which the ECO moved up the
tree, so its latch closes 1.1 ns before the bank's flip-flops; it keeps +1.045 ns.
