# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

**Release 1.0 is signed off.** A clean `make release` of commit 74d5264 (run release-1.0) rebuilt the layout of
run signoff-3 byte for byte and ended in SIGNOFF PASS at the release bars. The kit's density rules, which judge a
filled chip, run beside the block's sign-off as a record for the chip: every one is met but the global TopMetal2
density, since TopMetal2 belongs to the chip and the block draws nothing on it. The RTL is frozen at 4ee533c, and
the outline is fixed at 2,260.80 x 1,508.22 um. The release record in `runs/` gives the hand-off files with their
SHA-256 sums, and the GDS repeats byte for byte from its DEF.

**Since release 1.0,** the flow places the units along the data flow: the channel, the loop filter, the baseband
output registers and the stream framers have fences around the centred decimator, the SRAM read registers sit in
front of their pins, and the ECO holds every port group to release 1.0's margin (specification, section Floorplan).
Its layout, commit a64681f, passes sign-off in full (run signoff-5) with less power, wire and clock skew, more setup
slack and at least release 1.0's margin at every port group, but its worst fast-corner hold slack (+0.075 against
+0.086 ns) and its worst shift-mode setup slack (+1.993 against +2.090 ns) are narrower, so it is not released. The
views under `views/` are that layout's; the hand-off files of release 1.0 are those of its commit and record.

![Routed layout, run signoff-3](runs/signoff-3.png)

## Targets and results

Every figure is from run signoff-3 (commit faf85a2, the same layout as release 1.0) unless the row says otherwise.

| Target | Specification | Measured |
| --- | --- | --- |
| Loop update latency, sustained workload | at most 16 cycles | 11 cycles |
| Acquisition block time | at most 5,400 cycles | 5,128 cycles |
| Setup, `func`, slow corner with 5% OCV | no negative slack at 7.2727 ns | +0.596 ns |
| Setup, `shift`, slow corner | no negative slack at 40 ns | +2.090 ns |
| Hold, both modes, fast and slow corners | no negative slack | +0.086 ns (fast), +0.322 ns (slow) |
| Port budgets, skew at port registers | IF 2.6 ns, baseband 2.9 ns, streams 8 ns | met; port skew 0.137 ns |
| Clock skew and latency, `dsp_clk`, slow corner | | 0.253 ns, 1.904 ns |
| Slew, capacitance, fanout | kit limits, fanout 8 | no violation; clock pins 103 ps at typical |
| Global-route overflow | 0 | 0; region usage Metal1 to Metal5: 0.8, 15.6, 20.3, 25.7, 29.7% |
| Static IR drop per rail | 2% (grid designed for 1%) | 0.065% `VDD`, 0.068% `VSS` |
| DRC, LVS, antennas, router markers | none | none; the kit's extra DRC rules not run (run release-1.0) |
| Metal density, as a record for the chip | the kit's rules | met on Activ, Metal1 to Metal5 and TopMetal1 with fill; TopMetal2 left to the chip (run release-1.0) |
| Outline | at most 3,410,000 um2 | 3,409,784 um2 |
| Start utilization | 46% | 46.06% (run place-1) |
| Coverage | 90% of lines and branches | 99.5% and 99.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 |
| Power at the workload | | 73.8 mW (clock 14.9 mW) |
| Cells | 68,000 synthesized at most | 66,563 synthesized, 77,873 placed |

Run records, the run table and the pictures by unit are in `runs/`.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model, the RTL of every unit, the self-checking testbench with ten
runs, coverage and mutants above the bars, the equivalence of the placed netlist with the RTL, the floorplan, pins,
scan chains, power grid, placement, clock trees, routing, density fill and GDS, the hand-off views kept under
`views/` and held to the rebuilt ones in every whole sign-off run, and the integration notes.

Open, or checked only in part:

- the placement by unit (run signoff-5) is not released: its fast-corner hold margin is 11 ps and its shift-mode
  setup margin 97 ps narrower than release 1.0's, and its power is 0.9% lower, not the 5% aimed at (run records
  signoff-4 and signoff-5 say what limits it);
- the kit's global TopMetal2 density, in the density record beside the sign-off: the block leaves TopMetal2 to the
  chip, whose grid and fill must bring it to 25% (integration notes);
- four mutants survive because no activity at the ports shows them with one channel (run record function-1);
- the scan shift simulation runs the placed and the routed netlists without delays, so it shows connections, order
  and lengths, not shift timing (which sign-off's `shift` mode times);
- the kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS;
- the fill is in the GDS alone, so its coupling is not in the extracted timing or the Liberty models; timed as
  grounded metal, which bounds it from above, it takes the worst setup slack of release 1.0's layout from +0.601 to
  +0.300 ns in the flow's timing (run record signoff-4, and +0.697 to +0.305 ns for run signoff-5), and no
  extraction of floating fill was run;
- the `rtl` check rests on random cycles for 486 of its 25,283 compare points;
- the clock skew of release 1.0 at the slow corner is 0.253 ns, not under the 0.2 ns aimed at (run record signoff-3
  says what sets it); the placement by unit brings it to 0.170 ns (flow's figure, run signoff-5);
- the design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants), the flow through placement, the
floorplan and constraint checks, the equivalence check of the placed netlist, the scan shift simulation, the
four-state reset check, each with a run on a broken input that must fail, and the early sign-off of the placed DEF.

`make place` builds through placement, `make layout` through routing and the filled GDS, `make views` the hand-off
views, and `make reports` the cell, path, unit and fill-timing reports of the routed layout. `make signoff` runs the layout, the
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
