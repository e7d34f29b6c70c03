Release 1.4: a restart that keeps writable work
===============================================

Release 1.4 is the 135 MHz grade with a restart that drops only what can never be completed and never withdraws ``ref_valid`` (doc/interface.rst, Header check and restart; doc/specification.rst, Release 1.4 restart). The RTL change is eco/restart/rtl.patch and the testbench change eco/restart/verification.patch, which ``make`` applies after the patches of releases 1.1 and 1.3 to a copy of the sources in ``build/grade/src``. The change adds a register and a port to four units, so it was laid out again from synthesis with the grade's flow rather than made with spare cells.

The fault
---------

A restart took effect in the first cycle in which ``pred_valid`` and ``decision_valid`` were both low, and ``pipeline_clear`` then emptied the sequencer and the writer whatever they still held: the writer's step counter, queue and port register with ``ref_valid``. On release 1.3's RTL the directed run ``restart_keep`` (doc/test_plan.rst, Release 1.4) wrote 19 of 384, 4 of 192 and 42 of 576 words of a picture that the restart should have kept, and withdrew ``ref_valid`` without a transfer 9 to 12 cycles after the restart write, ending with ``BENCH FAIL: 13 errors``.

A restart that waited for the sequencer and writer to be idle would write those words, but waits for ever where the writer holds a left pair's right half words for a left-edge write-back of a pair that will never be filtered. The restart therefore waits until no unit can make another step without new input: the front has no beat on its way to a pair buffer, the decisions have no word they can use, and the sequencer can start no pair while the writer is idle or waits only for a write-back. Each unit gives this as a register, and the restart reads the three in one cycle with both valids low. On release 1.4's RTL the same run writes every word once and passes, with the restart taking effect 1,101 to 1,927 cycles after its write.

Runs
----

Setup is core_clk's at the slow corner. "Placed" is the flow's figure after detailed placement, "global route" the flow's repair at global route, and "after the rounds" the last timing round's own extraction. Overflow is the global router's after its repairs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 12 10 10 8 14

   * - run
     - change
     - placed WNS, TNS
     - global route
     - after the rounds
     - overflow
     - result
   * - 125
     - release 1.4's first copy with release 1.2's grade flow
     - not read
     - not read
     - -0.241 ns
     - 10
     - one SRAM read misses
   * - 126
     - the capture step follows every single-load gate from a DOUT pin to its capture flop
     - -0.206, -1.144
     - +0.040 ns
     - +0.103 ns
     - 15
     - S36: 22 of 22 layout checks
   * - 127
     - run 126's flow on the copy with review row R1's fix to the front and decisions
     - -0.379, -1.002
     - +0.224 ns
     - +0.204 ns
     - 2
     - S37, S38

Run 125's last round left two endpoints under 0, both SRAM reads into their capture flops:

.. code-block:: text

   Setup after the round: 2 endpoints under 0.000 ns
       -0.241  u_decision.g_above[1].u_above.read_data[31]$_DFFE_PP_/D from u_decision.g_above[1].u_above.u_macro/A_DOUT[31]
       -0.040  u_filter.g_above[3].u_memory.read_data[56]$_DFFE_PP_/D from u_filter.g_above[3].u_memory.u_macro/A_DOUT[56]

The worst path ran from ``A_DOUT[31]`` at x 1,269.6 um through two buffers beside the pin, then 390 um west to the enable gate ``_075068_`` (a NAND2 at x 877.9 um) and two inverters, and back east to the capture flop's input gate at x 1,274.9 um. The capture rows of release 1.0 move the flop and the gates that feed only it up to two levels, and capture_buffers.tcl the buffers and inverters that sit alone on a DOUT net. In run 125's placement a buffer stood between the enable gate and the flop's input gate, which put the enable gate at the third level, beyond both steps, so it stayed where global placement had left it, beside the enable's driver. The timing rounds made no change on the path. capture_buffers.tcl now follows any single-load gate from the pin up to the capture flop. In run 126 it moved 2,451 cells beside their DOUT pins, and both reads met timing.

Review
------

