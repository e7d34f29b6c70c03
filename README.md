# Kiowa-DBF

Kiowa-DBF is the MBAFF deblocking and reconstruction block of an interlaced H.264 broadcast encoder. It adds prediction and residual eight samples a cycle, returns the unfiltered samples to the intra predictor within four cycles, derives the boundary strength from the encoder's decisions, filters every edge of each macroblock pair in the hybrid order with two filter lanes, and writes each final sample twice to reference memory, as a frame copy and as a field-separated copy. It is one flat level, `kiowa_dbf`, on IHP SG13G2 at 120 MHz, with twelve SRAM macros and staggered-shift scan in four phase groups.

![Routed layout of release 1.1, run 83](runs/layout.png)

The picture is the routed layout of release 1.1 (run 83), drawn by `make eco-picture` from its GDS with the signal layers Metal2 to Metal4 and the macro outlines: the L outline with the intra predictor's notch at the northeast, the eight 512x64 strips in two columns with the street between them opening north beside the notch, and the pair buffers and staging upright in the west. The 199 cells that the ECO of release 1.1 added are marked in red, beside the decision and register units in the northwest. Release 1.0's picture, run 72 from its DEF, is runs/layout_1_0.png.

## Releases

**Release 1.1 is commit f89ca7d.** Its design, patches, flow, constraints and sign-off configurations are those of commit 7ef4a7d, on which the release runs below were made; f89ca7d adds only the hand-off check's fix, and later commits change records and documents. It is release 1.0 with one more register, ERROR_POSITION at 0x0030 (doc/interface.rst), made as a functional ECO on the routed database of release 1.0: the RTL, model and testbench changes are patches in `eco/`, which `make` applies to a copy of the sources, the patched copy is synthesized with the frozen script, and a scripted ECO stage (flow/eco/function.tcl) adds 199 cells and removes 80 on run 72's `6_final.odb`, with no cell of 1.0 moved. `make signoff SIGNOFF_ARGS=--release` from a fresh clone of main at commit 7ef4a7d rebuilt run 72 and the ECO layout (run 83) and ran both sign-offs with the release bars: **SIGNOFF PASS** for `kiowa_dbf` (S12) and **SIGNOFF PASS** for `kiowa_dbf-eco1` (S13), each compared with its record, and the project's own checks passed on both layouts, in 122 minutes in all. `make handoff` in the same clone at f89ca7d wrote and checked the hand-off views of both releases. The record of the ECO is runs/release_1_1.rst.

**Release 1.0 is commit 76fe1f8** (tagged `v1.0` in the repository where the tag was made). Its layout is run 72. `make` at any later commit still builds it, since the ECO changes no file that a 1.0 stage reads: runs 82 and 83 rebuilt it, and S12 compared its figures with S7's record (16 of 16). `make signoff` signs it off before the ECO. Its whole sign-off with the record was S7 and its release run S8, both SIGNOFF PASS (runs/release_1_0.rst).

One item of the project's own stays open in `signoff/pending`: the global route of run 72, which the ECO keeps, still overflows by 17 tracks at the west column's corner (DR-11), although detailed routing ends clean.

## Targets and results

Release 1.1's figures come from run 83 and its release sign-off S13, which equal those of S11 (the whole sign-off of the ECO with the record, on run 82, whose DEF and netlist are byte for byte run 83's), unless a row says otherwise. Release 1.0's come from run 72 and S7, and S12 repeated them with the release bars. CI is the test command run from a clean checkout of commit f89ca7d with an empty HOME: 9 of 9 steps passed in 27 minutes 1 second (runs/release_1_1.rst, CI).

