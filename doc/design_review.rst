Kiowa-DBF design review
=======================

The plan was reviewed before any design work, against the requirements alone, from three sides: ordinary operation, limits and mode changes, and budgets. The review worked concrete cases through the plan, recomputed its budgets and kept only faults it could show with a failing case (DR-1 to DR-13). A second review of the corrected plan found four more cases (DR-14 to DR-17). Every fix below is in the specification or in doc/interface.rst. DR-18 is a later change to the floorplan, which was reviewed in the same way from its trial runs (Review of the street opened north, below).

The last column names the testbench run (``+test=NAME``, listed in doc/test_plan.rst) or the flow run (kept in runs/) that must show the fix. Results are recorded there, not here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - case
     - severity
     - failing case
     - fix
     - test or run
   * - DR-1
     - high
     - Top macroblock of a frame pair under a field pair. Its top edge is filtered twice in field mode, and the second pass reads q from rows 4 and 5 before the hybrid order has filtered their vertical edges. The filter decisions and tc of that edge, rows 0 to 3 of the macroblock and rows 28 to 31 of the pair above come out wrong.
     - That macroblock gets its own order: vertical edges of block rows 0 and 1 first, with row 0 held in the filter's window, then both field passes and the row-4 edge. The throughput table counts the extra lines.
     - ``+test=frame_under_field``: a frame pair under an intra field pair with low-contrast texture, compared with the model sample by sample.
   * - DR-2
     - high
     - A 1920-wide row of field pairs needs 10 decision words per pair column, 1,200 words against the 1,024 of two 512x64 macros.
     - Eight words per pair column, 480 words per macro, with the vectors sized to the encoder's range. A field pair's vertical vectors fit in 10 bits, which frees room for its macroblock fields, and a frame pair stores one block row and puts its fields in the other macro. The specification gives the bit map.
     - ``+test=mixed_rows``: three pair rows 1920 wide, field over field and field over frame, distinct vectors in every column, top-edge bS checked in all 120 columns, highest address checked below 1,024.
   * - DR-3
     - high
     - ``ref_ready`` low for 1,000 cycles. A skid buffer on the prediction port takes a beat that then waits, and its return leaves much later than 4 cycles.
     - No skid buffer on the prediction port. ``pred_ready`` is registered and computed one beat ahead from the pair buffers' state, so recon never stalls.
     - ``+test=backpressure``: ``ref_ready`` low for 1,000 cycles with pairs sent back to back, every return checked at 4 cycles.
   * - DR-4
     - high
     - Double-buffered pair decisions alone took 4,352 flops, and the named storage about 8,300 scan flops (0.53 mm2). The planned 0.5 mm2 of cells in the planned box gave 57 to 60% utilization against 54%.
     - bS is derived as the decision words arrive and only the frontier is kept. The unit table was rebuilt from flop counts (about 7,300). It now holds the frozen netlist's figures, 12,779 flops and 67,032 cells (doc/specification.rst, Units). The L is sized from the first synthesis.
     - First synthesis of the whole top and the utilization check at the floorplan, in runs/floorplan_global_route.rst.
   * - DR-5
     - medium
     - A staging word in 4 x 2 block layout spans two field rows. The reference port has no byte enables, so writing half a beat overwrites neighbouring samples.
     - Staging words are one row of eight samples. The filter writes whole row words, and the next pair's left-edge write-backs change only their own bytes through the bit mask, ahead of the writer's reads of the draining buffer.
     - ``+test=ref_copies``: both copies compared with the model byte for byte, for frame and field pairs, with no neighbouring sample overwritten.
   * - DR-6
     - high
     - ``reg_rst_n`` asserted 5 ns after a request enters the synchronizer clears the held address and data, so the core writes address 0. A core reset does the same to read data.
     - The held address, data, direction and read data have no reset and load only on a new request or acknowledge. An access that has left one side is done exactly once and in full.
     - ``+test=reg_reset``: each reset alone, asserted 0 to 40 ns after ``reg_req`` in 1 ns steps, reads and writes, and an access in the first cycle after each reset ends.
   * - DR-7
     - high
     - Group clock muxes switched by ``scan_en`` give groups 1 and 2 an extra edge when the divider stops in the wrong state, so every second pattern fails.
     - Each group's test clock is test_clk through a clock gate enabled by the slot counter. The muxes switch only on ``test_mode``, and ``test_mode`` and ``scan_en`` change only with test_clk stopped.
     - Clock-edge check of doc/signoff_checks.rst: the netlist with chains through shift, capture, shift and capture, with the rising edges on each group clock and the register clock counted against a model of the slot counter.
   * - DR-8
     - high
     - The register domain's tree in group 3 is about 1 ns shallower than the core trees, against a 0.6 ns limit. Its mux kept it on phase 3 in capture, and the SRAM branch had no clock in test modes.
     - The register mux takes group 3's test clock, which carries the slot 0 pulse in capture. Its root is padded to the core insertion delay. The SRAM branch hangs after group 0's mux.
     - Shift-skew check of doc/signoff_checks.rst, which counts the register flops in group 3, at both corners, and capture hold at the fast corner in the timing runs.
   * - DR-9
     - medium
     - ``core_rst_n`` asserted just before an edge clears ``ref_valid`` and ``ref_addr`` inside the receiver's setup window, and ready outputs fall mid-cycle.
     - Resets assert and release through the synchronizer, so ports change only at clock edges. The specification lists the accepted transfers that each reset discards.
     - ``+test=core_reset``: port monitors check that outputs change only at clock edges, with resets at random offsets, under back-pressure and with ready high.
   * - DR-10
     - medium
     - A core reset after 40 of a pair's 96 beats, with the encoder resuming mid-pair, misaligns every later pair. One dropped decision word does the same without any sign.
     - ``enable`` resets to 0. Each header carries a marker, the pair position and a first-pair flag, checked against the block's counters. A mismatch sets a sticky status bit and puts the block into discard until a restart.
     - ``+test=core_reset`` (reset mid-pair, encoder resuming) and ``+test=dropped_word`` (one word dropped: the flag rises, nothing hangs, output correct after restart).
   * - DR-11
     - high
     - Three 784 um macro columns on a 2.5 mm die left 147 um for all gaps. The luma strips' 560 nets had one 107 um exit (126% of its tracks), and the luma column did not fit under the notch.
     - Two strip columns with a street of at least 200 um into which every channel opens, channels of at least 80 um, no facing pair behind another, the pair buffers and staging upright in the west region. The box is sized from the first synthesis and must be at least 1.88 mm high for the luma column and corridor to fit under the notch.
     - Trial floorplan and global route with overflow reported for the street and channels, in runs/floorplan_global_route.rst, and the floorplan check for macro fit, halos and keep-outs.
   * - DR-12
     - low
     - The pair-buffer port (256 accesses, 272 for a frame pair under a field pair) bounds the rate rather than the lanes, and the throughput rows did not add up.
     - Throughput table rebuilt. The filter now reads each pair-buffer word once into a block-row window and writes nothing back, so the port (96 reads) no longer bounds the rate, and the specification gives the measured rate of the filter cluster.
     - ``+test=workload``: ``FIGURE cycles_per_pair`` with a count of pair-buffer port cycles.
   * - DR-13
     - low
     - The plan said the typical corner draws the most current. The fast corner, at 1.32 V, draws more.
     - The limit is stated instead as 2% of the typical supply (24 mV), computed by sign-off at the typical corner.
     - None needed.
   * - DR-14
     - high
     - Two pictures in the pipeline. Base addresses written before the next picture's first pair change the addresses of the previous picture's last pairs, still being written. Written after the drain, they are too late for the new picture's first pairs.
     - The picture settings are copied when a first-pair header is taken and travel with each pair in its record through filtering and writing.
     - ``+test=settings``
   * - DR-15
     - high
     - After a header mismatch the restart either hung again or left the prediction stream out of step with the decisions.
     - Discard mode: both streams are taken and dropped, and returns continue. A restart takes effect only in a cycle in which both valids are low.
     - ``+test=restart``
   * - DR-16
     - high
     - A mixed left edge (left pair frame, current pair field) read left-pair decisions that the current pair had already overwritten with its own right column.
     - A second store takes the current pair's right column. The two stores are swapped after the left-edge segments are done.
     - ``+test=mixed_left``
   * - DR-17
     - high
     - A core reset alone, while ``reg_req`` is still high after an acknowledged write, let the core see the request as new and do the write again, after the reset had cleared the configuration.
     - The core side's request synchronizer and acknowledge register are left out of the core reset.
     - ``+test=reg_reset``
   * - DR-18
     - high
     - With the luma column flush with the die's east edge, the street's north end lay under the notch, and every wire from there to the north turned through a 50 um gap at the notch corner. The committed flow's global route overflowed by 1,344 tracks, and by 1,401 after the flow's repairs (run 32).
     - The luma column starts at the notch's west edge, so the whole 320 um street opens north beside the notch, and the west column and the upright pairs move west with it. The strip east of the luma column and the corridor over it are hard placement blockages. All 65 return pins stand on the notch's west edge, with a region for the return register beside them, and each return flop is set level with its own pin after global placement. The upright channels are 100 um, the gap between staging and the pair buffers 200 um, and the strength table's region ends at x 300 um. Soft blockages cover both top corners of the west column, the placer aims at 75% of the tracks, and the street's cap is taken off after global placement. The specification (Floorplan) gives the sizes.
     - Global route with overflow split by region, in runs/channel_overflow.rst. Runs 65 to 67 tried the settings with three placer seeds, and run 72 is the committed flow, which adds the return flops' step (R4). The street and channels must show no overflow, which is not met yet. Run 72 overflows by 17 tracks after the flow's repairs, 14 of them in the street (R1).

