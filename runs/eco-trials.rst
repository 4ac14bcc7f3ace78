Trials eco-1 to eco-9: wiring release 1.3.1 from the spares with the upper metals held
======================================================================================

These trials lead to release 1.3.1's change (specification, section Metal-only change). Each is the change on release
1.3's routed database (run signoff-9's layout) in a build folder of its own, judged by a comparison of the DEF's
wires net by net against release 1.3's, by the flow's timing of the extracted result (setup at the slow corner,
``func`` mode) and, from eco-6 on, by a simulation of the patched netlist against the patched copy's netlist. Release
1.3's own figure on that timing is +0.596 ns. Sign-off's checks were run on none of them but eco-9.

Routing on the lower metals
---------------------------

The first patch was that of eco-6 below. The router's incremental route, as the flow's ECO stage uses it, reroutes the
changed nets and moves neighbours where it must:

- **eco-1**: the detailed router limited to Metal3. It counts every net with wire above Metal3 as one to route
  again, and stopped with 94,387 violations after two rounds. Abandoned.
- **eco-2**: the router on Metal1 to Metal5, as the flow's ECO. Clean in three rounds, and only the changed nets and
  three neighbours moved, but 11 changed nets took Metal4 and 7 Metal5.
- **eco-3**: the layers set to Metal1 to Metal3 before the incremental global route: 10 and 6 nets still on Metal4 and
  Metal5. **eco-4**: eco-3 with every Metal4 and Metal5 guide of a changed net moved to the layer below of the same
  direction (5 guides): the same. **eco-5**: eco-4 with the changed nets routed first and without timing, which the
  router says keeps them to their guides' layers: 18 and 14 nets on Metal4 and Metal5. The router does not hold a
  net to its guides.
- **eco-6**: a session of its own, read from the patched DEF, in which every other net is a special net with its
  shapes as special wires, and the changed nets are routed on Metal1 to Metal3 (``flow/eco_route.tcl``). Two
  shorts stayed at spare pins, where a held wire crossed the pin: one held net lay on Metal1 to Metal3 only and was
  let go and routed again, and the other spare, under a net with Metal4 wire, was swapped for one in the next group.
  Clean then, and no wire on Metal4 or above changed. Timing: +0.320 ns, on the command path through the legal
  read-address check. The patch had joined the new offset at the check's output, an OAI whose one local load became a
  90 um wire to the spare group and back: the path lost 0.89 ns from its release 1.3 slack of +1.213 ns. Four nets
  broke the library's fanout limit of 8, two of them taps (``_3835_``, ``u_cic/_08009_``).

Taps
----

- **eco-7**: the new offset on the check's B1 input, and Q's saturation formed again from the inputs of its own gate in
  the channel output group. Timing +0.235 ns: the B1 term depends on the channel decode, which comes late. Ten pins
  over the 0.75 ns transition limit, where the saturation's own nets ran 270 um to the group.
- **eco-8**: the new offset joined at ``u_cmd_rx/_0925_``, the legal offsets before the check's slowest input, and the
  saturation gates in the lattice group beside the requantization logic. Timing +0.570 ns, which is that of release
  1.3's own DEF read back into a new database (+0.570 ns, against +0.596 ns from the database itself); no limit
  broken. The simulation with each register group drawn on its own found the clear strobe wrong: a tap that the
  first, coarser draws had matched (``_3622_``) is constant 0 where the register file reads. The strobe was taken
  from ``u_monitor/_0635_``, 380 um away, through a spare buffer beside its driver.
- **eco-9**: two whole sign-offs of eco-8's layout, each stopped after its ``rebuilt`` check failed. In the first,
  with the database read back from the spliced DEF, the abstract had gained the supply pins and both models differed
  in their groups. The wires were then put into the patched database itself (``flow/eco_wires.tcl``), which gives
  release 1.3's abstract and SDC and +0.596 ns. In the second, the slow model's ``bb_valid[0]`` clock-to-output read
  4.176 ns against release 1.3's 4.129 ns (1.1%, over the 1% that the check allows): the ``bb_valid`` term's tap on
  the register's output loaded the port's path. It was moved to the phase detector's copy, off that path.

Run signoff-10, the whole sign-off of the layout that followed, passed every check but ``equiv`` and ``rtl``, on
``u_cmd_rx/op_data[0]`` (its run record is the table row). The RTL read ``CLIP_STATUS`` through the register file's
read multiplexer, which the decoder takes in states where the register file is busy; the patch joins the flag on the
clear strobe. The two agree in every reachable state, but the checks compare next states in every state. The RTL
now reads the flag on its clear strobe too (``eco/1-rtl.patch``), and run signoff-11 signed the change off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Changed nets on Metal4 / Metal5
     - Flow setup (ns)
     - Limits broken
   * - eco-2
     - 11 / 7
     - not read
     - not read
   * - eco-6
     - 0 / 0
     - +0.320
     - 4 fanout
   * - eco-7
     - 0 / 0
     - +0.235
     - 10 transition
   * - eco-8
     - 0 / 0
     - +0.570
     - none
   * - release 1.3.1 (signoff-11)
     - 0 / 0
     - +0.596
     - none
