Kiowa-DBF unit interfaces
=========================

The units meet at three stores: the pair buffers, the edge table and the pair record. This note fixes those meeting points so that the units can be built and tested apart. Everything here is on the core clock, after its clock mux, and is reset by the synchronized core reset (``core_rst_n`` of the units, active low). ``LANES`` is 2 or 4.

Clusters
--------

================ =============================================================== =====================
cluster          modules                                                         SRAMs
================ =============================================================== =====================
front            ``dbf_recon``                                                   writes the pair buffers
decisions        ``dbf_decision``, ``dbf_strength``                              2 x 512x64 above decisions
filter           ``dbf_filter``, ``dbf_schedule``, ``dbf_transpose``,            2 x 256x64 pair buffers,
                 ``dbf_lane``, ``dbf_left_column``, ``dbf_writer``               4 x 512x64 above luma,
                                                                                 2 x 512x64 above chroma,
                                                                                 2 x 256x64 staging
registers        ``dbf_regs``                                                    none
test clocks      ``dbf_test_clock``                                              none
================ =============================================================== =====================

``dbf_filter`` holds the filter cluster's units and its ten SRAMs, and owns the pair buffers. ``dbf_recon`` reaches them only through the write port below.

Pair buffers
------------

There are two pair buffers, one 256x64 macro each. Pairs use them in turn, starting with buffer 0 after a reset or a restart. The front writes beat ``k`` of a pair (0 to 95, in the order of the interface) at address ``k`` of its buffer, unchanged from the return word. Addresses 96 to 255 belong to the filter.

========================= ===== ========== =============================================================
signal                    width from       meaning
========================= ===== ========== =============================================================
``recon_write``           1     front      write one reconstructed beat
``recon_buffer``          1     front      buffer written
``recon_address``         7     front      beat number in the pair
``recon_data``            64    front      reconstructed samples
``recon_pair_done``       1     front      pulse: the 96th beat of the pair in ``recon_buffer`` is written
``buffer_free``           2     filter     level, one bit a buffer: the front may write into it
========================= ===== ========== =============================================================

``buffer_free[b]`` falls in the cycle after ``recon_pair_done`` for ``b`` and rises again when the filter has made its last access to that pair. The front computes ``pred_ready`` one beat ahead from ``buffer_free``, so a beat it takes always has a free place.

Edge table
----------

The strength unit writes the boundary strength of each line of each edge of a pair into one of two banks. Pairs use the banks in turn, starting with bank 0, as for the pair buffers. An entry covers one segment, four lines of one edge, and holds four 3-bit bS values, line ``j`` in bits ``3*j+2`` to ``3*j``.

Entry index ``m*32 + d*16 + e*4 + s``:

- ``m`` is the macroblock, 0 top, 1 bottom.
- ``d`` is 0 for vertical edges, 1 for horizontal edges.
- ``e`` is the edge, 0 for the macroblock edge, 1 to 3 for inner edges at 4, 8 and 12 samples.
- ``s`` is the segment. For a vertical edge it covers macroblock rows ``4s`` to ``4s+3``, line ``j`` being row ``4s+j``. For a horizontal edge it covers columns ``4s`` to ``4s+3``, line ``j`` being column ``4s+j``.

Entries 64 to 67 (segment ``s``) serve only the top macroblock of a frame pair under a field pair. Its top edge is filtered twice in field mode. The first pass takes p from the above pair's top field macroblock and q from rows 0, 2 and 4, with the bS of entries 16 to 19. The second pass takes p from the above pair's bottom field macroblock and q from rows 1, 3 and 5, with entries 64 to 67.

