Second whole sign-off (runs 32, 33 and S4)
==========================================

Run S4 is ``make signoff`` on the main build at commit eb0d11a. Its layout is run 33, which is run 32 with the timing ECO stage after routing. Both come from the synthesis of the RTL at commit f6b9ea1 (67,044 cells, 12,779 registers) and the committed flow at four threads. This record also keeps what the runs in between showed, since some of them ended early.

RTL change before freeze
------------------------

The writer, the schedule and the filter read three arrays with an index that could pass their end on codes that the design never produces (plane 3, above-row macros 6 and 7, setup counts 6 and 7). The RTL gave x there, and the equivalence proof had to treat the RTL's x as free. Each read now selects its entry explicitly (commit f6b9ea1). The testbench, mutant and coverage checks on the new RTL:

.. code-block:: text

   PASS  bench        17 of 17     bench_cycles_per_pair=438
   PASS  mutants       2 of 2      28 of 30, control 19 of 20
   PASS  coverage      3 of 3      lines 99.83%, branches 99.12%

Sign-off's rtl check in that same run compared the new RTL with the older netlist, which the synthesis of the new RTL was replacing while the check ran, and found 72 registers that differ (``u_filter.above_enable`` among them). That result says nothing about the new netlist. A first rerun of the rtl check alone on the new netlist ended without a verdict while the machine ran out of memory. The second (``--only rtl`` on a saved copy of run 32's synthesis) passed 7 of 7 items, and so did run S4. CI's equivalence step proved the placed netlist of the new RTL against the RTL at commit cbf34d6.

Run 32
------

Run 32 is the committed flow on the new netlist, without the ECO stage. Sign-off's timing, electrical, clock, parasitics, power and IR checks on it (``--only`` runs on a saved copy):

================================ =============================================================
check                            run 32
================================ =============================================================
setup, func, slow                +0.061 ns
hold, every mode and corner      met, except below
output hold of reg_rdata         -0.024 ns at 21 of 213 output ends, shift and capture, fast
clocks                           pass (the clock-pin slew of run S1 does not recur)
parasitics                       pass, scan port buffers included
power, workload, typical corner  92.89 mW (internal 70.25, switching 22.61, clock 33.51)
static IR drop                   VDD 0.68% (8.18 mV), VSS 0.76% (9.15 mV), limit 1.6%
================================ =============================================================

The IR drop is fed over the five TopMetal1 pin shapes of each rail. This is the first IR figure in functional mode on a routed layout.

Global route overflowed by 1,344 tracks, split by ``scripts/route_regions.py``:

============================= ========
region                        overflow
============================= ========
street                        110
corridor under the notch      696
corridor beside the notch     24
east strip channel 1          235
upright channel 1             9
elsewhere                     270
============================= ========

The tightest area is at (1958, 1080) um, next to the notch corner, at 119% of what detailed routing can fill. Detailed routing ended with no violation. DR-11 stays open.

Timing ECO (run 33)
-------------------

The remaining hold misses are at ports that the tester times on ``test_clk``, which the layout constraints do not carry, so the flow's own repair never sees them. Earlier attempts to add the tester's budgets to the layout constraints broke the reset's func bound or padded the whole design (routed_layout.rst). The ECO stage (``flow/scripts/eco_timing.tcl``, run by the Makefile between routing and the finish step) instead repairs the routed database in rounds, each with one mode's own SDC and one corner's Liberty loaded, since with several corners in one session the generated clocks take mixed latencies. Each round extracts the routed wires, pads the hold misses it finds with delay cells ahead of the endpoint (or ahead of the port buffer of an output), repairs setup in func at the slow corner, legalizes only the new and resized cells, routes the changed nets again and fills. Paths from input ports are padded to a margin of 0.15 ns instead of 0.03 ns, because this session reads their hold about 0.1 ns better than sign-off.

On run 32 the rounds did:

============================== ========================================================
round                          edits
============================== ========================================================
shift, fast, hold              69 pads: 33 output ports (reg_rdata), 36 paths from
                               input ports (decision and prediction data, the core reset)
capture, fast and typical      none
shift, typical                 none
func, fast, hold               59 pads, paths from reg_wdata and reg_addr into the held
                               words of the register file
func, slow, setup              1 cell resized (edge_read_bs[10] of the strength table)
============================== ========================================================

That is 128 delay cells (95 sd1, 9 sd2, 24 sd3) and one resized cell. The rounds and the finish step took about 8 minutes at four threads. The stage was first built on run 31's layout, where sign-off's worst setup went from -0.036 to +0.156 ns and worst hold from -0.063 to +0.043 ns with 91 delay cells and 10 resized cells.

Run S2, stopped
---------------

