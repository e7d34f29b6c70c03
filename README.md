# Kiowa-DBF

Kiowa-DBF is the MBAFF deblocking and reconstruction block of an interlaced H.264 broadcast encoder. It adds prediction and residual eight samples a cycle, returns the unfiltered samples to the intra predictor within four cycles, derives the boundary strength from the encoder's decisions, filters every edge of each macroblock pair in the hybrid order with two filter lanes, and writes each final sample twice to reference memory, as a frame copy and as a field-separated copy. It is one flat level, `kiowa_dbf`, on IHP SG13G2 at 120 MHz, with twelve SRAM macros and staggered-shift scan in four phase groups. Release 1.2 closes it at 135 MHz, release 1.3 makes a read met by a core reset return its whole value, and release 1.4 makes a restart keep every reference word that can still be written, as a new layout of the 135 MHz grade.

![Routed layout of release 1.4, run 127, with its spare cells in red](runs/layout.png)

The picture is release 1.4's routed layout, run 127, with its 629 spare cells in red (runs/release_1_4.rst, Picture).

## Releases

**Release 1.0 is commit 76fe1f8** (tagged `v1.0` in the repository where the tag was made). Its layout is run 72, signed off with the record in S7 and with the release bars in S8, both SIGNOFF PASS (runs/release_1_0.rst).

**Release 1.1 is commit f89ca7d**, whose design, patches, flow and constraints are those of 7ef4a7d. It adds the register ERROR_POSITION (0x0030) as a functional ECO on run 72's routed database, from the patches in `eco/`, with no cell of 1.0 moved. Its layout is run 83, signed off with the record in S11 and with the release bars in S13, both SIGNOFF PASS (runs/release_1_1.rst).

**Release 1.2 is commit 2dc4d0c**, whose design, flow and constraints are those of aceb770. It is the 135 MHz grade of release 1.1, a new layout from synthesis with core_clk at 7.407 ns and 629 spare cells that drops into release 1.1's place (doc/specification.rst, Release 1.2 speed grade). Its layout is run 103, signed off with the record in S25 (SIGNOFF PASS). `make signoff SIGNOFF_ARGS=--release` from a fresh clone at 2dc4d0c rebuilt all three layouts byte for byte and gave SIGNOFF PASS for `kiowa_dbf` (S26), `kiowa_dbf-eco1` (S27) and `kiowa_dbf_135` (S28), and `make handoff` there wrote and checked the views of all three releases (runs/release_1_2.rst).

**Release 1.3 is commit d8e0fde.** It fixes review row E2 as a metal-only ECO on release 1.2's routed database: the register file's clock gate no longer opens in a core reset while a read is acknowledged, made by one spare 2:1 mux and five rerouted nets, with no cell added, removed or moved and 9 metal and via layers changed (doc/specification.rst, Release 1.3 metal ECO). Its layout is run 122, signed off with the record in S31 (SIGNOFF PASS). `make signoff SIGNOFF_ARGS=--release` from a fresh clone at d8e0fde rebuilt all four layouts and gave SIGNOFF PASS for `kiowa_dbf` (S32), `kiowa_dbf-eco1` (S33), `kiowa_dbf_135` (S34) and `kiowa_dbf_135-eco2` (S35), and `make handoff` there wrote and checked the views of all four releases (runs/release_1_3.rst).

**Release 1.4 is commit cef977c.** A restart takes effect only once the block can write no more reference words, so it keeps every word of the pairs ahead of a failure (or of the pair at which the encoder stopped) that can still be written, and it never withdraws `ref_valid` (doc/interface.rst, Header check and restart). The change adds logic between units, so release 1.4 is a new layout of the grade from synthesis of the sources with the patches of releases 1.1, 1.3 and 1.4 (doc/specification.rst, Release 1.4 restart). Its layout is run 127, signed off with the record in S38 (SIGNOFF PASS). `make signoff SIGNOFF_ARGS=--release` from a fresh clone at cef977c rebuilt both layouts byte for byte and gave SIGNOFF PASS for `kiowa_dbf` (S39) and `kiowa_dbf_135` (S40), and `make handoff` there wrote and checked the views of both (runs/release_1_4.rst). From commit 6c23962 the grade's bench calls each directed run from one place, which shortens its build to less than half and leaves the output of every sign-off run as it was; S41, the whole sign-off of run 127 with the record at that commit, gave SIGNOFF PASS with the same figures (runs/release_1_4.rst, Bench build).

