signoff-3: closure margins on the signed-off layout
===================================================

The layout of commit faf85a2 was built by the committed flow from synthesis to the filled GDS and signed off in full
with ``--record``, in both modes at the slow, typical and fast corners, now with the kit's density rules. The RTL and
the placement are those of run signoff-2. What changed is the clock tree, the global route's last pass and the
density fill in the GDS. The verdict is SIGNOFF OPEN: 29 checks passed, and ``drc`` is open on the one item of the
pending list, the kit's global TopMetal2 density.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 338 s
   PASS  clocks       16 of 16 items passed, 504 s
   PASS  routing      6 of 6 items passed, 1044 s
   PASS  ir           2 of 2 items passed, 1148 s
   PASS  lvs          12 of 12 items passed, 1748 s
   OPEN  drc          3 of 4 items passed, 2084 s
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1130.40, 754.11)
        in trk_core [open: TopMetal2 belongs to the chip ...]
   SIGNOFF OPEN trk_core (not signed off): 29 passed; open: drc; not applicable: frozen, levels, faults, record

Clock-tree spread
-----------------

In signoff-2 the registers of ``dsp_clk`` saw their clock between 1.931 and 2.316 ns at the slow corner, 0.384 ns
apart. The earliest were the loop filter's multiplier and the IF receiver, the latest the decimator's first register
rows. The flow estimated every clock wire with the platform's one value for clock wires, while the router spread the
clock wire over Metal1 to Metal5, 46% of it on Metal1 to Metal3 (trial-2 below), whose resistance per micron is up to
four times that of Metal4. The tree was balanced on the estimate to within 0.06 ns between units, and once routed the
channel's branches (CIC, SNR estimator, NCO, mixer) came out 0.06 to 0.14 ns after the mean (trial-2). The channel
is spread over most of the die and has the longest branches. The tree also put two-fold buffers on long branch wires,
where the slews reached 0.35 ns in the trials.

Two changes went in at these causes, and a third keeps the global route at zero overflow:

- Clock nets above the leaves are routed on Metal4 and Metal5 only, and the estimate for clock wires is the mean of
  those two layers' values. The tree is now balanced on the wires it gets.
- The tree is built from 4-, 8- and 16-fold buffers with a slew aim of 0.20 ns, and evened out afterwards in rounds
  judged by skew alone.
- The last full global route gets 100 rounds on overflow in place of 50.

At the fast corner the spread did not fall (0.127 to 0.134 ns), because there the wires weigh less against the
cells, and the tree's cells, not its wires, set the balance.

.. list-table:: Clock tree before and after (sign-off figures, slow corner unless stated)
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - ``dsp_clk`` register arrivals, spread
     - 0.384 ns
     - 0.253 ns
   * - ``dsp_clk`` register arrivals, spread, fast corner
     - 0.127 ns
     - 0.134 ns
   * - ``dsp_clk`` mean latency, slow / fast
     - 2.135 / 0.892 ns
     - 1.904 / 0.814 ns
   * - ``fabric_clk`` mean latency, slow / fast
     - 0.522 / 0.222 ns
     - 0.491 / 0.216 ns
   * - ``fabric_clk`` register arrivals, spread
     - 0.025 ns
     - 0.016 ns
   * - port skew
     - 0.203 ns
     - 0.137 ns
   * - clock-pin slew, typical corner
     - 142 ps
     - 103 ps
   * - clock buffers and gates
     - 1,374
     - 1,272
   * - setup slack ``func`` / ``shift``, slow
     - +0.529 / +1.533 ns
     - +0.596 / +2.090 ns
   * - hold slack, fast / slow
     - +0.092 / +0.179 ns
     - +0.086 / +0.322 ns
   * - hold cells
     - 878
     - 883
   * - clock power at the workload
     - 14.9 mW
     - 14.9 mW

