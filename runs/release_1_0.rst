Release 1.0 (runs 71, 72 and S6 to S8)
======================================

Release 1.0 is the layout of run 72: the synthesis of the RTL frozen at commit f6b9ea1 (67,032 cells, 12,779 registers) through the committed flow at four threads, with the street opened north beside the notch (runs/channel_overflow.rst), the timing ECO and the GDS merge. This record gives how the release layout was built and signed off, from a fresh clone, and what each step showed.

Layouts
-------

Run 71 is ``make final`` at commit d6fc5d1, the first committed flow with the new arrangement. Its global route is run 65's, byte for byte, and detailed routing ended with no violation. The floorplan check's new rule found the return register 16 to 205 um from its pins (43 of 65 flops over 60 um), since the region alone does not line each flop up with its pin. Commit 18b4d0d sets each flop level with its pin after global placement, and 6be6235 moves them from 40 to 20 um off the notch edge, because at 40 um 13 flops stood 60 to 66 um away after legalization.

Run 72 is ``make final`` at commit 6be6235 in the main build. The same flow ran again from a fresh clone at commit 12b088e, whose flow inputs are those of 6be6235. Every database from the floorplan to the final one, the final DEF and the final netlist came out byte for byte equal. The two GDS files differ only in the date stamps of their library and structure records (290 of 13,431,497 records).

.. code-block:: text

   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   [INFO GRT-9010] 14 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

The global route ends with 17 tracks over the adjusted capacity after the flow's repairs (street 14, corridor under the notch 1, elsewhere 2), against 1,401 in run 32. The timing ECO padded hold at the fast corner in shift (84 cells) and func (73 cells), and resized one cell for func setup at the slow corner.

Sign-off runs
-------------

All three ran in the fresh clone on run 72.

- S6 is ``make signoff SIGNOFF_ARGS="--release --record"`` at commit 12b088e. The sign-off command refuses the two together ("CI and releases compare figures with the record; write it in a run of your own"), so S6 ran ``make signoff SIGNOFF_ARGS=--record`` next. Its crossings check failed: the entry for a scan chain that ends on a register-domain flop matched nothing, since no chain of run 72 ends there. Its main process was then killed for lack of memory after the coverage check, while the extra DRC rules ran on the main build beside it. Commit 105cae5 takes the entry out, and ``--only crossings`` on run 72 then passed 8 of 8.
- S7 is ``make signoff SIGNOFF_ARGS=--record`` at commit 105cae5, whose design, flow and constraints are those of 12b088e. It gave SIGNOFF PASS with 29 checks passed and wrote the figures below to ``runs/signoff.csv``. The project's own checks, which the same target runs, all passed.
- S8 is ``signoff run signoff/kiowa_dbf.toml --release`` in the same clone and on the same layout, which compares its figures with S7's record. It gave SIGNOFF PASS with 30 checks passed, the record check among them (16 of 16 items, every recorded figure within 2% of S7's), and the same figures as S7.

.. code-block:: text

   PASS  slack        63 of 63     setup +0.3635 ns (func, slow), hold +0.0577 ns (func, fast)
   PASS  clocks       36 of 36     slew 54.5 ps (typ), core_clk port skew 0.148 ns (func, slow)
   PASS  power         5 of 5      93.13 mW on the workload at typ (clock 33.58, SRAMs 8.12)
   PASS  ir            2 of 2      VDD 0.885% (10.6 mV), VSS 0.694% (8.33 mV), limit 1.6%
   PASS  drc           3 of 3      590 rules of the kit's main deck, 0 markers
   PASS  lvs          11 of 11     485,943 instances, 85,838 nets and 491 ports compared
   PASS  routing       6 of 6      0 violations, 6.706 m of wire
   SIGNOFF PASS kiowa_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures against run 33 (S5), the layout signed off before:

============================ ================= =================
figure                       S5, run 33        S7, run 72
============================ ================= =================
setup slack                  +0.250 ns         +0.363 ns
hold slack                   +0.048 ns         +0.058 ns
clock-pin slew, typical      113.2 ps          54.5 ps
power, workload              92.89 mW          93.13 mW
IR drop, worst rail          0.76% (VSS)       0.88% (VDD)
cell area                    1.461 mm2         1.471 mm2
wire length                  6.899 m           6.706 m
global-route overflow        1,401 tracks      17 tracks
============================ ================= =================

