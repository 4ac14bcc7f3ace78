function-1: bench, coverage and mutants on the RTL
==================================================

The sign-off command's function checks ran on the RTL at commit b470814 (``--only
lock,design,bench,coverage,mutants``). All ten bench runs pass in 3.5 s together, line coverage is 99.49% and
branch coverage 98.97%.

.. list-table:: Mutants
   :header-rows: 1

   * - Draw
     - First run (6def6b4)
     - After the new tests (b470814)
     - Bar
   * - all modules
     - 27 of 30
     - 28 of 30, 2 proved without effect
     - 26 of 30
   * - control logic
     - 15 of 20
     - 18 of 20
     - 14 of 20

Two survivors got better tests. Mutant 91 inverts bit 7 of the report framer's word count, which a report cut by
a DSP reset with an odd number of words left turns into a count of 128. The ``dsp_reset`` run now resets the DSP
domain a second time with the report stream idle at a packet boundary, where no fill word may appear, and the
mutant shows fill words there. Mutant 108 loads ``ACQ_BLOCK_MAX`` in every cycle. The ``commands`` run now reads the
register during a second run that has not finished, where it must still hold the first run's 5,128.

Four survivors stay, because no activity at the ports shows them in this design.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why the ports cannot show it
   * - 12, ``peak_search``: the clear no longer zeroes the candidate index
     - the index is already 0 in every cycle in which the clear can happen, so both arms of the multiplexer agree
   * - 29, ``sync_2ff`` of the report FIFO's read pointer: first stage never reset
     - the source pointer is 0 and held for at least two edges before the link reset is released, so the stage has
       sampled 0 before the later stages take it
   * - 92, ``update_monitor``: the largest latency always takes the latest one
     - with one channel every loop update takes exactly 11 edges, so the latest latency is always the largest
   * - 100, ``rpt_tx``: the loop report's latency is taken at the wrong time
     - the same constant latency of 11 edges is stored either way

Mutants 92 and 100 would become visible with two channels, where the second channel's latency is 14. The
synthesized netlist also passed every bench run from three random starts and from all ones (sign-off ``gatesim`` on
``files.synth``). The final netlist's gate-level runs wait for the routed layout.
