signoff-1: first whole sign-off run
===================================

The first layout through detailed routing, fill and the GDS was signed off in full with the sign-off command, in
both modes at the slow, typical and fast corners, with the bench's workload for power. The layout came from commit
f969cc3 with the back-end stage scripts as they stood before they were committed, so the run's figures are those of
that layout, and the run after it (signoff-2) is the one on committed files.

The verdict was SIGNOFF FAIL with two failing checks, ``electrical`` and ``record``. The 28 other checks passed.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 447 s
           fail port_buffers: 76 ports meet logic with no buffer or pad between: cmd_data[0], cmd_data[10],
           cmd_data[11], cmd_data[12], cmd_data[13] and 71 more
   PASS  slack        42 of 42 items passed, 466 s
   PASS  drc          3 of 3 items passed, 1768 s
   PASS  lvs          12 of 12 items passed, 1604 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trk_core: run once with --record, and commit it

.. list-table:: Checks by class
   :header-rows: 1

   * - Class
     - Outcome
     - Fix planned
   * - timing (slack, clocks, sdc, constrained, exceptions, corners, parasitics)
     - pass
     - none
   * - electrical
     - fail, 76 ports without a buffer
     - a buffer on every switching port before the clock tree
   * - routing, antenna
     - pass
     - none
   * - drc, lvs
     - pass
     - none
   * - power, ir
     - pass, 73.2 mW and 0.16%
     - none
   * - record
     - error, no row yet
     - a run with ``--record`` once the rest passes

Diagnosis and fix. Placement buffered only the ports whose nets the repair touched, so 76 ports of the command,
report and baseband buses reached flip-flops or logic directly, which the kit's sign-off rule refuses. The clock
tree stage now puts a buffer on every input and output port before the tree is built. The missing record row needs
a run with ``--record`` once the design passes.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, ``func``, slow corner
     - 0.567 ns
   * - hold slack, fast corner (``func`` and ``shift``)
     - 0.073 ns
   * - clock skew, latency at the slow corner
     - 0.407 ns, 2.14 ns
   * - clock-pin slew at the typical corner
     - 131 ps
   * - power at the workload
     - 73.2 mW (clock 14.8 mW, SRAMs 2.2 mW)
   * - static IR drop, worst rail
     - 0.16% (1.9 mV)
   * - placed cells, cell area
     - 77,519, 1,147,223 um2
   * - utilization
     - 52.3%
   * - router and DRC violations
     - 0 and 0
   * - wire length
     - 4.67 m
   * - coverage, lines and branches
     - 99.5%, 99.0%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20

What was not checked. The kit's extra DRC rules were left out (``extra_rules = false``), as a release of over
10,000 cells leaves them out, and density was not checked, as no metal fill is drawn. The SRAMs are black boxes in
DRC and LVS. The ``rtl`` check rests on 20,000 random cycles for 484 of its 25,283 compare points, the CIC's comb
registers among them. No ``[[fault]]`` is listed, so the ``faults`` check had nothing to run.