The worst functional drop has moved to the channel between the pair buffers (VDD, 10.6 mV at x 540 um, y 1,361 um), which stand 270 um further west than in run 33.

Own checks on run 72
--------------------

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the RTL                             pass
scan flush     16 chains of 798 to 799 flops, 895 shifts each, every bit back                pass
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.246 to 0.358 ns, fast 0.104 to 0.156 ns over the four groups           pass
hold buffers   1,737 buffers, 19,890 um2, 1.35% of 1.471 mm2                                 pass
shift IR       42.50 mW; VDD 5.50 mV and VSS 4.51 mV at 1.25 times                           pass
pin order      204 west, 65 notch (all on its west edge), 98 south, 122 north                pass
floorplan      placed design, return register 44.4 um from its pins at worst                 pass
============== ============================================================================= =======

Hand-off views
--------------

``make handoff`` ran three times in the clone on run 72 and S7. At commit 105cae5 the views were written, but the arc check failed at all three corners on one input:

.. code-block:: text

   FAULT scan_in[13]: related to reg_clk in the view, core_clk on the netlist

Chain 13 of run 72 begins on a register-domain flop (``u_regs.held_data[15]``), so the view is right and the check, which took every scan input on core_clk, was wrong. At commit 60edbd8 a scan input takes the clock of the flop it feeds, and the views passed, but the planted view fault was reported as missed, since its expected message held run 33's figures. The fault itself was caught (1.357 ns in the view against 0.901 ns on the netlist). At commit d5332e5 the test expects the message with any figures, and the third run passed every check and caught all 14 planted faults:

.. code-block:: text

   arcs of slow pass: 524 setup and hold arcs within 5 ps of the flat netlist
   hand-off views in build/handoff, 0 checks failed
   0 faults missed

Kit's extra DRC rules
---------------------

``make drc-extra`` runs sign-off's DRC with ``extra_rules = true`` on the final GDS of the main build's run 72, whose DEF is the release's. It started at 05:06 UTC beside the sign-off runs. The kit's deck runs in parts, one KLayout session each:

========== ================ ================ ========
part       started (UTC)    ended (UTC)      markers
========== ================ ================ ========
extra1     05:22            05:59            0
extra2     05:22            06:08            0
extra3     05:59            06:38            0
extra5     06:08            06:29            0
wells      06:29            06:49            0
front      06:38            06:58            0
back       06:49            07:08            0
extra0     05:22            not ended        -
extra4     05:22            not ended        -
========== ================ ================ ========

Parts extra0 and extra4 had not ended at 08:25 UTC, after three hours, and were stopped, so the check has no verdict. The same two parts had not ended after 83 minutes on run 33's GDS either.

After release 1.2, ``make drc-extra`` was given the doubled time-outs of the other releases' extra runs (commit 6e93069) and ran on the GDS of run 72 in the main build, whose final DEF and netlist equal run 72's byte for byte (rebuilt on 21 December for release 1.2), from 04:24 to 05:41 UTC on 22 December. Global-route trials of the grade ran beside it for part of that time. It passed: 862 rules, no marker, in 4,590 s, and every part ended:

========== ================ ================ ========
part       started (UTC)    ended (UTC)      markers
========== ================ ================ ========
extra1     04:29            04:42            0
extra2     04:29            04:44            0
wells      04:42            04:50            0
front      04:44            04:51            0
back       04:50            04:58            0
extra5     04:52            05:00            0
extra3     04:58            05:14            0
extra4     04:29            05:33            0
extra0     04:29            05:41            0
========== ================ ================ ========

The starts are the times at which each part's command was written and the ends those of its marker file. On the machine of this run the two long parts took 64 and 72 minutes, against more than three hours on the machine of the first try.

CI
--

The test command from a clean checkout passed 8 of 8 steps at commit 12b088e in 24 minutes 57 seconds, and again at commit 6237577, whose design, flow, constraints and tests are the release's, in 22 minutes 43 seconds: lock, design, bench, mutants and coverage, the reset check, every project check on its bad input, the flow through placement with the floorplan check (its new return-register rule included), the equivalence proof of the placed netlist, and the early sign-off.

Figures against the targets
---------------------------

