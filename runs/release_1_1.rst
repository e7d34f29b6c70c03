Release 1.1: the ERROR_POSITION ECO
====================================

Release 1.1 adds the read-only register ERROR_POSITION (0x0030) to release 1.0 as a functional ECO on the routed layout of run 72. The RTL change is eco/rtl.patch, the model and testbench change eco/verification.patch, and ``make`` applies both to a copy of the sources in ``build/eco/src``. The locked 1.0 sources, flow and constraints are unchanged, so ``make`` still rebuilds run 72, and the ECO starts from its ``6_final.odb``.

Patch
-----

The patched copy was synthesized with the 1.0 synthesis script: 67,143 cells and 12,793 registers, against 67,032 and 12,779 for 1.0. Most of the logic was mapped anew, so a comparison of the two netlists by structure found 10,111 register data pins changed. The equivalence sweep of tools/eco_changed_registers.sh, with registers paired by name, found exactly 29 registers whose next state differs (0 points undecided): the 14 new flops of ``dbf_decision`` and bits 0 to 6, 16 to 21, 24 and 31 of ``held_read_data``. scripts/eco_netlist.py takes their fan-in cones from the patched netlist and reuses every net of the layout with the same structure:

========================================== ======
item                                       cells
========================================== ======
new flops, as scan flops                   14
gates copied from the patched netlist      169
gates of the old read multiplexer removed  80
========================================== ======

The removed gates include three hold buffers and three slew buffers of run 72 that only the old cones used. The patch keeps the reset multiplexer and the counters of 1.0 by reuse.

ECO stage
---------

``make eco-layout`` runs flow/eco/function.tcl on run 72's database, then the six timing rounds of release 1.0 (flow/scripts/eco_timing.tcl), then the stock flow's final report and GDS merge in the variant ``eco1``. The function stage removes the fill, creates the patch's cells, rewires the 15 data pins, removes the dead gates, places each new cell at the mean of the cells it connects to, buffers the nets left with more than eight loads, legalizes with every cell of 1.0 locked, joins the new flops to leaf clock nets and scan chains, routes the changed nets incrementally, checks antennas and fills again. The whole ECO takes about 8 minutes at 4 threads.

====== ==================================================================== ==========================================
run    change                                                               result
====== ==================================================================== ==========================================
79     first complete ECO layout                                            frozen check (S9): placement 80 and clock
                                                                            tree 14 changes before the ``except`` list;
                                                                            the shift skew check found no clock pin on
                                                                            ``u_decision.error_row[0]``
80     new cells named with escaped brackets, as the netlist's are in the   own checks up to shift skew passed; 16 nets
       database                                                             over eight loads, two clock leaves with 14
                                                                            (design review E1)
81     leaf clock, scan enable and reused nets chosen with room for one     committed; see below
       more load, and a buffer for each group of eight loads (16 buffers)
====== ==================================================================== ==========================================

Four attempts stopped before run 79: the layout netlist's ``assign`` aliases of the scan outputs were offered as nets to reuse, the stage's work folder was missing, the final step wanted ``5_route.sdc`` in the variant's folder, and the first patch from structure alone would have replaced 43,730 gates.

Run 81 against run 72
---------------------

The frozen check of run 81 (S10, ``--only frozen,equiv,parasitics,electrical,slack,corners,clocks``) keeps ports, pins, pin order, outline, placement and clock tree of run 72, with the 80 removed gates and the 14 added sinks listed under ``except``.

=============================== ============= ============ ============
figure                          run 72 (S7)   run 81 (S10) ECO target
=============================== ============= ============ ============
cells added                     none          199          300
cells removed                   none          80           none set
cells moved                     none          0            0
cells resized                   none          0            none set
nets rerouted                   none          598          600
setup, func, slow               +0.363 ns     +0.363 ns    >= 0
hold, func, fast                +0.058 ns     +0.058 ns    >= 0
hold, shift, fast               not recorded  +0.076 ns    >= 0
hold, capture, fast             +0.066 ns     +0.066 ns    >= 0
clock-pin slew, typical         54.5 ps       87.4 ps      150 ps
core_clk port skew, slow        0.148 ns      0.149 ns     0.5 ns
=============================== ============= ============ ============

The timing rounds found nothing to repair: no endpoint under the hold margins in shift, capture or func, and none under the setup margin of 0.1 ns at the slow corner. The worst setup path is still ``slot_issue[28]`` into ``gather_p[38]``. The new flops stand 50 to 160 um from the flops whose leaf clock they share, because the leaves near them are full, and every shift group stays within 0.6 ns.

