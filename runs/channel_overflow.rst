Channel and street overflow at global route
===========================================

These runs took the synthesis of the RTL at 18:05 UTC (66,909 cells before scan) through the flow to global route, with the outline and strip arrangement of run 12. They look for the cause of the overflow that run 12 left in the west upper (chroma) channel, the street and the luma column's upper channel, and try fixes for it. Overflow is split by region with ``scripts/route_regions.py``, as in runs 1 to 12. Two runs with the same settings gave the same placement and the same overflow to the track (runs 22 and 24, 23 and 25), so differences between runs come from the settings.

Cause
-----

The names of the flops in the congested gcells of runs 12 and 13 point at the strength unit. Its boundary-strength table (``table_uniform`` and ``table_lines``, 1,116 flops with ``edge_read_bs``) is a register file read through one wide mux, and the placer spread it over the street, the luma column's upper channel and the corridor under the notch:

.. code-block:: text

   table_lines    street x 1750-2500 um, y 0-500 um          256 flops
   table_uniform  street's north end and luma channel 1      460 flops

The mux's select and data wires then ran between these flops and the decision logic by the west pins, across the chroma channel's east mouth. A second cause is the tie cells of the SRAMs' tied pins (BIST inputs, bit masks and delay select, 2,352 cells with one pin each). When a channel was held empty, the placer left them outside it and each tie net crossed a mouth: run 14 stopped with 737 nets for 492 tracks across the luma channel's mouth.

Fixes
-----

- The strength table is placed as one group in a region of 600 um x 500 um by the decision logic (``flow/scripts/pre_global_place.tcl``). As a plain placement cluster (run 16) it packed itself into one corner and overflowed there by 1,270 tracks.
- The four strip channels are held to 10% density during global placement only. The hold is taken off before the capture rows are moved in, since the legalizer pushed them out of a held channel (run 14, 43 um average displacement against 9).
- Each tie cell that drives one SRAM pin is moved beside that pin, like the capture rows (``flow/scripts/pin_ties.tcl``).
- Metal3's global-route adjustment is 0.35 instead of 0.5 (run 23). Detailed routing still ended without violations.

Run 15 tried the new tree-stage hook on run 14's placement and was not routed. Two more changes made things worse and were withdrawn: a density cap on the street's north end up to the notch pushed the transposes into the corridor beside the notch (runs 19 and 20), and channels blocked outright during global placement (run 21) sent the luma rows' mux logic out of the channel, which then carried 3,709 tracks of overflow. A luma upper channel widened to 140 or 155 um (runs 19, 20) was tried only together with the street cap, so its own effect is not known.

Results
-------

Overflow in tracks, after the flow's repairs at global route. "Elsewhere" includes the upright pairs' channels (at most 28 tracks in any run). Run 14 stopped at global route, because more nets had to cross the luma channel's mouth than it had tracks.

===== ========================================= ======= ====== ============== ====================== =========
run   change                                    total   street corridors      channels               elsewhere
                                                               under, beside  W0, W1, E0, E1
===== ========================================= ======= ====== ============== ====================== =========
13    run 12's settings, new netlist            1,856   348    38, 2          34, 551, 2, 521        360
14    channels held to 10%                      stopped -      -              -                      -
16    tie cells by their pins, hold taken       2,122   111    433, 0         0, 20, 0, 285          1,273
      off after placement, table cluster
17    as 16 without the table cluster           1,613   610    55, 0          7, 335, 0, 495         111
18    table in a region                         1,856   199    1,015, 6       0, 24, 0, 370          242
19    street capped up to the notch, luma       6,209   169    322, 627       26, 224, 12, 2,565     2,264
      upper channel 140 um
20    as 19 with a 155 um channel               3,861   51     332, 633       0, 218, 0, 794         1,833
21    as 18 with the channels blocked           7,939   266    364, 694       9, 430, 3, 3,709       2,464
22    as 18 with the grid and pin fixes of      1,241   150    595, 4         0, 33, 0, 314          145
      the routed runs
