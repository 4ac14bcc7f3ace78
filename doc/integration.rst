Integration notes
=================

These notes are for the chip top that receives the hardened ``trk_core``. They cover what the chip needs to place,
connect, time, power and test the block, and what it must check itself because the block could not. Release 1.4.3 (run
release-1.4.3; its figures are those of run signoff-19) is the current release: release 1.4.2's boundary with one
fault of the RTL mended and new base layers (section Release 1.4.3). The outline, keep-out, pins, macros, TopMetal1
straps and abstract obstructions are those of releases 1.1 to 1.4.2, with new antenna figures on the pins.
After a fabric reset ``cmd_ready`` now rises at the third to fifth ``fabric_clk`` edge after the release, where it
rose at the second (section Clocks and resets). The Liberty models, SDC, netlist, parasitics, GDS and spare table are
new, and the chip must time against release 1.4.3's models under ``views/``. Sections Release 1.4.3, Release 1.4.2,
Release 1.4.1 and Release 1.4 give the figures that changed. Figures elsewhere in these notes come from the release
layout of run release-1.3 (commit 56be271) or run signoff-9, unless a sentence names another run. Releases 1.4.2
(commit 00a2309), 1.3 and 1.3.1 (commits 56be271 and 5cfb461), 1.2 (d480a4c), 1.1.1 (9f7ba79) and 1.1 (83c2f40) have
the same boundary, and release 1.0 (74d5264) the same outline, pins, keep-out and straps. What each port carries is
in the interface document (Interface of the tracking receiver core, section Ports).

Views
-----

The hand-off set comes from one clean run of ``make release`` at the release commit. The LEF abstract, the two
Liberty models, the two SDC files and the spare table are also kept in the repository under ``views/``, and every whole sign-off run
holds them to the ones it has just built. The GDS, the netlist and the parasitics are not kept in the repository.
The release records (runs release-1.1, release-1.1.1, release-1.2, release-1.3, release-1.3.1, release-1.4,
release-1.4.1, release-1.4.2 and release-1.4.3) list every file with its size and SHA-256 sum, so the chip can match what it
received. The files under ``views/`` at a later commit are those of the layout that commit builds, which may not be
a release; the chip takes the release commit's.

=========================  ====================================================  ===========
File                       Contents                                              Corner
=========================  ====================================================  ===========
``trk_core.gds``           layout with filler cells and density fill             none
``trk_core.lef``           abstract, as in section Abstract                      none
``trk_core.v``             routed netlist with the scan chains, fillers removed  none
``trk_core_func.sdc``      functional mode as the layout was timed               both
``trk_core_shift.sdc``     scan shift mode                                       both
``trk_core_slow.spef``     extracted parasitics, maximum wire capacitance        slow
``trk_core_fast.spef``     extracted parasitics, minimum wire capacitance        fast
``trk_core_slow.lib``      timing model, functional mode                         slow
``trk_core_fast.lib``      timing model, functional mode                         fast
``trk_core_spares.csv``    spare cells, as in section Spare cells                none
=========================  ====================================================  ===========

Each Liberty model is written in a session that loads only its own corner's libraries and parasitics, because with
both loaded the fast model takes the slow clock-to-output. The models come from the functional SDC without its
``set_driving_cell`` lines, so the chip's own clock driver is not counted twice. They keep the SDC's 5% derates.
The clock tree's latency sits on the model's clock pin, so the chip must time the block with propagated clocks. As
an example, ``dsp_clk`` to ``bb_valid[0]`` into 15 fF reads 4.261 ns in the slow model and 1.686 ns in the fast one
(views check of run signoff-9; 4.098 and 1.649 ns in release 1.2, 3.98 and 1.61 ns in release 1.1.1, 3.51 and 1.38 ns
in release 1.0), so the chip must time against release 1.3's models.

To rebuild the views, check out the release commit with an empty build folder and run ``make release``, or ``make
views`` for the views alone. ``make update-views`` copies the rebuilt abstract, models and constraints into
``views/``.

Outline and pins
----------------

The die is 2,260.80 x 1,508.22 um. Its north-east corner has a 150 x 150 um keep-out with no cells, wires, straps
or fill, reserved for the chip's process monitor. The block is the die less the keep-out, an L shape, and the
abstract states that shape on the OVERLAP layer.

