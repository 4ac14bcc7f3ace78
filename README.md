# trk_core: residual-carrier tracking receiver core

`trk_core` is the tracking receiver core of a deep-space ground-station receiver ASIC, hardened on IHP SG13G2 at
137.5 MHz. It takes four 12-bit IF samples a cycle (550 MS/s), mixes them to baseband and decimates by four in a
32-tap polyphase filter, tracks the residual carrier with an NCO, a CIC decimator and a third-order loop, and finds
carriers with a 1,024-point FFT acquisition engine over seven 256-word SRAMs. Configuration and reports travel as
packets on two 32-bit streams in a second clock domain.

**Release 1.3.1 is signed off.** It adds the channel register `CLIP_STATUS` as a metal-only change on release 1.3:
the change is wired from release 1.3's spare cells on its routed database, and only Metal1 to Metal3, Via1 and Via2
are new. A clean `make release` of commit 0cf153b (run release-1.3.1) rebuilt release 1.3's database equal to
its record, then made the change and ended in SIGNOFF PASS at the release bars for both configurations, release
1.3's (`signoff/trk_core.toml`) and the change's (`signoff/trk_core_eco.toml`, with `frozen` passing). Release 1.3
(commit 56be271, run release-1.3) stays the base of the masks below Metal1; the outline is fixed at 2,260.80 x
1,508.22 um. The kit's density rules, which judge a filled chip, run beside the block's sign-off as a record for the
chip: every one is met but the global TopMetal2 density, since TopMetal2 belongs to the chip. The release record in
`runs/` gives the hand-off files with their SHA-256 sums.

**What changed in release 1.3.1** (against release 1.3; run records signoff-11 and release-1.3.1):

- `CLIP_STATUS` at channel offset 0x18 (interface document, section Registers): a flag set where `bb_valid` is
  asserted with an output whose I or Q value took the saturation path of the output requantization, cleared by its
  read, cleared by a DSP reset and kept by a fabric reset and by a stop and start. Offset 0x17 stays unmapped.
- The RTL, model and bench changes are patches in `eco/` that `make` applies to a copy; release 1.3's sources and
  flow are unchanged and rebuild its database. The new bench run `clip_status` is written by the patched model, and
  four faults planted in the new logic each fail it.
- The gate-level patch `eco/clip_status.eco` uses 25 spare cells in 10 groups and moves two pins of release 1.3's
  cells; no cell is added, moved, resized or removed. Its 59 nets are routed on Metal1 to Metal3 with every other
  wire held (specification, section Metal-only change), and a layer-by-layer comparison of the GDS finds only
  Metal1, Via1, Metal2, Via2 and Metal3 changed.
- The GDS, the netlist and the parasitics are new; the LEF abstract, the Liberty models and the SDC are release
  1.3's, and every margin of release 1.3 holds.

![Release 1.3.1's change: its routed nets by layer (Metal1 blue, Metal2 red, Metal3 green) and the spare groups it used](runs/release-1.3.1-change.png)

**What release 1.3 changed** (against release 1.2, commit d480a4c, run release-1.2; the RTL is release 1.2's):

- Spare cells for changes in metal and vias alone (specification, section Spare cells): 87 groups of two-input
  NAND and NOR gates, inverters, AOI and OAI gates, a multiplexer, a buffer, a delay cell and a scan flip-flop with
  a reset pin, each group with its tie cells, placed after the first global placement so that every register has a
  group within 139 um, and denser where changes are likeliest. The spare flip-flops are clocked from their domain's
  ungated branch, reset by their domain's synchronized reset, and stitched into the scan chains. The spare table
  (`views/trk_core_spares.csv`) lists every spare cell with its place; the integration notes say how a chip team
  uses it.
- A maximum transition of 0.75 ns on every net in both modes' SDC, which bounds the density fill's load on long
  nets (specification, section Signal transitions): the worst `func` setup slack loses 0.094 ns to the fill timed
  as grounded metal, against 0.341 ns in release 1.2.
- The command path placed by fences (specification, section Command path placement): the command FIFO with the
  framers by the `cmd_*` pins, the command receiver in a box of its own, and the FIFO's read multiplexer, which
  synthesis had moved into the receiver, left free to sit by the FIFO's words.
- An ECO step that resizes the clock buffers of port registers still under release 1.0's setup margins.

Every setup, hold and port-group margin is at least release 1.0's and global route ends with no edge over. The
outline, the keep-out, the pins, the macros, the TopMetal1 straps and the abstract's obstructions are release 1.2's:
the LEF abstract differs only in the pins' antenna figures. The Liberty models, the SDC (now with the transition
limit), the netlist, the parasitics and the GDS are new; `dsp_clk` to `bb_valid[0]` into 15 fF reads 4.261 ns in the
slow model and 1.686 ns in the fast one (release 1.2: 4.098 and 1.649 ns), so the chip must time against release
1.3's models. Four aims of the release were missed and are recorded with what limits each (run record signoff-9,
section The aims that were missed): power at the workload 62.29 mW against at most 60.6 mW, the `shift` mode's
fill-timing loss 0.292 ns against 0.1 ns, 167 of the command FIFO's 256 words within 200 um of the `cmd_*` pins,
and 88,228 placed cells besides the spares against release 1.2's 82,903.