Review of the street opened north
---------------------------------

The change of DR-18 was reviewed against the requirements, the plan and this project's documents, from the flow scripts and the trial runs 59 to 64 (their DEFs, logs and congestion reports). No flow or timing run was made for the review. Its findings and what was done about them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 38 16

   * - finding
     - severity
     - fault
     - what was done
     - run
   * - R1
     - high
     - The street still overflows after the change, most at the west column's northeast corner (x 1,692 to 1,786 um, y 1,058 to 1,080 um in runs 59 and 62 to 64), where the strip buses from the street turn west. The transpose and lanes stand 400 to 600 um west of the notch corner instead of at the street's north end (runs 59 to 61).
     - Not closed. Soft blockages over both top corners of the west column (runs 65 to 67) and the column's east edge on the router's gcell grid (runs 68 to 70) were tried. After repairs the street still overflows by 10 to 15 tracks (runs 65 to 67) and by 3 to 29 (runs 68 to 70). The transpose's 1,024 above-row flops were then held in a region at the street's north end (x 1,600 to 1,905 um, y 1,100 to 1,600 um), which made it far worse, 974, 1,115 and 765 tracks after repairs (runs 75 to 77), because the above rows' reads then crossed the corner from the other side to the gather logic north of the west column. That region was not committed. The committed flow overflows by 17 tracks after repairs, 14 of them in the street at the corner (run 72), so DR-11 stays open as the row ``channel_overflow`` of signoff/pending.
     - runs 65 to 70, 72, 75 to 77
   * - R2
     - medium
     - The trials first quoted for the change (runs 59 to 61) held the corridor over the luma column to 30% cells, where the committed flow blocks it. Runs 60 and 61, with cells in that corridor, overflowed by 2 and 7 tracks at the notch-corner turn that the change was meant to remove.
     - The run record (runs/channel_overflow.rst) lists runs 59 to 61 as the capped-corridor variant and runs 62 to 67 as runs with the corridor blocked. Runs 65 to 67 have the committed settings but for the return flops' step of run 72 (R4).
     - runs 62 to 67
   * - R3
     - medium
     - The strength table's region (x 30 to 320 um) ended 2.7 um from the upright pairs' halo, and the tightest gcell lay between them, at 102 to 107% (runs 59, 60, 62 and 63). The region also stands 1,100 to 1,500 um from the lanes and schedule that read it.
     - The region's east edge moved from 320 to 300 um. The tightest gcell is no longer there. It lies at the west column's northeast corner in runs 65 and 67 (92% and 95%) and in the pair buffers' channel in run 66 (102%). The region was not moved nearer its readers.
     - runs 65 to 67
   * - R4
     - medium
     - The return register's flops stood 0.9 to 1.26 mm from the return pins, by the transport register, so each port net was a long unbuffered wire outside the output register that the plan puts at the notch pins (runs 59 to 61). Run 33 has the same fault. Latency and setup were not broken.
     - Fixed. A placement region for the 65 flops beside the notch's west edge (x 1,915 to 2,010 um, y 1,246 to 1,593.6 um) kept them in it, but left them up to 204.63 um from their own pins (run 71). After global placement each flop is now set level with its own pin, 20 um from the notch's west edge (flow/scripts/return_register.tcl), and in run 72 all 65 stand within 44.43 um of their pins, the worst being ``return_valid``. The floorplan check has a new rule that every return register flop stands within 60 um of its pin. It fails on run 33 (all 65 over 60 um, 1.03 to 1.51 mm), on run 71 (43 over, worst 204.63 um) and on its bad input ``tests/cases/floorplan_bad``, and passes on run 72 (doc/signoff_checks.rst, Floorplan and scan).
     - runs 33, 71, 72
   * - R5
     - medium
     - The hard blockages take about 0.45 mm2 of the L, but utilization was stated over the whole L only. ``PLACE_DENSITY`` (0.40) is replaced by the placer, and the comment on the routability target in flow/config.mk did not say what the option does.
     - The comment on the routability target was rewritten. ``PLACE_DENSITY`` was left at 0.40, which the placer raises to 0.59. The specification (Outline) now gives the utilization over the placeable area, 58.9% of 4.963 mm2 against 54.0% of the whole L. The floorplan check still counts the whole L, and the target of 0.75 was not compared with the default on this arrangement.
     - runs 65 to 67
   * - R6
     - low
     - A 100 um upright channel has 250 usable tracks at each mouth, and 188 to 374 nets were counted per mouth (runs 59 to 61). The channels route because nets also leave sideways on Metal5 over the upright macros, so the width does not follow from the count.
     - The width stays 100 um. With 80 um channels and the 86 um gap the worse upright channel overflowed by 2 to 33 tracks after repairs (runs 50 to 55), and with 100 um channels and the 200 um gap by none (runs 56 to 58). The two were changed together. The specification (Channels and street) now notes the nets that leave sideways on Metal5. Runs 65 to 67 leave 1, 1 and 3 tracks in these channels, and run 72, the committed flow, none.
     - runs 50 to 58, 65 to 67, 72
   * - R7
     - low
     - The specification, the integration notes and this review did not describe the change: the street and corridor, the upright channel width, Metal3's share of tracks, and the return pins, which now all stand on the notch's west edge.
     - The specification (Floorplan, Open points), the integration notes (Pins, Hand-off views) and this review were updated with the change. The pin-order comment of flow/scripts/handoff_layout.tcl and the pin-order note of doc/signoff_checks.rst now say that the notch's south edge holds no pins in this floorplan.
     - runs 65 to 67