All signal pins are on Metal3, 0.72 x 0.2 um at the die edge, on a 2.1 um pitch within a group. Within each group the
pins run in the order below from the lower y to the higher. Coordinates are the pin centres from the die's south-west
corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, first to last
     - y of the first and last pin (um)
   * - west
     - ``if_valid``, ``if_data[0]`` to ``if_data[47]``
     - 230.58 to 331.38
   * - west
     - ``dsp_clk``, ``dsp_rst_n``
     - 1,179.78 to 1,181.88
   * - east
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - 220.08 to 255.78
   * - east
     - ``bb_valid[0]``, ``bb_i[0]`` to ``bb_i[15]``, ``bb_q[0]`` to ``bb_q[15]``
     - 264.18 to 331.38
   * - east
     - ``fabric_clk``, ``fabric_rst_n``
     - 1,179.78 to 1,181.88
   * - east
     - ``cmd_valid``, ``cmd_data[0]`` to ``cmd_data[31]``, ``cmd_ready``
     - 1,192.38 to 1,261.68
   * - east
     - ``rpt_valid``, ``rpt_data[0]`` to ``rpt_data[31]``, ``rpt_ready``
     - 1,267.98 to 1,337.28

The IF bus and ``dsp_clk`` face the ADC interface on the west. Everything else faces the chip's fabric and test
access on the east, below the keep-out.

Abstract
--------

The LEF abstract is written from the hand-off rules, so that the chip's placer and router read them:

- Metal1 to TopMetal1 are obstructed over the whole block, the die less the keep-out, because the block's cells,
  routes, straps and density fill leave no room for a chip wire on those layers.
- The obstructions open only at the pins. Each signal pin has 0.6 um of free Metal3 around it, the kit's spacing to
  a wide Metal3 shape, and each TopMetal1 strap has 1.64 um on either side.
- Nothing is obstructed in the keep-out on any layer.
- TopMetal2 is free over the whole die. The chip routes over the block on TopMetal2 only, and drops its supply grid
  onto the straps with TopVia2.
- The OVERLAP layer holds the outline, a polygon through (0, 0), (2,260.8, 0), (2,260.8, 1,358.22),
  (2,110.8, 1,358.22), (2,110.8, 1,508.22) and (0, 1,508.22) um. ``SIZE`` still gives the whole rectangle, as LEF
  requires, and a placer that reads OVERLAP can put the monitor's cells in the keep-out.

A chip wire reaches a signal pin from the die edge through the pin's own opening, 1.32 um deep and 1.4 um tall,
and should not be wider than the pin (0.2 um) inside it. Neighbouring openings are 0.7 um apart, so a chip wire
cannot pass from one to the next.

The views step finds the keep-out, the pins and the straps in the routed database and writes the obstructions from
them, so they no longer follow the block's routes. A new layout with the same outline, pins and straps gives the
same obstructions. The pins' antenna figures still come from each layout's routes.

The layout tool reads the abstract with the kit's technology LEF without an error or a warning. In the views check
of runs release-1.1.1, release-1.2 and signoff-9 it reads the same obstructions:

.. list-table::
   :header-rows: 1

   * - Layer
     - Rectangles
     - Area (um2)
   * - Metal1, Metal2, Metal4, Metal5, each
     - 2
     - 3,387,284
   * - Metal3
     - 250
     - 3,386,966
   * - TopMetal1
     - 142
     - 2,462,147
   * - OVERLAP
     - 2
     - 3,387,284

3,387,284 um2 is the block's area, the die less the keep-out. The tool takes the OVERLAP polygon as two boxes,
(0, 0) to (2,260.8, 1,358.22) and (0, 1,358.22) to (2,110.8, 1,508.22) um, but still gives the macro the whole
rectangle as its placement boundary. A chip placed with that tool must therefore keep the monitor's cells in the
keep-out with a placement region of its own.

Clocks and resets
-----------------

``dsp_clk`` must be the same chip net that launches the IF bus in the ADC interface and clocks the telemetry
demodulator. ``fabric_clk`` is asynchronous to it. The port budgets (2.6 ns for the IF inputs, 2.9 ns for the
baseband outputs, 8 ns for the streams) count from the mean clock arrival at the block's port registers, so the chip
must balance its own registers on these interfaces against the latencies below.

