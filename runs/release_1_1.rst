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
