Function-4: the short DSP reset
================================

Release 1.4.3 mends one fault of release 1.4.2's RTL. Release 1.4.2's ``link_sync`` released a domain's link level
at the second edge of its own clock after its own port reset rose, whether or not the other domain had cleared its
side of the FIFOs for that reset, which that domain does only at its own second edge after the fall. A DSP reset
shorter than about two ``fabric_clk`` periods therefore let the DSP side leave its link reset first. Its pointer
synchronizers, just out of reset, took the fabric side's old write pointer, and the decoder read the command FIFO's
old words as a new packet: 0xBAD7D51B, the data word of an earlier write, as the header of a 215-word packet. The
host's next commands went into that packet and were never answered. The mend is in the specification's control
section (Link resets): each ``link_sync`` keeps a ``cleared`` flag for the other domain, and the other domain's link
level rises only at the third edge of its own clock after that flag. At the rated clocks a short fabric reset did not
show the fault, since the DSP side is cleared within two ``dsp_clk`` periods, but the mend covers both directions.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Test
     - What it does
     - Before the mend (release 1.4.2's RTL)
   * - bench run ``clip_status``, its last five epochs
     - five DSP resets of 5.4 to 10.2 ns, each after 13, 6, 10, 14 or 8 command words have moved the command
       FIFO's pointers, with falls at 5528, 3112, 680, 4320 and 1888 ps after a ``dsp_clk`` edge; after each a
       ``SCRATCH`` write and a read that must return it
     - ``cdc_fifo``'s words-in-flight assertion on the command FIFO's read side at 154,462,286 ps, at the first
       short reset, then ``answer word 8301005c, expected 81000001``; 87 errors
   * - planted fault ``early_release``
     - both link levels leave their own reset without the other side's flag
     - fails ``clip_status`` with the same assertion (sign-off's ``faults``)
   * - extra bench ``link_reset``, run ``rated``
     - ``cmd_ready``'s edges after nine fabric resets of 2.5 to 97 ns and four DSP resets of 3 to 130 ns at the
       rated clocks, each followed by commands and their answers
     - with the fabric side's flag tied high: ``cmd_ready rose at 573.810 ns, ahead of the DSP side's flag, which
       cannot rise before 543.134 ns``
   * - extra bench ``link_reset``, run ``slow_dsp``
     - ``dsp_clk`` at 40 ns: commands move both FIFOs' pointers, then fabric resets of 3.0 to 170 ns followed at
       once by commands that must all be answered
     - with the fabric side's flag tied high: ``report word 84000000, expected 82010000`` (an old ``RESET`` word
       read again), and ``cdc_fifo``'s assertion

The locked testbench's vectors of the run ``dsp_reset`` cannot change, and the bench keeps to twelve runs, so the
short resets end ``clip_status``, one of the project's own runs. The first attempt put them in ``dsp_reset``, and
run signoff-16 failed ``lock`` on the changed vectors.

The testbench counts a DSP reset only at a ``dsp_clk`` edge with ``dsp_rst_n`` low. A 0-cycle reset step that
falls while ``dsp_clk`` is high holds over no edge, and the testbench then reports ``RESET report without a DSP
reset`` on any RTL, so the three resets that fall in the high half are given one cycle. Every one of the five
holds over exactly one ``dsp_clk`` edge and ends before the next ``fabric_clk`` edge. A reset wholly inside the
high half of ``dsp_clk`` is not run (design review R9-4).

Sign-off's mutants drew survivor 29 in runs signoff-16 and signoff-17 (``u_fabric_link_rst.cleared_seen`` stuck at
1): the fabric side ignores the DSP side's flag, which at the rated clocks only makes ``cmd_ready`` rise a cycle or
two early. The extra bench ``tb/link_reset_tb.sv`` answers it. It checks the edge at which ``cmd_ready`` rises
against the flag's edge given in the control section, and runs the reversed clock ratio, where the fault loses
words.

Function checks
---------------

The sign-off command's ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``faults`` checks passed in
run signoff-19, the whole sign-off of commit 3349422 (run record release-1.4.3), as they did in run signoff-18 on the
same RTL and tests. Run signoff-16 failed ``lock`` on the changed ``dsp_reset`` vectors, and its ``faults`` check
failed four faults because its clean copy of the tree was taken while ``clip_status``'s vectors were being written.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       8 of 8 items passed
   early_release caught by bench:run/test=clip_status: %Error: cdc_fifo.sv:172: Assertion failed in trk_core_tb.dut.u_cmd_fifo

.. list-table::
   :header-rows: 1

   * - Figure
     - run function-3 (release 1.4.2's RTL)
     - run signoff-19
     - Bar
   * - bench items (runs, bench top, clocks, reset)
     - 16 of 16 (12 runs)
     - 16 of 16 (12 runs)
     - all
   * - line coverage
     - 99.58% (1,678 of 1,685)
     - 99.59% (1,687 of 1,694)
     - 90%
   * - branch coverage
     - 95.40% (809 of 848)
     - 95.65% (813 of 850)
     - 90%
   * - mutants, all modules
     - 27 of 30, 5 proved without effect
     - 28 of 30 with the extra benches, 27 of 30 without; 5 proved without effect
     - 85%
   * - mutants, control logic
     - 19 of 20, 1 proved without effect
     - 19 of 20, 1 proved without effect
     - 70%
   * - planted faults caught
     - 7 of 7
     - 8 of 8
     - all

The mutants are drawn anew from the changed RTL. Of the survivors, 31 (``u_rpt_fifo.u_rd_gray_sync.stage`` never
reset), 34 (an input of the first scan output gate inverted) and 93 (the ``LATENCY_MAX`` clear condition stuck at
1, as in run record function-3) stand, and the bars allow for them. Survivor 29 of runs signoff-16 and signoff-17 is caught by the extra bench
``link_reset``, which sign-off counts outside a release only.

Not checked
-----------

- Clock ratios other than the rated one and ``dsp_clk`` at 40 ns are not simulated. The mend assumes none, since
  the flag is a level that stays high until the next reset and each side takes it through a capture flop.
- The release bars leave extra benches out, so at a release the fabric side's wait rests on the main bench, which
  does not reach it (design review R9-2).
- Survivor 31 (``u_rpt_fifo.u_rd_gray_sync.stage`` never reset) is judged, not proved, to be without effect since
  the mend: a side now leaves its link reset only after the other side is cleared, so that synchronizer samples a
  cleared pointer while its reset is held.
