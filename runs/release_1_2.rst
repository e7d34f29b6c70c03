Release 1.2: the 135 MHz grade
==============================

Release 1.2 is the function of release 1.1 closed at 135 MHz (core_clk 7.407 ns) as a new layout from synthesis, with the outline, pins and macros of release 1.1 and 629 spare cells. Its configuration is signoff/kiowa_dbf_135.toml, its constraints are in flow/grade/sdc and its flow variant is ``grade`` (flow/grade/config.mk), built by ``make grade-layout`` into ``build/grade``. No input of a 1.0 or 1.1 stage changed, so ``make`` still rebuilds runs 72 and 83.

Synthesis
---------

The patched copy of release 1.1 was synthesized with the frozen script at 7.407 ns. The script reads ``flow/sdc/func.sdc`` from its working folder, so it runs in ``build/grade/sdc_root``, where that name is a link to the grade's constraints.

=================================== ============= =============
figure                              1.1 (8.333)   grade (7.407)
=================================== ============= =============
cells                               67,143        68,012
registers                           12,793        12,793
area with macros, um2               2,687,228     2,697,550
synthesis estimate of the miss      none          0.14 ns
=================================== ============= =============

Runs
----

Setup is core_clk's at the slow corner. "Placed" is read on the placed database with the layout constraints and estimated wires, before the tree, with the SRAM branch's planned 1 ns advance as latency on the macro clock pins. "After the rounds" is the last timing round's own extraction. Overflow is the global router's after its repairs.

===== ================================================================ =============== ================ ========= ==================================
run   change                                                           placed WNS,     after the rounds overflow  result
                                                                       TNS                                        
===== ================================================================ =============== ================ ========= ==================================
84    grade constraints and timing-driven placement                    -0.458, -19.8   not routed       not read  SRAM reads 800 um from their macros
85    as 84 without timing-driven placement                            -2.338, -145.4  not routed       not read  placement only
86    as 84 with the placer's DOUT buffers moved to their pins         -0.553, -4.2    not routed       not read  only five strength-table bits miss
87    run 86 to the final layout                                       as 86           -0.111           12        S14: setup -0.065 ns, 10 SRAM input
                                                                                                                  slews over the macros' limit
88    the SRAM branch's latency taken off once the tree is built       as 86           -0.056           10        read paths alone miss; not signed
89    spare cells, later clocks on the capture flops                   not read        -0.191           14        S15: setup -0.037 ns, electrical
                                                                                                                  28 of 28
90    handshake bound 7.4 ns                                           not read        +0.034           14        not signed
91    pair counter moved beside the writer's port register             not read        -0.466           16        withdrawn
92    later clock on the pair counter in place of the move             -0.350, -2.9    +0.109           15        S16: crossings and clock-pin slew
                                                                                                                  fail, all else passes; S17
93    run 92's tree, global route with 100 congestion iterations       not read        not routed       15        no change
94    routability target 0.70 in place of 0.75                         not read        not routed       15        worse at global route (-0.297)
95    two buffers for the later clocks, a weak one and a strong one    not read        +0.134           not read  S18: four data slews at 1.005 to
                                                                                                                  1.009 ns
96    repair aims 10% under the slew bar                               -0.347, -3.9    +0.082           12        S19, cut off
97    run 96 rebuilt at 5fe2141 from an empty build folder             -0.35, -3.87    +0.082           12        S20: SIGNOFF PASS
99    chains stitched again in 60 um rows                              -0.35, -3.69    +0.166           7         S24: crossings and the floorplan
                                                                                                                  check fail
100   as 99, spare clusters kept 40 um off every side of a macro       -0.35, -2.97    not routed       12        first routes 17,880 tracks
101   as 99, upright pairs' channels 120 um wide                       -0.47, -8.38    not routed       10        worse placed timing
102   as 99, return flops held FIRM from the tree stage on             -0.35, -3.69    +0.112           15        not signed off
103   as 99, return flops beyond 60 um moved back by an ECO after      -0.35, -3.69    +0.166           7         S25
      routing
===== ================================================================ =============== ================ ========= ==================================

What each step found and fixed:

