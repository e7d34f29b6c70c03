Runs
====

Each row is one run of the whole top. Runs 1 to 12 are recorded in floorplan_global_route.rst, runs 13 to 23 and 34 to 78 in channel_overflow.rst, runs 22 to 31 after routing in routed_layout.rst, the first whole sign-off in signoff_first_pass.rst, runs 32, 33 and the whole sign-offs S2 to S5 in signoff_second_pass.rst, and runs 71 and 72 with the whole sign-offs S6 to S8 of release 1.0 in release_1_0.rst. The ECO of release 1.1 on run 72's database (runs 79 to 83, the partial sign-offs S9 and S10 and the whole sign-offs S11 to S13) is in release_1_1.rst, and the 135 MHz grade (runs 84 to 118 and the sign-offs S14 to S28, with the release runs of 1.0 and 1.1 from the same clones) in release_1_2.rst. Release 1.3's metal ECO on run 103's database (run 122, the partial sign-offs S29 and S30, the whole sign-off S31, and the fresh clone's runs 123 and 124 and sign-offs S32 to S35) is in release_1_3.rst. Release 1.4's new layouts of the grade (runs 125 to 128 and the sign-offs S36 to S40) are in release_1_4.rst. Setup and hold are at the slow and fast corners. Up to global route they come from the flow's own timer with estimated parasitics. After routing they come from the sign-off command with extracted parasitics in every mode. Overflow is the global router's, in tracks, after its repairs. The DRC column counts the router's closing check, and the kit's DRC deck where the whole sign-off ran.