The change was then reviewed (doc/design_review.rst, Review of the release 1.4 restart). A probe testbench found one case in which words that the restart must keep were lost, row R1: with pair 2's top header failing, all decision words sent at once and pair 1's beats late, the header fails before pair 1's first beat, and the front, which in discard finished only a pair it had begun, dropped all of pair 1. The restart then wrote 64 words instead of 256. The rule was release 1.0's, but it breaks "Pairs before it finish normally". The decisions now count the pairs whose decisions they have used, and the front in discard still writes a pair whose place is before the failed one (doc/specification.rst, Release 1.4 restart). Case 4 of ``restart_keep`` shows it. Rows R2 to R6 changed the documents only.

Run 127 is the layout of the copy with that fix, by run 126's flow. The change added 0.008 mm2 to the cells at the floorplan against release 1.2 (54.4%, 54.6% with the spare cells), the timing rounds ended at +0.204 ns, and the global route left 2 tracks of overflow, the fewest of any grade run so far. The return register step moved three flops that the tree stage had taken beyond 60 um back beside their pins.

Sign-off
--------

S36 is a partial sign-off of run 126 from 02:55 to 03:16 UTC on 23 December, before the bench patch was final: the layout, timing, power, DRC, LVS, equivalence and RTL checks, 22 of 22 passed, setup +0.189 ns. S37 is the same on run 127 with the frozen check, 23 of 23 passed. S38 is ``make grade-signoff SIGNOFF_ARGS=--record`` on run 127 with release 1.4's design file and bench, from 04:17 to 05:01 UTC: SIGNOFF PASS, 30 checks, with the project's own checks passing after it. Its figures were written to runs/signoff.csv. From its report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 360 s
   PASS  slack        63 of 63 items passed, 881 s
   PASS  bench        17 of 17 items passed, 936 s
   PASS  coverage     3 of 3 items passed, 1367 s
   PASS  rtl          7 of 7 items passed, 1381 s
           note: not a full proof: 50 of 42048 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1518 s
   PASS  gatesim      24 of 24 items passed, 2209 s
   figures: bench_cycles_per_pair=438 synth_cells=67994 ... power_mw=107.54 period_ns=7.407 setup_slack_ns=0.23583 hold_slack_ns=0.059789 ...
   SIGNOFF PASS kiowa_dbf_135: 30 passed; not applicable: rebuilt, levels, faults, record

The worst setup path is an SRAM read, ``u_decision.g_above[1]``'s ``A_DOUT[5]`` into its capture flop, at +0.236 ns. Three of the mutants drawn fall in the lines that release 1.4 adds, in the writer's settled flag, and all three were caught (two by ``dropped_word``, one by ``restart`` with ``restart_keep``). The survivors are release 1.0's three, the third numbered 93 here (``left_count``'s reset, one line lower in the patched sequencer).

Before and after
----------------

Release 1.3's figures are S31's on run 122 and the own checks on run 122, release 1.4's S38's on run 127 and the own checks on run 127.

=========================================== ============================= =============================
figure                                      release 1.3                   release 1.4
=========================================== ============================= =============================
setup, worst (func, slow)                   +0.178 ns                     +0.236 ns
hold, worst (fast)                          +0.052 ns                     +0.060 ns (shift and capture)
removal, worst (shift, fast)                +0.169 ns                     +0.111 ns
core_clk port skew, slow                    0.287 ns                      0.182 ns
clock-pin slew, typical                     81.8 ps                       79.7 ps
power, workload, typical                    103.39 mW                     107.54 mW
static IR, func                             1.00% VDD, 0.76% VSS          1.13% VDD, 0.81% VSS
static IR, shift at 1.25 times              5.69 mV VDD, 4.75 mV VSS      5.69 mV VDD, 4.67 mV VSS
skew within a shift group, slow             0.449 ns (group 0)            0.413 ns (group 2)
hold buffers                                1.56% (2,267 buffers)         1.31% (1,828 buffers)
return register, final layout               56.1 um                       43.7 um
cells synthesized, cell area in the layout  67,225, 1.497 mm2             67,994, 1.509 mm2
utilization at the floorplan                54.2%, 54.4% with spares      54.4%, 54.6% with spares
global-route overflow                       7 tracks                      2 tracks
mutants, coverage (lines, branches)         28 of 30, 19 of 20; 99.83%,   28 of 30, 19 of 20; 99.84%,
                                            99.13%                        99.15%
