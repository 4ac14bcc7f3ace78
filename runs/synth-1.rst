synth-1: first synthesis of the whole core
==========================================

This run counted the cells unit by unit, which sets ``NUM_CHANNELS`` and the outline. Synthesis ran at the slow
corner at 7.2727 ns with registers kept as written, at commit 6254374.

.. list-table:: Cells by unit
   :header-rows: 1

   * - Unit
     - Planned cells
     - Counted cells
     - Flip-flops
     - Cell area (um2)
   * - ``trk_channel`` (one)
     - 12,000
     - 29,641
     - 2,911
     - 392,482
   * - ``fft_engine`` and its units
     - 7,000
     - 13,340
     - 1,438
     - 181,757
   * - ``poly_decim``
     - 12,000
     - 8,120
     - 1,174
     - 123,303
   * - ``loop_filter``
     - 3,000
     - 5,939
     - 306
     - 66,985
   * - control (``cfg_regs``, ``cmd_rx``, ``rpt_tx``, framers, ``time_base``)
     - 2,500
     - 5,596
     - 1,228
     - 98,988
   * - crossing (two ``cdc_fifo``, four ``rst_sync``)
     - 1,200
     - 2,689
     - 600
     - 47,901
   * - the rest (``if_rx``, SRAM wrapper ties, scan gates, top)
     - 150
     - 1,245
     - 98
     - 13,977
   * - total
     - about 34,000
     - 66,570
     - 7,755
     - 925,393

The channel alone is 2.5 times its plan. Its CIC (about 9,000 cells), mixer (4,700) and SNR estimator (4,600) are
wide adders and full multipliers that the requirements fix, and the kit has no full-adder cell. One channel
therefore already exceeds the planned size, so ``NUM_CHANNELS`` stays 1, no function is cut, and the planned size in
the specification is corrected to the counted 66,570 cells. The specification's limit file keeps its ceiling of
68,000 cells.

The raw worst slack is -0.91 ns, in the phase-to-amplitude converter's sine register, before any repair. Synthesis
estimates +0.23 ns with its own wire and repair model.
