Trials gates-21 to gates-31: port paths, the command FIFO's margin and zero overflow
=====================================================================================

These trials follow gates-7 to gates-20 (run record gates-trials-2) on the RTL with the 54 bank gates, from main's
flow of trial gates-20. Each was judged by the flow's own timing and by the path report of the routed layout
(``make reports``: the flow's extraction, setup at the slow corner and hold at the fast one, one corner a session
as sign-off times), whose port-group figures are the ones that release 1.0's margins of run signoff-3 are held
against. Sign-off's ``slack``, ``clocks`` and ``power`` checks ran alone (``--only``, each run in a folder of its
own) on gates-21, gates-25 and gates-31; the other checks were not run on any trial. Overflow counts gcell edges
over the global router's adjusted capacity at the end of global route.

Changes
-------

- **gates-21**: gates-20 with the ECO trimming the hold padding of port paths (``flow/eco.tcl``). Trial gates-20's
  ``if_data[43]`` path was 33 ps short of its setup margin with 92 ps of hold beyond its own: the ECO's hold repair
  had put a delay cell of 0.334 ns at the slow corner (0.115 ns at the fast one) and a buffer on it, and the setup
  repair leaves hold cells and port buffers alone. ``rpt_data[24]`` carried three hold buffers of 0.105 ns each.
  On each port path under its setup margin the ECO now makes a hold cell one step smaller, takes a hold buffer out,
  or makes a port buffer one step larger, each only where the hold slack through the cell at every scene keeps
  ``hold_margin`` plus 15 ps (4 cells changed in the first round, 27 in the second). Every port group kept its
  margin; global route was gates-20's, with three edges over.
- **gates-22**: gates-21 with signal routes from Metal2 (Metal1 left to the pins and rails). One Metal2 edge ended a
  track over, at the gcell (993.6, 374.4) um in the loop filter's multiplier, in the column of the TopMetal1 strap
  at x = 993.7 to 995.9 um, whose via stacks to the Metal1 rails take Metal2 tracks there. ``cmd_*`` 28 ps short.
- Routes alone (global route of a saved netlist in a new session, no timing): gates-22's netlist routed with no
  edge over with each of ten sets of layer adjustments and router options (Metal2 0.35 to 0.60, Metal3 0.45,
  Metal4 0 and 0.10, no timing-driven nets), while the same route at the end of the repair's session had left one.
  gates-20's netlist on Metal1 to Metal5 kept one or two Metal1 edges over with Metal1 at 0.75 to 0.95, with
  Metal1 cut further around the keep-out's corner, and with a site of room on each side of the cells in the gcells
  over, so Metal1 stays out of signal routing.
- **gates-23**: gates-22 with the final global route in a stage of its own (``flow/groute_final.tcl``): no edge
  over. ``cmd_*`` 71 ps short. Its global-route repair left 258 endpoints of the command FIFO under the group's
  margin and gave up with the message that further steps gained less than they cost; the ECO left 52 paths from
  ``cmd_valid`` into the FIFO's words.
- **gates-24**: the ECO alone on gates-23's routed database, at three times the price of period, and then with the
  tool's higher effort: 51 and 52 of those paths left. Taken back.
- **gates-25**: gates-23 with the ECO's price of period in the global-route repair as well (``tools/``), and the
  ECO's rounds counting a setup path as a violation once it is under its margin: counted below the margin less
  the repair's 30 ps, the rounds had stopped with paths up to 30 ps under their margins (gates-22). ``cmd_*``
  30 ps short: the global-route repair met the group's margin plus its 20 ps guard only to within 48 ps, from
  0.71 ns under it at the end of the tree stage, and the ECO did not move it.
- **gates-26**: gates-25 with a guard of 70 ps on the port margins in the global-route repair: ``cmd_*`` 37 ps
  short, ``rpt_*`` 4 ps. Taken back.
- **gates-27**: gates-25 with a fence for the command FIFO west of the framers, 300 x 157 um under the keep-out's
  corner. ``cmd_*`` 38 ps over its margin (release 1.0 had the FIFO's words within 91 um of the pins; gates-25
  550 um away), but ``rpt_*`` 44 ps short and ten Metal3 edges over around the keep-out's corner. Taken back.
- **gates-28**: gates-25 with a buffer put after the tree in front of each leaf of the FIFO's words, to clock them
  later. ``cmd_*`` 71 ps short: the port budgets count from the register nearest the clock's mean arrival, which is
  itself a word register and moved with them. Taken back.