================================== =============================================================
own check on run 81                result
================================== =============================================================
four-state reset, patched RTL      pass
scan flush                         16 chains, 906 shifts, every bit back; chains of 798 to 810
clock edges                        pass
shift skew                         0.246 to 0.358 ns at the slow corner
hold buffers                       1.35% of cell area
shift IR                           pass
pin order                          489 ports on their sides
floorplan and scan targets         passed, 0 failures
================================== =============================================================

Chain 13 gained 11 flops (810) and chain 5 three (802), 1.5% over the shortest chain of 798. The worst clock-pin slew is now at a new flop, ``u_decision.error_row[3]``, at the end of a leaf that reaches it from a full region, 87.4 ps against 54.5 ps in S7 and the limit of 150 ps.

Rebuilds and whole sign-offs
----------------------------

The machine of runs 79 to 81 was replaced before the whole sign-off, so the layouts were built again from committed files.

- Run 82 is ``make eco-layout`` in the main build at commit 3a7eb71 (started 11:38 UTC on 21 December 2026). It rebuilt run 72 from the RTL and then the ECO. The ECO stage's log gives run 81's figures: 183 cells of the patch, 15 register pins rewired, 80 gates swept, 16 fanout buffers, and the new flops on chains 5 and 13.
- Run 83 is the same from a fresh clone of main at commit 7ef4a7d, inside ``make signoff SIGNOFF_ARGS=--release``. Its final DEF and netlist of both layouts are byte for byte those of run 82.

Run S11 is ``signoff run signoff/kiowa_dbf-eco1.toml --record -j 8`` on run 82, beside the extra DRC rules (see below). It gave SIGNOFF PASS with 30 checks passed in 77 minutes, and wrote the ECO's 14 figures to ``runs/signoff.csv`` (commit 2b9ca6f).

.. code-block:: text

   PASS  frozen        7 of 7     ports, pins, pin order, outline, placement, clock tree: 0 changes
                                  (frozen.except allows 80 placement and 14 clock tree changes)
   PASS  goals         5 of 5     cells_added 199 (300), cells_moved 0 (0), nets_rerouted 598 (600)
   PASS  equiv         6 of 6     12,793 of 12,793 registers proved equal to the patched synthesis
   PASS  slack        63 of 63    setup +0.3635 ns (func, slow), hold +0.0581 ns (func, fast),
                                  shift hold +0.0762 ns (fast), capture hold +0.0659 ns (fast)
   PASS  clocks       36 of 36    slew 87.4 ps (typ) at u_decision.error_row[3], core_clk port skew 0.149 ns
   PASS  power         5 of 5     93.84 mW on the workload at typ
   PASS  ir            2 of 2     VDD 0.897% (10.8 mV), VSS 0.701% (8.41 mV), limit 1.6%
   PASS  drc           3 of 3     590 rules of the kit's main deck, 0 markers
   PASS  lvs          11 of 11    485,561 instances, 85,957 nets and 491 ports compared
   PASS  routing       6 of 6     0 violations, 0 opens, 0 shorts
   PASS  bench        17 of 17    with the ERROR_POSITION checks of eco/verification.patch
   PASS  mutants       2 of 2     28 of 30 and 19 of 20 (survivors 20, 31, 92, as in release 1.0)
   PASS  coverage      3 of 3     lines 99.83%, branches 99.13%
   SIGNOFF PASS kiowa_dbf-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Against S7, the ECO added 0.7 mW of workload power (93.84 against 93.13 mW), 126 timed endpoints and 0.05 m of wire, and moved the worst func IR drop by 0.2 mV. Setup and the worst holds lie within 1 ps of release 1.0's, on the same paths.

Both releases from one ``make signoff``
---------------------------------------

A fresh clone of main at commit 7ef4a7d, beside the lock (``/work/s12``, with an empty ``build`` folder), ran ``make signoff SIGNOFF_ARGS=--release`` from 13:44 UTC, beside the extra DRC rules of the main build. It synthesized the RTL and the patched copy, built run 72 and the ECO (run 83), and then:

