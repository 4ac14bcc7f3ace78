fence-trials: placement by unit, judged at placement and global route
======================================================================

The release 1.0 layout (run signoff-3) fences only the decimator, and the channel spreads over the whole core.
These trials give the units places along the data flow, with the RTL, outline, pins, macros and grid unchanged. Each
trial ran the committed flow from the floorplan to global route with the change named, in a folder of its own,
from the synthesized netlist of run signoff-3. Figures are the flow's own: global-route wirelength, overflow after
the last global route, worst setup at the slow corner and worst hold at the fast corner with wires estimated from
the global routes, the tree builder's estimate of dsp_clk skew, cells and buffers, and the longest distance from a
baseband output pin to the register that drives it. The first row gives the same figures for the layout of
release 1.0.

The first trial ran on the plan as first written, while the design review of that plan was under way. The review's
findings (design review, section on the placement by unit) changed the plan before the second.

.. list-table:: Trials at global route (flow's own estimates, slow corner for setup, fast for hold)
   :header-rows: 1
   :widths: 9 43 8 10 8 8 8 10 8

   * - Run
     - Change
     - Overflow
     - Wire (um)
     - Setup (ns)
     - Hold (ns)
     - Skew (ps)
     - Cells, buffers
     - bb (um)
   * - signoff-3
     - release 1.0: the decimator fenced, every other unit free
     - 0
     - 6,128,957
     - 0.329
     - 0.065
     - 207
     - 77,613, 9,502
     - 2,285
   * - fence-1
     - the plan as first written: decimator 350 um west of the centre, fences for the channel, loop filter, stream side and butterfly; added cells outside every fence
     - 50
     - 6,963,381
     - 0.247
     - 0.058
     - 800
     - 78,017, 9,567
     - 1,598
   * - fence-2
     - decimator at the centre; channel east and north of it, loop filter south of it; added cells join the fence they land in
     - 9
     - 6,481,026
     - 0.196
     - 0.042
     - 650
     - 78,228, 9,860
     - 1,326
   * - fence-3
     - as fence-2, with the channel also south of the decimator and the loop filter free
     - 34
     - 6,599,462
     - -0.009
     - 0.061
     - 290
     - 78,066, 9,984
     - 1,108
   * - fence-4
     - fence-2 with the fences lifted while cells are added
     - 5
     - 6,404,023
     - 0.256
     - 0.070
     - 126
     - 77,860, 9,657
     - 1,326
   * - fence-5
     - fence-3 with the fences lifted while cells are added
     - 5
     - 6,530,047
     - 0.284
     - 0.047
     - 92
     - 77,313, 9,194
     - 1,107
   * - fence-6
     - fence-4 with the free cells at a target density of 45% instead of spread evenly
     - 0
     - 5,996,023
     - 0.410
     - 0.006
     - 97
     - 76,357, 8,358
     - 1,425
   * - fence-7
     - fence-5 with the free cells at 45%
     - 2
     - 6,116,378
     - 0.367
     - 0.071
     - 117
     - 76,585, 8,605
     - 1,026
   * - fence-8
     - fence-6 with the CIC's output registers fenced beside the baseband pins
     - 1
     - 5,983,624
     - 0.414
     - 0.079
     - 125
     - 77,044, 8,827
     - 242
   * - fence-9
     - fence-8 with a 60 um channel between the decimator and the channel's north band
     - 0
     - 5,856,696
     - 0.245
     - 0.074
     - 129
     - 76,564, 8,579
     - 261
   * - fence-10
     - fence-8 with an 80 um channel there
     - 10
     - 5,969,973
     - 0.411
     - 0.084
     - 116
     - 76,321, 8,341
     - 231
   * - fence-12
     - fence-9 with the butterfly's arithmetic fenced west of the twiddle table
     - 4
     - 6,006,067
     - 0.219
     - 0.077
     - 100
     - 77,344, 9,480
     - 229
   * - fence-13
     - fence-9 with each SRAM's wrapper and read registers fenced in its 60 um pin strip
     - 2
     - 6,058,728
     - 0.336
     - 0.046
     - 90
     - 77,457, 9,538
     - 257
   * - fence-14
     - fence-12 with the pin-strip fences of fence-13
     - 0
     - 6,099,228
     - 0.235
     - 0.061
     - 120
     - 77,335, 9,300
     - 249
   * - fence-15
     - fence-9 with the read registers moved to their SRAM pins after global placement
     - 7
     - 6,013,461
     - 0.344
     - 0.078
     - 116
     - 76,628, 8,381
     - 258
   * - fence-16
     - fence-15 with an 80 um channel north of the decimator
     - 3
     - 6,031,900
     - 0.385
     - 0.065
     - 120
     - 76,431, 8,298
     - 231
   * - fence-17
     - fence-15 with the free cells at 42%
     - 5
     - 6,128,258
     - 0.343
     - 0.089
     - 106
     - 76,806, 8,433
     - 258
   * - fence-18
     - fence-15 with the channel's east box up to y = 1,200 and the corner east of u_fft_bank1
     - 3
     - 6,107,263
     - 0.405
     - 0.072
     - 108
     - 77,541, 9,524
     - 237
   * - fence-19
     - fence-18 with the read registers held at their pins through global placement
     - 1
     - 6,126,602
     - 0.431
     - 0.083
     - 131
     - 76,567, 8,605
     - 226
   * - fence-20
     - fence-9 with the read registers held at their pins through global placement
     - 4
     - 6,083,143
     - 0.414
     - 0.029
     - 106
     - 76,525, 8,364
     - 242
   * - fence-21
     - fence-19 with the free cells at 43%
     - 0
     - 6,215,328
     - 0.409
     - 0.071
     - 130
     - 77,753, 9,599
     - 244
   * - fence-22
     - fence-19 with the free cells at 47%
     - 9
     - 6,104,851
     - 0.070
     - 0.082
     - 125
     - 76,626, 8,534
     - 222
   * - fence-23
     - fence-19 with routability-driven global placement
     - 7
     - 6,253,120
     - 0.327
     - 0.068
     - 149
     - 77,902, 9,701
     - 224
   * - fence-24
     - fence-19 with the read registers also held at their pins in the first placement, before the chains are stitched
     - 0
     - 5,904,036
     - 0.287
     - 0.033
     - 125
     - 76,903, 8,647
     - 261
   * - fence-25
     - fence-21 with the read registers held as in fence-24
     - 0
     - 5,934,211
     - 0.316
     - 0.014
     - 94
     - 76,744, 8,575
     - 265
   * - fence-26
     - fence-24 with the read registers held 20 um from the macro's edge instead of 7, clear of the routes into its pins; the layout of run signoff-4
     - 0
     - 5,953,960
     - 0.329
     - 0.079
     - 108
     - 76,928, 8,654
     - 252

What the trials showed
----------------------

**Added cells and the fences (fence-1 to fence-4).** A fence admits only its members, and the tree builder and
repair put each new cell at a legal place. In fence-1 every clock, repair and hold buffer of the channel went to
the gaps around it: the tree builder's estimate of dsp_clk skew was 0.80 ns and global route ended with 50
overflowing edges, most in the 40 um gap west of the channel. Joining new cells to the fence they land in
(fence-2) did not help, because the cells were already placed outside. Lifting the fences while cells are added
and restoring them before each legalization (fence-4) took the estimated skew from 0.65 to 0.13 ns.

**Free cells (fence-6).** With the fenced units packed at 50 to 60%, the rest were spread evenly over what was
left, about 28%, and stretched the acquisition engine and the control over the whole west. At a target of 45% they
gather near what they connect to: the wire fell by 6% and the overflow went to zero.

**Baseband outputs (fence-8).** Free placement kept the CIC's output registers near the CIC, up to 1.4 mm from the
baseband pins. Their own fence in the corner beside the pins brings every output within 0.27 mm.

**SRAM read registers (fence-13 to fence-25).** In fence-9 the read register of ``u_fft_bank1`` sat between the
bank and the butterfly, and after routing its path from ``A_DOUT`` had 0.216 ns left, against 0.601 ns on the worst
path of release 1.0. Fencing each SRAM's wrapper and read registers in its pin strip (fence-13, fence-14) took away
strips that the free cells needed. Moving the registers to their pins after global placement (fence-15) left the
rest placed as if they were elsewhere. Holding them at their pins through global placement (fence-19) placed the
engine around them, but the scan chains, stitched after the first placement, still ran to the registers' first
places: holding them there in the first placement too (fence-24) took 220 mm of wire off. fence-24 and fence-25
then failed in detailed routing with six shorts at the pins of ``u_spec_bank1``, where the held registers sat 7 um
from the macro's edge among the routes into its pins. Held 20 um out (fence-26), they routed clean, and the flow's
setup slack after routing was +0.683 ns, against +0.601 ns for release 1.0.

**What did not help.** Wider channels north of the decimator (fence-10, fence-16), routability-driven placement
(fence-23) and a butterfly fence (fence-12) each ended with overflow. The overflow of the others is one to seven
edges over the adjusted capacity with free tracks on each, at places that move from trial to trial.

**Repeatability.** fence-19 run again with 8 threads in place of 4 gave the same figures, so the trials, which ran
with 4, carry over to the flow's 8.

fence-26 was signed off as run signoff-4. It narrowed seven port-group margins against release 1.0, and the
layout that followed adds a fence for the two stream framers and holds the port margins in the ECO (run
signoff-5). The trials' folders are not kept; each rebuilds from the committed flow with the change in its row.
