# Kiowa-DBF

Kiowa-DBF is the MBAFF deblocking and reconstruction block of an interlaced H.264 broadcast encoder. It adds prediction and residual eight samples a cycle, returns the unfiltered samples to the intra predictor within four cycles, derives the boundary strength from the encoder's decisions, filters every edge of each macroblock pair in the hybrid order with two filter lanes, and writes each final sample twice to reference memory, as a frame copy and as a field-separated copy. It is one flat level, `kiowa_dbf`, on IHP SG13G2 at 120 MHz, with twelve SRAM macros and staggered-shift scan in four phase groups. Release 1.2 is the same block closed at 135 MHz as a speed grade.

![Routed layout of release 1.2, run 103, with its spare cells in red](runs/layout.png)

The picture is the routed layout of release 1.2, the 135 MHz grade (run 103), drawn by `make grade-picture` from its GDS with the signal layers Metal2 to Metal4 and the macro outlines: the L outline with the intra predictor's notch at the northeast, the eight 512x64 strips in two columns with the street between them opening north beside the notch, and the pair buffers and staging upright in the west, as in releases 1.0 and 1.1. The 629 spare cells are marked in red, in 48 clusters on a 250 um grid and beside the register unit at the north edge. The pictures of release 1.1 (run 83, with the ECO's 199 cells in red) and release 1.0 (run 72) are runs/layout_1_1.png and runs/layout_1_0.png.

## Releases

