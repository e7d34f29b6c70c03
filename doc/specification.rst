Kiowa-DBF specification
=======================

Kiowa-DBF reconstructs and deblocks the pictures of an interlaced H.264 broadcast encoder, one MBAFF macroblock pair at a time. It adds prediction and residual, returns the unfiltered samples to the intra predictor, derives the boundary strength from the encoder's decisions, filters every edge, and writes each final sample twice to reference memory, once in a frame copy and once in a field-separated copy. It runs at 120 MHz (8.333 ns) on IHP SG13G2 and must sustain one pair per 480 cycles on the inputs that Throughput gives.

A pair is 16 x 32 luma samples and two 8 x 16 chroma blocks, 768 samples or 96 words of 64 bits. Pairs arrive in raster order of pair columns. 1080p60 is coded as all-frame pairs, so the block always works on pairs.

The ports, registers, transfer rules and the reset behaviour seen from outside are given in doc/interface.rst and are not repeated here. The testbench is written from that note and this one.

Design
------

The design is one level, ``kiowa_dbf``, implemented flat. With twelve macros and tens of thousands of cells it is small enough to implement flat, and a partition boundary would cut the return path and split the IR budget between two levels.

Three pairs are in the block at once:

- pair n is reconstructed into one pair buffer,
- pair n-1 is filtered from the other pair buffer into a staging buffer,
- pair n-2 drains from the other staging buffer to the reference port.

The boundary strength of a pair is derived while its decision words arrive, and is complete before the filter reaches the pair's left edge. Only a frontier of decisions is kept: the left pair's right column, the previous block row of the current pair, and the bottom block row of each pair column in the row above (in SRAM).

Units
-----

The units meet at the pair buffers, the edge table and the pair record, which doc/units.rst defines. ``dbf_filter`` holds the filter cluster's units and its ten SRAMs, and its own logic arbitrates and registers the cluster's SRAM ports.

==================== ============================================ ========= =========== ========= =========== ======= =========
unit                 function and storage                         flops     flops       cells     cells       logic   area
                                                                  estimated synthesized estimated synthesized cells   um2
==================== ============================================ ========= =========== ========= =========== ======= =========
``dbf_recon``        prediction plus residual, clipped to 0..255, 560       361         1,800     900         877     22,590
                     eight samples a cycle, with the return
                     output register at the notch pins
``dbf_decision``     decision words, header check, above-decision 1,500     2,463       3,500     10,064      9,090   186,914
                     SRAM access, the decision frontier
``dbf_strength``     bS of one 4-line segment a cycle, mixed      900       1,284       3,500     5,719       5,324   101,561
                     edges included, double-buffered edge table
                     and pair record
``dbf_schedule``     edge order, window moves and SRAM requests   300       227         2,500     1,422       1,368   21,661
``dbf_transpose``    block-row sample window, read by row or by   512       3,456       1,800     20,868      18,475  326,222
                     column
``dbf_left_column``  left pair's right columns: 4 luma columns of 1,536     1,536       2,500     5,664       5,003   109,615
                     32 rows, 2 chroma columns of 16 rows per
                     plane
``dbf_lane`` x 2     one line a cycle: luma normal and strong,    300       502         4,000     4,668       4,514   64,239
                     chroma
``dbf_writer``       frame and field copies from one-row staging  250       1,381       1,500     10,341      9,698   151,539
                     words, above-row writes
``dbf_regs``         register file and the request and            700       290         1,500     1,131       1,029   21,452
                     acknowledge crossing
``dbf_test_clock``   slot counter, phase gates and group clock    2         2           30        21          21      389
                     muxes
``dbf_filter``       the cluster's SRAM requests and their        none      490         none      2,996       2,635   48,470
                     arbitration
wrappers             SRAMs with their read capture rows,          768       787         1,000     3,238       2,954   58,899
                     functional clock gates, synchronizers
total                                                             7,328     12,779      23,630    67,032      60,988  1,113,551
==================== ============================================ ========= =========== ========= =========== ======= =========

The synthesized columns are the netlist of commit f6b9ea1 (build/synth/kiowa_dbf.v), which run 33 was laid out from and sign-off run S5 passed, counted by tools/unit_cells.py. They are the block's size from the RTL freeze on and replace the first estimate, which the estimated columns keep for comparison with its per-lane figures counted for two lanes. Cells are standard cells with the twelve macros left out, logic cells leave out buffers and ties as well, and area is the synthesized cell area before the flops are swapped for scan flops. The total row holds the netlist's own counts, 67,032 cells (67,044 instances with the macros), 60,988 logic cells, 12,779 flops and 1,113,551 um2. With the macros' 1,573,541 um2 that is the synthesis report's 2,687,093 um2.

