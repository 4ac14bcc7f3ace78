Integration notes
=================

These notes are for the chip top that receives the hardened ``trk_core``. They grow with the layout. What is not yet
delivered is said so plainly, and the README tells which run the current views come from.

Views
-----

The hand-off set is the GDS, the LEF abstract, the scan-inserted netlist, the SDC of each mode and Liberty views at
the slow and fast corners, all from one clean run of ``make signoff``. Until the block is signed off the set is not
handed over. The Makefile's ``views`` target builds it into ``build/views``.

=========================  ====================================================  ===========
File                       Contents                                              Corner
=========================  ====================================================  ===========
``trk_core.gds``           layout with fill, streamed from the final DEF         none
``trk_core.lef``           abstract, signal pins on Metal3, supply on TopMetal1  none
``trk_core.v``             routed netlist with the scan chains, fillers removed  none
``trk_core_func.sdc``      functional mode as the layout was timed               both
``trk_core_shift.sdc``     scan shift mode                                       both
``trk_core_slow.spef``     extracted parasitics, maximum wire capacitance        slow
``trk_core_fast.spef``     extracted parasitics, minimum wire capacitance        fast
``trk_core_slow.lib``      timing model, functional mode                         slow
``trk_core_fast.lib``      timing model, functional mode                         fast
=========================  ====================================================  ===========

Each Liberty model is written in a session that loads only its own corner's libraries and parasitics, because with
both loaded the fast model takes the slow clock-to-output. The models come from the functional SDC without its
``set_driving_cell`` lines, so the chip's own clock driver is not counted twice. They keep the SDC's 5% derates.
The clock tree's latency sits on the model's clock pin, so the chip must time the block with propagated clocks. As
an example, in the views of the layout of run signoff-2, ``dsp_clk`` to ``bb_valid[0]`` into 15 fF reads 3.35 ns in
the slow model and 1.33 ns in the fast one.

The abstract covers the used part of each layer up to TopMetal1 with obstructions, the keep-out included, and leaves
TopMetal2 free. The signal pins sit at the die edge, and the shapes behind them are obstructed up to about 0.3 um
from the edge.

Placement in the chip
---------------------

The block is a rectangle of about 1.5:1. Its north-east corner has a 150 x 150 um keep-out with no cells, wires or
straps, reserved for the chip's process monitor. The LEF marks it with obstructions on every layer up to TopMetal1,
so the chip can place the monitor there and route to it over TopMetal2.

The IF bus (``if_valid``, ``if_data``), ``dsp_clk`` and ``dsp_rst_n`` are on the west edge, where the ADC interface
abuts. Every other pin is on the east edge below the keep-out. All signal pins are on Metal3.

Clocks and resets
-----------------

``dsp_clk`` must be the same chip net that launches the IF bus in the ADC interface and clocks the telemetry
demodulator, because the 2.6 ns input and 2.9 ns output budgets count from the mean clock arrival at our port
registers. ``fabric_clk`` is asynchronous to it. Both resets may be asserted at any time and need no relation to
either clock. The block synchronizes each one.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, ``VDD`` and ``VSS``. TopMetal2 belongs to the chip, which
should drop its grid onto every TopMetal1 strap. The block's own grid is designed for 1% static drop at the
sustained workload. The chip's TopMetal2 grid may add at most 1% more, so that the cells see no more than the 2% the
specification allows.

Test
----

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1. There are eight chains, 0 to 6 on
``dsp_clk`` and 7 on ``fabric_clk``. ``scan_out`` is 0 whenever ``scan_en`` is 0, so the chip may tie the scan
outputs of a block that is not under test to an OR tree without masking.