Review of the release 1.1 ECO
-----------------------------

The ERROR_POSITION register and its ECO (doc/specification.rst, Release 1.1 ECO) were reviewed against the requirements, the register's request, the specification, doc/interface.rst, eco/rtl.patch and the ECO's sign-off configuration, with the log of the ECO stage of run 80 as evidence. No simulation or flow run was made for the review. The cases that held are listed after the table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 36 10

   * - finding
     - severity
     - fault
     - what was done
     - run
   * - E1
     - high
     - Each new flop joined the leaf clock net of its nearest ungated flop, and the constraints allow eight loads a net, which the tree's leaves already use. In run 80 six flops joined one leaf and five another, and their scan enable nets took the same loads, so the fanout check would fail with no repair allowed on clock cells.
     - Fixed in flow/eco/function.tcl. After legalization each new flop takes the nearest leaf with fewer than eight loads and no other new flop, and the nearest scan enable net with room. Reused nets are taken from a copy with room, and a net left with more than eight loads gets a buffer a group of eight (16 buffers). In run 81 the fanout, slew and capacitance checks pass (electrical 28 of 28) and every shift group stays within 0.6 ns (0.358 ns worst, slow).
     - runs 80, 81
   * - E2
     - high
     - The register file's clock gate opens while the core reset is asserted, so ``held_read_data`` is cleared at a core edge. If a core reset begins after a read's access edge and before reg_clk takes ``reg_rdata``, the bits change while they are sampled, and a read can return part of the value and part of 0. This holds for every register of release 1.0 too.
     - Not changed in release 1.1, because the read path of every 1.0 register would change with it. doc/interface.rst (Resets) said that such a read returns undefined data. Fixed in release 1.3 as a metal-only ECO on release 1.2 (doc/specification.rst, Release 1.3 metal ECO): the gate opens in a reset only while ``acknowledge`` is low, which one spare mux makes of the old enable. The directed run ``reset_read`` (doc/test_plan.rst, Release 1.3) fails on release 1.2's RTL with 176 wrong reads in the window and passes on release 1.3's, and the sign-off's bench and gate-level runs pass it on the ECO's netlist.
     - ECO bench, S31
   * - E3
     - medium
     - When reviewed, eco/ held only the RTL patch. The 1.0 testbench reads 0x0030 only before any failure, so a wrong position, swapped fields or a register that a restart does not clear would pass.
     - The verification patch eco/verification.patch adds the register to the model and checks it in the header-error, restart, core-reset and register-reset runs (doc/test_plan.rst, Release 1.1).
     - ECO bench
   * - E4
     - medium
     - The specification allowed timing repair to resize cells while no cell of 1.0 may move. The timing rounds lock only cells whose size is unchanged, so an upsized 1.0 cell would be legalized and could move.
     - The specification now says so. In run 81 the timing rounds inserted no pad and resized no cell, and the frozen check reads 0 cells moved and 0 resized.
     - run 81
   * - E5
     - low
     - The target of 600 rerouted nets was derived from about 300 nets with changed pins, but the items listed add up to 320 and leave out the scan enable and reset connections.
     - The specification gives the sum and says the target is tight. It was kept as set before the layout. Run 81 reads 598 rerouted nets, 2 under the target.
     - run 81

