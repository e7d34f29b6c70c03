Kiowa-DBF interface
===================

Kiowa-DBF takes the encoder's prediction, residual and decisions for one MBAFF macroblock pair at a time, returns the unfiltered samples to the intra predictor, and writes the deblocked pair to reference memory twice, once as a frame and once as two separate fields. This note gives what is seen at the ports and registers. The testbench is written from it.

Ports
-----

Every output is driven straight from a register. Inputs are sampled on the rising edge of their clock.

============================== ===== ======= ========== ===================================================
port                           dir   width   clock      meaning
============================== ===== ======= ========== ===================================================
``core_clk``                   in    1                  core clock, 120 MHz
``core_rst_n``                 in    1       async      core reset, active low
``reg_clk``                    in    1                  register clock, 50 MHz, asynchronous to core_clk
``reg_rst_n``                  in    1       async      register-port reset, active low
``pred_valid``                 in    1       core_clk   prediction beat offered
``pred_ready``                 out   1       core_clk   prediction beat taken when both are high
``pred_data``                  in    64      core_clk   eight prediction samples
``pred_residual``              in    72      core_clk   eight residuals, 9-bit two's complement
``decision_valid``             in    1       core_clk   decision word offered
``decision_ready``             out   1       core_clk   decision word taken when both are high
``decision_data``              in    64      core_clk   header or block word
``return_valid``               out   1       core_clk   unfiltered beat returned
``return_data``                out   64      core_clk   eight reconstructed samples
``ref_valid``                  out   1       core_clk   reference word offered
``ref_ready``                  in    1       core_clk   reference word taken when both are high
``ref_addr``                   out   32      core_clk   byte address, a multiple of 8
``ref_data``                   out   64      core_clk   eight samples of one row
``reg_req``                    in    1       reg_clk    register request
``reg_ack``                    out   1       reg_clk    register acknowledge
``reg_write``                  in    1       reg_clk    1 write, 0 read
``reg_addr``                   in    16      reg_clk    byte address
``reg_wdata``                  in    32      reg_clk    write data
``reg_rdata``                  out   32      reg_clk    read data, valid while reg_ack is high after a read
``test_clk``                   in    1                  scan clock, 100 MHz
``test_mode``                  in    1       static     1 in shift and capture
``scan_en``                    in    1       static     1 in shift
``scan_in``                    in    16      test_clk   chain inputs
``scan_out``                   out   16      test_clk   chain outputs
============================== ===== ======= ========== ===================================================

A sample byte ``i`` of a 64-bit word is bits ``8*i+7`` to ``8*i``. A residual ``i`` is bits ``9*i+8`` to ``9*i`` of ``pred_residual``.

Valid and ready
---------------

The prediction, decision and reference ports follow the usual valid and ready rules. A transfer happens at a rising edge where both are high. Once valid is high it stays high, with its payload unchanged, until the transfer. Ready may change in any cycle and does not wait for valid. The block never makes ``ref_valid`` depend on ``ref_ready`` within a cycle.

``pred_ready`` is computed a beat ahead, so that a beat taken is never held inside the block. ``decision_ready`` and ``ref_valid`` come from small buffers.

Prediction and return
---------------------

A pair is 96 prediction beats. A beat holds one half of a 4x4 block: two rows of four samples, with sample ``i`` at row ``i / 4`` and column ``i % 4`` of the half. The residual beat carries the residuals of the same eight samples.

The beats of a pair come in this order:

#. The top macroblock, then the bottom macroblock.
#. In each macroblock, the 16 luma blocks in the standard's 4x4 block scan order (ITU-T H.264, clause 6.4.3), then the four Cb blocks and the four Cr blocks, each in raster order.
#. In each block, rows 0 and 1, then rows 2 and 3.

Rows are the macroblock's own. In a field pair the top macroblock holds the top field (pair rows 0, 2, 4 and so on) and the bottom macroblock the bottom field. In a frame pair the top macroblock holds pair rows 0 to 15.

Each reconstructed sample is the prediction plus the residual, clipped to 0..255. For a beat taken at rising edge ``n``, ``return_valid`` is high with ``return_data`` for exactly the one cycle that follows edge ``n+3``. Returns keep the order of the beats and are never delayed by the decision or reference ports. ``return_valid`` is low in every other cycle, and ``return_data`` then holds its last value, except at the edge at which a core reset takes effect, where it can take the samples of a discarded beat.

Decisions
---------

Each macroblock sends one header word and then 16 block words, one for each luma 4x4 block in the same scan order as the prediction. A pair is 34 words, top macroblock first. The decision words of a pair may arrive before, during or after its prediction beats. The encoder may hold one stream's words of a pair until the other stream's words of that pair have been taken, but not for a later pair's.