- Run 84. Timing-driven placement buffered the long DOUT wires before the capture rows were moved to their macros, and those buffers stayed where the wires had been. The read into ``u_filter.g_above[2]`` then ran through an inverter pair 800 um out (0.17 pF, 0.72 ns). flow/grade/scripts/capture_buffers.tcl moves each buffer and inverter that sits alone on a DOUT net beside its pin (1,184 cells in run 86).
- Run 85 shows why the grade places for timing: without it the placed slack was -2.34 ns.
- Run 87. The SRAM branch's latency, set for placement, stayed in the tree stage's session, so the tree and global-route repairs timed the macro clock pins as ideal (CTS-0940). Every SRAM hold fix then fell to the timing rounds, which put 511 delay cells at the pins, and ten of them drove the inputs of ``g_pair_buffer[1]`` with slews up to 0.84 ns against the macro's 0.595 ns. The constraints now take the latency off when they are read again with the tree built (run 88: 48 pads).
- Runs 87 and 88. The SRAM branch reaches the macros 0.4 to 0.6 ns before the register leaves, not the planned 1 ns. The tree builder gives it seven levels from group 0's mux (1.11 ns to ``g_above[4]``) against nine for the register tree. The reads missed by up to 0.111 ns, while the capture flops pass their data on with 0.77 ns or more to spare. flow/grade/scripts/capture_skew.tcl puts a buffer in front of the capture flops of each leaf after the tree, which takes them 0.3 to 0.4 ns later (run 89: 200 leaves). The worst read in run 92 has +0.129 ns with the flow's parasitics.
- Run 89. Chain 13 begins on a register-domain spare flop, and in func its scan input is timed against core_clk, so the path falls under the handshake's bound from core_clk to reg_clk. With the input delay counted from the mean clock arrival (2.35 ns), 7.0 ns left 0.65 ns inside the block and it missed by 0.096 ns. The bound is now 7.4 ns, still under one core_clk period.
- Run 89 also missed at sign-off on ``ref_ready`` into the writer's pair counter (-0.037 ns in S15), which the rounds had read as +0.034 ns. The counter's only reader is the register file, so the placer left it in the northwest, 1.8 mm from the reference port, and its leaf came 0.33 ns before the mean arrival that the input counts from. Moving the counter beside the writer's port register (run 91) put it on a leaf 0.7 ns before the mean and made it worse (-0.466 ns). Run 92 keeps run 90's placement and gives the counter's flops the same later clock as the capture flops. The counter feeds only itself and the register file's bounded read.

- S16, the whole sign-off of run 92, passed 28 checks and failed two. In crossings, chain 12 ends on ``u_regs.held_data``, a register-domain flop, whose scan output is timed against core_clk in func, so the check found held data leaving the register domain with no qualifier. The grade's configuration now lists it as a crossing of scheme ``other``, with the reason that scan_en holds every scan mux in func and nothing samples the scan outputs, and S17 (crossings alone on run 92) passed 9 of 9. In clocks, the single ``sg13g2_buf_1`` in front of each leaf of later clocks left 301 clock pins at up to 271 ps at the typical corner, against 150 ps. Run 95 puts a ``sg13g2_buf_4`` after it, and S18 passed clocks 36 of 36.
- S18 failed electrical on four data pins at 1.005 to 1.009 ns against the 1.0 ns bar, on nets that the flow had repaired to the bar itself with its own estimates. Run 96 repairs to 10% under the bar (``SLEW_MARGIN``).
- Run 99. Release 1.0's chain step snakes each chain through its band in 60 um upright strips. The SRAMs obstruct Metal1 to Metal4, so where a strip crosses a macro column it joins two flops on either side of a macro, and that link runs round the macro's end, through the channel mouths and round the west column's corners, where the overflow stands. flow/grade/scripts/scan_order.tcl, sourced after release 1.0's post-placement steps, stitches each chain again in 60 um rows from the north, west to east and back, with the same flops, group and ports and the same rule for the last flop. Its count of links whose two L-shaped routes both run upright through a macro fell from 143 to 2 in run 99's placement. Run 99 was made first in a trial folder and then in the main build, with the same figures. What it did to the global route is under Global route.
- S24, the whole sign-off of run 99 with the record, passed 29 checks and failed crossings. Its one failed item was the configuration's entry for ``u_regs.held_data`` onto the scan outputs, written for the chain 12 of run 92 that ended on that flop. No chain in rows ends there, so the entry matched no crossing, and it is taken out. The project's floorplan check then failed on ``u_recon.return_data[60]``, 68.49 um from its pin against 60 um: after detailed placement it stood level with its pin (y 1,568.70 um), and the tree stage moved it to y 1,508.22 um (run 97: 1,561.14 um throughout). The tree stage's repair moves cells along late paths and off the supply rails that sag most; which of the two moved it was not traced.
- Run 102 held the 65 return flops FIRM from the tree stage on. The flop stayed beside its pin, but the tree stage's repairs then ran differently and the global route ended with 15 tracks (Global route), so the change was not kept.
- Run 103 keeps run 99's stages and puts flow/grade/scripts/eco_return.tcl ahead of the timing rounds: on the routed database each return flop farther than 60 um from its pin is set level with it again and legalized with every other cell locked, and only its nets are routed again. It moved one flop, to 28.77 um from its pin, routed 6 nets again with no violation, and the rounds ended as in run 99 (+0.166 ns in func at slow).

Stage slack against release 1.1
-------------------------------

Release 1.1 keeps run 72's stages, so its column is run 72's. The tree and global-route figures are the repair's own, with estimated wires.

