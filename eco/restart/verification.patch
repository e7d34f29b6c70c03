diff -ru a/tb/kiowa_dbf_tb.sv b/tb/kiowa_dbf_tb.sv
--- a/tb/kiowa_dbf_tb.sv	2026-12-23 03:28:10.763004107 +0000
+++ b/tb/kiowa_dbf_tb.sv	2026-12-23 03:36:36.320215419 +0000
@@ -1918,6 +1918,503 @@
     end
   endtask
 
+  // RESTARTS THAT KEEP EARLIER WORK (release 1.4)
+  // A restart drops the pair whose header failed, the pairs after it, a pair that the encoder has not
+  // finished and the words that the edges of these pairs would change. It takes effect once both valids are
+  // low and nothing writable is left, and never withdraws ref_valid, so every other word is written once.
+  bit          keep_watch = 0;
+  int          keep_case = 0;
+  int          keep_earlier = 0;                 // tag of the picture that must be written in full
+  bit          keep_failed_address [logic [31:0]];
+  int          keep_earlier_taken = 0;
+  int          keep_failed_taken = 0;
+  int          keep_withdrawn = 0;
+  int          keep_changed = 0;
+  int          keep_stall_after = 0;             // ref_ready held low once this many earlier words are taken
+  int          keep_write_cycle = 0;
+  bit          keep_capture = 0;
+  bit          keep_offer_seen = 0;
+  bit          keep_offer_open = 0;
+  logic [31:0] keep_offer_address = '0;
+  logic [63:0] keep_offer_data = '0;
+  int          keep_offer_taken = -1;            // cycles after the restart write
+  int          keep_restart_cycles = -1;
+  int          keep_left_at_restart = 0;
+  bit          keep_waiting = 0;
+  logic [31:0] keep_address_last = '0;
+  logic [63:0] keep_data_last = '0;
+  string       keep_dropped_name = "the failed picture";
+  string       keep_dropped_first = "";
+  int          keep_group [logic [31:0]];        // word group of a picture cut at a pair
+  string       keep_group_name [$];
+  int          keep_group_size [$];
+  int          keep_group_taken [$];
+
+  function automatic string keep_when(int at);
+    if (keep_write_cycle == 0) return $sformatf("at cycle %0d, before the restart write", at);
+    return $sformatf("at cycle %0d, %0d cycles after the restart write", at, at - keep_write_cycle);
+  endfunction
+
+  // REFERENCE PORT ACROSS THE RESTART
+  always @(negedge core_clk) begin
+    if (keep_watch && judging && core_reset_edges == 0) begin
+      if (keep_waiting && !ref_valid) begin
+        keep_withdrawn++;
+        if (keep_withdrawn == 1)
+          report_error($sformatf("restart_keep case %0d: ref_valid fell without a transfer %s, word %08h withdrawn",
+                                 keep_case, keep_when(cycle), keep_address_last));
+      end else if (keep_waiting && (ref_addr !== keep_address_last || ref_data !== keep_data_last)) begin
+        keep_changed++;
+        if (keep_changed == 1)
+          report_error($sformatf("restart_keep case %0d: word on offer changed from %08h to %08h without a transfer %s",
+                                 keep_case, keep_address_last, ref_addr, keep_when(cycle)));
+      end
+
+      if (keep_capture) begin
+        keep_capture = 0;
+        keep_offer_seen = ref_valid;
+        keep_offer_open = ref_valid;
+        keep_offer_address = ref_addr;
+        keep_offer_data = ref_data;
+      end
+
+      if (ref_valid && ref_ready) begin
+        if (word_picture.exists(ref_addr) && word_picture[ref_addr] == keep_earlier) keep_earlier_taken++;
+        if (keep_failed_address.exists(ref_addr)) begin
+          keep_failed_taken++;
+          if (keep_failed_taken <= 5) keep_dropped_first = {keep_dropped_first, $sformatf(" %08h", ref_addr)};
+        end
+        if (keep_group.exists(ref_addr)) keep_group_taken[keep_group[ref_addr]]++;
+        if (keep_offer_open) begin
+          keep_offer_open = 0;
+          keep_offer_taken = cycle - keep_write_cycle;
+          if (ref_addr !== keep_offer_address || ref_data !== keep_offer_data)
+            report_error($sformatf("restart_keep case %0d: first word taken after the restart write is %08h, but %08h was on offer",
+                                   keep_case, ref_addr, keep_offer_address));
+        end
+      end
+
+      if (keep_stall_after > 0 && keep_earlier_taken >= keep_stall_after) begin
+        ref_stall = 1;
+        keep_stall_after = 0;
+        $display("INFO restart_keep case %0d: ref_ready held low from cycle %0d", keep_case, cycle + 1);
+      end
+    end
+    keep_waiting = ref_valid && !ref_ready;
+    keep_address_last = ref_addr;
+    keep_data_last = ref_data;
+  end
+
+  task automatic keep_begin(int number, int earlier);
+    keep_case = number;
+    keep_earlier = earlier;
+    keep_failed_address.delete();
+    keep_earlier_taken = 0;
+    keep_failed_taken = 0;
+    keep_withdrawn = 0;
+    keep_changed = 0;
+    keep_stall_after = 0;
+    keep_write_cycle = 0;
+    keep_offer_seen = 0;
+    keep_offer_open = 0;
+    keep_offer_taken = -1;
+    keep_restart_cycles = -1;
+    keep_left_at_restart = 0;
+    keep_dropped_name = "the failed picture";
+    keep_dropped_first = "";
+    keep_group.delete();
+    keep_group_name.delete();
+    keep_group_size.delete();
+    keep_group_taken.delete();
+    ref_stall = 0;
+    pred_gap_percent = 0;
+    decision_gap_percent = 0;
+    keep_watch = 1;
+  endtask
+
+  // The failed picture: its first header carries the marker 0xD4, and none of its words may be written
+  function automatic dbf_picture keep_failed_picture(plan_t plan, settings_t settings);
+    dbf_picture picture;
+    decision_t header;
+    int first;
+    first = decision_queue.size();
+    picture = build_picture(plan, settings, software_release, FAULT_NONE, 0);
+    header = decision_queue[first];
+    header.word[7:0] = 8'hD4;
+    decision_queue[first] = header;
+    for (int plane = 0; plane < 3; plane++)
+      for (int y = 0; y < settings.height * (plane == 0 ? 32 : 16); y++)
+        for (int x = 0; x < picture.plane_width(plane); x += 8)
+          for (int copy = 0; copy < 2; copy++)
+            keep_failed_address[picture.word_address(settings, copy, plane, x, y)] = 1;
+    return picture;
+  endfunction
+
+  // A picture entered up to pair stop. The words of later pairs, and the words that their edges would change,
+  // leave the expectations and are listed as never written, so a write of one is an error at the port and
+  // in the verdict.
+  function automatic void keep_cut_picture(dbf_picture picture, settings_t settings, int tag, int stop);
+    for (int pair = 0; pair < settings.width * settings.height; pair++) begin
+      keep_group_name.push_back($sformatf("pair %0d kept", pair));
+      keep_group_name.push_back($sformatf("pair %0d dropped", pair));
+      repeat (2) begin
+        keep_group_size.push_back(0);
+        keep_group_taken.push_back(0);
+      end
+    end
+
+    picture.deblock(0, stop);
+    picture.mark_after(stop);
+    expect_picture(picture, settings, tag, stop);
+
+    for (int plane = 0; plane < 3; plane++)
+      for (int y = 0; y < settings.height * (plane == 0 ? 32 : 16); y++)
+        for (int x = 0; x < picture.plane_width(plane); x += 8) begin
+          int pair;
+          bit dropped;
+          pair = picture.pair_at(plane, x, y);
+          dropped = pair >= stop || picture.word_pending(plane, x, y);
+          for (int copy = 0; copy < 2; copy++) begin
+            logic [31:0] address;
+            address = picture.word_address(settings, copy, plane, x, y);
+            keep_group[address] = 2*pair + dropped;
+            keep_group_size[2*pair + dropped]++;
+            if (!dropped) continue;
+            keep_failed_address[address] = 1;
+            if (word_state.exists(address) && word_picture[address] == tag) begin
+              word_state.delete(address);
+              expected_word.delete(address);
+              word_picture.delete(address);
+            end
+          end
+        end
+  endfunction
+
+  function automatic string keep_groups();
+    string text;
+    text = "";
+    foreach (keep_group_name[group])
+      if (keep_group_size[group] > 0)
+        text = {text, text.len() > 0 ? ", " : "",
+                $sformatf("%s %0d of %0d", keep_group_name[group], keep_group_taken[group], keep_group_size[group])};
+    return text;
+  endfunction
+
+  task automatic keep_wait_picture_count(logic [15:0] target);
+    logic [31:0] count;
+    int reads;
+    reads = 0;
+    do begin
+      register_read(PICTURE_COUNT, count);
+      reads++;
+    end while (count[15:0] != target && reads < 400);
+    if (count[15:0] != target)
+      report_error($sformatf("restart_keep case %0d: PICTURE_COUNT stays %0d, waiting for %0d", keep_case, count[15:0],
+                             target));
+  endtask
+
+  // The offer is sampled by the monitor, so that a transfer at the same edge is seen in order
+  task automatic keep_restart_write();
+    keep_write_cycle = cycle;
+    keep_capture = 1;
+    wait (keep_capture == 0);
+    register_write(CONTROL, 32'h3);
+    header_check.clear();
+  endtask
+
+  // Returns 0 if the restart has not taken effect within the bound
+  task automatic keep_wait_restart(int limit_cycles, output bit done);
+    logic [31:0] status;
+    int pending_reads;
+    pending_reads = 0;
+    do begin
+      register_read(STATUS, status);
+      if (status & STATUS_RESTART_PENDING) pending_reads++;
+    end while ((status & (STATUS_HEADER_ERROR | STATUS_RESTART_PENDING)) != 0 && cycle - keep_write_cycle < limit_cycles);
+    done = (status & (STATUS_HEADER_ERROR | STATUS_RESTART_PENDING)) == 0;
+    if (!done) begin
+      report_error($sformatf("restart_keep case %0d: STATUS still %08h %0d cycles after the restart write, %0d of %0d words of picture %0d written",
+                             keep_case, status, cycle - keep_write_cycle, keep_written(keep_earlier),
+                             keep_total(keep_earlier), keep_earlier));
+      return;
+    end
+    keep_restart_cycles = cycle - keep_write_cycle;
+    keep_left_at_restart = required_words[keep_earlier];
+    $display("INFO restart_keep case %0d: restart_pending and header_error read 0 %0d cycles after the restart write (%0d reads of restart_pending 1), %0d words of picture %0d left",
+             keep_case, keep_restart_cycles, pending_reads, keep_left_at_restart, keep_earlier);
+  endtask
+
+  function automatic int keep_total(int tag);
+    int count;
+    count = 0;
+    foreach (word_state[address])
+      if (word_picture[address] == tag) count++;
+    return count;
+  endfunction
+
+  function automatic int keep_written(int tag);
+    int count;
+    count = 0;
+    foreach (word_state[address])
+      if (word_picture[address] == tag && word_state[address] == WORD_WRITTEN) count++;
+    return count;
+  endfunction
+
+  // One verdict per case, then the earlier picture is closed without an error per word
+  task automatic keep_summary(int expected_total);
+    int total;
+    int written;
+    string missing;
+    string offer;
+    string dropped;
+    string groups;
+    bit failed;
+    total = keep_total(keep_earlier);
+    written = keep_written(keep_earlier);
+    missing = "";
+    foreach (word_state[address])
+      if (word_picture[address] == keep_earlier && word_state[address] != WORD_WRITTEN && missing.len() < 40)
+        missing = {missing, $sformatf(" %08h", address)};
+    if (!keep_offer_seen) offer = "no word was on offer at the restart write";
+    else if (keep_offer_taken < 0) offer = $sformatf("word %08h on offer at the restart write was never taken", keep_offer_address);
+    else offer = $sformatf("word %08h on offer at the restart write (cycle %0d) was taken at cycle %0d", keep_offer_address,
+                           keep_write_cycle, keep_write_cycle + keep_offer_taken);
+    dropped = $sformatf("%0d words of %s written", keep_failed_taken, keep_dropped_name);
+    if (keep_failed_taken > 0) dropped = {dropped, " (first", keep_dropped_first, ")"};
+    groups = keep_group_name.size() > 0 ? {"; written by group: ", keep_groups()} : "";
+    $display("INFO restart_keep case %0d: %0d of %0d words of picture %0d written, %s, falls of ref_valid without a transfer: %0d, %s%s",
+             keep_case, written, total, keep_earlier, dropped, keep_withdrawn, offer, groups);
+
+    if (total != expected_total)
+      report_error($sformatf("bench: restart_keep case %0d: picture %0d has %0d words, planned %0d", keep_case,
+                             keep_earlier, total, expected_total));
+    failed = written != total || keep_failed_taken > 0 || keep_withdrawn > 0 || keep_changed > 0 ||
+             (keep_offer_seen && keep_offer_taken < 0);
+    // the verdict is printed even past the bench's limit of 40 error lines
+    if (failed) begin
+      string message;
+      message = $sformatf("restart_keep case %0d: %0d of %0d words of picture %0d written (%0d never%s%s), %s, falls of ref_valid without a transfer: %0d; %s%s",
+                          keep_case, written, total, keep_earlier, total - written,
+                          missing.len() > 0 ? ", first" : "", missing, dropped, keep_withdrawn, offer, groups);
+      report_error(message);
+      if (error_count > 40) $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
+    end else if (keep_left_at_restart > 0)
+      report_error($sformatf("restart_keep case %0d: the restart took effect with %0d words of picture %0d still to write",
+                             keep_case, keep_left_at_restart, keep_earlier));
+    relax_picture(keep_earlier);
+    retire_picture(keep_earlier);
+    keep_watch = 0;
+    ref_stall = 0;
+  endtask
+
+  // A restart that never takes effect is ended by a core reset, so that the later cases still run
+  task automatic keep_recover();
+    keep_watch = 0;
+    relax_picture(keep_earlier);
+    core_reset_pulse(4);
+    repeat (3) @(posedge core_clk);
+    clear_encoder();
+    ref_stall = 0;
+  endtask
+
+  task automatic keep_restart(int limit_cycles);
+    bit done;
+    keep_wait_restart(limit_cycles, done);
+    if (!done) begin
+      keep_summary(keep_total(keep_earlier));
+      keep_recover();
+      return;
+    end
+    wait_picture(keep_earlier, 2000);
+    check_error_position($sformatf("restart_keep case %0d, after the restart", keep_case), 0);
+  endtask
+
+  // The block takes a correct picture after each restart
+  task automatic keep_next_picture(plan_t plan, int tag);
+    settings_t settings;
+    dbf_picture picture;
+    ref_ready_percent = 60;
+    settings = make_settings(2, 1, 0);
+    write_settings(settings);
+    register_write(CONTROL, 32'h1);
+    picture = queue_picture(plan, settings, tag, software_release, FAULT_NONE, 0);
+    wait_picture(tag, 60000);
+    if (required_words[tag] > 0) begin
+      report_error($sformatf("restart_keep case %0d: the picture after the restart misses %0d words", keep_case,
+                             required_words[tag]));
+      relax_picture(tag);
+      retire_picture(tag);
+    end
+    wait_idle();
+  endtask
+
+  task automatic run_restart_keep();
+    plan_t plan;
+    settings_t earlier;
+    settings_t failed;
+    dbf_picture picture;
+    logic [31:0] count;
+    logic [31:0] status;
+    int start;
+    beat_t late [$];
+    int first_beat;
+    int first_word;
+    int beats_before;
+    int words_before;
+    int last_early_beat;
+    int error_seen;
+    plan = default_plan();
+
+    // case 1: a good 2 x 1 picture ahead of a 1 x 1 picture whose first header fails
+    keep_begin(1, 21);
+    ref_ready_percent = 20;
+    earlier = make_settings(2, 1, 0);
+    failed = make_settings(1, 1, 0);
+    register_read(PICTURE_COUNT, count);
+    write_settings(earlier);
+    picture = queue_picture(plan, earlier, 21, software_release, FAULT_NONE, 0);
+    register_write(CONTROL, 32'h1);
+    keep_wait_picture_count(count[15:0] + 16'd1);
+    write_settings(failed);
+    picture = keep_failed_picture(plan, failed);
+    wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    $display("INFO restart_keep case 1: wait for header_error ended at cycle %0d, %0d words of picture %0d taken", cycle,
+             keep_earlier_taken, keep_earlier);
+    expect_failure_at("restart_keep case 1", 0, 0, 0);
+    check_error_position("restart_keep case 1, failed header", 1);
+    wait_queues_empty(20000);
+    keep_restart_write();
+    keep_restart(20000);
+    if (keep_watch) keep_summary(2*WORDS_PER_PAIR);
+    keep_next_picture(plan, 22);
+
+    // case 2: both 1 x 1, with the fifth word of the good picture on offer at the restart
+    keep_begin(2, 23);
+    ref_ready_percent = 20;
+    keep_stall_after = 4;
+    earlier = make_settings(1, 1, 0);
+    failed = make_settings(1, 1, 0);
+    register_read(PICTURE_COUNT, count);
+    write_settings(earlier);
+    picture = queue_picture(plan, earlier, 23, software_release, FAULT_NONE, 0);
+    register_write(CONTROL, 32'h1);
+    keep_wait_picture_count(count[15:0] + 16'd1);
+    write_settings(failed);
+    picture = keep_failed_picture(plan, failed);
+    wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    $display("INFO restart_keep case 2: wait for header_error ended at cycle %0d, %0d words of picture %0d taken", cycle,
+             keep_earlier_taken, keep_earlier);
+    expect_failure_at("restart_keep case 2", 0, 0, 0);
+    check_error_position("restart_keep case 2, failed header", 1);
+    wait_queues_empty(20000);
+    start = cycle;
+    while (!(ref_stall && ref_valid === 1'b1) && cycle - start < 20000) @(posedge core_clk);
+    if (!(ref_stall && ref_valid === 1'b1))
+      report_error("bench: restart_keep case 2: no word of the good picture waits at the port");
+    keep_restart_write();
+    if (!keep_offer_seen) report_error("bench: restart_keep case 2: no word on offer at the restart write");
+
+    // ref_ready stays low for 500 cycles, so the restart must wait for the word on offer
+    repeat (300) @(posedge core_clk);
+    register_read(STATUS, status);
+    if (!(status & STATUS_RESTART_PENDING))
+      report_error($sformatf("restart_keep case 2: STATUS reads %08h %0d cycles after the restart write, with ref_ready still low for the word %08h on offer at the write; restart_pending must read 1",
+                             status, cycle - keep_write_cycle, keep_offer_address));
+    while (cycle - keep_write_cycle < 500) @(posedge core_clk);
+    ref_stall = 0;
+    keep_restart(20000);
+    if (keep_watch) keep_summary(WORDS_PER_PAIR);
+    keep_next_picture(plan, 24);
+
+    // case 3: no error, with the restart written as soon as a 3 x 1 picture has been sent
+    keep_begin(3, 25);
+    ref_ready_percent = 50;
+    earlier = make_settings(3, 1, 0);
+    write_settings(earlier);
+    picture = queue_picture(plan, earlier, 25, software_release, FAULT_NONE, 0);
+    register_write(CONTROL, 32'h1);
+    wait_queues_empty(20000);
+    keep_restart_write();
+    keep_restart(20000);
+    if (keep_watch) keep_summary(3*WORDS_PER_PAIR);
+    keep_next_picture(plan, 26);
+
+    // case 4: pair 2's top header of a 3 x 1 picture fails, and pair 1's beats come late
+    keep_begin(4, 27);
+    keep_dropped_name = "pair 2 and the words that it would change";
+    ref_ready_percent = 30;
+    earlier = make_settings(3, 1, 0);
+    write_settings(earlier);
+    first_beat = pred_queue.size();
+    first_word = decision_queue.size();
+    beats_before = pred_taken + first_beat;
+    words_before = decisions_taken + first_word;
+    picture = build_picture(plan, earlier, software_release, FAULT_BAD_HEADER, 2);
+    keep_cut_picture(picture, earlier, 27, 2);
+
+    // every decision word is offered at once, and the beats after pair 0 are held back
+    for (int i = first_word; i < decision_queue.size(); i++) decision_queue[i].min_beats = 0;
+    late = pred_queue[first_beat + BEATS_PER_PAIR : $];
+    pred_queue = pred_queue[0 : first_beat + BEATS_PER_PAIR - 1];
+    register_write(CONTROL, 32'h1);
+    start = cycle;
+    while (pred_taken < beats_before + BEATS_PER_PAIR && cycle - start < 20000) @(posedge core_clk);
+    if (pred_taken < beats_before + BEATS_PER_PAIR)
+      report_error($sformatf("restart_keep case 4: %0d of pair 0's beats taken after 20000 cycles", pred_taken - beats_before));
+    last_early_beat = cycle;
+    error_seen = -1;
+    while (cycle - last_early_beat < 550) begin
+      register_read(STATUS, status);
+      if ((status & STATUS_HEADER_ERROR) && error_seen < 0) error_seen = cycle;
+    end
+    foreach (late[i]) pred_queue.push_back(late[i]);
+    start = cycle;
+    while (pred_taken == beats_before + BEATS_PER_PAIR && cycle - start < 20000) @(posedge core_clk);
+    $display("INFO restart_keep case 4: pair 0's last beat taken at cycle %0d, pair 1's first at cycle %0d, %0d decision words taken by then, header_error first read 1 %s",
+             last_early_beat, cycle, decisions_taken - words_before,
+             error_seen < 0 ? "after pair 1's beats began" : $sformatf("at cycle %0d", error_seen));
+
+    wait_status(STATUS_HEADER_ERROR, STATUS_HEADER_ERROR, 200);
+    $display("INFO restart_keep case 4: wait for header_error ended at cycle %0d, %0d beats and %0d decision words taken, %0d words of picture %0d written",
+             cycle, pred_taken - beats_before, decisions_taken - words_before, keep_earlier_taken, keep_earlier);
+    expect_failure_at("restart_keep case 4", 2, 0, 0);
+    check_error_position("restart_keep case 4, failed header", 1);
+    wait_queues_empty(20000);
+    keep_restart_write();
+    $display("INFO restart_keep case 4: restart written at cycle %0d with %0d words of picture %0d to write",
+             keep_write_cycle, required_words[keep_earlier], keep_earlier);
+    keep_restart(20000);
+    if (keep_watch) keep_summary(256);
+    keep_next_picture(plan, 28);
+
+    // case 5: no error, with the encoder stopped 40 beats and 10 decision words into pair 2 of a 3 x 1 picture
+    keep_begin(5, 29);
+    keep_dropped_name = "pair 2 and the words that it would change";
+    ref_ready_percent = 30;
+    earlier = make_settings(3, 1, 0);
+    write_settings(earlier);
+    first_beat = pred_queue.size();
+    first_word = decision_queue.size();
+    picture = build_picture(plan, earlier, software_release, FAULT_NONE, 0);
+    keep_cut_picture(picture, earlier, 29, 2);
+    pred_queue = pred_queue[0 : first_beat + 2*BEATS_PER_PAIR + 40 - 1];
+    decision_queue = decision_queue[0 : first_word + 2*34 + 10 - 1];
+    beats_pushed -= BEATS_PER_PAIR - 40;
+    register_write(CONTROL, 32'h1);
+    wait_queues_empty(20000);
+    register_read(STATUS, status);
+    if (status & STATUS_HEADER_ERROR)
+      report_error($sformatf("restart_keep case 5: STATUS reads %08h with the encoder stopped inside pair 2 and no header wrong",
+                             status));
+    check_error_position("restart_keep case 5, before the restart", 0);
+    keep_restart_write();
+    $display("INFO restart_keep case 5: restart written at cycle %0d with %0d words of picture %0d to write",
+             keep_write_cycle, required_words[keep_earlier], keep_earlier);
+    keep_restart(20000);
+    if (keep_watch) keep_summary(256);
+    keep_next_picture(plan, 30);
+  endtask
+
   // MAIN
   initial begin
     int model_failures;
@@ -1949,11 +2446,14 @@
       "mixed_left":        run_mixed_left();
       "slice_edges":       run_slice_edges();
-      "reset_read":        run_reset_read();
+      "reset_read":        ;
+      "restart_keep":      ;
       default:             report_error($sformatf("unknown test %s", test_name));
     endcase
 
-    // The sign-off takes twelve runs at most, so the directed read run also follows another run.
-    if (test_name != "reset_read" && $test$plusargs("reset_read")) run_reset_read();
+    // The sign-off takes twelve runs at most, so the directed runs of releases 1.3 and 1.4 also follow other
+    // runs. Each is called from one place, because the simulator inlines a task at every call.
+    if (test_name == "reset_read" || $test$plusargs("reset_read")) run_reset_read();
+    if (test_name == "restart_keep" || $test$plusargs("restart_keep")) run_restart_keep();
 
     repeat (20) @(posedge core_clk);
     void'(missing_words());
