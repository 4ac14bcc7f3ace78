# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

![Release 1.4.3: the routed layout](runs/release-1.4.3.png)

## Targets and results

| Target | Specification's limit or aim | Release 1.4.2 | Release 1.4.3 |
| --- | --- | --- | --- |
| Clock, `dsp_clk` | 137.5 MHz (7.2727 ns) | 137.5 MHz | 137.5 MHz |
| Setup, `func`, slow corner with 5% OCV | +0.25 ns, the setup guard band | +0.350 ns | +0.340 ns |
| Setup, `shift`, slow corner | +0.50 ns, the setup guard band | +1.430 ns; the port-to-port reset bypass +1.568 ns | +2.047 ns; the port-to-port reset bypass +1.704 ns |
| Hold, fast and slow corners | release 1.0's margins, +0.086 ns and +0.322 ns | +0.104 ns and +0.380 ns | +0.121 ns and +0.375 ns |
| Port groups (`if_*`, `bb_*`, `cmd_*`, `rpt_*`) | every group's margin at least release 1.0's (run signoff-3) | every margin met; port skew 0.116 ns | every margin met, the closest `cmd_*` setup (+5.379 against +5.373 ns) and `rpt_*` output hold (+0.201 ns in sign-off against +0.198 ns); port skew 0.136 ns |
| Cells, synthesized and placed | at most 68,000 synthesized, aim of at most 80,700 placed besides the spares and their ties | 66,852 synthesized, 80,176 placed besides the spares and their ties (81,496 in all) | 66,810 synthesized, 80,043 placed besides the spares and their ties (81,333 in all) |
| Cell area without the SRAMs | aim of at most 1,200,000 um2 | 1,201,537 um2, over the aim | 1,198,899 um2 |
| Power at the workload, typical corner | aim of at most 60.0 mW | 61.12 mW (clock network 13.02 mW), over the aim | 61.17 mW (clock network 13.12 mW), over the aim |
| `dsp_clk` skew and mean latency, slow corner | aim of a skew under 0.2 ns | 0.192 ns and 2.119 ns | 0.271 ns and 2.346 ns, over the aim |
| `fabric_clk` skew, slow corner | none set | 0.160 ns (flow's clock report, register arrivals 0.630 to 0.790 ns) | 0.140 ns (flow's clock report, register arrivals 0.610 to 0.750 ns) |
| Global-route overflow | 0 | 0 | 0 (network region usage 17.9%) |
| Setup lost to the density fill timed as grounded metal | within the guard band's share, 0.094 ns in `func` and 0.292 ns in `shift` | 0.251 ns in `func`, 0.312 ns in `shift` (flow's timing, +0.088 and +1.242 ns left with the fill) | 0.256 ns in `func`, 0.433 ns in `shift` (flow's timing, +0.034 and +1.276 ns left with the fill) |
| Largest signal slew, slow corner | 0.75 ns | 0.733 ns | 0.715 ns |
| Static IR drop, `VDD` and `VSS` | 2%, with the grid designed for 1% | 0.094% and 0.047% | 0.044% and 0.037% |
| DRC, LVS and antennas | no violation | none, none and none | none, none and none |
| Sign-off verdict at the release bars | SIGNOFF PASS | SIGNOFF PASS (run signoff-15; release run release-1.4.2) | SIGNOFF PASS (run signoff-19; release run release-1.4.3) |

Release 1.4.3's figures come from run signoff-19, the whole sign-off with `--record` of the layout of commit 3349422,
except the port groups, the `fabric_clk` arrivals, the network region and the fill rows, which are from `make reports`
and `make layout` of the same layout, and run record release-1.4.3 gives them in full. Release 1.4.2's come from run
signoff-15 at commit 24d8610 (run record release-1.4.2).

Release 1.4.3 mends one fault of release 1.4.2's RTL. A DSP reset shorter than about two `fabric_clk` periods let the
DSP side of the FIFOs leave its link reset before the fabric side was cleared, so the decoder could read old command
words as a new packet. Each link reset synchronizer now keeps a flag that its side has been cleared after the other
domain's reset, and the other domain leaves its own reset only three edges after that flag, whatever the clocks'
ratio. After a fabric reset `cmd_ready` now rises at the third to fifth `fabric_clk` edge after the release (run
record function-4). The layout is new on release 1.4.2's boundary: both link reset synchronizers stand in the
framers' fence by the command FIFO, and the ECO keeps a port's own buffer when it takes out a doubled-back chain of
buffers (run record release-1.4.3). What each release changed, and the commits, run records, changes and figures of
every earlier release, are in `runs/release-history.rst`.

## What is closed and what is open

Release 1.4.3 is signed off: run signoff-19 ended in SIGNOFF PASS with every check run, and the clean `make release`
of commit 0e8de40 (run release-1.4.3) ended in SIGNOFF PASS at the release bars with the same final DEF. Releases
1.4.2 (commit 00a2309), 1.4.1 (b4c228e), 1.4 (f832b1a) and 1.3.1 (5cfb461) stay buildable from their commits.
Release 1.3.1's metal-only change, which no later layout needs, keeps its patches, gate-level patch, planted faults
and make rules in `eco/`, its scripts in `scripts/eco_design.py`, `scripts/eco_picture.py` and
`scripts/eco_taps.py`, its sign-off configurations in `signoff/trk_core_eco.toml` and
`signoff/trk_core_eco_density.toml` and its spare table in `views/eco/`; nothing on main builds or tests them, and
they run at commit 5cfb461 (`make eco`). Closed: the specification (`doc/`), the bit-exact model, the RTL of every
unit with `CLIP_STATUS`, the link resets that wait for the other side and the mended loop report count, the
self-checking testbench with twelve runs, the reset bypass and link reset benches and eight planted faults, the
equivalence of the placed netlist with the RTL, the layout from floorplan to the filled GDS with every port group at
release 1.0's margins and the cell area under its aim, the hand-off views under `views/`, the abstract written from
the hand-off rules, and the integration notes.

Open, or checked only in part:

- Release 1.4.3 misses three of its aims, each recorded in run record release-1.4.3. Power at the workload is
  61.17 mW against 60.0 mW. The `dsp_clk` skew is 0.271 ns against 0.2 ns (release 1.4.2: 0.192 ns); the new
  layout's tree came out with a later mean latency and a wider spread, and no trial of this release aimed at it.
  The density fill timed as grounded metal costs 0.256 ns in `func` and 0.433 ns in `shift`, over the guard band's
  shares of 0.094 and 0.292 ns, and `func` keeps +0.034 ns with the fill in, under the band of +0.25 ns.
- The short DSP resets end the bench run `clip_status`, since the locked runs cannot change and the bench keeps to
  twelve runs. The testbench counts a DSP reset only at a `dsp_clk` edge, so a reset wholly inside the high half of
  `dsp_clk` is not run, and three of the five short resets are one cycle long rather than 0 (design review R9-4).
  The main testbench runs the rated clocks only; the link reset bench runs `dsp_clk` at 40 ns as well, but sign-off
  counts it outside a release only (design review R9-2).
- `report_count` places each of its writes to the cycle from the testbench's clocks and an idle command path, in the
  first epoch alone; built a cycle early or late it fails on the mended RTL, so a drift shows as a failure (design
  review R8-4). A zero-delay simulation cannot split a register's bits, so the DSP side of the link reset fault of
  release 1.4.1 is judged from the RTL. The reset bypass bench does not reach the bypass of the two `rst_sync`
  instances (run record function-3).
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
