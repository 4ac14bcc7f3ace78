# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

**Signed off.** The layout of commit 4ee533c gave SIGNOFF PASS in run signoff-2, in both modes at the slow and fast
corners, and clean runs of `make signoff` at commits 94b9fb1 and 1f8122a rebuilt the same layout and passed again (run
release-1). The second built the whole hand-off set (GDS, LEF, Liberty at slow and fast, scan-inserted netlist, SPEF,
SDC) in the same run. The
RTL is frozen at 4ee533c.

![Routed layout, run signoff-2](runs/signoff-2.png)

## Targets and results

Every figure is from run signoff-2 (commit 4ee533c) unless the row says otherwise.

| Target | Specification | Measured |
| --- | --- | --- |
| Loop update latency, sustained workload | at most 16 cycles | 11 cycles |
| Acquisition block time | at most 5,400 cycles | 5,128 cycles |
| Setup, `func`, slow corner with 5% OCV | no negative slack at 7.2727 ns | +0.529 ns |
| Setup, `shift`, slow corner | no negative slack at 40 ns | +1.533 ns |
| Hold, both modes, fast and slow corners | no negative slack | +0.092 ns (fast), +0.179 ns (slow) |
| Port budgets, skew at port registers | IF 2.6 ns, baseband 2.9 ns, streams 8 ns | met; port skew 0.203 ns |
| Slew, capacitance, fanout | kit limits, fanout 8 | no violation |
| Global-route overflow | 0 | 0; region usage Metal1 to Metal5: 1.0, 15.6, 19.9, 26.8, 28.8% |
| Static IR drop per rail | 2% (grid designed for 1%) | 0.136% `VDD`, 0.130% `VSS` |
| DRC, LVS, antennas, router markers | none | none (the kit's extra DRC rules not run) |
| Start utilization | 46% | 46.06% (run place-1) |
| Coverage | 90% of lines and branches | 99.5% and 99.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 |
| Power at the workload | | 73.3 mW |
| Cells | about 34,000 planned, 68,000 ceiling | 66,563 synthesized, 77,988 placed |

The planned size of about 34,000 cells was corrected to the counted cells, because one channel alone synthesizes to
29,641 cells (run synth-1). The placed count is above the ceiling in the specification's limits, which no sign-off
check bounds. Run records and the run table are in `runs/`.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model, the RTL of every unit, the self-checking testbench with ten
runs, coverage and mutants above the bars, the equivalence of the placed netlist with the RTL, the floorplan, pins,
scan chains, power grid, placement, clock trees, routing, fill and GDS, and whole sign-off runs that pass, one of
them from a clean checkout.

Open, or checked only in part:

- four mutants survive because no activity at the ports shows them with one channel (run record function-1);
- the scan shift simulation runs the placed and the routed netlists without delays, so it shows connections, order
  and lengths, not shift timing (which sign-off's `shift` mode times);
- the kit's extra DRC rules and metal density were not run, and the SRAMs are black boxes in DRC and LVS;
- the `rtl` check rests on random cycles for 485 of its 25,283 compare points;
- the design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants), the flow through placement, the
floorplan and constraint checks, the equivalence check of the placed netlist, the scan shift simulation, the
four-state reset check, each with a run on a broken input that must fail, and the early sign-off of the placed DEF.

`make place` builds through placement, `make layout` through routing and GDS, and `make signoff` runs the layout, the
whole sign-off and the project's own checks.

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
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
