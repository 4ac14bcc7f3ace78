Run records
===========

Each row is one run of the flow that decided something. The commit is the one whose files made the run, with the
change that the row names for a trial. Setup slack is at the slow corner with 5% on-chip variation, and hold slack
is at the fast corner from the clock tree on, and at the slow corner with ideal clocks before it. Figures are
sign-off's unless the row names the flow's own wire estimate or extraction. Overflow counts gcell edges over the
global router's adjusted capacity. Area is standard-cell area without the SRAMs. What each release changed, with its
commit, its run records and its figures, is in :doc:`release-history`.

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
   * - trial-1
     - a3556f6 with balancing rounds
     - clock tree
     - +0.227 (estimate)
     - 0
     - +0.052 (estimate)
     -
     -
     - 76,754
     - 1,131,932
     - :doc:`signoff-3`
   * - trial-2
     - a3556f6 with the tree cells, slew aim and rounds kept, chains in tree order
     - ECO and fill
     - +0.444 (flow extraction)
     - 0
     - +0.125 (flow extraction)
     - 2 edges
     - 0
     - 77,238
     - 1,145,690
     - :doc:`signoff-3`
   * - trial-3
     - a3556f6 with the tree cells and rounds of trial-2, at most 200 um between tree cells
     - ECO and fill
     - +0.442 (flow extraction)
     - 0
     - +0.111 (flow extraction)
     - 0
     - 0
     - 79,079
     - 1,162,644
     - :doc:`signoff-3`
   * - trial-4
     - as trial-1, synthesis buffers taken out
     - global route
     - +0.420 (estimate)
     - 0
     - +0.074 (estimate)
     - 4 edges
     -
     - 78,338
     - 1,154,051
     - :doc:`signoff-3`
   * - trial-5
     - 006654b
     - ECO and fill
     - +0.534 (flow extraction)
     - 0
     - +0.122 (flow extraction)
     - 1 edge
     - 0
     - 77,390
     - 1,149,528
     - :doc:`signoff-3`
   * - trial-6
     - 006654b with chains ordered in windows
     - global route
     - +0.249 (estimate)
     - 0
     - +0.080 (estimate)
     - 2 edges
     -
     - 77,381
     - 1,147,773
     - :doc:`signoff-3`
   * - trial-7
     - 9389a34 with the SRAM clock pins moved up
     - global route
     - +0.192 (estimate)
     - 0
     - +0.085 (estimate)
     - 6 edges
     -
     - 77,836
     - 1,143,667
     - :doc:`signoff-3`
   * - signoff-3
     - faf85a2
     - sign-off, OPEN (TopMetal2 density)
     - +0.596
     - 0
     - +0.086
     - 0
     - 1 (TM2.c, pending)
     - 77,873
     - 1,150,580
     - :doc:`signoff-3`
   * - release-1.0-first
     - e0fef3f
     - clean ``make release``, FAIL at the release bars on TopMetal2 density only
     - +0.596
     - 0
     - +0.086
     - 0
     - 1 (TM2.c, pending)
     - 77,873
     - 1,150,580
     - :doc:`release-1.0-first`
   * - release-1.0
     - 74d5264
     - clean ``make release``, PASS at the release bars; density record beside it, TM2.c the chip's
     - +0.596
     - 0
     - +0.086
     - 0
     - 0 (density record: TM2.c)
     - 77,873
     - 1,150,580
     - :doc:`release-1.0`
   * - fence-1 to fence-26
     - 21ab306 with the change of each trial
     - global route (fence-26 also routed); best at global route: fence-26
     - +0.329 (flow, global route)
     - 0
     - +0.079 (flow, global route)
     - 0 (fence-26); 1 to 50 in 18 of the others
     -
     - 76,928
     -
     - :doc:`fence-trials`
   * - signoff-4
     - 21ab306
     - sign-off, PASS; not released (seven port-group margins narrower than release 1.0's)
     - +0.703
     - 0
     - +0.087
     - 0
     - 0
     - 77,243
     - 1,150,384
     - :doc:`signoff-4`
   * - margin-1 to margin-4
     - 37bc6c7 with the change of each trial (margin-4: 4884151)
     - routed and extracted (flow); margin-4 also sign-off's ``slack``
     - +0.435, +0.683, +0.697 (flow), +0.698 (sign-off)
     - 0
     - +0.132 (margin-4, sign-off)
     - 0
     -
     - 78,176, 77,776, 77,119, 77,798
     -
     - :doc:`signoff-5`
   * - signoff-5
     - a64681f
     - sign-off, PASS; not released (fast hold and shift setup margins narrower than release 1.0's)
     - +0.698
     - 0
     - +0.075
     - 0
     - 0
     - 77,119
     - 1,149,370
     - :doc:`signoff-5`
   * - signoff-6
     - 0018494 (flow of 5fe8a6d)
     - sign-off, PASS; every margin at least release 1.0's
     - +0.755
     - 0
     - +0.118
     - 0
     - 0
     - 77,758
     - 1,154,566
     - :doc:`signoff-6`
   * - release-1.1
     - 83c2f40
     - clean ``make release``, PASS at the release bars; density record beside it, TM2.c the chip's; the layout of signoff-6
     - +0.755
     - 0
     - +0.118
     - 0
     - 0 (density record: TM2.c)
     - 77,758
     - 1,154,566
     - :doc:`release-1.1`
   * - release-1.1.1
     - 9f7ba79
     - clean ``make release``, PASS at the release bars; the layout of release 1.1 byte for byte, a new abstract
     - +0.755
     - 0
     - +0.118
     - 0
     - 0 (density record: TM2.c)
     - 77,758
     - 1,154,566
     - :doc:`release-1.1.1`
   * - gates-1
     - 8c315a9
     - sign-off's slack, clocks and power alone; the bank gates with release 1.1.1's flow
     - +0.573
     - 0
     - +0.115
     - 2 (flow)
     - 
     - 76,791 (flow)
     - 1,143,772 (flow)
     - :doc:`gates-trials`
   * - gates-2
     - dc1991b
     - sign-off's slack and clocks alone; late bank gates moved up the tree in the ECO, ``func`` setup margin held
     - +0.665
     - 0
     - +0.116
     - 0
     - 
     - 78,082
     - 1,155,513
     - :doc:`gates-trials`
   * - gates-4 to gates-6
     - dc1991b with the changes the record names
     - global route, ECO or detailed route; taken back
     - 
     - 
     - 
     - 0 to 1 (flow)
     - 1 marker in gates-4
     - 
     - 
     - :doc:`gates-trials`
   * - signoff-7
     - 8c24b1d
     - sign-off, PASS with ``--record``; not released, four port groups under release 1.0's setup margin
     - +0.665
     - 0
     - +0.116
     - 0
     - 0
     - 78,082
     - 1,155,513
     - :doc:`signoff-7`
   * - gates-7
     - 6a84765 with the ECO's price of 039b33e
     - the ECO alone on signoff-7's routes; 27 paths under release 1.0's margins
     - +0.542 (flow)
     - 0
     - +0.131 (flow)
     - 0 (signoff-7's)
     - not read
     - 78,573 (flow)
     - 1,159,915 (flow)
     - :doc:`gates-trials-2`
   * - gates-8
     - 9487c86 with the constraints read on each stage's wires and the ECO's price
     - ECO; -3.201 ns after the tree stage
     - +0.283 (flow)
     - 0
     - +0.122 (flow)
     - not read
     - not read
     - 78,855 (flow)
     - 1,156,758 (flow)
     - :doc:`gates-trials-2`
   * - gates-9
     - gates-8 with fences joined by connection
     - ECO
     - +0.525 (flow)
     - 0
     - +0.134 (flow)
     - not read
     - not read
     - 80,551 (flow)
     - 1,173,030 (flow)
     - :doc:`gates-trials-2`
   * - gates-10
     - ab46f6f
     - ECO and path report; four port groups under release 1.0's margins
     - +0.637 (flow)
     - 0
     - +0.138 (flow)
     - 2 (flow)
     - not read
     - 78,656 (flow)
     - 1,161,831 (flow)
     - :doc:`gates-trials-2`
   * - gates-11
     - ab46f6f with port margins in the tree and global-route repairs
     - ECO and path report
     - +0.135 (flow)
     - 0
     - +0.139 (flow)
     - not read
     - not read
     - 77,701 (flow)
     - 1,146,552 (flow)
     - :doc:`gates-trials-2`
   * - gates-12
     - ab46f6f with port margins in the global-route repair
     - ECO and path report
     - +0.511 (flow)
     - 0
     - +0.137 (flow)
     - not read
     - not read
     - 82,526 (flow)
     - 1,195,356 (flow)
     - :doc:`gates-trials-2`
   * - gates-13
     - ab46f6f with the bank gates copied per leaf
     - ECO and path report
     - +0.702 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-14
     - gates-13 with the six port groups' margins in the global-route repair
     - ECO and path report
     - +0.309 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-15
     - gates-14 with the four fabric_clk groups alone
     - ECO and path report
     - +0.121 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-16
     - gates-15 with dsp_clk held at global route and the ECO's port budgets
     - sign-off's slack, clocks and power alone, PASS; ``if_*``, ``cmd_*`` and ``shift`` setup under release 1.0's
       margins
     - +0.885
     - 0
     - +0.113
     - 3 (flow)
     - not read
     - 80,663 (flow)
     - 1,191,894 (flow)
     - :doc:`gates-trials-2`
   * - gates-17
     - gates-16 with later clocks for ``if_*`` registers; taken back
     - ECO and path report
     - +0.832 (flow)
     - 0
     - not read
     - not read
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-20
     - gates-16 with the ``shift`` setup margin in the global-route repair; main's flow
     - sign-off's slack alone, PASS; ``if_*`` and ``rpt_*`` under release 1.0's setup margins
     - +0.784
     - 0
     - +0.122
     - 3 (flow)
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-19
     - gates-16 with Metal1 at 0.80 in global route; taken back
     - ECO and path report
     - +0.871 (flow)
     - 0
     - not read
     - 3 (flow)
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-18
     - gates-16 with Metal1 at 0.65 in global route; taken back
     - ECO
     - +0.522 (flow)
     - 0
     - not read
     - 17 (flow)
     - not read
     - not read
     - not read
     - :doc:`gates-trials-2`
   * - gates-21
     - a04554b, gates-20 with the ECO trimming the hold padding of port paths
     - sign-off's slack, clocks and power alone, PASS; every port group at its margin
     - +0.754
     - 0
     - +0.122
     - 3 (flow)
     - not read
     - 78,591 (flow)
     - 1,172,710 (flow)
     - :doc:`gates-trials-3`
   * - gates-22
     - a04554b with signal routes from Metal2
     - ECO and path report; ``cmd_*`` under its margin
     - +0.672 (flow)
     - 0
     - +0.134 (flow)
     - 1 (flow)
     - not read
     - 77,918 (flow)
     - 1,155,034 (flow)
     - :doc:`gates-trials-3`
   * - gates-23
     - gates-22 with the final global route in a stage of its own
     - ECO and path report; ``cmd_*`` under its margin
     - +0.700 (flow)
     - 0
     - +0.135 (flow)
     - 0 (flow)
     - not read
     - 78,229 (flow)
     - 1,157,636 (flow)
     - :doc:`gates-trials-3`
   * - gates-24
     - the ECO alone on gates-23 at a higher price of period and effort; taken back
     - ECO
     - not read
     - not read
     - not read
     - 0 (flow)
     - not read
     - not read
     - not read
     - :doc:`gates-trials-3`
   * - gates-25
     - gates-23 with the price of period at global route and the ECO counting paths under their margins
     - sign-off's slack, clocks and power alone, PASS; ``cmd_*`` under its margin
     - +0.652
     - 0
     - +0.119
     - 0 (flow)
     - not read
     - 83,899 (flow)
     - 1,227,685 (flow)
     - :doc:`gates-trials-3`
   * - gates-26
     - gates-25 with a wider port guard at global route; taken back
     - ECO and path report
     - +0.990 (flow)
     - 0
     - +0.135 (flow)
     - 0 (flow)
     - not read
     - 84,128 (flow)
     - 1,230,312 (flow)
     - :doc:`gates-trials-3`
   * - gates-27
     - gates-25 with a fence for the command FIFO; taken back
     - ECO and path report
     - +1.045 (flow)
     - 0
     - +0.126 (flow)
     - 10 (flow)
     - not read
     - 85,656 (flow)
     - 1,245,165 (flow)
     - :doc:`gates-trials-3`
   * - gates-28
     - gates-25 with the FIFO's words clocked later; taken back
     - ECO and path report
     - +0.994 (flow)
     - 0
     - +0.140 (flow)
     - 0 (flow)
     - not read
     - 84,589 (flow)
     - 1,238,883 (flow)
     - :doc:`gates-trials-3`
   * - gates-29
     - gates-27 with the fence moved; taken back
     - ECO and path report
     - +0.859 (flow)
     - 0
     - +0.122 (flow)
     - 9 (flow)
     - not read
     - 86,831 (flow)
     - 1,255,244 (flow)
     - :doc:`gates-trials-3`
   * - gates-30
     - gates-25 with the fabric_clk port margins in the tree stage's repair
     - ECO and path report; every port group at its margin
     - +0.719 (flow)
     - 0
     - +0.135 (flow)
     - 1 (flow)
     - not read
     - 80,732 (flow)
     - 1,185,291 (flow)
     - :doc:`gates-trials-3`
   * - gates-31
     - c34c0d5 (gates-30 with Metal2 at 0.50 in global route)
     - sign-off's slack, clocks and power alone, PASS; every port group at its margin
     - +0.747
     - 0
     - +0.121
     - 0 (flow)
     - not read
     - 82,903 (flow)
     - 1,197,831 (flow)
     - :doc:`gates-trials-3`
   * - signoff-8
     - 395360a
     - sign-off, PASS with ``--record``; main's flow (gates-31's layout, byte for byte); every port group at release 1.0's margin
     - +0.747
     - 0
     - +0.121
     - 0 (flow)
     - 0
     - 82,903
     - 1,197,831
     - :doc:`signoff-8`
   * - release-1.2
     - d480a4c
     - clean ``make release``, PASS at the release bars; density record beside it, TM2.c the chip's; the layout of signoff-8
     - +0.747
     - 0
     - +0.121
     - 0 (flow)
     - 0 (density record: TM2.c)
     - 82,903
     - 1,197,831
     - :doc:`release-1.2`
   * - fill-layers
     - d772a83 (signoff-8's layout)
     - the fill-timing run of ``make reports`` with the fill on one layer at a time; no layer alone takes over 38 ps, all together 0.34 ns
     - +0.394 (flow, all fill grounded)
     - 0
     - +0.138 (flow, all fill grounded)
     - 0 (signoff-8's)
     - not read
     - 82,903
     - 1,197,831
     - :doc:`signoff-8`
   * - spares-1
     - 2e9ece3 + spare stage, 0.6 ns limit
     - layout, ``make reports``; 0.6 ns transition limit
     - +0.769 (flow)
     - 0
     - +0.130 (flow)
     - 0 (flow)
     - not read
     - 89,926
     - 1,292,956
     - :doc:`spares-trials`
   * - spares-3
     - 2e9ece3 + spare lattice, 0.75 ns limit
     - layout, ``make reports``
     - +0.857 (flow)
     - 0
     - +0.128 (flow)
     - 0 (flow)
     - not read
     - 86,284
     - 1,252,879
     - :doc:`spares-trials`
   * - spares-4
     - spares-3 + command FIFO and receiver fences
     - layout, ``make reports``; ``rpt_*`` 39 ps under its margin
     - +1.034 (flow)
     - 0
     - +0.124 (flow)
     - 1 (flow)
     - not read
     - 86,612
     - 1,261,017
     - :doc:`spares-trials`
   * - spares-6
     - spares-3 + report framer band and command fence
     - layout, ``make reports``; ``if_*`` and ``cmd_*`` under their margins
     - +0.838 (flow)
     - 0
     - +0.127 (flow)
     - 1 (flow)
     - not read
     - 89,670
     - 1,287,796
     - :doc:`spares-trials`
   * - spares-12
     - spares-4's fences, wide receiver box, Metal2 and Metal3 at 0.45
     - layout; ``shift`` 82 ps, ``if_*`` and ``rpt_*`` under release 1.0's margins
     - +0.735 (flow)
     - 0
     - +0.126 (flow)
     - 0 (flow)
     - not read
     - 88,885
     - 1,270,563
     - :doc:`spares-trials`
   * - spares-13
     - cae2bfe
     - layout; multiplexer left out of the receiver's box, clock-buffer step in the ECO; sign-off ``--only slack``: +0.657, hold +0.110
     - +0.596 (flow)
     - 0
     - +0.109 (flow)
     - 0 (flow)
     - not read
     - 89,533
     - 1,269,962
     - :doc:`spares-trials`
   * - signoff-9
     - 56be271 (spares-13's layout)
     - whole sign-off with ``--record``, PASS; views and own checks on the same layout
     - +0.657
     - 0
     - +0.110
     - 0 (flow)
     - 0
     - 89,533
     - 1,269,962
     - :doc:`signoff-9`
   * - release-1.3
     - 56be271
     - clean ``make release``, PASS at the release bars; density record beside it, TM2.c the chip's; the layout of signoff-9
     - +0.657
     - 0
     - +0.110
     - 0 (flow)
     - 0 (density record: TM2.c)
     - 89,533
     - 1,269,962
     - :doc:`release-1.3`
   * - eco-6
     - before 242f01d: the first patch
     - the change, routed with every other net held; the legal-address term at the check's output; sign-off not run
     - +0.320 (flow)
     - 0
     - +0.123 (flow)
     - 0 (flow)
     - not read
     - 89,533
     - 1,269,962
     - :doc:`eco-trials`
   * - eco-8
     - before 242f01d: taps before the check and by the requantization
     - the change; the clear strobe found wrong by the simulation afterwards; sign-off not run
     - +0.570 (flow, from DEF)
     - 0
     - +0.123 (flow)
     - 0 (flow)
     - not read
     - 89,533
     - 1,269,962
     - :doc:`eco-trials`
   * - signoff-10
     - 242f01d's flow, 1131c90's RTL patch
     - whole sign-off of the change: FAIL on ``equiv`` and ``rtl`` (``u_cmd_rx/op_data[0]``), every other check passed
     - +0.657
     - 0
     - +0.110
     - 0 (release 1.3's)
     - 0
     - 89,533
     - 1,269,962
     - :doc:`eco-trials`
   * - signoff-11
     - 242f01d
     - whole sign-off of the change with ``--record``, PASS; ``frozen`` 10 of 10, 4 of 4 faults caught
     - +0.657
     - 0
     - +0.110
     - 0 (release 1.3's)
     - 0
     - 89,533
     - 1,269,962
     - :doc:`release-1.3.1`
   * - release-1.3.1
     - 0cf153b
     - clean ``make release``: release 1.3 rebuilt equal to its record and PASS at the release bars, then the change,
       PASS at the release bars with ``frozen`` 10 of 10; masks Metal1 to Metal3, Via1 and Via2 new
     - +0.657
     - 0
     - +0.110
     - 0 (release 1.3's)
     - 0
     - 89,533
     - 1,269,962
     - :doc:`release-1.3.1`
   * - trials base to metal4_full
     - f832b1a (trial files under ``flow/trials`` and ``tools/trials``)
     - routed and ECO, one trial per cause of the added cells, 4 threads (flow's extraction)
     - -0.344 to +0.858
     - 0
     - +0.099 to +0.126
     - 0 or 1
     - not run
     - 81,399 to 89,843
     - 1,202,933 to 1,291,633
     - :doc:`recovery-trials`
   * - signoff-12
     - f832b1a
     - whole sign-off of release 1.4's layout with ``--record``, PASS; 4 of 4 faults caught
     - +0.602
     - 0
     - +0.115
     - 0
     - 0
     - 81,177
     - 1,196,746
     - :doc:`release-1.4`
   * - release-1.4
     - f832b1a
     - clean ``make release``, PASS at the release bars; final DEF equal to signoff-12's
     - +0.602
     - 0
     - +0.115
     - 0
     - 0
     - 81,177
     - 1,196,746
     - :doc:`release-1.4`
   * - trials base to hold_keep_guard (port margins)
     - fd011c7 to b1ed09d (trial settings under ``flow/trials``)
     - routed and ECO, trials of the ECO's port margins, 4 and 8 threads (path report and flow's extraction)
     - +0.244 to +0.583 (flow)
     - 0
     - +0.115 to +0.129 (flow)
     - 0 or 1
     - not run
     - 81,175 to 81,258
     - 1,195,220 to 1,205,921
     - :doc:`ports-1`
   * - trials keep_none, spend_slack, skew_rounds, skew_bound, skew_10, area_per_power, tree_small
     - fd011c7 to b4c228e (trial files under ``flow/trials`` and ``tools/trials``)
     - routed and ECO, placement repairs, the clock tree's skew and power, 4 threads (flow's extraction; sign-off's
       ``power`` check alone on the power trials)
     - -0.807 to +0.545 (flow)
     - 0
     - +0.114 to +0.129 (flow)
     - 0
     - not run
     - 80,003 to 91,675
     - 1,195,878 to 1,306,591
     - :doc:`ports-1`
   * - fill trials base to space_m34_0.8
     - b4c228e (``scripts/fill_trial.sh`` at 6c78af8)
     - the density fill again on signoff-13's routed layout, timed as grounded metal (flow's extraction)
     - +0.107 to +0.129 with the fill (flow)
     - 0
     - not changed
     - not changed
     - not run
     - 81,210
     - 1,197,145
     - :doc:`ports-1`
   * - signoff-13
     - b1ed09d
     - whole sign-off of release 1.4.1's layout with ``--record``, PASS; 4 of 4 faults caught
     - +0.362
     - 0
     - +0.115
     - 0
     - 0
     - 81,210
     - 1,197,145
     - :doc:`release-1.4.1`
   * - release-1.4.1
     - b4c228e
     - clean ``make release``, PASS at the release bars; final DEF equal to signoff-13's
     - +0.362
     - 0
     - +0.115
     - 0
     - 0
     - 81,210
     - 1,197,145
     - :doc:`release-1.4.1`
   * - function-3
     - 593623b
     - function checks on the RTL of release 1.4.2 (``--only``), PASS; three new planted faults caught
     -
     -
     -
     -
     -
     -
     -
     - :doc:`function-3`
   * - base (1.4.2)
     - 593623b
     - layout of the new RTL on release 1.4.1's flow, the flow's extraction
     - +0.300
     - 0
     - +0.126
     - 2
     - 0
     - 81,767
     - 1,201,527 (flow)
     - :doc:`release-1.4.2`
   * - receiver_west_40
     - 593623b
     - trial: receiver's box 40 um west, Metal2 and Metal3 at 0.40; the flow's extraction
     - +0.339
     - 0
     - +0.124
     - 0
     - 0
     - 81,498
     - 1,201,599 (flow)
     - :doc:`release-1.4.2`
   * - signoff-14
     - 4208867
     - whole sign-off with ``--record``, FAIL: ``electrical``, 13 pins of two constant nets over their slew limits
     - +0.350
     - 0
     - +0.104
     - 0
     - 0
     - 81,496
     - 1,201,534
     - :doc:`release-1.4.2`
   * - signoff-15
     - 24d8610
     - whole sign-off of release 1.4.2's layout with ``--record``, PASS; 7 of 7 faults caught
     - +0.350
     - 0
     - +0.104
     - 0
     - 0
     - 81,496
     - 1,201,537
     - :doc:`release-1.4.2`
   * - release-1.4.2
     - 00a2309
     - clean ``make release``, PASS at the release bars; final DEF equal to signoff-15's
     - +0.350
     - 0
     - +0.104
     - 0
     - 0
     - 81,496
     - 1,201,537
     - :doc:`release-1.4.2`
   * - function-4
     - ef91ebe
     - RTL function checks of the link resets that wait for the other side (in runs signoff-18 and signoff-19)
     -
     -
     -
     -
     -
     -
     -
     - :doc:`function-4`
   * - signoff-16
     - 3b47375
     - whole sign-off with ``--record``, FAIL: ``lock`` (changed ``dsp_reset`` vectors) and ``faults`` (tree changed during the run)
     - +0.329
     - 0
     - +0.116
     - 0
     - 0
     - 82,008
     - 1,247,879
     - :doc:`release-1.4.3`
   * - signoff-17
     - 42bec00
     - whole sign-off with ``--record``, PASS; ``cmd_*`` 92 ps and ``rpt_*`` 2 ps under release 1.0's margins
     - +0.329
     - 0
     - +0.116
     - 0
     - 0
     - 82,008
     - 1,247,879
     - :doc:`release-1.4.3`
   * - link_fabric_fence
     - 42bec00
     - trial: the fabric side's link reset synchronizer in the framers' fence; the flow's extraction
     - +0.302
     - 0
     - +0.127
     - 0
     - 0
     - 81,396
     - 1,200,761 (flow)
     - :doc:`release-1.4.3`
   * - link_both_fence
     - 42bec00
     - trial: both link reset synchronizers in the framers' fence; the flow's extraction
     - +0.343
     - 0
     - +0.133
     - 0
     - 0
     - 81,335
     - 1,198,896 (flow)
     - :doc:`release-1.4.3`
   * - signoff-18
     - 9d2d4ee
     - whole sign-off with ``--record``, FAIL: ``electrical``, ``cmd_ready`` left without its output buffer
     - +0.349
     - 0
     - +0.121
     - 0
     - 0
     - 81,335
     - 1,198,896
     - :doc:`release-1.4.3`
   * - signoff-19
     - 3349422
     - whole sign-off of release 1.4.3's layout with ``--record``, PASS; 8 of 8 faults caught
     - +0.340
     - 0
     - +0.121
     - 0
     - 0
     - 81,333
     - 1,198,899
     - :doc:`release-1.4.3`
   * - release-1.4.3
     - 0e8de40
     - clean ``make release``, PASS at the release bars; final DEF equal to signoff-19's
     - +0.340
     - 0
     - +0.121
     - 0
     - 0
     - 81,333
     - 1,198,899
     - :doc:`release-1.4.3`
