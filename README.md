# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

![Release 1.4.2: the routed layout](runs/release-1.4.2.png)

## Targets and results

| Target | Specification's limit or aim | Release 1.4.1 | Release 1.4.2 |
| --- | --- | --- | --- |
| Clock, `dsp_clk` | 137.5 MHz (7.2727 ns) | 137.5 MHz | 137.5 MHz |
| Setup, `func`, slow corner with 5% OCV | +0.25 ns, the setup guard band | +0.362 ns | +0.350 ns |
| Setup, `shift`, slow corner | +0.50 ns, the setup guard band | +1.352 ns; the port-to-port reset bypass +1.089 ns | +1.430 ns; the port-to-port reset bypass +1.568 ns |
| Hold, fast and slow corners | release 1.0's margins, +0.086 ns and +0.322 ns | +0.115 ns and +0.366 ns | +0.104 ns and +0.380 ns |
| Port groups (`if_*`, `bb_*`, `cmd_*`, `rpt_*`) | every group's margin at least release 1.0's (run signoff-3) | every margin met; port skew 0.198 ns | every margin met, the closest `cmd_*` setup (+5.379 against +5.373 ns) and `rpt_*` setup (+6.623 against +6.612 ns); `rpt_*` output hold +0.222 ns in sign-off against +0.198 ns; port skew 0.116 ns |
| Cells, synthesized and placed | at most 68,000 synthesized, aim of at most 80,700 placed besides the spares and their ties | 66,758 synthesized, 79,905 placed besides the spares and their ties (81,210 in all) | 66,852 synthesized, 80,176 placed besides the spares and their ties (81,496 in all) |
| Cell area without the SRAMs | aim of at most 1,200,000 um2 | 1,197,145 um2 | 1,201,537 um2, over the aim |
| Power at the workload, typical corner | aim of at most 60.0 mW | 60.14 mW (clock network 12.11 mW) | 61.12 mW (clock network 13.02 mW), over the aim |
| `dsp_clk` skew and mean latency, slow corner | aim of a skew under 0.2 ns | 0.341 ns and 2.356 ns | 0.192 ns and 2.119 ns |
| `fabric_clk` skew, slow corner | none set | 0.210 ns (flow's clock report, register arrivals 0.735 to 0.945 ns) | 0.160 ns (flow's clock report, register arrivals 0.630 to 0.790 ns) |
| Global-route overflow | 0 | 0 | 0 |
| Setup lost to the density fill timed as grounded metal | within the guard band's share, 0.094 ns in `func` and 0.292 ns in `shift` | 0.200 ns in `func`, 0.382 ns in `shift` (flow's timing, +0.107 and +0.698 ns left with the fill) | 0.251 ns in `func`, 0.312 ns in `shift` (flow's timing, +0.088 and +1.242 ns left with the fill) |
| Largest signal slew, slow corner | 0.75 ns | 0.728 ns | 0.733 ns |
| Static IR drop, `VDD` and `VSS` | 2%, with the grid designed for 1% | 0.048% and 0.050% | 0.094% and 0.047% |
| DRC, LVS and antennas | no violation | none, none and none | none, none and none |
| Sign-off verdict at the release bars | SIGNOFF PASS | SIGNOFF PASS (run signoff-13; release run release-1.4.1) | SIGNOFF PASS (run signoff-15; release run release-1.4.2) |

Release 1.4.2's figures come from run signoff-15, the whole sign-off with `--record` of the layout of commit 24d8610,
except the port groups, the `fabric_clk` arrivals and the fill rows, which are from `make reports` of the same
layout, and run record release-1.4.2 gives them in full. Release 1.4.1's come from run signoff-13 at commit b1ed09d
(run record release-1.4.1).

Release 1.4.2 mends three faults of release 1.4.1's RTL. Each link reset takes the other domain's reset through a
synchronizer on its own clock, so `cmd_ready` and every register that reads a link level change only at their own
clock's edges, and `cmd_ready` falls at the second `fabric_clk` edge after `dsp_rst_n` falls. The report arbiter holds
its loop update count at 0 while `REPORT_EVERY` is 0 and judges each update with the enable and `REPORT_EVERY` of its
own cycle (run record function-3). The layout is new on release 1.4.1's boundary: the command receiver's box stands
40 um clear of the network region, Metal2 and Metal3 give up 0.40 of their tracks in global route, the ECO's trim of
the port paths takes every delay cell and plain buffer of a path, and the ECO ends by mending the slew of nets that
the layout tool holds constant (run record release-1.4.2). What each release changed, and the commits, run records,
changes and figures of every earlier release, are in `runs/release-history.rst`.

## What is closed and what is open

Release 1.4.2 is signed off: run signoff-15 ended in SIGNOFF PASS with every check run, and the clean `make release`
of commit 00a2309 (run release-1.4.2) ended in SIGNOFF PASS at the release bars with the same final DEF. Releases
1.4.1 (commit b4c228e), 1.4 (f832b1a) and 1.3.1 (5cfb461) stay buildable from their commits. Release 1.3.1's
metal-only change, which no later layout needs, keeps its patches, gate-level patch, planted faults and make rules in
`eco/`, its scripts in `scripts/eco_design.py`, `scripts/eco_picture.py` and `scripts/eco_taps.py`, its sign-off
configurations in `signoff/trk_core_eco.toml` and `signoff/trk_core_eco_density.toml` and its spare table in
`views/eco/`; nothing on main builds or tests them, and they run at commit 5cfb461 (`make eco`). Closed: the
specification (`doc/`), the bit-exact model, the RTL of every unit with `CLIP_STATUS` and the mended link resets and
loop report count, the self-checking testbench with twelve runs, the reset bypass bench and seven planted faults, the
equivalence of the placed netlist with the RTL, the layout from floorplan to the filled GDS with every port group at
release 1.0's margins and the `dsp_clk` skew under its aim, the hand-off views under `views/`, the abstract written
from the hand-off rules, and the integration notes.

Open, or checked only in part:

- Release 1.4.2 misses three of its aims, each recorded in run record release-1.4.2. Power at the workload is
  61.12 mW against 60.0 mW (release 1.4.1: 60.14 mW), the rise being in the clock network, whose tree now meets the
  skew aim. The cell area without the SRAMs is 1,201,537 um2 against 1,200,000 um2. The density fill timed as
  grounded metal costs 0.251 ns in `func` and 0.312 ns in `shift`, over the guard band's shares of 0.094 and 0.292
  ns, and `func` keeps +0.088 ns with the fill in, under the band of +0.25 ns. No trial of this release aimed at
  them; the trials on power and on the fill are in run records ports-1 and recovery-trials.
- `report_count` places each of its writes to the cycle from the testbench's clocks and an idle command path, in the
  first epoch alone; built a cycle early or late it fails on the mended RTL, so a drift shows as a failure (design
  review R8-4). A zero-delay simulation cannot split a register's bits, so the DSP side of the link reset fault is
  judged from the RTL. The reset bypass bench does not reach the bypass of the two `rst_sync` instances (run record
  function-3).
- The layout tool gives nets that it holds constant no slew, so the flow's own reports leave them out; the ECO's
  last step reads their slew with OpenROAD's timer and mends them (run record release-1.4.2).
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
OpenROAD flow scripts' platform in `$FLOW_HOME`. OpenROAD draws the pictures, writes the cell and path reports and
reads the slew of constant nets at the end of the ECO, KLayout merges and fills the GDS, and `.ci/run` installs the
Python and Tcl packages that the checks use. The synthesis, layout, simulation and equivalence tools are named with
their versions and steps in `tools/README.rst`.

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
| `eco/` | release 1.3.1's metal-only change, kept as it ran at commit 5cfb461 |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the release history |
