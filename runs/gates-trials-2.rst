Trials gates-7 to gates-20: the pins of release 1.1.1, and what takes the port groups' margins
==============================================================================================

These trials follow gates-1 to gates-6 (run record gates-trials) on the RTL with the 54 bank gates. Each was judged
by the flow's own timing (wire estimates at the tree and at global route, extraction after detailed routing and
after the ECO) and by the path report of the routed layout (``make reports``, the flow's extraction, setup at the
slow corner and hold at the fast one, one corner a session as sign-off times). None was signed off: none kept every
margin of release 1.0, which the aims of release 1.2 ask for; gates-16 went through three of sign-off's checks
(below) and gates-20 through its ``slack`` check. Setup figures of ``dsp_clk`` are the flow's worst
``func`` slack at the slow corner; the ECO holds release 1.0's +0.596 ns on it.

Changes
-------

- **gates-7**: the ECO alone, run again on the routed database of signoff-7 with the repairs' price of period set
  to 20 % of area for 1 % of period (``tools/``; the ECO log of signoff-7 ended each round with the message that
  further steps gained less than they cost, at the default price of 1.2 %). The paths under release 1.0's margins
  fell from 56 to 27 at the end of the ECO: 12 report outputs up to 40 ps short, 11 paths from ``cmd_valid`` into
  the command FIFO's words up to 25 ps short, one path in the SNR estimator 24 ps short and one report output 3 ps
  short of its hold margin. The ``if_*`` and ``cmd_ready`` groups were no longer among them.
- **gates-8**: gates-7, with the pins held at release 1.1.1's places (``flow/pin_places.csv``, written by
  ``scripts/pin_places.py`` from release 1.1.1's abstract), and the constraints read again in each stage once its
  wires are estimated or extracted (below). The stage after the tree ended at -3.201 ns of setup and -3.163 ns of
  recovery slack. Its last legalization moved cells 88,010 um in total and up to 1,400 um (signoff-7's: 3,271 and
  642 um): buffers of the reset trees that had joined a unit fence by their place were put back into the fence
  after repair had moved them out, up to 1,500 um from their loads. The same stage with signoff-7's order of
  reading the constraints gave the same -3.201 ns, so the new reading was not the cause.
- **gates-9**: gates-8, with a new cell inside a fence box joining the fence only where a net of at most 16 pins
  ties it to the fence's cells. Still -1.834 ns after the tree stage, and 84,244 um of displacement: the buffers had
  joined at the first restore of the fences, after the reset trees were built, and kept their membership.
- **gates-10**: gates-9, with only the members by hierarchy restored to their fences, and every other cell judged
  again by place and connection at each restore. The last legalization of the tree stage moved cells up to 313 um;
  setup after the tree stage +0.415 ns, after the ECO +0.637 ns. The ECO ended with 278 paths under the margins, 256
  of them from ``cmd_valid`` into the command FIFO's words, up to 0.34 ns short.
- **gates-11**: gates-10, with the port groups' margins (the ECO's port delays, without its ``dsp_clk`` and hold
  margins) also in the repairs of the tree stage and of global route. The command port group came back to within
  26 ps, but setup fell to -0.012 ns after the tree stage and +0.135 ns after the ECO, whose 57 paths left under the
  margins were mostly in the FFT butterfly (up to 0.43 ns short).
- **gates-12**: gates-10, with the port groups' margins in the global-route repair alone. By a slip in the script,
  the tree stage did not read the constraints again after the tree in this trial, so its repairs counted the port
  delays from the clock's edge at its port, without the tree's latency. Setup +0.364 ns after the tree stage, +0.511 ns after the ECO.

- **gates-13**: gates-10, with each bank gate of more than 8 and at most 64 sinks copied before the tree is built,
  so that each copy drives one cluster of at most 8 sinks (54 gates, 248 copies). The tree builder's estimate of
  ``fabric_clk``'s latency fell from 1.06 to 0.79 to 0.83 ns; on the routed layout the mean at the slow corner is
  0.745 ns (gates-10: 1.012) and that of ``dsp_clk`` 2.110 ns (2.216). Setup +0.702 ns after the ECO; the command
  port group 0.44 ns short.
- **gates-14**: gates-13, with all six port groups' margins in the global-route repair. The command group came to
  within 17 ps and the report groups met theirs, but setup fell to +0.150 ns at global route and +0.309 ns after
  the ECO.
- **gates-15**: gates-14 with the four ``fabric_clk`` groups alone in the global-route repair. Setup +0.115 ns at
  global route and +0.121 ns after the ECO: with port paths short, that repair gives ``dsp_clk``'s slack away.
- **gates-16**: gates-15, with ``dsp_clk`` held to +0.30 ns in the global-route repair, the port delays of the ECO
  moved by each reference register's distance from the mean at the corner where the check binds (5 ps or less on
  these extracted wires), and the port groups' hold margins without the ECO's general hold guard on top of their
  own. Setup +0.535 ns at global route, +0.832 ns after detailed routing and after the ECO; the ECO ended with 23
  paths under the margins.