23    as 22 with Metal3 adjusted by 0.35        384     37     149, 1         0, 1, 0, 171           25
===== ========================================= ======= ====== ============== ====================== =========

Run 23's placement settings are committed. Its chroma channel is down from 551 tracks to 1 and the street from 348 to 37, but the luma column's upper channel still overflows by 171 tracks at its mouth and the corridor under the notch by 149, so DR-11 is not met yet. About 460 nets cross that mouth (runs 16 and 18), against the router's count of 492 tracks, and their far ends are mostly at the street's north end, where the transposes stand. The committed flow (run 29 of the routed runs) adds 32 scan port buffers, and that small change moved the overflow to 916 tracks (street 88, corridor under the notch 479, chroma channel 5, luma upper channel 283), which shows how close to its limit the arrangement is.

Timing
------

Setup at the slow corner, with estimated parasitics, on the placed design before the tree and at global route:

===== ========================= ===================
run   placed, ideal clocks      global route
===== ========================= ===================
13    -4.30 ns                  -0.01 ns
18    -5.21 ns                  0.05 ns
22    -5.60 ns                  0.16 ns
23    -5.48 ns                  -1.26 ns (recovery)
===== ========================= ===================

The placed figure is a real path of the strength unit, about 27 gates from ``read_turn`` to ``edge_read_bs[8]``, made slow by three weak gates that each drive a long wire (0.13 to 0.18 pF, 1.1 to 1.4 ns each):

.. code-block:: text

   2    0.182    1.690    1.274    3.957 v _077031_/Y (sg13g2_nand2_1)
   2    0.134    1.747    1.334    6.220 ^ _097257_/Y (sg13g2_a22oi_1)

repair_design leaves them, since they break no slew or capacitance limit. The timing repair after the tree sizes and buffers them, and the path meets at global route. Run 23's figure at global route is a recovery path from ``test_mode`` through the reset bypass, which sign-off does not time in that form (see the routed runs).

Not done
--------

- Each setting was placed with one seed, so the table shows the effect of each setting on this netlist only.
- The luma column's upper channel and the corridor under the notch still overflow. Moving the transposes' write side nearer the luma mouth, or a third mouth for that channel, was not tried.

Runs on the netlist of commit f6b9ea1
-------------------------------------

Run 32 is the committed flow on the synthesis of commit f6b9ea1. Its global route ends with 1,344 tracks of overflow, all of it over the adjusted capacity and none over the free tracks, so DR-11 is still open. Runs 34 to 49 start from the same netlist and constraints and stop at global route. Each changes its own copy of the flow's settings. None of these settings is in the committed flow. The router's layer adjustments are the committed ones in every run, so the overflow compares with run 32's track for track.

Cause
~~~~~

Most of the overflow sits in a strip about 100 um wide between the northeast corner of the west column (x 1965 um, y 1077 um) and the notch's west edge (x 2015 um). Every wire from the street to the north turns there. It either runs west over the west column's top, where 159 um of horizontal tracks are free, or north past the notch through a gap 50 um wide. Run 32's tightest gcell is at that corner:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1958.4, 1080.0) (1987.2, 1108.8) um: 119% of what
   detailed routing can fill; 0.5% of the die is above 100%.

The street's north end under the notch (x 1985 to 2265 um, y 1077 to 1236 um) is the only area near the corner without a density cap. Cells cover 62% to 85% of its 100 um tiles, against the placer's target of 53%. The legalizer put those cells there. It takes the 30% caps on the street and on the corridor's dead end for full blockages and empties both areas. The post-placement hook already takes the strip channels' caps off for this reason, but not these two:

============================ ======================= =================
area                         after global placement  at global route
============================ ======================= =================
street below the columns'    1,081                   0
tops
corridor's dead end          492                     0
street's north end under     1,386                   2,091
the notch
============================ ======================= =================

In run 43 we followed the 446 cells that global placement had put in the dead end. 401 of them moved more than 50 um in the detailed placement step, and none in the steps before it.

