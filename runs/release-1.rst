release-1: one clean run of make signoff
========================================

A fresh clone of commit 94b9fb1 with an empty build folder ran ``make signoff``: synthesis, the layout to GDS, the
whole sign-off and the project's own checks. The build took the frozen outline from the floorplan settings and gave
a final DEF equal byte for byte to that of run signoff-2, so the layout is the signed-off one. The GDS differs from
signoff-2's only in the time stamps that the stream writer puts in.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 287 s
   PASS  drc          3 of 3 items passed, 1526 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS trk_core: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded figures of signoff-2 held within the record check's 2%. The project's own checks all passed in the same
run: the floorplan check (94 items), the region usage check against its four bad router logs, the scan shift of the
placed netlist (8 chains), the four-state reset check (6 signals), and each check's broken copy failed as it must.

The hand-off views and the routed scan shift were added to ``make signoff`` after this commit. They were built in
the same clone after it was brought to commit b1d0feb, where every layout stage found its inputs unchanged and did
not run again. ``make views`` wrote the GDS, the LEF abstract, the Liberty models at slow and fast, the netlist, both
SPEF files and both SDC files, and read the LEF and both models back: 172 signal ports in each, and ``dsp_clk`` to
``bb_valid[0]`` at 3.352 ns in the slow model and 1.329 ns in the fast one. ``make scan-shift-routed`` shifted all
eight chains of the routed netlist.

Not run: the kit's extra DRC rules and metal density, as in signoff-2.

A second clean run, of commit 1f8122a, did all of it in one ``make signoff``: the same final DEF byte for byte, SIGNOFF
PASS with 30 checks passed, the views with the same clock-to-output figures, the routed scan shift, and every own
check with its broken copy.
