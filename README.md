# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

**Release 1.1.1 is signed off.** A clean `make release` of commit 9f7ba79 (run release-1.1.1) built the layout of
release 1.1 (run signoff-6) byte for byte, with a new LEF abstract, and ended in SIGNOFF PASS at the release bars.
The kit's density rules, which judge a filled chip, run beside the block's sign-off as a record for the chip: every
one is met but the global TopMetal2 density, since TopMetal2 belongs to the chip and the block draws nothing on it.
The outline is fixed at 2,260.80 x 1,508.22 um. The release record in `runs/` gives the hand-off files with their
SHA-256 sums, and the GDS repeats byte for byte from its DEF. Release 1.1.1's views are those under `views/` at its
commit.

**What changed in release 1.1.1** (against release 1.1, commit 83c2f40, run release-1.1): the abstract alone. It
obstructs Metal1 to TopMetal1 over the whole block less the keep-out, opens only at the pins and the TopMetal1
straps, leaves the keep-out and TopMetal2 free, and gives the block's L-shaped outline on the OVERLAP layer, so that
the chip's placer and router read the hand-off rules from it (integration notes, section Abstract). The views check
reads it back with the layout tool and runs the project's abstract check, which fails on nine broken copies and on
release 1.1's abstract. The final DEF, the GDS, the netlist, the parasitics, the Liberty models and the SDC are
release 1.1's, byte for byte.

**What changed in release 1.1** (against release 1.0, commit 74d5264, run release-1.0, which still builds from its
commit): the RTL, the outline, the pins, the macros, the keep-out and the TopMetal1 straps are the same; the placement
follows the data flow. The channel, the loop filter, the baseband output registers and the stream framers have
fences around the centred decimator, the SRAM read registers sit in front of their pins, and the ECO on the routed
database holds every margin of release 1.0: each port group's, the `shift` mode's setup and both modes' hold
(specification, section Floorplan). Against release 1.0, power at the workload fell by 0.8% (the 5% aimed at is
missed), routed wire by 1.2%, the `dsp_clk` skew from 0.253 to 0.171 ns, and the worst baseband output path from
2.2 mm to 0.21 mm; every setup, hold and port-group margin is at least as wide.

**Work after release 1.1.1 on main, not released:** the RTL gates each register bank that seldom loads behind a
clock gate of its own, 54 bank gates over 2,356 flip-flops beside the five unit gates (specification, section Clock
gates; run record activity-1 gives the reason). Its layout (run signoff-7, commit and figures in the table below)
ends in SIGNOFF PASS and takes the power at the workload from 73.18 to 56.97 mW (-22%, the aim was -10%), with every
setup and hold margin of release 1.0, no overflow and the same outline, keep-out, straps and abstract
obstructions; the 34 pins of the `cmd_*` group sit one 2.1 um slot lower than in release 1.1.1. It is not
released, because four port groups (`if_*` in, `cmd_*` in, `cmd_ready` out, `rpt_*` out) keep 31 to 83 ps less
setup margin than release 1.0, which the release's aims do not allow. The trials since (run records
gates-trials and gates-trials-2) found the cause: the gates make both clock trees deeper, and a port path gives up
about a tenth of its clock's latency to the on-chip variation derates. The flow on main now holds every pin at
release 1.1.1's place, copies each bank gate per leaf of 8 registers (`fabric_clk`'s mean latency 1.01 to 0.75 ns),
reads the constraints on each stage's wires, and holds the `fabric_clk` port groups and the `shift` mode's setup
slack to release 1.0's margins from global route on. Its layout (trial gates-20) keeps the `cmd_*`, `cmd_ready`,
`rpt_ready` and `bb_*` groups' margins, and sign-off's slack check alone reads +0.784 ns of `func` and +2.926 ns of
`shift` setup slack and +0.122 ns of hold (trial gates-16, one layout before, read a `dsp_clk` skew of 0.178 ns and
60.05 mW); but the `if_*` group stays 33 ps and the report outputs 25 ps short, and its global route ends with
three Metal1 edges over, so `make layout` on main stops at the zero-overflow check. It is not signed off. Release 1.1.1 stays the release and builds from commit 9f7ba79; the views under `views/` are those of
run signoff-7 (commit 8c24b1d), not a release's and not main's present layout.

![Placement by unit, run signoff-6](runs/signoff-6-units.png)

## Targets and results

Every figure is from run release-1.1 (commit 83c2f40, the layout of run signoff-6) unless the row says otherwise;
release 1.1.1 (run release-1.1.1) has the same layout and every figure below. Release 1.0's are from run signoff-3,
the same layout as release 1.0. The last column is main's layout with the bank gates, from run signoff-7 (commit
8c24b1d, whose layout files later commits keep), which is not released.

