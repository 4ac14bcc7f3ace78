Trials gates-7 to gates-12: the pins of release 1.1.1, and what takes the port groups' margins
==============================================================================================

These trials follow gates-1 to gates-6 (run record gates-trials) on the RTL with the 54 bank gates. Each was judged
by the flow's own timing (wire estimates at the tree and at global route, extraction after detailed routing and
after the ECO) and by the path report of the routed layout (``make reports``, the flow's extraction, setup at the
slow corner and hold at the fast one, one corner a session as sign-off times). None was signed off: none kept every
margin of release 1.0, which the aims of release 1.2 ask for. Setup figures of ``dsp_clk`` are the flow's worst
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

Main carries gates-10's flow: the pins of release 1.1.1, the fences' restore by hierarchy, place and connection, the
constraints read on each stage's wires, and the ECO's price of period.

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
   * - ``if_*`` in, setup
     - 3.185
     - 3.154
     - 3.156
     - 3.149
     - 3.095
   * - ``bb_*`` out, setup
     - 1.611
     - 1.710
     - 1.713
     - 1.716
     - 1.773
   * - ``cmd_*`` in, setup
     - 5.373
     - 5.290
     - 5.001
     - 5.347
     - 5.266
   * - ``cmd_ready`` out, setup
     - 5.620
     - 5.581
     - 5.704
     - 5.701
     - 5.684
   * - ``rpt_*`` out, setup
     - 6.612
     - 6.564
     - 6.576
     - 6.564
     - 6.569
   * - ``rpt_ready`` in, setup
     - 4.848
     - 5.074
     - 4.974
     - 5.176
     - 5.045
   * - hold, the six groups in the order above
     - 0.137, 0.416, 0.151, 0.241, 0.198, 0.187
     - 0.192, 0.702, 0.258, 0.425, 0.225, 0.309
     - 0.169, 0.689, 0.268, 0.468, 0.240, 0.310
     - not read
     - 0.181, 0.694, 0.262, 0.412, 0.242, 0.300
   * - ``dsp_clk`` setup after the ECO (flow)
     - 
     - +0.665 (sign-off)
     - +0.637
     - +0.135
     - +0.511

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

Outcome: no layout with the bank gates kept every port group's setup margin of release 1.0, so release 1.2 is not
released and release 1.1.1 stays the release. What would be tried next is a tree that is shallower through the
gates, so that the clocks' mean latency comes back towards release 1.1.1's: each bank gate copied so that a copy
drives the registers of one leaf directly, as the specification allows for a spread bank, which takes the buffer
levels behind each gate out of the tree; or the port registers' clocks moved within their hold margins (at gates-10,
``if_*`` keeps 32 ps of hold beyond release 1.0's and ``rpt_*`` 42 ps).
