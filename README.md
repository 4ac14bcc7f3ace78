# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

**Release 1.2 is signed off.** A clean `make release` of commit d480a4c (run release-1.2) built the layout of run
signoff-8 byte for byte and ended in SIGNOFF PASS at the release bars. The kit's density rules, which judge a filled
chip, run beside the block's sign-off as a record for the chip: every one is met but the global TopMetal2 density,
since TopMetal2 belongs to the chip and the block draws nothing on it. The outline is fixed at 2,260.80 x 1,508.22
um. The release record in `runs/` gives the hand-off files with their SHA-256 sums, and the GDS repeats byte for
byte from its DEF. Release 1.2's views are those under `views/` at its commit. Release 1.1.1 still builds from
commit 9f7ba79 (run release-1.1.1).

**What changed in release 1.2** (against release 1.1.1, commit 9f7ba79, run release-1.1.1, whose layout is
release 1.1's): the RTL gates each register bank that seldom loads behind a clock gate of its own, 54 bank gates
over 2,356 flip-flops beside the five unit gates (specification, section Clock gates; run record activity-1 gives
the reason, activity-2 each gate's activity at the workload). Power at the workload falls from 73.18 to 60.01 mW
(-18.0%; the aim was at most 65.9 mW), the registers' own power from 42.52 to 31.11 mW and the clock network's from
14.37 to 12.20 mW. Every setup, hold and port-group margin is at least release 1.0's, the `dsp_clk` skew is 0.167 ns
(aim: under 0.2 ns) and global route ends with no edge over. The gates deepen both clock trees (mean `dsp_clk`
latency 1.911 to 2.193 ns at the slow corner), and a port path gives up about a tenth of its clock's latency to the
on-chip variation derates, so the flow changed to keep the port groups' margins (specification, section Clock gates;
run records gates-trials to gates-trials-3): the tree stage copies each bank gate per leaf of 8 registers; the setup
repairs behind the tree and at global route hold the `fabric_clk` port groups to release 1.0's margins; the ECO on
the routed database trims the hold padding of port paths under their setup margins; signals route on Metal2 to
Metal5 and leave Metal1 to the cells' pins and rails; and the final global route runs as a stage of its own. The
outline, the keep-out, the pins, the macros, the TopMetal1 straps and the abstract's obstructions are release
1.1.1's: the LEF abstract differs only in the pins' antenna figures. The Liberty models, the SDC, the netlist, the
parasitics and the GDS are new; `dsp_clk` to `bb_valid[0]` into 15 fF reads 4.098 ns in the slow model and 1.649 ns
in the fast one (release 1.1.1: 3.98 and 1.61 ns), so the chip must time against release 1.2's models (integration
notes, section Views). The layout has 82,903 cells against release 1.1's 77,758: 1,903 more setup repair buffers, 4,190
cells of restructured logic from the timing repairs and 248 copies of the bank gates, against fewer design-rule,
hold and reset-tree buffers (run record signoff-8).

**Earlier releases.** Release 1.1.1 (commit 9f7ba79) gave release 1.1's layout a new LEF abstract, written from the
hand-off rules (integration notes, section Abstract). Release 1.1 (commit 83c2f40, run release-1.1) placed the
units along the data flow with fences and held every margin of release 1.0 in the ECO; release 1.0 (commit 74d5264,
run release-1.0) still builds from its commit.

![Placement by unit, run signoff-8, the layout of release 1.2](runs/signoff-8-units.png)

## Targets and results

Every figure of release 1.2 is from run signoff-8, the whole sign-off with `--record` of the same layout, byte for
byte, as run release-1.2, unless the row says otherwise; run release-1.2 repeated the figures that sign-off records
(`record` check). Release 1.1's are from run release-1.1 (commit 83c2f40, the layout of run signoff-6), which
release 1.1.1 keeps; release 1.0's are from run signoff-3, the same layout as release 1.0.

