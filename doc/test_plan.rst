Kiowa-DBF test plan
===================

The top-level testbench (``tb/kiowa_dbf_tb.sv``, top module ``kiowa_dbf_tb``) drives the block only through its ports and checks every output in every cycle against the reference model (``model/dbf_model_pkg.sv``). Both were written from doc/interface.rst and ITU-T H.264 clause 8.7, without reading the RTL. The bench runs in Verilator once per entry of the ``bench`` key of design.json, each entry being ``+test=NAME``.

Reference model
---------------

The model is a SystemVerilog package. It holds one picture in memory (luma, Cb, Cr) with the decisions of every macroblock, and does the standard's work in the standard's order:

- reconstruction, prediction plus residual clipped to 0..255, placed through the beat order of doc/interface.rst;
- bS of every line from the positions of p0 and q0, with the MBAFF rules of clause 8.7.2.1 (mixed edges, bS 4 only on vertical or frame-frame macroblock edges, the field vector limit of 2 quarter samples, references compared as pictures);
- the line filter of clauses 8.7.2.2 to 8.7.2.4 with Tables 8-16 and 8-17;
- macroblocks in decoding order, each with its left edge, inner vertical edges, top edge and inner horizontal edges, for luma, Cb and Cr. The top macroblock of a frame pair under a field pair gets its top edge twice in field mode. The macroblock holding p0 follows from the sample position, which is the neighbour rule of clause 6.4.12.2 and Table 6-4;
- the byte address of every word of the frame copy and the field copy.

Chroma line ``k`` takes the bS of the luma line in its own field (luma line ``2k`` in a field macroblock, ``4*(k/2) + k%2`` in a frame macroblock on a vertical edge, luma column ``2k`` on a horizontal edge) and the QP of the macroblocks that hold the chroma samples p0 and q0. Until commit d7d9e53 the model and the design both took luma line ``2k`` everywhere, and so agreed with each other against the standard. A probe build at d7d9e53 with only the design's old rule put back failed ``mixed_left`` with 28 wrong reference words, so that run shows the rule.

``self_check()`` holds hand-computed cases: table entries, the strong and normal luma filters, chroma with bS 2 and 4, the alpha and indexA limits, offsets, and bS on a 2 x 2 pair picture (mixed edges, intra on vertical and horizontal macroblock edges, field and frame vector limits, swapped reference lists, a different number of vectors). Every run calls it at time 0 and fails if any case is wrong. It was seen to fail with a table entry changed.

Checks at the ports
-------------------

Every port is sampled at the falling edge of its clock, where the values that the next rising edge takes are stable. Inputs are driven 1 ns after the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - check
   * - return
     - For a beat taken at edge ``n``, ``return_valid`` is high with the reconstructed samples in exactly the cycle after edge ``n+3``, and low in every other cycle. ``return_data`` does not change while ``return_valid`` is low.
   * - reference
     - Each word taken is at an address of one of the two copies of a picture in flight, is equal to the model's final word, and is taken once. At the end of each picture every word of both copies has been written. A word offered and not taken stays offered with the same address and data.
   * - prediction, decision
     - ``pred_ready`` and ``decision_ready`` are low while CONTROL.enable is 0.
   * - register
     - ``reg_ack`` never rises without ``reg_req``. ``reg_rdata`` is stable while ``reg_ack`` is high after a read. Each access gets one acknowledge within 400 reg_clk cycles. Read data is compared with the expected register contents.
   * - all outputs
     - Outputs change only at a rising edge of their own clock. From the second core_clk edge after ``core_rst_n`` falls, ``pred_ready``, ``decision_ready``, ``return_valid`` and ``ref_valid`` are low. From the second reg_clk edge after ``reg_rst_n`` falls, ``reg_ack`` is low.

Capture mode is checked in ``core_reset`` only, with its own checks, because the port monitors count core_clk edges. For each mode change the bench parks core_clk low, stops test_clk and waits for reg_clk to be low, so that no clock multiplexer makes an edge. The monitors are paused from entry to exit, and pick up again with no return expected. In capture every group is clocked on phase 0, the first of each four test_clk pulses, so:

- a beat offered before the first pulse is taken at pulse 1, and ``return_valid`` is high with its samples after pulses 13 to 16 and low after every other pulse of the 64;
- a read of IDENTITY offered at the same time is acknowledged with 0x4B44_4246, and the handshake ends within the 64 pulses;
- no output changes after a pulse other than 1, 5, 9 and so on.

Shift is not checked. In the netlist it moves every scan flop, so no functional output has a defined value there, and the gate-level runs repeat the bench.

The monitors start when the first reset has been applied for six reg_clk cycles, so random start states are not judged. A run fails on any error, prints ``BENCH FAIL`` and otherwise ends with ``BENCH PASS``. A watchdog ends a run after 20 ms of simulated time, or after 50,000 cycles without a transfer while the encoder is waiting.

Stimulus
--------

The bench generates each picture itself from a fixed seed, so a run repeats exactly. Textures are low in contrast (a level per pair close to its neighbours, a step of up to 5 per 4x4 block, and noise of 1 or 2), so that most lines with bS above 0 are changed by the filter. Some pairs sit near 0 or 255 with large residuals to exercise the clip. Inter macroblocks get random references (list 0, list 1 or both), vectors that vary by 0 to 6 quarter samples between blocks, and random coefficient flags. Block words of intra macroblocks carry random values, because the block must not read them. No block word has 0xD5 in its low byte.