| target | limit | release 1.1 | release 1.0 | runs |
|---|---|---|---|---|
| core clock, setup, every mode and corner | 8.333 ns, slack >= 0 | +0.363 ns (func, slow) | +0.363 ns (func, slow) | S13; S7 |
| hold, func, shift and capture, slow, typical and fast | slack >= 0 | +0.058 ns (func, fast), shift +0.076 ns, capture +0.066 ns | +0.058 ns (func, fast) | S13; S7 |
| recovery and removal, resets | slack >= 0 | met in every mode and corner, removal +0.116 ns worst (shift, fast) | removal +0.117 ns worst (shift, fast) | S13; S7 |
| port budgets, drivers, loads, derates | the limits and the configuration | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | the same | S13; S7 |
| slew, capacitance, fanout | Liberty and SDC | electrical 28 of 28 | 28 of 28 | S13; S7 |
| clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns (core_clk) | 87.4 ps (a new flop, `u_decision.error_row[3]`), 0.149 ns | 54.5 ps, 0.148 ns | S13; S7 |
| the ECO's limits: frozen ports, pins, pin order, outline, placement, clock tree | 0 changes beyond the listed ones | 0 changes; 80 removed cells and 14 added clock sinks listed under `except` | not applicable | S13 |
| the ECO's goals: cells added, cells moved, nets rerouted | 300, 0, 600 (doc/specification.rst, Release 1.1 ECO) | 199, 0, 598 | not applicable | S13 |
| sustained rate, all-intra workload | 480 cycles per pair | 438 | 438 | S13; S7; CI |
| functional checks | every run, RTL and netlists | bench 17 of 17 with the ERROR_POSITION checks, gatesim 24 of 24 | bench 17 of 17, gatesim 24 of 24 | S13; S7 |
| mutants caught | 85% and 70% | 28 of 30 (93.3%), control 19 of 20 (95%) | the same | S13; S7 |
| coverage | 90% lines and branches | 99.83% and 99.13% | 99.83% and 99.12% | S13; S7 |
| equivalence | proved | layout netlist to the patched synthesis: 12,793 registers proved; patched RTL to synthesis (rtl 7 of 7) | synthesized netlist proved (rtl 7 of 7) | S13; S7 |
| power, workload at the typical corner | reported | 93.84 mW | 93.13 mW | S13; S7 |
| static IR drop, func | 1.6% per rail | 0.90% VDD (10.8 mV), 0.70% VSS (8.41 mV) | 0.88% VDD (10.6 mV), 0.69% VSS (8.33 mV) | S13; S7 |
| static IR drop, shift | 24 mV at 1.25 times the shift power | 5.51 mV VDD, 4.53 mV VSS (42.60 mW) | 5.50 mV VDD, 4.51 mV VSS (42.50 mW) | own check on run 83; S7 |
| DRC (kit's main rules), LVS, antenna | clean | 0 markers of 590 rules, LVS 11 of 11, antenna pass | the same | S13; S7 |
| DRC, kit's extra rules | clean, run once on the final GDS | 0 markers of 862 rules, every part ended (3 h 18 min) | two of six extra-rule parts had not ended after three hours | `make eco-drc-extra` on run 82; run 72 |
| router violations, opens, shorts | none | 0, 0, 0 | 0, 0, 0 | S13; S7 |
| skew within a shift group | 0.6 ns | 0.358 ns (group 1, slow) | 0.358 ns (group 1, slow) | own checks on run 83; S7 |
| hold buffers | under 8% of cell area | 1.35% (three hold buffers of run 72 removed with the old read multiplexer) | 1.35% | own checks |
| scan flush, clock edges, reset to known state | every chain, every edge, no unknown output | pass, pass, pass (16 chains of 798 to 810 flops, the 14 new flops on chains 5 and 13) | pass (16 chains of 798 and 799 flops) | own checks |
| pin sides and order | plan | 489 ports on their sides, unchanged | 489 ports, 65 return pins on the notch's west edge | own checks |
| return register at the notch pins | within 60 um of its pin | 44.4 um worst, unchanged | 44.4 um worst | floorplan check |
| die | at most 6,386,000 um2 | 6,386,000 um2 (3,100 x 2,060 um) | the same | S13; S7 |
| global-route overflow in street, channels and corridors | none | 17 tracks, run 72's route kept | 17 tracks (street 14, corridor 1, elsewhere 2) | run 72 |
| size | about 30,000 instances (requirements) | 67,131 cells synthesized, 1.473 mm2 of cells in the layout | 67,032 cells, 1.471 mm2 (doc/specification.rst, Units) | S13; S7 |

## RTL freeze and outline

The RTL is frozen at commit f6b9ea1, and the sign-off's lock holds `rtl/` as released. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit. None has been made: release 1.1's change is the patch eco/rtl.patch, applied to a copy.

| outline | value |
|---|---|
| die | 3,100 um x 2,060 um |
| notch for the intra predictor | 1,085 um x 824 um, from (2,015, 1,236) um to the northeast corner |
| core | 10 um inside the die, L shaped, 5.408 mm2, of which 0.445 mm2 east of and over the luma column holds no cells |
| macros | 1.574 mm2 (eight 512x64 and four 256x64 SRAMs) |
| cells in the final layout | 1.471 mm2 in release 1.0 (S7), 1.473 mm2 in release 1.1 (S13) |

The hand-off views give the outline to chip integration as an abstract that obstructs the L and leaves the notch and TopMetal2 free. All 65 return pins now stand on the notch's west edge, which changes the pin order handed over with the outline at freeze (doc/integration.rst). Release 1.1 keeps every pin and the outline (frozen check of S13).

## Status

Closed in release 1.0:

- The RTL, its self-checking testbench and reference model, constraints for func, shift and capture, synthesis, the floorplan with the L outline, pins by side, macros, power grid, scan in sixteen chains over four phase groups, clock trees, routing, the timing ECO and the GDS.
- Every sign-off check that applies passes on run 72 (S7 with the record, and S8 with the release bars: SIGNOFF PASS in both).
- The project's own checks (reset, scan flush, clock edges, shift skew, hold buffers, shift IR, pin order, floorplan and scan targets) pass on run 72, and each failed on its bad input (doc/signoff_checks.rst).
- The planned size is the frozen netlist's, unit by unit (doc/specification.rst, Units), so the requirements' estimate of 30,000 instances is no longer an open row.
- The hand-off views (`make handoff`): GDS, abstract, Liberty at slow, typical and fast, netlist, SPEF, mode constraints, chain file, pin order, scan description for the tester, and sign-off's timing and IR reports, each checked in a fresh session (doc/integration.rst), written for release 1.0 from run 72 and S7.

Closed in release 1.1:

- ERROR_POSITION (0x0030) in the RTL, model and testbench, as the patches in `eco/`; the bench checks it in the header-error and restart runs, after a core reset in mid-traffic, after a register reset alone and in the first access after each reset, and each new check failed on a wrong copy (doc/test_plan.rst, Release 1.1).
- The ECO on run 72's database as a scripted stage, with the specification's limits on what it may touch set before the run, its own sign-off configuration with a `[frozen]` table and goals, and SIGNOFF PASS with the release bars (S13) and the record (S11).
- The project's own checks on the ECO's layout (scan flush through all 16 chains with the new flops, shift skew, hold buffers, shift IR, pin order, floorplan check).
- `make signoff` from a fresh clone rebuilds and signs off both releases, and `make handoff` writes and checks the views of both.
- CI runs the bench, mutants and coverage of release 1.0 and of the patched copy side by side with the flow lane.

Open:

- DR-11 (`channel_overflow` in `signoff/pending`): the global route overflows by 17 tracks after the flow's repairs (run 72, kept by the ECO), at the west column's northeast corner, where the strip buses from the street turn west to the transpose. Opening the street north beside the notch took it from 1,401 tracks (run 32), and detailed routing ends with no violation. Soft blockages at the corner, the column's edge on the router's gcell grid and the above rows held at the street's north end did not clear the rest (runs/channel_overflow.rst).
- Three mutants (20, 31 and 92) survive, in both releases. By our reading no stream that follows the interface can show them at the ports, but neither a test nor the equivalence checker has settled them (doc/test_plan.rst). The sign-off's draw holds no mutant in the lines that the ECO's patch adds.
- The kit's extra DRC rules have a verdict only for release 1.1 (0 markers on run 82's GDS, runs/release_1_1.rst). On release 1.0's GDS two parts were stopped after three hours (runs/release_1_0.rst), and that run was not repeated. The run on release 1.1's GDS shared the machine with sign-off runs rather than running alone.
- A read whose data is on its way to `reg_rdata` when a core reset begins returns undefined data, in both releases (doc/interface.rst, Resets; design review E2). The bench cannot show it.
- CI takes 27 minutes from a clean checkout (commit f89ca7d), against the requirements' 20. The flow lane ends after 12 minutes, and the two bench lanes, release 1.0's and the patched copy's, take 23 and 27 minutes at six cores each; each lane builds the bench three times in Verilator (plain, with coverage, with the mutants) and runs the mutants' draws. The run shared its first 7 minutes with `make handoff`, and the cause of the difference between the two bench lanes was not traced.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs, in three lanes side by side, the sign-off command on the lock, the design description, the testbench, the mutants and coverage of release 1.0 and, in a lane of its own, of the patched copy of release 1.1, the four-state reset check, every project check against its bad input, the flow through global placement with the placed-design check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design in every mode and corner, and the floorplan and scan check.

