place-1: first placement of the whole core
==========================================

The first full netlist (run synth-1) was taken through floorplan, pins, scan swap and stitch, grid and timing-driven
placement at commit 6254374. The run decided the outline, the placement guides and the first timing fixes.

Floorplan
---------

Cells of 925,393 um2 and SRAMs of 620,916 um2 at 46% of the core less the 150 x 150 um keep-out, at 1.5:1, give a
core of 2,251.2 x 1,500.7 um (die 2,260.8 x 1,508.2 um). The decimator's region at the centre is 555.7 um square,
sized for its 8,120 cells at 45%, and held 46.7% after placement. The macro rows, their orientations and the keep-out
are as the specification's floorplan gives them, and the floorplan check passed on all 94 items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - start utilization (cells and SRAMs over the core less the keep-out)
     - 46.06%
   * - placed utilization
     - 51.0%
   * - placed cells (scan flip-flops, ties, scan enable tree, repair buffers)
     - 74,230
   * - scan chains on ``dsp_clk``
     - 7, of 1,057 or 1,058 flip-flops
   * - scan chain on ``fabric_clk``
     - 1, of 351 flip-flops

Placement guides
----------------

The plan puts the FFT engine west of the network region and the channel and loop filter east of it. With soft
guides for those units, placed wire was 5.36 m against 3.03 m without them, and setup slack was about 2 ns worse.
The channel is larger than the decimator and does not fit east of the region, so its guide pulled it across the
region's edge. The placement now starts free of unit guides (``guide_units 0`` in the flow's settings), and only the
decimator's region stays. Placed freely, the channel lies south-west of the centre, the FFT engine north of it, the
loop filter east and the control at the east edge.

Timing
------

.. list-table:: Placed timing, slow corner, estimated wires
   :header-rows: 1

   * - Check
     - Group
     - Worst (ns)
     - Total (ns)
   * - setup
     - ``dsp_clk``
     - -0.351
     - -3.356
   * - setup
     - ``fabric_clk``
     - 5.003
     - 0
   * - recovery
     - asynchronous
     - 1.094
     - 0
   * - setup
     - crossing bounds
     - 1.917
     - 0
   * - hold
     - ``dsp_clk``, ideal clocks
     - -0.286
     - -3.516

The worst setup path runs from the acquisition engine's access phase register to its spectrum address
(``u_acq/u_access/phase[1]`` to ``u_acq/spec_addr[12]``). The worst hold paths end at the SRAM address pins, as DR-10
expects, and wait for hold repair after the clock tree. The setup WNS is within 5% of the period (0.36 ns), which the
placement needed before the clock tree. The grid was also sized in this run: TopMetal1 straps of 2.2 um every 40 um
gave 0.70% static drop on ``VDD`` and 0.73% on ``VSS`` at 85.6 mW with an input activity of 0.1, an estimate that the
workload's activity replaces at sign-off.

Not checked in this run: clock trees, routing, the workload's power.