| Target | Specification, or aim of the release | Release 1.2 | Release 1.1 and 1.1.1 | Release 1.0 |
| --- | --- | --- | --- | --- |
| Loop update latency, sustained workload | at most 16 cycles | 11 cycles | 11 cycles | 11 cycles |
| Acquisition block time | at most 5,400 cycles | 5,128 cycles | 5,128 cycles | 5,128 cycles |
| Setup, `func`, slow corner with 5% OCV | no negative slack at 7.2727 ns; release 1.2: at least release 1.0's | +0.747 ns | +0.755 ns | +0.596 ns |
| Setup, `shift`, slow corner | no negative slack at 40 ns | +2.289 ns | +2.426 ns | +2.090 ns |
| Hold, both modes, fast and slow corners | no negative slack | +0.121 ns (fast), +0.389 ns (slow) | +0.118 ns, +0.389 ns | +0.086 ns, +0.322 ns |
| Port budgets, skew at port registers | IF 2.6 ns, baseband 2.9 ns, streams 8 ns; each group's margin at least release 1.0's | met, each group's margin at least release 1.0's, narrowest `if_*` setup 23 ps over (`make reports`); port skew 0.089 ns | met, the same (`make reports`); 0.106 ns | met; 0.137 ns |
| Clock skew and latency, `dsp_clk`, slow corner | aim: skew under 0.2 ns | 0.167 ns, 2.193 ns | 0.171 ns, 1.911 ns | 0.253 ns, 1.904 ns |
| Clock gates, flip-flops behind a gate | | 5 unit and 54 bank gates (307 cells with their copies), 5,908 of 7,755 flip-flops (`make reports`) | 5 unit gates, 4,347 (run record signoff-7) | the same as release 1.1 |
| Slew, capacitance, fanout | kit limits, fanout 8 | no violation; clock pins 90 ps at typical | no violation; 86 ps | no violation; 103 ps |
| Global-route overflow | 0 | 0; region usage Metal1 to Metal5: 0.0, 12.2, 17.8, 24.6, 32.3% | 0; 0.9, 13.8, 19.3, 22.7, 31.9% | 0; 0.8, 15.6, 20.3, 25.7, 29.7% |
| Static IR drop per rail | 2% (grid designed for 1%) | 0.057% `VDD`, 0.042% `VSS` | 0.052%, 0.054% | 0.065%, 0.068% |
| DRC, LVS, antennas, router markers | none | none; the kit's extra DRC rules not run | none; not run | none; not run |
| Metal density, as a record for the chip | the kit's rules | met on Activ, Metal1 to Metal5 and TopMetal1 with fill; TopMetal2 left to the chip (run release-1.2) | met on Activ, Metal1 to Metal5 and TopMetal1 with fill; TopMetal2 left to the chip | the same (run release-1.0) |
| Outline | at most 3,410,000 um2 | 3,409,784 um2 | 3,409,784 um2 | 3,409,784 um2 |
| Start utilization | 46% | 46.09% | 46.06% | 46.06% (run place-1) |
| Coverage | 90% of lines and branches | 99.6% and 95.5% | 99.5% and 99.0% | 99.5% and 99.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Power at the workload | release 1.2's aim: at most 65.9 mW, 10% below release 1.1 | 60.0 mW (clock network 12.2 mW), -18.0% | 73.2 mW (clock 14.4 mW), -0.8% against release 1.0 | 73.8 mW (clock 14.9 mW) |
| Routed wirelength | | 4.498 m | 4.620 m | 4.676 m |
| Worst baseband output path, register to pin | aim: under 0.6 mm | 136 um (`make reports`) | 211 um | 2,182 um |
| Cells | 68,000 synthesized at most | 66,612 synthesized, 82,903 placed | 66,563, 77,758 | 66,563, 77,873 |

Rows that name `make reports` come from the reports of the release layout. Run records, the run table and the
pictures by unit are in `runs/`; run record signoff-8 gives release 1.2's figures by group (power, cells added by
kind, port groups with their worst paths, enable paths, the fill's timing bound) against release 1.1's, and run
record release-1.2 the verdict and the hand-off files.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model, the RTL of every unit, the self-checking testbench with ten
runs, coverage and mutants above the bars, the equivalence of the placed netlist with the RTL, the floorplan by unit,
pins, scan chains, power grid, placement, clock trees, routing, density fill and GDS, the hand-off views kept under
`views/` and held to the rebuilt ones in every whole sign-off run, the abstract written from the hand-off rules
and its check, the integration notes, and the bank clock gates of release 1.2 with their activity check at the
workload (run record activity-2): power 18.0% below release 1.1 with every margin of release 1.0 kept.

Open, or checked only in part:

- the fill in the GDS is not in the extracted timing or the Liberty models. Timed as grounded metal, which bounds
  its coupling from above, it takes the worst `func` setup slack from +0.735 to +0.394 ns and the `shift` mode's
  `fabric_clk` setup slack from +2.252 to +1.914 ns in the flow's timing (`make reports` of run signoff-8, the
  release layout). No path fails with it, but the bound is wider than release 1.1's (+0.695 to +0.619 ns). The
  worst filled path is sign-off's worst, inside the command receiver, whose cells spread over 1.2 mm and where weak
  cells drive long wires with 0.8 to 0.9 ns slews; fill on every layer together adds 7 to 26 fF to those nets and
  0.42 ns to the path, while no single layer's fill takes more than 38 ps (run record signoff-8, section Fill
  bound by layer). Sizing those drivers needs a new layout and was not done, and no extraction of floating fill
  was run;
- the command FIFO's words sit 500 to 700 um from the `cmd_*` pins (release 1.0: 91 um). The `cmd_*` group keeps
  release 1.0's margin (29 ps over) only through the setup repairs behind the clock tree and at global route; a
  fence that held the FIFO beside the pins kept that margin but took the report outputs' and left ten edges over
  in global route (run record gates-trials-3);
- the layout has 82,903 cells, 5,145 more than release 1.1's, mostly from the timing repairs (run record
  signoff-8); the specification bounds the synthesized count (66,612 of 68,000) and sign-off's size check the
  mapped cells, both met, but the placed count is far above the figure the design was planned at, and it was not
  brought down;
- the power aim of release 1.1 (5% below release 1.0 at the workload) was missed in release 1.1 (-0.8%); release 1.2
  meets its own aim, 10% below release 1.1, with -18.0%;
- the sign-off command's `mutants` check can stop with an error of its own: in a clean `make release` of release
  1.1 it ended after 36 s with `the bench did not start: prlimit: failed to execute .../mutants/bench0/test=workload.sh:
  Text file busy`, so that run ended in SIGNOFF FAIL while every other check passed, and the same check run again
  alone with its own `--out` passed (2 of 2, the four survivors already listed). The error comes from the command
  starting its own bench, not from the design; a release run that meets it is run again whole, and its record says so
  (run release-1.1.1 did not meet it);
- the layout tool reads the abstract's OVERLAP outline but still gives the block the whole rectangle as its
  placement boundary, so a chip placed with it keeps the monitor's cells in the keep-out by a region of its own
  (integration notes, section Abstract);
- the kit's global TopMetal2 density, in the density record beside the sign-off: the block leaves TopMetal2 to the
  chip, whose grid and fill must bring it to 25% (integration notes);
- three mutants survive in release 1.2 (run record function-2, listed again by run signoff-8): a synchronizer's
  first stage never reset and the loop monitor's largest latency, which no activity at the ports shows with one
  channel, and the scan output gate's test enable, which the RTL ties low before the layout stitches the chains;
- the scan shift simulation runs the placed and the routed netlists without delays, so it shows connections, order
  and lengths, not shift timing (which sign-off's `shift` mode times);
- the kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS;
- the `rtl` check rests on random cycles for 330 of its 25,283 compare points (run signoff-8);
- the design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants), the flow through placement, the
floorplan and constraint checks, the abstract check, the equivalence check of the placed netlist, the scan shift
simulation, the four-state reset check, the bank clock gates' activity at the workload, each with a run on a broken
input that must fail, and the early sign-off of the placed DEF.

`make place` builds through placement, `make layout` through routing and the filled GDS, `make views` the hand-off
views, and `make reports` the cell, path, unit, fill-timing and clock-gate reports of the routed layout. `make signoff` runs the layout, the
views, the whole sign-off and the project's own checks. `make density` runs the kit's density rules on the GDS as a
record beside the sign-off, and `make gds-repeat` streams the final DEF again and compares the two GDS files.
`make release` does all of this with the release bars and writes the release record into `build/release/`, whatever
the verdict, and fails unless it is SIGNOFF PASS.

The project needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools that the notes in `tools/` name with their versions, with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | testbenches and their generated vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks, the density fill, the unit picture, the release record and the CI script |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `views/` | hand-off abstract, Liberty models and SDC, generated by `make views` |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
