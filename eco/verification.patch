diff -ru a/model/dbf_model_pkg.sv b/model/dbf_model_pkg.sv
--- a/model/dbf_model_pkg.sv	2026-12-21 10:16:29.327228447 +0000
+++ b/model/dbf_model_pkg.sv	2026-12-21 10:17:20.520470681 +0000
@@ -685,6 +685,87 @@
     endfunction
   endclass
 
+  // HEADER CHECK (release 1.1)
+  // The block's own pair count and the position that ERROR_POSITION reports for the first failing header
+  class dbf_header_check;
+    int width;
+    int height;
+    int pair_x;
+    int pair_y;
+    bit second;                           // the bottom macroblock's header is next
+    bit pair_field;
+    int block_words;                      // block words still to come in the current macroblock
+    bit failed;
+    int error_column;
+    int error_row;
+    bit error_second;
+
+    function new();
+      clear();
+    endfunction
+
+    // core reset or restart
+    function void clear();
+      width = 0;
+      height = 0;
+      pair_x = 0;
+      pair_y = 0;
+      second = 0;
+      pair_field = 0;
+      block_words = 0;
+      failed = 0;
+      error_column = 0;
+      error_row = 0;
+      error_second = 0;
+    endfunction
+
+    // One decision word taken, with PICTURE_SIZE as it stands then
+    function void take(logic [63:0] word, logic [31:0] picture_size);
+      macroblock_t mb;
+      bit origin;
+      if (failed) return;
+
+      if (block_words > 0) begin
+        block_words--;
+        if (block_words > 0) return;
+        if (!second) begin
+          second = 1;
+          return;
+        end
+        second = 0;
+        pair_x++;
+        if (pair_x >= width) begin
+          pair_x = 0;
+          pair_y++;
+          if (pair_y >= height) pair_y = 0;
+        end
+        return;
+      end
+
+      unpack_header(word, mb);
+      origin = pair_x == 0 && pair_y == 0;
+      if (word[7:0] != HEADER_MARKER || mb.pair_x != pair_x || mb.pair_y != pair_y || mb.first_pair != origin ||
+          mb.bottom != second || (second && mb.field != pair_field)) begin
+        failed = 1;
+        error_column = pair_x;
+        error_row = pair_y;
+        error_second = second;
+        return;
+      end
+      if (!second) pair_field = mb.field;
+      if (!second && origin) begin
+        width = int'(picture_size[6:0]);
+        height = int'(picture_size[21:16]);
+      end
+      block_words = 16;
+    endfunction
+
+    function logic [31:0] error_position();
+      if (!failed) return 32'h0;
+      return {1'b1, 6'd0, error_second, 2'd0, 6'(error_row), 9'd0, 7'(error_column)};
+    endfunction
+  endclass
+
   // HAND-COMPUTED CASES
   // Returns the number of failed cases; each is worked from the clause's equations
   function automatic int self_check();
@@ -806,6 +887,54 @@
           back.mv1_y != block.mv1_y)
         failures++;
     end
