Function-2: bench, coverage and mutants on the RTL with the bank gates
======================================================================

The sign-off command's function checks ran on the RTL with the 54 bank gates (``--only
lock,design,bench,coverage,mutants``), with the locked testbench and the locked bench inputs, which the ``lock``
check compared (3 of 3). All five checks passed. The same RTL runs in every later whole sign-off run of release
1.2, whose records give the same checks again.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (run release-1.1)
     - this run
     - Bar
   * - bench runs
     - 14 of 14
     - 14 of 14
     - all
   * - line coverage
     - 99.5%
     - 99.57% (1,637 of 1,644)
     - 90%
   * - branch coverage
     - 99.0%
     - 95.46% (799 of 837)
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 28 of 30, 5 proved without effect
     - 85%
   * - mutants, control logic
     - 18 of 20
     - 19 of 20, 1 proved without effect
     - 70%

Branch coverage fell because each bank's load condition now also stands in its gate's enable, whose branches the
count includes; 38 branches are not taken (the command's ``coverage/uncovered.txt`` of the run names them).

The mutant draw follows the RTL, so its numbers differ from release 1.1's. Three mutants of the draw hold a gate
open: 6 (a peak list entry's enable stuck at 1), 18 (a command FIFO word gate's test enable stuck at 1) and 95 (the
reset in the scratch register's enable stuck at asserted). The command proved each without effect, since every
register keeps its load condition in front of its D pin, so an open gate changes power only (specification,
section Clock gates); the gate activity check (run record activity-2) is what fails on such a gate.

Three survive. The same three mutations, numbered 29, 33 and 93, survived in a run on the RTL of trial gates-4,
whose command FIFO words had no gates:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why the ports cannot show it
   * - 30, ``sync_2ff`` of the report FIFO's read pointer: first stage never reset (survivor 29 of release 1.1)
     - the source pointer is 0 and held for at least two edges before the link reset is released, so the stage has
       sampled 0 before the later stages take it
   * - 33, ``scan_out_gate`` of scan output 0: the test enable inverted at the gate cell's pin A
     - in the RTL the scan chains are not yet stitched and the gate's other input is tied low, so ``scan_out[0]``
       is 0 either way; the chains exist only after the layout's stitch, where the scan shift simulation of the
       placed and routed netlists checks them, not this draw
   * - 93, ``update_monitor``: the largest latency always takes the latest one (survivor 92 of release 1.1)
     - with one channel every loop update takes exactly 11 edges, so the latest latency is always the largest

No new test was written for them: none of the three can be shown at the ports of the RTL with one channel.
