# Kiowa-DBF

Kiowa-DBF is the MBAFF deblocking and reconstruction block of an interlaced H.264 broadcast encoder. It adds prediction and residual eight samples a cycle, returns the unfiltered samples to the intra predictor within four cycles, derives the boundary strength from the encoder's decisions, filters every edge of each macroblock pair in the hybrid order with two filter lanes, and writes each final sample twice to reference memory, as a frame copy and as a field-separated copy. It is one flat level, `kiowa_dbf`, on IHP SG13G2 at 120 MHz, with twelve SRAM macros and staggered-shift scan in four phase groups.

![Routed layout of run 33](runs/layout.png)

The picture is the routed layout of run 33 (runs/signoff_second_pass.rst): the L outline with the intra predictor's notch at the northeast, the eight 512x64 strips in two columns at the south and east, and the pair buffers and staging upright in the west.

**SIGNOFF PASS on run 33.** The whole sign-off (`signoff run signoff/kiowa_dbf.toml --record`, run S5, at commit bece86d, whose design and layout inputs are those of eb0d11a) passed all 29 checks that apply in func, shift and capture at the slow, typical and fast corners, and recorded its figures in `runs/signoff.csv`. The project's own checks pass on the same layout. Two items of the project's own stay open in `signoff/pending`: the design is larger than the requirements' 30,000 instances, and the committed flow's global route still overflows (DR-11), although detailed routing ends clean.

## Targets and results

Figures name the run that made them. S4 is `make signoff` on run 33 at commit eb0d11a (every check passed but the record, which had no figures yet), and S5 the same sign-off with `--record` on the same layout and inputs, which gave SIGNOFF PASS and equal figures (runs/signoff_second_pass.rst). Run 32 is the same layout before the timing ECO. CI is the test command run from a clean checkout at commit 4107b09 (8 of 8 steps in 19 minutes 41 seconds).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup, every corner | 8.333 ns, slack >= 0 | +0.250 ns (func, slow) | S4, S5 |
| hold, func, shift and capture, slow, typical and fast | slack >= 0 | +0.048 ns (capture, fast) | S4, S5 |
| recovery and removal, resets | slack >= 0 | met in every mode and corner | S4, S5 |
| port budgets, drivers, loads, derates | the limits and `signoff/kiowa_dbf.toml` | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | S4, S5 |
| slew, capacitance, fanout | Liberty and SDC | electrical 28 of 28 | S4, S5 |
| clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns (core_clk) | 113.2 ps, 0.274 ns | S4, S5 |
| sustained rate, all-intra workload | 480 cycles per pair | 438 | S4, S5 and CI (bench) |
| return latency | within 4 cycles | 4 cycles for every beat | S4, S5 and CI (bench) |
| functional checks | every run, RTL and netlists | 12 of 12 runs on the RTL, gatesim 24 of 24 on the synthesized and final netlists | S4, S5 |
| mutants caught | 85% and 70% | 28 of 30 (93.3%), control 19 of 20 (95%) | S4, S5 and CI |
| coverage | 90% lines and branches | 99.83% and 99.12% | S4, S5 and CI |
| equivalence to the RTL | proved | synthesized netlist proved (rtl), placed netlist proved (CI) | S4, S5, CI |
| power, workload at the typical corner | reported | 92.89 mW (clock 33.51 mW, SRAMs 8.12 mW) | S4, S5 |
| static IR drop, func | 1.6% per rail | 0.68% VDD, 0.76% VSS (9.15 mV) | S4, S5 |
| static IR drop, shift | 24 mV at 1.25 times the shift power | 3.85 mV VDD, 4.10 mV VSS | S4 (own check) |
| DRC (kit's main rules), LVS, antenna | clean | 0 markers of 590 rules, LVS pass, antenna pass | S4, S5 |
| router violations, opens, shorts | none | 0, 0, 0 | S4, S5 |
| skew within a shift group | 0.6 ns | 0.272 ns (group 2, slow) | S4 (own check) |
| hold buffers | under 8% of cell area | 1.50% (1,853 cells, the ECO's 128 delay cells included) | run 33 (own check, commit eb61990) |
| scan flush, clock edges, reset to known state | every chain, every edge, no unknown output | pass, pass, pass | S4 (own checks) |
| pin sides and order | plan | 489 ports on their sides | S4 (own check) |
| utilization over the L | 54% at the floorplan | 55.0% after placement, 56.1% final | run 32, S4 |
| global-route overflow in street and channels | none | 1,344 tracks (run 32); 70 to 442 in trial placements | run 32, runs 34 to 49 |
| size | about 30,000 instances | 67,032 cells, 12,779 registers (60,988 without buffers and ties) | S4, S5 |

## RTL freeze

The RTL is frozen at commit f6b9ea1. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit. Coverage runs in CI with the testbench and mutants from this commit on.

| outline at freeze | value |
|---|---|
| die | 3,100 um x 2,060 um |
| notch for the intra predictor | 1,085 um x 824 um, from (2,015, 1,236) um to the northeast corner |
| core | 10 um inside the die, L shaped, 5.408 mm2 |
| macros | 1.574 mm2 (eight 512x64 and four 256x64 SRAMs) |
| cells after placement | 1.399 mm2 (run 32) |
| utilization over the L at the floorplan | 55.0% (cells and macros, run 32's placement) |

The hand-off views (`make handoff`) give the outline to chip integration as an abstract that obstructs the L and leaves the notch and TopMetal2 free (doc/integration.rst).

## Status

Closed:

- The RTL, its self-checking testbench and reference model, constraints for func, shift and capture, synthesis, the floorplan with the L outline, pins by side, macros, power grid, scan in sixteen chains over four phase groups, clock trees, routing, the timing ECO and the GDS.
- Every sign-off check that applies passes on run 33 (S4 and S5, SIGNOFF PASS in S5): timing in every mode at the slow, typical and fast corners, clocks, power and IR drop, DRC and LVS, routing and antenna, equivalence of the synthesized netlist with the RTL, the testbench, gate-level runs, mutants and coverage.
- The project's own checks (reset, scan flush, clock edges, shift skew, hold buffers, shift IR, pin order, floorplan and scan targets) pass on run 33 and each failed on its bad input (doc/signoff_checks.rst).
- The hand-off views (`make handoff`) are written from the final database and read back in fresh sessions (doc/integration.rst).

Open:

- DR-11: the committed flow's global route overflows by 1,344 tracks (run 32), mostly in the corridor under the notch, although detailed routing ends clean. Trial placements cut it to 70 to 442 tracks with setup met (runs/channel_overflow.rst, runs 34 to 49). They are not in the committed flow and none was routed.
- The design is more than twice the planned size (67,032 cells against about 30,000 instances), because the filter's sample window and the decision frontier hold more state than the plan assumed. The sign-off size check passes against the limit's 60,000 planned cells.
- DRC ran the kit's main rules. The extra rules are left out, as a release of over 10,000 cells does, because with them the deck had not finished after an hour (run S1).

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the sign-off command on the lock, the design description, the testbench, the mutants and coverage, the four-state reset check, every project check against its bad input, the flow through global placement with the placed-design check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the placed design in every mode and corner, and the floorplan and scan check.

`make signoff` rebuilds everything from the RTL to the routed GDS, the timing ECO included, and runs the whole sign-off and the project's own checks on it. `make handoff` then writes the views for chip integration (GDS, abstract, timing views at three corners, netlist, parasitics and the mode constraints) into `build/handoff`. Stages are redone when the content of their inputs changes. The flow runs at four threads by default, and a run repeats exactly at the same count.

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