Header word:

======= ======================= ===============================================================
bits    field                   meaning
======= ======================= ===============================================================
7:0     marker                  0xD5
14:8    pair_x                  pair column, 0 to width-1
20:15   pair_y                  pair row, 0 to height-1
21      first_pair              1 only for pair (0, 0) of a picture
22      bottom                  0 for the top macroblock, 1 for the bottom
23      field                   mb_field_decoding_flag of the pair, equal in both headers
24      intra                   the macroblock is intra coded
25      transform_8x8           transform_size_8x8_flag
31:26   qp_y                    QPY, 0 to 51
37:32   qp_cb                   QPC of Cb, 0 to 51, with chroma_qp_index_offset applied
43:38   qp_cr                   QPC of Cr, 0 to 51, with second_chroma_qp_index_offset applied
45:44   filter_idc              disable_deblocking_filter_idc, 0 to 2
49:46   alpha_offset_div2       slice_alpha_c0_offset_div2, two's complement, -6 to 6
53:50   beta_offset_div2        slice_beta_offset_div2, two's complement, -6 to 6
54      left_in_slice           the left pair lies in the same slice
55      top_in_slice            the pair above lies in the same slice
63:56   reserved                0
======= ======================= ===============================================================

Block word:

======= ======================= ===============================================================
bits    field                   meaning
======= ======================= ===============================================================
0       coded                   the block has non-zero coefficients (with transform_8x8, its 8x8 block has)
5:1     ref0                    reference picture used by list 0, 31 when list 0 is not used
10:6    ref1                    reference picture used by list 1, 31 when list 1 is not used
23:11   mv0_x                   list 0 horizontal vector, quarter samples, two's complement
34:24   mv0_y                   list 0 vertical vector, quarter samples of the macroblock's own frame or field
47:35   mv1_x                   list 1 horizontal vector
58:48   mv1_y                   list 1 vertical vector
63:59   reserved                0
======= ======================= ===============================================================

The vector fields hold the encoder's search range: -1024 to 1023.75 samples across, and -256 to 255.75 frame samples down, which is -128 to 127.75 field samples in a field macroblock. A vector of a list that is not used is 0. A reference number identifies a picture as the standard compares them for the boundary strength, so two blocks use the same picture exactly when their numbers are equal. Block words of an intra macroblock are sent but not read.

Filtering
---------

The block filters every edge as ITU-T H.264 clause 8.7 does for an MBAFF frame, with the mixed frame and field edges of that clause, and with these inputs:

- The left edge of a pair is filtered unless ``pair_x`` is 0, ``filter_idc`` is 1, or ``filter_idc`` is 2 and ``left_in_slice`` is 0.
- The top edge of a pair is filtered under the same rule with ``pair_y`` and ``top_in_slice``. The top edge of the bottom macroblock of a frame pair is an inner edge of the pair.
- A macroblock with ``filter_idc`` 1 has none of its edges filtered.
- With ``transform_8x8`` the luma edges at 4 and 12 samples inside the macroblock are not filtered.
- ``qp_y``, ``qp_cb`` and ``qp_cr`` are the QPs of the clause. FilterOffsetA and FilterOffsetB are twice the header's offsets, taken from the macroblock that holds q0.

The result is the standard's, sample for sample, whatever the order in which the block works.

Reference write
---------------

Every final sample is written twice: once into the frame copy and once into the field copy. Each beat is one row of eight samples of one plane, and sample ``i`` of the beat is at ``ref_addr + i``. With ``S`` for LUMA_STRIDE and ``B`` for the copy's base, a luma sample at picture column ``x`` and picture row ``y`` is at:

- frame copy: ``FRAME_BASE + y*S + x``
- field copy: ``TOP_FIELD_BASE + (y/2)*S + x`` for even ``y``, ``BOTTOM_FIELD_BASE + (y/2)*S + x`` for odd ``y``

A chroma sample of Cb at chroma column ``x`` and chroma row ``y`` is at ``B + CB_OFFSET + y*(S/2) + x`` in the frame copy and at ``B + CB_OFFSET + (y/2)*(S/2) + x`` in the field copy, with ``B`` chosen by the parity of ``y`` in the same way. Cr uses CR_OFFSET. Addresses wrap at 2^32.

Each word of both copies of a picture is written exactly once, after every filter step that can change it. The order of the words is free, and words of a picture can follow words of the next picture. A pair's words are written with the settings of its own picture (see Picture settings).

Register port
-------------