===================================== ==================== ==================== ====================
stage                                 run 72 (8.333 ns)    run 97 (7.407 ns)    run 103 (7.407 ns)
===================================== ==================== ==================== ====================
placed, ideal clocks                  -3.271 ns            -0.35 ns             -0.35 ns
after the tree stage's first repair   +0.395 ns            -0.327 ns            -0.350 ns
after its second, with later clocks   no second repair     -0.092 ns            -0.109 ns
after global route's repair           +0.546 ns            +0.134 ns            +0.109 ns
after the timing rounds               not recorded         +0.082 ns            +0.166 ns
sign-off, func, slow                  +0.363 ns (S7)       +0.136 ns (S20)      +0.178 ns (S25)
===================================== ==================== ==================== ====================

The figures are the flow's own reports and logs: placed from its detailed placement report, which gives two decimals (run 96 read -0.347 ns there with a timing script that is not in the repository); the tree stage's two repairs from their closing lines in 4_1_cts.log; global route from the stage's closing figure in 5_1_grt.json; the rounds from the last round in func at slow. Until this record, the row after global route held -0.092 ns for run 97, which is the tree stage's second repair: global route's own repair ended at +0.134 ns. Run 72 placed without timing-driven mode and with the 2.5 ns slew limit of the Liberty, so its placed figure says little, and its tree stage has one repair. In runs 96, 97 and 103 the worst path at the tree stage is ``ref_ready`` into the pair counter. The first repair runs before the later clocks are added, and the rounds repair what is left on extracted wires.

SRAM paths, placed and routed
-----------------------------

The plan's advance of 1 ns is set as latency on the macro clock pins before the tree (flow/grade/sdc/layout.sdc). Slow corner, worst of each kind:

=========================== ============== ============== ============== ============== ============== ==============
path                        run 92 placed  run 92 routed  run 96 placed  run 96 routed  run 103 placed run 103 routed
=========================== ============== ============== ============== ============== ============== ==============
into an SRAM (``A_DIN``)    +2.991 ns      +3.757 ns      +3.046 ns      +3.465 ns      +3.153 ns      +3.943 ns
SRAM read into its capture  +0.564 ns      +0.129 ns      +0.562 ns      +0.368 ns      +0.564 ns      +0.291 ns
=========================== ============== ============== ============== ============== ============== ==============

Routed figures are the flow's final parasitics in func. The figures of runs 92 and 96 were read with a timing script that is not in the repository. Run 103's come from ``make grade-sram-paths`` (scripts/sram_paths.tcl), which times the placed database with the layout constraints, ideal clocks and placement's wire estimates, and the final database with the func constraints, propagated clocks and the flow's ``6_final.spef``, one database a session at the slow corner. Its worst paths are ``u_filter.above_data_in[39]`` into ``g_above[0]``'s ``A_DIN[39]`` placed and ``above_data_in[36]`` into ``A_DIN[36]`` routed, and the reads of ``g_above[5]``'s ``A_DOUT[26]`` placed and ``g_above[0]``'s ``A_DOUT[12]`` routed, each into its capture flop. The script stops with an error on a database with unplaced cells, on a routed reading of a database without wires and on a SPEF that it cannot read; each of the three was run once on such an input (the floorplan database, the placed database, a missing file) and failed. In run 103 the inputs gained 0.79 ns from placement to routing and the reads lost 0.27 ns. The routed advance is 0.4 to 0.6 ns, so placement read the SRAM inputs about 0.5 ns too short and the reads about 0.5 ns too long, and the later capture clocks give back part of the read's loss: 0.3 to 0.4 ns with one weak buffer (run 92) and about 0.25 ns with the pair of run 96, whose capture flops are clocked 2.32 to 2.72 ns after the clock pin.

Global route
------------

Runs 96 and 97 overflow by 12 tracks after the flow's repairs, split by scripts/route_regions.py: street 6, elsewhere 6 (run 92: 15, with 3 in the upright channels). Every overflowing gcell edge has one to three tracks too many against the adjusted capacity, and the router reports free tracks on all of them. The street's share is at the west column's northeast corner, as in run 72 (17 tracks). Two attempts were made in this grade: 100 congestion iterations in place of 30 on run 92's tree (run 93) left the router at 15 tracks, the same sequence pass for pass, and a routability target of 0.70 in place of 0.75 (run 94) left 15 tracks and worse slack at global route (-0.297 against -0.192 ns). Detailed routing ended with no violation in every grade run.

Runs 99 to 103 take the scan chains off the macros' ends (flow/grade/scripts/scan_order.tcl). The router's overflow, in tracks, after its first routes and after the flow's repairs:

===== ================================================ ============ ============= ============================
run   change                                           first routes after repairs split by route_regions.py
===== ================================================ ============ ============= ============================
97    release 1.0's chain order                        23,932       12            street 6, elsewhere 6
99    chains in rows                                   19,280       7             as run 103
100   as 99, spares 40 um off every side of a macro    17,880       12            not split
101   as 99, upright channels 120 um wide              19,474       10            not split
102   as 99, return flops FIRM from the tree stage on  16,361       15            not split
103   as 99, return flops moved back after routing     19,280       7             street 2, upright channels 3,
                                                                                  elsewhere 2
===== ================================================ ============ ============= ============================

