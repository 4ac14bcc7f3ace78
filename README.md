# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

![Release 1.4: the routed layout](runs/release-1.4.png)

## Targets and results

| Target | Specification's limit or aim | Release 1.3.1 | Release 1.4 |
| --- | --- | --- | --- |
| Clock, `dsp_clk` | 137.5 MHz (7.2727 ns) | 137.5 MHz | 137.5 MHz |
| Setup, `func`, slow corner with 5% OCV | +0.25 ns, the setup guard band | +0.657 ns | +0.602 ns |
| Setup, `shift`, slow corner | +0.50 ns, the setup guard band | +2.136 ns | +1.352 ns |
| Hold, fast and slow corners | release 1.0's margins, +0.086 ns and +0.322 ns | +0.110 ns and +0.344 ns | +0.115 ns and +0.366 ns |
| Port groups (`if_*`, `bb_*`, `cmd_*`, `rpt_*`) | every group's margin at least release 1.0's (run signoff-3) | met, every group within 1 ps of release 1.3's, port skew 0.139 ns | every setup margin met; hold of `rpt_*` +0.193 ns against release 1.0's +0.198 ns, 5 ps short, every other hold margin met, port skew 0.198 ns |
| Cells, synthesized and placed | at most 68,000 synthesized, aim of at most 80,700 placed besides the spares and their ties | 66,758 synthesized, 88,228 placed besides the spares and their ties (89,533 in all) | 66,758 synthesized, 79,872 placed besides the spares and their ties (81,177 in all) |
| Cell area without the SRAMs | aim of at most 1,200,000 um2 | 1,269,962 um2 | 1,196,746 um2 |
| Power at the workload, typical corner | aim of at most 60.0 mW | 62.3 mW (clock network 13.0 mW) | 60.14 mW (clock network 12.11 mW) |
| `dsp_clk` skew and mean latency, slow corner | aim of a skew under 0.2 ns | 0.199 ns and 2.249 ns | 0.341 ns and 2.356 ns |
| `fabric_clk` skew, slow corner | none set | not recorded | 0.195 ns (flow's clock report, register arrivals 0.740 to 0.935 ns) |
| Global-route overflow | 0 | 0 (release 1.3's routes) | 0 |
| Setup lost to the density fill timed as grounded metal | within the guard band's share, 0.094 ns in `func` and 0.292 ns in `shift` | not run on the change (release 1.3 lost 0.094 ns and 0.292 ns, run signoff-9) | 0.199 ns in `func`, 0.380 ns in `shift` |
| Largest signal slew, slow corner | 0.75 ns | no violation (0.733 ns in release 1.3, run signoff-9) | 0.729 ns |
| Static IR drop, `VDD` and `VSS` | 2%, with the grid designed for 1% | 0.052% and 0.050% | 0.048% and 0.050% |
| DRC, LVS and antennas | no violation | none | none, none and none |
| Sign-off verdict at the release bars | SIGNOFF PASS | SIGNOFF PASS (run release-1.3.1) | SIGNOFF PASS (run release-1.4) |

Release 1.4's figures come from run signoff-12 at commit f832b1a, and run record release-1.4 gives them in full.
Release 1.3.1's come from run signoff-11, the whole sign-off with `--record` of its layout, except the port groups,
which are from the path report of the same layout (run record release-1.3.1), and the rows that name run signoff-9.
Release 1.3.1 kept release 1.3's layout and redrew only Metal1 to Metal3, Via1 and Via2.

Release 1.4 has new base layers on release 1.3.1's boundary, which is the outline (2,260.80 x 1,508.22 um), the
keep-out, the pins, the macros, the TopMetal1 straps and the abstract's rules. Its RTL includes release 1.3.1's
`CLIP_STATUS` register. Each internal path must keep the setup guard band of the specification (section Setup
guard band). To recover area and power, setup repair changes only the cells of failing paths and the SRAMs' test
pins share tie cells. What it changed, and the commits, run records, changes and figures of every earlier release,
are in `runs/release-history.rst`.

## What is closed and what is open

Release 1.4 is signed off: a clean `make release` of commit f832b1a (run release-1.4) ended in SIGNOFF PASS at the
release bars, and release 1.3.1 stays buildable from its commit (5cfb461). Closed: the specification (`doc/`), the bit-exact model, the RTL of every unit with `CLIP_STATUS`, the
self-checking testbench with eleven runs and the four planted faults of the clipping status, the equivalence of the
placed netlist with the RTL, the layout from floorplan to the filled GDS, the hand-off views under `views/`, the
abstract written from the hand-off rules, and the integration notes.

Open, or checked only in part:

- Release 1.4 misses four of its aims, each recorded with what limits it in run record release-1.4 and the
  trials in run record recovery-trials. The `rpt_*` group's output hold keeps +0.193 ns at the fast corner in
  sign-off (+0.190 ns in the path report), 5 ps under release 1.0's +0.198 ns; the chip must time it against
  release 1.4's models. `dsp_clk` skew is 0.341 ns against an aim under 0.2 ns; the spread of the register clock
  pins doubled in trial sram_ties, which shares the SRAMs' test pins' tie cells, and its cause was not found.
  The density fill timed as grounded metal costs 0.199 ns in `func` and 0.380 ns in `shift`, over the guard band's
  shares of 0.094 and 0.292 ns, though both modes keep the band with the fill (+0.384 and +0.830 ns). Power at the
  workload is 60.14 mW against 60.0 mW.
- A fabric reset that drops the answer of a `CLIP_STATUS` read loses the clip that the read cleared. The interface
  states the outcome and the host's rule, and no bench run cuts such an answer (design review R5-1).
- The bench run `clip_status` aims one read at the edge of a clipping output by the bench's clock phases and command
  timing, so a read that drifted one cycle early would still pass. A shifted value between -32,768.5 and -32,768 is
  checked by the model's self-test alone, and no run aims a stop at a clipping output (design review R5-2 to R5-4).
- The kit's rule TM2.c, the global TopMetal2 density, stays on `signoff/pending` in the density record beside the
  sign-off. TopMetal2 belongs to the chip, whose grid and fill must bring it to 25% (integration notes).
- The fill in the GDS is not in the extracted timing or the Liberty models, and the fill-timing report bounds it from
  above. The kit's extra DRC rules are not run, and the SRAMs are black boxes in DRC and LVS. The scan shift
  simulation runs without delays, so it shows connections, order and lengths, and sign-off's `shift` mode times the
  shift.
- The layout tool reads the abstract's OVERLAP outline but still gives the block the whole rectangle as its
  placement boundary, so a chip placed with it puts the monitor's cells in the keep-out by a region of its own
  (integration notes, section Abstract).
- The sign-off command's `mutants` check can stop with an error of its own, as it did once in a clean release run of
  release 1.1 (`runs/release-history.rst`). A release run that meets it is run again whole, and its record says so.

## Building and testing

The test command, which continuous integration runs through `.ci/run`, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants), the flow through placement, the
floorplan, spare-cell and constraint checks, the abstract check, the equivalence check of the placed netlist, the
scan shift simulation, the four-state reset check and the bank clock gates' activity at the workload, each with a
run on a broken input that must fail. It ends with the early sign-off of the placed DEF and with the model writing
every bench run again (`make cases`).

`make place` builds through placement, `make layout` through routing and the filled GDS, `make views` the hand-off
views with the spare table, and `make reports` the cell, path, unit, fill-timing and clock-gate reports of the routed
layout. `make signoff` runs the layout, the views, the whole sign-off and the project's own checks. `make density`
runs the kit's density rules on the GDS as a record beside the sign-off, `make gds-repeat` streams the final DEF
again and compares the two GDS files, and `make gds-layers-check` runs the layer-by-layer GDS comparison and its
broken copy. `make release` does all of this with the release bars, writes the release record into `build/release/`
whatever the verdict, and fails unless the verdict is SIGNOFF PASS. The stages of a later metal-only change are in
`flow/metal_change.mk` (`make change CHANGE_PATCH=...`).

The project needs the `signoff` command, which is the project's sign-off, the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform in `$FLOW_HOME`. OpenROAD draws the pictures and writes the cell and path reports,
KLayout merges and fills the GDS, and `.ci/run` installs the Python and Tcl packages that the checks use. The
synthesis, layout, simulation and equivalence tools are named with their versions and steps in `tools/README.rst`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/` | testbenches, their generated vectors and the planted faults |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks, the density fill, the unit picture, the release record and the CI script |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `views/` | hand-off abstract, Liberty models, SDC and spare table, generated by `make views` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the release history |