Flops are counted by name and are exact. The netlist is flat, so only its flops, macros and kept cells carry a unit's name, and every other cell is counted with the nearest of those that it feeds. A flop's hold multiplexer therefore counts in the flop's unit, and a store's read multiplexer in the unit that registers what it reads (the left column's read in ``dbf_transpose``). A report synthesis of the same RTL that keeps every module apart (build/size/keep, 68,888 cells) gave the same flops, and cell counts within 25% of these for every unit except ``dbf_schedule`` (2,004) and ``dbf_filter`` (1,844).

The units that came out more than 1.5 times their estimate:

- ``dbf_transpose``, 11.6 times the estimated cells and 6.8 times the flops. The window holds 3,328 bits (four block rows of 16 x 4 samples, the pair above's eight bottom rows and two left tiles) where the estimate had 256 flops per lane, and the lanes' gather registers add 128. Every window bit can be loaded, moved at an advance or written back by either lane at several edge positions, and each lane reads its p and q samples out of the current, previous and above rows and the left tile, which comes to about five logic cells per bit.
- ``dbf_writer``, 6.9 times the cells and 5.5 times the flops. It forms 32-bit reference addresses from nine plane and copy bases (288 flops), partial row offsets for both copies (128), the chosen bases and both addresses (128), and keeps a queue of four entries of two addresses and a data word (516) ahead of the port register (96). The adders, the queue's select and the hold multiplexers of these registers make up its logic.
- ``dbf_decision``, 2.9 times the cells and 1.6 times the flops. The frontier keeps twenty blocks of 60 bits (1,200 flops), and the unit also holds the eight above-decision words (496), the picture settings (189), the SRAM write data (128) and the two-word input buffer (118). These registers load under enables, and the kit's flops have no enable, so each bit carries a hold multiplexer (2,839 AND-OR-invert cells and 2,406 inverters in the unit). A segment's p block is chosen among 24 stored blocks.
- ``dbf_left_column``, 2.3 times the cells with the estimated 1,536 flops. Its store is written a row at a time through flops without an enable, so each stored bit needs a write multiplexer (1,551 AND-OR-invert cells and 1,607 inverters), and the row selects and write data take 661 buffers.
- wrappers, 3.2 times the cells with 787 flops against 768. Each capture row loads only when a read returns, so its 64 flops carry hold multiplexers, about 180 logic cells per SRAM besides the flops.
- ``dbf_lane``, 1.7 times the flops with 1.2 times the cells. The first stage registers the candidate results of the strong and the weak filter, the unfiltered samples, five sample differences and three deltas (202 flops with alpha, beta and tc0), so that the second stage only tests, clips and selects, and the output register adds 49.
- ``dbf_strength``, 1.6 times the cells and 1.4 times the flops. Besides the edge table (552 flops in both banks) it keeps the two pair records that go with the banks (662 flops). Both load under decoded enables and carry hold multiplexers, and the table is read through one wide select.

``dbf_filter``'s own logic had no row in the estimate. It registers the staging data and masks (256 flops), the pair-buffer and above-row data (128) and the SRAM addresses and enables, and chooses between the writes and reads of each port.

``LANES`` is 2 or 4. A segment has four lines, so a third lane would idle one cycle in four. The block is built with 2, the smaller value, since two lanes already come to more than twice the 30,000 instances that the requirements estimated and keep the rate (Throughput).

Pipeline
--------

Reconstruction
~~~~~~~~~~~~~~

``dbf_recon`` has four register stages: the input register, the sum and clip register (which also writes the pair buffer), a transport register, and the output register placed at the notch pins. A beat taken at edge n is returned after edge n+3, which meets the 4-cycle limit with the ports registered on both sides.

The output register is the return register, the 65 flops of ``return_valid`` and ``return_data``. Each flop must stand within 60 um of the return pin it drives, measured from cell centre to pin centre along x plus y, so that every return port is driven from a flop beside its pin. The flow keeps the return register in a region beside the notch's west edge and sets each flop level with its own pin (Macro placement). In run 72 the worst flop stands 44.43 um from its pin (``return_valid``).

The prediction port has no skid buffer, because a beat that waits inside the block would return late. ``pred_ready`` is registered and computed one beat ahead: it is high only if the beat after the current one has a free place, which for the first beat of a pair means a free pair buffer. Recon therefore never stalls, whatever the decision and reference ports do. In discard it keeps taking and returning beats. It still writes a pair that comes before the failed one, which is the pair it has begun or the next one, and then writes no pair buffer (Release 1.4 restart).

Decisions and boundary strength
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pair sends 34 decision words (a header and 16 block words per macroblock). ``dbf_decision`` checks each header against its own pair counters and reads the above pair's decisions from SRAM. ``dbf_strength`` writes one 4-line segment of the edge table per cycle as the words it needs arrive. A pair has at most 68 segments (64, plus 4 for the second field pass of a frame pair under a field pair), so a pair needs at most 68 cycles of strength work, far less than the 480 between pairs.

The left pair's right column stays in its own store until the current pair ends. Meanwhile the current pair's right column collects apart from it, the top macroblock's in a store of its own and the bottom one's in the store of the latest block of each block row. Both replace the left store at the pair end, after every left-edge segment. A mixed left edge (left pair frame, current pair field, or the reverse) reads left blocks from both macroblocks of the left pair, so an earlier replacement would give it the current pair's decisions.

Filter order
~~~~~~~~~~~~

The filter works through a pair plane by plane (luma, Cb, Cr), and through each plane block row by block row in picture order. A frame pair is one unit of eight luma block rows (four for chroma). A field pair is two units, its top field macroblock and then its bottom one.

The sample window (``dbf_transpose``) holds the block row being filtered (16 x 4 luma samples), the block row above it, the next block row, the left pair's four columns beside the current row, and the pair above's bottom eight rows. The next block row is read from the pair buffer while the current one is filtered. For each block row the lanes filter its vertical edges from left to right, the left edge taking p from the left tile, and then the horizontal edge at its top, with p from the row above or from the pair above. A lane works on one line of one edge per cycle, as doc/units.rst gives.

This is the hybrid order of "A Memory Efficient Architecture of Deblocking Filter in H.264/AVC using Hybrid Processing Order", section III, taken a block row at a time rather than a block at a time. Every vertical edge of a block row is filtered before its top edge, and a block row is final when the row below it has had its top edge filtered. It then leaves the window for staging.

The top macroblock of a frame pair under a field pair is the exception. Its top edge is filtered twice in field mode, and the second pass needs rows 4 and 5, which must have had their vertical edges first. The top edge of block row 0 therefore waits until the vertical edges of block row 1 are done. The lanes then run the first field pass (p from the pair above's even rows, q from rows 0, 2 and 4), the second (odd rows, q from rows 1, 3 and 5) and the inner edge at row 4. This costs 16 luma and 16 chroma lines more than a plain pair.

The result must match ITU-T H.264 clause 8.7 sample for sample, whatever the order.

Staging and the left and above rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Final block rows are written to the pair's staging buffer as whole row words. The right four luma columns and right two chroma columns of every row also go to ``dbf_left_column``, for the next pair's left edge. When the next pair has filtered the left edge of a block row, it writes those columns back into this pair's staging words as masked half words, arbitrated with the writer's reads of the same buffer.

At the start of each plane after the first pair row, the pair above's bottom rows are read into the window (all four luma macros at once, or one chroma macro). When the plane is done, the rows that this pair's top edges can change (luma rows 26 to 31 and chroma rows 14 and 15 of the pair above) go to this pair's staging buffer after its own words. They reach reference memory with this pair, because only this pair's top edge finishes them.

Reference writer
~~~~~~~~~~~~~~~~

``dbf_writer`` reads each staging word once, in a fixed order: the pair above's finished rows, then the luma rows, the Cb rows and the Cr rows. A word bound for reference memory is sent twice, to the frame copy and then to the field copy, with the addresses of doc/interface.rst. Luma rows 24 to 31 and chroma rows 12 to 15 also go to the above-row macros for the next pair row. Of those, only luma rows 24 and 25 and chroma rows 12 and 13 are sent from the pair itself, except in the last pair row, where every row is. A right half word waits until the next pair has written back its left-edge columns, unless the pair is the last in its row.

Clocks and modes
----------------

==================================== ===================================== ========== ==================================
clock                                source                                period     used in
==================================== ===================================== ========== ==================================
``core_clk``                         port                                  8.333 ns   func
``reg_clk``                          port, asynchronous to core_clk        20 ns      func
``test_clk``                         port                                  10 ns      shift and capture, for the slot
                                                                                      counter and the phase gates
``test_phase0`` to ``test_phase3``   test_clk through the gate of          40 ns      group g on the slot g pulse in
                                     group g                                          shift, every group on the slot 0
                                                                                      pulse in capture
==================================== ===================================== ========== ==================================

The modes and their pin settings are listed in doc/interface.rst (Scan).

Every flop except the two of the slot counter belongs to one of four scan groups, interleaved over the whole die so that each region draws a quarter of its shift current at each phase. In the RTL every core flop is clocked from group 0's mux. After placement the scan script moves three quarters of them to groups 1 to 3 by location, and gives a flop behind a functional clock gate a copy of the gate on its new group's clock. ``dbf_test_clock`` holds a two-bit slot counter on test_clk, cleared while ``test_mode`` is low. Group g's test clock is test_clk through a clock gate (sg13g2_slgcp_1) enabled by "slot equals g" in shift and "slot equals 0" in capture. The gate latches its enable while test_clk is low, so ``scan_en`` can change with test_clk stopped without making an extra edge. A plain mux per group, switched only by ``test_mode``, selects core_clk or the group's test clock. ``test_mode`` and ``scan_en`` change only while test_clk is stopped.

The register domain belongs to group 3. Its mux selects reg_clk or test_phase3, which carries the slot 3 pulse in shift and the slot 0 pulse in capture. The tree stage aims its branch 0.55 ns before the middle of group 3's core flops (``REGISTER_BRANCH_BIAS``), because the 0.6 ns skew limit within a shift group covers the register flops too and routing made them later by about that much (runs/routed_layout.rst).

Functional clock gates use the same cell behind ``dbf_clock_gate``, with the test enable on ``scan_en`` so that they are open in shift. They gate the transpose window, the left-column store and the register file on real enables.

SRAM clock branch
~~~~~~~~~~~~~~~~~

Every SRAM output is captured by a register row placed along the macro's pin edge, and nothing else loads DOUT. The SRAM clock pins leave the clock tree before it is built and join an early branch of their own, a small tree from a buffer beside group 0's mux, about 1.0 ns ahead of the register leaves. The slow-corner libraries give 6.42 ns clock to output for the 512x64 macro and 5.15 ns for the 256x64 macro (rising output, small load). The read into the capture row then has:

========================================= ==========
item                                      ns
========================================= ==========
period                                    8.333
early branch (capture clock later)        +1.0
clock to DOUT, 512x64, slow corner        -6.42
setup uncertainty                         -0.25
capture flop setup, slow corner, at most  -0.32
left for wire, OCV and skew               2.34
========================================= ==========

For the 256x64 macros the same sum leaves 3.61 ns. The branch costs the SRAM inputs 1.0 ns of setup, which they can spare: address and data have negative setup in the slow library, and enables need at most 0.85 ns. It also covers the macros' input hold at the slow corner (0.85 ns with sharp slews, about 1.0 ns with a 0.2 ns clock slew). At the fast corner the branch offset shrinks with the cell delays while the macro hold falls to about 0.34 ns. Hold into the macros there is left to the flow's hold repair, and the fast-corner timing run decides it. These figures are derived from the library tables and are not a timing run.

In run 9 of runs/floorplan_global_route.rst the core trees reached 2.06 to 2.25 ns and the SRAM branch 0.93 to 1.10 ns behind its buffer. The worst setup path there at global route, with estimated parasitics, was still an SRAM read into its capture row, at -0.42 ns. On the routed layout of run 72 every setup path met at the slow corner in sign-off run S7, and the worst (+0.363 ns) is not an SRAM read, so every read into a capture row keeps at least that margin. Hold into the macros met at every corner too. At the slow corner S7's worst func hold is such a path, +0.186 ns from ``u_decision.sram_write_data[121]`` to ``A_DIN[57]`` of an above-decision macro.

Port budgets
~~~~~~~~~~~~

The requirements give the budgets of the data ports and the register port. The ready outputs, ``ref_ready``, the test-mode budgets, drivers and loads are derived in doc/constraints.rst, with every timing exception and its reason, and stand in the project's sign-off configuration.

Resets
------

Each domain has its own reset, asserted and released through a two-flop synchronizer on its running clock, and bypassed by ``test_mode`` so that the tester drives the resets directly. Assertion is synchronized too, so every port changes only at an edge of its clock. A reset therefore needs its clock running for at least three cycles with the reset low.

A core reset alone:

- It empties recon, the pair buffers' state, the edge table, the filter and the writer. The SRAM contents stay, but nothing reads them before it has written them again, because the first pair row of a picture filters no top edge.
- It clears the configuration, the status and both counters, so ``enable`` is 0 and the block takes nothing until software sets it.
- It holds ``pred_ready``, ``decision_ready``, ``return_valid`` and ``ref_valid`` low from the second core_clk edge after ``core_rst_n`` falls until after it rises.
- It leaves the core side's request synchronizer and acknowledge register as they are. These two have no reset, so that an access that was acknowledged before the reset is not seen as a new request and done again. A core access waits while the core reset is asserted.

A register reset alone holds ``reg_ack`` low and ignores ``reg_req`` until it ends, while the core domain runs on. The register side's acknowledge synchronizer has no reset either, so a new access cannot start until the acknowledge of one already in the core domain has fallen.

The held address, write data, direction and read data of the crossing have no reset and load only on a new request or acknowledge. An access that has left one side is therefore done exactly once and in full, whichever reset meets it.

Accepted transfers that a reset discards:

====================================== ================================================================
reset                                  discarded
====================================== ================================================================
core, alone                            Every prediction beat whose return has not left, every decision
                                       word taken, and every pair whose reference words have not all
                                       been taken, with its remaining words. An offered ``ref_valid`` is
                                       withdrawn. A register access waits and is not discarded.
register, alone                        The acknowledge and read data of an access already passed to the
                                       core domain. No data-port transfer is discarded.
====================================== ================================================================

After either reset the next header must be a first pair, and the first access and first beat after the reset are taken as usual.

Header check and restart
~~~~~~~~~~~~~~~~~~~~~~~~

A header mismatch puts the block into discard, as doc/interface.rst gives. Both input streams are still taken (decision words are dropped), returns continue, and no later pair is filtered or written. A restart takes effect when ``pred_valid`` and ``decision_valid`` are both low, so that no word the encoder is still offering is taken as the start of the new picture, and the filter and the writer have nothing left that can be written. They must be idle, or the writer must wait only for the left-edge write-backs of a pair that will not be filtered, with nothing under way in the front or the decision unit that could complete a pair. It then raises ``pipeline_clear`` for one cycle, which returns every unit to its state after reset except the configuration and PICTURE_COUNT.

Picture settings
~~~~~~~~~~~~~~~~

The settings are copied when a first-pair header is checked and travel with each pair in its record (``dbf_pkg::pair_record_t``) through filtering and writing. Two pictures can be in the block at once: the last pairs of one are filtered and written while the first pairs of the next arrive. Settings read from the registers at any fixed time would be wrong for one of them.

Memories
--------

All twelve macros are single-port. ``A_DLY`` is tied high. ``A_BM`` carries the mask of the left-edge write-backs into staging and is all ones elsewhere. The wrappers disable every macro in test mode (``A_MEN`` low while ``test_mode`` is high), and capture read data two cycles after the request.

=== ===================================== ============================== ==========================================
n   macro                                 role                           accesses per pair
=== ===================================== ============================== ==========================================
2   RM_IHPSG13_1P_256x64_c2_bm_bist       pair buffers, ping-pong        96 recon writes, 96 filter reads
4   RM_IHPSG13_1P_512x64_c2_bm_bist       above luma rows                16 reads, 16 writes in all
2   RM_IHPSG13_1P_512x64_c2_bm_bist       above chroma rows (Cb, Cr)     8 reads, 8 writes in all
2   RM_IHPSG13_1P_512x64_c2_bm_bist       above decisions                8 reads, 8 writes in all
2   RM_IHPSG13_1P_256x64_c2_bm_bist       staging, ping-pong             up to 112 word writes, 64 masked
                                                                         write-backs, up to 112 reads
=== ===================================== ============================== ==========================================

Every pair buffer and above-row access is a whole 64-bit word. A sample byte ``i`` of a word is bits ``8*i+7`` to ``8*i``, as at the ports.

Pair buffer
~~~~~~~~~~~

Address ``k`` (0 to 95) holds prediction beat ``k`` of the pair, reconstructed and unchanged from the return word. Beat order is that of doc/interface.rst: top macroblock then bottom, luma blocks in the standard's 4x4 scan order, then Cb and Cr blocks, each block as rows 0 and 1, then rows 2 and 3. Sample ``i`` of a word is at row ``i / 4`` and column ``i % 4`` of its 4 x 2 half block. The filter only reads the pair buffer, each word once. Addresses 96 to 255 are not used.

Above rows
~~~~~~~~~~

A word of the above-row macros is eight samples of one row, and a pair column is two luma words or one chroma word wide. The luma macros hold rows 24 to 31 of every pair in the row above, two rows of one parity per macro:

======= ===============
macro   rows
======= ===============
0       24, 26
1       28, 30
2       25, 27
3       29, 31
======= ===============

A word is at ``4*pair_x + 2*j + h``, where ``j`` is 0 for the first row of its macro and 1 for the second, and ``h`` is 0 for columns 0 to 7 of the pair and 1 for columns 8 to 15.
A top edge reads a pair column as four words from each macro at once, 16 words, which holds p0 to p3 in frame order and in either field order.

The Cb and Cr macros hold chroma rows 12 to 15 of every pair in the row above, at ``4*pair_x + (row - 12)``. 120 pair columns use addresses 0 to 479 of every above-row macro. The writer fills a pair column when the pair's final rows pass through staging.

Above decisions
~~~~~~~~~~~~~~~

The above-decision macros hold, for every pair column, what the next pair row needs for its top-edge bS: the bottom block row of the pair above and the fields of the macroblocks that row belongs to. Macro 0 holds words 0 to 3 of a pair column and macro 1 words 4 to 7, each at address ``4*pair_x + c``, where ``c`` is the block column. 120 pair columns take addresses 0 to 479 in each macro, 960 words in all, below 1,024. A pair column is read as eight words (four cycles, both macros at once) before its top header is checked, and written as eight words when the pair's bottom block rows are known.

The words depend on the pair type:

- A field pair stores the bottom block row of each macroblock, the top macroblock's in macro 0 and the bottom one's in macro 1. Its vertical vectors need only 10 bits, because a field macroblock's range is -128 to 127.75 field samples.
- A frame pair needs only its bottom macroblock's row, which goes to macro 1 with the vectors at full width. Macro 0 then holds only that macroblock's fields.

============================== ==================== ==================== ====================
field                          field pair           frame pair, macro 1  frame pair, macro 0
============================== ==================== ==================== ====================
pair type, 1 for field         63                   63                   63
macroblock field               62:57                                     62:57
``mv1_y``                      56:47, 10 bits       58:48, 11 bits
``mv0_y``                      46:37, 10 bits       47:37, 11 bits
``mv1_x``                      36:24                36:24
block word bits 23:0           23:0                 23:0
zero                                                62:59                56:0
============================== ==================== ==================== ====================

Block word bits 23:0 are ``coded``, ``ref0``, ``ref1`` and ``mv0_x`` as on the port. The macroblock field in bits 62:57 of word ``c`` is ``qp_y`` for ``c`` 0, ``qp_cb`` for 1, ``qp_cr`` for 2, and ``intra`` (bit 57) for 3. Bit 63 of word 0 in macro 1 gives the type of the pair above. The map fits for these reasons:

- A field macroblock's vertical vectors lie in -128 to 127.75 field samples, -512 to 511 quarter samples, so 10 bits hold each. A block of a field pair then takes 1 + 10 + 26 + 20 = 57 bits, 58 with the type bit, and leaves 6 bits in each word. A macroblock's four words have 24 spare bits against the 19 of ``intra`` and three QPs.
- A frame block needs 11 bits for each vertical vector and takes 59 bits, which leaves too little room. A frame pair keeps only one block row, so its macroblock fields take the four words of the other macro.
- Every pair column is eight words in both cases, 960 words for 120 columns against 1,024.

Nothing else of the pair above is needed. The edge's filter flags come from the current pair's header (``filter_idc``, ``top_in_slice``), the offsets from the macroblock holding q0, and ``transform_8x8`` of the above macroblock is already folded into its ``coded`` bits.

The type of the pair above decides which words a top edge reads. A frame pair or a field pair under a frame pair reads macro 1's block row. A field pair under a field pair reads macro 0 for its top field and macro 1 for its bottom field. A frame pair under a field pair reads both, one per field pass.

Staging
~~~~~~~

A staging word is one row of eight samples of one plane. One-row words avoid a half-row beat, because a 4 x 2 block word spans two field rows and the reference port has no byte enables.

============ ==========================================================================
address      word
============ ==========================================================================
0 to 63      luma row ``r`` of the pair, columns 0 to 7 at ``2*r``, 8 to 15 at ``2*r + 1``
64 to 79     Cb rows 0 to 15
80 to 95     Cr rows 0 to 15
96 to 107    luma rows 26 to 31 of the pair above, at ``96 + 2*(r - 26) + h``
108 to 111   Cb rows 14 and 15, then Cr rows 14 and 15, of the pair above
112 to 255   not used
============ ==========================================================================

A left-edge write-back covers bits 63:32 of a luma word at ``2*r + 1`` (columns 12 to 15) or bits 63:48 of a chroma word (columns 6 and 7). Addresses 96 to 111 are written only after the first pair row.

Throughput
----------

The requirement is one pair per 480 cycles sustained. 1080p60 needs 120 x 34 pairs a frame at 60 frames a second, which is 490 cycles per pair at 120 MHz, and 1080i60 with MBAFF half that rate. The rate holds for pictures at least two pairs wide and any mix of pair types, with ``ref_ready`` high in at least 60% of cycles.

The filter sequencer sets the rate. The memories and ports are far from their limits:

======================== ==================================================================== ==============
resource                 use per pair                                                         cycles
======================== ==================================================================== ==============
lanes                    256 luma and 128 chroma lines, 32 more for a frame pair under a      192 (208) with
                         field pair                                                           2 lanes
pair buffer              96 recon writes into one buffer, 96 filter reads from the other      96
staging, filling         up to 112 word writes                                                112
staging, draining        64 write-backs and up to 112 writer reads                            176
reference port           192 beats on average over a picture                                  192
above-row macros         4 reads and 4 writes on each of the six macros                       8 per macro
decision port            34 words                                                             34
bS                       68 segments at most                                                  68
======================== ==================================================================== ==============

The lanes take their samples from a register behind the window, so a lane slot that needs the result of an earlier one starts four cycles after it. With two lanes a luma block row then takes about 30 cycles:

- one for the advance of the window,
- 14 for its vertical edges, two slots per edge with a two-cycle gap between dependent edges,
- about three to drain the lanes,
- eight for the horizontal edge,
- four before the next advance.

A chroma block row takes about 18. A pair has eight luma and eight chroma block rows, about 380 cycles, and the above rows add about 40 at the plane changes, so about 420 in all. The next block row is loaded while the current one is filtered.

The filter cluster's unit bench (tests/unit/filter) runs the cluster alone, with the reference port always ready unless stated. Run at commit c6e0db9, it gave:

================================================================= ============ ============
case                                                              2 lanes      4 lanes
================================================================= ============ ============
workload: 120 x 3 pairs, field and frame pairs in a checkerboard  428          389
frame pairs only, 4 x 3                                           423          384
mixed pair types, 3 x 3                                           425          386
field pairs only, 4 x 3, reference port ready 60% of cycles       424          385
mixed, 3 x 3, reference port ready 30% of cycles                  644          644
one pair wide, 1 x 4                                              599          558
================================================================= ============ ============

These are cycles per pair between the filter's releases of consecutive pairs. Two lanes leave 52 cycles (11%) against 480 on the workload case. With the reference port ready 30% of the time the port itself needs 192 / 0.3 = 640 cycles, so the rate follows the port. A picture one pair wide must wait for the writer before it reads the rows above, which no broadcast format uses.

The full testbench's workload run (``+test=workload``: all intra, the same checkerboard, every output checked) measures the whole block and prints ``FIGURE cycles_per_pair N``, which the sign-off goal holds to 480. In sign-off runs S5 and S7 all twelve testbench runs passed, and the workload run gave 438 cycles per pair.

Floorplan
---------

Outline
~~~~~~~

The outline is an L: the bounding box less a northeast notch of 35% of its width and 40% of its height, which belongs to the intra predictor. The die is the bounding box. The notch carries no row, cell, wire, pin shape or fill of ours, and is blocked on every layer.

Utilization is standard cells plus macros over the L-shaped core, 54% at the floorplan with scan flops in place. The macro area is fixed by the kit:

- 512x64: 8 x 784.48 x 191.34 um2 = 1,200,819 um2
- 256x64: 4 x 784.48 x 118.78 um2 = 372,722 um2
- macros in all: 1.574 mm2

The first estimate's 0.70 mm2 of cells would have given an L of (1.574 + 0.70) / 0.54 = 4.21 mm2. The first synthesis of the whole top (76,979 cells, 13,541 registers) measured 1.49 mm2 of cells with scan flops at the floorplan, and a later synthesis (66,909 cells, 12,810 registers) 1.35 mm2, as runs/floorplan_global_route.rst records. With 1.35 mm2 the L must be (1.574 + 1.348) / 0.54 = 5.41 mm2, and since the notch takes 0.35 x 0.40 = 14% of the box, the box is 5.41 / 0.86 = 6.29 mm2.

The height must also hold the strip column under the notch (below). With 120 um channels that column and the corridor above it need 1,205 um, which must fit in 60% of the height, so the box is at least 2,009 um high.

We take a box of 3,100 um x 2,060 um (6.39 mm2), with the core 10 um inside it. The notch is then 1,085 um x 824 um and starts at (2,015, 1,236). The floorplan check measured 54.0% over an L core of 5.408 mm2 (run 9 of runs/floorplan_global_route.rst). Under the notch there are 1,226 um of core for the 1,205 um of column and corridor.

The RTL was frozen at commit f6b9ea1 with this outline, at 55.0% utilization over the L after placement (run 32). Its netlist has 67,032 cells and 1.114 mm2 of cell area before the scan swap (Units), close to the 66,909 cells that the box was sized for.

Two hard placement blockages keep cells out of the dead ends beside the luma column (Macro placement). In the DEF of run 65, whose floorplan database run 72 repeats byte for byte, they are the strip east of the column, 270.24 um x 1,086.20 um (0.294 mm2), and the corridor over it, 1,094.72 um x 138.46 um (0.152 mm2). Cells can therefore be placed on 5.408 - 0.445 = 4.963 mm2 of the L. The floorplan of run 65 holds 2,922,054 um2 of macros and cells, which is 54.0% of the L and 58.9% of the placeable area. The floorplan check still counts the whole L. Global placement counts 58.0% of its free area in runs 65 to 67 and 72 and raises the flow's target density of 0.40 (``PLACE_DENSITY``) to 0.59, because the target lies below that share.

Macro placement
~~~~~~~~~~~~~~~

Macros block Metal1 to Metal4, and Metal5 runs only east and west, so no signal crosses a macro northward. The 512x64 macros have every signal pin on Metal2 along one long edge, and their supply pins on Metal4 near one short end. The floorplan follows from this:

::

           north pins: register port, scan, clocks
   +------------------------------------------------+
   |  regs   test clock   decision   strength       |
   |                                                |          notch
   | P|P    schedule   transpose   lanes            |    (intra predictor)
   | P|P    left column                     return  |-> return pins
   |                                                +-----------------------+
   |                 +----------+                   | corridor, blocked     |
   | recon           | C strips |    street         +-------------+         |
   | S|S             | D strips |                   | L strips,   | east    |
   | S|S             | two pairs|                   | two facing  | strip,  |
   | writer          |          |                   | pairs       | blocked |
   +-----------------+----------+-------------------+-------------+---------+
           south pins: reference write

- The eight 512x64 strips stand in two columns of four, the luma column under the notch and the chroma and decision column west of it. Each column is two facing pairs (one macro flipped) whose pin edges share a channel with both capture rows.
- The luma column starts at the notch's west edge, and a street of 320 um separates it from the west column. The whole street therefore opens north beside the notch, and the strip buses run straight up it to the logic north of the columns. With the luma column flush with the die's east edge, the street's north end lay under the notch and every wire from there to the north turned through a 50 um gap at the notch corner (run 32).
- Every strip channel opens into the street. The west column's channels also open west, and the luma column's channels open east into the strip beside the die edge, which carries wires only.
- The strip east of the luma column and the corridor over it, up to the notch's south edge, are hard placement blockages. Both are dead ends, since a cell placed there sends every wire west past the notch corner, through gcells that the notch cuts. No unit belongs there, because the luma strips' pins face their channels.
- The lanes, transpose and schedule are meant to sit at the street's north end by the notch corner, next to the return pins and the notch-corner supply tap. They have no placement region, and in runs 59 to 61 the placer put the transpose and lanes 400 to 600 um west of the notch corner. Holding the transpose's 1,024 above-row flops in a region at the street's north end (x 1,600 to 1,905 um, y 1,100 to 1,600 um) took the overflow after repairs to 765 to 1,115 tracks (runs 75 to 77), because the above rows' reads then crossed the corner from the other side, to the gather logic north of the west column, so the committed flow has no such region.
- The return register (the 65 flops of ``return_valid`` and ``return_data``) has a placement region beside the notch's west edge, by the return pins. Without it the placer left these flops by the transport register, 0.9 to 1.3 mm from their pins, and each port net was a long unbuffered wire. The region alone still left them up to 204.63 um from their own pins (run 71). After global placement, and before the legalizer runs, ``flow/scripts/return_register.tcl`` therefore sets each flop level with its own pin, its east edge 20 um from the notch's west edge. In run 72 the 65 flops stand 13.89 to 44.43 um from their pins and within 5.7 um of their pins' height.
- The strength table's flops have a region by the decision logic, west of the upright pairs (runs/channel_overflow.rst). Its east edge stays 22.7 um clear of the pairs' halo.
- The pair buffers and staging stand upright in the west region as facing pairs (R90 and R270), so their channels run north and south and open to logic at both ends. Staging stands 80 um above the core's south edge and the pair buffers 200 um above staging. Recon sits between them and the west pins, and the writer at the south end.
- No facing pair stands behind another. Macros keep a 20 um halo and lie on the manufacturing grid. Soft blockages 40 um deep stand in the channel mouths, and 60 um square ones over both top corners of the west column, where the strip buses turn west.

The placement of runs 65 to 67 and of the committed run 72 (``flow/scripts/macro_place.tcl`` and ``pre_global_place.tcl``):

=========================================== ======================================================
item                                        x and y, um
=========================================== ======================================================
luma column                                 x 2,015.04 to 2,799.52, y 31.50 to 1,077.54
west column (chroma and decisions)          x 910.56 to 1,695.04, y 31.50 to 1,077.54
street                                      x 1,695.04 to 2,015.04
staging, upright pair                       x 342.72 to 680.38, y 91.56 to 876.04
pair buffers, upright pair                  x 342.72 to 680.38, y 1,076.04 to 1,860.52
east strip, hard blockage                   x 2,819.52 to 3,089.76, y 11.34 to 1,097.54
corridor over the luma column, hard         x 1,995.04 to 3,089.76, y 1,097.54 to 1,236
blockage
strength table region                       x 30 to 300, y 820 to 1,320
return register region                      x 1,915 to 2,010, y 1,246 to 1,593.6
=========================================== ======================================================

Positions are macro and blockage boxes from the DEF of run 65 and the regions of the flow's hook. Runs 66 and 67 differ only in the placer's seed. Run 72 has the same floorplan and regions, and adds the return flops' step.

Sizes
~~~~~

============================================ ==================================================== ============
item                                         derivation                                           um
============================================ ==================================================== ============
strip column width                           784.48 + 2 x 20 halo                                 824.5
strip column height                          4 x 191.34 + 2 x 120 channel + 20 + 2 x 20 + 20      1,085.4
column and corridor under the notch          1,085.4 + 120                                        1,205.4
box height, at least                         1,205.4 / 0.60                                       2,009
west column's west edge                      2,015.04 - 320 street - 784.48                       910.56
strip east of the luma column                3,089.76 core edge - 2,799.52 - 20 halo              270.2
upright facing pair, width                   2 x 118.78 + 100 channel + 2 x 20 halo               377.6
two upright pairs stacked, height            2 x 784.48 + 200 gap + 2 x 20 halo                   1,809
upright pairs' west edge                     910.56 - 230 - 2 x 118.78 - 100, on the 0.48 grid    342.72
============================================ ==================================================== ============

West of the notch (2,005 um of core) the street, the west column, the 230 um between that column and the upright pairs and the pairs themselves take 1,672 um, which leaves about 333 um of core west of the pairs for recon and the west pins' logic. The two upright pairs stacked leave about 230 um of the core height for logic at their channel ends, 60 um south of staging and 170 um north of the pair buffers.

Channels and street
~~~~~~~~~~~~~~~~~~~

A 512x64 macro has about 145 signal nets (64 data in, 64 captured data out, 9 address and the enables), so a facing pair puts about 290 nets through its channel. The global router takes only part of each layer's tracks (Metal2 35%, Metal3 65%, Metal4 and Metal5 85%, ``flow/scripts/route_layers.tcl``), so we count usable tracks:

- A strip channel runs east to west on Metal3 and Metal5 (0.42 um pitch), which gives (0.65 + 0.85) / 0.42 = 3.57 usable tracks per um. If all 290 nets leave through one mouth, 80 um (286 tracks) is full, and 120 um (429 tracks) is at 68%. Every strip channel opens at both ends (Macro placement).
- The street runs north to south on Metal2 and Metal4 (0.48 um pitch), (0.35 + 0.85) / 0.48 = 2.5 usable tracks per um. The luma column sends about 580 nets north through it to the lanes, which at 200 um is 500 tracks and 116%. At 320 um the street has 800 tracks, 73% for the luma nets. In runs 59 to 61, 623 to 638 nets crossed the street's north end, 78 to 80% of its tracks.
- An upright channel opens north and south on Metal2 and Metal4, 250 usable tracks per mouth at 100 um. In runs 59 to 61 its mouths carried 188 to 374 nets. The channels still route because nets also leave sideways on Metal5, which crosses the upright macros east to west.
- The 20 um halos leave all but 40 um of a channel for cells. The two capture rows need four rows of scan flops (2 x 64 flops of 18.24 um in rows of 784 um), about 15 um.

The 80 um channels and 200 um street planned first are therefore minimums. The trial runs of runs/floorplan_global_route.rst widened the street to 320 um and the strip channels to 120 um, and held the street to 30% cells during global placement, because the placer otherwise filled the new room with cells that needed the same tracks. The capture rows stand beside their DOUT pins, 22 um out from the pin edge. In run 9 the global route still overflowed by 2,305 tracks, 1,636 of them at the east mouth of the chroma channel, 306 in the street and 211 in the luma column's upper channel. Detailed routing has ended clean since run 22. With the luma column flush with the die's east edge, the committed flow's global route still overflowed by 1,344 tracks (run 32), 1,401 after the flow's repairs, most of it where the street's wires turned north at the notch corner.

Trial runs 50 to 77 took variants of this arrangement to global route, most settings with three placer seeds, and runs/channel_overflow.rst records them all. Besides the columns' move and the two hard blockages, the committed flow (run 72) keeps these settings:

- The upright channels are 100 um and the gap between staging and the pair buffers 200 um. With 80 um channels and an 86 um gap the worse upright channel overflowed by 2 to 33 tracks after repairs (runs 50 to 55). With both changed, and the strength table's region narrowed, neither overflowed (runs 56 to 58), so the effect of the width alone is not known. In runs 65 to 67 the upright channels overflow by 1, 1 and 3 tracks, and in run 72 by none. The gap carries the west region's wires east on Metal3.
- The strength table's region is x 30 to 300 um and y 820 to 1,320 um. At x 320 um its edge stood 2.7 um from the pairs' halo, and the tightest gcell lay there at 102 to 107% in runs 59, 60, 62 and 63. With the edge at x 300 um the tightest gcell lies at the west column's northeast corner in runs 65 and 67 (92% and 95%) and in the pair buffers' channel in run 66 (102%).
- All 65 return pins stand on the notch's west edge, with the return register's region beside them (Pins) and each return flop level with its pin (Macro placement). Pins on the notch's south edge drew wires through the gcell that the notch corner cuts.
- The street's 30% cap is taken off after global placement. The legalizer takes a density cap for a full blockage, and in run 32 it emptied the street (1,081 cells after global placement) into the street's north end.
- The placer's routability passes aim at routes that fill 75% of the tracks (``GLOBAL_PLACEMENT_ARGS``), because its routes lack the clock trees, scan chains and repair buffers (5.86 m of wire against 8.62 m at global route in run 32). This target was compared with the default only on the previous arrangement (runs 45 and 46, 941 and 442 tracks).

Overflow in tracks after the flow's repairs at global route, split by ``scripts/route_regions.py``, before and after the change:

====== ===================================== ====== ========== ========== ========== ========= =======
run    arrangement                           street corridors  strip      upright    elsewhere total
                                                    under,     channels   channels
                                                    beside
====== ===================================== ====== ========== ========== ========== ========= =======
32     luma column flush with the east edge  -      -          -          -          -         1,401
72     street opened north, committed        14     1, 0       0          0, 0       2         17
====== ===================================== ====== ========== ========== ========== ========= =======

Run 32's figure after repairs is not split by region. Its first global route gave 1,344 tracks, 696 of them in the corridor under the notch. Run 72's first global route gave 18 tracks. The trial runs and their seeds are in runs/channel_overflow.rst.

DR-11 is not closed. In run 72 the street overflows by 14 tracks, on vertical edges at x 1,692 to 1,757 um and y 1,058 to 1,080 um, just east of the west column's northeast corner, where the strip buses from the street turn west to the transpose. The worst edge there is 5 tracks over. Worst setup at global route is +0.55 ns, and detailed routing ended with no violation. The committed settings ran with the placer's default seed only. With the return flops 40 um from the notch instead of 20 um, seeds 2 and 3 gave 18 and 28 tracks (runs 73 and 74).

Pins
~~~~

======================== ============================================================= ======
side                     ports                                                         pins
======================== ============================================================= ======
west                     prediction and residual (138), decisions (66)                 204
notch west edge          return (65)                                                   65
south                    reference write (98)                                          98
north                    register port (83), clocks and resets (4), test (35)          122
total                                                                                  489
======================== ============================================================= ======

Pins are placed by script on their sides. Signals use Metal1 to Metal5, and the grid uses Metal5 and TopMetal1. doc/integration.rst gives the order along each side.

Power
-----

Estimate
~~~~~~~~

The first estimate was 50 mW in functional mode at the typical corner. Two parts can be derived from the typical-corner libraries:

=================================== ========================================================================= ========
part                                derivation                                                                mW
=================================== ========================================================================= ========
SRAMs                               32.3 nJ per pair (pair buffers 10.9, staging 16.7, above rows and         8.1
                                    decisions 4.8, at 50 to 80 pJ an access, masked writes counted whole)
                                    over 480 cycles (4.0 us)
flop clock pins, ungated            26 fJ per flop and cycle (internal energy and 2.9 fF pin load) at         3.1 per
                                    120 MHz                                                                   1,000
=================================== ========================================================================= ========

At the 12,779 flops of the frozen netlist (Units) the flop clock pins alone take 39.6 mW before gating, against 22.8 mW for the 7,300 flops of the first unit estimate. The first estimate of 50 mW is therefore low. Functional clock gating lowers that figure, and the clock tree, the logic and leakage add to it. The SRAM part grows with the rate, to 10.5 mW at 371 cycles per pair.

Sign-off run S7 measured 93.13 mW on run 72 with the workload's activity at the typical corner, of which 33.58 mW is clock power and 8.12 mW the macros, close to the SRAM part derived above. Its activity comes from a simulation without cell delays, so glitch power is left out.

Shift power comes from our own chain simulation with random fill. On run 72 it was 42.50 mW at the typical corner, with the functional clocks running during the flush (doc/signoff_checks.rst, Final layout).

Grid
~~~~

Our grid has three parts:

- Metal1 followpins (0.44 um) on every row.
- TopMetal1 vertical straps, 10 um at a 50 um pitch, 20% of the area per net, joined to the followpins by via stacks two cuts wide, so that Metal2 to Metal4 stay open under the straps.
- Metal5 horizontal straps, 2 um at a 20 um pitch (10% per net), only over the 512x64 macros, where they cross the macros' Metal4 supply pins and join TopMetal1. The upright 256x64 macros have their supply pins east to west, and TopMetal1 crosses them directly.

Over the macros only Metal5 and TopMetal1 carry the grid. Metal5 straps across the whole core stopped the grid generator, so the core grid has none.

The chip grid on TopMetal2 feeds each rail through five taps: two on the west side, two on the south side and one at the notch corner. Our supply pins are TopMetal1 shapes under those taps, and sign-off uses them as the only sources.

IR budget
~~~~~~~~~

The limit is a static drop of 2% at 1.25 times each mode's power, per rail. The drop scales with power, so this is 1.6% at the measured power, which is the form sign-off checks. Sign-off computes it at the typical corner, where 2% of 1.2 V is 24 mV, so the drop at the measured power must stay under 19.2 mV. Functional power comes from the workload run, shift power from our chain simulation.

A hand estimate of the drop at 1.25 x 50 mW:

- The current per rail is 52 mA, about 10.4 mA per tap.
- North to south, TopMetal1 at 0.021 ohm/sq over 20% of the area gives a sheet of 0.105 ohm/sq. East to west only the followpins conduct, 0.135 ohm/sq over 0.44 um in every 7.56 um, which gives 2.3 ohm/sq. As an equivalent uniform sheet that is about 0.49 ohm/sq.
- Each tap feeds about a fifth of the L, a half disc of radius 732 um drawing current evenly. The drop from a tap of radius r0 to the rim is (I x Rs / pi) x (ln(732 / r0) - 1/2), which is 6.6 mV for our 10 um x 20 um supply pins (about 8 um in radius). Points reached mainly east to west see about 1.3 mV more.
- The followpins between straps and the via stacks add well under 1 mV.

The estimate is about 8 mV against 24 mV. The drop grows in proportion to the power, so by this estimate the grid holds about 150 mW of measured power within the limit.

The drops measured on run 72 are well inside the limit:

=========================== ========= ================ ================ ====================== ==========================
mode                        power     VDD              VSS              limit                  run
=========================== ========= ================ ================ ====================== ==========================
func, workload              93.13 mW  0.88% (10.6 mV)  0.69% (8.33 mV)  1.6% at the power      S7
shift, chain flush          42.50 mW  5.50 mV          4.51 mV          24 mV at 1.25 times    run 72, own check (S7)
=========================== ========= ================ ================ ====================== ==========================

Both are below the hand estimate scaled to the same power, about 12 mV at 92.89 mW and about 7 mV at 1.25 times 42.5 mW. An earlier layout with estimated parasitics (run A of doc/signoff_checks.rst, Results) gave a shift drop of 47.8 mV and 72.4 mV, which we have not traced.

Scan
----

There are sixteen chains from ``scan_in[k]`` to ``scan_out[k]`` on north pins, and chains ``4g`` to ``4g+3`` belong to group ``g``. Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement. Each chain stays in one group, and its length is within 5% of every other chain's. A chain holds a sixteenth of the flops. In run 72 the chains hold 798 or 799 flops (doc/signoff_checks.rst, Final layout), so a load takes 799 x 40 ns = 32 us. A chain never ends on a synchronizer's first stage.

In both test modes the SRAMs are disabled and their read capture rows are ordinary scan flops. The resets bypass their synchronizers, functional clock gates are forced open by ``scan_en`` in shift, and the phase gates are never forced.

Shift moves a quarter of the flops at each test_clk edge. The limit on skew within a group is 0.6 ns, measured by our own shift-skew check. On run 72 every group meets it, at 0.246 to 0.358 ns at the slow corner and 0.104 to 0.156 ns at the fast corner (doc/signoff_checks.rst, Final layout). Group 3 had failed on the earlier layouts A and B of that note, because its register-domain flops arrived late (1.8 ns after its earliest core flop in run B), and the aimed register branch (Clocks and modes) removed that. Because each group has its own gate and mux, hold between groups in capture at the fast corner is the thin margin, and the capture timing run covers it. In sign-off run S7 the worst capture hold at the fast corner is +0.066 ns, so the paths between groups keep at least that.

Release 1.1 ECO
---------------

Release 1.1 adds the ERROR_POSITION register (doc/interface.rst, Register port) as a functional ECO on the routed layout of release 1.0 (run 72). The 1.0 RTL, flow and constraints are not changed, so ``make`` still builds run 72. The RTL change is the patch eco/rtl.patch, which ``make`` applies to a copy of the sources. The copy is synthesized with the synthesis script of 1.0.

The register adds 14 flops to ``dbf_decision``, which are loaded from the pair counters when ``header_error`` is set and cleared with it, and one entry to the read multiplexer of ``dbf_regs``. Bit 31 of the register is ``header_error`` itself, so it needs no flop of its own. There is no revision field. IDENTITY is unchanged, and software tells the releases apart by the chip that holds the block.

The changed registers come from an equivalence job between the 1.0 netlist and the patched one, with registers paired by name (tools/eco_changed_registers.sh). In functional mode the job found exactly 29 registers whose next state differs: the 14 new flops and bits 0 to 6, 16 to 21, 24 and 31 of ``held_read_data``. Every other register and output was proved equal. scripts/eco_netlist.py then takes the fan-in cones of those 29 registers from the patched netlist. A gate is copied only where no net of the layout has the same structure (buffers read as wires, drive strength ignored), and the gates of the old cones that nothing else reads are removed.

The patch, as synthesized:

========================================== =======
item                                       cells
========================================== =======
flops added                                14
gates copied from the patched netlist      169
gates of the old read multiplexer removed  80
========================================== =======

The ECO may touch only the following:

- the patch's cells, placed in free sites near the cells that they connect to, with every cell of 1.0 locked;
- the 80 removed gates, which are listed under ``except`` in the ECO's sign-off configuration;
- leaf clock nets and scan enable nets, each of which gains at most one new flop, and only where it has fewer than eight loads, the fanout limit of the constraints. No clock tree cell is added, removed or moved;
- two scan connections for each new flop, which joins the chain of its nearest ungated flop just ahead of it;
- a buffer for each group of eight loads on a net that the patch leaves with more than eight, and the hold pads and resized cells that the timing rounds of 1.0 add on the nets that the patch changed. Those rounds lock only cells whose size is unchanged, so a resized cell of 1.0 could move, which the frozen check would show;
- the filler cells, which are removed and placed again, and the wires of every net whose pins changed.

Ports, pins, pin order, outline and the power grid stay as they are. The ECO's targets are set from the patch before the layout is built. Each new cell comes from the patch or from repair on its nets, so up to 300 cells may be added, which is the patch's 183 and 117 for hold pads and buffers. No cell of 1.0 may move. Up to 600 nets may be routed again, which is about twice the 300 nets whose pins we expected the patch to change, since the router also reroutes neighbouring wires. The items of that estimate (183 new outputs, about 80 reused nets, the 15 rewired inputs, 28 scan and 14 clock connections) add up to 320, and it leaves out the scan enable and reset connections, so the target is tight. It was kept as set.

=================== ======= ============================================================
goal                target  source
=================== ======= ============================================================
``cells_added``     300     183 patch cells and up to 117 from hold and buffer repair
``cells_moved``     0       every cell of release 1.0 is locked
``nets_rerouted``   600     about 300 nets with changed pins, twice for the router's rip-up
=================== ======= ============================================================

Release 1.2 speed grade
-----------------------

Release 1.2 is the function of release 1.1 closed at 135 MHz for a chip that clocks the encoder core faster. It is a new layout from synthesis with the outline, pin sides, pin order and macros of release 1.1, so it drops into the same place. Its sign-off configuration is signoff/kiowa_dbf_135.toml, which includes the locked limits signoff/kiowa_dbf_135.limits.toml. Releases 1.0 and 1.1 stay as they are, since the grade shares no changed file with any of their stages.

================================== ================= =================
item                               release 1.1       release 1.2
================================== ================= =================
core_clk                           8.333 ns          7.407 ns
reg_clk, test_clk, phases          20, 10, 40 ns     the same
data slew, every mode's SDC        Liberty, 2.5 ns   1.0 ns
port budgets                       ns                the same ns
register handshake bound           8.0 ns            7.4 ns
lanes, cycles per pair             2, 438            the same
spare cells                        none              629
================================== ================= =================

The port budgets stay in ns because the paths outside the block do not get shorter with its clock. At 7.407 ns this leaves 3.41 ns inside the block for prediction and residual, 3.86 ns for decisions, 4.16 ns for the return and 2.96 ns for the reference write. The handshake bound between core_clk and reg_clk stays under one core_clk period. The grade's constraints are in flow/grade/sdc and its flow settings in flow/grade/config.mk, which shares the hooks of flow/scripts.

Synthesis, placement and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The patched copy of release 1.1 is synthesized with the frozen script at 7.407 ns: 68,012 cells, 12,793 registers and 2,697,550 um2 with macros, 0.4% more than at 8.333 ns. The lane count stays at 2, since 438 cycles meet 480.

The grade places for timing. Before the tree the placement constraints give the macro clock pins the SRAM branch's planned advance of 1 ns as latency, and take it off when they are read again with the tree built. Buffers that the placer puts on DOUT wires move beside their pins with the capture rows.

The routed SRAM branch leads the register leaves by 0.4 to 0.6 ns, not 1 ns, because the tree builder gives it seven levels for twelve pins spread over the die. With 7.407 ns this leaves too little for a read into its capture row, so after the tree the capture flops of each leaf, and the writer's pair counter, get two buffers in front of their clock pins, a weak one for delay and a strong one that keeps the clock-pin slew under 150 ps. That is about 0.25 ns of useful skew. The capture flops pass their data on with 0.77 ns or more to spare, and the pair counter feeds only itself and the register file's bounded read. runs/release_1_2.rst gives the runs that led to each of these.

Scan order and return register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stitches each chain in 60 um upright strips (Scan). Where a strip crosses a macro column, it joins flops on either side of a macro, and since the SRAMs block both upright routing layers, Metal2 and Metal4, each such link runs round the macro's end, through the channel mouths and corners where the global route is tightest. The grade stitches its chains again in 60 um rows after release 1.0's step, with the same flops, groups, ports and lengths and the same rule for the last flop (flow/grade/scripts/scan_order.tcl). Of 143 links that went round a macro's end in run 103's placement, 2 are left. The chain file of the hand-off gives the order.

A stage after placement can still move a return flop. In the grade, an ECO on the routed database, ahead of the timing rounds, sets each return flop farther than 60 um from its pin level with it again, legalizes it with every other cell locked and routes only its nets again (flow/grade/scripts/eco_return.tcl). In run 103 it moved one flop, which the tree stage had taken to 68.49 um, to 28.77 um.

Spare cells
~~~~~~~~~~~

Spare cells allow later metal-only changes. A cluster of two-input NAND and NOR, two inverters, a buffer, AOI21, OAI21, a 2:1 mux and two scan flops stands at every point of a 250 um grid over the standard-cell area that has room for it within 75 um. Four register-domain flops stand beside the register unit. The grade has 48 clusters and 629 cells (10,712 um2, about 0.9% of the cells, tie cells included), all named ``spare_*``.

- Gate inputs are tied low and outputs left open. Gates and tie cells are dont_touch, so that repair and buffer removal keep them.
- Each spare flop is a scan flop with reset (sg13g2_sdfrbpq_1). Its clock is an ungated leaf of its group after the group's clock mux, or of reg_clk for the four by the register unit, so that a change needs no clock edit. Its data is tied low, its reset is its domain's synchronized reset, and it is stitched into a chain of its group, so that a used spare is still on a chain. The chains hold 805 or 806 flops.

doc/integration.rst says where they stand. The equivalence of the placed netlist takes them out after checking that each spare flop reaches only scan inputs (tools/README.rst).

Utilization
~~~~~~~~~~~

The outline is fixed, so utilization at the floorplan follows from the netlist. Release 1.2's floorplan held 1.358 mm2 of cells with scan flops (54.2% of the 5.408 mm2 L core with 1.574 mm2 of macros), and the spares added 0.011 mm2, 54.4% in all (runs 96, 97 and 103). Release 1.4's holds 1.366 mm2 (54.4%), 54.6% with the spares (run 127), and release 1.0's held 54.0%. The 0.6 points above the 54% of the requirements stand in signoff/pending.

Drop-in
~~~~~~~

In release 1.2 a ``[frozen]`` table in the grade's configuration compared its ports, pin shapes, pin order and outline with release 1.1's final DEF. Macros, the street and the regions are those of release 1.0. With the chains in rows, the global route of the grade overflows by 7 tracks after the flow's repairs (run 103), against 12 with release 1.0's chain order (run 97) and 17 in run 72, so DR-11 stays open for the grade too (runs/release_1_2.rst, Global route).

Release 1.3 metal ECO
---------------------

Release 1.3 is release 1.2 with one change to the register file, made in the metal and via layers of release 1.2's routed layout (run 103) with its spare cells. The 1.2 RTL, flow and constraints are not changed, so ``make`` at commit d8e0fde builds run 103 and the ECO on it. The RTL change is eco/metal/rtl.patch and the testbench change eco/metal/verification.patch, which ``make`` applies after the patches of eco/ to a copy of the sources.

Change
~~~~~~

The register file's clock gate opens during a core reset, so that the file takes its reset values also in a simulator that acts only on reset edges. In release 1.2 it does so whatever the handshake is doing. A read whose data the core has taken at its access edge waits in ``held_read_data`` until reg_clk takes it into ``reg_rdata``, and a core reset that begins in that window loads ``held_read_data`` again with the reset values while reg_clk may sample it (doc/design_review.rst, row E2). The directed run ``reset_read`` of the testbench shows it. From release 1.3 the gate opens in a reset only while the core's acknowledge is low:

.. code-block:: systemverilog

   assign file_clock_enable = access || (!rst_n && !acknowledge);

The acknowledge is high from the access edge until the request has fallen again in the core domain, which is after reg_clk has taken ``reg_rdata``, and it runs through a core reset. A read taken before the reset therefore keeps its value in full. An access that meets a reset still waits for the reset to end, and the file still takes its reset values in every reset with no access in flight. Note that ``acknowledge`` and the request synchronizer have no reset, so at power-up the gate opens in the core reset only once the handshake is idle, which needs the register reset and then three core_clk edges within the core reset. The file's flops reset asynchronously, so this matters only to a simulator that acts on clock edges alone, and the testbench holds both resets for longer. The ports, the register map, the reset values, the register reset alone, the rate of 438 cycles per pair and the 4-cycle return stay as they are.

Netlist change
~~~~~~~~~~~~~~

In release 1.2 the enable of the four clock gates of ``u_regs.u_access_gate`` (one for each shift group) is a two-level NAND of the request, the acknowledge and the core reset, behind a buffer. The new enable is the old enable with the acknowledge low:

.. code-block:: text

   new enable = acknowledge ? 0 : old enable

This is one spare 2:1 mux, whose A1 input stays on its tie cell: A0 takes the old enable's buffer, S takes the acknowledge flop's output, and X drives the four gates' GATE pins. The ECO takes the nearest spare mux to the gates. No cell is left without a load, since the old buffer then drives the mux.

The ECO may touch only the following:

- one spare mux, whose A0 and S inputs leave their tie cell;
- the wires of the nets whose pins change: the old enable, the acknowledge, the mux's tie net and the new enable net, and any wires that the router moves to make room for them;
- timing repair with spare buffers and inverters and rerouting only, should the new paths need it.

No cell is added, removed, moved or resized, and the filler cells, the clock tree, ports, pin shapes, pin order and outline stay as they are. Antenna repair may not add diodes. The scan chains keep their flops, order and lengths, since no flop is used.

=================== ======= ====================================================================
goal                target  source
=================== ======= ====================================================================
``cells_added``     0       the change uses a spare cell
``cells_moved``     0       metal-only
``nets_rerouted``   100     4 nets with changed pins, and the router's moves of neighbouring wires
=================== ======= ====================================================================

The configuration is signoff/kiowa_dbf_135-eco2.toml with the grade's locked limits. Its ``files.synth`` is the new copy synthesized with the frozen script at 7.407 ns, against which equivalence and the RTL check run. Its ``[frozen]`` table starts on release 1.2's final database and keeps the base layers, the clock tree, ports, pins, pin order and outline.

Release 1.4 restart
-------------------

Release 1.4 is the 135 MHz grade with a restart that keeps every reference word that can still be written (doc/interface.rst, Header check and restart). The RTL change is eco/restart/rtl.patch and the testbench change eco/restart/verification.patch, which ``make`` applies after the patches of releases 1.1 and 1.3 to a copy of the sources in build/grade/src. Release 1.4 is a new layout of that copy from synthesis with the grade's constraints and flow, in the place of release 1.2, since the change adds logic and ports between units and so cannot be made with spare cells alone. Its configuration is signoff/kiowa_dbf_135.toml.

The ECOs of releases 1.1 and 1.3 are not needed by this layout, so their scripts and configurations stay in the tree but out of ``make`` and CI: flow/eco, scripts/eco_netlist.py, tools/eco.mk and tools/eco_changed_registers.sh for release 1.1, flow/metal, scripts/metal_design.py and scripts/gate_paths.sh for release 1.3, and signoff/kiowa_dbf-eco1.toml and signoff/kiowa_dbf_135-eco2.toml. They run at commit d8e0fde, where ``make signoff`` builds and signs off releases 1.0 to 1.3. Their RTL and testbench patches (eco/ and eco/metal/) are part of release 1.4's sources.

Restart
~~~~~~~

A restart takes effect when both input valids are low and three flags, each a register in its own unit, read 1 in the same cycle:

==================== ========== =========================================================================
flag                 unit       set when, in the cycle before
==================== ========== =========================================================================
``front_settled``    front      no beat taken, and none in the input or sum register on its way to a pair
                                buffer
``decision_settled`` decisions  no word pushed; the buffer empty, or its head a top header that waits for
                                a bank that only the filter frees; no header check, pair end, prefetch,
                                segment or strength stage under way
``filter_settled``   filter     the sequencer idle with no pair it can start, and the writer idle, or
                                waiting only for a left-edge write-back, with nothing in its read
                                pipeline, queue or port
==================== ========== =========================================================================

The flags describe one cycle's state. With no transfer at either input port in that cycle and every unit waiting for another or for input, that state still holds when the restart takes effect, so the clear drops only the pairs and words that doc/interface.rst lists. A word on offer at the reference port keeps the writer from settling, so ``ref_valid`` is never withdrawn. The rate, the 4-cycle return, the ports and the register map do not change.

A pair whose decisions were used before a header failed must still be filtered when its beats come after the failure. The decisions count the pairs whose decisions they have used, modulo 8 (``decision_pairs``), and no pair ends in discard, so in discard the count is the failed pair's place. The front counts the pairs it begins and in discard still writes a pair whose place is before the failed one. The failed header waited for the bank of the pair two before it, which the filter had then handed to the writer, so at most one such pair can begin after the failure, and its pair buffer is free although the front in discard does not wait for one. Once a pair at or after the failed one has begun, every later pair is dropped, which keeps the counts from wrapping into the failed pair's place.

Layout
~~~~~~

The grade's flow is that of release 1.2 with one change: the step that moves the placer's DOUT buffers beside their pins follows every single-load gate from the pin up to the capture flop, so that a capture flop's enable gate also moves when the placer has put a buffer between it and the flop's input gate (flow/grade/scripts/capture_buffers.tcl, runs/release_1_4.rst).

The ``[frozen]`` table compares the ports, pin shapes, pin order and outline with release 1.0's final DEF, which ``make`` rebuilds and which has those of releases 1.1 to 1.3.

Sign-off
--------

The level ``kiowa_dbf`` is configured in signoff/kiowa_dbf.toml, which includes the locked limits. Modes func, shift and capture are timed at slow_1p08V_125C with maximum RC, typ_1p20V_25C with nominal RC and fast_1p32V_m40C with minimum RC, with 250 ps setup and 50 ps hold uncertainty and 5% OCV. Sign-off run S7 passed all 29 checks that apply on run 72, and S8 all 30 with the release bars (SIGNOFF PASS, runs/release_1_0.rst). Release 1.1's ECO has its own configuration, signoff/kiowa_dbf-eco1.toml, which includes the same limits and adds the frozen table and the ECO's goals. S11 passed all 30 of its checks that apply on run 82 with the record, and S13 all 31 with the release bars on run 83, in the same ``make signoff`` from a fresh clone as S12 for release 1.0 (runs/release_1_1.rst). In S13 the ECO added 199 cells, moved none and rerouted 598 nets, against the goals of 300, 0 and 600. The 135 MHz grade's configuration, signoff/kiowa_dbf_135.toml, includes its own locked limits and adds a frozen table against release 1.1's final DEF. S25 passed all 30 of its checks that apply on run 103 with the record, and S28 repeated it with the release bars from a fresh clone (runs/release_1_2.rst); S20 and S23 did the same on run 97, the grade's layout before its chains were stitched in rows. Release 1.3's metal ECO has its own configuration, signoff/kiowa_dbf_135-eco2.toml, which includes the grade's limits and adds a frozen table against release 1.2's final DEF and the goals of the Release 1.3 section. S31 passed all 30 of its checks that apply on run 122 with the record, and S35 repeated it with the release bars on run 124 from a fresh clone (runs/release_1_3.rst). Release 1.4 is the grade's configuration again, with the frozen table against release 1.0's final DEF: S38 passed all 30 of its checks that apply on run 127 with the record, and S40 repeated it with the release bars on run 128 from a fresh clone (runs/release_1_4.rst). Our own scripts measure what sign-off does not: utilization, skew within a shift group, hold-buffer area (under 8%), shift IR drop, scan chains, test clock edges, pin sides and the return register's distance from its pins. The checks of doc/signoff_checks.rst pass on run 72 (Final layout), on the ECO's run 83, on the grade's runs 103 and 127 and on the metal ECO's runs 122 and 124, the floorplan check's return rule among them (Reconstruction). Run 33 fails that rule, with every return flop over 1 mm from its pin. doc/test_plan.rst lists the testbench runs, and runs/ keeps the results of every flow run.

Open points
-----------

- The Makefile builds with ``LANES`` 2, as Units gives. No four-lane synthesis is recorded in runs/.
- The strip arrangement routes with no detailed-routing violation, and the GDS of run 72 passes DRC and LVS (runs S7 and S8). Its global route overflowed by 1,344 tracks (run 32). The committed flow now opens the street north beside the notch, and after the flow's repairs its global route overflows by 17 tracks, 14 of them in the street (run 72), so DR-11 stays open. Holding the transpose's above rows at the street's north end made it far worse (runs 75 to 77). Runs 71 and 72 of this arrangement were detail-routed with no violation, and run 72 is signed off (S7, S8).
- The worst setup path at sign-off is the schedule's ``slot_issue`` into the transpose's ``gather_p``, at +0.363 ns after the timing ECO (run S7).
- In release 1.4 the worst setup path at sign-off is an SRAM read into its capture flop, at +0.236 ns (S38). In release 1.2 it was ``ref_ready`` into the writer's pair counter, at +0.178 ns (S25), and the core_clk port skew was 0.287 ns against 0.5 ns (0.182 ns in release 1.4), from the pair counter's later clock. In run 97, whose chains ended on SRAM capture flops, it was 0.462 ns. Release 1.4's floorplan holds 54.6% with the spare cells, against 54% (signoff/pending).