- **gates-29**: gates-27 with the fence 40 um below the keep-out and 10 um off the framers: ``cmd_*``,
  ``cmd_ready`` and ``rpt_*`` short, nine Metal3 edges over. Taken back.
- **gates-30**: gates-25 with the ``fabric_clk`` port groups held to their margins in the tree stage's repair too,
  at the same price, ``dsp_clk`` there at the repair's own setup margin (``flow/cts.tcl``). Every port group kept
  its margin; one Metal2 edge ended a track over, at the gcell (1872.0, 460.8) um in the CIC decimator, again in a
  TopMetal1 strap's column. Its repaired netlist routed alone with none at Metal2 0.50 and 0.45, and with that one
  edge at 0.55.
- **gates-31**: gates-30 with Metal2 at 0.50 in global route. Main's flow.

.. list-table:: Port groups: setup (slow corner) and hold (fast corner) of each group's worst path, path report (ns)
   :header-rows: 1

   * - Group
     - release 1.0 (signoff-3)
     - gates-20
     - gates-21
     - gates-22
     - gates-23
     - gates-25
     - gates-27
     - gates-30
     - gates-31
   * - ``if_*`` in, setup
     - 3.185
     - 3.152
     - 3.208
     - 3.202
     - 3.211
     - 3.205
     - 3.220
     - 3.207
     - 3.208
   * - ``bb_*`` out, setup
     - 1.611
     - 1.727
     - 1.727
     - 1.828
     - 1.817
     - 1.755
     - 1.780
     - 1.801
     - 1.784
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.381
     - 5.384
     - 5.345
     - 5.302
     - 5.343
     - 5.411
     - 5.414
     - 5.402
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.891
     - 5.893
     - 5.942
     - 5.962
     - 5.725
     - 5.782
     - 5.956
     - 5.753
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.587
     - 6.631
     - 6.642
     - 6.627
     - 6.632
     - 6.568
     - 6.635
     - 6.636
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.266
     - 5.267
     - 5.244
     - 5.161
     - 5.255
     - 5.057
     - 5.397
     - 5.315
   * - hold, the six groups in the order above
     - 0.137, 0.416, 0.151, 0.241, 0.198, 0.187
     - 0.185, 0.681, 0.210, 0.391, 0.209, 0.281
     - 0.171, 0.689, 0.210, 0.390, 0.209, 0.281
     - 0.176, 0.676, 0.206, 0.413, 0.213, 0.248
     - 0.169, 0.655, 0.211, 0.409, 0.216, 0.281
     - 0.170, 0.662, 0.211, 0.411, 0.214, 0.248
     - 0.200, 0.668, 0.222, 0.401, 0.204, 0.258
     - 0.174, 0.655, 0.198, 0.420, 0.216, 0.312
     - 0.175, 0.629, 0.189, 0.462, 0.212, 0.308
   * - overflow (edges)
     - 0
     - 3
     - 3
     - 1
     - 0
     - 0
     - 10
     - 1
     - 0

Sign-off's ``slack``, ``clocks`` and ``power`` checks, each run alone; all three passed on each layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - gates-21
     - gates-25
     - gates-31
   * - setup ``func`` / ``shift``, slow corner (release 1.0: +0.596 / +2.090 ns)
     - +0.754 / +2.926
     - +0.652 / +2.340
     - +0.747 / +2.289
   * - hold, fast / slow corner (release 1.0: +0.086 / +0.322 ns)
     - +0.122 / +0.388
     - +0.119 / +0.385
     - +0.121 / +0.389
   * - power at the workload (aim: at most 65.9 mW)
     - 59.59 mW
     - 60.88 mW
     - 60.01 mW
   * - ``dsp_clk`` skew and mean latency, slow corner (aim: skew under 0.2 ns)
     - 0.178, 2.157 ns
     - 0.173, 2.187 ns
     - 0.167, 2.193 ns

Outcome: gates-31 keeps every margin of release 1.0 in sign-off's slack check and in the path report, meets the
power and skew aims, and ends global route with no edge over. Main carries its flow, and the release is built from
it. The command group's margin rests on the repairs behind the tree, not on the FIFO's place: its worst path ends
510 um from the pins in gates-31 and 739 um in gates-30. In gates-31 the narrowest setup margins over release 1.0's
are those of ``if_*`` (23 ps), ``rpt_*`` (24 ps) and ``cmd_*`` (29 ps).