**Release 1.2 is commit 2dc4d0c**, the 135 MHz grade of release 1.1 (doc/specification.rst, Release 1.2 speed grade). It is the function of release 1.1, the patched copy, as a new layout from synthesis with core_clk at 7.407 ns, a 1.0 ns slew bar on every data pin, 629 spare cells for later metal-only changes, and the outline, pins, pin order and macros of release 1.1, so it drops into the same place. Its constraints are in `flow/grade/sdc`, its flow variant in `flow/grade`, its sign-off configuration is `signoff/kiowa_dbf_135.toml`, and `make grade-layout` builds it into `build/grade`. Its design, flow and constraints are those of commit aceb770: the flow of ee5f072 with the scan chains stitched again in rows, so that no link goes round a macro's end, and a return-register ECO after routing, and the configuration without a crossing entry that the new chain ends no longer match; 2dc4d0c adds the grade's record, and later commits change records and documents. Run 103, built in the main build with that flow, was signed off with the record: **SIGNOFF PASS** for `kiowa_dbf_135` in 30 checks (S25), and the project's own checks passed on it. `make signoff SIGNOFF_ARGS=--release` from a fresh clone at 2dc4d0c, with an empty build folder and an empty HOME, then rebuilt all three layouts and signed them off with the release bars: **SIGNOFF PASS** for `kiowa_dbf` (S26, 30 checks), for `kiowa_dbf-eco1` (S27, 31 checks) and for `kiowa_dbf_135` (S28, 31 checks), each compared with its record (16 of 16), and the project's own checks passed on all three layouts, in 96 minutes in all. Its layouts are runs 72, 83 and 104, and their final DEF and netlist files equal those of the main build byte for byte (run 104 is run 103's). `make handoff` in the same clone then wrote and checked the views of all three releases, with 0 checks failed and all 44 planted faults caught (14, 14 and 16). The hand-off views of the grade, with the spare cell list, are written and checked by `make grade-handoff` (doc/integration.rst, Release 1.2). The record of the grade is runs/release_1_2.rst. Commit ee5f072, named as release 1.2 before, has the same function and sign-off on run 97, with release 1.0's chain order and 12 tracks of overflow (S20 to S23 in the same record).

**Release 1.1 is commit f89ca7d.** Its design, patches, flow, constraints and sign-off configurations are those of commit 7ef4a7d, on which its release runs were made; f89ca7d adds only the hand-off check's fix, and later commits change records and documents. It is release 1.0 with one more register, ERROR_POSITION at 0x0030 (doc/interface.rst), made as a functional ECO on the routed database of release 1.0: the RTL, model and testbench changes are patches in `eco/`, which `make` applies to a copy of the sources, the patched copy is synthesized with the frozen script, and a scripted ECO stage (flow/eco/function.tcl) adds 199 cells and removes 80 on run 72's `6_final.odb`, with no cell of 1.0 moved. `make signoff SIGNOFF_ARGS=--release` from a fresh clone of main at commit 7ef4a7d rebuilt run 72 and the ECO layout (run 83) and ran both sign-offs with the release bars: **SIGNOFF PASS** for `kiowa_dbf` (S12) and **SIGNOFF PASS** for `kiowa_dbf-eco1` (S13), each compared with its record, and the project's own checks passed on both layouts. `make handoff` in the same clone at f89ca7d wrote and checked the hand-off views of both releases. The record of the ECO is runs/release_1_1.rst.

**Release 1.0 is commit 76fe1f8** (tagged `v1.0` in the repository where the tag was made). Its layout is run 72. Its whole sign-off with the record was S7 and its release run S8, both SIGNOFF PASS (runs/release_1_0.rst).

`make` at any later commit still builds releases 1.0 and 1.1 byte for byte, since neither the ECO nor the grade changes a file that a stage of theirs reads: on a replaced machine with an empty cache, `make final` and `make eco-layout` in the main build and the fresh clones of ee5f072 and 2dc4d0c gave final DEF and netlist files of runs 72 and 83 equal to each other byte for byte, and the release runs S21, S22, S26 and S27 compared their figures with the records of S7 and S11 (16 of 16 each).

Two items of the project's own stay open in `signoff/pending`. For every release, the global route overflows after its repairs, by 17 tracks in run 72, which the ECO keeps, and by 7 tracks in the grade's run 103 (DR-11), although detailed routing ends clean. For the grade, its floorplan holds 54.4% of the core with its spare cells against the requirements' 54% (`grade_utilization`).

## Targets and results

Release 1.2's figures come from run 103 and its sign-off with the record S25, and the release run S28 on run 104 of the fresh clone, whose final DEF and netlist equal run 103's byte for byte, repeated them (record 16 of 16), unless a row says otherwise. Release 1.1's come from run 83 and its release sign-off S13, which equal those of S11 and S27, and release 1.0's from run 72 and S7, which S12 and S26 repeated with the release bars. Release 1.2's limits are those of 1.1 with core_clk at 7.407 ns and a data slew of 1.0 ns (signoff/kiowa_dbf_135.limits.toml). CI is the test command run from a clean clone of commit 999a707, the documents after the release runs, with an empty HOME: 20 of 20 steps passed in 10 minutes 24 seconds on the machine of the release runs, with nothing else started beside it, from a clean clone of b365da4, the records of runs 105 to 111, in 10 minutes 29 seconds with global-route trials running beside it, and from a clean clone of 07ab1fb, the records after release 1.2's trials and release 1.0's extra DRC, in 10 minutes 26 seconds with nothing else running (runs/release_1_2.rst, CI).

| target | limit | release 1.2 (135 MHz) | release 1.1 | release 1.0 | runs |
|---|---|---|---|---|---|
| core clock, setup, every mode and corner | 8.333 ns (1.2: 7.407 ns), slack >= 0 | +0.178 ns (func, slow), `ref_ready` into the writer's pair counter | +0.363 ns (func, slow) | +0.363 ns (func, slow) | S25; S13; S7 |
| hold, func, shift and capture, slow, typical and fast | slack >= 0 | +0.053 ns (func, fast, a spare flop into a capture flop's scan input), shift +0.052 ns, capture +0.052 ns | +0.058 ns (func, fast), shift +0.076 ns, capture +0.066 ns | +0.058 ns (func, fast) | S25; S13; S7 |
| recovery and removal, resets | slack >= 0 | met in every mode and corner, removal +0.169 ns worst (shift, fast) | removal +0.116 ns worst (shift, fast) | removal +0.117 ns worst (shift, fast) | S25; S13; S7 |
| port budgets, drivers, loads, derates | the limits and the configuration | sdc 34 of 34 (port budgets in ns as in 1.1), constrained 26 of 26, exceptions 3 of 3 | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | the same as 1.1 | S25; S13; S7 |
| slew, capacitance, fanout | Liberty and SDC (1.2: data slew 1.0 ns) | electrical 28 of 28, worst data slew 0.756 ns (slow) | electrical 28 of 28 | 28 of 28 | S25; S13; S7 |
| clock-pin slew at typical, port-register skew | 150 ps, 0.5 ns (core_clk) | 81.8 ps, 0.287 ns (slow) | 87.4 ps (a new flop, `u_decision.error_row[3]`), 0.149 ns | 54.5 ps, 0.148 ns | S25; S13; S7 |
| drop-in: ports, pins, pin order, outline against release 1.1's final DEF | 0 changes | 0 changes (frozen 4 of 4) | not applicable | not applicable | S25 |
| the ECO's limits: frozen ports, pins, pin order, outline, placement, clock tree | 0 changes beyond the listed ones | not applicable | 0 changes; 80 removed cells and 14 added clock sinks listed under `except` | not applicable | S13 |
| the ECO's goals: cells added, cells moved, nets rerouted | 300, 0, 600 (doc/specification.rst, Release 1.1 ECO) | not applicable | 199, 0, 598 | not applicable | S13 |
| sustained rate, all-intra workload | 480 cycles per pair | 438 (bench at 7.407 ns) | 438 | 438 | S25; S13; S7; CI |
| functional checks | every run, RTL and netlists | bench 17 of 17 with release 1.1's checks, gatesim 24 of 24 | bench 17 of 17 with the ERROR_POSITION checks, gatesim 24 of 24 | bench 17 of 17, gatesim 24 of 24 | S25; S13; S7 |
| mutants caught | 85% and 70% | 28 of 30 (93.3%), control 19 of 20 (95%), on the patched RTL | 28 of 30 (93.3%), control 19 of 20 (95%) | the same | S25; S13; S7 |
| coverage | 90% lines and branches | 99.83% and 99.13%, on the patched RTL | 99.83% and 99.13% | 99.83% and 99.12% | S25; S13; S7 |
| equivalence | proved | layout netlist to the grade's synthesis: 12,793 registers proved; patched RTL to synthesis, rtl 7 of 7, of which 57 of 12,839 registers' next states rest on 64 random runs of 20,000 cycles and not on a proof (sign-off's note) | layout netlist to the patched synthesis: 12,793 registers proved; patched RTL to synthesis, rtl 7 of 7, 55 of 12,839 on random runs | synthesized netlist, rtl 7 of 7, 55 of 12,825 on random runs | S25; S27; S26 |
| power, workload at the typical corner | reported | 103.39 mW, with the workload at 7.407 ns | 93.84 mW | 93.13 mW | S25; S13; S7 |
| static IR drop, func | 1.6% per rail | 1.00% VDD (12.0 mV), 0.76% VSS (9.07 mV) | 0.90% VDD (10.8 mV), 0.70% VSS (8.41 mV) | 0.88% VDD (10.6 mV), 0.69% VSS (8.33 mV) | S25; S13; S7 |
| static IR drop, shift | 24 mV at 1.25 times the shift power | 5.69 mV VDD, 4.75 mV VSS (42.60 mW) | 5.51 mV VDD, 4.53 mV VSS (42.60 mW) | 5.50 mV VDD, 4.51 mV VSS (42.50 mW) | own check on run 103; on run 83; S7 |
| DRC (kit's main rules), LVS, antenna | clean | 590 rules with no marker, LVS 11 of 11, antenna pass | 0 markers of 590 rules, LVS 11 of 11, antenna pass | the same | S25; S13; S7 |
| DRC, kit's extra rules | clean, run once on the final GDS | 862 rules with no marker, every part ended (1 h 12 min) | 0 markers of 862 rules, every part ended (3 h 18 min) | 862 rules with no marker, every part ended (1 h 17 min, with doubled time-outs; at the first try two parts had not ended after three hours) | `make grade-drc-extra` on run 103; `make eco-drc-extra` on run 82; `make drc-extra` on run 72 |
| router violations, opens, shorts | none | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 | S25; S13; S7 |
| skew within a shift group | 0.6 ns | 0.449 ns (group 0, slow) | 0.358 ns (group 1, slow) | 0.358 ns (group 1, slow) | own checks on run 103; run 83; S7 |
| hold buffers | under 8% of cell area | 1.56% (2,267 buffers) | 1.35% (three hold buffers of run 72 removed with the old read multiplexer) | 1.35% | own checks |
| scan flush, clock edges, reset to known state | every chain, every edge, no unknown output | pass, pass, pass (16 chains of 805 and 806 flops, the 100 spare flops among them) | pass, pass, pass (16 chains of 798 to 810 flops, the 14 new flops on chains 5 and 13) | pass (16 chains of 798 and 799 flops) | own checks |
| pin sides and order | plan | 489 ports on their sides, those of 1.1 | 489 ports on their sides, unchanged | 489 ports, 65 return pins on the notch's west edge | own checks |
| return register at the notch pins | within 60 um of its pin | 44.0 um worst at placement, 56.1 um in the final layout, after the return ECO moved one flop back from 68.5 um | 44.4 um worst, unchanged | 44.4 um worst | floorplan check |
| utilization at the floorplan | 54% | 54.2% of the L core, 54.4% with the spare cells (pending) | 54.0% (release 1.0's floorplan) | 54.0% | floorplan check on run 103; run 65 |
| die | at most 6,386,000 um2 | 6,386,000 um2 (3,100 x 2,060 um) | the same | the same | S25; S13; S7 |
| global-route overflow in street, channels and corridors | none | 7 tracks (street 2, upright channels 3, elsewhere 2), pending; 6 to 17 with five placer seeds of the same flow (runs 103, 107, 119 to 121); 12 with release 1.0's chain order (run 97) | 17 tracks, run 72's route kept | 17 tracks (street 14, corridor 1, elsewhere 2) | run 103, runs 107 and 119 to 121; run 72 |
| spare cells | about 1% of the cells (doc/specification.rst, Spare cells) | 629 cells (0.9%), 10,712 um2, in 48 clusters | none | none | run 103 |
| size | about 30,000 instances (requirements) | 67,793 cells synthesized, 1.497 mm2 of cells in the layout | 67,131 cells synthesized, 1.473 mm2 of cells in the layout | 67,032 cells, 1.471 mm2 (doc/specification.rst, Units) | S25; S13; S7 |

## RTL freeze and outline

The RTL is frozen at commit f6b9ea1, and the sign-off's lock holds `rtl/` as released. A later change to `rtl/` needs a reason from a report, a review or a failing test, named in its commit. None has been made: release 1.1's change is the patch eco/rtl.patch, applied to a copy, and the 135 MHz grade closed without a patch of its own.

| outline | value |
|---|---|
| die | 3,100 um x 2,060 um |
| notch for the intra predictor | 1,085 um x 824 um, from (2,015, 1,236) um to the northeast corner |
| core | 10 um inside the die, L shaped, 5.408 mm2, of which 0.445 mm2 east of and over the luma column holds no cells |
| macros | 1.574 mm2 (eight 512x64 and four 256x64 SRAMs) |
| cells in the final layout | 1.471 mm2 in release 1.0 (S7), 1.473 mm2 in release 1.1 (S13), 1.497 mm2 in release 1.2 (S25) |

The hand-off views give the outline to chip integration as an abstract that obstructs the L and leaves the notch and TopMetal2 free. All 65 return pins now stand on the notch's west edge, which changes the pin order handed over with the outline at freeze (doc/integration.rst). Releases 1.1 and 1.2 keep every pin and the outline (frozen checks of S13 and S25).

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

Closed in release 1.2:

- The 135 MHz grade as a new layout from synthesis, with its own constraints and flow variant and no input of a 1.0 or 1.1 stage changed: placement for timing with the SRAM branch's planned advance before the tree, the placer's DOUT buffers moved to their pins, later clocks for the SRAM capture flops and the writer's pair counter through a weak and a strong buffer, repair to 10% under the 1.0 ns slew bar, the chains stitched again in rows so that no link goes round a macro's end, a return-register ECO after routing, and the timing rounds (runs/release_1_2.rst, runs 84 to 103).
- 629 spare cells in 48 clusters, with 100 spare scan flops on ungated leaves after their group's clock mux (four on reg_clk), stitched into chains of their groups, which stay at 805 and 806 flops.
- SIGNOFF PASS with the record (S25) and with the release bars (S28, from a fresh clone), the drop-in against release 1.1's final DEF with 0 changes, and the project's own checks on the grade's layout (run 103; run 97 before the chains were stitched in rows passed the same, S20 and S23).
- The grade's hand-off views with the spare cell list (`make grade-handoff`), written and checked, and each hand-off check seen to fail on its planted fault.
- The kit's extra DRC rules on the grade's GDS: 862 rules with no marker (`make grade-drc-extra` on run 103, and on run 97 before it).
- CI with the grade's placed-design check, equivalence and early sign-off, and the bench, mutants and coverage of each distinct RTL as three sign-off runs side by side: 10 minutes 24 seconds from a clean clone of 999a707, 10 minutes 29 seconds at b365da4 and 10 minutes 26 seconds at 07ab1fb, 8 minutes 44 seconds at ee5f072 (19 minutes 11 seconds at 80b521f on the earlier machine).

Closed after release 1.2, with no change to any release's design or layout:

- The kit's extra DRC rules on release 1.0's GDS, which had no verdict: 862 rules with no marker, every part ended, with doubled time-outs (`make drc-extra` on run 72 after release 1.2, runs/release_1_0.rst). Every release now has a verdict from the extra rules.
- Review row G-3 on run 103: its SRAM input and read paths placed against routed, by `make grade-sram-paths` (runs/release_1_2.rst, SRAM paths, placed and routed).

Open:

- DR-11 (`channel_overflow` in `signoff/pending`): the global route overflows after the flow's repairs, by 17 tracks in run 72 (kept by the ECO) and by 7 tracks in the grade's run 103 (street 2, upright channels 3, elsewhere 2), at the west column's northeast corner, where the strip buses from the street turn west to the transpose, at the decision channel's west mouth and in the staging pair's channel. Opening the street north beside the notch took it from 1,401 tracks (run 32), and detailed routing ends with no violation. Soft blockages at the corner, the column's edge on the router's gcell grid and the above rows held at the street's north end did not clear the rest in release 1.0 (runs/channel_overflow.rst), nor did 100 congestion iterations or a lower routability target in the grade (runs/release_1_2.rst, runs 93 and 94). In the grade the chains in rows cut the router's first routes from 23,932 to 19,280 tracks and the residue from 12 to 7 (run 103 against run 97); spare clusters kept off every macro side, upright channels 120 um wide and return flops held from the tree stage on left 10 to 15 tracks at the same places (runs 100 to 102). Later trials up to global route, with the west column's pairs exchanged or its chroma top strip turned to face north, the upright channels and the west column's top sides capped during global placement and the west column on the router's gcell grid, left 9 to 320 tracks, and run 103's flow with a second placer seed left 6 (runs 105 to 118). Seeds 3 to 5 of run 103's flow left 6, 13 and 17 tracks at the same places, so run 103's 7 is one of five seeds that spread from 6 to 17 (runs 119 to 121). The grade keeps release 1.0's macros and street.
- `grade_utilization` in `signoff/pending`: the grade's floorplan holds 54.2% of the L core, 54.4% with the spare cells, against the requirements' 54%. The outline is fixed, so the figure follows from the netlist: synthesis at 7.407 ns gave 0.4% more cell area than at 8.333 ns, and the spares add 0.2 points.
- Three mutants (20, 31 and 92) survive, in every release. By our reading no stream that follows the interface can show them at the ports, but neither a test nor the equivalence checker has settled them (doc/test_plan.rst). The sign-off's draw holds no mutant in the lines that the ECO's patch adds.
- Sign-off's rtl check, which compares the RTL with the synthesized netlist, passes in every release, but 55 to 57 registers' next states of about 12,800 (the filter lanes' strong-filter stages among them) rest on 64 random runs of 20,000 cycles rather than on a proof, as its note says (S26, S27, S25). The equivalence of the layout netlist with the synthesized one is proved in full.
- A read whose data is on its way to `reg_rdata` when a core reset begins returns undefined data, in every release (doc/interface.rst, Resets; design review E2). The bench cannot show it.
- CI time depends on the machine. It was 19 minutes 11 seconds from a clean clone of 80b521f on the machine that was replaced during release 1.2 (load 7 to 19), close to the 20 minutes of the requirements, and 8 minutes 44 seconds at ee5f072, 10 minutes 24 seconds at 999a707, 10 minutes 29 seconds at b365da4 and 10 minutes 26 seconds at 07ab1fb on the present one, where every lane and every step within it of the later runs took 15% to 24% longer than at ee5f072 with the same inputs, which points at the machine's speed at the time rather than at the project, although that was not measured.

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs eight lanes side by side, each in its own folder: the sign-off command's bench, mutants and coverage of release 1.0, each a sign-off run of its own, and the same three of the patched copy of release 1.1, which the grade shares since it has no RTL of its own; release 1.0's four-state reset check, every project check against its bad input, the flow through global placement with the placed-design check, the equivalence proof of the placed netlist, the early sign-off of the placed design in every mode and corner and the floorplan and scan check; and the same flow checks of the 135 MHz grade, with the equivalence step run once more on a copy of the placed netlist in which a spare flop's output drives logic, which it must refuse. The sign-off lock and design checks run in each sign-off run.

`make signoff` rebuilds everything from the RTL to the three routed GDS files, release 1.0's with its timing ECO, release 1.1's ECO on it and the 135 MHz grade's new layout, and runs the whole sign-off and the project's own checks on each: `signoff/kiowa_dbf.toml` into `build/signoff/full`, `signoff/kiowa_dbf-eco1.toml` into `build/signoff/eco1` and `signoff/kiowa_dbf_135.toml` into `build/signoff/grade`. `make grade-layout` and `make grade-signoff` build and sign off the grade alone. `SIGNOFF_ARGS=--record` writes the runs' figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars and compares each figure with that record; the sign-off command will not do both in one run. `make handoff` writes the views for chip integration (GDS, abstract, timing views at three corners, netlist, parasitics, the mode constraints, the chain file, the pin order, the scan description and sign-off's timing and IR reports) of release 1.0 into `build/handoff`, of release 1.1 into `build/eco/handoff` and of the 135 MHz grade, with its spare cell list, into `build/grade/handoff`, each from its own sign-off folder and constraints, and checks them. `make drc-extra`, `make eco-drc-extra` and `make grade-drc-extra` run the kit's DRC with its extra rules and doubled time-outs on the GDS of releases 1.0, 1.1 and 1.2, which takes one to three hours. `make eco-bench` runs the bench, mutants and coverage on the patched copy alone, `make grade-picture` draws the grade's layout with its spare cells, and `make grade-sram-paths` times the grade's worst SRAM input and read paths on its placed and its final database (review row G-3). Stages are redone when the content of their inputs changes. The flow runs at four threads by default, and a run repeats exactly at the same count.

The project needs the installed sign-off command (`signoff`, version 1.6d), OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD, KLayout, ImageMagick (for the picture) and `patch`. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are given in [tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, compile order in `design.json` |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model (release 1.0) |
| `eco/` | release 1.1's patches: the RTL, and the model and testbench |
| `tests/` | unit testbenches, the reset, scan and check testbenches, and bad inputs in `tests/cases/` |
| `flow/` | constraints by mode (`flow/sdc/`), flow settings, layout hooks, the timing ECO, release 1.1's ECO stage (`flow/eco/`), the 135 MHz grade's constraints, settings and hooks (`flow/grade/`) and the hand-off scripts |
| `scripts/` | the project's own checks and the hand-off driver |
| `signoff/` | sign-off configurations of the three releases, the locked limits and the pending list |
| `doc/` | specification, interface, unit notes, constraints, review table, test plan, integration notes |
| `runs/` | run records, the run table, the sign-off record `signoff.csv` and the layout pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