From release 1.4 on, `make` builds release 1.0 and the grade, which is release 1.4. The ECO stages of releases 1.1 and 1.3 are not needed by the new layout, so their scripts and configurations (flow/eco, flow/metal, scripts/eco_netlist.py, scripts/metal_design.py, scripts/gate_paths.sh, tools/eco.mk, signoff/kiowa_dbf-eco1.toml, signoff/kiowa_dbf_135-eco2.toml) stay in the tree, out of `make` and CI; they run at commit d8e0fde, where `make signoff` builds and signs off releases 1.0 to 1.3. Two items of the project's own stay open in `signoff/pending` (Open).

## Targets and results

The 120 MHz figures are release 1.1's (run 83, S13, equal to S11, S27 and S33, the last at commit d8e0fde), and the 135 MHz figures release 1.4's (run 127, S38 with the record, repeated on run 128 by S40 and on run 127 by S41). Release 1.0's are in runs/release_1_0.rst, release 1.2's in runs/release_1_2.rst and release 1.3's in runs/release_1_3.rst.

| target | limit | 120 MHz (release 1.1) | 135 MHz (release 1.4) | runs |
|---|---|---|---|---|
| setup, every mode and corner | slack >= 0 (8.333 and 7.407 ns) | +0.363 ns (func, slow) | +0.236 ns (func, slow) | S13; S38, S40 |
| hold, func, shift and capture | slack >= 0 | func +0.058 ns, shift +0.076 ns, capture +0.066 ns (fast) | func +0.065 ns, shift +0.060 ns, capture +0.060 ns (fast) | S13; S38, S40 |
| recovery and removal | slack >= 0 | removal +0.116 ns worst (shift, fast) | removal +0.111 ns worst (shift, fast) | S13; S38, S40 |
| port budgets | configuration | sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3 | sdc 34 of 34, constrained 26 of 26, exceptions 3 of 3 | S13; S38, S40 |
| slew, capacitance, fanout | Liberty, SDC | 28 of 28 | 28 of 28, worst data slew 0.807 ns (bar 1.0 ns) | S13; S38, S40 |
| clock-pin slew (typical), port-register skew | 150 ps, 0.5 ns | 87.4 ps, 0.149 ns | 79.7 ps, 0.182 ns | S13; S38, S40 |
| frozen ports, pins, pin order, outline | 0 changes | 0 beyond the 80 removed cells and 14 clock sinks listed | 0 against release 1.0's final DEF | S13; S38, S40 |
| ECO: cells added, moved, nets rerouted | 300, 0, 600 | 199, 0, 598 | none, a new layout | S13 |
| sustained rate, all-intra workload | 480 cycles per pair | 438 | 438 | S13; S38, S40; CI |
| bench, gatesim, mutants, coverage | all pass, 85% and 70%, 90% | 17 of 17, 24 of 24, 28 of 30 (93.3%) and 19 of 20 (95%), 99.83% lines and 99.13% branches | 17 of 17, 24 of 24, 28 of 30 (93.3%) and 19 of 20 (95%), 99.84% lines and 99.15% branches | S13; S38, S40 |
| equivalence | proved | layout 12,793 registers proved; rtl 7 of 7, 55 of 42,018 compare points on random runs | equiv 6 of 6; rtl 7 of 7, 50 of 42,048 compare points on random runs | S27, S33; S38, S40 |
| power, workload, typical | reported | 93.84 mW | 107.54 mW | S13; S38, S40 |
| static IR drop, func | 1.6% per rail | 0.90% VDD (10.8 mV), 0.70% VSS (8.41 mV) | 1.13% VDD (13.6 mV), 0.81% VSS (9.69 mV) | S13; S38, S40 |
| static IR drop, shift | 24 mV at 1.25 times the shift power | 5.51 mV VDD, 4.53 mV VSS (42.60 mW) | 5.69 mV VDD, 4.67 mV VSS (43.20 mW) | own checks on runs 83 and 127 |
| DRC main rules, LVS, antenna, router | clean | 0 markers of 590 rules, LVS 11 of 11, antenna pass, 0 violations, opens, shorts | the same | S13; S38, S40 |
| DRC, kit's extra rules | clean | 0 markers of 862 rules | 0 markers of 862 rules | extra DRC on runs 82 and 127 |
| skew within a shift group | 0.6 ns | 0.358 ns (group 1, slow) | 0.413 ns (group 2, slow) | own checks on runs 83 and 127 |
| hold buffers | under 8% of cell area | 1.35% | 1.31% (1,828 buffers) | own checks |
| scan flush, clock edges, reset, pins | all pass | 16 chains of 798 to 810 flops, 489 ports on their sides | 16 chains of 806 and 807 flops (100 spare flops), the same ports | own checks |
| return register at the notch pins | within 60 um | 44.4 um worst | 43.7 um at placement and in the final layout | floorplan check on run 127 |
| utilization at the floorplan | 54% | 54.0% (release 1.0's floorplan) | 54.4%, 54.6% with the spare cells (pending) | run 65; run 127 |
| die | at most 6,386,000 um2 | 6,386,000 um2 | the same | S13; S38, S40 |
| global-route overflow | none | 17 tracks (run 72's route) | 2 tracks (pending) | run 72; run 127 |
| spare cells | about 1% | none | 629 (0.9%) in 48 clusters, none used | run 127 |
| size | about 30,000 instances | 67,131 cells synthesized, 1.473 mm2 of cells in the layout | 67,994 cells synthesized, 1.509 mm2 of cells in the layout | S13; S38, S40 |

## Open

- DR-11 (`channel_overflow`): the global route overflows by 2 tracks in run 127 after the flow's repairs, and by 17 in release 1.0's run 72, although detailed routing ends with no violation and the layouts are signed off. After more than twenty trials it stands as listed, and a new trial needs a new cause read from the congestion map (runs/release_1_2.rst, Global route).
- `grade_utilization`: the grade's floorplan holds 54.6% with its spare cells against 54%, on a fixed outline (doc/specification.rst, Utilization).
- Mutants 20, 31 and 92 survive in release 1.0's RTL, and the same three in release 1.4's copy, where the third is number 93, and neither a test nor the equivalence checker has settled them (doc/test_plan.rst, Survivors).
- Sign-off's rtl check passes, but 55 of 41,976 compare points of release 1.0 and 50 of 42,048 of release 1.4 rest on random runs of 20,000 cycles, not on a proof (S39, S40).
- A restart does not take effect while the encoder holds a word on offer that the block cannot take, for example when it stops inside a picture with one stream two pairs ahead; only a core reset ends that wait (doc/design_review.rst, row R2).

## Building and testing

The test command, which CI runs from a clean checkout, is:

    make ci

It runs the bench, mutants and coverage of release 1.0's RTL and of release 1.4's copy, beside the flow checks of both up to global placement (runs/release_1_4.rst, Continuous integration). From a clean clone of 6c23962 with nothing else running it passed 20 of 20 steps in 9 min 16 s, against the requirements' 20 minutes (runs/release_1_4.rst, Bench build). Other targets (runs/notes.rst):

| target | what it does |
|---|---|
| `make signoff` | builds the layouts of release 1.0 and of the grade (release 1.4) from the RTL and signs off each with the project's own checks |
| `make final`, `make grade-layout` | one layout |
| `make handoff` | the hand-off views of release 1.0 and the grade, checked (doc/integration.rst) |
| `make drc-extra`, `make grade-drc-extra` | the kit's extra DRC rules, one to three hours |
| `make grade-picture` | the picture of the grade's layout |

`SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars and compares with that record, never both in one run. A stage is redone when the content of its inputs changes, and a run repeats exactly at the same thread count (four by default).

The project needs the machine's sign-off command (`signoff`, version 1.6d), OpenROAD-flow-scripts with the IHP SG13G2 platform, the IHP SG13G2 PDK, Verilator, OpenROAD, KLayout, ImageMagick (for the picture) and `patch`. Only a SIGNOFF PASS from `signoff` counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each runs are given in [tools/README.rst](tools/README.rst).

## Records

| folder | contents |
|---|---|
| `runs/` | run records (one per release and the earlier ones), the run table `README.rst`, the sign-off record `signoff.csv`, `notes.rst`, pictures |
| `doc/` | specification, interface, units, constraints, review, test plan, own checks, integration |
| `signoff/` | configurations, locked limits, pending list |
| `rtl/`, `tb/`, `model/`, `eco/`, `tests/`, `flow/`, `scripts/` | RTL, testbench and model, ECO patches, unit tests, constraints and flow, own checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
