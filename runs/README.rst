Run records
===========

Each row is one run of the flow that decided something. The commit is the one whose files made the run. Slacks are
at the slow corner with 5% on-chip variation unless the row says otherwise, and hold before the clock tree is with
ideal clocks. Area is standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synth-1
     - 6254374
     - synthesis
     - -0.91 (raw), +0.23 (estimate)
     - -225.3 (raw)
     -
     -
     -
     - 66,570
     - 925,393
     - :doc:`synth-1`
   * - place-1
     - 6254374
     - placement
     - -0.351
     - -3.356
     - -0.286
     -
     -
     - 74,230
     - 1,102,636
     - :doc:`place-1`
   * - signoff-1
     - f969cc3 and the back-end scripts before their commit
     - sign-off
     - +0.567
     - 0
     - +0.073
     - 0
     - 0
     - 77,519
     - 1,147,223
     - :doc:`signoff-1`
   * - signoff-2
     - 4ee533c
     - sign-off, PASS
     - +0.529
     - 0
     - +0.092
     - 0
     - 0
     - 77,988
     - 1,149,871
     - :doc:`signoff-2`
   * - release-1
     - 94b9fb1
     - clean ``make signoff``, PASS
     - +0.529
     - 0
     - +0.092
     - 0
     - 0
     - 77,988
     - 1,149,871
     - :doc:`release-1`