.. list-table:: Clock latency from the clock pin to the registers
   :header-rows: 1

   * - Clock
     - Corner
     - Mean (ns)
     - Spread over all registers (ns)
   * - ``dsp_clk``
     - slow
     - 2.249
     - 0.199
   * - ``dsp_clk``
     - fast
     - 0.933
     - 0.122
   * - ``fabric_clk``
     - slow
     - 0.696
     - 0.208
   * - ``fabric_clk``
     - fast
     - 0.294
     - 0.095

The figures are the register clock pins' arrivals in the sign-off run's timing at each corner (run signoff-9), the
spare flip-flops among them. The ECO clocks the report framer's registers earlier than the rest of ``fabric_clk``
(specification, section Command path placement, and run record signoff-9), which widens that clock's spread. The
clock gates sit earlier in the trees than the registers they stop (``dsp_clk`` gates at 0.82 to 1.95 ns,
``fabric_clk`` gates at 0.30 to 0.44 ns, slow corner, the flow's final clock report), and the chip sees none of them
at the pins.

Both resets may be asserted at any time and need no relation to either clock. The block synchronizes each one into
the other domain, its assertion as well as its release, so ``cmd_ready`` falls at the second ``fabric_clk`` edge
after ``dsp_rst_n`` falls and not at once (interface, section Resets). Each domain also leaves its own reset only
after the other domain has cleared its side of the FIFOs, so a reset of any length, a few nanoseconds included,
empties both sides. After a fabric reset ``cmd_ready`` therefore rises at the third to fifth ``fabric_clk`` edge
after the release, depending on where the release falls between the ``dsp_clk`` edges, and the chip's software
must wait for ``cmd_ready`` rather than count edges.

Power
-----

The block's supply pins are its vertical TopMetal1 straps, 2.2 um wide. ``VSS`` and ``VDD`` alternate every 20 um,
each on a 40 um pitch, with the first ``VSS`` strap centred 14.8 um and the first ``VDD`` strap 34.8 um from the
die's west edge. They run from the core's south edge to its north edge, except that the straps east of
x = 2,110.8 um stop at y = 1,356.58 um, below the keep-out. TopMetal2 belongs to the chip, which must drop its grid
onto every TopMetal1 strap with TopVia2 arrays.

At the sustained workload of the testbench the block draws 62.3 mW at the typical corner (run signoff-9; 60.0 mW in
release 1.2, 73.2 mW in release 1.1.1, before the bank gates):

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock network
     - 13.0
   * - registers
     - 31.4
   * - logic
     - 15.7
   * - SRAMs
     - 2.2

The spare cells' own share is 0.52 mW, counted in the registers and the logic above.
Leakage is 0.018 mW of the total. The static IR drop at that workload, with the straps fed over their TopMetal1
pins, is 0.052% on ``VDD`` and 0.050% on ``VSS``. The specification allows 2% per rail. The block's grid is designed
for 1%, and the other 1% is the chip's: the drop of the chip's grid from its pads to the TopMetal1 straps over the
block must stay within 1% of the supply at the same current.

Test
----

In scan shift both clocks run at 25 MHz with ``scan_en`` and ``test_mode`` at 1. The tester first pulses both
resets with ``test_mode`` at 1, then holds ``scan_en`` at 1, changes ``scan_in`` at the falling edge and reads
``scan_out`` before the rising edge. The first bit shifted into a chain appears at its ``scan_out`` after exactly the
chain's length in shifts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
   * - 0 to 6
     - ``dsp_clk``
     - 1,070 each
   * - 7
     - ``fabric_clk``
     - 360

The chains hold the 86 spare flip-flops too (section Spare cells). ``scan_out`` is 0 whenever ``scan_en`` is 0, so
the chip may tie the scan outputs of a block that is not under test
to an OR tree without masking.

Metal fill and density
----------------------

The GDS carries density fill, drawn on the kit's fill datatypes in the block's top cell, on Activ, Metal1 to Metal5
and TopMetal1. The fill keeps out of the SRAMs and the keep-out. It is in the GDS alone, so the extracted parasitics
and the timing views leave out its coupling. The stream carries no dates, so the same DEF always gives the same GDS
file, and its SHA-256 names the layout.

The kit's density rules judge a filled chip, so they are not part of the block's sign-off. They are run on every
hand-off GDS all the same, as a record for the chip (``make density``, the sign-off command's drc check with the
density deck), and the release record lists them rule by rule beside the block's verdict. In run release-1.3 every
density rule was met but TM2.c, and the layers' densities were these (the fill's own report of the same GDS):