| Target | Specification, or aim of this release | Release 1.1 and 1.1.1 | Release 1.0 | Main, bank gates (run signoff-7, not released) |
| --- | --- | --- | --- | --- |
| Loop update latency, sustained workload | at most 16 cycles | 11 cycles | 11 cycles | 11 cycles |
| Acquisition block time | at most 5,400 cycles | 5,128 cycles | 5,128 cycles | 5,128 cycles |
| Setup, `func`, slow corner with 5% OCV | no negative slack at 7.2727 ns | +0.755 ns | +0.596 ns | +0.665 ns |
| Setup, `shift`, slow corner | no negative slack at 40 ns | +2.426 ns | +2.090 ns | +2.162 ns |
| Hold, both modes, fast and slow corners | no negative slack | +0.118 ns (fast), +0.389 ns (slow) | +0.086 ns, +0.322 ns | +0.116 ns, +0.354 ns |
| Port budgets, skew at port registers | IF 2.6 ns, baseband 2.9 ns, streams 8 ns | met, each group's margin at least release 1.0's (`make reports`); port skew 0.106 ns | met; 0.137 ns | met; four groups' setup margins below release 1.0's by 31 to 83 ps (`make reports`); port skew 0.107 ns |
| Clock skew and latency, `dsp_clk`, slow corner | aim: skew under 0.2 ns | 0.171 ns, 1.911 ns | 0.253 ns, 1.904 ns | 0.210 ns, 2.199 ns (aim missed) |
| Slew, capacitance, fanout | kit limits, fanout 8 | no violation; clock pins 86 ps at typical | no violation; 103 ps | no violation; 91 ps |
| Global-route overflow | 0 | 0; region usage Metal1 to Metal5: 0.9, 13.8, 19.3, 22.7, 31.9% | 0; 0.8, 15.6, 20.3, 25.7, 29.7% | 0; 0.8, 15.0, 19.3, 22.6, 30.2% |
| Static IR drop per rail | 2% (grid designed for 1%) | 0.052% `VDD`, 0.054% `VSS` | 0.065%, 0.068% | 0.048%, 0.058% |
| DRC, LVS, antennas, router markers | none | none; the kit's extra DRC rules not run | none; not run | none; not run |
| Metal density, as a record for the chip | the kit's rules | met on Activ, Metal1 to Metal5 and TopMetal1 with fill; TopMetal2 left to the chip | the same (run release-1.0) | not run |
| Outline | at most 3,410,000 um2 | 3,409,784 um2 | 3,409,784 um2 | 3,409,784 um2 |
| Start utilization | 46% | 46.06% | 46.06% (run place-1) | 46.09% |
| Coverage | 90% of lines and branches | 99.5% and 99.0% | 99.5% and 99.0% | 99.6% and 95.5% (run record function-2) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 |
| Power at the workload | aim: 5% below release 1.0 | 73.2 mW (clock 14.4 mW), -0.8% | 73.8 mW (clock 14.9 mW) | 57.0 mW (clock 9.7 mW), -22.2% against release 1.1; the aim of the gates was -10% |
| Routed wirelength | | 4.620 m | 4.676 m | 4.511 m |
| Worst baseband output path, register to pin | aim: under 0.6 mm | 211 um (`make reports`) | 2,182 um | 204 um |
| Cells | 68,000 synthesized at most | 66,563 synthesized, 77,758 placed | 66,563, 77,873 | 66,612, 78,082 |

Rows that name `make reports` come from the reports of the release run's layout. Run records, the run table and
the pictures by unit are in `runs/`; run record signoff-6, of the same layout, gives the figures by group (power,
cells added by kind, port groups with their worst paths).

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model, the RTL of every unit, the self-checking testbench with ten
runs, coverage and mutants above the bars, the equivalence of the placed netlist with the RTL, the floorplan by unit,
pins, scan chains, power grid, placement, clock trees, routing, density fill and GDS, the hand-off views kept under
`views/` and held to the rebuilt ones in every whole sign-off run, the abstract written from the hand-off rules
and its check, the integration notes, and on main the bank clock gates' RTL with its activity check at the
workload (run record activity-2).

Open, or checked only in part:

- release 1.2, the bank clock gates on main: signed off (run signoff-7) but not released, since the `if_*`,
  `cmd_*`, `cmd_ready` and `rpt_*` port groups keep 31, 83, 39 and 48 ps less setup margin than release 1.0; the
  gates make the clock trees deeper, and a port path takes its reference register's latency late and its own
  register's early with no reconvergence credit (specification, section Clock gates; run records gates-trials and
  gates-trials-2). Main's flow has changed since run signoff-7; its layout, trial gates-20, is not signed off: the
  `if_*` group is 33 ps and the report outputs 25 ps short of release 1.0's setup margin, and its global route ends
  with three Metal1 edges over their adjusted capacity (all with free tracks), so `make layout` on main fails its
  zero-overflow check. A whole sign-off run of main would also find `views/` unlike its layout. Run signoff-7's
  `dsp_clk` skew, 0.210 ns, also misses the aim of 0.2 ns: the five loop monitor gates are the latest, and moving
  them a whole buffer up the tree would put them before the earliest registers;
- the power aim of release 1.1 (5% below release 1.0 at the workload) is missed in the release: -0.8%, because
  42.5 of the 73.2 mW are the registers' own, which follow the flip-flop count and the clock (run records signoff-4
  to signoff-6); the bank gates on main take it to 57.0 mW;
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
- four mutants survive in the release because no activity at the ports shows them with one channel (run record
  function-1), and three on main's RTL with the bank gates, of which one sits in the scan output gate that the RTL
  ties low before the layout stitches the chains (run record function-2);
- the scan shift simulation runs the placed and the routed netlists without delays, so it shows connections, order
  and lengths, not shift timing (which sign-off's `shift` mode times);
- the kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS;
- the fill is in the GDS alone, so its coupling is not in the extracted timing or the Liberty models; timed as
  grounded metal, which bounds it from above, it takes the worst `func` setup slack from +0.695 to +0.619 ns and the
  worst fast-corner hold slack from +0.135 to +0.124 ns in the flow's timing (`make reports` of run release-1.1), and no
  extraction of floating fill was run;
- the `rtl` check rests on random cycles for 482 of its 25,283 compare points;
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