The model is loaded from the same decision words and beats that the bench sends, and the expected words are entered before the picture starts. Each picture in a run gets its own address region, so a stale word cannot match a later picture.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 62 20

   * - run
     - what it does and checks
     - cases
   * - ``workload``
     - All intra, field and frame pairs in a checkerboard, 120 pairs wide and 3 rows, reference port always ready, encoder always valid. Every output is checked. Prints ``FIGURE cycles_per_pair``. It is the power workload.
     - DR-1, DR-12
   * - ``frame_under_field``
     - Rows field, frame, field, 4 pairs wide. The field row on top is intra, QP 30 to 40, noise 1. Fails unless the model's two field passes change at least 64 lines. A second picture adds transform_8x8 and an intra frame row.
     - DR-1
   * - ``mixed_rows``
     - 120 pairs wide, rows field, field, frame, all inter. The list 0 vector differs in every column and from the row above. Fails unless every pair of rows 1 and 2 has top-edge lines changed in the model.
     - DR-2
   * - ``backpressure``
     - ``ref_ready`` low for 1,000 cycles from the first reference word while pairs arrive back to back, with STATUS.idle read as 0 during the stall. Then ready at 40%, and a second picture with three more 1,000-cycle stalls and gaps on both inputs.
     - DR-3
   * - ``ref_copies``
     - Stride larger than the width, a bottom field base just under 2^32 so that its addresses wrap, mixed pairs, then an all-frame and an all-field picture, with ready at 70%.
     - DR-5
   * - ``reg_reset``
     - FRAME_BASE read and written with ``reg_rst_n`` asserted 0 to 40 ns after ``reg_req`` in 1 ns steps while a picture runs, then the same sweep with ``core_rst_n``. After each reset the first access starts in the first reg_clk cycle. A later write is read back after ten cycles, so a repeated earlier write would show. Then 41 core resets at offsets of -20 to +20 ns around the acknowledge of an enable write. When the acknowledge came first, CONTROL must read 0 afterwards, and PICTURE_SIZE and LUMA_STRIDE their reset values. A last picture checks that the block still works.
     - DR-6, DR-17 (second review, case 4)
   * - ``core_reset``
     - Four core resets at random cycles and random offsets within the cycle, two with ready at 30% and two with ready high, each followed by a new picture. Then a reset after 40 beats of pair 2 with the encoder resuming mid-pair: header_error must rise, the rest of the stream must be taken, and a picture after the restart must be correct. Then 40 beats with no decision words, after which STATUS.idle must read 0 with only the front busy, the capture check above, a core reset with the reset values read back, and a last picture.
     - DR-9, DR-10, scan modes of doc/interface.rst
   * - ``dropped_word``
     - One block word of pair 5 is left out. header_error must rise, both streams must drain, every word of pairs 0 to 4 that pair 5 cannot change must be written, no word of pairs 5 on may be written, and a picture after the restart must be correct.
     - DR-10
   * - ``settings``
     - Register map (masks, unlisted addresses, the low address bits, read-only registers). Two pictures of different sizes, strides and bases back to back. The second picture's settings are written as soon as PICTURE_COUNT reads 1, and its first header waits only for those writes. Then a third picture with CONTROL.enable cleared after four pairs: no beat may be taken while it is 0.
     - DR-14 (second review, case 1)
   * - ``restart``
     - A picture, then one whose pair 3 header carries a wrong ``pair_x`` and is offered after 20 beats of that pair. The encoder keeps its words valid to the picture end. Pairs 0 to 2 must finish, then a restart with the encoder stopped, a correct picture, a restart without an error, and another correct picture.
     - DR-15 (second review, case 2)
   * - ``mixed_left``
     - Frame and field pairs alternating in both directions, all inter with one vector and reference, so bS comes from the coefficient flags and the mixed edge alone. The coded blocks of the left and right block columns alternate by row and macroblock, so a wrong left block gives a different bS. A second picture inverts the pattern.
     - DR-16 (second review, case 3)
   * - ``slice_edges``
     - Three pictures with random slices, filter_idc 0 to 2, alpha and beta offsets, transform_8x8, 30% intra, QP 10 to 51, and random pacing on all three streams.
     - edge rules of doc/interface.rst

DR-4, DR-7, DR-8, DR-11 and DR-13 concern synthesis, scan, clock trees, the floorplan and IR drop, and have no bench run.

Throughput figure
-----------------

A pair completion is counted each time the number of reference words taken reaches a multiple of 192, the words of one pair. ``cycles_per_pair`` is the number of core_clk cycles from the first completion to the last, divided by the number of completions less one, rounded. It measures the sustained rate at the reference port with the pipeline full, and leaves out the fill at the start. The locked goal is at most 480.

Results
-------

The sign-off bench check (``signoff run signoff/kiowa_dbf.toml --only design,bench``) passes all twelve runs with the capture check on the RTL of commit 2379138. It passed them before that check on the RTL of commit 5e2aa21, with ``bench_cycles_per_pair`` 438 and 6.8 s of simulation for all runs together. Every reference word of every run matched the model.

The same runs in our own Verilator 5.046 build of that RTL and bench commit 163b330, each alone from the project root with ``+period_ns=8.333``, all passing:

.. list-table::
   :header-rows: 1
   :widths: 24 16 12 48

   * - run
     - core cycles
     - seconds
     - notes
   * - ``workload``
     - 158,514
     - 2.0
     - cycles_per_pair 438, 84% of lines with bS above 0 changed
   * - ``frame_under_field``
     - 11,284
     - 0.1
     - 221 lines changed by the field passes
   * - ``mixed_rows``
     - 157,338
     - 2.3
     - 90% of lines with bS above 0 changed
   * - ``backpressure``
     - 17,230
     - 0.2
     - 
   * - ``ref_copies``
     - 10,873
     - 0.1
     - 
   * - ``reg_reset``
     - 27,686
     - 0.3
     - 
   * - ``core_reset``
     - 14,807
     - 0.2
     - 
   * - ``dropped_word``
     - 6,426
     - 0.1
     - 
   * - ``settings``
     - 16,306
     - 0.2
     - 
   * - ``restart``
     - 11,416
     - 0.2
     - 
   * - ``mixed_left``
     - 7,758
     - 0.1
     - 91% of lines with bS above 0 changed
   * - ``slice_edges``
     - 20,569
     - 0.3
     - 

The RTL before commit 5e2aa21 failed every run at 420 ns and 580 ns: after the first reset, with both resets asserted together, PICTURE_SIZE read 0x0000_0000 instead of its reset value 0x0022_0078, and LUMA_STRIDE 0x0000_0000 instead of 0x0000_0780. Commit 5e2aa21 opens the register-file clock gate during a core reset, and the runs pass since.

Mutants and coverage
--------------------

Run S5 (the whole sign-off at commit bece86d) and our run of ``signoff run signoff/kiowa_dbf.toml --only bench,mutants,coverage`` in build/mut_h/run1 at commit d342765 both give the figures below. That run read the testbench of commit 2b1d5ae, which no later commit changes. Both draws are the same, mutant for mutant, with the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - figure
     - bar
     - run S5
     - build/mut_h/run1
   * - mutants caught, main draw
     - 26 of 30
     - 28 of 30
     - 28 of 30
   * - mutants caught, control draw
     - 14 of 20
     - 19 of 20
     - 19 of 20
   * - lines reached
     - 90%
     - 99.83%
     - 99.83%
   * - branches reached
     - 90%
     - 99.12%
     - 99.12%

No test was added for the three survivors below, so the figures do not move. The survivors are listed misses.

Earlier checks
~~~~~~~~~~~~~~

The first mutant run to reach its draws (RTL of commit 2379138, testbench before commit 2b1d5ae) caught 24 of 30 and 18 of 20, and its coverage run reached 99.72% of lines and 98.86% of branches. We answered its survivors with the capture check and the STATUS.idle read of ``core_reset`` (commit 2b1d5ae), after which the same checks gave 28 of 30, 19 of 20, 99.83% and 99.11%. Unlike the rest of the bench, these checks were written after reading the RTL around each survivor. Each was seen to fail on a mutant of that draw, in our own build of the mutated RTL with the testbench of that commit (run ``core_reset``):

