Trials gates-1 to gates-6: the layout with the bank clock gates
================================================================

The RTL with the 54 bank gates (specification, section Clock gates) was laid out with the flow of release 1.1.1,
and then with the changes below, each judged at global route or after the ECO and, where it looked closed, by the
sign-off command's ``slack``, ``clocks`` and ``power`` checks alone (``--only``, its own ``--out``). Figures are
sign-off's unless the row names the flow's own timing (wire estimates at global route, extraction after the ECO).
Release 1.1's column is from run release-1.1 and, for global route, from the same stage of run release-1.1.1,
which repeats release 1.1's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - gates-1
     - gates-1t
     - gates-2
     - gates-3
   * - change
     - 
     - the flow of release 1.1.1
     - gates moved up the tree at the tree step
     - gates moved up the tree in the ECO's first round; global-route adjustments 0.75 on Metal1 and 0.55 on
       Metal2; the ECO holds release 1.0's ``func`` setup slack
     - as gates-2, gates also moved in the ECO's second round
   * - global-route overflow (flow)
     - 0
     - 2 (one Metal1 edge in the FFT butterfly, one Metal2 edge in the mixer)
     - 9
     - 0
     - 0 (the same global route)
   * - setup ``func`` at global route (flow)
     - +0.259
     - +0.218
     - +0.037
     - +0.278
     - +0.278
   * - ``dsp_clk`` tree skew after the tree step (flow's estimate)
     - 0.147
     - 0.191
     - 0.184
     - 0.191
     - 0.191
   * - setup ``func`` after the ECO (flow)
     - +0.695
     - +0.504
     - not routed
     - +0.609
     - +0.553
   * - setup ``func`` / ``shift``, slow corner
     - +0.755 / +2.426
     - +0.573 / +2.405
     - 
     - +0.665 / +2.162
     - not signed off
   * - hold, fast / slow corner
     - +0.118 / +0.389
     - +0.115 / +0.393
     - 
     - +0.116 / +0.354
     - 
   * - ``dsp_clk`` skew and mean latency, slow corner
     - 0.171, 1.911
     - 0.274, 2.200
     - 
     - 0.210, 2.199
     - 
   * - power at the workload (clock network / registers / logic / SRAMs)
     - 73.18 (14.37 / 42.52 / 14.05 / 2.23)
     - 56.90 (9.72 / 31.09 / 13.85 / 2.23)
     - 
     - see run signoff-7, the same layout
     - 

What each trial showed:

- gates-1: power fell by 22%, but the skew rose from 0.171 to 0.274 ns and the ``func`` setup slack fell below
  release 1.0's +0.596 ns, and global route ended with two edges a track over their adjusted capacity, both with
  free tracks. The clock arrivals by gate (midway between early and late, slow corner, from the routed layout) show
  the cause: the registers without a bank gate arrive at 1.96 to 2.08 ns, those behind bank gates at 2.05 to
  2.21 ns. The tree builder hangs a bank gate where a buffer of the same depth would hang, so the gate's own delay
  (0.25 to 0.30 ns for ``sg13g2_slgcp_1`` driving the first buffer) comes on top, and the routed gate output adds
  more than the tree step's estimate. The worst setup path, in the FFT butterfly behind the acquisition gate, lost
  0.18 ns to skew inside that gate's tree.
- gates-1t: moving late gates up one buffer at the tree step moved 6 gates by the tree step's estimates; global
  route then read +0.037 ns and 9 edges over, so it was not routed.
- gates-2: the move runs in the ECO on the extracted routes, where the arrivals are those that sign-off sees; 9
  gates moved, the latest ones of the predict, SNR, acquisition tag, peak list, configuration and report FIFO banks.
  The ECO also holds release 1.0's ``func`` setup slack as it holds the other margins. Lower global-route
  adjustments on Metal1 and Metal2 cleared the two edges. Skew fell to 0.210 ns and setup rose to +0.665 ns.
- gates-3: a second round of moves on the first round's extraction moved one more gate and cost 56 ps of setup in
  the flow's timing, so it was dropped.

What limits the skew in gates-2: the five loop monitor gates of the channel (232 flip-flops) reach their registers at
2.16 to 2.20 ns, the latest of the clock, but the buffer in front of each is a ``sg13g2_buf_4`` of about 0.3 ns (by
the tree step's estimates), and
moving the gate in front of it would put its registers before the clock's earliest (1.96 ns), which widens the skew.
Gates are moved a whole buffer at a time; sizing the buffers in front of them, which would move them by less, was
not tried.

Port groups
-----------

The path report (``make reports``) of gates-2, the trial that looked closed, against release 1.0's margins (run
record signoff-3), which the ECO holds:

.. list-table::
   :header-rows: 1

   * - Port group, setup
     - release 1.0 (signoff-3)
     - release 1.1 (release-1.1.1's layout)
     - gates-2
     - gates-6
   * - ``if_*`` in
     - 3.185
     - 3.189
     - 3.154
     - 3.100
   * - ``bb_*`` out
     - 1.611
     - 1.793
     - 1.710
     - 1.704
   * - ``cmd_*`` in
     - 5.373
     - 5.396
     - 5.290
     - 5.190
   * - ``cmd_ready`` out
     - 5.620
     - 5.819
     - 5.581
     - 5.579
   * - ``rpt_*`` out
     - 6.612
     - 6.645
     - 6.564
     - 6.601
   * - ``rpt_ready`` in
     - 4.848
     - 5.102
     - 5.074
     - 5.167

Every port group's hold margin stayed at least release 1.0's in both trials. The ECO ended gates-2 with 56 and
gates-6 with 69 paths under the margins, all of them port paths, and repair reported that it could not mend them.
In gates-2 the report outputs' reference was the clock pin of ``u_cmd_fifo/store[0]``, the register nearest the
mean arrival of ``fabric_clk`` at every corner, behind its word gate; the framer register of ``rpt_data[10]``
reached its flip-flop 63 ps after it at the slow corner and 50 ps before it at the fast one, so the path's setup
and hold margins share a window some 0.1 ns narrower than in release 1.1 (report outputs: 6.564 + 0.225 ns against
release 1.1's 6.645 + 0.227 ns), and a hold buffer that keeps the hold margin takes the setup margin.

Further trials, each from gates-2:

- gates-4: the command FIFO's words clocked from ``fabric_clk`` again, so that ``fabric_clk`` had no bank gate and
  its tree kept release 1.1's depth (0.66 against 0.91 ns of latency); the ECO's port delays moved by each margin
  and guard in full, with a third round. Detailed routing left a spacing marker at a tie pin of ``u_spec_bank1``
  whose tie cell the placer had put 3.5 um along the macro edge, past two neighbouring pins; drawing the tie net
  anew and routing again, three times, cleared one of two markers and not the other.
- gates-5: as gates-4, with such tie cells moved to their pin's height after design repair (145 cells). Detailed
  routing closed, global route ended one Metal2 edge over (CIC comb section, free tracks), and the ECO ended with
  163 port paths under the margins: with the whole margin and guard in the port delays, hold repair padded the
  report outputs so that their setup margin fell to 6.468 ns.
- gates-6: as gates-5, with the ECO's port delays as in gates-2 and 0.50 on Metal2. One Metal2 edge was still over,
  in the loop filter; the port groups are in the table above.

Outcome: the bank gates meet the power aim by far (56.90 mW in gates-1, -22% against release 1.1) and, in gates-2,
the setup, hold and ``shift`` margins of release 1.0, zero overflow and a skew of 0.210 ns (aim: under 0.2), but no
trial kept every port group's setup margin. Release 1.2 is therefore not released, and release 1.1.1 stays the
release. In gates-2 the pin step also placed the 34 ``cmd_*`` pins one 2.1 um slot lower than release 1.1.1,
as it places each group within its range from the netlist. The RTL and the flow on main are those of gates-2; the changes of gates-4 to gates-6 were taken back. What
would be tried next: port registers' clock pins moved along their branches so that they follow the reference at
both corners, which the ECO's gate moves could be extended to.