+
+    // header check: two pictures of 2 x 1 pairs, the second with pair_x 0 in its pair 1 header, then a lost
+    // block word in pair 0
+    begin
+      dbf_header_check check;
+      macroblock_t mb;
+      check = new();
+      mb.pair_x = 0;
+      mb.pair_y = 0;
+      mb.first_pair = 1;
+      mb.field = 1;
+      for (int pair = 0; pair < 2; pair++)
+        for (int bottom = 0; bottom < 2; bottom++) begin
+          mb.pair_x = pair;
+          mb.first_pair = pair == 0;
+          mb.bottom = bottom;
+          check.take(pack_header(mb), 32'h0001_0002);
+          for (int b = 0; b < 16; b++) check.take(64'h0, 32'h0);
+        end
+      mb.pair_x = 0;
+      mb.first_pair = 1;
+      mb.bottom = 0;
+      check.take(pack_header(mb), 32'h0001_0002);
+      for (int b = 0; b < 16; b++) check.take(64'h0, 32'h0);
+      mb.bottom = 1;
+      check.take(pack_header(mb), 32'h0);
+      for (int b = 0; b < 16; b++) check.take(64'h0, 32'h0);
+      if (check.error_position() != 32'h0) failures++;
+      mb.pair_x = 0;
+      mb.first_pair = 0;
+      mb.bottom = 0;
+      check.take(pack_header(mb), 32'h0);
+      if (check.error_position() != 32'h8000_0001) failures++;
+      mb.pair_x = 1;
+      check.take(pack_header(mb), 32'h0);
+      if (check.error_position() != 32'h8000_0001) failures++;
+
+      check.clear();
+      mb.pair_x = 0;
+      mb.first_pair = 1;
+      mb.bottom = 0;
+      check.take(pack_header(mb), 32'h0001_0002);
+      for (int b = 0; b < 15; b++) check.take(64'h0, 32'h0);
+      mb.bottom = 1;
+      check.take(pack_header(mb), 32'h0);
+      check.take(64'h0, 32'h0);
+      if (check.error_position() != 32'h8100_0000) failures++;
+    end
     return failures;
   endfunction
 
diff -ru a/tb/kiowa_dbf_tb.sv b/tb/kiowa_dbf_tb.sv
--- a/tb/kiowa_dbf_tb.sv	2026-12-21 10:16:29.327420620 +0000
+++ b/tb/kiowa_dbf_tb.sv	2026-12-21 10:56:09.553548753 +0000
@@ -16,6 +16,7 @@
   localparam logic [15:0] PICTURE_COUNT     = 16'h0024;
   localparam logic [15:0] PAIR_COUNT        = 16'h0028;
   localparam logic [15:0] IDENTITY          = 16'h002C;
+  localparam logic [15:0] ERROR_POSITION    = 16'h0030;    // release 1.1
 
   localparam logic [31:0] STATUS_HEADER_ERROR    = 32'h1;
   localparam logic [31:0] STATUS_RESTART_PENDING = 32'h2;
@@ -153,6 +154,11 @@
   int          returns_seen = 0;
   int          last_activity = 0;
 
+  // HEADER CHECK MODEL
+  // Fed with every decision word the block takes, and PICTURE_SIZE as last written
+  dbf_header_check header_check = new();
+  logic [31:0]     picture_size_register = 32'h0022_0078;
+
   // REFERENCE EXPECTATIONS
   // Every word of every copy has an entry keyed by its byte address
   localparam byte WORD_REQUIRED = 1;
@@ -303,6 +309,14 @@
       ref_data_last = ref_data;
     end
 
+    if (!core_rst_n) begin
+      header_check.clear();
+    end else if (decision_transfer && !header_check.failed) begin
+      header_check.take(decision_data, picture_size_register);
+      if (header_check.failed)
+        $display("INFO %0.3f ns: header model fails at %08h", $realtime, header_check.error_position());
+    end
+
     if (pred_transfer || decision_transfer || return_valid || (ref_valid && ref_ready)) last_activity = cycle;
   end
 
@@ -424,6 +438,7 @@
     reg_addr = 16'(next_random());
     reg_wdata = next_random();
     if (write && address[15:2] == CONTROL[15:2] && !data[0] && last_acked) enable_off = 1;
+    if (write && address[15:2] == PICTURE_SIZE[15:2] && last_acked) picture_size_register = data & 32'h003F_007F;
     waited = 0;
     while (reg_ack && waited < 400) begin
       @(negedge reg_clk);
@@ -568,7 +583,7 @@
 
   // One picture: decisions and beats queued, the model loaded from the same words and deblocked
   function automatic dbf_picture build_picture(plan_t plan, settings_t settings, int release_level,
-                                               int fault, int fault_pair);
+                                               int fault, int fault_pair, int later_fault_pair = -1);
     dbf_picture picture;
     int width;
     int height;
@@ -646,6 +661,11 @@
           words[0] = pack_header(mb);
           mb.pair_x = pair_x;
         end
+        if (pair == later_fault_pair && macroblock == 0) begin
+          mb.pair_y = pair_y ^ 1;
+          words[0] = pack_header(mb);
+          mb.pair_y = pair_y;
+        end
 
         if (plan.uniform_motion) begin
           base = '{0, 0, UNUSED_REFERENCE, 16, -8, 0, 0};
@@ -691,6 +711,8 @@
         end
         if (fault == FAULT_BAD_HEADER && pair == fault_pair && macroblock == 0)
           words[0][14:8] = 7'(pair_x);
+        if (pair == later_fault_pair && macroblock == 0)
+          words[0][20:15] = 6'(pair_y);
         picture.load_macroblock(pair, macroblock, words);
       end
 
@@ -719,10 +741,10 @@
 
   // Builds, deblocks up to the stop pair and enters the expectations
   function automatic dbf_picture queue_picture(plan_t plan, settings_t settings, int tag, int release_level,
-                                               int fault, int fault_pair);
+                                               int fault, int fault_pair, int later_fault_pair = -1);
     dbf_picture picture;
     int stop;
-    picture = build_picture(plan, settings, release_level, fault, fault_pair);
+    picture = build_picture(plan, settings, release_level, fault, fault_pair, later_fault_pair);
     stop = fault == FAULT_NONE ? settings.width * settings.height : fault_pair;
     picture.deblock(0, stop);
     if (fault != FAULT_NONE) picture.mark_after(stop);
@@ -769,6 +791,7 @@
   // The encoder is stopped, so the restart takes effect at once
   task automatic restart_block();
     register_write(CONTROL, 32'h3);
+    header_check.clear();
     wait_status(STATUS_HEADER_ERROR | STATUS_RESTART_PENDING, 32'h0, 20);
   endtask
 
@@ -776,14 +799,18 @@
   task automatic core_reset_pulse(int cycles);
     core_rst_n = 0;
     enable_off = 1;
+    picture_size_register = 32'h0022_0078;
     repeat (cycles) @(posedge core_clk);
     #(core_period * (0.1 + 0.8 * real'(next_random() % 1000) / 1000.0));
     core_rst_n = 1;
   endtask
 
+  // Offers still held are withdrawn too, so that the next picture starts with its own first words
   task automatic clear_encoder();
     pred_queue.delete();
     decision_queue.delete();
+    pred_valid = 0;
+    decision_valid = 0;
     beats_pushed = pred_taken;
   endtask
 
@@ -802,6 +829,7 @@
   endtask
 
   task automatic check_reset_values();
+    check_register(ERROR_POSITION, 32'h0, 32'hFFFF_FFFF);
     check_register(CONTROL, 32'h0, 32'hFFFF_FFFF);
     check_register(PICTURE_SIZE, 32'h0022_0078, 32'hFFFF_FFFF);
     check_register(LUMA_STRIDE, 32'h0000_0780, 32'hFFFF_FFFF);
@@ -811,6 +839,31 @@
     check_register(STATUS, STATUS_IDLE, 32'hFFFF_FFFF);
   endtask
 
+  // ERROR POSITION
+  function automatic logic [31:0] error_position(int column, int row, bit second);
+    return {1'b1, 6'd0, second, 2'd0, 6'(row), 9'd0, 7'(column)};
+  endfunction
+
+  // A failure is compared once STATUS has shown header_error, since the block checks a header some cycles
+  // after the model has taken it
+  task automatic check_error_position(string where, bit failure);
+    logic [31:0] data;
+    logic [31:0] expected;
+    expected = failure ? header_check.error_position() : 32'h0;
+    if (failure && !header_check.failed) report_error($sformatf("bench: %s: the model has no failed header", where));
+    register_read(ERROR_POSITION, data);
+    if (data !== expected)
+      report_error($sformatf("%s: ERROR_POSITION reads %08h (column %0d, row %0d, %s header, bit 31 %b), expected %08h",
+                             where, data, data[6:0], data[21:16], data[24] ? "second" : "first", data[31], expected));
+  endtask
+
+  // The model must fail where the run planned it, or the run covers less than the test plan says
+  function automatic void expect_failure_at(string where, int column, int row, bit second);
+    if (header_check.error_position() != error_position(column, row, second))
+      report_error($sformatf("bench: %s: the model's failure is %08h, planned %08h", where,
+                             header_check.error_position(), error_position(column, row, second)));
+  endfunction
+
   // RUNS
   task automatic run_workload();
     plan_t plan;
@@ -1027,8 +1080,10 @@
     check_register(PICTURE_SIZE, {10'd0, 6'(first.height), 9'd0, 7'(first.width)}, 32'hFFFF_FFFF);
     check_register(16'h000A, {10'd0, 6'(first.height), 9'd0, 7'(first.width)}, 32'hFFFF_FFFF);
     check_register(LUMA_STRIDE, 32'(first.luma_stride), 32'hFFFF_FFFF);
-    register_write(16'h0030, 32'hFFFF_FFFF);
-    check_register(16'h0030, 32'h0, 32'hFFFF_FFFF);
+    register_write(ERROR_POSITION, 32'hFFFF_FFFF);
+    check_register(ERROR_POSITION, 32'h0, 32'hFFFF_FFFF);
+    register_write(16'h0034, 32'hFFFF_FFFF);
+    check_register(16'h0034, 32'h0, 32'hFFFF_FFFF);
     check_register(16'h0100, 32'h0, 32'hFFFF_FFFF);
     register_write(IDENTITY, 32'h0);
     check_register(IDENTITY, 32'h4B44_4246, 32'hFFFF_FFFF);
@@ -1082,18 +1137,24 @@
     picture = queue_picture(plan, settings, 1, 0, FAULT_NONE, 0);
     register_write(CONTROL, 32'h1);
 
-    // the next picture's pair 3 header disagrees and arrives after 20 of its beats
+    // the next picture's pair 3 header disagrees and arrives after 20 of its beats, and pair 5's header
+    // disagrees again in discard
     settings = make_settings(3, 2, 0);
-    picture = queue_picture(plan, settings, 2, 1, FAULT_BAD_HEADER, 3);
+    picture = queue_picture(plan, settings, 2, 1, FAULT_BAD_HEADER, 3, 5);
     wait_picture(1, 60000);
+    check_error_position("restart, before the failure", 0);
     write_settings(settings);
     software_release = 1;
     wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    expect_failure_at("restart", 0, 1, 0);
+    check_error_position("restart, pair 3 header", 1);
     wait_queues_empty(60000);
     wait_picture(2, 60000);
     repeat (200) @(posedge core_clk);
     check_register(STATUS, STATUS_HEADER_ERROR, STATUS_HEADER_ERROR | STATUS_RESTART_PENDING);
+    check_error_position("restart, after the pair 5 header in discard", 1);
     restart_block();
+    check_error_position("restart, after the restart", 0);
     retire_picture(2);
 
     // a clean picture after the restart
@@ -1110,6 +1171,71 @@
     picture = queue_picture(plan, settings, 4, 0, FAULT_NONE, 0);
     wait_picture(4, 60000);
     wait_idle();
+    check_error_position("restart, after clean pictures", 0);
+    sweep_error_edge();
+  endtask
+
+  // Reads of ERROR_POSITION swept across the edge that sets header_error. Each read returns 0 or the whole
+  // failure: pair 0's second header, which a block word stands in for.
+  task automatic sweep_error_edge();
+    macroblock_t mb;
+    decision_t item;
+    int zeros;
+    int failures;
+    int last_failure;
+    zeros = 0;
+    failures = 0;
+    last_failure = -1;
+    mb = '{default: 0};
+    mb.first_pair = 1;
+    item.min_beats = 0;
+    for (int release_ns = 0; release_ns <= 116; release_ns += 4) begin
+      logic [31:0] data;
+      restart_block();
+      item.release_level = 0;
+      item.word = pack_header(mb);
+      decision_queue.push_back(item);
+      for (int b = 0; b < 16; b++) begin
+        item.word = 64'h0;
+        decision_queue.push_back(item);
+      end
+      item.release_level = software_release + 1;
+      decision_queue.push_back(item);
+      wait (decision_queue.size() == 1 && !decision_valid);
+      repeat (10) @(posedge core_clk);
+
+      // The read's request rises after the third reg_clk edge, and the word is released 0 to 116 ns after the
+      // first in steps shorter than a core cycle, so that the failing edge falls on every core edge around
+      // the read's sampling edge.
+      fork
+        begin
+          repeat (2) @(posedge reg_clk);
+          register_read(ERROR_POSITION, data);
+        end
+        begin
+          @(posedge reg_clk);
+          #(release_ns);
+          software_release++;
+        end
+      join
+      if (data === 32'h0) begin
+        zeros++;
+      end else if (data === error_position(0, 0, 1)) begin
+        failures++;
+        last_failure = release_ns;
+      end else begin
+        report_error($sformatf("ERROR_POSITION read with the failing word released at %0d ns: %08h, expected 0 or %08h",
+                               release_ns, data, error_position(0, 0, 1)));
+      end
+      wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 20);
+      expect_failure_at("edge sweep", 0, 0, 1);
+      check_error_position("edge sweep, after header_error", 1);
+    end
+    $display("INFO edge sweep: %0d reads of 0, %0d of the failure, the last at a release of %0d ns", zeros,
+             failures, last_failure);
+    if (zeros == 0 || failures == 0) report_error("bench: the edge sweep did not cross the failing edge");
+    restart_block();
+    check_error_position("edge sweep, after the restart", 0);
   endtask
 
   task automatic run_dropped_word();
@@ -1123,9 +1249,17 @@
     register_write(CONTROL, 32'h1);
     wait_queues_empty(60000);
     wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    expect_failure_at("dropped_word", 1, 1, 1);
+    check_error_position("dropped_word, pair 5 second header", 1);
     wait_picture(1, 60000);
     repeat (300) @(posedge core_clk);
+
+    // read-only, and the low address bits are ignored
+    register_write(ERROR_POSITION, 32'h0);
+    check_error_position("dropped_word, after a write", 1);
+    check_register(ERROR_POSITION | 16'h3, header_check.error_position(), 32'hFFFF_FFFF);
     restart_block();
+    check_error_position("dropped_word, after the restart", 0);
     retire_picture(1);
 
     settings = make_settings(4, 2, 0);
@@ -1157,6 +1291,7 @@
       repeat (2) @(posedge core_clk);
       clear_encoder();
       wait (core_rst_n === 1'b1);
+      check_error_position("core_reset, first access after a reset", 0);
       repeat (3) @(posedge core_clk);
       retire_picture(1 + trial);
     end
@@ -1177,9 +1312,23 @@
     write_settings(settings);
     register_write(CONTROL, 32'h1);
     wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    expect_failure_at("core_reset, resumed stream", 0, 0, 0);
+    check_error_position("core_reset, resumed stream", 1);
+
+    // a core reset in the discard clears the failure, and the stream fails again after it
+    if (pred_queue.size() == 0) report_error("bench: the discard ended before the second core reset");
+    core_reset_pulse(4);
+    check_error_position("core_reset, first access after a reset in discard", 0);
+    check_register(STATUS, 32'h0, STATUS_HEADER_ERROR);
+    write_settings(settings);
+    register_write(CONTROL, 32'h1);
+    wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    expect_failure_at("core_reset, stream resumed again", 0, 0, 0);
+    check_error_position("core_reset, stream resumed again", 1);
     wait_queues_empty(60000);
     repeat (200) @(posedge core_clk);
     restart_block();
+    check_error_position("core_reset, after the restart", 0);
     picture = queue_picture(plan, settings, 11, 0, FAULT_NONE, 0);
     wait_picture(11, 60000);
     wait_idle();
@@ -1472,6 +1621,30 @@
       end
     end
 
+    // a register reset alone in the middle of a discard keeps the failure, and a core reset clears it
+    settings = make_settings(6, 4, 0);
+    write_settings(settings);
+    picture = queue_picture(plan, settings, 3, 0, FAULT_BAD_HEADER, 7);
+    register_write(CONTROL, 32'h1);
+    wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    expect_failure_at("reg_reset", 1, 1, 0);
+    check_error_position("reg_reset, pair 7 header", 1);
+    @(posedge reg_clk);
+    #1;
+    reg_rst_n = 0;
+    repeat (4) @(posedge reg_clk);
+    #3;
+    reg_rst_n = 1;
+    check_error_position("reg_reset, first access after a register reset in discard", 1);
+    check_register(STATUS, STATUS_HEADER_ERROR, STATUS_HEADER_ERROR);
+    if (pred_queue.size() == 0) report_error("bench: the discard ended before the core reset");
+    relax_picture(3);
+    core_reset_pulse(4);
+    check_error_position("reg_reset, first access after a core reset in discard", 0);
+    check_register(STATUS, 32'h0, STATUS_HEADER_ERROR);
+    retire_picture(3);
+    clear_encoder();
+
     // the block works after all of this
     settings = make_settings(3, 2, 0);
     write_settings(settings);