.. list-table:: Density of the block's GDS, fill included (800 um windows as the deck steps them)
   :header-rows: 1

   * - Layer
     - Drawn
     - With fill
     - Lowest and highest window
     - Kit's limits, global and window
   * - Activ
     - 34.9%
     - 35.9%
     - 34.3 to 37.0%
     - 35 to 55%, 25 to 65%
   * - Metal1
     - 27.2%
     - 46.4%
     - 44.5 to 49.0%
     - 35 to 60%, 25 to 75%
   * - Metal2
     - 13.6%
     - 38.0%
     - 31.5 to 44.2%
     - 35 to 60%, 25 to 75%
   * - Metal3
     - 16.8%
     - 41.1%
     - 35.1 to 47.5%
     - 35 to 60%, 25 to 75%
   * - Metal4
     - 15.8%
     - 41.5%
     - 35.8 to 44.5%
     - 35 to 60%, 25 to 75%
   * - Metal5
     - 10.3%
     - 37.1%
     - 33.0 to 41.9%
     - 35 to 60%, 25 to 75%
   * - TopMetal1
     - 10.9%
     - 40.9%
     - 39.8 to 49.0%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70%

Activ has little margin (35.9% against the kit's 35%), because its fill can only go outside every cell and macro.

TopMetal2 has no shapes in the block, so the block alone fails the kit's global TopMetal2 rule (TM2.c). TopMetal2
belongs to the chip: its grid and fill over the block's area must bring TopMetal2 to between 25% and 70% (the kit's
TM2.c and TM2.d), and the chip's density run over the whole die should then see the block's other layers as in the
table above. The chip must not draw metal fill of its own below TopMetal2 inside the block's outline.

The fill covers Metal1 to TopMetal1 across the block's area outside the SRAMs and the keep-out. The abstract
obstructs all of that area, so a router that reads it keeps the chip's wires off the fill.

Spare cells
-----------

Release 1.4.3's base layers hold 86 groups of spare cells (release 1.4.2's held 88), spread so that every register of
the block has a group within 141 um, and denser in the command receiver, the configuration registers, the report path and the channel's
control and output stages (specification, section Spare cells). ``views/trk_core_spares.csv`` lists every spare cell:
its group and the group's reason, the flip-flop's clock domain, the fence it stands in, its instance name, kind,
use (spare or tie), lower left corner in um and orientation. Each group has two two-input NAND and two NOR gates,
two inverters, an AOI and an OAI gate, a two-input multiplexer, a buffer, a delay cell and a scan flip-flop with a
reset pin, and three tie cells that hold every spare input low; every spare output is open. The flip-flops sit on
the scan chains, 81 on ``dsp_clk`` and five on ``fabric_clk``, clocked from their domain's ungated branch and reset
by their domain's synchronized reset.

A fix inside the block after tape-out comes from the block as a release of its own, made in metal and vias from
these spares on the released database, with the base layers unchanged. The chip then takes the new GDS, netlist and
parasitics, and new timing models and SDC only where the fix changes a port's timing; the release record names the
masks that changed. A chip router that works from the abstract cannot reach the block's spares, since the
abstract obstructs Metal1 to TopMetal1 over the whole block and no spare pin is a port. A chip team that makes a
metal-only change in a flat database of the whole chip can wire the block's spares itself: the table gives each
one's instance name, kind and place in the block's coordinates, to be moved by the block's placement in the chip.
Such a change leaves the block's sign-off behind, and the chip must then time, check and verify the changed block
itself.

Release 1.4.3
-------------

Release 1.4.3 mends the link resets for DSP resets shorter than about two ``fabric_clk`` periods, which could let the
decoder read old command words after the reset (specification, control section, Link resets). It is laid out anew
on release 1.4.2's boundary with both link reset synchronizers in the framers' fence, so the chip takes the whole
hand-off set of release 1.4.3.

