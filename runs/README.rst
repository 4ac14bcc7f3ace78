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