rtl, compare points on random runs          58 of 42,018                  50 of 42,048
=========================================== ============================= =============================

Power is 4% higher, and where the difference lies was not analysed. The own checks on run 127 passed: four-state reset on the copy's RTL, scan flush through all 16 chains (806 and 807 flops, 903 shifts), clock edges through shift and capture, shift skew, hold buffers, shift IR (43.20 mW), pin order (489 ports on their sides), and the floorplan and scan check on the final DEF (57.0% of the L, return register 43.71 um at worst).

Release run from a fresh clone
------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit cef977c in the project's parent folder, with an empty build folder and an empty HOME, from 05:06 to 06:30 UTC on 23 December. It rebuilt both layouts by 05:19: release 1.0 (run 72) and the grade (run 128, the rebuild of run 127). It then signed off each with the release bars and its record, and ran the project's own checks after each. The kit's extra DRC rules on run 127 ran beside it throughout, and a CI run from another clone during its first 25 minutes. S39 ended at 05:40 and S40 at 06:27. The closing lines were::

    SIGNOFF PASS kiowa_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf_135: 31 passed; not applicable: rebuilt, levels, faults

These are S39 and S40, and each record check passed 16 of 16, so every figure that the record holds equals S7's and S38's. S40's report gave S38's setup (+0.23583 ns), hold (+0.059789 ns), power (107.54 mW), IR (1.1317% and 0.80742%), mutants, coverage and compare points to the last digit. The project's own checks passed on both layouts. The final DEF and netlist of both layouts are byte for byte those of the main build, and run 72's equal the sums recorded in runs/release_1_3.rst:

.. code-block:: text

   8cbcbf5df80cca3ae49ba3ec3fa41c1b3b1005fd69374a7b8986ed50806e9f6f  run 72   6_final.def
   bbfd61aea190284ee541737b2b9377f6b8f5c7a5188b6d0264fdafd7209337b6  run 72   6_final.v
   50c979ed2045aa78ca169f71fac679f6f9eb757f5df65e2a2bad9f5e57e40338  run 127  6_final.def (run 128 the same)
   32c5776a54a4f597f04515ae943d0a5d43384a8248f407aff0d0fd526b2f5678  run 127  6_final.v (run 128 the same)

``make handoff`` in the same clone then wrote and checked the hand-off views of release 1.0 and of the grade, the grade's from run 128 and S40, from 06:30 to 06:38 UTC: 0 checks failed for each, and the hand-off tests caught all 30 of their planted faults (14 and 16), with none missed. The grade's ``kiowa_dbf_spare_cells.txt`` lists its 629 spare cells, none used.

Extra DRC rules
---------------

``make grade-drc-extra`` (sign-off's DRC with the kit's extra rules and doubled time-outs, at 6 cores) ran on run 127's GDS in the main build from 05:01 to 06:19 UTC, beside the fresh clone's release run: ``PASS drc 3 of 3``, 862 rules, no marker, in 4,683 s. It read the GDS that S38 read (the same SHA-256, e18dcb6e... in both reports). Run 128's GDS has another sum, since a GDS carries the time of writing, and the extra rules were not run on it.

Continuous integration
----------------------

CI now has the bench runs, coverage and mutants of release 1.0's RTL and of release 1.4's copy (``grade-bench-runs``, ``grade-bench-coverage`` and ``grade-bench-mutants``, sign-off runs of ``kiowa_dbf_135`` with ``--only``), and the flow checks of release 1.0 and of the grade up to global placement, eight lanes against eleven before. Lane 0 makes the grade's copy before the lanes start. ``.ci/run`` from a clean clone of commit 1ba3f49 with an empty HOME passed 20 of 20 steps in 1,072 s (17 min 52 s), from 03:17 UTC, with a partial sign-off and a layout run beside it for most of that time (load average 9.3 at the start, 2.3 at the end).