An access is a four-phase handshake on reg_clk:

#. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``, all held until ``reg_ack`` rises.
#. The block raises ``reg_ack`` when the access is done. After a read, ``reg_rdata`` holds the data while ``reg_ack`` is high.
#. The master drops ``reg_req``. It raises it again only after ``reg_ack`` has fallen.
#. The block drops ``reg_ack``.

Every access is done in the core domain, exactly once. At the rated clocks ``reg_ack`` rises at the fourth or fifth reg_clk edge after ``reg_req`` rises, for reads and writes alike. If ``reg_req`` is low at only one reg_clk edge between two accesses, the second can take one edge more, because the acknowledge of the first has not yet cleared. A request that rises before the second reg_clk edge after ``reg_rst_n`` rises can also take one edge more, because the register reset ends through its synchronizer. Addresses are byte addresses of 32-bit registers. An address that is not listed reads 0 and ignores writes, and so do the low two address bits.

========= ==================== ===== ============== ======= ============================================================
address   register             type  reset          release fields
========= ==================== ===== ============== ======= ============================================================
0x0000    CONTROL              rw    0              1.0     bit 0 enable; bit 1 restart (write 1, reads 0)
0x0004    STATUS               ro    0x0000_0004    1.0     bit 0 header_error; bit 1 restart_pending; bit 2 idle
0x0008    PICTURE_SIZE         rw    0x0022_0078    1.0     bits 6:0 width in pairs (1 to 120); bits 21:16 height in pairs (1 to 34)
0x000C    LUMA_STRIDE          rw    0x0000_0780    1.0     bits 15:0, bytes; a multiple of 16, at least 16 times the width
0x0010    FRAME_BASE           rw    0              1.0     bits 31:3
0x0014    TOP_FIELD_BASE       rw    0              1.0     bits 31:3
0x0018    BOTTOM_FIELD_BASE    rw    0              1.0     bits 31:3
0x001C    CB_OFFSET            rw    0              1.0     bits 31:3
0x0020    CR_OFFSET            rw    0              1.0     bits 31:3
0x0024    PICTURE_COUNT        ro    0              1.0     bits 15:0, first-pair headers that pass the check, wrapping, kept through a restart
0x0028    PAIR_COUNT           ro    0              1.0     bits 15:0, pairs whose reference words have all been sent, wrapping, cleared by a restart
0x002C    IDENTITY             ro    0x4B44_4246    1.0     constant
0x0030    ERROR_POSITION       ro    0              1.1     bits 6:0 pair column; bits 21:16 pair row; bit 24 header (0 first, 1 second); bit 31 failure
========= ==================== ===== ============== ======= ============================================================

Bits that the table does not name read 0 and ignore writes, bits 2:0 of the base and offset registers among them. The release column gives the release of the block in which a register first appears. The register map has no revision field, so software cannot read the block's release, and IDENTITY is the same in both releases.

Enable
~~~~~~

After a core reset ``enable`` is 0. While it is 0, ``pred_ready`` and ``decision_ready`` are low. Clearing it stops the inputs only. Work already taken is finished, and the reference port keeps writing.

Picture settings
~~~~~~~~~~~~~~~~

PICTURE_SIZE, LUMA_STRIDE and the five address registers form the picture settings. The block copies them when it checks a header with ``first_pair`` set, and uses the copy for every pair of that picture, through filtering and writing, whatever is written later. Software may write the next picture's settings as soon as PICTURE_COUNT shows that the current picture's first pair has been checked.

Header check and restart
~~~~~~~~~~~~~~~~~~~~~~~~

The block counts pairs in raster order from the copied PICTURE_SIZE, and checks every header against its count: the marker, ``pair_x``, ``pair_y``, ``first_pair`` (set exactly at pair 0, 0), ``bottom`` (0 in the first header of a pair, 1 in the second) and ``field`` (equal in both). After a reset or a restart the next header must be a first pair. The check also catches a decision word that is lost or added, since the header then lands on a block word. A header is checked when the block starts its macroblock, which can be long after its transfer. ``header_error``, the settings copy and PICTURE_COUNT follow the check.

A mismatch sets ``header_error`` and puts the block into discard. In discard:

- Prediction beats are still taken at the full rate, and every beat is returned as usual.
- Decision words are taken and dropped.
- The pair whose header failed, and every later pair, is neither filtered nor written. Pairs before it finish normally, except the words that the failed pair or a later one would change, which are never written. These are the right half luma words and the chroma words of the pair to the left of the failed pair, and luma rows 26 to 31 and chroma rows 14 and 15 of every pair above the failed pair or a later one.