===== ============= ============ =========== ========== ========= ============ =========== ==================
run   netlist       stage        setup WNS   setup TNS  hold WNS  overflow     DRC         cell area
===== ============= ============ =========== ========== ========= ============ =========== ==================
1     16:25 synth   global route not read    not read   not read  57,075       not run     1.49 mm2 at floorplan
2     16:25 synth   global route not read    not read   not read  22,095       not run     1.49 mm2 at floorplan
6     16:25 synth   global route -0.82 ns    -5.9 ns    0.20 ns   2,801        not run     1.49 mm2 at floorplan
9     17:03 synth   global route -0.42 ns    -0.86 ns   0.16 ns   2,305        not run     1.348 mm2 at floorplan
12    17:03 synth   global route 0.00 ns     0.00 ns    0.14 ns   2,675        not run     1.348 mm2 at floorplan
13    18:05 synth   global route -0.01 ns    not read   not read  1,856        not run     not read
18    18:05 synth   global route 0.05 ns     not read   not read  1,856        not run     not read
22    18:05 synth   final        not read    not read   not read  1,241        0 (router)  1.446 mm2
23    18:05 synth   final        0.123 ns    not read   -0.053 ns 384          0 (router)  not read
26    18:05 synth   final        -0.119 ns   not read   -0.073 ns 1,241        0 (router)  1.445 mm2
27    18:05 synth   final        -0.411 ns   not read   -0.058 ns 767          0 (router)  1.450 mm2
29    18:05 synth   final        -0.677 ns   not read   -0.073 ns 916          0 (router)  1.452 mm2
30    18:05 synth   final        -0.119 ns   -0.128 ns  -0.092 ns 930          0 (router)  1.452 mm2
31    19:52 synth   final        -0.036 ns   -0.047 ns  -0.063 ns not read     not read    not read
S1    19:52 synth   sign-off     -0.426 ns   -5.319 ns  -0.162 ns 432          unfinished  1.468 mm2
32    f6b9ea1       final        0.061 ns    not read   -0.024 ns 1,401        0 (router)  not read
40    f6b9ea1       global route 0.64 ns     not read   not read  449          not run     not read
47    f6b9ea1       global route 0.53 ns     not read   not read  82           not run     not read
33    f6b9ea1       timing ECO   see S4      see S4     see S4    1,401        0 (router)  1.461 mm2
S4    f6b9ea1       sign-off     0.250 ns    0.000 ns   0.048 ns  1,401        0 (deck)    1.461 mm2
65    f6b9ea1       global route 0.48 ns     not read   not read  12           not run     not read
71    f6b9ea1       timing ECO   not read    not read   not read  12           0 (router)  not read
72    f6b9ea1       timing ECO   see S7      see S7     see S7    17           0 (router)  1.471 mm2
S7    f6b9ea1       sign-off     0.363 ns    0.000 ns   0.058 ns  17           0 (deck)    1.471 mm2
79    ECO patch     function ECO not read    not read   not read  17           not run     not read
S9    ECO patch     partial      not read    not read   not read  17           not run     not read
80    ECO patch     function ECO not read    not read   not read  17           not run     not read
81    ECO patch     function ECO see S10     see S10    see S10   17           0 (router)  not read
S10   ECO patch     partial      0.363 ns    not read   0.058 ns  17           not run     not read
82    ECO patch     function ECO see S11     see S11    see S11   17           0 (router)  1.473 mm2
S11   ECO patch     sign-off     0.363 ns    0.000 ns   0.058 ns  17           0 (deck)    1.473 mm2
83    ECO patch     function ECO see S13     see S13    see S13   17           0 (router)  1.473 mm2
S12   f6b9ea1       sign-off     0.363 ns    0.000 ns   0.058 ns  17           0 (deck)    1.471 mm2
S13   ECO patch     sign-off     0.363 ns    0.000 ns   0.058 ns  17           0 (deck)    1.473 mm2
84    grade synth   placement    -0.458 ns   -19.8 ns   not read  not routed   not run     not read
85    grade synth   placement    -2.338 ns   -145.4 ns  not read  not routed   not run     not read
86    grade synth   placement    -0.553 ns   -4.2 ns    not read  not routed   not run     not read
87    grade synth   timing ECO   see S14     not read   not read  12           0 (router)  not read
S14   grade synth   partial      -0.065 ns   -0.086 ns  not read  12           not run     not read
88    grade synth   timing ECO   -0.056 ns   not read   not read  10           0 (router)  not read
89    grade synth   timing ECO   see S15     not read   not read  14           0 (router)  not read
S15   grade synth   partial      -0.037 ns   -0.037 ns  not read  14           not run     not read
90    grade synth   timing ECO   +0.034 ns   not read   not read  14           0 (router)  not read
91    grade synth   timing ECO   -0.466 ns   not read   not read  16           0 (router)  not read
92    grade synth   timing ECO   see S16     see S16    see S16   15           0 (router)  see S16
93    grade synth   global route not read    not read   not read  15           not run     not read
94    grade synth   global route -0.297 ns   not read   not read  15           not run     not read
S16   grade synth   sign-off     +0.113 ns   0.000 ns   see S16   15           0 (deck)    see S16
S17   grade synth   crossings    not read    not read   not read  15           not run     not read
95    grade synth   timing ECO   +0.134 ns   not read   not read  not read     0 (router)  not read
S18   grade synth   partial      pass        not read   not read  not read     not run     not read
96    grade synth   timing ECO   +0.082 ns   not read   not read  12           0 (router)  not read
97    grade synth   timing ECO   +0.082 ns   not read   not read  12           0 (router)  1.501 mm2
S20   5fe2141       sign-off     +0.136 ns   0.000 ns   0.035 ns  12           0 (deck)    1.501 mm2
S21   ee5f072       release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.471 mm2
S22   ECO patch     release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.473 mm2
98    grade synth   timing ECO   see S23     see S23    see S23   12           0 (router)  1.501 mm2
S23   ee5f072       release      +0.136 ns   0.000 ns   0.035 ns  12           0 (deck)    1.501 mm2
99    grade synth   timing ECO   +0.166 ns   not read   not read  7            0 (router)  not read
S24   5371515       sign-off     +0.178 ns   0.000 ns   0.052 ns  7            0 (deck)    1.497 mm2
100   grade synth   global route +0.219 ns   not read   not read  12           not run     not read
101   grade synth   global route +0.150 ns   not read   not read  10           not run     not read
102   grade synth   timing ECO   +0.112 ns   not read   not read  15           0 (router)  not read
103   grade synth   timing ECO   +0.166 ns   not read   not read  7            0 (router)  1.497 mm2
S25   aceb770       sign-off     +0.178 ns   0.000 ns   0.052 ns  7            0 (deck)    1.497 mm2
S26   2dc4d0c       release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.471 mm2
S27   ECO patch     release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.473 mm2
104   grade synth   timing ECO   see S28     see S28    see S28   7            0 (router)  1.497 mm2
S28   2dc4d0c       release      +0.178 ns   0.000 ns   0.052 ns  7            0 (deck)    1.497 mm2
105   grade synth   global route +0.241 ns   not read   not read  320          not run     not read
106   grade synth   global route +0.355 ns   not read   not read  205          not run     not read
107   grade synth   global route +0.128 ns   not read   not read  6            not run     not read
108   grade synth   global route +0.113 ns   not read   not read  25           not run     not read
109   grade synth   global route -0.012 ns   not read   not read  14           not run     not read
110   grade synth   global route +0.199 ns   not read   not read  15           not run     not read
111   grade synth   global route +0.218 ns   not read   not read  20           not run     not read
112   grade synth   global route +0.082 ns   not read   not read  12           not run     not read
113   grade synth   global route +0.098 ns   not read   not read  10           not run     not read
114   grade synth   global route +0.422 ns   not read   not read  22           not run     not read
115   grade synth   global route +0.060 ns   not read   not read  9            not run     not read
116   grade synth   global route -0.365 ns   not read   not read  24           not run     not read
117   grade synth   global route +0.264 ns   not read   not read  45           not run     not read
118   grade synth   global route +0.119 ns   not read   not read  24           not run     not read
119   grade synth   global route +0.103 ns   not read   not read  6            not run     not read
120   grade synth   global route +0.075 ns   not read   not read  13           not run     not read
121   grade synth   global route +0.056 ns   not read   not read  17           not run     not read
122   metal synth   metal ECO    see S31     see S31    see S31   7            0 (router)  1.497 mm2
S29   metal synth   partial      not read    not read   not read  7            not read    not read
S30   metal synth   frozen only  not read    not read   not read  7            not run     not read
S31   metal synth   sign-off     +0.178 ns   0.000 ns   0.052 ns  7            0 (deck)    1.497 mm2
S32   d8e0fde       release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.471 mm2
S33   ECO patch     release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.473 mm2
123   grade synth   timing ECO   see S34     see S34    see S34   7            0 (router)  1.497 mm2
S34   d8e0fde       release      +0.178 ns   0.000 ns   0.052 ns  7            0 (deck)    1.497 mm2
124   metal synth   metal ECO    see S35     see S35    see S35   7            0 (router)  1.497 mm2
S35   d8e0fde       release      +0.178 ns   0.000 ns   0.052 ns  7            0 (deck)    1.497 mm2
125   r14 synth     timing ECO   -0.241 ns   not read   not read  10           0 (router)  not read
126   r14 synth     timing ECO   see S36     see S36    see S36   15           0 (router)  1.505 mm2
S36   r14 synth     layout only  +0.189 ns   0.000 ns   0.066 ns  15           0 (deck)    1.505 mm2
127   r14 synth     timing ECO   see S38     see S38    see S38   2            0 (router)  1.509 mm2
S37   r14 synth     layout only  +0.236 ns   0.000 ns   0.060 ns  2            0 (deck)    1.509 mm2
S38   r14 synth     sign-off     +0.236 ns   0.000 ns   0.060 ns  2            0 (deck)    1.509 mm2
S39   cef977c       release      +0.363 ns   0.000 ns   0.058 ns  17           0 (deck)    1.471 mm2
128   r14 synth     timing ECO   see S40     see S40    see S40   2            0 (router)  1.509 mm2
S40   cef977c       release      +0.236 ns   0.000 ns   0.060 ns  2            0 (deck)    1.509 mm2
S41   6c23962       sign-off     +0.236 ns   0.000 ns   0.060 ns  2            0 (deck)    1.509 mm2
===== ============= ============ =========== ========== ========= ============ =========== ==================