Release 1.0 is commit 76fe1f8 (tagged ``v1.0`` in the repository where the tag was made). The README gives the targets with the figures of releases 1.1 and 1.2, and these are release 1.0's, from run 72 and S7, which S12 and S26 repeated with the release bars, unless the row names another run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 34 16

   * - target
     - limit
     - release 1.0
     - run
   * - core clock, setup, every mode and corner
     - 8.333 ns, slack >= 0
     - +0.363 ns (func, slow)
     - S7
   * - hold, func, shift and capture, slow, typical and fast
     - slack >= 0
     - +0.058 ns (func, fast)
     - S7
   * - recovery and removal, resets
     - slack >= 0
     - removal +0.117 ns worst (shift, fast)
     - S7
   * - port budgets, drivers, loads, derates
     - the limits and the configuration
     - sdc 31 of 31, constrained 26 of 26, exceptions 3 of 3, as in release 1.1
     - S7
   * - slew, capacitance, fanout
     - Liberty and SDC
     - 28 of 28
     - S7
   * - clock-pin slew at typical, port-register skew
     - 150 ps, 0.5 ns (core_clk)
     - 54.5 ps, 0.148 ns
     - S7
   * - sustained rate, all-intra workload
     - 480 cycles per pair
     - 438
     - S7, CI
   * - functional checks
     - every run, RTL and netlists
     - bench 17 of 17, gatesim 24 of 24
     - S7
   * - mutants caught
     - 85% and 70%
     - 28 of 30 (93.3%), control 19 of 20 (95%)
     - S7
   * - coverage
     - 90% lines and branches
     - 99.83% and 99.12%
     - S7
   * - equivalence
     - proved
     - synthesized netlist, rtl 7 of 7, 55 of 12,825 registers' next states on random runs
     - S26
   * - power, workload at the typical corner
     - reported
     - 93.13 mW
     - S7
   * - static IR drop, func
     - 1.6% per rail
     - 0.88% VDD (10.6 mV), 0.69% VSS (8.33 mV)
     - S7
   * - static IR drop, shift
     - 24 mV at 1.25 times the shift power
     - 5.50 mV VDD, 4.51 mV VSS (42.50 mW)
     - S7
   * - DRC (kit's main rules), LVS, antenna
     - clean
     - 0 markers of 590 rules, LVS 11 of 11, antenna pass
     - S7
   * - DRC, kit's extra rules
     - clean, run once on the final GDS
     - 862 rules with no marker, every part ended (1 h 17 min, with doubled time-outs; at the first try two parts had not ended after three hours)
     - ``make drc-extra`` on run 72
   * - router violations, opens, shorts
     - none
     - 0, 0, 0
     - S7
   * - skew within a shift group
     - 0.6 ns
     - 0.358 ns (group 1, slow)
     - S7
   * - hold buffers
     - under 8% of cell area
     - 1.35%
     - own checks
   * - scan flush, clock edges, reset to known state
     - every chain, every edge, no unknown output
     - pass (16 chains of 798 and 799 flops)
     - own checks
   * - pin sides and order
     - plan
     - 489 ports, 65 return pins on the notch's west edge
     - own checks
   * - return register at the notch pins
     - within 60 um of its pin
     - 44.4 um worst
     - floorplan check
   * - utilization at the floorplan
     - 54%
     - 54.0%
     - run 65
   * - die
     - at most 6,386,000 um2
     - 6,386,000 um2 (3,100 x 2,060 um)
     - S7
   * - global-route overflow in street, channels and corridors
     - none
     - 17 tracks (street 14, corridor 1, elsewhere 2)
     - run 72
   * - spare cells
     - about 1% of the cells (doc/specification.rst, Spare cells)
     - none
     - run 72
   * - size
     - about 30,000 instances (requirements)
     - 67,032 cells, 1.471 mm2 (doc/specification.rst, Units)
     - S7

Not done
--------

- DR-11 is still open: 17 tracks over the adjusted capacity after the flow's repairs (runs/channel_overflow.rst).
- The three surviving mutants (20, 31 and 92) are neither caught nor proved; the equivalence checker gave no answer on any of them (doc/test_plan.rst).
- The stricter antenna deck of the sign-off command's notes was not run, because the SRAM LEFs carry antenna values (doc/signoff_checks.rst).