**Earlier releases.** Release 1.2 (commit d480a4c, run release-1.2) added the bank clock gates. Release 1.1.1
(commit 9f7ba79) gave release 1.1's layout a new LEF abstract, written from the hand-off rules (integration notes,
section Abstract). Release 1.1 (commit 83c2f40, run release-1.1) placed the units along the data flow with fences
and held every margin of release 1.0 in the ECO; release 1.0 (commit 74d5264, run release-1.0) still builds from
its commit.

![Placement by unit with the spare groups, run signoff-9, the layout of release 1.3](runs/signoff-9-units.png)

## Targets and results

Every figure of release 1.3 is from run signoff-9, the whole sign-off with `--record` of the same layout, byte for
byte, as run release-1.3, unless the row says otherwise; run release-1.3 repeated the figures that sign-off records
(`record` check). Release 1.2's are from run signoff-8 (the layout of release 1.2), release 1.1's from run
release-1.1 (commit 83c2f40, the layout of run signoff-6), which release 1.1.1 keeps; release 1.0's are from run
signoff-3, the same layout as release 1.0.

| Target | Specification, or aim of the release | Release 1.3.1 | Release 1.3 | Release 1.2 | Release 1.1 and 1.1.1 | Release 1.0 |
| --- | --- | --- | --- | --- | --- | --- |
| Loop update latency, sustained workload | at most 16 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Acquisition block time | at most 5,400 cycles | 5,128 cycles | 5,128 cycles | 5,128 cycles | 5,128 cycles | 5,128 cycles |
| Setup, `func`, slow corner with 5% OCV | no negative slack at 7.2727 ns; releases 1.2 to 1.3.1: at least release 1.0's | +0.657 ns | +0.657 ns | +0.747 ns | +0.755 ns | +0.596 ns |
| Setup, `shift`, slow corner | no negative slack at 40 ns; releases 1.2 to 1.3.1: at least release 1.0's | +2.136 ns | +2.136 ns | +2.289 ns | +2.426 ns | +2.090 ns |
| Hold, both modes, fast and slow corners | no negative slack; releases 1.2 to 1.3.1: at least release 1.0's | +0.110 ns (fast), +0.344 ns (slow) | +0.110 ns (fast), +0.344 ns (slow) | +0.121 ns, +0.389 ns | +0.118 ns, +0.389 ns | +0.086 ns, +0.322 ns |
| Port budgets, skew at port registers | IF 2.6 ns, baseband 2.9 ns, streams 8 ns; each group's margin at least release 1.0's | met, every group's slack within 1 ps of release 1.3's (path report of the change's layout); port skew 0.139 ns | met, each group's margin at least release 1.0's, narrowest `rpt_*` hold 11 ps over (`make reports`); port skew 0.139 ns | met, the same, narrowest `if_*` setup 23 ps over; 0.089 ns | met, the same; 0.106 ns | met; 0.137 ns |
| Clock skew and latency, `dsp_clk`, slow corner | aim: skew under 0.2 ns | 0.199 ns, 2.249 ns; the tree is release 1.3's | 0.199 ns, 2.249 ns | 0.167 ns, 2.193 ns | 0.171 ns, 1.911 ns | 0.253 ns, 1.904 ns |
| Clock gates, flip-flops behind a gate | | 5 unit and 54 bank gates (307 cells with their copies), 5,908 of 7,755 flip-flops (`make reports`) | as release 1.3 | the same | 5 unit gates, 4,347 (run record signoff-7) | the same as release 1.1 |
| Spare cells | release 1.3: groups within about 150 um of every register, about 1% of the cell area | 25 cells in 10 groups used by the change (2 flip-flops, 9 NAND2, 3 NOR2, 3 inverters, 2 AOI, 2 multiplexers, 4 buffers); 1,019 logic spares and flip-flops left, besides the 261 tie cells | 87 groups, 1,305 cells, 16,259 um2 (1.3%), farthest register 139 um; 87 scan flip-flops (82 `dsp_clk`, 5 `fabric_clk`) | none | none | none |
| Slew, capacitance, fanout | kit limits, fanout 8; release 1.3: signal transition at most 0.75 ns | no violation | no violation, largest slew 0.733 ns at the slow corner; clock pins 80 ps at typical | no violation of the kit's limits, largest slew 1.42 ns (flow's extraction); 90 ps | no violation; 86 ps | no violation; 103 ps |
| Density fill's timing bound, grounded fill (`make reports`) | release 1.3: each mode's setup loses at most 0.1 ns | not run on the change | `func` -0.094 ns, `shift` -0.292 ns (missed) | -0.341, -0.338 ns | -0.076 ns (`func`) | not run |
| Command FIFO words to the `cmd_*` pins (`make reports`) | release 1.3: within 200 um | as release 1.3 | median 168 um, largest 330 um, 167 of 256 within 200 um (missed) | 500 to 700 um on the worst port paths | | 91 um on the worst port path |
| Global-route overflow | 0 | release 1.3's routes; the change's 59 nets routed clean on Metal1 to Metal3 | 0; region usage Metal1 to Metal5: 0.0, 13.2, 19.9, 27.2, 30.5% | 0; 0.0, 12.2, 17.8, 24.6, 32.3% | 0; 0.9, 13.8, 19.3, 22.7, 31.9% | 0; 0.8, 15.6, 20.3, 25.7, 29.7% |
| Static IR drop per rail | 2% (grid designed for 1%) | 0.052% `VDD`, 0.050% `VSS` | 0.052% `VDD`, 0.050% `VSS` | 0.057%, 0.042% | 0.052%, 0.054% | 0.065%, 0.068% |
| DRC, LVS, antennas, router markers | none | none; the kit's extra DRC rules not run | none; the kit's extra DRC rules not run | none; not run | none; not run | none; not run |
| Metal density, as a record for the chip | the kit's rules | met with fill, TopMetal2 left to the chip (`make eco-density` on the release's GDS) | met on Activ, Metal1 to Metal5 and TopMetal1 with fill; TopMetal2 left to the chip (run release-1.3) | the same (run release-1.2) | the same | the same (run release-1.0) |
| Outline | at most 3,410,000 um2 | 3,409,784 um2 | 3,409,784 um2 | 3,409,784 um2 | 3,409,784 um2 | 3,409,784 um2 |
| Start utilization | 46% | 46.09% | 46.09% | 46.09% | 46.06% | 46.06% (run place-1) |
| Coverage | 90% of lines and branches | 99.6% and 95.5% | 99.6% and 95.5% | 99.6% and 95.5% | 99.5% and 99.0% | 99.5% and 99.0% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20; 4 of 4 planted faults in the new logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Power at the workload | release 1.3's aim: at most 60.6 mW, release 1.2's plus 1% | 62.3 mW (clock network 13.0 mW) | 62.3 mW (clock network 13.0 mW; the spares' own 0.52 mW), +3.8% (missed) | 60.0 mW (12.2 mW), -18.0% against release 1.1 | 73.2 mW (14.4 mW) | 73.8 mW (14.9 mW) |
| Routed wirelength | | 4.799 m | 4.804 m (+5.4 mm on Metal1 to Metal3) | 4.498 m | 4.620 m | 4.676 m |
| Worst baseband output path, register to pin | aim: under 0.6 mm | 236 um | 236 um (`make reports`) | 136 um | 211 um | 2,182 um |
| Cells | 68,000 synthesized at most; release 1.3: placed cells other than the spares at most release 1.2's | 66,758 synthesized (the patched RTL), 89,533 placed, as release 1.3 | 66,612 synthesized, 89,533 placed, 88,228 without the spares (missed) | 66,612, 82,903 | 66,563, 77,758 | 66,563, 77,873 |

Release 1.3.1's figures are from run signoff-11, the whole sign-off with `--record` of the change's layout
(`signoff/trk_core_eco.toml`), and its port groups from the path report of that layout; run record release-1.3.1
compares them with release 1.3's. Rows that name `make reports` come from the reports of the release layout. Run records, the run table and the
pictures by unit are in `runs/`; run record signoff-9 gives release 1.3's figures by group (power, cells added by
kind, port groups with their worst paths, the fill's timing bound, the spare table's counts, the aims missed and
what limits each) against release 1.2's, run record spares-trials the trials that led to its flow, and run record
release-1.3 the verdict and the hand-off files. Run record eco-trials gives the trials that led to release 1.3.1's
route and taps.