We gave each unnamed gate the unit of most of its neighbours. Of the 2,091 cells at the street's north end, 1,668 then belong to the transpose, 282 of them above-row flops (``u_filter.u_transpose.above_rows``, 1,024 flops in all), and by the same rule 363 more are gates of the luma strips' read data. The above rows are loaded from the four luma strips' capture rows and read by the gather and above-data multiplexers of the rest of the transpose, so their wires run both to the street and to the north. By the router's guides, 1,081 nets pass the box x 1960 to 2020 um, y 1080 to 1230 um. Of these, 560 have an end inside it and 593 run from transpose to transpose.

The east column's upper channel overflows at its mouth for the same reason. Between the post-placement hook and global route, 346 cells were moved into the channel, 156 of them out of the street. Among them are 121 AND gates on the luma read data and 29 above-row flops. At global route 454 nets passed the mouth, where the router counts about 539 tracks (GRT-1285 in run 34).

The placer saw none of this. Its own routes ended with the top 1% of gcells at its target (1.0), but they hold no clock tree, scan chain or repair buffer, and they carry 5.86 m of wire against 8.62 m at global route.

Runs
~~~~

Overflow in tracks, from the router's congestion report, split by ``scripts/route_regions.py``. "Elsewhere" includes the upright channels. Runs 34 and 35 stopped at global route (GRT-0116), and run 35's report lists only 20,000 gcell edges, so it is not split.

===== ========================================= ======= ====== ============== ====================== =========
run   change                                    total   street corridors      channels               elsewhere
                                                               under, beside  W0, W1, E0, E1
===== ========================================= ======= ====== ============== ====================== =========
32    committed flow                            1,344   110    696, 24        0, 0, 0, 235           279
34    street's north end held to 30%, x 1900    4,750   1,202  148, 228       44, 992, 0, 1,041      1,095
      to 2265 um up to the notch                stopped
35    above-row flops in a region in the        126,905 -      -              -                      -
      corridor, its cap taken off               stopped
36    upper luma strip turned to face the       5,885   604    1,046, 16      0, 1, 0, 1,484         2,734
      corridor
37    layer adjustments for placement only of   1,726   143    772, 31        1, 3, 0, 476           300
      0.75, 0.5, 0.3 and 0.3 (Metal2 to 5)
38    corner held to 50%, x 1925 to 2050 um     2,066   145    620, 136       0, 21, 0, 843          301
39    placer's routability target 0.85          610     29     354, 24        0, 0, 0, 74            129
40    routability target 0.75                   449     25     211, 2         0, 0, 0, 143           68
41    as 40, above-row flops held over the      7,464   631    2,274, 533     428, 376, 0, 815       2,407
      west column, west of x 1925 um
42    routability target 0.65                   1,422   307    317, 12        142, 330, 0, 61        253
43    as 40, placement ends at 5% density       445     25     200, 4         0, 0, 0, 138           78
      overflow
44    as 40 with the placer's seed 2            247     14     95, 0          0, 0, 0, 127           11
45    street's and dead end's caps taken off    941     62     554, 26        0, 0, 0, 0             299
      after global placement
46    as 45 with routability target 0.75        442     27     204, 8         0, 0, 0, 0             203
47    as 46 with the placer's seed 2            70      5      47, 0          0, 0, 0, 0             18
48    committed flow with the placer's seed 2   1,157   72     554, 15        1, 0, 0, 346           169
49    as 46 with the placer's seed 3            91      15     59, 2          0, 0, 0, 0             15
===== ========================================= ======= ====== ============== ====================== =========

Every change made at the corner itself moved the problem. A cap on the street's north end (run 34) sent its cells into the mouths of both upper channels, and a milder one (run 38) packed them just east of it. The above rows belong beside the rest of the transpose. Held in the corridor (run 35), 1,892 nets had to enter it across 565 tracks, and held west of the corner (run 41) they left 7,464 tracks. Turning the upper luma strip to face the corridor (run 36) left 1,484 tracks at its channel's mouth and added 1,046 in the corridor.