An edge that is not filtered (picture border, ``filter_idc``, slice, ``transform_8x8``) has bS 0 in every line. Chroma line ``k`` takes the bS of a line of the matching luma edge in its own field (ITU-T H.264, clause 8.7.2, which places the luma sample in the chroma sample's field). On a vertical edge that is luma line ``2k`` in a field macroblock and luma line ``4*(k/2) + k%2`` in a frame macroblock, so that on a mixed left edge a chroma line and its luma line have p0 in the same left macroblock. On a horizontal edge it is luma line ``2k``. The matching luma edge of chroma edge 0 is 0, and of chroma edge 1 (at 4 chroma samples) it is 2.

The macroblock that holds p0 of a line follows from the pair types alone, as in ITU-T H.264 clause 6.4.12.2, so the filter finds it without help from the table.

========================= ===== ========== =============================================================
signal                    width from       meaning
========================= ===== ========== =============================================================
``edges_ready``           2     decisions  level, one bit a bank: the bank holds a complete pair and its record
``edges_release``         1     filter     pulse: the filter has done with the bank of the pair in turn
``edge_read_bank``        1     filter     bank read
``edge_read_index``       7     filter     entry read
``edge_read_bs``          12    decisions  the entry, registered: valid in the cycle after the index
``pair_record``           see   decisions  the record of the bank in turn for the filter, stable while
                                           its bit of ``edges_ready`` is high
========================= ===== ========== =============================================================

Pair record
-----------

The record is a packed struct, ``dbf_pkg::pair_record_t``. It holds what the filter and the writer need besides bS:

- ``pair_x``, ``pair_y``, ``last_column``, ``last_row``, ``first_pair``
- ``field``, ``left_field`` and ``above_field``: the frame or field type of this pair, its left pair and the pair above
- ``left_edge`` and ``top_edge``: the pair's left and top edges are filtered at all
- for each of six macroblocks (this pair's top and bottom, the left pair's top and bottom, the above pair's top and bottom): ``qp_y``, ``qp_cb``, ``qp_cr``
- for this pair's two macroblocks: ``alpha_offset`` and ``beta_offset`` (FilterOffsetA and FilterOffsetB)
- the picture's copied settings: ``width``, ``height``, ``luma_stride``, ``frame_base``, ``top_field_base``, ``bottom_field_base``, ``cb_offset``, ``cr_offset``

Control and status
------------------

========================= ===== ========== =============================================================
signal                    width from       meaning
========================= ===== ========== =============================================================
``config_enable``         1     registers  CONTROL.enable
``config_*``                    registers  the picture settings as written, before the copy
``restart_request``       1     registers  pulse: restart written
``pipeline_clear``        1     decisions  pulse: the restart takes effect; every unit empties
``discard``               1     decisions  level: header error seen, until ``pipeline_clear``
``header_error``          1     decisions  STATUS.header_error
``restart_pending``       1     decisions  STATUS.restart_pending
``picture_count``         16    decisions  PICTURE_COUNT
``pair_count``            16    filter     PAIR_COUNT
``*_idle``                1     each       nothing in flight in that cluster
``decision_pairs``        3     decisions  pairs whose decisions are used, modulo 8; held in discard
``front_settled``         1     front      registered: no beat on its way to a pair buffer
``filter_settled``        1     filter     registered: the sequencer can start no pair and the writer has written all it can
========================= ===== ========== =============================================================

In discard the front keeps taking and returning beats. It still writes a pair that comes before the failed one, which is the pair it has begun or the next one, found by comparing its count of pairs begun with ``decision_pairs``. After that it writes no pair buffer and ignores ``buffer_free``. ``pipeline_clear`` returns every unit to its state after reset, the configuration and ``picture_count`` aside.

Filter lane
-----------

``dbf_lane`` filters one  line of one edge each cycle, as ITU-T H.264 clauses 8.7.2.2 to 8.7.2.4 give for luma and 4:2:0 chroma. Its result is registered and follows its inputs by exactly two cycles. A line with bS 0, or whose samples fail the alpha and beta tests, comes out unchanged. For chroma only p0 and q0 can change.

========================== ===== ====== ================================================================
signal                     width dir    meaning
========================== ===== ====== ================================================================
``clk``, ``rst_n``         1     in     core clock and reset
``line_valid``             1     in     a line is offered in this cycle
``chroma``                 1     in     1 for a chroma line (chromaStyleFilteringFlag)
``bs``                     3     in     boundary strength, 0 to 4
``qp_p``, ``qp_q``         6     in     QP of the macroblocks holding p0 and q0, in the line's own plane
``alpha_offset``           5     in     FilterOffsetA, two's complement
``beta_offset``            5     in     FilterOffsetB, two's complement
``p``, ``q``               4x8   in     ``p[i]`` is pi and ``q[i]`` is qi, packed as ``logic [3:0][7:0]``
``result_valid``           1     out    ``line_valid`` two cycles later
``p_result``, ``q_result`` 3x8   out    p0 to p2 and q0 to q2 after filtering, ``logic [2:0][7:0]``
========================== ===== ====== ================================================================

Filter memories
---------------

The filter works on one block row at a time (four rows of a macroblock's own 4x4 blocks) in a window of flops. The window holds the current block row, the row above it, the row on its way to staging, the next row being loaded, the left tile and the above pair's bottom rows. Each beat of a pair is read from its pair buffer exactly once. Block row 0 of a frame macroblock under a field pair waits in the window's previous-row bank during the two field passes, so we write nothing back into the pair buffers and addresses 96 to 255 stay unused.

Above luma rows
~~~~~~~~~~~~~~~

The four 512x64 macros keep picture rows 24 to 31 of every pair in the pair row above, two rows per macro and one parity per pair of macros. A word holds eight samples of one row, columns 0 to 7 (``h`` = 0) or 8 to 15 (``h`` = 1).

===== ============ ==============================
macro rows         address
===== ============ ==============================
0     24, 26       ``4*pair_x + 2*k + h``
1     28, 30       ``4*pair_x + 2*k + h``
2     25, 27       ``4*pair_x + 2*k + h``
3     29, 31       ``4*pair_x + 2*k + h``
===== ============ ==============================

``k`` is 0 for the first row of the pair and 1 for the second. The highest address is 479. The filter reads word ``k`` of all four macros in one cycle at the start of the luma plane.

Above chroma rows
~~~~~~~~~~~~~~~~~

The Cb macro and the Cr macro keep chroma rows 12 to 15 of the pair above, one row of eight samples per word, at address ``4*pair_x + (row - 12)``.

Staging rows
~~~~~~~~~~~~

A pair uses 112 words of its staging macro, one row of eight samples per word, in picture-row order whatever the pair's type:

============ ===========================================================
address      content
============ ===========================================================
0 to 63      luma row ``y``, half ``h``, at ``2*y + h``
64 to 79     Cb row ``y`` at ``64 + y``
80 to 95     Cr row ``y`` at ``80 + y``
96 to 107    luma rows 26 to 31 of the pair above, at ``96 + 2*(y - 26) + h``
108 to 111   Cb rows 14 and 15, then Cr rows 14 and 15, of the pair above
============ ===========================================================

The filter writes whole words as block rows become final. The next pair's left edge then rewrites bytes 4 to 7 of each right luma word and bytes 6 and 7 of each chroma word through the bit mask. These write-backs go into the buffer that the writer is draining and take the port before the writer's reads.

The writer reads each word once. Luma rows 0 to 25 and chroma rows 0 to 13 go to the reference port as a frame beat and a field beat. Luma rows 24 to 31 and chroma rows 12 to 15 go to the above macros, because the next pair row filters them, and they reach the port from addresses 96 to 111 of the pair below. In the last pair row every row goes to the port. The writer first sends the words that no later pair changes, then the right luma words and the chroma words, each once the next pair has written back its row. A pair in the last column does not wait.

Cycle budget per pair
~~~~~~~~~~~~~~~~~~~~~

The lanes take their samples from a register behind the window, so a lane slot that needs the result of an earlier one starts four cycles after it. With two lanes a luma block row then takes one cycle for the advance, 14 for its vertical edges (two slots per edge and a two-cycle gap between dependent edges), about three to drain, eight for the horizontal edges and four before the next advance, about 30 in all. A chroma block row takes about 18. A pair has eight luma and eight chroma block rows, so about 380 cycles, plus about 40 at plane changes for the above rows. Loads of the next block row overlap the current one, so the pair-buffer port (96 reads) does not bound the rate.

We measured these rates with the unit testbench (``tests/unit/filter/run.sh``, case ``workload``: 120 pairs wide, three pair rows, field and frame pairs in a checkerboard, ``ref_ready`` always high):

======= ===============
lanes   cycles per pair
======= ===============
2       428
4       389
======= ===============

Decision memories
-----------------

The strength unit needs, for the top edge of a pair, the bottom block row of the pair above and the macroblock fields that go with it. We keep these in two 512x64 macros, eight words per pair column. Macro 0 holds words 0 to 3 of a column and macro 1 words 4 to 7, so the logical address ``8*pair_x + w`` (959 at most) becomes address ``4*pair_x + (w mod 4)`` in macro ``w / 4``, and the highest address used in either macro is 479. Both macros are read together, four reads for a column, before the top header of the pair below is checked. The pair then rewrites its own column as its blocks of block row 3 arrive.

The pair above holds p0 as follows:

===================== ===================== ===================================================
this pair             pair above            macroblock above holding p0
===================== ===================== ===================================================
frame                 frame                 bottom, block row 3
frame                 field                 top (entries 16 to 19), bottom (entries 64 to 67)
field                 frame                 bottom, block row 3, for both macroblocks
field                 field                 the macroblock of the same parity, block row 3
===================== ===================== ===================================================

A field pair above therefore leaves both of its bottom block rows and the fields of both macroblocks (intra, ``qp_y``, ``qp_cb``, ``qp_cr``), and a frame pair above leaves only those of its bottom macroblock. Bit 63 of every word is the pair's field flag, so the layout of a column is known from any of its words.

Word ``c`` of a field pair, in macro ``m`` for macroblock ``m`` (0 top, 1 bottom):

======= =========== ===============================================================
bits    field       meaning
======= =========== ===============================================================
0       coded       as in the block word
10:1    ref0, ref1  as in the block word
23:11   mv0_x       as in the block word
36:24   mv1_x       as in the block word
46:37   mv0_y       field quarter samples, two's complement
56:47   mv1_y       field quarter samples, two's complement
62:57   fold        ``qp_y`` (c = 0), ``qp_cb`` (c = 1), ``qp_cr`` (c = 2), intra in bit 57 (c = 3)
63      field       1
======= =========== ===============================================================

Word ``c`` of a frame pair in macro 1 holds block ``c`` of block row 3 of the bottom macroblock, with bits 0 to 36 as above, ``mv0_y`` in bits 47:37, ``mv1_y`` in bits 58:48 (11 bits each) and zeros in bits 63:59. Its macroblock fields go to word ``c`` of macro 0, in bits 62:57 as in the fold above, with bit 63 at 0 and the rest zero.

The layout fits for these reasons:

- A field macroblock's vertical vector lies in -128 to 127.75 field samples, which is -512 to 511 quarter samples, so 10 bits hold it. A block of a field pair then takes 1 + 10 + 26 + 20 = 57 bits, and with the field flag 58.
- That leaves 6 bits in each of a macroblock's four words, 24 in all, against the 19 bits of intra and three QPs.
- A frame macroblock needs 11 bits for a vertical vector (-1024 to 1023 quarter frame samples), so its blocks take 59 bits and leave too little room for the fold. The frame pair has no second block row to keep, so its macroblock fields take the four words that would hold it.
- Every column is eight words in both cases, 960 words for 120 columns against 1,024.

When a frame pair stands under a frame pair, both slots of the pair record's ``above_qp`` get the bottom macroblock's QPs. The words of a pair in row 0 are read but not used, and their edges have bS 0.

The left pair's right column is kept in flops (eight blocks), with a second store for the current pair's top right blocks. The left entries are replaced only at the end of the pair, after the last left-edge segment, because a frame pair beside a field pair takes p0 of its top macroblock's left edge from both left macroblocks.
