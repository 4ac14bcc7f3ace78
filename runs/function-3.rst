Function-3: the link resets and the loop report count
=====================================================

Release 1.4.2 mends three faults of release 1.4.1's RTL. Each link reset fell at once when the other domain's port
reset fell, between the edges of its own clock, and the registers that read it without being cleared by it
(``cmd_ready``, the framers' counts, the decoder's header load, the arbiter's push and abort, the error count) could
see it change at any point of their clock's period. A DSP reset 5.1 ns before a ``fabric_clk`` edge then dropped
``cmd_ready`` after a host within its 8 ns budget had read it high, and the host and the framer counted different
words from then on. In the report arbiter, ``REPORT_EVERY`` written to 0 froze the update count instead of clearing
it, and the due decision, a register one cycle behind, never saw ``CTRL`` bit 0, so an update whose loop event came
after the channel's stop was still due. The mends are in the specification, control section (Link resets, Periodic
reports).

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Fault
     - Test
     - Before the mend
   * - link level between edges
     - a simulation check in ``trk_core`` that reports an error when ``cmd_ready`` or either link level changes
       between edges of its own clock, outside its own domain's reset and test mode; the runs ``dsp_reset`` and
       ``fabric_reset`` drop their resets between edges
     - added to the RTL of commit 00ff175: ``the fabric side's link level changed at 14432910, between fabric_clk
       edges`` and the same of ``cmd_ready`` in ``dsp_reset``, ``the DSP side's link level changed at 14338110``
       in ``fabric_reset``
   * - count frozen while ``REPORT_EVERY`` is 0
     - bench run ``report_count``, first part: ``REPORT_EVERY`` set to 0 with part of a count reached, twice, and
       written back (R = 64, interval 8); the model reports updates 3, 10, 15 and 17
     - ``report 90 sequence 1 word 2: got 0000da4d, expected 0000d8d3`` (1,499 errors)
   * - an update after the stop still due
     - ``report_count``, second part (R = 13, interval 1): 28 stops of ``CTRL`` bit 0 stepped across an update,
       half with the report stream stalled so that the waiting place is full, and 14 ``REPORT_EVERY`` writes
       stepped across an update
     - with the old due register alone (planted fault ``stale_due``): ``report 90 sequence 99 word 2: got
       ffffe512, expected ffffff3e``

The generator places every write of ``report_count`` to the cycle from the testbench's clock edges and the command
path's latency. A probe found all 47 aimed writes in the cycle the model gives. Of the 28 stops, 24 land between
the last output of an interval and its loop event, and 6 decide the fault (events 2, 1 and 0 cycles after the
enable falls). Two of the ``REPORT_EVERY`` writes land in an update's own cycle and decide it too. Built with every
write one cycle early or late, the run fails on the mended RTL as well, so a drift of the command path's timing
shows as a failure and cannot hide the fault.

Three planted faults (``[[fault]]`` entries of the block's configuration) put each fault back: ``link_at_once``
(the link level falls at once), ``frozen_count`` and ``stale_due``. Each fails the bench, and the eleven earlier
runs catch neither report fault.

Function checks
---------------

The sign-off command's ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and ``faults`` checks ran on the
RTL of commit 593623b (``--only``, folder ``build/signoff/function3``). All six passed.

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       7 of 7 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - run function-2 (release 1.2's RTL)
     - this run
     - Bar
   * - bench items (runs, bench top, clocks, reset)
     - 14 of 14
     - 16 of 16 (12 runs)
     - all
   * - line coverage
     - 99.57%
     - 99.58% (1,678 of 1,685)
     - 90%
   * - branch coverage
     - 95.46%
     - 95.40% (809 of 848)
     - 90%
   * - mutants, all modules
     - 28 of 30
     - 27 of 30, 5 proved without effect
     - 85%
   * - mutants, control logic
     - 19 of 20
     - 19 of 20, 1 proved without effect
     - 70%

Survivors 30, 33 and 93 are those of run record function-2. The new survivor 34 inverts the DSP port reset in the
test-mode AND of the two port resets, which both link levels share. The locked testbench holds ``test_mode`` at 0,
so no run reached it. The extra bench ``tb/reset_bypass_tb.sv`` holds ``test_mode`` high with ``scan_en`` low and
checks ``cmd_ready`` and ``rpt_valid`` against the port resets, with both clocks running and with both stopped. It
passes on the RTL and fails on that mutant, on the other reset inverted and on the bypass taken out, each at ``both
resets released: cmd_ready is 0, expected 1``. The sign-off command counts an extra bench outside a release only, so
the release's draw still shows survivor 34, inside the bar.

Not checked
-----------

- A zero-delay simulation cannot split a register's bits between two values, so that half of the first fault, on
  the DSP side, is judged from the RTL: every register input that reads a link level now changes only at its own
  clock's edges.
- The generator's placing of a write holds for the first epoch, an idle command path and the testbench's clocks, so
  ``report_count`` has no DSP reset.
- The reset bypass bench does not reach the bypass of the two ``rst_sync`` instances. Without it each release comes
  two edges later, which no checked port shows.
- With the faults of the reports, an error early in ``report_count`` changes every later sequence number, so the
  first part's failure hides what the later parts would catch. Each sweep of the second part was also built as a run
  of its own in a scratch folder, and each failed with the planted ``stale_due``.