- S12, ``signoff run signoff/kiowa_dbf.toml --release`` on run 72: SIGNOFF PASS with 30 checks passed, the record check among them, which compared 16 of 16 items with S7's record, in 41 minutes. The lock check compared the project with the locked files, rtl/ among them (2 of 2).
- the own checks of release 1.0 on run 72: reset pass, scan flush of 16 chains in 895 shifts and clock edges pass, shift skew 0.246 to 0.358 ns slow and 0.104 to 0.156 ns fast, hold buffers 1.35%, shift IR 5.50 mV on VDD and 4.51 mV on VSS at 1.25 times, 489 pins on their sides; all pass, as in S7.
- S13, ``signoff run signoff/kiowa_dbf-eco1.toml --release`` on run 83: SIGNOFF PASS with 31 checks passed, the frozen check, the goals and the record among them (16 of 16 items against S11's record), in 48 minutes. All 126 figures of its report equal S11's but the RTL simulation time.
- the own checks of release 1.1 on run 83: reset on the patched RTL, scan flush of 16 chains of 798 to 810 flops in 906 shifts, clock edges, shift skew 0.246 to 0.358 ns slow and 0.104 to 0.156 ns fast, hold buffers 1.35%, shift IR 42.60 mW with 5.51 mV on VDD and 4.53 mV on VSS at 1.25 times, 489 pins on their sides, floorplan and scan targets (utilization 56.3% over the L, return register 44.43 um from its pin at worst, 12,791 scan flops all on chains); all pass.

The whole ``make signoff`` took 122 minutes and ended with status 0. Its layouts are byte for byte those of run 82 in the main build. ``make handoff`` then ran in the same clone at commit f89ca7d, whose only change that a build reads is the hand-off check of that commit, and it wrote the views of release 1.0 into ``build/handoff`` and of release 1.1 into ``build/eco/handoff`` (GDS, abstract, Liberty at slow, typical and fast, netlist, SPEF, the three mode SDCs, chain file, pin order, scan description with 12,791 flops on 16 chains, and sign-off's timing and IR reports, each from its own sign-off folder), with 0 checks failed for either release, and each release's 14 planted faults were all caught (0 missed), in 7 minutes.


Two faults of the make targets showed only in this session. In a fresh clone at commit 2b9ca6f, ``make signoff`` stopped at once with no rule for ``/6_final.def``, because its prerequisites named the ECO's results folder before the Makefile set it; in the main build the layouts existed, so make never needed the rule. Commit 7ef4a7d moves the target below the ECO's variables. ``make eco-handoff`` on run 82 wrote every view and then stopped on the hand-off check "the sign-off report lists 2 inputs named 6_final.def", since the ECO's sign-off also reads release 1.0's DEF for its frozen check. Commit f89ca7d takes the signed layout by its path in the layout's folder, and the check's planted fault of another layout is still caught.

Kit's extra DRC rules on the GDS of release 1.1
-----------------------------------------------

``make eco-drc-extra`` runs sign-off's DRC with ``extra_rules = true`` and every time-out doubled (patience 6) on the GDS of run 82, which is byte for byte run 83's layout. It started at 11:57 UTC, twenty minutes into the session, and ended at 15:18 UTC with **PASS drc 3 of 3**: the GDS held to the database, and 862 rules of the kit's deck, the extra rules among them, gave 0 markers.

========== ================ ================ ========
part       started (UTC)    ended (UTC)      markers
========== ================ ================ ========
extra1     12:12            12:54            0
extra2     12:12            13:03            0
wells      12:54            13:13            0
front      13:03            13:20            0
back       13:13            13:30            0
extra5     13:20            13:42            0
extra3     13:31            14:10            0
extra4     12:12            15:07            0
extra0     12:12            15:18            0
========== ================ ================ ========

The first 15 minutes held the GDS to the database, and four parts then ran at a time, each on one core in flat mode. extra4 holds only the latch-up rules LU.c and LU.c1 and took 2 hours 56 minutes; extra0 holds 181 rules of the wells, active, gate and implant layers and took 3 hours 6 minutes, at up to 5.2 GB. On release 1.0's GDS the same two parts had been stopped by hand after three hours (runs/release_1_0.rst), so they had been close to their end. The run was not alone on the machine: the ECO's bench ran until 12:16, S11 at 8 cores from 12:17 to 13:34, and the fresh clone's ``make signoff`` from 13:44. The machine has 15 cores. The load average read between 2 and 9.2 whenever it was sampled, the parts showed 89 to 99% of a core in the samples of ``ps``, and memory did not run short. The markers are in ``build/signoff/eco_drc_extra/run/drc``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11900 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules

CI
--

The test command ran from a clean clone of commit f89ca7d with an empty HOME (``.ci/run``), from 15:48 UTC, while ``make handoff`` ran in S13's clone for its first 7 minutes. It passed 9 of 9 steps in 27 minutes 1 second:

========================================================= =========== ===================
lane                                                      cores       ended after
========================================================= =========== ===================
release 1.0: lock, design, bench, mutants, coverage       6           23 min 14 s
release 1.1 (patched copy): the same                      6           26 min 54 s
reset check, check tests, placement, placed-design check,  4           about 12 min
equivalence, early sign-off, floorplan and scan check
========================================================= =========== ===================

The patched copy's lane set the time. Its twelve bench runs had all ended 9.5 minutes after the start, yet the sign-off command reported the bench check at 1,046 s, against 566 s in release 1.0's lane; we did not trace why. The target of 20 minutes is not met.