- **gates-17**: gates-16, with one buffer put in front of each leaf's ``u_if_rx`` registers that the clock reached
  more than 30 ps before the mean at the slow corner (8 leaves). The ``if_*`` group did not gain (3.154 ns): the
  ECO's hold repair padded the same paths again, the worst to 7 cells and 0.88 ns. Taken back.

- **gates-18**: gates-16 with Metal1's global-route adjustment at 0.65 in place of 0.75, against gates-16's three
  Metal1 edges over (below). 17 edges ended over, all with free tracks, and setup fell to +0.522 ns after the ECO.
  Taken back.

- **gates-19**: gates-16 with Metal1's adjustment at 0.80. Three Metal1 edges ended one track over each, at the
  gcells (749, 1066), (2124, 1195) and (2102, 1354) um (lower-left corners), all with free tracks; setup +0.871 ns
  after the ECO (flow); port groups ``if_*`` 3.157, ``cmd_*`` 5.313 and ``rpt_*`` 6.596 ns of setup, so the report
  outputs fell short again. Taken back.

- **gates-20**: gates-16 with the ``shift`` mode's setup margin (release 1.0's +2.090 ns, without the hold guard)
  in the global-route repair as well. Sign-off's ``slack`` check alone: ``func`` setup +0.784 ns, ``shift`` setup
  +2.926 ns, hold +0.122 ns fast and +0.388 ns slow, all within release 1.0's margins. The command port group meets
  its margin (5.381 ns), the report outputs are 25 ps short (6.587 ns) and ``if_*`` 33 ps (3.152 ns); global route
  ended with three Metal1 edges one track over, all with free tracks, one of them the gcell at (2124, 1195) um.

Global route: gates-10 ended with two gcell edges one track over their adjusted capacity (one on Metal1, one on
Metal2), and gates-16 with three Metal1 edges four tracks over in all, at the gcells (2124, 1195), (1822, 900) and
(526, 1087) um (lower-left corners), all with free tracks by the router's own message. The edge of the gcell at
(2124, 1195) um ended over with 0.75 and 0.80 on Metal1 alike (gates-16, gates-19), with 3 of its 20 tracks used;
what takes its other tracks was not traced. The flow's region-usage check fails on any overflow, so ``make layout``
of main stops there; run signoff-7's layout had none.

Sign-off's ``slack``, ``clocks`` and ``power`` checks on gates-16 (``--only``, its own ``--out``; the other checks
were not run) pass, with these figures against run signoff-7:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-7
     - gates-16
   * - power at the workload, typical corner
     - 56.97 mW
     - 60.05 mW
   * - of it clock network / registers / logic / SRAMs (``scripts/power_groups.py``)
     - 9.73 / 31.07 / 13.93 / 2.23
     - 12.19 / 31.10 / 14.53 / 2.23
   * - setup slack ``func`` / ``shift``, slow corner (release 1.0: +0.596 / +2.090)
     - +0.665 / +2.162
     - +0.885 / +1.913
   * - hold slack, fast / slow corner (release 1.0: +0.086 / +0.322)
     - +0.116 / +0.354
     - +0.113 / +0.378
   * - ``dsp_clk`` skew and mean latency, slow corner (aim: skew under 0.2 ns)
     - 0.210, 2.199 ns
     - 0.178, 2.157 ns
   * - ``fabric_clk`` mean latency, slow corner
     - 
     - 0.753 ns
   * - port skew; clock-pin slew, typical corner
     - 0.107 ns; 91 ps
     - 0.090 ns; 86 ps

The gates' copies add 2.5 mW to the clock network, and the ``shift`` setup slack falls 0.18 ns below release 1.0's,
which the aims do not allow either; the ``dsp_clk`` skew meets its aim.

Main carries gates-20's flow: the pins of release 1.1.1, the fences' restore by hierarchy, place and connection,
the constraints read on each stage's wires, the bank gates' copies, the ``fabric_clk`` port margins and the
``shift`` setup margin in the global-route repair, and the ECO's price of period and port budgets.

Port groups
-----------

Setup margins (slow corner) and hold margins (fast corner) of the worst path of each group, from the path report;
signoff-7's are from the path report of that run.

