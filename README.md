# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

![Release 1.4.1: the routed layout](runs/release-1.4.1.png)

## Targets and results

| Target | Specification's limit or aim | Release 1.4 | Release 1.4.1 |
| --- | --- | --- | --- |
| Clock, `dsp_clk` | 137.5 MHz (7.2727 ns) | 137.5 MHz | 137.5 MHz |
| Setup, `func`, slow corner with 5% OCV | +0.25 ns, the setup guard band | +0.602 ns | +0.362 ns |
| Setup, `shift`, slow corner | +0.50 ns, the setup guard band | +1.352 ns | +1.352 ns; the port-to-port reset bypass +1.089 ns |
| Hold, fast and slow corners | release 1.0's margins, +0.086 ns and +0.322 ns | +0.115 ns and +0.366 ns | +0.115 ns and +0.366 ns |
| Port groups (`if_*`, `bb_*`, `cmd_*`, `rpt_*`) | every group's margin at least release 1.0's (run signoff-3) | every setup margin met; hold of `rpt_*` +0.193 ns against release 1.0's +0.198 ns, 5 ps short | every margin met, the closest `if_*` hold (+0.146 against +0.137 ns) and `rpt_*` output hold (+0.209 ns in sign-off against +0.198 ns); port skew 0.198 ns |
| Cells, synthesized and placed | at most 68,000 synthesized, aim of at most 80,700 placed besides the spares and their ties | 66,758 synthesized, 79,872 placed besides the spares and their ties (81,177 in all) | 66,758 synthesized, 79,905 placed besides the spares and their ties (81,210 in all) |
| Cell area without the SRAMs | aim of at most 1,200,000 um2 | 1,196,746 um2 | 1,197,145 um2 |
| Power at the workload, typical corner | aim of at most 60.0 mW | 60.14 mW (clock network 12.11 mW) | 60.14 mW (clock network 12.11 mW) |
| `dsp_clk` skew and mean latency, slow corner | aim of a skew under 0.2 ns | 0.341 ns and 2.356 ns | 0.341 ns and 2.356 ns |
| `fabric_clk` skew, slow corner | none set | 0.195 ns (flow's clock report) | 0.210 ns (flow's clock report, register arrivals 0.735 to 0.945 ns) |
| Global-route overflow | 0 | 0 | 0 |
| Setup lost to the density fill timed as grounded metal | within the guard band's share, 0.094 ns in `func` and 0.292 ns in `shift` | 0.199 ns in `func`, 0.380 ns in `shift` | 0.200 ns in `func`, 0.382 ns in `shift` (flow's timing, +0.107 and +0.698 ns left with the fill) |
| Largest signal slew, slow corner | 0.75 ns | 0.729 ns | 0.728 ns |
| Static IR drop, `VDD` and `VSS` | 2%, with the grid designed for 1% | 0.048% and 0.050% | 0.048% and 0.050% |
| DRC, LVS and antennas | no violation | none, none and none | none, none and none |
| Sign-off verdict at the release bars | SIGNOFF PASS | SIGNOFF PASS (run release-1.4) | SIGNOFF PASS (run signoff-13; release run release-1.4.1) |

Release 1.4.1's figures come from run signoff-13, the whole sign-off with `--record` of the layout of commit b1ed09d,
except the port groups and the fill rows, which are from `make reports` of the same layout, and run record
release-1.4.1 gives them in full. Release 1.4's come from run signoff-12 at commit f832b1a (run record release-1.4).

Release 1.4.1 keeps release 1.4's flow, boundary and RTL up to the ECO on the routed database, which now reads the
port groups as sign-off does: hold paths count under their margins where the margins' constraints put them, the
outputs are timed from the clock arrival that sign-off reads, a last trim and a hold padding step mend the port
paths behind the rounds, and the hold repair keeps the setup margin (run record ports-1). What each release
changed, and the commits, run records, changes and figures of every earlier release, are in
`runs/release-history.rst`.

## What is closed and what is open

Release 1.4.1 is signed off: run signoff-13 ended in SIGNOFF PASS with every check run, and the clean `make release`
of commit b4c228e (run release-1.4.1) ended in SIGNOFF PASS at the release bars with the same final DEF. Release 1.4 (commit f832b1a) and release 1.3.1 (5cfb461) stay buildable from
their commits. Closed: the specification (`doc/`), the bit-exact model, the RTL of every unit with `CLIP_STATUS`,
the self-checking testbench with eleven runs and the four planted faults of the clipping status, the equivalence of
the placed netlist with the RTL, the layout from floorplan to the filled GDS with every port group at release 1.0's
margins, the hand-off views under `views/`, the abstract written from the hand-off rules, and the integration notes.

Open, or checked only in part:

- Release 1.4.1 misses three of its aims, each recorded with what limits it in run record release-1.4.1 and the
  trials in run records ports-1 and recovery-trials. `dsp_clk` skew is 0.341 ns against an aim under 0.2 ns; a
  tree-builder skew bound of 0.10 ns halved the register spread in trial skew_10 but left one `if_*` setup path 1 ps
  under its margin, and sign-off did not run on it. Power at the workload is 60.14 mW against 60.0 mW; of three
  trials on it, the one that came nearest (60.03 mW) missed the clock by 0.81 ns. The density
  fill timed as grounded metal costs 0.200 ns in `func` and 0.382 ns in `shift`, over the guard band's shares of
  0.094 and 0.292 ns, and `func` keeps +0.107 ns with the fill in, under the band of +0.25 ns: the ECO's hold repair
  put delay cells for the `bb_*` outputs' hold on branches that the CIC output registers share with the SNR
  estimator. Keeping 0.30 ns of setup there (trial hold_keep) kept +0.267 ns with the fill but cost a port margin,
  and a fill farther from the wires is bounded by the kit's minimum density (0.178 and 0.355 ns at best).
- The ECO reads an output's setup at the fast corner and its hold at the slow corner too high, where no repair binds;
  sign-off times them (design review R7-2).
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