.. list-table:: Figures of release 1.4.3 that the chip uses (run signoff-19)
   :header-rows: 1

   * - Figure
     - Release 1.4.2
     - Release 1.4.3
   * - ``cmd_ready`` after ``fabric_rst_n`` rises
     - high at the second ``fabric_clk`` edge
     - high at the third or fourth edge, the fifth at the latest
   * - ``dsp_clk`` mean latency and skew, slow corner; port skew
     - 2.119 ns, 0.192 ns; 0.116 ns
     - 2.346 ns, 0.271 ns; 0.136 ns
   * - ``rpt_*`` output hold at the fast corner
     - +0.222 ns
     - +0.201 ns (release 1.0's margin +0.198 ns)
   * - closest port margins (path report): ``cmd_*`` setup, ``rpt_*`` setup
     - +5.379 ns, +6.623 ns
     - +5.379 ns, +6.625 ns (margins +5.373 ns, +6.612 ns)
   * - ``func`` setup slack, slow corner
     - +0.350 ns
     - +0.340 ns
   * - power at the workload
     - 61.12 mW
     - 61.17 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.094%, 0.047%
     - 0.044%, 0.037%

Every port group keeps release 1.0's margins, so the chip's budgets for the streams stand. The fill timed as grounded
metal leaves the block's worst ``func`` path +0.034 ns in the flow's timing (``make reports`` of release 1.4.3's
layout), under the guard band but positive; the chip should keep that in mind where it times the block with its
own extraction. The chip balances its registers on the IF and baseband interfaces against release 1.4.3's mean
``dsp_clk`` latency of 2.346 ns at the slow corner.

Release 1.4.2
-------------

Release 1.4.2 mends the link resets and the loop report count in the RTL (interface document, sections Resets and
Periodic reports) and is laid out anew on release 1.4.1's boundary, so the chip takes the whole hand-off set of
release 1.4.2.

.. list-table:: Figures of release 1.4.2 that the chip uses (run signoff-15)
   :header-rows: 1

   * - Figure
     - Release 1.4.1
     - Release 1.4.2
   * - ``cmd_ready`` after ``dsp_rst_n`` falls
     - low at once
     - low from the second ``fabric_clk`` edge; a word taken at the first two edges is a transfer
   * - ``dsp_clk`` mean latency and skew, slow corner; port skew
     - 2.356 ns, 0.341 ns; 0.198 ns
     - 2.119 ns, 0.192 ns; 0.116 ns
   * - ``rpt_*`` output hold at the fast corner
     - +0.209 ns
     - +0.222 ns
   * - closest port margins (path report): ``cmd_*`` setup, ``rpt_*`` setup
     - +5.431 ns, +6.642 ns
     - +5.379 ns, +6.623 ns (margins +5.373 ns, +6.612 ns)
   * - ``func`` setup slack, slow corner
     - +0.362 ns
     - +0.350 ns
   * - power at the workload
     - 60.14 mW
     - 61.12 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.048%, 0.050%
     - 0.094%, 0.047%

Every port group keeps release 1.0's margins, so the chip's budgets for the streams stand. The fill timed as grounded
metal leaves the block's worst ``func`` path +0.088 ns in the flow's timing (``make reports`` of release 1.4.2's
layout), under the guard band but positive; the chip should keep that in mind where it times the block with its
own extraction. The clock latency table of section Clocks and resets is release 1.3's: the chip balances its
registers on the IF and baseband interfaces against release 1.4.2's mean ``dsp_clk`` latency of 2.119 ns at the slow
corner.

Release 1.4.1
-------------

Release 1.4.1 is built by release 1.4's flow up to the routed database, with a new ECO on it: the outline, keep-out,
pins, macros and straps are release 1.4's, and the ECO changes hold cells and cells on port paths, so the base layers
differ from release 1.4's and the chip takes the whole hand-off set of release 1.4.1.

.. list-table:: Figures of release 1.4.1 that the chip uses (run signoff-13)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.4.1
   * - ``rpt_*`` output hold at the fast corner
     - +0.193 ns, 5 ps under release 1.0's +0.198 ns
     - +0.209 ns
   * - closest port margins (path report): ``if_*`` setup and hold, ``rpt_*`` setup
     - +3.191 / +0.174 ns, +6.671 ns
     - +3.203 / +0.146 ns, +6.642 ns (margins +3.185 / +0.137 ns, +6.612 ns)
   * - ``func`` setup slack, slow corner
     - +0.602 ns
     - +0.362 ns
   * - ``dsp_clk`` mean latency and skew, slow corner; port skew
     - 2.356 ns, 0.341 ns; 0.198 ns
     - 2.356 ns, 0.341 ns; 0.198 ns
   * - power at the workload
     - 60.14 mW
     - 60.14 mW

Every port group keeps release 1.0's margins, so the chip's budgets for the streams stand as in release 1.3. The
fill timed as grounded metal leaves the block's worst ``func`` path +0.107 ns in the flow's timing (``make reports``
of run signoff-13), under the guard band but positive; the chip should keep that in mind where it times the block
with its own extraction.

Release 1.4
-----------

.. list-table:: Figures of release 1.4 that the chip uses (run signoff-12)
   :header-rows: 1

   * - Figure
     - Release 1.3 and 1.3.1
     - Release 1.4
   * - ``dsp_clk`` mean latency and skew, slow corner
     - 2.249 ns, 0.199 ns
     - 2.356 ns, 0.341 ns
   * - port skew, worst over modes and corners
     - 0.139 ns
     - 0.198 ns
   * - ``rpt_*`` output hold at the fast corner
     - +0.209 ns (path report)
     - +0.193 ns, 5 ps under release 1.0's +0.198 ns
   * - power at the workload
     - 62.3 mW
     - 60.14 mW
   * - static IR drop, ``VDD`` and ``VSS``
     - 0.052%, 0.050%
     - 0.048%, 0.050%

The ``rpt_*`` group's output hold is the one port margin of release 1.0 that release 1.4 does not keep. The chip
must close the report stream's hold at its own receiving registers against release 1.4's fast model. A later
metal-only change on release 1.4 follows the specification's section Metal-only change, subsection The next change.

Release 1.3.1
-------------

Release 1.3.1 adds the channel register ``CLIP_STATUS`` (interface document, section Registers) as a metal-only
change on release 1.3 (specification, section Metal-only change). A chip that has release 1.3 takes it as follows.

- Masks: Metal1, Via1, Metal2, Via2 and Metal3 are new. Every base layer and Via3 to TopMetal1 are release 1.3's,
  byte for byte, fill included: the chip keeps those masks, and the layer comparison in the release record shows it.
- Views: the GDS, the netlist (``trk_core.v``) and the parasitics are new. The LEF abstract, both Liberty models and
  both SDC files are release 1.3's within sign-off's 1% (their files under ``views/`` are unchanged), so the chip's
  placement, routing to the block and block-level timing stand; the chip runs its timing again with the new
  parasitics if it times the block flat. The spare table of release 1.3.1, ``views/eco/trk_core_spares.csv`` at its commit (5cfb461), names
  on each spare that the change used the nets on its pins; 25 spares in 10 groups are used.
- Cells, pins, outline, keep-out, clock tree, scan chains and supply are release 1.3's. The two spare flip-flops
  that became registers stay on their chains at their places, so the chip's scan patterns need new expected values
  for those two bits, and ATPG must be run again on the new netlist.
- Software: ``CLIP_STATUS`` at channel offset 0x18 reads the clip flag and clears it; 0x17 and 0x19 to 0x3F stay
  unmapped. A host that resets the fabric side while a ``CLIP_STATUS`` read has no answer must count that channel as
  clipped.
- The chip runs DRC and LVS again over the whole die with the new GDS, and its own density check on Metal1 to Metal3.

Keep-out
--------

The 150 x 150 um corner has no cells, wires, straps or fill of the block on any layer, and the abstract leaves it
free on every layer. The keep-out is the chip's: the process monitor, its wiring and the chip's own fill may go
there on any layer.

What the block did not check
----------------------------

- The kit's extra DRC rules were not run at the block, because on one core they take over an hour at this size. The
  chip must run them over the whole die.
- The SRAMs are black boxes in the block's DRC and LVS: their pins are compared and the spacing and shorts to their
  metal are checked, but not their inside. The chip must run DRC and LVS with the SRAMs' full layouts.
- TopMetal2 density is left to the chip, as above.
- The fill's coupling is not in the timing views, and the Liberty models say so in their header. Timed as grounded
  metal, which bounds it from above, the fill takes the block's worst setup slack at the slow corner from +0.596 to
  +0.502 ns, the ``shift`` mode's ``fabric_clk`` setup slack from +2.146 to +1.854 ns (the test-mode path from
  ``dsp_rst_n`` to ``cmd_ready``), and moves its worst hold slack at the fast corner from +0.109 to +0.111 ns, in the
  flow's own timing (``make reports`` of run signoff-9, the release layout; sign-off's own extraction reads the
  unfilled setup slack at +0.657 ns). No path fails with it, but the chip should keep that margin in mind where it
  times the block with its own extraction.