## What is closed and what is open

Closed: the specification (doc/), the bit-exact model, the RTL of every unit, the self-checking testbench with ten
runs, coverage and mutants above the bars, the equivalence of the placed netlist with the RTL, the floorplan by unit,
pins, scan chains, power grid, placement, clock trees, routing, density fill and GDS, the hand-off views kept under
`views/` and held to the rebuilt ones in every whole sign-off run, the abstract written from the hand-off rules
and its check, the integration notes, the bank clock gates of release 1.2 with their activity check at the
workload, and release 1.3's spare cells with their table and check, the signal transition limit and the fenced
command path, with every margin of release 1.0 kept, and release 1.3.1's clipping status, wired from the spares in
metal and vias alone on release 1.3's base layers, with its own sign-off configuration, planted faults and the
masks that changed.

Open, or checked only in part:

- four aims of release 1.3 were missed after the trials of run record spares-trials (run record signoff-9, section
  The aims that were missed): power at the workload is 62.29 mW against at most 60.6 mW (the spares' own 0.52 mW,
  the rest from the transition limit's sizing and buffers and the longer command path); the fill timed as grounded
  metal takes 0.292 ns from the `shift` mode's worst path, a 2.2 mm buffered port-to-port path across the die,
  against at most 0.1 ns (`func` loses 0.094 ns, within its aim); 167 of the command FIFO's 256 words lie within
  200 um of the `cmd_*` pins (median 168 um, largest 330 um), since the rows there hold less than the FIFO and the
  framers need; and the layout has 88,228 cells besides the spares, against release 1.2's 82,903;
- the fill in the GDS is not in the extracted timing or the Liberty models, and no extraction of floating fill was
  run; the fill-timing report bounds it from above;
- the `dsp_clk` skew, 0.199 ns, meets its aim of under 0.2 ns by 1 ps, and the flow reads the worst `func` setup
  path at exactly release 1.0's +0.596 ns, inside the ECO's 20 ps guard (sign-off: +0.657 ns);
- release 1.3.1: a fabric reset that drops the answer of a `CLIP_STATUS` read loses the clip that the read cleared;
  a metal-only change cannot hold the clear until the host has the answer, so the interface states the outcome and
  the host's rule, and no bench run cuts such an answer (design review R5-1);
- release 1.3.1: the run `clip_status` aims one read at the edge of a clipping output by this bench's clock phases and
  command timing, so a read that drifted one cycle early would still pass without testing the meeting; a shifted
  value between -32,768.5 and -32,768 is checked by the model's self-test alone, and no run aims a stop at a clipping
  output (design review R5-2 to R5-4);
- release 1.3.1: the kit's density deck ran on its GDS beside the release run, not in it (`make eco-density`, every
  rule met but TM2.c, the chip's); the fill's timing bound was not run on the change, and the change's router drew
  36 um of wire on Metal1, which release 1.3 leaves to pins and rails;
- release 1.3.1: the simulation that found the patch's taps (`make eco-taps`) samples 1,024 register values with
  chosen words, and an earlier, coarser draw matched a wrong tap (run record eco-trials); the equivalence and RTL
  checks of sign-off prove the patch;
- the specification bounds the synthesized count (66,612 of 68,000) and sign-off's size check the mapped cells,
  both met, but the placed count, 89,533, is far above the figure the design was planned at;
- the power aim of release 1.1 (5% below release 1.0 at the workload) was missed in release 1.1 (-0.8%);
- the sign-off command's `mutants` check can stop with an error of its own: in a clean `make release` of release
  1.1 it ended after 36 s with `the bench did not start: prlimit: failed to execute .../mutants/bench0/test=workload.sh:
  Text file busy`, so that run ended in SIGNOFF FAIL while every other check passed, and the same check run again
  alone with its own `--out` passed (2 of 2, the four survivors already listed). The error comes from the command
  starting its own bench, not from the design; a release run that meets it is run again whole, and its record says so
  (runs release-1.1.1, release-1.2 and release-1.3 did not meet it);
- the layout tool reads the abstract's OVERLAP outline but still gives the block the whole rectangle as its
  placement boundary, so a chip placed with it keeps the monitor's cells in the keep-out by a region of its own
  (integration notes, section Abstract);
- the kit's global TopMetal2 density, in the density record beside the sign-off: the block leaves TopMetal2 to the
  chip, whose grid and fill must bring it to 25% (integration notes);
- three mutants survive (run record function-2, listed again by run signoff-9): a synchronizer's first stage never
  reset and the loop monitor's largest latency, which no activity at the ports shows with one channel, and the scan
  output gate's test enable, which the RTL ties low before the layout stitches the chains;
- the scan shift simulation runs the placed and the routed netlists without delays, so it shows connections, order
  and lengths, not shift timing (which sign-off's `shift` mode times);
- the kit's extra DRC rules were not run, and the SRAMs are black boxes in DRC and LVS;
- the `rtl` check rests on random cycles for 330 of its 25,283 compare points (run signoff-9);
- the design is one flat level, so flat timing across a hierarchy does not apply.

## Building and testing

The test command, which continuous integration runs, is

    make ci

It runs the sign-off command's function checks (design, bench, coverage, mutants), the flow through placement, the
floorplan, spare-cell and constraint checks, the abstract check, the equivalence check of the placed netlist, the scan shift
simulation, the four-state reset check, the bank clock gates' activity at the workload, each with a run on a broken
input that must fail, the early sign-off of the placed DEF, and release 1.3.1's patched copy: its bench (the ten
runs and `clip_status`) and the patched model writing every case again.

`make place` builds through placement, `make layout` through routing and the filled GDS, `make views` the hand-off
views with the spare table, and `make reports` the cell, path, unit, fill-timing and clock-gate reports of the routed layout. `make signoff` runs the layout, the
views, the whole sign-off and the project's own checks. `make density` runs the kit's density rules on the GDS as a
record beside the sign-off, and `make gds-repeat` streams the final DEF again and compares the two GDS files.
`make eco` makes release 1.3.1's change on release 1.3's database: the patched copy and its synthesis, the gate-level
patch, the route of the changed nets, the GDS with its fill, the layer comparison and the change's views; `make
eco-signoff` signs it off with `signoff/trk_core_eco.toml`, and `make eco-taps` simulates the patch against the
patched RTL. `make release` does all of this with the release bars for both configurations and writes the release
records into `build/release/`, whatever the verdicts, and fails unless they are SIGNOFF PASS.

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
| `eco/` | release 1.3.1: patches of the RTL, model and bench, the gate-level patch, planted faults, make rules |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `views/` | hand-off abstract, Liberty models, SDC and spare table, generated by `make views`; `views/eco/` release 1.3.1's spare table |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
