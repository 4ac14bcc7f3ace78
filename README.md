# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

The block is **not signed off**. The RTL, testbench and the flow through placement are in place; the clock trees,
routing and the sign-off run are the open work.

![Placed layout, run place-1](runs/place-1.png)

## Targets and results

| Target | Specification | Measured | Run, commit |
| --- | --- | --- | --- |
| Loop update latency | at most 16 cycles | 11 cycles | bench `test=workload`, 6def6b4 |
| Acquisition block time | at most 5,400 cycles | 5,128 cycles | bench `test=workload`, 6def6b4 |
| Bench, coverage, mutants | all runs pass, 90% lines and branches, 26 of 30 and 14 of 20 mutants | pass, 27 of 30 and 15 of 20 | sign-off function checks, 6def6b4 |
| Placed setup WNS, `func`, slow corner | within 5% of 7.27 ns before the tree (-0.36 ns) | -0.351 ns | place-1, 6254374 |
| Start utilization | 46% | 46.06% | place-1, 6254374 |
| Cells | about 34,000 planned, 68,000 ceiling | 66,570 synthesized, 74,230 placed | synth-1 and place-1, 6254374 |
| Setup and hold, both modes, both corners | no negative slack | not yet run | |
| Global-route overflow | 0 | not yet run | |
| Static IR drop per rail | 2% (grid designed for 1%) | 0.73% estimate, input activity 0.1 | place-1, 6254374 |
| DRC, LVS, antennas | clean | not yet run | |
| Sign-off | SIGNOFF PASS | not yet run | |

The planned size of about 34,000 cells was corrected to the counted cells, because one channel alone synthesizes
to 29,641 cells (run record synth-1). Run records are in [runs/](runs/README.rst).

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model, the RTL of every unit, the self-checking testbench with ten
runs, coverage and mutants at the sign-off bars, the equivalence of the placed netlist with the RTL, the floorplan,
pins, scan chains, power grid and placement within 5% of the period.

Open:

- clock trees, routing, fill, GDS and the hand-off views;
- the whole sign-off run in both modes at both corners;
- six mutants survive (listed by the sign-off run), and each needs a better test or a written reason;
- the scan shift simulation and the four-state X check;
- the RTL is not frozen yet.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (design, bench, mutants), the flow through placement, the floorplan
and constraint checks, the equivalence check of the placed netlist and the early sign-off of the placed DEF.
`make place` builds through placement, and `make all` adds the checks.

The project needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit in `$PDK_ROOT` and the
OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Layout of the repository

| Folder | Content |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact Python model and the vector generator |
| `tb/`, `tests/cases/` | testbench and its generated vectors |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