`make signoff` rebuilds everything from the RTL to both routed GDS files, release 1.0's with its timing ECO and then release 1.1's ECO on it, and runs the whole sign-off and the project's own checks on each: `signoff/kiowa_dbf.toml` into `build/signoff/full` and `signoff/kiowa_dbf-eco1.toml` into `build/signoff/eco1`. `SIGNOFF_ARGS=--record` writes the runs' figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars and compares each figure with that record; the sign-off command will not do both in one run. `make handoff` writes the views for chip integration (GDS, abstract, timing views at three corners, netlist, parasitics, the mode constraints, the chain file, the pin order, the scan description and sign-off's timing and IR reports) of release 1.0 into `build/handoff`, of release 1.1 into `build/eco/handoff` and of the 135 MHz grade, with its spare cell list, into `build/grade/handoff`, each from its own sign-off folder and constraints, and checks them. `make drc-extra` and `make eco-drc-extra` run the kit's DRC with its extra rules on the GDS of release 1.0 and 1.1, which takes hours. `make eco-bench` runs the bench, mutants and coverage on the patched copy alone. Stages are redone when the content of their inputs changes. The flow runs at four threads by default, and a run repeats exactly at the same count.

The project needs the installed sign-off command (`signoff`, version 1.6d), OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD, KLayout, ImageMagick (for the picture) and `patch`. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are given in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, compile order in `design.json` |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model (release 1.0) |
| `eco/` | release 1.1's patches: the RTL, and the model and testbench |
| `tests/` | unit testbenches, the reset, scan and check testbenches, and bad inputs in `tests/cases/` |
| `flow/` | constraints by mode (`flow/sdc/`), flow settings, layout hooks, the timing ECO, release 1.1's ECO stage (`flow/eco/`) and the hand-off scripts |
| `scripts/` | the project's own checks and the hand-off driver |
| `signoff/` | sign-off configurations of both releases, the locked limits and the pending list |
| `doc/` | specification, interface, unit notes, constraints, review table, test plan, integration notes |
| `runs/` | run records, the run table and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