What sets the floor. The spread left is 0.253 ns at sign-off. The units' mean arrivals now lie within 0.12 ns of
each other, from 0.04 ns before the mean (IF receiver, NCO, mixer) to 0.075 ns after it (the decimator's Q branch),
and the rest is spread between the leaves of one unit. The late end is the Q branch's first register rows in the
network region, up to 0.17 ns after the mean. In the flow's timing they hang from four 4-fold buffers in series at
fanout 7, where the leaves that arrive first have 8- and 16-fold buffers. The early end is a few leaves of the CIC and
the mixer, 0.08 ns before the mean. The balancing rounds stop once a round gains nothing, here at 0.207 ns of the
tree's own skew on its estimates. Going further would take resized leaves in the region, which the tree builder
does not do, and trial-3 shows that a deeper tree with shorter branches buys skew with latency and hold cells.

None of the spread is kept on purpose. The SRAM clock pins arrived 0.07 ns before the registers in signoff-2 and
now arrive with them, which costs hold cells at their inputs (below) and gains nothing at their read data, whose
paths still end at the first register behind each macro.

Trials. Each ran from the placement of signoff-2 with the flow of the commit named in the run table and the one
change given here, from a copy of the flow for trials 1 to 4, 6 and 7. They are named so that their figures can be
cited. Spreads are of the register clock arrivals at the slow corner, on the wires that the stage had.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
     - Kept
   * - trial-1
     - balancing rounds after the tree
     - spread after the tree 0.449 to 0.319 ns on placement estimates
     - yes
   * - trial-2
     - no 2-fold buffers, slew aim 0.20 ns, rounds, scan chains in tree order
     - 0.301 ns after the tree, but 0.374 ns once routed, the channel's branches 0.06 to 0.14 ns late
     - cells and aim kept
   * - trial-3
     - 4-, 8- and 16-fold buffers, rounds, at most 200 um between tree cells
     - 0.169 ns after the tree and 0.265 ns routed, but 0.9 ns more latency, 699 hold cells at the tree stage
       against 378 in the flow of signoff-2, and 79,079 cells
     - no
   * - trial-4
     - the 2,386 synthesis buffers taken out before placement
     - placed setup -0.351 to +0.038 ns with ideal clocks, but 854 hold cells at the tree stage against 378 in
       the flow of signoff-2, and 566 more cells there
     - no
   * - trial-5
     - clock layers, as kept, with scan chains in tree order
     - 0.230 ns routed, hold cells on shift paths 402 to 0, but 1.9% more global-route wire and one gcell edge a
       track over
     - clock layers only
   * - trial-6
     - as trial-5 with chains ordered in windows of 32 flops
     - two gcell edges over
     - no
   * - trial-7
     - SRAM clock pins one tree level earlier
     - hold cells at the tree and global route 564 to 369, but six gcell edges over and setup at global route
       +0.329 to +0.192 ns
     - no

Cells added by the layout
-------------------------

The cell report (``make reports``) holds the final DEF against the synthesized netlist, cell by cell. Categories
follow the name each step gives its cells, and a cell that fits no category stops the report.

.. code-block:: text

   Cells of the layout against synthesis, final.def
   category                         added removed changed     net    area_um2    leak_uW
   setup repair buffers              7273       0       0   +7273    +53929.4     +4.348
   restructured logic                   0       0       0      +0        +0.0     +0.000
   buffers and inverters removed        0    3542       0   -3542    -27988.9     -2.431
   design-rule buffers               2089       0       0   +2089    +18118.6     +1.626
   resized cells                        0       0    2644      +0     +6784.0     +0.867
   hold cells                         883       0       0    +883     +8146.7     +0.667
   port buffers                       156       0       0    +156     +1173.9     +0.090
   reset-tree buffers                 526       0       0    +526     +4392.7     +0.377
   clock-tree buffers and gates      1272       0       0   +1272    +20765.8     +2.519
   tie cells                         1538       1       0   +1537    +11154.9     +0.020
   antenna diodes                       6       0       0      +6       +32.7     +0.000
   scan additions                    1110       0    7755   +1110   +128677.2     +8.967
   other                                0       0       0      +0        +0.0     +0.000
   total                                                   +11310   +225187.0    +17.050
   synthesis 66563 cells 925393.0 um2, layout 77873 cells 1150580.0 um2 (fill cells and SRAMs aside)

   Hold cells by the endpoints they serve
   group                               cells  delay     pins  area_um2
   port paths                            112     33     1375    1090.5
   SRAM inputs                           556    169      620    5470.4
   FIFO and synchronizer crossings         2      2       84      32.7
   other registers                         1      1        1      14.5
   scan paths                            212      0      212    1538.6
   no endpoint found                       0      0        0       0.0

Placement buffers its nets again from scratch. It takes out 3,542 of the netlist's buffers and inverters and puts
in 7,273 of its own (the setup repair category holds the timing-driven placement's buffers as well), with 2,089 more
for slew, capacitance and fanout. The scan enable tree (1,110 buffers) and the tie cells (1,538) follow from the
kit's fanout limit of 8: every flop has a reset pin, and the ones without a reset tie it high.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - signoff-2
     - signoff-3
   * - placed cells
     - 77,988
     - 77,873
   * - cell area
     - 1,149,871 um2
     - 1,150,580 um2
   * - utilization
     - 52.4%
     - 52.4%
   * - leakage at the typical corner
     - 15.8 uW
     - 15.8 uW
   * - hold cells: SRAM inputs, ports, scan paths, others
     - 379, 81, 402, 16
     - 556, 112, 212, 3

What was removed and what was not. The tree took 102 buffers out. The hold cells moved rather than fell: the
balanced tree gave the shift paths 190 fewer, and the SRAM inputs, which had the 0.07 ns of early clock noted above,
177 more. The SRAM input hold margin of 0.1 ns that the specification derives is kept. Trials 4, 5 and 7 each took
hundreds of hold cells out at their cause, but each cost more than it saved or broke the global route's zero
overflow, so none is in this layout. The general hold margin stays at 0.05 ns, since the fast corner keeps only
+0.086 ns with it.

Worst paths at sign-off
-----------------------

From ``make reports`` on the extracted parasitics, one corner per session. Its worst setup slack is within
6 ps of sign-off's and its worst hold within 28 ps.

.. code-block:: text

   Five worst setup endpoints, func mode, slow corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.601    30     0.473    0.002    0.397   -0.182      535  dsp_clk: u_acq/u_butterfly/twiddle_data[2]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_imag[29]$_DFF_P_/D
     2    0.604    27     0.591    0.015    0.523   -0.128     1458  dsp_clk: gen_channel[0].u_channel/u_nco/correction[34]$_DFFE_PP0P_/Q -> gen_channel[0].u_channel/u_nco/next_phase[18]$_DFF_P_/D
     3    0.608     1    5.555M    0.053    0.315   -0.254     1334  dsp_clk: u_fft_bank3/u_macro/A_DOUT[30] -> u_acq/u_butterfly/bank_data[126]$_DFF_P_/D
     4    0.608     1    5.556M    0.052    0.316   -0.253     1327  dsp_clk: u_fft_bank3/u_macro/A_DOUT[28] -> u_acq/u_butterfly/bank_data[124]$_DFF_P_/D
     5    0.611    30     0.473    0.002    0.397   -0.182      518  dsp_clk: u_acq/u_butterfly/twiddle_data[2]$_DFF_P_/Q -> u_acq/u_butterfly/rotated_imag[30]$_DFF_P_/D

   Five worst hold endpoints, func mode, fast corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.114     0     0.157    0.000    0.000   +0.130       55  dsp_clk: gen_channel[0].u_channel/u_mixer/delay_i[13]$_DFF_P_/Q -> gen_channel[0].u_channel/u_cic/history[51]$_DFF_PP0_/SCD
     2    0.117     0     0.164    0.001    0.000   +0.127       83  dsp_clk: u_decim/u_branch_q/u_second_register/g_row[0].g_bit[2].g_flop.value$_DFF_P_/Q -> u_acq/u_butterfly/x[18]$_DFF_P_/SCD
     3    0.118     0     0.135    0.000    0.000   +0.114       14  dsp_clk: u_rpt_fifo/store[93]$_DFFE_PP_/Q -> u_rpt_fifo/store[88]$_DFFE_PP_/SCD
     4    0.118     0     0.161    0.001    0.000   +0.123       78  dsp_clk: u_decim/u_branch_q/u_third_register/g_row[0].g_bit[9].g_flop.value$_DFF_P_/Q -> u_acq/u_accumulate/spec_data[109]$_DFF_P_/SCD
     5    0.118     0     0.164    0.000    0.000   +0.127       35  dsp_clk: u_rpt_tx/snr_next_seq[7]$_DFFE_PP0P_/Q -> u_acq/u_search/filled[1]$_DFFE_PP0P_/SCD

   Five worst hold endpoints, shift mode, fast corner
       slack_ns depth launch_ns   net_ns  cell_ns  skew_ns  dist_um  group: start -> end
     1    0.114     0     0.157    0.000    0.000   +0.130       55  dsp_clk: gen_channel[0].u_channel/u_mixer/delay_i[13]$_DFF_P_/Q -> gen_channel[0].u_channel/u_cic/history[51]$_DFF_PP0_/SCD
     2    0.117     0     0.164    0.001    0.000   +0.127       83  dsp_clk: u_decim/u_branch_q/u_second_register/g_row[0].g_bit[2].g_flop.value$_DFF_P_/Q -> u_acq/u_butterfly/x[18]$_DFF_P_/SCD
     3    0.118     0     0.135    0.000    0.000   +0.114       14  dsp_clk: u_rpt_fifo/store[93]$_DFFE_PP_/Q -> u_rpt_fifo/store[88]$_DFFE_PP_/SCD
     4    0.118     0     0.161    0.001    0.000   +0.123       78  dsp_clk: u_decim/u_branch_q/u_third_register/g_row[0].g_bit[9].g_flop.value$_DFF_P_/Q -> u_acq/u_accumulate/spec_data[109]$_DFF_P_/SCD
     5    0.118     0     0.164    0.000    0.000   +0.127       35  dsp_clk: u_rpt_tx/snr_next_seq[7]$_DFFE_PP0P_/Q -> u_acq/u_search/filled[1]$_DFFE_PP0P_/SCD

   Worst path of each port group, func mode (setup at slow, hold at fast)
   group          check outside_ns  used_ns limit_ns slack_ns depth   net_ns  dist_um  start -> end
   if_* in        setup      2.600    0.727    3.912    3.185     3    0.006      370  if_data[21] -> u_if_rx/port_data[21]$_DFF_P_/D
   bb_* out       setup      2.900    4.487    6.098    1.611     4    0.067     2182  gen_channel[0].u_channel/u_cic/out_q[11]$_DFF_PP0_/Q -> bb_q[11]
   cmd_* in       setup      8.000    1.777    7.147    5.373    12    0.013       91  cmd_valid -> u_cmd_fifo/store[54]$_DFFE_PP_/D
   cmd_ready out  setup      8.000    2.403    8.023    5.620     7    0.001       83  u_cmd_fifo/wr_gray[3]$_DFFE_PP0P_/Q -> cmd_ready
   rpt_* out      setup      8.000    1.411    8.023    6.612     1    0.004      291  u_rpt_framer/rpt_data[22]$_DFFE_PP0P_/Q -> rpt_data[22]
   rpt_ready in   setup      8.000    2.237    7.087    4.848    11    0.011      267  rpt_ready -> u_rpt_framer/rpt_data[27]$_DFFE_PP0P_/D
   if_* in        hold       0.000    0.127   -0.011    0.137     1    0.002      280  if_data[37] -> u_if_rx/port_data[37]$_DFF_P_/D
   bb_* out       hold       0.000    1.181    0.765    0.416     3    0.023     1036  gen_channel[0].u_channel/u_cic/out_q[4]$_DFF_PP0_/Q -> bb_q[4]
   cmd_* in       hold       0.000    0.126   -0.025    0.151     3    0.002       99  cmd_data[26] -> u_cmd_fifo/store[58]$_DFFE_PP_/D
   cmd_ready out  hold       0.000    0.481    0.240    0.241     3    0.000       53  u_cmd_framer/discard$_DFFE_PP0P_/Q -> cmd_ready
   rpt_* out      hold       0.000    0.439    0.240    0.198     1    0.001      245  u_rpt_framer/rpt_data[2]$_DFFE_PP0P_/Q -> rpt_data[2]
   rpt_ready in   hold       0.000    0.155   -0.033    0.187     3    0.005      101  rpt_ready -> u_rpt_framer/rpt_valid$_DFFE_PP0P_/D

What limits each:

- Setup 1 and 5: logic depth. The butterfly's twiddle multiply runs 30 cells from ``twiddle_data`` to
  ``rotated_imag``.
- Setup 2: logic depth and a wire across the die. The NCO's correction adder reaches ``next_phase`` 1.46 mm away in 27
  cells.
- Setup 3 and 4: a macro's clock-to-output. ``u_fft_bank3`` gives read data 5.56 ns after its clock, and the register
  behind it is 1.3 mm away in the FFT engine.
- Hold, both modes: the skew between the two ends of direct scan links (Q straight into the next flop's scan data),
  0.11 to 0.13 ns, against a clock-to-output of 0.14 to 0.16 ns. The same five paths lead in ``func``, where the scan
  data pin keeps its hold check.
- IF inputs: the port budget. The input registers sit beside the pins and use 0.73 of their 3.9 ns.
- Baseband outputs: a wire across the die. They leave from the channel's CIC up to 2.2 mm from the pins and use
  4.5 of their 6.1 ns, which is the least margin of any port group.
- Command and report streams: the 8 ns budgets on a 16 ns clock leave over 4.8 ns on every path.

Placement by unit
-----------------

.. image:: signoff-3-units.png
   :width: 100%

The picture is drawn from the final DEF by ``make reports``. The placement is that of signoff-2. Its description,
and where it departs from the data flow, is in the specification's floorplan section.

.. code-block:: text

   Cells by unit in build/pnr/final.def, um (centroid area weighted; 5-95% spans the middle of the cell centres)
          name                                cells      area     cx     cy  bounding box             x 5-95%      y 5-95%    
   unit   decimator                            7982    139130   1130    754    852,  476- 1408, 1032    889-1371     512-992  
   unit   tracking channel                    28281    428048    915    800      5,    8- 2253, 1501     73-1951     168-1329 
   unit   loop filter                          5630     69856   2044    368   1610,    4- 2256,  714   1890-2219      74-663  
   unit   FFT engine, capture, spectra        12967    201946    865    666    129,  129- 2132, 1361    478-1448     191-1257 
   unit   control, FIFOs, synchronizers        8160    177766   1626    949     38,  129- 2256, 1501   1090-2125     327-1453 
   unit   added by the layout                 14853    133834   1125    748      5,    4- 2256, 1504    133-2127     149-1359 

Metal fill and density
----------------------

The GDS now carries density fill on the kit's fill datatypes in the block's top cell, on Activ, Metal1 to Metal5 and
TopMetal1, clear of the SRAMs and the keep-out, in 800 um windows as the deck counts them. It is drawn into the
GDS alone, so the database, its parasitics and the timing views leave out its coupling. The fill script checks its
own shapes against the kit's spacing and width before it writes. Given a TopMetal1 space of 2.0 um against the kit's
3.0 um, it flagged 64,869 shapes and wrote nothing (exit 2).

.. code-block:: text

       layer  drawn %  fill shapes  fill added %  final %  windows %               limits %  meets
       Activ     34.3         2203           1.0     35.3  33.4-36.0  35.0-55.0 / 25.0-65.0    yes
      Metal1     26.9        78888          15.7     42.6  41.6-44.6  35.0-60.0 / 25.0-75.0    yes
      Metal2     14.7       126135          22.9     37.6  34.8-39.1  35.0-60.0 / 25.0-75.0    yes
      Metal3     17.4       105734          21.7     39.1  35.6-41.7  35.0-60.0 / 25.0-75.0    yes
      Metal4     14.4       202007          29.8     44.2  39.8-46.6  35.0-60.0 / 25.0-75.0    yes
      Metal5      8.3       193187          33.0     41.3  38.0-45.5  35.0-60.0 / 25.0-75.0    yes
   TopMetal1     10.9        10872          30.1     40.9  39.8-49.0              25.0-70.0    yes

   limits: global min-max / 800 um window min-max; windows: lowest-highest of the deck's 15 windows

By the fill script's own measurement, which agrees with the kit's deck within 0.05%, the GDS without fill would
have failed the global minimum on Activ, Metal1 to Metal5 and TopMetal1, and the 800 um window minimum on Metal2 to
Metal5. Activ has the least margin, 35.3% against 35%: its fill can go only outside every cell and macro, in strips
along the core margin and the macro halos. The density rules ran in sign-off. Every rule on Activ, Metal1 to Metal5 and TopMetal1 passed, global and in the 800 um windows. TopMetal2 belongs to the chip, so the block has no shapes on it,
and the global TopMetal2 rule fails. That item is on the pending list, and the integration notes tell the chip to
fill TopMetal2 over the block.

What was not checked
--------------------

The kit's extra DRC rules were left out (``extra_rules = false``). The SRAMs are black boxes in DRC and LVS. The fill's
coupling is not in the timing. The ``rtl`` check rests on random cycles for the compare points it could not prove.
