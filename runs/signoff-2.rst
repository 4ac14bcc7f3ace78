signoff-2: whole sign-off run on committed files
================================================

The layout of commit 4ee533c, built by the committed flow from synthesis to GDS, was signed off in full with
``--record``, in both modes at the slow, typical and fast corners, with the bench's workload for power. The verdict is
SIGNOFF PASS, with 29 checks passed and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
(the record was written by this run). The run's figures are in ``runs/signoff.csv``.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 478 s
   PASS  slack        42 of 42 items passed, 507 s
   PASS  ir           2 of 2 items passed, 1320 s
   PASS  routing      6 of 6 items passed, 1440 s
   PASS  lvs          12 of 12 items passed, 1783 s
   PASS  drc          3 of 3 items passed, 1814 s
   SIGNOFF PASS trk_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The change from signoff-1 is a buffer on every switching port, put in before the clock tree, which cleared the 76
ports of ``electrical``. The back end also rebuilds the large resets as clustered trees (placement had left the DSP
reset 25 buffers deep, with a recovery miss of 0.28 ns in trials), repairs both modes at both corners together (shift
mode alone had missed hold by 1.0 ns on ``fabric_rst_n``), keeps 0.1 ns of hold margin at the SRAM inputs, and
redraws one tied bit-mask net of ``u_spec_bank1`` on its pin's centre line, where the rotated bank's Metal2 pins meet
the tracks and the router left a spacing marker.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-1
     - signoff-2
   * - verdict
     - FAIL (electrical, record)
     - PASS
   * - ports without a buffer
     - 76
     - 0
   * - setup slack, ``func``, slow corner
     - 0.567 ns
     - 0.529 ns
   * - setup slack, ``shift``, slow corner
     -
     - 1.533 ns
   * - hold slack, fast corner
     - 0.073 ns
     - 0.092 ns
   * - clock skew, latency, slow corner
     - 0.407 ns, 2.14 ns
     - 0.384 ns, 2.13 ns
   * - clock-pin slew, typical corner
     - 131 ps
     - 142 ps (limit 150)
   * - port skew
     - 0.218 ns
     - 0.203 ns
   * - power at the workload
     - 73.2 mW
     - 73.3 mW (clock 14.9, SRAMs 2.2)
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.16%
     - 0.136% and 0.130% (limit 2%, grid designed for 1%)
   * - placed cells, cell area
     - 77,519, 1,147,223 um2
     - 77,988, 1,149,871 um2
   * - utilization
     - 52.3%
     - 52.4%
   * - router markers, DRC markers, antenna violations
     - 0, 0, 0
     - 0, 0, 0

Global route ended with no overflow. The track usage over the decimator's 555.7 um square region, from the region
report of the same build:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Region usage
     - Die usage
     - Overflow
   * - Metal1
     - H
     - 1.0%
     - 35.5%
     - 0
   * - Metal2
     - V
     - 15.6%
     - 43.4%
     - 0
   * - Metal3
     - H
     - 19.9%
     - 33.1%
     - 0
   * - Metal4
     - V
     - 26.8%
     - 26.2%
     - 0
   * - Metal5
     - H
     - 28.8%
     - 24.4%
     - 0

The layer adjustments of the global router are 0.80, 0.60, 0.50, 0.05 and 0.15 on Metal1 to Metal5. With 0.15 or 0.10
on Metal4, one or two gcell edges just west of the region ended a track over. The region is far from full. The
tightest layers are Metal2 and Metal3 outside it, along the SRAM rows.

The scan chains were checked by the project's shift simulation on the placed netlist and on this run's routed
netlist (eight chains, each pattern out after exactly its length), and the four-state check found no unknown control
output after reset.

What was not checked. The kit's extra DRC rules were left out (``extra_rules = false``) and density was not checked,
because no metal fill is drawn. The SRAMs are black boxes in DRC and LVS. The ``rtl`` check rests on 20,000 random
cycles for 485 of its 25,283 compare points, the CIC's comb registers among them. The shift simulation runs without
delays. No ``[[fault]]`` is listed, so ``faults`` had nothing to run.
The placed cell count, 77,988, is above the 68,000 ceiling of the specification's limits. No sign-off check bounds
placed cells, and the synthesized netlist (66,563 cells) is within the ``size`` check's bar. Run synth-1 gives the
reason.