The netlists are the synthesis of the RTL at the time given (UTC, on the day of the runs) or of the commit given. Runs 40, 47 and 65 are trial placements that are not in the committed flow (channel_overflow.rst lists all of runs 34 to 78). Run 32's overflow was first given as 1,344 tracks, the router's figure before its repairs; the column now holds the figure after them for every run from 32 on. Run 33 is run 32 after the timing ECO, and its overflow is run 32's, since the ECO routes only the nets it changes. "not read" marks a figure that the run's record does not give. Run S1 is ``make signoff`` on the main build at commit 57b0846, with the settings of run 29. Run S4 is ``make signoff`` at commit eb0d11a on run 33, whose GDS passed the kit's main DRC rules and LVS.

Runs 84 to 118 are the 135 MHz grade (runs/release_1_2.rst), on the synthesis of the patched RTL at 7.407 ns ("grade synth"). Their setup is core_clk's at the slow corner: at placement from the placed database with estimated wires, at global route from the flow's repair, and after the timing ECO from its last round, until a sign-off run reads it. Runs 93 and 94 are trials of the global route, from run 92's tree and with a lower routability target. S14 and S15 read the slack, electrical, clock and constraint checks of runs 87 and 89, S16 is the whole sign-off of run 92 with the record, S17 its crossings check alone, and S18 the slack, clock and electrical checks of run 95 (slack 63 of 63, clocks 36 of 36, electrical failed on four slews). S19, the whole sign-off of run 96, was cut off when the machine was replaced, and run 96's files went with it. Run 97 is ``make grade-layout`` at commit 5fe2141 on the new machine from an empty build folder; its stage figures equal run 96's (global route +0.134 ns, timing rounds +0.082 ns, overflow 12; the -0.092 ns given here before for global route is the tree stage's second repair), and S20 is its whole sign-off with the record (SIGNOFF PASS, 30 checks). S21 (release 1.0 on run 72), S22 (release 1.1 on run 83) and S23 (the grade on run 98) are the three release runs of one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone at ee5f072, each SIGNOFF PASS and equal to its record; run 98's final DEF and netlist are run 97's byte for byte.