Software ends a discard by stopping the encoder at a picture end and writing ``restart``. ``restart_pending`` is then set until the restart takes effect, which is once ``pred_valid`` and ``decision_valid`` are both low and the block has no reference word left that it can still write. The restart drops only the following, and everything else taken before it has by then been filtered and written:

- the pair whose header failed and every later pair,
- a pair whose beats or decision words the encoder has not finished,
- the words of earlier pairs that these pairs would change, as listed above for the failed pair.

A word offered at the reference port is kept until it is taken, so a restart never withdraws ``ref_valid``, and while ``ref_ready`` is low the restart waits. A word that the encoder keeps offering holds the restart off too. If the encoder stops inside a picture with a word on offer that the block cannot take until the other stream goes on, the restart does not take effect, and only a core reset ends the wait. The restart then clears the pipeline, ``header_error`` and PAIR_COUNT, leaves PICTURE_COUNT and the configuration, and expects a first pair. Without an error, and with the encoder stopped at a picture end, nothing is dropped.

The encoder may send the next picture only after STATUS reads ``restart_pending`` and ``header_error`` both 0. ``restart_pending`` falls one core_clk edge before ``header_error``. A beat or decision word offered before then can be taken and dropped with the work that the restart clears.

ERROR_POSITION (release 1.1) gives the place in the count at which the check failed. It is written in the cycle in which ``header_error`` is set, with the pair column and pair row that the block expected and with bit 24 set if it expected the second header of the pair. These come from the count, not from the failing word, so a failure in the first word after a reset or a restart reads column 0, row 0 and the first header. Bit 31 is set while the other fields hold a failure, and while ``header_error`` is 0 the register reads 0. Nothing is checked in discard, so a later mismatch leaves the register unchanged. A restart and a core reset clear it, and a register reset alone does not change it.

A read takes the whole register at one core_clk edge, as it takes STATUS. If that is the edge at which ``header_error`` is set, the read returns the values from before the edge, which is 0, just as STATUS then returns ``header_error`` as 0. A read therefore never returns bit 31 without the position, in releases 1.1 and 1.2 only if no core reset meets it (Resets).

``idle`` is 1 when no pair is in the block and no reference word is waiting.

Resets
------

Each reset acts through a synchronizer on its own clock, so every output changes only at a rising edge of its clock. A reset needs at least three cycles of its clock with the reset low. At power-up both resets are asserted, and ``core_rst_n`` must rise no earlier than two reg_clk cycles plus three core_clk cycles after ``reg_rst_n`` falls. A core reset that ends sooner can meet a register request left from power-up and perform a write with undefined address and data (``enable`` set, for example), so the reset values are not all in place.

A core reset alone:

- empties every pipeline. Beats whose return has not left are not returned. Decision words and pairs not yet written are dropped, with their reference words;
- clears the configuration and status to their reset values, so ``enable`` is 0;
- holds ``pred_ready``, ``decision_ready``, ``return_valid`` and ``ref_valid`` low from the second core_clk edge after ``core_rst_n`` falls until after it rises.

A register access that meets a core reset waits and completes after the reset ends. It is done exactly once, in full, with the reset values in place.

A read whose data is still on its way to ``reg_rdata`` when a core reset begins, that is after the core_clk edge that took the register and before reg_clk takes the data, is acknowledged as usual, also while the reset is asserted. From release 1.3 it returns the register's value from that core_clk edge in full. In releases 1.0 to 1.2 it returns undefined data, because the held read data is loaded again at a core_clk edge in the reset while reg_clk may sample it, so some bits may hold the register and others its reset value. This holds for every register, and software for those releases reads again after the reset.

A register reset alone:

- holds ``reg_ack`` low and ignores ``reg_req`` until after it ends;
- leaves the core domain running. An access that had already reached the core domain is still done there exactly once, but its acknowledge is lost and its read data is not returned.

After either reset ends, the first access and the first beat are taken as usual.

Scan
----

The block has three modes, changed only with ``test_clk`` stopped:

============ ============= =========== =========================================================
mode         ``test_mode`` ``scan_en`` clocks
============ ============= =========== =========================================================
func         0             0           core_clk and reg_clk
shift        1             1           group g shifts on test_phase g
capture      1             0           every group captures on test_phase 0
============ ============= =========== =========================================================

The block divides ``test_clk`` into four phases at a quarter of its rate. Phase ``g`` is the ``g``-th of every four test_clk pulses after ``test_mode`` rises. Sixteen chains, four per phase group, run from ``scan_in[k]`` to ``scan_out[k]``. The chain order and groups are written with the netlist. SRAMs are disabled in both test modes.