- the beat timing in capture on mutant 13 (phase 0 gate enable stuck at 1, return after pulse 4), 16 (phase 0 enable inverted) and 17 (group 0 mux test input stuck at 1), both with no return at all;
- the check that outputs move only after phase 0 pulses on mutant 104 (``slot == 2'd0`` of the group 3 enable inverted, ``reg_ack`` moved after pulse 16);
- the STATUS.idle read on mutant 25 (the front's idle term stuck at 1, idle read as 1 with 40 beats in the front).

Survivors
~~~~~~~~~

The sign-off reads the RTL with Yosys, adds every drawn change to that netlist behind one select bit each (``mutants/mutated.v``) and picks the mutant of a run with a plusarg. Three mutants survive in run S5 and in build/mut_h/run1. None of them can be shown at the ports by a stream that follows doc/interface.rst, so no test was written for them.

- Mutant 20 (dbf_transpose.sv line 111) inverts bit 2 of ``{gather_edge, 2'b00} - 4'd1`` at the subtractor of lane 0 for ``i`` = 3. Lane 0 then gathers p3 of an inner vertical edge from the column four samples away (column 4 instead of 0 at edge 1, 0 instead of 4 at edge 2, 12 instead of 8 at edge 3). Lane 1, the other p samples, horizontal edges and left edges are unchanged. The lane reads p3 only for p2 of the strong luma filter (clause 8.7.2.4, bS 4 and not chroma). The bS 3 filter of clause 8.7.2.3 reads p2 but not p3, and the chroma filter reads only p0 and p1. In clause 8.7.2.1 every condition that gives bS 4 requires a macroblock edge, in frame, field and MBAFF pictures alike, including mixed edges and vertical edges of field macroblocks. An inner edge of an intra macroblock gets bS 3. The design agrees: the decision unit marks only ``block_x`` 0 as a macroblock edge on vertical segments, and only that mark gives 4. So no stream reaches the changed sample.
- Mutant 31 (dbf_schedule.sv line 420) removes the reset of one field of ``slot_issue``, the ``macroblock`` bit that selects the QP set and the filter offsets of an issued slot. The CSV names the whole register. Without its reset the bit loads the slot of the cycle at every core_clk edge, also during a reset, and that slot has ``macroblock`` 0 while the schedule's state is reset. In func the core reset changes only at core_clk edges, so the bit is stale for at most the first cycle of a reset, while ``slot_issue.valid`` is 0. What it selects goes only into line registers whose valid bit is 0 then.
- Mutant 92 (dbf_schedule.sv line 875) removes the reset of ``left_count``, which then keeps its value through a reset that falls while the left tile is loading. It is read as the left store's read row and as the window's left row, and the window takes that data only while ``left_active`` is 1. ``left_active`` is reset, and rises only in the branch that loads ``left_count`` with 0.

We tried to prove each of the three equal to the design with the equivalence checker (``tools/mutant_equivalence.sh``, which tools/README.rst describes). Each copy of the sign-off's mutated netlist with one select bit fixed is compared with the copy that selects none, sequentially after four cycles of both resets, with the resets free afterwards and ``scan_en`` and ``test_mode`` held at 0. Mutant 0, which the sign-off proved equivalent, and mutant 1, which ``dropped_word`` catches, were run the same way for comparison. Each job had 2 threads and 600 s on a shared machine. None was proved:

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - mutant
     - result
     - what the checker reported
   * - 20
     - no answer at 600 s
     - lane 0's gather register for p3 (8 flops) takes different data, and no run that the checker found reached a port with a difference
   * - 31
     - no answer at 600 s
     - the mutated flop can hold a different value from the design's
   * - 92
     - no answer at 600 s
     - the mutated flops can hold a different value from the design's, and the runs that the checker found to show it changed no port
   * - 0 (equivalent in the sign-off)
     - no answer at 600 s
     - the flop that the mutant feeds was still undecided when the time ran out
   * - 1 (caught by ``dropped_word``)
     - no answer at 600 s
     - no pairing of the flops was found, so this bad input fails the script as it should

The checker pairs flops and proves that paired flops stay equal. Here the mutated flops do differ from the design's in reachable states, and only a relation of the form "they differ only while this valid bit is 0" would close the proof, which a pairing cannot express. A combinational proof with paired registers fails for the same reason. The three mutants therefore stay survivors. A proof that holds with ``test_mode`` at 1 was not tried.

What the coverage runs of S5 and build/mut_h/run1 did not reach (the same list in both):

- the ``scan_en`` arm of the group 1 to 3 enables and the idle branch of the left-column store, which only shift reaches, and shift is not run (see Checks at the ports);
- the ``default`` arm of the schedule's state case, which no input reaches because the state holds only listed codes from reset;
- the ``else`` arm at dbf_schedule.sv line 560 (a flush still active on entry to ``S_PLANE``) and at dbf_strength.sv line 300 (an edge index beyond the table). We have not worked out whether an input reaches them.

Known weaknesses
----------------

- The model and the testbench rest on one reading of ITU-T H.264 clause 8.7, so a misreading of the clause would be shared by both. No reference decoder or conformance stream was compared with the model. The line that decoders are known to treat differently is the chroma bS at a left edge between a frame and a field pair, where we take the luma line in the chroma line's own field, as given above.
- Mutants 20, 31 and 92 survive, and were not proved equal to the design (see Survivors).
- After a core reset every word not yet written becomes optional, with its value still checked. The bench does not check which of them the block drops.
- In the header-error runs, words that the failing pair or a later one could change are optional. Whether the block writes them is not checked, only their value if it does.
- ``restart_pending`` is never seen at 1 in these runs, because the restart is written only with the block empty and takes effect at once. Only release 1.4's run ``restart_keep`` reads it at 1 (Release 1.4).
- STATUS.idle is checked at quiescent points, once during a stall and once with a partial pair in the front.
- The register sweeps accept either outcome where the bench cannot see when the core took the access: the old or new value after a register reset, the reset or new value after a core reset.
- ``scan_in`` and ``scan_out`` are not exercised, because the chains exist only after layout and ``scan_out`` is 0 in the RTL. Capture is checked through the functional ports alone, and shift not at all. In the RTL the clocks of groups 1 and 2 drive no flop, and group 3 clocks only the register domain.
- The above-decision store's highest address (DR-2) is not visible at the ports. It is reached only through the 120-pair rows of ``workload`` and ``mixed_rows``.
- The throughput figure comes from the all-intra workload with the reference port always ready. Other mixes print no figure.

Release 1.1
-----------

Release 1.1 adds the ERROR_POSITION register (doc/interface.rst, Header check and restart). The bench and model changes for it are the patch ``eco/verification.patch``, which ``make eco-src`` applies after ``eco/rtl.patch`` to the copy of the sources in build/eco/src. The files in ``tb/`` and ``model/`` stay those of release 1.0 and still run against the 1.0 RTL. The new checks were written from the interface text, not from the RTL patch, and live in the twelve existing runs.

Header model
~~~~~~~~~~~~

The model gains ``dbf_header_check``. The bench feeds it every decision word that the block takes at the port, together with PICTURE_SIZE as the bench last wrote it. It counts pairs in raster order, copies the size at a first-pair header that passes, checks each header as the interface gives, and keeps the column, row and header of the first mismatch. Later words are ignored until a core reset or a restart clears it. ``self_check()`` adds three hand-worked cases: pair 1 of a second 2 x 1 picture with ``pair_x`` 0 (0x8000_0001), a later mismatch that leaves that value, and a block word lost in pair 0 (0x8100_0000).

The block checks a header some cycles after taking it, and a top header can wait for a free bank, so a read is compared with the model's failure only after STATUS has shown ``header_error``. Before that, and after a restart or core reset, the read must be 0. Each header-error run also checks that the model failed at the place the run was planned for, so that a change to the stimulus cannot quietly move the failure to column 0, row 0.

New checks
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - check
     - run
     - case
   * - the failure's column, row and header, bit 31, and 0 in every other bit
     - ``restart``
     - pair 3 of a 3 x 2 picture with a wrong ``pair_x``: column 0, row 1, first header (0x8001_0000)
   * -
     - ``dropped_word``
     - a block word of pair 5 left out, so a block word stands where the second header belongs: column 1, row 1, second header (0x8101_0001)
   * -
     - ``reg_reset``
     - pair 7 of a 6 x 4 picture with a wrong ``pair_x``: column 1, row 1, first header (0x8001_0001)
   * -
     - ``core_reset``
     - the first word after a core reset in mid-pair, twice: column 0, row 0, first header (0x8000_0000)
   * - a later mismatch in discard leaves the register unchanged
     - ``restart``
     - pair 5's header carries a wrong ``pair_y`` too. The register is read again after both streams have drained.
   * - 0 before a failure, after clean pictures and after every restart
     - ``restart``, ``dropped_word``, ``core_reset``
     - 
   * - a register reset alone keeps the failure
     - ``reg_reset``
     - register reset in the middle of the pair 7 discard. The first access, in the first reg_clk cycle after the reset ends, must read 0x8001_0001, and STATUS.header_error must still be 1.
   * - a core reset clears it
     - ``reg_reset``, ``core_reset``
     - a core reset in the same discard, then the first access reads 0 and STATUS.header_error 0. ``core_reset`` reads it in the first access after each of its four resets in mid-traffic and after a reset in its own discard.
   * - 0 after the initial reset
     - every run
     - ``check_reset_values`` reads ERROR_POSITION first
   * - read-only, low address bits ignored
     - ``dropped_word``, ``settings``
     - a write of 0 with a failure held leaves it, and 0x0033 reads the same. ``settings`` writes 0xFFFF_FFFF with no failure and reads 0. Its unlisted-address check moves to 0x0034.
   * - a read at the failing edge returns 0 or the whole failure
     - ``restart``
     - 30 trials after the clean pictures. Each releases a block word in place of pair 0's second header 0 to 116 ns after a reg_clk edge, in 4 ns steps, and reads ERROR_POSITION with a request that rises after the third edge. Every read must be 0 or 0x8100_0000, and both must occur. The release moves the failing edge over every core_clk edge around the read's sampling edge. 16 reads returned 0 and 14 the failure, the last at a release of 52 ns.

One change to the bench is not about the register. ``clear_encoder`` now also withdraws the beat and the decision word still offered. In the 1.0 bench these stayed offered through a core reset and were taken as the first words of the next picture, which then lost its own first words. The header model showed that two of the three pictures that follow the first resets of ``core_reset`` began with a header error and ran in discard. Those pictures have no required words, so the run passed. With the change they run without an error. The bench in ``tb/`` keeps the 1.0 behaviour.

The added reads draw on the bench's random sequence, so every run's pictures differ from those of 1.0.

Bad inputs
~~~~~~~~~~

Each check was seen to fail on a wrong copy of the 1.1 RTL, model or bench in a scratch folder under build/verif_eco, built with the bench of the patch. The wrong versions were picked by a plusarg in one build, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - wrong version
     - runs that failed
     - failing check
   * - position loaded one cycle after ``header_error``
     - ``restart``
     - the edge sweep, 0x8000_0000 at releases of 48 and 52 ns
   * - a register reset clears it (as read)
     - ``reg_reset``
     - first access after the register reset, 0
   * - a restart does not clear the position
     - ``restart``, ``dropped_word``
     - after the restart, 0x0001_0000 and 0x0101_0001
   * - the position flops have no core reset
     - ``reg_reset``
     - first access after the core reset, 0x0001_0001
   * - a marker word met in discard loads that word's own pair
     - ``restart``, ``dropped_word``, ``reg_reset``, ``core_reset``
     - in ``restart`` also the read after pair 5's header, 0x8101_0002
   * - bit 23 for the second header
     - ``restart``, ``dropped_word``
     - the position, the read at 0x0033 and the edge sweep
   * - the position of the failing word instead of the count
     - ``restart``, ``dropped_word``, ``reg_reset``, ``core_reset``
     - the position
   * - a write to the register clears it (as read)
     - ``dropped_word``
     - the read after the write
   * - column reset to 1
     - every run
     - ``check_reset_values``, and the reads after each reset of ``core_reset``
   * - model with bit 23 for the second header
     - every run
     - ``self_check()``, and the planned-place and position checks
   * - bench: edge sweep only to 20 ns
     - ``restart``
     - no read of 0 in the sweep
   * - bench: reg_reset fails at pair 23, core_reset drains before its second reset
     - ``reg_reset``, ``core_reset``
     - ``core_reset``: the discard ended before the reset. ``reg_reset`` failed on its STATUS wait and planned place first.
   * - bench: the restart run expects a failure before it has one
     - ``restart``
     - the model has no failed header

The check in ``reg_reset`` that its discard is still running at the core reset was not seen to fail on its own, because the bad input there failed the run earlier. The read at 0x0033 failed only with a wrong position, since the register file does not receive the low address bits.

Mutants and coverage on the patched design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-bench`` runs ``signoff run signoff/kiowa_dbf-eco1.toml --only lock,design,bench,mutants,coverage`` on the patched copy. Its run in build/signoff/eco_bench, on the working tree that became the commit holding this section, gave:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - bar
     - patched design
   * - bench runs passed
     - every run
     - 17 of 17
   * - mutants caught, main draw
     - 85%
     - 28 of 30 (93.3%)
   * - mutants caught, control draw
     - 70%
     - 19 of 20 (95%)
   * - lines reached
     - 90%
     - 99.83% (1,783 of 1,786)
   * - branches reached
     - 90%
     - 99.13% (796 of 803)

The survivors are the same three as in release 1.0 (20, 31 and 92, see Survivors), and the lines and branches not reached are those of release 1.0's list. Every added line and branch of the register is reached. Neither draw holds a mutant in the lines that the patch adds, so the sign-off's mutants say nothing about the new register; the wrong versions under Bad inputs stand in for them.

Weaknesses of the new checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A read whose data is still on its way to ``reg_rdata`` when a core reset begins can return part of the register and part of 0 (doc/interface.rst, Resets). No run was written to start a core reset in that window, and the bench has no wire delays, so it cannot show this. It holds for every register of release 1.0 as well.
- The register is compared with the model only after STATUS has shown ``header_error``, and must read 0 before that. The cycle in which the block sets it is checked only by the edge sweep of ``restart``, on one failing word.
- The check in ``reg_reset`` that its discard is still running at the core reset was not seen to fail on its own (see Bad inputs).

Release 1.2
-----------

The 135 MHz grade runs the locked bench and model of release 1.1, unchanged, on the patched copy: the grade has no RTL of its own. Its sign-off configuration gives the design a core_clk period of 7.407 ns, which the bench takes as ``+period_ns``: each run logs a period of 7.407 ns, and sign-off's clock item read 7.408 ns as the period the runs applied and passed it against 7.407 ns. Since the cycles per pair and the return latency are counted in core_clk cycles, the bench's figures do not change with the period. In S20 on run 97 and in S25 on run 103 (runs/release_1_2.rst) the bench passed 17 of 17 with 438 cycles per pair, the gate-level runs 24 of 24, the mutants 28 of 30 and 19 of 20 with the same three survivors as release 1.1 (20, 31 and 92), and coverage reached 99.83% of lines and 99.13% of branches. The workload's activity for the power and IR figures comes from the run at 7.407 ns. No new check was written for the grade: its function is release 1.1's, and what is new (spare cells, later clocks, chains in rows) is covered by the equivalence of the placed netlist with the spare flops taken out after their check, by the scan flush through the chains that hold the spare flops, and by sign-off's timing.

Release 1.3
-----------

Release 1.3 changes the register file's clock gate so that a read whose data the core has already taken keeps its value through a core reset (doc/specification.rst, Release 1.3 metal ECO; doc/design_review.rst, row E2). The bench change is the patch ``eco/metal/verification.patch``, which ``make metal-src`` applies after ``eco/rtl.patch``, ``eco/verification.patch`` and ``eco/metal/rtl.patch`` to the copy of the sources in build/metal/src. It changes only the testbench: it adds the directed run ``reset_read`` (``+test=reset_read``, in the same dispatch as the other runs), and the model stays that of release 1.1. The sign-off takes twelve runs at most, and release 1.1 already has twelve, so in the design file of release 1.3 the run follows ``core_reset`` in one entry, ``+test=core_reset +reset_read`` (scripts/metal_design.py). The bench runs ``reset_read`` after any other run that is given ``+reset_read``, and ``core_reset`` itself is not changed. The run was written from doc/interface.rst (Register port, the register map, Resets) and the specification, not from the RTL or its patch. The other runs are unchanged: on release 1.2's RTL each of the twelve prints the same log with the patched bench as with release 1.1's, line for line, at 7.407 ns.

The run ``reset_read``
~~~~~~~~~~~~~~~~~~~~~~

For each writable register the run writes a legal value that differs from the reset value in as many bits as a legal value can, and reads it while a core reset begins at each core_clk edge of a sweep:

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - register
     - value written
     - reset value, and why the value is legal
   * - CONTROL
     - 0x0000_0001
     - 0. Enable alone; restart (bit 1) is never written. No beat or decision word is offered.
   * - PICTURE_SIZE
     - 0x001D_0007
     - 0x0022_0078. Width 7 and height 29, the complements of 120 and 34 in their fields.
   * - LUMA_STRIDE
     - 0x0000_F870
     - 0x0000_0780. A multiple of 16 and over 16 times any width; bits 3:0 stay 0.
   * - FRAME_BASE, TOP_FIELD_BASE, BOTTOM_FIELD_BASE, CB_OFFSET, CR_OFFSET
     - 0xFFFF_FFF8
     - 0. Bits 31:3.

- Sweep point ``n``: ``core_rst_n`` falls 1 ns after the ``n``-th core_clk edge after ``reg_req`` rises, for ``n`` from -1 (two edges before the request) to the first edge more than the read's latency plus 40 ns after it, so the sweep runs from before the core can take the read to two reg_clk cycles after ``reg_ack``. The latency is the longest of four reads without a reset, 99 ns at both periods, which gives points -1 to 20 at 7.407 ns and -1 to 18 at 8.333 ns.
- Each point is run in four phases: the request lies in the first, second, third or last quarter of a core_clk cycle after a core_clk edge. The clocks are free-running, so the run waits for a reg_clk edge that gives the phase. The window's length in core_clk edges depends on the phase (the read's latency is 79 or 99 ns), so each edge of the window is met by a reset in every phase. That is 88 reads per register at 7.407 ns and 80 at 8.333 ns.
- The reset is held for the latency plus 80 ns (25 core cycles at 7.407 ns, 22 at 8.333 ns), so that a read taken before the reset is acknowledged well inside it and a read that meets the reset is acknowledged only after it ends. In the runs below, reads taken before the reset were acknowledged at least 109.6 ns before it ended, and reads that met it at least 56.7 ns after it ended.
- The expected value follows from the ports, by the rules of doc/interface.rst (Resets). If ``reg_ack`` rose before ``core_rst_n`` rose, the core took the read before the reset, and the read must return the written value in full. Otherwise the read met the reset, completed after it, and must return the reset value. Any other value, or a mix of bits, fails, with a message that names the register, the sweep point and phase, when the reset began after the request, whether the acknowledge came before, during or after the reset, the expected and returned values, and which bits differ.
- A read taken before the reset and acknowledged during it is counted. The run fails if that count is 0 for any register, and if no read of a register met the reset or was acknowledged before the reset began, so that the sweep has margin on both sides.
- After each reset the first access reads the register under test, and then every writable register is read; each must return its reset value.

The run needs no traffic and takes 169,914 core cycles at 7.407 ns and 142,868 at 8.333 ns, under a second in Poppy and in Verilator 5.046.

Release 1.2's RTL fails it
~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 1.2's RTL (build/eco/src/rtl) with the patched bench and model in a scratch folder:

.. code-block:: sh

   poppy sim +define+FUNCTIONAL -nospecify --timescale 1ns/1ps KIT_MODELS RTL_FILES \
     b/model/dbf_model_pkg.sv b/tb/kiowa_dbf_tb.sv --top kiowa_dbf_tb \
     +test=reset_read +period_ns=7.407 --seed 1

with ``KIT_MODELS`` the cell and SRAM models of tools/reset_check.sh and ``RTL_FILES`` the files of build/eco/src/design.json in its order. The run ends with ``BENCH FAIL: 180 errors`` at 7.407 ns and ``BENCH FAIL: 174 errors`` at 8.333 ns. The first failing case at 7.407 ns is:

.. code-block:: text

   ERROR 31318.890 ns [reset_read] reset_read CONTROL, sweep point 3, phase 0 (request 1.004 ns after a
   core_clk edge, core reset began 22.220 ns after the request, acknowledged during it): read returned
   00000000, expected 00000001 (the written value); returned the reset value

and at 8.333 ns the same point: CONTROL, sweep point 3, phase 0, reset 25.201 ns after the request, 0x0000_0000 for 0x0000_0001. Every error is a swept read that was acknowledged during the reset and returned the register's whole reset value: 22 to 24 of each register's 34 reads in the window at 7.407 ns (180 in all), and 21 or 22 at 8.333 ns (174). PICTURE_SIZE, for example, returns 0x0022_0078 for 0x001D_0007 and LUMA_STRIDE 0x0000_0780 for 0x0000_F870. The failing points run from sweep point 3 to point 10 at 7.407 ns and to point 9 at 8.333 ns, and points 4 to 6 fail in every phase for every register. The last points of the window pass, because reg_clk takes ``reg_rdata`` before the reset has reached the register file. No read that met the reset, and no read after a reset, failed. The simulation has no delays, so it shows the whole reset value rather than the mix of bits that doc/interface.rst allows for releases 1.0 to 1.2.

Release 1.3's RTL passes
~~~~~~~~~~~~~~~~~~~~~~~~

With eco/metal/rtl.patch applied to a copy of build/eco/src, the same command passes at 7.407 ns and at 8.333 ns (``BENCH PASS``), in Poppy and in a Verilator 5.046 build (``verilator --binary --timing``) of the same files. At 7.407 ns every register has 18 reads that met the reset, 34 taken before it and acknowledged during it, and 36 acknowledged before it began. At 8.333 ns the counts are 17, 33 or 34, and 29 or 30. ``core_reset`` and ``reg_reset`` pass on release 1.3's RTL at both periods, and all twelve earlier runs pass at 7.407 ns. Their logs are the same as on release 1.2's RTL.

``make metal-src`` followed by ``signoff run signoff/kiowa_dbf_135-eco2.toml -j 4 --only lock,design,bench --out build/signoff/helper_bench`` passed lock (2 of 2) and bench (18 of 18 items, 392 s, ``bench_cycles_per_pair`` 438). That includes ``reset_read`` at 7.407 ns in sign-off's Verilator build, with the same counts as above. The design check failed on one item, ``bench/runs: 13 runs (at most 12)``, since scripts/metal_design.py then added ``+test=reset_read`` to release 1.1's twelve runs. The run now follows ``core_reset`` in its entry, as above. With that entry, the same Poppy command with ``+test=core_reset +reset_read`` ends with ``BENCH PASS`` on release 1.3's RTL and with ``BENCH FAIL: 176 errors`` on release 1.2's, whose first error is again CONTROL at sweep point 3 in phase 0, while ``+test=core_reset`` alone passes on release 1.2's RTL. runs/release_1_3.rst gives the sign-off runs of the bench.

Weaknesses of the new run
~~~~~~~~~~~~~~~~~~~~~~~~~

- The bench has no wire delays, so the run cannot show the mix of bits that doc/interface.rst describes: on release 1.2 a failing read returns the whole reset value. A reload that lands at the same time as reg_clk samples, which is where a mix could arise, is not modelled; on release 1.2 the last edges of the window pass. No gate-level run with timing was made.
- ``core_rst_n`` always falls 1 ns after a core_clk edge. The phase of the request is taken in four quarters of the core cycle, not swept finely, and the reset ends at a random point of its last cycle.
- Only the eight writable registers are read. Read-only registers (STATUS, the counts, IDENTITY, ERROR_POSITION), for which the interface states the same rule, are not read in the window, and no traffic runs, so STATUS and the counts hold their reset values anyway.
- Whether a read was taken before the reset is judged from the acknowledge alone: before the reset ended means taken before it. This relies on the reset being long. A reset of three cycles, the shortest that the interface allows, is not tried here; ``reg_reset`` and ``core_reset`` use short resets but accept either value.
- Each register gets one written value. It differs from the reset value in every bit the register holds, except LUMA_STRIDE bits 3:0, which a legal stride keeps at 0, so a bit that keeps or takes its reset value is seen in every held bit but those four.

Release 1.4
-----------

Release 1.4 changes the restart so that it drops only the work that can never be completed, and never withdraws ``ref_valid`` (doc/interface.rst, Header check and restart). The bench change is the patch ``eco/restart/verification.patch``, applied after ``eco/rtl.patch``, ``eco/verification.patch``, ``eco/metal/rtl.patch``, ``eco/metal/verification.patch`` and ``eco/restart/rtl.patch``. It changes only the testbench and adds the directed run ``restart_keep`` (``+test=restart_keep``). The model stays that of release 1.1. The sign-off's twelve runs are all taken, so the run follows ``restart`` in one entry, ``+test=restart +restart_keep``, as ``reset_read`` follows ``core_reset``. The bench runs ``restart_keep`` after any other run that is given ``+restart_keep``. The main block calls ``reset_read`` and ``restart_keep`` from one place each, since the simulator inlines a task at every call, and the second call of ``restart_keep`` made the coverage build's compile 2.5 times as long (runs/release_1_4.rst, Bench build). The run was written from doc/interface.rst (Valid and ready, Decisions, Reference write, Header check and restart), not from the RTL or its patch. On release 1.3's RTL the other twelve entries print the same log with the patched bench as with release 1.3's, line for line, in the simulator at 7.407 ns.

The run ``restart_keep``
~~~~~~~~~~~~~~~~~~~~~~~~

The run has five cases. Each ends with a restart, after which a correct 2 x 1 picture is sent with ``ref_ready`` high in 60% of cycles. That picture must be written in full and leave STATUS at idle. The encoder holds both valids high until its queues are empty, and low after them, except for the held beats of case 4.

.. list-table::
   :header-rows: 1
   :widths: 8 56 36

   * - case
     - stimulus
     - expected
   * - 1
     - Picture A (2 x 1 pairs), then picture B (1 x 1) whose first header carries the marker 0xD4. B's settings are written and its stream queued once PICTURE_COUNT has counted A. ``ref_ready`` is high in 20% of cycles at random. The restart (CONTROL = 0x3) is written once STATUS shows ``header_error`` and both streams are empty.
     - All 384 words of A, each once, and no word of B.
   * - 2
     - As case 1, with A and B both 1 x 1. ``ref_ready`` is held low from the cycle after A's fourth word is taken until 500 cycles after the restart write.
     - The fifth word stays offered and is the next word taken. STATUS reads ``restart_pending`` 1 at 300 cycles. All 192 words of A.
   * - 3
     - One 3 x 1 picture with no error, ``ref_ready`` high in 50% of cycles. The restart is written as soon as both streams are empty.
     - All 576 words.
   * - 4
     - One 3 x 1 picture whose pair 2 top header carries ``pair_x`` 3. All 102 decision words are offered from the start. Pair 0's beats go at the full rate, pair 1's beats are held for 550 cycles after pair 0's last beat is taken (the first is taken 558 to 561 cycles after it in the runs below), and the rest follow at the full rate. ``ref_ready`` is high in 30% of cycles. The restart is written once STATUS shows ``header_error`` and both streams are empty.
     - Pair 0's 192 words and pair 1's 64 left half luma words, each once. None of pair 1's right half luma and chroma words (128) or of pair 2 (192). ERROR_POSITION reads 0x8000_0002.
   * - 5
     - One 3 x 1 picture with no error. The encoder sends pairs 0 and 1 in full, then the first 40 beats and the first 10 decision words of pair 2, and stops with both valids low after their last transfers. ``ref_ready`` is high in 30% of cycles. Once both streams are empty, STATUS and ERROR_POSITION are read and the restart is written.
     - As case 4. STATUS shows no ``header_error`` before the restart.

Cases 4 and 5 cut the picture at pair 2. The model deblocks pairs 0 and 1 and marks the samples that pair 2's left edge could change (three luma columns and one chroma column of pair 1). A word that holds a marked sample, and every word of pair 2, is taken out of the expectations and listed as never written. That leaves pair 0's 192 words and pair 1's 64 left half luma words, which must be written. The picture has one row, so no pair lies above the cut.

In each case:

- Every word that must be written is written once, at its address and with the model's data, through the bench's reference bookkeeping. The addresses that must never be written are listed as well (the failed picture in cases 1 and 2, pair 2 and the words that it would change in cases 4 and 5), and a write to one of them fails, both in the bookkeeping and in the case's verdict.
- A monitor on the reference port runs from the start of the case to its verdict. It reports the first fall of ``ref_valid`` without a transfer and the first change of a waiting word, with the cycle counted from the restart write. The word on offer when the restart is written is sampled at a falling edge and must be the next word taken. The bench's own hold check stays active through a restart, since only a core reset pauses it.
- STATUS is polled from the restart write until ``restart_pending`` and ``header_error`` both read 0, for at most 20,000 core cycles, and the cycles taken are printed. By that read no word that must be written may be left, because the restart takes effect only once nothing writable is left. A restart that has not taken effect by the bound fails, and a core reset then ends it so that the later cases still run.
- ERROR_POSITION reads 0x8000_0000 before the restart in cases 1 and 2, 0x8000_0002 in case 4 and 0 in case 5, and 0 after every restart. The header model must fail at column 0, row 0, first header in cases 1 and 2, and at column 2 in case 4.
- The case ends with one verdict line. It gives the words written out of those that must be, with the first addresses never written, the words written that must never be, with the first of them, the falls of ``ref_valid`` without a transfer, and what became of the word on offer at the restart write. In cases 4 and 5 it adds the words written in each group (pair 0, pair 1 kept, pair 1 dropped, pair 2). The line is printed even past the bench's limit of 40 error lines.

Case 4 also reads STATUS through the 550 cycles without beats and prints the cycle at which ``header_error`` first reads 1. In every run below that was 327 to 345 cycles after pair 0's last beat, before the first beat of pair 1, so the failure is flagged while the pair ahead of it still waits for its beats. The run alone takes 16,493 core cycles at 7.407 ns, and 32,427 after ``restart``, against 10,656 and 26,566 with the first three cases only.

Release 1.3's RTL fails it
~~~~~~~~~~~~~~~~~~~~~~~~~~

We applied the four patches of release 1.3 and this patch to a scratch copy of the sources and ran both entries in the simulator at 7.407 ns and 8.333 ns, and in sign-off's Verilator build through a copy of signoff/kiowa_dbf_135.toml whose design file holds the two entries ``+test=restart_keep`` and ``+test=restart +restart_keep`` (``--only bench``). At 7.407 ns the run alone ends with ``BENCH FAIL: 17 errors`` and the run after ``restart`` with ``BENCH FAIL: 19 errors``, and every case fails:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - case
     - words that must be written, written, run alone (after ``restart``)
     - ``ref_valid`` without a transfer
     - STATUS after the restart write
   * - 1
     - 19 of 384 (17 of 384)
     - withdrawn 9 to 12 cycles after the write
     - 0 at 38 cycles (39)
   * - 2
     - 4 of 192 (4 of 192), the word on offer never taken
     - withdrawn 10 or 11 cycles after the write
     - 0x0000_0004 at 340 cycles, with ``ref_ready`` still low
   * - 3
     - 42 of 576 (36 of 576)
     - withdrawn 9 to 12 cycles after the write
     - 0 at 40 cycles (38)
   * - 4
     - 64 of 256 (64 of 256), all of them pair 0's left half luma words
     - none
     - 0 at 42 cycles (42), with 192 words left
   * - 5
     - 22 of 256 (20 of 256), all of pair 0
     - withdrawn 9 or 10 cycles after the write, after ``restart`` only
     - 0 at 38 cycles (38), with 234 (236) words left

No word that must never be written was written, and the picture after each restart passed. In case 4 the restart drops pair 1, whose beats came after the failure was flagged, and with it every word of pair 0 that waits for pair 1's left edge. The first errors of the run alone are:

.. code-block:: text

   ERROR 6252.452 ns [restart_keep] ref_valid dropped before the word was taken
   ERROR 6252.452 ns [restart_keep] restart_keep case 1: ref_valid fell without a transfer at cycle 844, 10 cycles
   after the restart write, word 06001a18 withdrawn
   ERROR 21279.580 ns [restart_keep] picture 21: 365 words still missing after 2000 cycles
   ERROR 21440.000 ns [restart_keep] restart_keep case 1: 19 of 384 words of picture 21 written (365 never, first
   04001198 040011a0 040011a8 040011b8 040011c0), 0 words of the failed picture written, falls of ref_valid without
   a transfer: 1; word 04001290 on offer at the restart write (cycle 834) was taken at cycle 836

and the verdict of case 4:

.. code-block:: text

   ERROR 118160.000 ns [restart_keep] restart_keep case 4: 64 of 256 words of picture 27 written (192 never, first
   24001040 24001048 24001070 24001078 240010a0), 0 words of pair 2 and the words that it would change written,
   falls of ref_valid without a transfer: 0; no word was on offer at the restart write; written by group: pair 0
   kept 64 of 192, pair 1 kept 0 of 64, pair 1 dropped 0 of 128, pair 2 dropped 0 of 192

Both simulators give the same words and error counts. Cycle numbers from the bench's own counter differ by one in some lines, since the counter and the tasks that read it wake at the same edge, and two error lines of one time step can come in either order. At 8.333 ns in the simulator the run alone writes 16, 4, 39, 64 and 22 words (19 errors, with a word withdrawn in case 5), and after ``restart`` 22, 4, 37, 64 and 17 words (15 errors).

Release 1.4's first RTL fails case 4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of ``eco/restart/rtl.patch`` (commit 597ef0f) was run in the same way in the simulator, with this patch, at 7.407 ns and 8.333 ns. Cases 1, 2, 3 and 5 pass, and case 4 fails in all four runs with ``BENCH FAIL: 2 errors``: 64 of 256 words written, all of them pair 0's left half luma words, and none of pair 1. The restart took effect 39 to 42 cycles after the write with 192 words left, as on release 1.3's RTL. The restart dropped the late pair 1 together with the failed pair 2, and with it the words of pair 0 that wait for pair 1's left edge. The current patch (commit 0e7f29e) still writes a pair that comes before the failed one in discard (doc/specification.rst, Reconstruction).

Release 1.4's RTL passes
~~~~~~~~~~~~~~~~~~~~~~~~

With the current ``eco/restart/rtl.patch`` applied to a fresh copy before this patch, both entries end with ``BENCH PASS`` in the simulator at 7.407 ns and 8.333 ns, and sign-off's Verilator build passed its bench check at 7.407 ns (7 of 7 items, 776 s, with another sign-off run on the machine). The figures at 7.407 ns, which both simulators gave:

.. list-table::
   :header-rows: 1
   :widths: 10 40 25 25

   * - case
     - words that must be written, written, run alone (after ``restart``)
     - reads of ``restart_pending`` 1
     - STATUS at 0 after the restart write
   * - 1
     - 384 of 384 (384 of 384)
     - 97 (89)
     - 1,927 cycles (1,757)
   * - 2
     - 192 of 192 (192 of 192). The word on offer was the next taken, 504 or 505 cycles after the write (501 or 502).
     - 44 (46)
     - 1,365 cycles (1,404)
   * - 3
     - 576 of 576 (576 of 576)
     - 55 (58)
     - 1,101 cycles (1,158)
   * - 4
     - 256 of 256 (256 of 256), 168 of them still to write at the restart write (168)
     - 28 (31)
     - 582 cycles (635)
   * - 5
     - 256 of 256 (256 of 256), 232 of them still to write at the restart write (236)
     - 42 (41)
     - 847 cycles (828)

``ref_valid`` never fell without a transfer, no word that must never be written was written, no word was left when STATUS cleared, and each picture after a restart was written in full. At 8.333 ns STATUS cleared after 1,927, 1,493, 1,262, 615 and 792 cycles in the run alone (1,998, 1,475, 1,154, 635 and 883 after ``restart``). Cases 1 to 3 print the same lines as on the first release 1.4 RTL. ``restart_pending`` is now read at 1, which the earlier runs never did (Known weaknesses). The other twelve entries also pass on release 1.4's RTL in the simulator at 7.407 ns, with ``cycles_per_pair`` 438.

In S38, the whole sign-off of run 127 with the record (runs/release_1_4.rst), the bench passed 17 of 17 items with ``restart_keep`` after ``restart``, the gate-level runs 24 of 24, the mutants 28 of 30 and 19 of 20, and coverage reached 99.84% of lines and 99.15% of branches. Three mutants fell in the lines that release 1.4 adds, all in the writer's settled flag, and all three were caught, two by ``dropped_word`` and one by ``restart`` with ``restart_keep``. The survivors are release 1.0's three (Survivors), the third numbered 93 here, since the patched sequencer puts ``left_count``'s reset one line lower.

Checks seen to fail on scratch benches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each scratch bench was a copy of the patched bench, run alone at 7.407 ns on release 1.4's RTL, and none is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - wrong bench
     - what failed
   * - picture B of cases 1 and 2 keeps the marker 0xD5
     - cases 1 and 2 each report 192 words of the failed picture written
   * - case 4 without the wrong header, and case 5 with all of pair 2 sent
     - both verdicts report 320 words of pair 2 and the words that it would change written (pair 1 dropped 128 of 128, pair 2 dropped 192 of 192), each write also fails as a word outside every expected copy, and case 4 fails its STATUS wait and planned place
   * - case 5 with pair 2's top header wrong
     - the STATUS read before the restart (0x0000_0001) and ERROR_POSITION (0x8000_0002)

Weaknesses of the new run
~~~~~~~~~~~~~~~~~~~~~~~~~

- The failure inside a picture (case 4) is in row 0, so the words of the pairs above that a failed pair would change (luma rows 26 to 31, chroma rows 14 and 15) are still not checked to be dropped, nor is the left neighbour of a failure in a lower row. ``restart`` and ``dropped_word`` take such words as optional.
- Case 4 relies on the block flagging the failure before pair 1's beats arrive. The bench prints when ``header_error`` is first read but does not require it, so a block that checked pair 2's header only after pair 1 would pass the case without a late pair ahead of a flagged failure.
- Case 5 stops the encoder at one point, 40 beats and 10 decision words into pair 2, with no pair above. A stop with all beats of a pair but part of its decision words, or the other way round, is not run.
- The restart is seen only through STATUS reads, about 15 core cycles apart. A restart that took effect a few cycles before the last word that must be written was taken would pass the check that nothing was left, and case 2 reads ``restart_pending`` once during its stall.
- Each case runs once, with one picture shape and the bench's fixed seed. After ``restart`` the pictures differ from those of the run alone, because the random sequence goes on.
- Three checks were not seen to fail on their own: that nothing was left when STATUS cleared (on release 1.3 the word count fails first and takes the verdict), that the next word taken is the one on offer at the write, and the monitor's check of a waiting word that changes.
