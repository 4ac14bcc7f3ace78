Trials spares-1 to spares-13: spare cells, the signal transition limit and the command path's placement
===========================================================================================================

These trials lead from release 1.2's flow (run signoff-8) to release 1.3's. Each is a whole layout (``make
layout``) of main's RTL in a build folder of its own, judged by the flow's own timing at global route and after the
ECO, and, where it was carried to the end, by the path report and the fill-timing report of ``make reports``
(flow's extraction, setup at the slow corner and hold at the fast one). Sign-off's checks were run on none of them.
Overflow counts gcell edges over the global router's adjusted capacity at the end of global route. Cell counts are
the flow's, without the SRAMs and fillers, spare cells included; the spare groups' count is given beside them.

Changes
-------

- **spares-1**: release 1.2's flow with a spare stage after the first global placement (groups of fifteen cells on
  a 210 um grid where registers are, 87 groups) and a maximum transition of 0.6 ns in both modes' SDC. No edge
  over. After the ECO: ``func`` setup +0.769 ns, hold +0.130 ns; 89,926 cells (1,305 spare). Against release 1.2 the
  placement's repair added 367 more buffers and every later stage more: at 0.6 ns the limit reaches about 1,800 nets
  of release 1.2's layout. Fill-timing: ``func`` setup -0.153 ns, ``shift`` -0.348 ns. ``cmd_*`` 45 ps and ``rpt_*``
  7 ps under release 1.0's margins; the command group's worst path ends 562 um from its pin. The farthest register
  ended 180 um from its nearest group: the second placement moves registers after the groups are fixed.
- **spares-2**: spares-1 with the command FIFO's words and their gates in the framers' fence, widened west below the
  keep-out, and the command receiver in a box of 200 x 180 um (50%). 106 edges over: 75 at the fence's west edge
  (x 2000 to 2040 um, y 1200 to 1300 um), where the words' 256 outputs left for the FIFO's read multiplexer, and 6
  at the command receiver's box. Spares-12 found where the multiplexer was: synthesis had moved it into the command
  receiver, whose box held it 1.3 mm away. Stopped after global route.
- **spares-3**: spares-1 with 0.75 ns, and the groups on a triangular lattice of reach 140 um (85 groups here, 87 or 88 in the later trials). No
  edge over. ``func`` setup +0.857 ns; 86,284 cells. Fill-timing: ``func`` -0.135 ns, ``shift`` -0.286 ns. ``cmd_*``
  14 ps and ``rpt_*`` 30 ps under their margins; the command group's worst path ends 677 um from its pin.
- **spares-4**: spares-3 with the whole command FIFO in the framers' fence, widened west below the keep-out, and the
  command receiver in a box of 252 x 200 um (36%). One Metal2 edge over, at the command receiver's box. ``func``
  setup +1.034 ns; 86,612 cells. Fill-timing: ``func`` -0.087 ns, ``shift`` -0.266 ns. The command group's worst
  path ends 150 um from its pin and keeps its margin; ``rpt_*`` 39 ps under its margin, its registers 215 um from
  their pins.
- **spares-5**: spares-3 with the report framer in a fence of its own at its pins (116 x 92 um) and the command FIFO
  with the command framer around it, the command receiver at 33%. 49 edges over (Metal3 36, Metal5 12), at x 2100 to
  2150 um, y 1250 to 1350 um, where the report FIFO's read data crossed the command fence to the report framer: the
  cause of trial gates-27's overflow. ``rpt_*`` 69 ps under its margin with its registers 14 um from their pins: the
  path holds two hold buffers and an inverter pair, and its register is clocked 53 ps after the reference register.
- **spares-6**: the report framer in a band along the keep-out, the command FIFO and framer below it, the command
  receiver at 28%. One Metal3 edge over, at the command fence's west end. ``func`` setup +0.838 ns; 89,670 cells.
  Fill-timing: ``func`` -0.143 ns, ``shift`` -0.322 ns. ``if_*`` 91 ps and ``cmd_*`` 27 ps under their margins, the
  command group's worst path 400 um from its pin.