Cases that held: a failure at the last pair of a row or picture (the counters move only at a pair end, so check and load see one count); a failure in the second header; the first word after a restart or a core reset (column 0, row 0, first header); a restart that takes effect in the failure cycle (the clear wins in both registers); a restart request in the failure cycle; a later mismatch during discard (no header is checked); a read sampled at the failure edge (returns 0, as STATUS does); a register reset alone, also in mid-access; a core reset before the access; the register reading 0 while ``header_error`` is 0; the bit map and ignored writes; 29 changed registers against the patch report; the new flops' groups, chains and chain lengths (806 against 798 in run 80, 810 in run 81, 1.5% apart); test mode, where the new resets come from the pin through the synchronizer bypass; and the frozen ``except`` list.

Review of the 135 MHz grade plan
--------------------------------

The plan of release 1.2, the 135 MHz grade of release 1.1 as a new layout with spare cells, was read against the requirements, the plan and the figures of release 1.1 before any of its work, and five faults were fixed in it. The last column names the run or check that covers each fix, and runs/release_1_2.rst holds the results.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 34 20

   * - case
     - severity
     - failing case
     - fix
     - test or run
   * - G-1
     - high
     - Port budgets scaled with the period (3.333, 2.933, 2.667 and 3.733 ns) would deliver return data 0.333 ns late to a receiver that still needs 3.0 ns, and take 0.37 to 0.47 ns from the other ports, though no target may be relaxed.
     - The budgets stay in ns (3.75, 3.3, 3.0 and 4.2 ns, 8 ns on the register port), which leaves 3.41, 3.86, 4.16 and 2.96 ns inside the block at 7.407 ns. The grade's locked limits and its mode constraints give them so.
     - Sign-off's sdc and constrained checks on the grade: sdc 34 of 34 and constrained 26 of 26 in S16, S20 and S25.
   * - G-2
     - medium
     - A spare flop on any leaf and outside the chains stops with a gated unit, needs reg_clk for a register-domain change, and cannot be set or read by the tester once used.
     - Spare flops are scan flops with reset on ungated leaves after their group's clock mux, with data tied low and stitched into a chain of their group. Four sit on reg_clk by the register unit. Chains stay within 5%.
     - Scan flush through every chain with the 100 spare flops in it, and the chain table (805 or 806 flops, runs 89, 92, 97 and 103, the last with the chains in rows).
   * - G-3
     - medium
     - Before the tree the SRAM clock pins are ideal and level with the registers, while the plan builds them about 1 ns early. An SRAM input path then reads about 1 ns better at placement than after the tree, and a read path about 1 ns worse, which draws needless repair.
     - The planned advance is set as latency on the macro clock pins in the layout constraints before the tree, and taken off when they are read again with the tree built.
     - Placed against routed slack of the SRAM input and read paths in runs/release_1_2.rst (runs 92, 96 and 103; run 103's by ``make grade-sram-paths``: inputs +3.153 ns placed, +3.943 ns routed; reads +0.564 ns placed, +0.291 ns routed). The routed advance came out at 0.4 to 0.6 ns, not 1 ns.
   * - G-4
     - medium
     - Release 1.0's floorplan holds 54.0% of the fixed L. The spare cells and any growth at 7.407 ns add to it, and the outline cannot grow.
     - Growth is held at synthesis, with the frozen script and no change of effort. A figure that rounds above 54% stands in signoff/pending with its cause before the layout goes on.
     - The floorplan check's utilization on the grade: 54.2% at the floorplan and 54.4% with the spare cells (runs 96, 97 and 103), listed as ``grade_utilization``.
   * - G-5
     - low
     - CI took 27 minutes from a clean checkout of release 1.1, and the grade adds a flow lane and could add a bench lane.
     - One bench lane for each distinct RTL, so the grade shares release 1.1's. Each lane is timed alone before the grade's lane is added.
     - Clean-checkout CI time in the README and in runs/release_1_2.rst (CI): 19 min 11 s at 80b521f on the earlier machine, 8 min 44 s at ee5f072, 10 min 24 s at 999a707, 10 min 29 s at b365da4 and 10 min 26 s at 07ab1fb on the present one.

Review of the release 1.3 ECO
-----------------------------

The metal ECO of release 1.3 (doc/specification.rst, Release 1.3 metal ECO) was read against the requirements, the plan, doc/interface.rst (Register port, Resets), eco/metal/rtl.patch and the patched copy's dbf_regs.sv, dbf_clock_gate.sv, dbf_sync.sv, dbf_reset_sync.sv and kiowa_dbf.sv, flow/metal/rewire.tcl, the Makefile's release 1.3 section and signoff/kiowa_dbf_135-eco2.toml against release 1.2's configuration. The evidence was release 1.2's and the ECO's routed netlists, DEFs and spare cell lists, the log of the rewiring stage, and the logs of a sign-off trial of the ECO that had not ended when the review closed. We made these runs for the review, from the project's root:

- the four-state reset check, ``tools/reset_check.sh`` with the file list of build/metal/src/design.json, build/grade/src/design.json and build/eco/src/design.json in turn: ``RESET-X PASS`` on all three;
- the testbench of the new copy in the simulator, with the kit's models as tools/reset_check.sh loads them, ``--top kiowa_dbf_tb +test=reset_read +period_ns=7.407``: ``ERROR 1280.000 ns [reset_read] unknown test reset_read`` and ``BENCH FAIL: 1 errors``;
- a probe testbench of ``dbf_regs`` alone, not kept in the repository, in the same simulator with the kit's cell models: PICTURE_SIZE is written with 0x0005_0007 and read back while the core reset (driven at core_clk edges, as the synchronizer does) falls 0 to 12 edges after the read's access edge, held for 3 and for 12 cycles. On the new copy all 26 reads return 0x0005_0007 (``PROBE PASS``). On release 1.2's copy the 12 reads with the reset 0 to 5 edges after the access edge return the reset value 0x0022_0078 (``PROBE FAIL 12 reads``), which is row E2;
- static timing (OpenSTA) of the ECO's 6_final.v and 6_final.spef with the grade's func, shift and capture constraints and propagated clocks, at the slow and fast corners, without the sign-off's OCV derate, for the paths into the four gates' GATE pins, through the mux's S pin and from ``held_read_data``. These figures are the review's, not sign-off's;
- a comparison of the COMPONENTS sections of release 1.2's and the ECO's 6_final.def: all 482,851 components have the same master, place and orientation.

No layout, equivalence or sign-off run was made, and the sign-off trial's verdict was not seen.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 36 14

   * - finding
     - severity
     - fault
     - what was done
     - run
   * - M1
     - high
     - The fix has no test. The specification says that the directed run ``reset_read`` shows the fault, and scripts/metal_design.py adds ``+test=reset_read`` to the bench list, but eco/metal/verification.patch does not exist and the testbench has no such run. The Makefile takes the patch through ``$(wildcard ...)``, so the copy is built without it and nothing fails until the bench. The run then ends with ``unknown test reset_read`` and ``BENCH FAIL``, so the sign-off's bench check must fail, and a mutant that takes ``!acknowledge`` out of ``file_clock_enable`` is caught by no run.
     - Fixed. eco/metal/verification.patch adds ``reset_read``, which resets the core at each core_clk edge from before the access edge to two reg_clk cycles after ``reg_ack``, in four phases of the request, and checks every bit and the reset values after each reset. It fails on release 1.2's RTL and passes on release 1.3's (doc/test_plan.rst, Release 1.3). The sign-off takes twelve runs at most, so the run follows ``core_reset`` in one entry. The Makefile names the patch directly. Short resets, a reset that ends in the window and a register reset in the window are not in the run, and doc/test_plan.rst lists them as weaknesses.
     - ECO bench, S31
   * - M2
     - high
     - The ``[frozen]`` table starts on release 1.2's 6_final.odb, written by the layout tool with a database revision that the sign-off's reader cannot open. The trial's frozen/start.log holds only ``Error: incompatible database schema revision 0.139 > 0.129``, so the frozen check and the goals ``cells_added``, ``cells_moved`` and ``nets_rerouted`` cannot be judged, and the metal-only claim has no sign-off evidence.
     - Fixed. ``start`` is release 1.2's final DEF. The frozen check then passed with 0 changes to base layers, clock tree, ports, pins, pin order and outline, 0 cells added, removed, resized or moved, and 5 nets rerouted.
     - S30, S31
   * - M3
     - low
     - ``acknowledge`` and the request synchronizer have no reset (DR-17), and from release 1.3 they decide whether the gate opens in a reset. At power-up in a simulator that acts only on edges, or that starts from random values, take ``acknowledge`` = 1 and ``u_request_sync.q`` = 1 with the register domain not yet reset, and a core reset of the minimum three core_clk cycles. The enable is ``!rst_n && !acknowledge`` = 0 in every cycle of the reset, so ``access_clk`` has no edge and the file keeps its start values there, which the gate was opened in reset to avoid. In release 1.2 the gate opened in every reset cycle. In a four-state run ``acknowledge`` is X until the request has drained, so the enable is X, which the reset check does not see because both resets are held for 160 ns. Silicon is not affected, since the file's flops reset asynchronously.
     - The specification (Release 1.3 metal ECO, Change) now says so. The testbench's first reset holds the core reset for six reg_clk cycles and releases the register reset first, and the four-state check holds both for 160 ns, so both meet it. No reset case of three cycles was added.
     - none
   * - M4
     - low
     - The ECO's 6_final.v holds 88,480 instances against 482,851 in release 1.2's, because the fill and antenna cells are not written to it (the SPEF names ``ANTENNA_1`` to ``ANTENNA_36``, which the netlist lacks). The hand-off netlist of release 1.3 therefore differs in form from release 1.2's, and a timing run on it drops the diodes' pin loads.
     - Fixed. The ECO's stage writes the final DEF and netlist again from the final database, as release 1.2's flow does, so the netlist holds the physical cells. The stock flow's DEF had also lost the notch's routing blockages, which the floorplan check failed on (7 failures) before the change and passes on after it.
     - S31, floorplan check
   * - M5
     - low
     - doc/interface.rst (Header check and restart) still limits to reads without a core reset the sentence that a read never returns bit 31 without the position. From release 1.3 a read met by a core reset returns the whole register from its access edge, so the limit holds only for releases 1.1 and 1.2, and the text does not say so.
     - Fixed in doc/interface.rst (Header check and restart).
     - none

Cases that held: a core reset that falls at the access edge itself, one to twelve edges after it, during the acknowledge's return, at the reg_clk edge that takes ``reg_rdata`` and after the request has fallen (``acknowledge`` stays high until the core sees the request low, which is at least two core_clk edges after reg_clk has taken ``reg_rdata``, and the probe's 26 reads returned the written value); a reset one edge before the access edge and a reset that ends inside the window (``access`` is gated by ``rst_n`` and by ``acknowledge``, so the access waits and returns the reset value, as doc/interface.rst states); a register reset alone or with a core reset in the window (``request`` falls, so ``reg_rdata`` is not loaded, and the gate opens only after ``acknowledge`` has fallen); glitches on the enable while core_clk is high, since the gate's latch is closed then and GCLK is low while it is open; the netlist's function, ``acknowledge ? 0 : (request_seen && !acknowledge) || !rst_n``, which equals the RTL's ``access || (!rst_n && !acknowledge)``, with A1 on a low tie; no cell left without a load (``rebuffer39799`` drives A0, and both tie nets keep loads); shift, where SCE = ``scan_en`` opens the gate whatever GATE is, so the flush is unchanged; capture, where the reset comes from its pin and the path from ``core_rst_n`` through the mux into GATE meets setup by +5.131 ns and hold by +0.200 ns at the fast corner (the trial's shift setup report gives +1.815 ns at the slow corner); the enable paths in functional mode, setup +2.036 ns (from the core reset synchronizer, slow) and hold +0.631 ns (from ``acknowledge``, fast); the crossing of ``held_read_data`` into ``reg_rdata``, +6.235 ns against the 7.4 ns bound at the slow corner, whose ``qualified`` entry and the hold false path of flow/grade/sdc/func_ports.sdc now hold also in a core reset, so no constraint or exception needs to change; the four-state reset check, which passes on the new copy as on releases 1.1 and 1.2; the spare cell list, which drops ``spare_1_7_mux2_0`` and counts 628 cells; the choice of the mux, since the cluster beside ``u_regs`` holds only flops and a tie, and the nearest mux stands 194.6 um from the gates' centre; and the rewiring log, which unroutes five nets (the old enable, ``u_regs.acknowledge``, both tie nets and the new enable) against the target of 100 rerouted nets.