The rows cut the first routes' overflow by 19% to 32% in every run. After the repairs the residue moved between 7 and 15 tracks with changes that touch neither the rows nor the congested spots, and in every run it stood at the same three places: along the west column's northeast corner (x 1,685 to 1,714 um, y 1,073 to 1,181 um), where the macro covers 3 um of the corner gcell and leaves it 8 tracks; west of decision1's southwest corner, at the decision channel's west mouth (x 886 to 907 um, y 338 to 346 um); and in the upright pairs' channels, in all runs in the staging pair's (x 468 to 561 um, y 655 to 785 um) and in runs 99 and 103 also at one edge of the pair buffers' (y 1,627 um). Run 100 kept the spare clusters 40 um off every side of a macro and not only off its pin edges, since the cluster ``spare_3_1`` stands at the decision mouth's corner: 12 tracks. Run 101 widened the upright pairs' channels from 100 to 120 um: the staging channel's spot moved north with the macros, 10 tracks, and placed slack fell to -0.47 ns. Neither was kept. The grade keeps run 103 at 7 tracks, and DR-11 stays open with that figure. Every overflowing gcell edge in these runs is 1 to 3 tracks over the adjusted capacity, and the router reports free tracks on all of them.

Runs 105 to 118 were trials up to global route after release 1.2, each in a clone of commit cc8e05b under the build cache with the grade's synthesis copied in, to see whether a change to the floorplan clears what run 103 leaves. A clone of bdc5ecb, whose flow is the same, gave run 103's figures again with the committed flow (19,280 tracks at the first routes, 7 after the repairs). The scripts of the trials are not in the repository, and none of them was kept.

First, the nets at run 103's overflowing gcell edges were traced to their drivers and loads on its global-route database. At the decision channel's west mouth they are the filter's ``above_data_in`` register, which the placer leaves west of the decision strips beside its source, the staging capture rows, and whose 64 nets each run north along the column's west edge to the chroma channel and on to the luma strips; the decision unit's SRAM write data, whose drivers stand 700 to 1,700 um west of their flops; and the decision strips' read data on its way to the decision logic west of the column. At the west column's northeast corner they are the chroma strips' read data, addresses and scan enables between the chroma channel and the transpose rows just north of the column. In the staging channel they are the staging write data, whose flops stand north of the pair and whose nets run down the channel to their pins, scan-enable and reset nets whose loads lie 400 um apart along the channel, and decision registers that the placer had put inside the channel.

===== =================================================== ============ ============= ================ ==========
run   change                                              first routes after repairs placed WNS, TNS  setup at
                                                                                                      global route
===== =================================================== ============ ============= ================ ==========
105   the west column's pairs exchanged: decision strips  23,664       320           -0.835, -9.49    +0.241 ns
      on top, chroma strips below
106   as 105, the placer's seed 2                         21,897       205           -0.594, -24.53   +0.355 ns
107   run 103's flow, the placer's seed 2                 22,386       6             -0.433, -1.91    +0.128 ns
108   upright channels capped at 10% during global        14,840       25            -0.412, -3.48    +0.113 ns
      placement, as the strip channels are
109   as 108, the placer's seed 2                         15,270       14            -0.603, -3.17    -0.012 ns
110   as 108, the west column 3.36 um further west, so    13,224       15            -0.452, -6.33    +0.199 ns
      that both its edges lie on the router's gcell grid
111   as 110, the placer's seed 2                         16,192       20            -0.375, -1.56    +0.218 ns
112   as 108, with 40 um strips beside the west column's  13,903       12            -0.419, -2.30    +0.082 ns
      top strip capped at 50% during global placement
113   as 112, the placer's seed 2                         13,817       10            -0.532, -4.33    +0.098 ns
114   as 112, the west column on the gcell grid           13,532       22            -0.351, -1.03    +0.422 ns
115   as 114, the placer's seed 2                         16,525       9             -0.502, -4.72    +0.060 ns
116   the chroma top strip turned (MX) so that its pins   21,801       24            -0.514, -5.81    -0.365 ns
      face north, to the transpose rows that read it
117   as 116, with the upright channels capped as in 108  19,224       45            -0.455, -2.74    +0.264 ns
118   as 117, the placer's seed 2                         15,148       24            -0.482, -2.48    +0.119 ns
119   run 103's flow, the placer's seed 3                 18,389       6             -0.570, -1.68    +0.103 ns
120   run 103's flow, the placer's seed 4                 19,722       13            -1.070, -33.27   +0.075 ns
121   run 103's flow, the placer's seed 5                 19,302       17            -1.166, -13.28   +0.056 ns
===== =================================================== ============ ============= ================ ==========

The seed is the global placer's ``-random_seed``, given in ``GLOBAL_PLACEMENT_ARGS``; the same seed given to the tool in the environment changed nothing. What each trial showed:

- Runs 105 and 106 put the decision strips beside the decision logic and the chroma strips beside the ``above_data_in`` register. The band between the pair buffers and the west column's top then overflowed by 200 to 320 tracks, and placed slack fell to -0.84 and -0.59 ns.
- Runs 103 and 107 differ only in the seed: 7 and 6 tracks. In run 107 the staging channel and the west column's northeast corner remain, and the decision mouth is clear.
- Runs 108 and 109 keep decision logic out of the upright channels until global placement ends, as 1.0 does for the strip channels. The first routes fell by 23% and 21%, and the staging channel's spot was gone with both seeds, but the residue grew at the west column's corners and at the decision mouth, where the capacity of a gcell that a macro edge cuts (8 tracks at the northeast corner, 1 to 4 beside the staging strips' outer edge) stood out.
- Runs 110 and 111 add the west column on the gcell grid, which gives the northeast corner's gcell its 17 tracks. That gcell was then clear, and the residue moved into the halo beside it and to the column's northwest corner.
- Runs 112 and 113 cap the 40 um beside the west column's top strip, on both sides, at half density during global placement, so that the channel's nets to the north have tracks beside the column. The northwest corner was then clear with both seeds, and the northeast corner's cut gcell, the decision mouth and a gcell that staging's outer edge cuts remained (12 and 10 tracks). Runs 114 and 115 add the gcell grid to them: 22 and 9 tracks, at the same places.
- Runs 119 to 121 are run 103's flow with the placer's seeds 3, 4 and 5, in clones of commit 81239b5, whose grade flow is that of cc8e05b, to see how far the committed floorplan's figure spreads: 6, 13 and 17 tracks. With run 103 (7) and run 107 (6), five seeds give 6 to 17. The gcell at the west column's northeast corner, which the macro cuts to 8 tracks, overflowed with all three seeds, the decision channel's west mouth with all three, and the staging channel with seeds 4 and 5, over 8 and 13 gcell edges. Placed slack spread as widely, from -0.57 to -1.17 ns, and the repairs at global route met setup with every seed.
- Runs 116 to 118 turn the chroma top strip so that its reads leave northward, straight to the transpose rows, and do not go round the column's corners from the channel. Its write data and addresses then come round the corners instead, and the northeast corner overflowed by more (24 to 45 tracks).
- The global router without timing weights (``-critical_nets_percentage 0``) on the trees of runs 103, 107, 108 and 109 left 8, 5, 28 and 29 tracks.
- Metal2's reduction set to the other layers' 0.15 inside every macro's halo (``set_global_routing_region_adjustment`` before global route), where no cell needs pin access, on the trees of runs 108 and 109, raised the first routes and left 32 and 28 tracks: the command cuts a region's capacity further rather than lifting the layer's reduction. It would have changed the measure rather than the layout in any case, and it was not pursued.

Across these trials the overflow after the repairs stayed between 6 and 29 tracks wherever the macros stay (45 with the chroma top strip turned, 320 with the pairs exchanged), always one or two tracks over the adjusted capacity on each edge, at the west column's corners, the channel mouths and the upright channels. Every change moved it between these places and none cleared it, so the grade keeps run 103.

Spare cells
-----------

flow/grade/scripts/spare_cells.tcl places the spares after global placement. 48 of the 96 points of a 250 um grid have room for a cluster within 75 um (8 of them in the street); the others fall on macros and their halos, the notch, the corridor, the cell-free strip and the regions. Four register-domain flops stand beside the register unit.

=============== ====================================== =====
kind            cell                                   count
=============== ====================================== =====
NAND, NOR       sg13g2_nand2_1, sg13g2_nor2_1          48 each
inverter        sg13g2_inv_1                           96
buffer          sg13g2_buf_1                           48
AOI21, OAI21    sg13g2_a21oi_1, sg13g2_o21ai_1         48 each
2:1 mux         sg13g2_mux2_1                          48
scan flop       sg13g2_sdfrbpq_1                       100
tie low         sg13g2_tielo                           145
=============== ====================================== =====

The 629 cells take 10,712 um2. Each spare flop is on an ungated leaf of its group (or of reg_clk for the four by the register unit), with its data tied low and its reset on its domain's synchronized reset, and is stitched into a chain of its group. The chains hold 805 or 806 flops.

Sign-off of run 97
------------------

Run 96's sign-off (S19) was cut off when the machine was replaced, after 21 of its checks had passed, and its files went with it. On the new machine ``make grade-layout`` at commit 5fe2141 rebuilt the grade from an empty build folder (run 97), and ``make final`` and ``make eco-layout`` rebuilt releases 1.0 and 1.1 beside it, in about six minutes in all at four threads each. Run 97's stage figures are run 96's: placed -0.35 ns and -3.87 ns, -0.327 ns and -0.092 ns after the tree stage's two repairs, +0.134 ns after global route, +0.082 ns after the timing rounds, 12 tracks of overflow. ``make grade-signoff SIGNOFF_ARGS=--record`` on run 97 (S20) took 18 minutes, and its closing line was::

    SIGNOFF PASS kiowa_dbf_135: 30 passed; not applicable: rebuilt, levels, faults, record

============================== ===================================================================
check                          S20 on run 97
============================== ===================================================================
slack                          63 of 63; setup +0.136 ns (func, slow, ``u_decision.u_strength.read_turn``
                               into ``u_filter.u_writer.base_top[63]``), hold +0.035 ns (func, fast,
                               into ``g_above[1]``'s ``A_DIN[16]``), removal +0.155 ns (shift, fast)
electrical                     28 of 28; worst data slew 0.886 ns at slow against 1.0 ns
clocks                         36 of 36; clock-pin slew 79.9 ps at typical, core_clk port skew
                               0.462 ns at slow against 0.5 ns
frozen                         4 of 4; ports, pins, pin order and outline: 0 changes against
                               release 1.1's final DEF
crossings                      9 of 9, with the held data entry of S17
equiv, rtl                     6 of 6, 7 of 7; 56 of 12,839 registers' next states in the rtl check
                               rest on 64 random runs of 20,000 cycles, not on a proof
bench, gatesim                 17 of 17 at 7.407 ns, 24 of 24
mutants, coverage              28 of 30 and 19 of 20; 99.83% lines and 99.13% branches
power, ir                      103.80 mW; VDD 1.035% (12.4 mV), VSS 0.781% (9.37 mV)
drc, lvs, antenna, routing     590 rules with no marker, 11 of 11, 1 of 1, 6 of 6
============================== ===================================================================

The project's own checks then passed on run 97 (``make grade-own-checks``, inside ``make grade-signoff``):

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the patched RTL                     pass
scan flush     16 chains of 805 and 806 flops with the 100 spare flops, 902 shifts each,     pass
               every bit back
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.434 to 0.493 ns, fast 0.186 to 0.210 ns over the four groups           pass
hold buffers   2,361 buffers, 24,362 um2, 1.62% of cell area                                 pass
shift IR       42.50 mW; VDD 5.74 mV and VSS 4.84 mV at 1.25 times                           pass
pin order      204 west, 65 notch, 98 south, 122 north, all on their sides                   pass
floorplan      final DEF: utilization 56.9% with fill and repairs, return register 44.43 um  pass
and scan       from its pin at worst, 16 chains of 805 and 806 flops
============== ============================================================================= =======

The floorplan check on run 97's floorplan and placed DEF (``make grade-check-floorplan``) read 54.2% at the floorplan and 55.4% after placement and its repairs, and the return register 47.85 um from its pin at worst after placement.

Sign-off of run 103
-------------------

S24, ``make grade-signoff SIGNOFF_ARGS=--record`` on run 99 at commit 5371515, took 24 minutes and ended::

    SIGNOFF FAIL kiowa_dbf_135 (not signed off): 29 passed; failed: crossings; not applicable: rebuilt, levels, faults, record

and the project's floorplan check failed on the return register (Runs, runs 99 and 103). Its record was not kept. S25 is the same command on run 103 at commit aceb770, 24 minutes, and its closing line was::

    SIGNOFF PASS kiowa_dbf_135: 30 passed; not applicable: rebuilt, levels, faults, record

============================== ===================================================================
check                          S25 on run 103
============================== ===================================================================
slack                          63 of 63; setup +0.178 ns (func, slow, ``ref_ready`` into
                               ``u_filter.u_writer.pair_count[14]``), hold +0.052 ns (shift and
                               capture, fast, ``decision_data[21]`` into ``u_decision.buffer_data``;
                               func, fast, +0.053 ns, a spare flop into a pair buffer capture flop's
                               SCD), removal +0.169 ns (shift and capture, fast)
electrical                     28 of 28; worst data slew 0.756 ns at slow against 1.0 ns
clocks                         36 of 36; clock-pin slew 81.8 ps at typical, core_clk port skew
                               0.287 ns at slow against 0.5 ns (the writer's pair counter)
frozen                         4 of 4; ports, pins, pin order and outline: 0 changes against
                               release 1.1's final DEF
crossings                      8 of 8, without the held data entry of S17
equiv, rtl                     6 of 6, 7 of 7; 57 of 12,839 registers' next states in the rtl check
                               rest on 64 random runs of 20,000 cycles, not on a proof
bench, gatesim                 17 of 17 at 7.407 ns, 24 of 24
mutants, coverage              28 of 30 and 19 of 20; 99.83% lines and 99.13% branches
power, ir                      103.39 mW; VDD 1.003% (12.0 mV), VSS 0.756% (9.07 mV)
drc, lvs, antenna, routing     590 rules with no marker, 11 of 11, 1 of 1, 6 of 6
size, wire                     1.497 mm2 of cells (1.501 in S20), 6.725 m of wire (6.766 m)
============================== ===================================================================

Against S20 on run 97, setup gained 0.042 ns, hold 0.017 ns, and the core_clk port skew fell from 0.462 to 0.287 ns, because no chain now ends on an SRAM capture flop, whose later clock had set it. The rtl check's count of registers that rest on random runs rose from 56 to 57; the netlist is the same synthesis, and the check was not traced further.

The project's own checks passed on run 103 (``make grade-own-checks``, inside ``make grade-signoff``):

============== ============================================================================= =======
check          figures                                                                       result
============== ============================================================================= =======
reset          no control output unknown after reset, on the patched RTL                     pass
scan flush     16 chains of 805 and 806 flops with the 100 spare flops, 902 shifts each,     pass
               every bit back
clock edges    5 group and register clocks and 16 chain ends through shift, capture, shift,  pass
               capture
shift skew     slow 0.359 to 0.449 ns, fast 0.149 to 0.191 ns over the four groups           pass
hold buffers   2,267 buffers, 23,375 um2, 1.56% of cell area                                 pass
shift IR       42.60 mW; VDD 5.69 mV and VSS 4.75 mV at 1.25 times                           pass
pin order      204 west, 65 notch, 98 south, 122 north, all on their sides                   pass
floorplan      final DEF: utilization 56.8% with fill and repairs, return register 56.13 um  pass
and scan       from its pin at worst (``return_data[61]``), 16 chains of 805 and 806 flops
============== ============================================================================= =======

The floorplan check on run 103's floorplan and placed DEF read 54.2% at the floorplan and 55.4% after placement, as in run 97, and the return register 44.01 um from its pin at worst after placement. The worst return flop in the final DEF, ``return_data[61]`` at 56.13 um, is within the target without the ECO: the tree stage moved it as well, less far.

Release run from a fresh clone
------------------------------

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit 2dc4d0c in the project's parent folder, with an empty build folder and an empty HOME, from 01:26 to 03:02 UTC on 22 December (96 minutes, with the extra DRC rules running beside it). It rebuilt releases 1.0 and 1.1 (runs 72 and 83) and the grade (run 104), and signed off each with the release bars and its record. The closing lines were::

    SIGNOFF PASS kiowa_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf_135: 31 passed; not applicable: rebuilt, levels, faults

These are S26, S27 and S28, and each record check passed 16 of 16. The project's own checks passed on all three layouts. The final DEF and netlist of every layout and the grade's chain file in the clone equal those of the main build byte for byte, so run 104 is run 103. ``make handoff`` in the same clone then wrote and checked the hand-off views of all three releases from 03:04 to 03:10 UTC: 0 checks failed for each, and the hand-off tests caught all 44 of their planted faults (14, 14 and 16), with none missed. The grade's chain file and scan description in the views give the chains in rows, and the scan description check traced all 16 chains, 12,891 flops, in the netlist's shift order.

The release runs of the earlier candidate, commit ee5f072 with run 97, follow.

``make signoff SIGNOFF_ARGS=--release`` ran in a fresh clone of commit ee5f072, with an empty build folder and an empty HOME, from 21:36 to 23:09 UTC. It rebuilt releases 1.0 and 1.1 (runs 72 and 83) and the grade (run 98), and signed off each with the release bars and its record. The closing lines were::

    SIGNOFF PASS kiowa_dbf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf-eco1: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS kiowa_dbf_135: 31 passed; not applicable: rebuilt, levels, faults

These are S21, S22 and S23, and each record check passed 16 of 16. The project's own checks passed on all three layouts. The final DEF and netlist of every layout in the clone equal those of the main build byte for byte, so run 98 is run 97. The GDS files of runs 97 and 98 are the same size and differ in 1,746 bytes, all of them in the header records of the library and its cells, which carry the time of writing. ``make handoff`` in the same clone then wrote and checked the hand-off views of all three releases: 0 checks failed for each, and the hand-off tests caught all of their planted faults, 14 for release 1.0, 14 for 1.1 and 16 for the grade, whose extra two are a missing and an incomplete spare cell list.

Before this, a first try in a clone outside the project's parent folder found no locked files to compare and gave the lock check as not applicable, so it was stopped during release 1.0's sign-off and made again in the parent folder, where the lock check passed 3 of 3 in each run.


Extra DRC rules
---------------

``make grade-drc-extra`` ran sign-off's DRC with the kit's extra rules and doubled time-outs on run 103's GDS, from 01:26 to 02:38 UTC on 22 December, beside the fresh clone's release runs of commit 2dc4d0c: 862 rules, no marker, in 4,314 s, and every part of the deck ended, the longest two in 72 and 66 minutes. It read the GDS that sign-off S25 read.

Before that, the same command on run 97's GDS, from 21:35 to 22:47 UTC on 21 December, beside the fresh clone's release runs of ee5f072, also gave 862 rules and no marker, the longest two parts in 67 and 59 minutes.

CI
--

Release 1.1's CI took 27 minutes from a clean checkout, set by the patched copy's lane. Each lane log now gives every step's wall time and the load average at its end. Timed that way, the lanes' time went to the sign-off command's bench, mutants and coverage checks: each builds the bench in Verilator, one C++ compile of 8 to 16 minutes on one core on the machine of that time (the bench's main process is one function of 45 MB, 48 MB in the patched copy), and in one sign-off run the mutants' build waited for the cores that the other two builds held. CI now runs the three checks of each RTL as three sign-off runs side by side, each in its own folder, and the grade shares release 1.1's bench lanes, since it has no RTL of its own. From a clean clone of 80b521f this took 19 minutes 11 seconds on that machine (load 7 to 19), ended by release 1.1's coverage lane.

That machine was replaced during this release. From a clean clone of ee5f072 with an empty HOME, on the new machine and with nothing else running, ``.ci/run`` passed 20 of 20 steps in 524 s (8 min 44 s), load average 2.3 at the start and 3.1 at the end:

=================================================================== ==========
lane                                                                ended after
=================================================================== ==========
release 1.0: mutants, coverage, bench runs (three lanes)            398, 417, 255 s
release 1.1 and the grade: mutants, coverage, bench runs            458, 523, 309 s
release 1.0: reset check, check tests, placement, placed-design     238 s
check, equivalence, early sign-off, floorplan and scan check
the grade: the same flow checks and the equivalence step's bad      254 s
input
=================================================================== ==========

The new machine is faster throughout: the whole sign-off of the grade took 18 minutes here, against about 50 before. The CI time depends on the machine, and 19 minutes 11 seconds on the earlier one left little margin.

From a clean clone of 999a707, the documents' commit after the release runs of 2dc4d0c, with an empty HOME and nothing else started beside it, ``.ci/run`` passed 20 of 20 steps in 624 s (10 min 24 s), load average 0.01 at the start, 11.8 at its highest step end and 2.4 at the end:

=================================================================== ==========
lane                                                                ended after
=================================================================== ==========
release 1.0: mutants, coverage, bench runs (three lanes)            464, 496, 309 s
release 1.1 and the grade: mutants, coverage, bench runs            525, 623, 380 s
release 1.0: reset check, check tests, placement, placed-design     294 s
check, equivalence, early sign-off, floorplan and scan check
the grade: the same flow checks and the equivalence step's bad      313 s
input
=================================================================== ==========

Every lane took 15% to 24% longer than at ee5f072 (this record gave 15% to 95% until the lanes were compared again after release 1.2), the bench lanes too, whose inputs did not change. The lane logs give every step's time, and every step took longer by about as much: release 1.0's placement 49 s against 62 s, its equivalence step 14 against 18 s, its early sign-off 169 against 206 s, release 1.0's mutants 398 against 464 s. A slowdown of the same share in steps of four different tools, with the same inputs, points at the machine's speed at the time of the runs rather than at any lane, but the machine's clock and its other load were not measured, so the cause is not settled. The grade's lane now also stitches the chains in rows, inside its placement.

From a clean clone of b365da4, the records of runs 105 to 111, with an empty HOME, ``.ci/run`` passed 20 of 20 steps in 629 s (10 min 29 s), from 04:07 to 04:18 UTC on 22 December, while global-route trials of runs 112 and 113 and the router trials on runs 108 and 109, at 4 threads each, ran beside it for most of that time (load average 0.76 at the start, 3.0 at the end). Its lanes ended after 464, 487 and 306 s (release 1.0's mutants, coverage and bench runs), 544, 628 and 372 s (release 1.1's and the grade's), 296 s (release 1.0's flow checks) and 326 s (the grade's), within 10% of those at 999a707 lane for lane.

From a clean clone of 07ab1fb, the records after the trials and release 1.0's extra DRC, with an empty HOME and nothing else running, ``.ci/run`` passed 20 of 20 steps in 626 s (10 min 26 s), from 05:47 to 05:58 UTC on 22 December (load average 0.00 at the start, 3.25 at the end). Its lanes ended after 505, 515 and 313 s (release 1.0's mutants, coverage and bench runs), 561, 624 and 377 s (release 1.1's and the grade's), 309 s (release 1.0's flow checks) and 329 s (the grade's).

What was not done
-----------------

- DR-11: none of the attempts above cleared the overflow. The chains in rows took it from 12 to 7 tracks. Runs 105 to 118 tried a new macro placement (the west column's pairs exchanged, the chroma top strip turned north), caps on the upright channels and beside the west column's top strip, and the west column on the gcell grid, up to global route only, and none came below 6 tracks. A floorplan with other macro positions, which would need its own sign-off, was not designed.
- Runs 100, 101 and 105 to 121 were stopped at global route and run 102 was not signed off. Runs 103, 107 and 119 to 121 are five seeds of the committed flow, and they spread from 6 to 17 tracks after the repairs. Run 103's 7 tracks is one of them, not a bound.
- The SRAM input and read paths of run 103 were measured after its release, by ``make grade-sram-paths`` on the databases of the main build (SRAM paths, placed and routed); they were not measured in the fresh clone's run 104.
- Runs 84 to 86, 88, 90, 91, 93, 94, 100 to 102 and 105 to 121 were read only with the flow's own figures; sign-off ran on runs 87 (S14), 89 (S15), 92 (S16, S17), 95 (S18), 96 (S19, cut off), 97 (S20), 99 (S24) and 103 (S25), and the release runs S23 on run 98 and S28 on run 104 of fresh clones.
