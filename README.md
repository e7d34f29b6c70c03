# Kiowa-DBF

Kiowa-DBF is the MBAFF deblocking and reconstruction block of an interlaced H.264 broadcast encoder. It adds prediction and residual eight samples a cycle, returns the unfiltered samples to the intra predictor within four cycles, derives the boundary strength from the encoder's decisions, filters every edge of each macroblock pair in the hybrid order with two filter lanes, and writes each final sample twice to reference memory, as a frame copy and as a field-separated copy. It is one flat level, `kiowa_dbf`, on IHP SG13G2 at 120 MHz, with twelve SRAM macros and staggered-shift scan in four phase groups.

![Routed layout of run 72](runs/layout.png)

The picture is the routed layout of run 72: the L outline with the intra predictor's notch at the northeast, the eight 512x64 strips in two columns with the street between them opening north beside the notch, the cell-free strip east of the luma column, and the pair buffers and staging upright in the west.

**Release 1.0 is the commit tagged `v1.0`.** Its layout is run 72, built by the committed flow from a fresh clone. The whole sign-off on it, `make signoff SIGNOFF_ARGS=--record` (run S7, at commit 105cae5, whose design, flow and constraints are those of the release commit), gave **SIGNOFF PASS** with all 29 checks that apply in func, shift and capture at the slow, typical and fast corners, and wrote the figures that the release commit holds in `runs/signoff.csv`. `signoff run signoff/kiowa_dbf.toml --release` on the same layout (run S8), which applies the release bars and compares every figure with that record, gave **SIGNOFF PASS** with 30 checks passed. The project's own checks passed on the same layout, and `make handoff` at commit d5332e5 in the same clone wrote the views for chip integration and passed all its checks, each of which caught its planted fault. One item of the project's own stays open in `signoff/pending`: the global route still overflows by 17 tracks at the west column's corner (DR-11), although detailed routing ends clean. The record of the release is runs/release_1_0.rst.

## Targets and results