- **spares-7**: spares-6 with both fences 60 um further west: 7 edges over. Stopped after global route.
- **spares-8**: spares-6 with Metal3 at 0.45: one edge over. Stopped after global route.
- **spares-9**: spares-4's fences with the command receiver's box 252 x 260 um (28%): 8 edges over, four at the
  box's south edge, where its buses leave for the configuration registers, and three just west of the framers'
  fence. Stopped after the ECO.
- **spares-10**: spares-9 with the box 360 x 180 um, its long side south: 6 edges over, one at the box. Stopped
  after global route.
- **spares-11**: spares-10 with Metal3 at 0.45: 3 edges over. Stopped after global route.
- **spares-12**: spares-10 with Metal2 and Metal3 at 0.45: no edge over. After the ECO ``func`` setup +0.735 ns, but
  ``shift`` setup +2.008 ns on a bounded path from a FIFO word to the command receiver's state, 82 ps under release
  1.0's +2.090 ns, and ``if_*`` 17 ps and ``rpt_*`` 15 ps under their margins. The path shows the cause: the FIFO's
  read multiplexer, which synthesis put into the command receiver, sat in the receiver's box, so each word drove a
  1.3 mm wire through an inverter pair (281 fF). The ECO's two rounds left 27 endpoints under release 1.0's margins,
  and so did a third round at three times the price of period (run on spares-12's routed database alone). The port
  paths' setup and hold margins were both nearly spent: their sum was 3 ps short of release 1.0's for ``rpt_*``,
  which no cell on the path can mend, since a cell trades its slow-corner delay against its fast-corner one about
  2.5 to 1. Their registers were clocked off the reference: the report framer's 58 ps after it, the IF inputs' 174
  ps before it. An ECO step that resized those registers' clock buffers and kept a change only where the count of
  violations fell took 27 to 19; keeping it where the sum of the setup shortfalls fell, with no hold path under its
  margin, took 27 to 11 (both on spares-12's routed database alone).
- **spares-13**: spares-12 with the two levels of logic behind the FIFO's words kept out of the receiver's box (160
  cells), and the clock-buffer step in the ECO. No edge over; global-route demand 28.8% against spares-12's 31.0%. The
  ECO's rounds left 8 endpoints, the clock-buffer step resized seven ``fabric_clk`` leaf buffers and left 2, within the
  repair's guard. Sign-off's ``slack`` check alone (``--only slack``, its own extraction): ``func`` setup +0.657 ns,
  ``shift`` setup +2.136 ns (``dsp_rst_n`` to ``cmd_ready``), hold +0.110 ns fast and +0.344 ns slow, each at least
  release 1.0's. Every port group keeps release 1.0's setup and hold margins in the path report. Main's flow.

.. list-table:: Figures at the end of each trial carried to the end (flow's timing and reports; ns unless marked)
   :header-rows: 1

   * - Figure
     - spares-1
     - spares-3
     - spares-4
     - spares-6
     - spares-12
     - spares-13
   * - transition limit
     - 0.6
     - 0.75
     - 0.75
     - 0.75
     - 0.75
     - 0.75
   * - ``func`` setup, slow
     - +0.769
     - +0.857
     - +1.034
     - +0.838
     - +0.735
     - +0.596 (sign-off: +0.657)
   * - fill-timing loss, ``func`` / ``shift``
     - -0.153 / -0.348
     - -0.135 / -0.286
     - -0.087 / -0.266
     - -0.143 / -0.322
     - not run
     - -0.094 / -0.292
   * - port groups under release 1.0's margins
     - ``cmd_*``, ``rpt_*``
     - ``cmd_*``, ``rpt_*``
     - ``rpt_*``
     - ``if_*``, ``cmd_*``
     - ``if_*``, ``rpt_*``
     - none
   * - overflow (gcell edges)
     - 0
     - 0
     - 1
     - 1
     - 0
     - 0
   * - cells (spare cells among them)
     - 89,926 (1,305)
     - 86,284 (1,275)
     - 86,612 (1,320)
     - 89,670 (1,320)
     - 88,885 (count not kept)
     - 89,533 (1,305)

Outcome: spares-13 meets every margin of release 1.0 and ends global route with no edge over; main carries its flow,
and run signoff-9 signs off its layout in full. The fill-timing loss of ``func`` setup and the ``shift`` mode's loss,
the command FIFO's distance from its pins and the placed cell count are the release's open aims; run record signoff-9
gives their figures and what limits each.