Run S2 was a whole sign-off on the first of the tester-interface layouts (its SDC reads the tester's budgets with a mean-arrival reference), taken by mistake for run 31. Its timing showed what that record says: recovery -1.69 ns in shift and capture and -0.672 ns on the reset's func bound. Its main process was stopped by the kernel for lack of memory after 35 minutes, while other runs shared the machine. The DRC deck it had started ran on to the end, and the kit's main rules found no marker:

.. code-block:: text

   front-end tables (activ ... thickgateox)   0 markers, 1,901 s
   back-end tables (main)                     0 markers, 1,806 s
   well tables (nwell, nbulay)                0 markers, 1,709 s

Run S3 (``make signoff`` at commit cbf34d6, on run 33) was stopped by hand after 22 minutes, once its slack check had passed every timing item and failed only because the pending list still held the slack row. Every check it had finished passed (size, structure, placement, antenna, crossings, equiv, grid, parasitics, electrical, bench, corners, coverage). The slack and DRC rows were taken off the pending list and run S4 started on the same layout.

Run S4
------

``make signoff`` at commit eb0d11a, on run 33. Every check that applies passed. The record check failed, because ``runs/signoff.csv`` did not exist yet, and the sign-off therefore ended in FAIL:

.. code-block:: text

   PASS  design       14 of 14      PASS  lvs          11 of 11
   PASS  size          2 of 2       PASS  rtl           7 of 7
   PASS  structure     7 of 7       PASS  electrical   28 of 28
   PASS  antenna       1 of 1       PASS  corners      15 of 15
   PASS  grid          7 of 7       PASS  macros       11 of 11
   PASS  equiv         6 of 6       PASS  routing       6 of 6
   PASS  placement     3 of 3       PASS  coverage      3 of 3
   PASS  bench        17 of 17      PASS  gatesim      24 of 24
   PASS  exceptions    3 of 3       PASS  constrained  26 of 26
   PASS  sdc          31 of 31      PASS  slack        63 of 63
   PASS  crossings     9 of 9       PASS  clocks       36 of 36
   PASS  parasitics    3 of 3       PASS  power         5 of 5
   PASS  mutants       2 of 2       PASS  ir            2 of 2
   PASS  drc           3 of 3       PASS  goals         1 of 1
   PASS  lock          2 of 2
   ERROR record       runs/signoff.csv has no row for kiowa_dbf

======================================= ================================================================
figure                                  run S4
======================================= ================================================================
setup, func, slow                       +0.250 ns (``flush_plane[1]`` to ``staging_data[21]``)
setup, shift and capture, slow          +2.057 and +2.130 ns
hold, worst                             +0.048 ns (shift and capture, fast); func +0.088 ns (fast)
recovery and removal                    +3.956 ns and +0.919 ns (func, slow)
clock-pin slew, typical                 113.2 ps at ``staging_mask[82]``, limit 150 ps
port-register skew, core_clk            0.274 ns, limit 0.5 ns
power, workload, typical                92.89 mW, 1.32 ms of workload
IR drop, func                           0.68% VDD, 0.76% VSS (9.15 mV), limit 1.6%
cells, registers                        67,032 and 12,779 in the synthesized netlist; 83,745 placed
cell and macro area                     1.461 mm2 and 1.574 mm2, 56.1% of the L core
wire length, vias                       6.90 m, 668,078
======================================= ================================================================

The rtl check proved all 197 outputs, the clocks and edges of all 12,777 registers and the next state of 12,769 of the RTL's 12,825 registers, and passed. The DRC ran 590 rules of the kit's deck and found no marker. The project's own checks then passed on the same layout (doc/signoff_checks.rst). The DRC ran the kit's main rules without the extra ones, as a release of over 10,000 cells does (``[decks] extra_rules = false`` in ``signoff/kiowa_dbf.toml``).

Run S5
------

``signoff run signoff/kiowa_dbf.toml --record`` at commit bece86d, whose design, constraints and layout are those of run S4 (the commits after eb0d11a touched only run records until then). Every check that applies passed, the figures were written to ``runs/signoff.csv``, and the verdict was:

.. code-block:: text

   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_cycles_per_pair=438 synth_cells=67032 die_area_um2=6.386e+06 core_area_um2=6.2746e+06
            cell_area_um2=1.4609e+06 wire_length_um=6.8993e+06 power_mw=92.894 period_ns=8.333 ...
   SIGNOFF PASS kiowa_dbf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The figures equal run S4's (setup +0.249693 ns, hold +0.048388 ns, 92.894 mW). The project's own checks were not run again in S5, since the layout is the same. DR-11 and the size are the project's own rows in ``signoff/pending`` and stay open.

Trial placement 47 routed
-------------------------

Run 47 of runs/channel_overflow.rst (routability target 0.75, the street caps released after global placement, seed 2) was taken through detailed routing and the finish step in its own folder, to see whether the trial settings route. The flow ran again from the floorplan, and its global route this time ended at 82 tracks of overflow (77 before the last repair round), not the 70 of the recorded run 47. We have not found why the two runs differ. Detailed routing ended with no violation and the antenna check found none. Neither the timing ECO nor any sign-off check was run on it, so these settings are still not known to close timing, and they are not in the committed flow.