The same from a clean clone of commit cef977c passed 20 of 20 steps in 1,499 s (24 min 59 s), from 05:06 UTC, beside the fresh clone's layouts and its first sign-off and the extra DRC rules (load average 1.2 at the start, 16.7 at the end). Its lanes ended after 483, 1,046 and 519 s (release 1.0's mutants, the grade's mutants and release 1.0's coverage), 1,498 s (the grade's coverage), 314 and 828 s (the bench runs of release 1.0 and of the grade), 309 s (release 1.0's flow checks) and 331 s (the grade's). The grade's coverage lane is the longest, and ``restart_keep`` adds about 16,500 core cycles to the ``restart`` entry in each of the grade's three bench lanes (32,427 cycles for the entry).

From a clean clone of cb515bf with an empty HOME and nothing else running, ``.ci/run`` passed 20 of 20 steps in 1,463 s (24 min 23 s), from 06:38 UTC (load average 0.5 at the start, 1.1 at the end). The lanes ended after 486, 991 and 505 s (release 1.0's mutants, the grade's mutants and release 1.0's coverage), 1,461 s (the grade's coverage), 310 and 805 s (the bench runs of release 1.0 and of the grade), 308 s and 332 s (the flow checks). The grade's coverage lane was one C++ compile of the coverage build on one core for about 22 minutes of its 24, against 1,071 s for the whole lane at 1ba3f49, whose bench had the first three cases of ``restart_keep`` only. This is over the requirements' 20 minutes, which the bench build below mends.

Bench build
-----------

The grade's coverage lane was one compile of the coverage build, most of it spent on one function, the coroutine of the bench's main block. It ran to 861,800 lines of C++ against 567,016 in release 1.0's build, because the main block called ``run_restart_keep`` both as a test and after another run, and the simulator inlines a task's body at every call. From commit 6c23962 the main block calls ``reset_read`` and ``restart_keep`` from one place each (``eco/restart/verification.patch``). We rebuilt both copies with the sign-off's command line for coverage at 2 cores, side by side from 08:03 UTC, the first also beside the first 11 minutes of S41:

=============================== ============ ============
coverage build of the grade     before       6c23962
=============================== ============ ============
main block's coroutine, lines   861,800      605,291
largest C++ file                69.7 MB      49.3 MB
compile and link                1,248 s      506 s
=============================== ============ ============

The twelve runs of S41's bench check print the same lines as those of the CI run at cb515bf, apart from the line number of ``$finish``. S41, ``make grade-signoff SIGNOFF_ARGS=--record`` on run 127 at 6c23962, ended::

    SIGNOFF PASS kiowa_dbf_135: 30 passed; not applicable: rebuilt, levels, faults, record

Its 14 figures are S38's, so ``runs/signoff.csv`` is unchanged, and the project's own checks passed. Mutants are 28 of 30 and 19 of 20, as before. From a clean clone of 6c23962 with an empty HOME and nothing else running, ``.ci/run`` passed 20 of 20 steps in 556 s (9 min 16 s), from 08:40 UTC (load average 0.7 at the start, 2.6 at the end). The lanes ended after 400, 473 and 427 s (release 1.0's mutants, the grade's mutants and release 1.0's coverage), 555 s (the grade's coverage), 250 and 313 s (the bench runs of release 1.0 and of the grade), 239 s and 259 s (the flow checks).

Picture
-------

``runs/layout.png`` is run 127, drawn by ``make grade-picture`` from its GDS with the signal layers Metal2 to Metal4 and the macros, and its 629 spare cells in red. Release 1.3's picture of run 124 is kept as ``runs/layout_1_3.png``.

What failed on the way
----------------------

- Run 125 missed setup by 0.241 ns on an SRAM read (Runs), and was not signed off.
- The first RTL of release 1.4 lost the beats of a pair that came after the failed header's check (review row R1). Run 126 and S36 were made with it.
- A whole sign-off of run 126 with the record, started at 03:16 UTC, was stopped after its frozen check once row R1 was found, so that the record would be written for the fixed RTL. It is not numbered.

Not done
--------

- The words that a failed pair would change in the pairs above it (luma rows 26 to 31, chroma rows 14 and 15) are not checked by ``restart_keep``, whose cut pictures are one pair row high (doc/test_plan.rst, Release 1.4).
- No timing simulation was run.