Review of the release 1.4 restart
---------------------------------

The restart of release 1.4 (doc/specification.rst, Release 1.4 restart) was read against the requirements, doc/interface.rst (Valid and ready, Decisions, Reference write, Register port, Header check and restart, Resets), the specification's Header check and restart, doc/units.rst and the patched copy's RTL with eco/restart/rtl.patch as it stood before row R1's fix. The evidence was a probe testbench in Verilator, not kept in the repository, that drives the block's ports with directed and random streams and compares the words written with a restart against those written in 120,000 cycles without one: 300 random seeds over widths 1 to 4, heights 1 to 3, frame and field pairs, no fault, a bad top or bottom header or a lost block word, random stop points, late beats, ``ref_ready`` from 5% to 100% and the restart written 0 to 1,500 cycles after both streams emptied. The project's testbench, the sign-off and timing were not run for the review.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 36 14

   * - finding
     - severity
     - fault
     - what was done
     - run
   * - R1
     - high
     - A 3 x 1 picture whose pair 2 top header fails, with all 102 decision words sent at once and pair 1's beats about 550 cycles after pair 0's. Pair 2's header is checked and fails when pair 0 is handed to the writer, before pair 1's first beat. The front then drops every beat of pair 1, since it finishes only a pair begun before discard, so pair 1 is never filtered and pair 0's right half and chroma words wait for its write-back. The restart writes 64 words (pair 0's left luma) instead of 256. The rule is release 1.0's, but it breaks "Pairs before it finish normally".
     - Fixed. The decisions count the pairs they finish, modulo 8, and stop counting in discard, so the count is the failed pair's place. The front counts the pairs it begins and in discard still writes a pair that comes before the failed one (at most one, since the failed header waited for the bank of the pair two before it). Once a pair at or after the failed one has begun, every later one is dropped, which keeps the counts from wrapping.
     - ``restart_keep`` case 4
   * - R2
     - medium
     - No error, a 4 x 1 picture, and the encoder stops after 40 beats of pair 1 with all decision words sent, so pair 3's header waits for a bank and its next word stays on offer, as the valid and ready rules require. ``decision_valid`` never falls, so the restart never takes effect. The same holds with beats two pairs ahead of the decisions.
     - doc/interface.rst (Header check and restart) says that a word held on offer that the block cannot take holds the restart off, and that only a core reset then ends it. The condition is release 1.0's.
     - none
   * - R3
     - medium
     - Software resumes the encoder once the restart write is acknowledged, while a word waits with ``ref_ready`` low. The new picture's first pair is taken in discard and dropped, the restart takes effect in a gap of the streams, and the next header fails.
     - doc/interface.rst and doc/integration.rst say that the encoder may send the next picture only after ``restart_pending`` reads 0.
     - none
   * - R4
     - low
     - A beat offered in the cycle in which ``pipeline_clear`` is high is taken and returned but not written, and every later pair is then one beat off. ``decision_ready`` is low in that cycle and ``pred_ready`` is not.
     - Not changed. It needs an encoder that sends before ``restart_pending`` reads 0, which R3's rule forbids, and the rule is release 1.0's.
     - none
   * - R5
     - low
     - ``restart_pending`` falls one edge before ``header_error`` clears, so a STATUS read at that edge returns pending 0 with error 1.
     - doc/interface.rst says that software waits for both to read 0.
     - none
   * - R6
     - low
     - The flags are registers, so the restart takes effect one or more cycles after the block has settled, not in the first such cycle as the new text said.
     - doc/interface.rst no longer names the cycle.
     - none

Cases that held on the probe: in every one of the 254 random seeds that could stop, the words written with the restart equalled those written without one, nothing was withdrawn and the next 2 x 1 picture was written in full with STATUS idle after it; a stop inside pair 2 without an error (pair 0's 192 words and pair 1's 64 left luma words); discard with a partly written pair buffer; a failed bottom header (pair 0's left luma rows 0 to 25); a picture one pair wide with ``ref_ready`` at 5% (the restart waited 13,137 cycles and all 576 words were written); and a restart written twice with enable cleared between and ``ref_ready`` low for 400 cycles. By reading the RTL: every hand-off between units has a term in the flags in the cycle in which it is under way, so with no transfer in the flags' cycle and the next the state they describe still holds at the clear; no sequencer state other than idle, no writer state outside the flag and no decision state other than an empty buffer or a bank wait can wait for ever; the flags reset to 0; and ``pred_valid`` and ``decision_valid`` reach ``restart_now`` through one or two gates, with no flag reading ``ref_ready``.