Two changes address the causes above and help. With a routability target below 1.0 (global placement's ``-routability_target_rc_metric``, given in ``GLOBAL_PLACEMENT_ARGS``) the placer swells cells where its routes pass that share of the tracks, which leaves room for the wires that come after it. At 0.85 and 0.75 the overflow fell to 610 and 449 tracks, and at 0.65 it rose again to 1,422 with a setup miss at global route. Taking the street's and the dead end's caps off after global placement (run 45) kept 1,175 cells in the street and 426 in the dead end and cleared the east upper channel. It cut the street's north end to 1,587 cells but left 554 tracks at the corner. Together they gave 442, 70 and 91 tracks with three seeds (runs 46, 47 and 49), none of them in the strip channels. Run 47's tightest gcell is still the west column's corner, now at 98%:

.. code-block:: text

   [INFO GRT-9011] Tightest area (1958.4, 1080.0) (1987.2, 1108.8) um: 98% of what
   detailed routing can fill; 0.0% of the die is above 100%.

The placer's seed alone moved run 40's 449 tracks to 247 (run 44) and run 46's 442 to 70 (run 47), so differences of a few hundred tracks between these runs are within what one seed shows. The committed flow itself gave 1,157 tracks with seed 2 (run 48). With either seed the two changes took most of the overflow away, from 1,344 to 449 and 442 tracks with the default seed and from 1,157 to 247 and 70 with seed 2.

Timing
~~~~~~

Worst setup slack and total negative slack at the slow corner from the flow's own reports: after detailed placement with ideal clocks, before timing repair (``3_detailed_place.rpt``), and at global route after its repairs (``5_global_route.rpt``).

===== ======================= =======================
run   placed                  global route
===== ======================= =======================
32    -6.25 ns (-366.2 ns)    0.64 ns (0.0)
34    -4.99 ns (-360.1 ns)    stopped
35    -5.53 ns (-553.2 ns)    stopped
36    -5.05 ns (-309.9 ns)    -0.62 ns (-1.85 ns)
37    -6.29 ns (-628.0 ns)    0.32 ns (0.0)
38    -5.43 ns (-388.4 ns)    0.62 ns (0.0)
39    -5.99 ns (-357.8 ns)    0.63 ns (0.0)
40    -5.78 ns (-307.6 ns)    0.64 ns (0.0)
41    -8.17 ns (-741.7 ns)    -1.18 ns (-17.74 ns)
42    -6.01 ns (-777.3 ns)    -0.84 ns (-7.20 ns)
43    -5.42 ns (-296.9 ns)    0.57 ns (0.0)
44    -5.89 ns (-356.7 ns)    0.68 ns (0.0)
45    -5.80 ns (-366.1 ns)    0.52 ns (0.0)
46    -5.76 ns (-334.8 ns)    0.53 ns (0.0)
47    -5.91 ns (-368.7 ns)    0.53 ns (0.0)
48    -5.22 ns (-184.4 ns)    0.44 ns (0.0)
49    -5.60 ns (-790.7 ns)    0.49 ns (0.0)
===== ======================= =======================

The runs that lowered the overflow kept setup at global route within 0.12 ns of run 32's. Runs 36, 41 and 42 missed it.

No run reached zero overflow, so DR-11 is still open. What is left in runs 46 and 47 lies at the west column's northeast corner, and in run 44 also at the east upper channel's mouth.

Not done
~~~~~~~~

- No run was detail-routed, so it is not known whether 70 to 449 tracks over the adjusted capacity still route without violations, as run 32's 1,344 did.
- Most settings were placed with one seed. The routability target of 0.75 and the committed flow had two seeds each, and run 46's settings three. A difference of a few hundred tracks between two single runs may come from the seed alone.
- Layer adjustments that differ between placement and global route were tried in one direction only, heavier for the placer (run 37).
- The cells still packed at the corner were not named run by run after run 39.
- Hold slack, the scan chains' order after the changed placement and the sign-off checks were not looked at.
- The Metal5 straps over the corner were left in place. Taking them out, as over the strip channels, would give the corner horizontal tracks but was not tried, because its effect on the IR drop would need a new analysis.
- A third mouth for the east upper channel, the top's pins near the notch and a change of the outline, which would widen the gap beside the notch, were not tried.

Runs on the street opened north
-------------------------------

Runs 50 to 70 start from the netlist of commit f6b9ea1, as runs 34 to 49 did, and stop at global route. Each idea ran with three placer seeds (the default, 2 and 3). The committed flow of commit d6fc5d1 has the settings of runs 65 to 67.

Repeatability
~~~~~~~~~~~~~

Run 47 read 70 tracks, and its rerun from the floorplan 82. Both figures come from the same global route. The router's log reports the overflow after the first route (70 in run 47, 1,344 in run 32) and again after each of the flow's repairs at global route, and the last figure (82 in run 47, 1,401 in run 32) is what detailed routing starts from. Run 47's settings, run twice more at four threads, gave the same databases at every stage, byte for byte, and 70 and 82 tracks again. The regions below are now split for both figures, and the text quotes the one after the repairs.

Arrangement
~~~~~~~~~~~

Runs 34 to 49 put the overflow at the street's north end under the notch, where every wire from the street to the north turned through the 50 um gap beside the notch corner. The east column now starts at the notch's west edge instead of the die's east edge, and the west column and the upright pairs move west by the same 270 um, so that the whole street opens north beside the notch. The 270 um strip east of the east column and the corridor over it are dead ends: a cell there sends every wire west past the notch corner, through gcells that the notch cuts. They carry no cells (hard placement blockages). The notch corner's last gcell also overflowed on the return pins of the notch's south edge (runs 57 and 58, one track), so all 65 return pins stand on the notch's west edge.

The west region lost 270 um of width. With 80 um upright channels and an 86 um gap between staging and pair buffers it overflowed there (runs 50 to 55, up to 33 tracks in an upright channel), and with 100 um and 200 um it did not (runs 56 to 58). The strength table's region had to move west of the pairs and stood against their halo (tightest gcell 102% to 107% in runs 59 to 64), so its east edge is at 300 um. The return register has a region beside its pins.

Runs
~~~~

Overflow in tracks after the flow's repairs at global route, from the router's congestion report, split by ``scripts/route_regions.py``. "Corridors" is under and beside the notch. The first figure of each run, before the repairs, is within a few tracks of this one except in runs 51 to 53.

===== =========================================== ======= ====== ========= ======================== ========= ==========
run   change                                      total   street corridors channels W0, W1, E0,     elsewhere setup at
                                                                           E1, upright 0, 1                   global
                                                                                                              route
===== =========================================== ======= ====== ========= ======================== ========= ==========
32    committed flow before                       1,401   -      -         -                        -         0.64 ns
47    run 46 with seed 2                          82      -      -         -                        -         0.53 ns
50    street opened north, east strip blocked     27      8      3, 0      0, 0, 0, 0, 6, 4         6         0.53 ns
51    as 50, seed 2                               60      7      1, 0      0, 0, 0, 0, 22, 16       14        0.65 ns
52    as 50, seed 3                               67      2      5, 0      0, 0, 0, 0, 33, 13       14        0.51 ns
53    table region 310 x 500 um                   41      2      1, 0      0, 0, 0, 0, 19, 10       9         0.58 ns
54    as 53, seed 2                               16      0      0, 0      0, 0, 0, 0, 0, 2         14        0.43 ns
55    as 53, seed 3                               67      0      8, 1      0, 0, 0, 0, 4, 10        44        0.48 ns
56    upright channels 100 um, gap 200 um         24      11     1, 0      0, 0, 0, 0, 0, 0         12        0.51 ns
57    as 56, seed 2                               7       0      1, 0      0, 0, 0, 0, 0, 0         6         0.50 ns
58    as 56, seed 3                               7       0      1, 0      0, 0, 0, 0, 0, 0         6         0.38 ns
59    return pins on the notch's west edge        8       4      0, 0      0, 0, 0, 0, 0, 0         4         0.59 ns
60    as 59, seed 2                               12      0      2, 0      0, 0, 0, 0, 0, 0         10        0.59 ns
61    as 59, seed 3                               21      0      7, 0      0, 0, 0, 0, 2, 0         12        0.37 ns
62    corridor over the east column blocked       10      6      0, 0      0, 0, 0, 0, 0, 0         4         0.47 ns
63    as 62, seed 2                               12      5      0, 0      0, 0, 0, 0, 0, 0         7         0.41 ns
64    as 62, seed 3                               21      16     0, 0      0, 0, 0, 0, 1, 0         4         0.47 ns
65    table region to 300 um, return register     12      10     0, 0      0, 0, 0, 0, 0, 1         1         0.48 ns
      region, soft blockages at the west
      column's top corners (committed)
66    as 65, seed 2                               36      15     1, 0      0, 0, 0, 0, 0, 1         19        0.48 ns
67    as 65, seed 3                               13      10     0, 0      0, 0, 0, 0, 3, 0         0         0.35 ns
68    as 65 without the corner blockages, the     22      12     0, 0      0, 0, 0, 0, 7, 0         3         0.54 ns
      west column's east edge on the router's
      gcell grid
69    as 68, seed 2                               57      29     6, 0      0, 0, 0, 0, 3, 0         19        0.38 ns
70    as 68, seed 3                               10      3      0, 0      0, 0, 0, 0, 3, 0         4         0.54 ns
72    as 65 with each return flop set level with  17      14     1, 0      0, 0, 0, 0, 0, 0         2         0.55 ns
      its pin after global placement, 20 um from
      the notch (committed, commit 6be6235)
78    as 72 at 40 um from the notch, default      7       6      0, 0      0, 0, 0, 0, 0, 0         1         0.64 ns
      seed (quoted as run 72 in the message of
      commit 18b4d0d)
73    as 72 at 40 um from the notch, seed 2       18      9      0, 0      0, 0, 0, 0, 0, 1         8         0.47 ns
74    as 72 at 40 um from the notch, seed 3       28      14     1, 0      0, 0, 0, 0, 12, 0        1         0.64 ns
75    as 72 with the 1,024 above-row flops in a   974     188    187, 7    0, 0, 0, 0, 17, 0        575       0.39 ns
      region at the street's north end
76    as 75, seed 2                               1,115   366    178, 24   0, 0, 0, 0, 49, 6        492       0.31 ns
77    as 75, seed 3                               765     114    123, 3    0, 0, 1, 0, 29, 9        486       0.38 ns
===== =========================================== ======= ====== ========= ======================== ========= ==========

Setup at detailed placement, before the repairs, was -2.2 to -6.5 ns in these runs against -6.25 ns in run 32, and every run met setup at global route.

What is left
~~~~~~~~~~~~

The corner under the notch is clear in runs 62 to 70 but for runs 66 and 69 (1 and 6 tracks). What remains lies in the street at the west column's northeast corner (x 1,692 to 1,786 um, y 1,058 to 1,080 um), 3 to 29 tracks over the runs with the corridor blocked. The congestion report names transpose flops, clock nets and the chroma strips' read data there: the strip buses run up the street along the column's east edge and turn west over its top to the transpose, whose cells stand 400 to 600 um west of the notch corner. The gcell by the corner has 8 tracks where its neighbours have 15 to 17, since the column's edge cuts it. Soft blockages at the corner (runs 65 to 67), the column's edge on the router's gcell grid (runs 68 to 70) and the transpose's above rows held at the street's north end (runs 75 to 77) did not clear it. The last made it far worse (765 to 1,115 tracks), since the above rows' reads then crossed the corner from the other side, to the gather logic north of the west column. DR-11 stays open as the project's own row ``channel_overflow`` with 17 tracks in run 72, the committed flow.

Run 72 is the committed flow at commit 6be6235. Its global route is the first one of the committed settings to be taken further: detailed routing ended with no violation, as in run 71 (commit d6fc5d1, the return flops in their region only).

Not tried: a wider street at the cost of the west region, and a transpose split so that its gather logic stands at the street's north end with the above rows.