.. list-table::
   :header-rows: 1

   * - Group, check
     - release 1.0 (signoff-3)
     - signoff-7
     - gates-10
     - gates-11
     - gates-12
     - gates-13
     - gates-14
     - gates-15
     - gates-16
     - gates-20
   * - ``if_*`` in, setup
     - 3.185
     - 3.154
     - 3.156
     - 3.149
     - 3.095
     - 3.152
     - 3.148
     - 3.152
     - 3.155
     - 3.152
   * - ``bb_*`` out, setup
     - 1.611
     - 1.710
     - 1.713
     - 1.716
     - 1.773
     - 1.741
     - 1.713
     - 1.704
     - 1.762
     - 1.727
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.290
     - 5.001
     - 5.347
     - 5.266
     - 4.931
     - 5.356
     - 5.332
     - 5.267
     - 5.381
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.581
     - 5.704
     - 5.701
     - 5.684
     - 5.707
     - 5.811
     - 5.732
     - 5.899
     - 5.891
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.564
     - 6.576
     - 6.564
     - 6.569
     - 6.588
     - 6.620
     - 6.617
     - 6.612
     - 6.587
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.074
     - 4.974
     - 5.176
     - 5.045
     - 5.074
     - 5.302
     - 4.947
     - 5.153
     - 5.266
   * - hold, the six groups in the order above
     - 0.137, 0.416, 0.151, 0.241, 0.198, 0.187
     - 0.192, 0.702, 0.258, 0.425, 0.225, 0.309
     - 0.169, 0.689, 0.268, 0.468, 0.240, 0.310
     - not read
     - 0.181, 0.694, 0.262, 0.412, 0.242, 0.300
     - 0.181, 0.685, 0.245, 0.461, 0.229, 0.302
     - 0.181, 0.691, 0.254, 0.458, 0.234, 0.292
     - 0.185, 0.692, 0.252, 0.466, 0.234, 0.326
     - 0.186, 0.682, 0.205, 0.421, 0.205, 0.249
     - 0.185, 0.681, 0.210, 0.391, 0.209, 0.281
   * - ``dsp_clk`` setup after the ECO (flow)
     - 
     - +0.665 (sign-off)
     - +0.637
     - +0.135
     - +0.511
     - +0.702
     - +0.309
     - +0.121
     - +0.832
     - +0.745

The reference register
----------------------

Port delays count from the register nearest the clock's mean arrival, which the constraints pick when they are
read. The flow's sessions opened a database and read the constraints before any wires were loaded, so the stage
reports, and the repairs of global route and detailed route, took a register picked on no wires. Read so on the
routed database of gates-7, the report outputs counted from ``u_cmd_fifo/store[0]``, whose clock arrives 41 ps
before the mean at the slow corner on the extracted wires (0.824 against 0.865 ns); read again on those wires, the
register picked was ``u_cmd_fifo/store[1]``, within 1 ps of the mean. The ECO itself read its margins after the
wires, so its own counts were right. Every stage now reads the constraints once its wires are there, and then loads
the wires again, since a load that the constraints set is timed wrongly until the wires are loaded once more
(``signoff help timing``).

Timed in the same way, one corner a session on the flow's extraction of signoff-7's layout, the port registers'
clocks arrive within 77 ps of their clock's mean at the slow corner and within 39 ps at the fast one (release
1.1.1: within 41 ps and 32 ps). The drift of the report framer's registers that run record gates-trials gives (63 ps
after the reference at the slow corner, 50 ps before it at the fast one) was read against a register picked before
the wires, and does not stand.

What takes the margins
----------------------

A port path takes the reference register's clock latency late (5% derate) and its own register's early (5%), and
the timer gives no reconvergence credit between the two: the path report reads 0.000 ns of it on the worst path of
every port group in every trial, also where the reference and the port's register hang behind the same word gate
and buffer (``cmd_valid`` to ``u_cmd_fifo/store[6]`` in gates-10). Each port group thus
gives up about a tenth of its clock's latency, and the bank gates made both trees deeper. The mean latency at the
slow corner, in the same sessions: ``dsp_clk`` 1.857 ns in release 1.1.1 and 2.157 ns in signoff-7, ``fabric_clk``
0.569 and 0.865 ns. A tenth of the 0.30 ns added on each clock is about 30 ps, which is what the ``if_*``, ``cmd_ready``
and ``rpt_*`` groups lost in signoff-7 (31, 39 and 48 ps), and what ``if_*`` and ``rpt_*`` stayed short in every trial
above (29 to 90 ps), whatever the repairs did. The ``cmd_*`` group adds a path through the FIFO's write decode to 256
words, 600 to 840 um from the pins, that the ECO mends only partly.

The gates' copies (gates-13) took a quarter of ``fabric_clk``'s latency back, and with the port margins in the
global-route repair and the ECO's port budgets as sign-off reads them (gates-16) the report, ``cmd_ready`` and
``rpt_ready`` groups keep release 1.0's margins. ``dsp_clk`` keeps most of its added latency (2.11 against
1.857 ns). Why was not traced; one candidate is its 784 registers behind both a unit gate and a bank gate, two
gates on one branch, which the copies do not shorten.

Outcome: no layout with the bank gates kept every port group's setup margin of release 1.0: in gates-20, main's
flow, the ``if_*`` group is 33 ps short and the report outputs 25 ps, and its global route ends with three gcell
edges over. Release 1.2 is therefore not released and release
1.1.1 stays the release. The ``if_*`` group's window between its setup and hold margins (3.155 + 0.186 ns) is wider
than release 1.0's (3.185 + 0.137 ns), but the hold cells that keep its hold margin add delay in steps too coarse to
split it, and clocking its registers later (gates-17) only moved the padding. What would be tried next: finer hold
padding on the ``if_*`` inputs (a smaller delay cell, or a buffer sized down in place of one taken out), the
``dsp_clk`` bank gates behind a unit gate fed from the clock before that gate with both enables joined, and the
command FIFO's write decode placed nearer the ``cmd_*`` pins.
