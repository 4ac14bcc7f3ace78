activity-1: register bank loads at the workload
================================================

The testbench's workload (``+test=workload`` at 7.2727 ns) ran with a monitor that counts, for each register
bank, the edges of the bank's own clock at which any of its bits takes a new value (``make activity``, and ``make
activity-netlist`` for the routed netlist, with the scripts of this record's commit). A bank is a register of the RTL as the routed netlist
names its flip-flops, 293 banks in all with 7,755 flip-flops. The netlist is that of release 1.1, which release 1.1.1
keeps byte for byte. Power is the per-instance table of the sign-off power check of run signoff-6, the same layout,
at the same workload. The run counted 21,163 ``dsp_clk`` edges and 9,615 ``fabric_clk`` edges from each domain's
reset release to the end of the workload at 154.0 us.

The RTL and the routed netlist gave the same edge and load counts for all 293 banks (``compare``: 293 banks in both
runs, 0 differ). The RTL run takes seconds and the netlist run about a minute.

A rewrite with the same value is not counted as a load, so the fractions are the lowest that any enable could
reach, and the savings below are upper bounds. Every bank is in ``activity-1-banks.csv`` beside this record,
written by ``scripts/bank_activity.py`` and not edited.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flop mW
     - Leaf clock mW
     - Load fraction
     - Saving at most, mW
   * - channel (``gen_channel[0].u_channel``)
     - 2,911
     - 13.930
     - 3.168
     - 0.4305
     - 7.706
   * - ``u_decim``
     - 1,174
     - 10.500
     - 1.838
     - 0.9167
     - 0.725
   * - ``u_acq``
     - 1,438
     - 7.322
     - 1.936
     - 0.1682
     - 7.328
   * - ``u_cfg``
     - 653
     - 3.798
     - 1.062
     - 0.0004
     - 4.811
   * - ``u_rpt_tx``
     - 380
     - 2.068
     - 0.626
     - 0.0020
     - 2.683
   * - ``u_rpt_fifo``
     - 296
     - 1.443
     - 0.443
     - 0.0239
     - 1.840
   * - ``u_if_rx``
     - 98
     - 1.014
     - 0.148
     - 0.9027
     - 0.071
   * - ``u_cmd_fifo``
     - 296
     - 0.799
     - 0.305
     - 0.0337
     - 1.066
   * - ``u_cmd_rx``
     - 95
     - 0.547
     - 0.152
     - 0.0106
     - 0.684
   * - ``u_loop``
     - 306
     - 0.527
     - 0.161
     - 0.3617
     - 0.614
   * - the rest (time base, framers, reset synchronizers)
     - 108
     - 0.456
     - 0.140
     -
     - 0.405
   * - total
     - 7,755
     - 42.404
     - 9.979
     - 0.3631
     - 27.934

A unit's load fraction is the mean of its banks', weighted by flip-flops. The clock network draws 14.370 mW: the leaf
buffers 9.979 mW, shared over the pins they drive, the trunk 4.274 mW, and the five unit gates 0.024 mW.

Saving
------

A flip-flop whose output never toggles spends its power at its clock pin: the median of 940 such ``sg13g2_sdfrbpq_1``
on ``dsp_clk`` is 5.89 uW. Scaled by each clock's edges, that figure gives 2.68 uW on ``fabric_clk`` against 2.70 uW
measured, and agrees within 0.01 uW on four of the five gated clocks. On the comb gate's clock it predicts 1.01 uW
against 2.75 uW; the difference is taken to be the D pins' own activity. The clock pins so counted take 34.9 of the 42.4 mW of
the flip-flops. A bank's saving is its clock-pin power and its share of the leaf buffers, times the fraction of edges
at which it does not load. The gates' own power is not subtracted.

The banks below are those that the specification gates (section Clock gates): at least 16 flip-flops, and loads
at fewer than a quarter of their edges. Registers of the signal path load at most edges (``u_decim/window`` 0.92,
the CIC integrators 0.82) and stay on their clocks.

.. list-table::
   :header-rows: 1

   * - Banks
     - Flip-flops
     - Load fraction
     - Saving at most, mW
   * - ``u_rpt_fifo/store``, ``u_cmd_fifo/store``
     - 512
     - 0.023, 0.035
     - 2.52
   * - ``u_cfg``: ``cfg``, ``predict_stage``, acquisition results, read holding registers, ``scratch``
     - 620
     - 0.0005 or less
     - 4.57
   * - ``u_rpt_tx``: loop and SNR waiting places
     - 248
     - 0.003 or less
     - 1.73
   * - ``u_acq/u_search``: ``power``, ``index``
     - 336
     - 0.0016
     - 2.03
   * - channel ``u_predict``: ``phase``, ``freq``, ``rate``, ``tag_early``
     - 192
     - 0.0000
     - 1.40
   * - channel ``u_monitor``: ``slots`` and event registers
     - 232
     - 0.013
     - 1.34
   * - channel ``u_nco``: ``correction``, ``rate``
     - 120
     - 0.013, 0.0001
     - 0.72
   * - ``u_acq``: ``tag_captured``, ``tag_written``
     - 96
     - 0.0001
     - 0.60
   * - total
     - 2,356
     -
     - 14.91

Left out although their estimate is above 0.1 mW: ``u_acq/u_accumulate/spec_data`` (0.735 mW), which loads the
SRAM read data at every edge with no enable to gate it by, the butterfly's data registers (load fraction 0.29 to
0.34), and ``u_cmd_rx``'s operation registers (0.54 mW), which share one block with its state machine. Release 1.2's
figure is 65.9 mW at the workload, 10% below release 1.1's 73.18 mW.

The five unit gates
-------------------

.. list-table::
   :header-rows: 1

   * - Gate
     - Edges
     - Edges with no bank loading
   * - channel (``u_gate``)
     - 18,689
     - 1,644
   * - acquisition (``u_clock_gate``)
     - 17,638
     - 6,067
   * - SNR estimator
     - 6,270
     - 3,285
   * - CIC comb
     - 3,643
     - 1,730
   * - loop filter
     - 959
     - 3

The acquisition gate also clocks the SRAMs, whose accesses the monitor does not count, so some of its idle edges
serve them.