Every figure comes from run 72 and its sign-off S7 unless the row says otherwise. CI is the test command run from a clean checkout at commit 6237577, whose design, flow and tests are the release's (8 of 8 steps in 22 minutes 43 seconds).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup, every mode and corner | 8.333 ns, slack >= 0 | +0.363 ns (func, slow) | S7 |
| hold, func, shift and capture, slow, typical and fast | slack >= 0 | +0.058 ns (func, fast) | S7 |
| recovery and removal, resets | slack >= 0 | met in every mode and corner, removal +0.117 ns worst (shift, fast) | S7 |
| port budgets, drivers, loads, derates | the limits and `signoff/kiowa_dbf.toml` | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | S7 |
| slew, capacitance, fanout | Liberty and SDC | electrical 28 of 28 | S7 |
| clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns (core_clk) | 54.5 ps, 0.148 ns | S7 |
| sustained rate, all-intra workload | 480 cycles per pair | 438 | S7 and CI (bench) |
| return latency | within 4 cycles | 4 cycles for every beat | S7 and CI (bench) |
| functional checks | every run, RTL and netlists | bench 17 of 17, gatesim 24 of 24 on the synthesized and final netlists | S7 |
| mutants caught | 85% and 70% | 28 of 30 (93.3%), control 19 of 20 (95%) | S7 and CI |
| coverage | 90% lines and branches | 99.83% and 99.12% | S7 and CI |
| equivalence to the RTL | proved | synthesized netlist proved (rtl 7 of 7), placed netlist proved (CI) | S7, CI |
| power, workload at the typical corner | reported | 93.13 mW (clock 33.58 mW, SRAMs 8.12 mW) | S7 |
| static IR drop, func | 1.6% per rail | 0.88% VDD (10.6 mV), 0.69% VSS (8.33 mV) | S7 |
| static IR drop, shift | 24 mV at 1.25 times the shift power | 5.50 mV VDD, 4.51 mV VSS (42.50 mW) | S7 (own check) |
| DRC (kit's main rules), LVS, antenna | clean | 0 markers of 590 rules, LVS 11 of 11, antenna pass | S7 |
| DRC, kit's extra rules | clean, run once on the final GDS | 0 markers in the parts that ended; two of six extra-rule parts had not ended (runs/release_1_0.rst) | run 72 (`make drc-extra`) |
| router violations, opens, shorts | none | 0, 0, 0 | S7 |
| skew within a shift group | 0.6 ns | 0.358 ns (group 1, slow) | S7 (own check) |
| hold buffers | under 8% of cell area | 1.35% (1,737 cells, the ECO's delay cells included) | S7 (own check) |
| scan flush, clock edges, reset to known state | every chain, every edge, no unknown output | pass, pass, pass (16 chains of 798 and 799 flops) | S7 (own checks) |
| pin sides and order | plan | 489 ports on their sides, the 65 return pins on the notch's west edge | S7 (own check) |
| return register at the notch pins | within 60 um of its pin | 44.4 um worst | run 72 (floorplan check) |
| utilization over the L | 54% at the floorplan | 54.0% over the L, 58.9% over its placeable part, with the synthesized cells (doc/specification.rst, Outline) | run 72 |
| die | at most 6,386,000 um2 | 6,386,000 um2 (3,100 x 2,060 um) | S7 (goals) |
| global-route overflow in street, channels and corridors | none | 15 tracks (street 14, corridor 1; 17 in all) after the flow's repairs | run 72 |
| size | about 30,000 instances (requirements) | plan corrected to the frozen netlist: 67,032 cells, 60,988 without buffers and ties, 12,779 flops (doc/specification.rst, Units); 1.471 mm2 of cells in the final layout | S7 |

## RTL freeze and outline

The RTL is frozen at commit f6b9ea1. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit. None has been made.

| outline | value |
|---|---|
| die | 3,100 um x 2,060 um |
| notch for the intra predictor | 1,085 um x 824 um, from (2,015, 1,236) um to the northeast corner |
| core | 10 um inside the die, L shaped, 5.408 mm2, of which 0.445 mm2 east of and over the luma column holds no cells |
| macros | 1.574 mm2 (eight 512x64 and four 256x64 SRAMs) |
| cells in the final layout | 1.471 mm2 (S7) |

The hand-off views give the outline to chip integration as an abstract that obstructs the L and leaves the notch and TopMetal2 free. All 65 return pins now stand on the notch's west edge, which changes the pin order handed over with the outline at freeze (doc/integration.rst).

## Status

Closed in release 1.0:

- The RTL, its self-checking testbench and reference model, constraints for func, shift and capture, synthesis, the floorplan with the L outline, pins by side, macros, power grid, scan in sixteen chains over four phase groups, clock trees, routing, the timing ECO and the GDS.
- Every sign-off check that applies passes on run 72 (S7 with the record, and S8 with the release bars: SIGNOFF PASS in both).
- The project's own checks (reset, scan flush, clock edges, shift skew, hold buffers, shift IR, pin order, floorplan and scan targets) pass on run 72, and each failed on its bad input (doc/signoff_checks.rst).
- The planned size is the frozen netlist's, unit by unit (doc/specification.rst, Units), so the requirements' estimate of 30,000 instances is no longer an open row.
- The hand-off views (`make handoff`): GDS, abstract, Liberty at slow, typical and fast, netlist, SPEF, mode constraints, chain file, pin order, scan description for the tester, and sign-off's timing and IR reports, each checked in a fresh session (doc/integration.rst), written for release 1.0 from run 72 and S7.

Open:

- DR-11 (`channel_overflow` in `signoff/pending`): the global route overflows by 17 tracks after the flow's repairs (run 72), at the west column's northeast corner, where the strip buses from the street turn west to the transpose. Opening the street north beside the notch took it from 1,401 tracks (run 32), and detailed routing ends with no violation. Soft blockages at the corner, the column's edge on the router's gcell grid and the above rows held at the street's north end did not clear the rest (runs/channel_overflow.rst).
- Three mutants (20, 31 and 92) survive. By our reading no stream that follows the interface can show them at the ports, but neither a test nor the equivalence checker has settled them (doc/test_plan.rst).
- The kit's extra DRC rules (`make drc-extra`) on run 72's GDS: the main rules' parts and four of the six extra-rule parts ended with 0 markers, and the other two had not ended after three hours and were stopped (runs/release_1_0.rst). Sign-off leaves the extra rules out at this size, as the command allows over 10,000 cells.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, the mutants and coverage, the four-state reset check, every project check against its bad input, the flow through global placement with the placed-design check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design in every mode and corner, and the floorplan and scan check.

`make signoff` rebuilds everything from the RTL to the routed GDS, the timing ECO included, and runs the whole sign-off and the project's own checks on it. `SIGNOFF_ARGS=--record` writes the run's figures to `runs/signoff.csv`. A release run is then `signoff run signoff/kiowa_dbf.toml --release` on the same layout, since the sign-off command compares a release with the record and will not write the record in the same run. `make handoff` writes the views for chip integration (GDS, abstract, timing views at three corners, netlist, parasitics, the mode constraints, the chain file, the pin order, the scan description and sign-off's timing and IR reports) into `build/handoff`, from the layout and the sign-off folder `build/signoff/full`. `make drc-extra` runs the kit's DRC with its extra rules on the final GDS, which takes hours. Stages are redone when the content of their inputs changes. The flow runs at four threads by default, and a run repeats exactly at the same count.

The project needs the installed sign-off command (`signoff`, version 1.6d), OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD and KLayout. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are given in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, compile order in `design.json` |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model |
| `tests/` | unit testbenches, the reset, scan and check testbenches, and bad inputs in `tests/cases/` |
| `flow/` | constraints by mode (`flow/sdc/`), flow settings, layout hooks, the timing ECO and the hand-off scripts |
| `scripts/` | the project's own checks and the hand-off driver |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, unit notes, constraints, review table, test plan, integration notes |
| `runs/` | run records, the run table and the layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