Runs 99 to 103 stitch the grade's chains again in rows, so that no link goes round a macro's end. Run 99 is that change alone; S24, its whole sign-off, failed crossings on a configuration entry that the new chain ends no longer match, and the project's floorplan check failed on a return flop 68.49 um from its pin, so its record was not kept. Runs 100 and 101 are trials up to global route (spare clusters off every macro side, and upright channels 120 um wide), whose setup column is the global route's, and run 102 held the return flops from the tree stage on; none of the three is kept. Run 103 is run 99 with a return-register ECO after routing, and S25 its whole sign-off with the record (SIGNOFF PASS, 30 checks). S26 (release 1.0 on run 72), S27 (release 1.1 on run 83) and S28 (the grade on run 104) are the three release runs of one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone at 2dc4d0c, each SIGNOFF PASS and equal to its record; run 104's final DEF and netlist are run 103's byte for byte. The overflow of runs 99 to 103 is the router's after its repairs; its first routes are in release_1_2.rst. Runs 105 to 118 are trials up to global route after release 1.2, whose setup column is the global route's: the west column's pairs exchanged (105, 106), run 103's flow with the placer's second seed (107), the upright channels capped during global placement (108, 109) and, with the caps, the west column on the router's gcell grid (110, 111), strips beside the west column's top strip capped as well (112, 113), both (114, 115), and the chroma top strip turned to face north (116 to 118). Runs 119 to 121 are run 103's flow with the placer's seeds 3 to 5, to measure the spread of the committed floorplan's figure. None is kept; release_1_2.rst gives what each showed.

Run 122 is release 1.3's metal ECO (runs/release_1_3.rst): ``make metal-layout`` on run 103's routed database with the synthesis of release 1.3's copy ("metal synth"), which rewires one spare cell and routes five nets again, so its overflow is run 103's. S29 read the logic, timing, layout and project groups of run 122 and failed only its frozen check, on a start database that the sign-off could not open; S30 is the frozen check alone on the final DEF as start, and S31 the whole sign-off with the record (SIGNOFF PASS, 30 checks). S32 (release 1.0 on run 72), S33 (release 1.1 on run 83), S34 (the grade on run 123) and S35 (the metal ECO on run 124) are the four release runs of one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone at d8e0fde, each SIGNOFF PASS and equal to its record. Runs 123 and 124 rebuild runs 103 and 122 on a machine that no longer held their files, so they are compared with them by the records' figures, the rewiring log and a net-by-net comparison of the final DEFs, not byte for byte.

Runs 125 to 127 are release 1.4 (runs/release_1_4.rst), new layouts of the grade from the synthesis of the copy with the patches of releases 1.1, 1.3 and 1.4 ("r14 synth"). Run 125 is the first copy with release 1.2's grade flow, whose setup column is its last timing round's; runs 126 and 127 have the capture step that follows every single-load gate from a DOUT pin, and run 127 the copy with review row R1's fix. S36 and S37 read the layout, timing, power, DRC, LVS, equivalence and RTL checks of runs 126 and 127 before the bench patch was final (22 and 23 checks, all passed), and S38 is run 127's whole sign-off with the record. S39 (release 1.0 on run 72) and S40 (the grade on run 128) are the two release runs of one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone at cef977c, each SIGNOFF PASS and equal to its record; run 128's final DEF and netlist are run 127's byte for byte, and run 72's equal its recorded sums. S41 is run 127's whole sign-off with the record again, at 6c23962, whose grade bench calls each directed run from one place (runs/release_1_4.rst, Bench build); its 14 figures equal S38's.

The ECO runs read the synthesis of the patched RTL (eco/rtl.patch on the RTL of f6b9ea1) and start from run 72's routed database, whose global route they keep, so their overflow column is run 72's. Run S9 read only the frozen check of run 79, and S10 the frozen, equivalence, parasitics, electrical, slack, corners and clocks checks of run 81. S11 is the ECO's whole sign-off with the record on run 82. S12 (release 1.0 on run 72) and S13 (release 1.1 on run 83) are the two release runs of one ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone. Run 82 is ``make eco-layout`` in the main build at commit 3a7eb71, and run 83 the same from a fresh clone at commit 2d08639: both rebuilt run 72 and the ECO, and their final DEF and netlist of both layouts are byte for byte equal to each other. Runs 79 to 81 were made on a machine that was later replaced, so their files are gone.
