diff -ru a/rtl/dbf_decision.sv b/rtl/dbf_decision.sv
--- a/rtl/dbf_decision.sv	2026-12-23 02:41:38.958521494 +0000
+++ b/rtl/dbf_decision.sv	2026-12-23 03:25:48.837282477 +0000
@@ -17,6 +17,8 @@
   input  logic              config_enable,
   input  picture_settings_t config_settings,
   input  logic              restart_request,
+  input  logic              front_settled,
+  input  logic              filter_settled,
   output logic              pipeline_clear,
   output logic              discard,
   output logic              header_error,
@@ -25,6 +27,7 @@
   output logic              error_second,
   output logic              restart_pending,
   output logic [15:0]       picture_count,
+  output logic [2:0]        decision_pairs,     // pairs with all decisions used, modulo 8
   output logic              decision_idle,
 
   // EDGE TABLE
@@ -41,9 +44,13 @@
   localparam int INTRA = 59;
 
   // RESTART
+  // The restart waits until no unit can write another reference word without new input, so that
+  // the clear drops only pairs that can never be completed. The three settled flags are registered
+  // at the same edge, and with no transfer in that cycle the state they describe still holds.
   logic restart_now;
+  logic decision_settled;
 
-  assign restart_now = restart_pending & ~pred_valid & ~decision_valid;
+  assign restart_now = restart_pending & ~pred_valid & ~decision_valid & front_settled & decision_settled & filter_settled;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -313,6 +320,18 @@
     end
   end
 
+  // The front compares this count with its own to find the pairs ahead of a failed header. No pair
+  // ends in discard, so the count then holds the failed pair's place.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      decision_pairs <= '0;
+    end else if (pipeline_clear) begin
+      decision_pairs <= '0;
+    end else if (block_step && final_phase && pair_end) begin
+      decision_pairs <= decision_pairs + 3'd1;
+    end
+  end
+
   // MACROBLOCK FIELDS
   always_ff @(posedge clk) begin
     if (header_step && header_passed) begin
@@ -744,6 +763,23 @@
     .strength_idle        (strength_idle)
   );
 
+  // SETTLED
+  // Decisions can make no further step: the buffer is empty, or its head is a top header that waits
+  // for a bank that only the filter can free.
+  logic bank_wait;
+
+  assign bank_wait = ~discard & expect_header & ~current_mb & prefetch_done & ~write_free;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      decision_settled <= 1'b0;
+    end else begin
+      decision_settled <= ~buffer_push & (~word_present | bank_wait) & ~header_checked & ~pair_closing
+                        & ~prefetch_start & ~prefetch_active & (capture_valid == 3'd0)
+                        & ~segment_valid & strength_idle;
+    end
+  end
+
   // IDLE
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/dbf_filter.sv b/rtl/dbf_filter.sv
--- a/rtl/dbf_filter.sv	2026-12-23 02:41:38.957486417 +0000
+++ b/rtl/dbf_filter.sv	2026-12-23 02:41:46.738019500 +0000
@@ -29,6 +29,7 @@
   input  logic         pipeline_clear,
   output logic [15:0]  pair_count,
   output logic         filter_idle,
+  output logic         filter_settled,      // registered: nothing left that can be written
 
   // REFERENCE PORT
   output logic         ref_valid,
@@ -75,6 +76,8 @@
   logic [63:0]               above_write_data;
   logic                      schedule_idle;
   logic                      writer_idle;
+  logic                      schedule_settled;
+  logic                      writer_settled;
 
   // LEFT COLUMN STORE
   logic                      left_write;
@@ -238,7 +241,8 @@
     .line_qp_q            (line_qp_q),
     .line_alpha_offset    (line_alpha_offset),
     .line_beta_offset     (line_beta_offset),
-    .idle                 (schedule_idle)
+    .idle                 (schedule_idle),
+    .settled              (schedule_settled)
   );
 
   dbf_transpose #(.LANES(LANES)) u_transpose (
@@ -341,11 +345,21 @@
     .ref_addr             (ref_addr),
     .ref_data             (ref_data),
     .pair_count           (pair_count),
-    .idle                 (writer_idle)
+    .idle                 (writer_idle),
+    .settled              (writer_settled)
   );
 
   assign filter_idle = schedule_idle && writer_idle && (buffer_free == 2'b11);
 
+  // The restart reads this with the front's and the decisions' flags of the same cycle.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      filter_settled <= 1'b0;
+    end else begin
+      filter_settled <= schedule_settled && writer_settled;
+    end
+  end
+
   // PAIR BUFFER PORTS
   // The front writes only a free buffer and the filter reads only a full one.
   always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/dbf_recon.sv b/rtl/dbf_recon.sv
--- a/rtl/dbf_recon.sv	2026-12-23 02:41:38.957702842 +0000
+++ b/rtl/dbf_recon.sv	2026-12-23 03:25:48.836417919 +0000
@@ -25,7 +25,9 @@
   input  logic        config_enable,
   input  logic        pipeline_clear,
   input  logic        discard,
-  output logic        front_idle
+  input  logic [2:0]  decision_pairs,     // pairs with all decisions used, modulo 8
+  output logic        front_idle,
+  output logic        front_settled       // registered: no beat on its way to a pair buffer
 );
 
   localparam logic [6:0] LAST_BEAT = 7'(dbf_pkg::PAIR_BEATS - 1);
@@ -70,11 +72,35 @@
   end
 
   // PAIR WRITE ENABLE
-  // A pair begun before discard is finished, because it may precede the pair whose header failed
-  logic pair_written;
-  logic beat_written;
+  // In discard a pair is still written if it comes before the pair whose header failed: one begun
+  // before discard, or the one whose beats follow its decisions by a pair. The decisions stop
+  // counting pairs in discard, so their count is the failed pair's place; once a pair at or after
+  // it has begun, every later one is dropped, which keeps the modulo-8 counts from wrapping into it.
+  logic       pair_written;
+  logic       beat_written;
+  logic [2:0] front_pairs;              // pairs begun, modulo 8
+  logic [2:0] pairs_ahead;
+  logic       past_failed;
+  logic       earlier_pair;
+
+  assign pairs_ahead  = decision_pairs - front_pairs;
+  assign earlier_pair = !past_failed && pairs_ahead != 3'd0 && pairs_ahead <= 3'd3;
+  assign beat_written = (beat == 7'd0) ? (!discard || earlier_pair) : pair_written;
 
-  assign beat_written = (beat == 7'd0) ? !discard : pair_written;
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      front_pairs <= '0;
+      past_failed <= 1'b0;
+    end else if (pipeline_clear) begin
+      front_pairs <= '0;
+      past_failed <= 1'b0;
+    end else if (take && beat == 7'd0) begin
+      front_pairs <= front_pairs + 3'd1;
+      if (discard && !earlier_pair) begin
+        past_failed <= 1'b1;
+      end
+    end
+  end
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -180,4 +206,12 @@
 
   assign front_idle = beat == 7'd0 && !input_valid && !sum_valid && !transport_valid && !return_valid;
 
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      front_settled <= 1'b0;
+    end else begin
+      front_settled <= !take && !input_write && !recon_write && !recon_pair_done;
+    end
+  end
+
 endmodule
diff -ru a/rtl/dbf_schedule.sv b/rtl/dbf_schedule.sv
--- a/rtl/dbf_schedule.sv	2026-12-23 02:41:38.957997183 +0000
+++ b/rtl/dbf_schedule.sv	2026-12-23 02:41:42.279798664 +0000
@@ -107,7 +107,8 @@
   output logic [4:0]                 line_alpha_offset,
   output logic [4:0]                 line_beta_offset,
 
-  output logic                       idle
+  output logic                       idle,
+  output logic                       settled             // idle with no pair it can start
 );
 
   // p and q modes, as in the window
@@ -1033,4 +1034,6 @@
 
   assign idle = (state == S_IDLE) && !flush_active && !writeback_active && !in_flight;
 
+  assign settled = idle && !start_ok;
+
 endmodule
diff -ru a/rtl/dbf_writer.sv b/rtl/dbf_writer.sv
--- a/rtl/dbf_writer.sv	2026-12-23 02:41:38.958326058 +0000
+++ b/rtl/dbf_writer.sv	2026-12-23 02:41:42.280381966 +0000
@@ -39,7 +39,8 @@
   output logic [63:0]           ref_data,
 
   output logic [15:0]           pair_count,
-  output logic                  idle
+  output logic                  idle,
+  output logic                  settled              // nothing to write without another write-back
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -515,4 +516,13 @@
 
   assign idle = !busy && (queue_count == 3'd0) && !ref_valid;
 
+  // SETTLED
+  // The writer has written all it can: it is idle, or the next word waits for a left-edge
+  // write-back of the next pair and nothing is left in the read pipeline, queue or port.
+  logic word_blocked;
+
+  assign word_blocked = word_needs_writeback && wait_writeback && !scoreboard[word_scoreboard_bit];
+  assign settled = (queue_count == 3'd0) && !ref_valid && !stage_1.valid && !stage_2.valid && !stage_3_valid
+                 && (!busy || (!setup && !steps_done && word_blocked));
+
 endmodule
diff -ru a/rtl/kiowa_dbf.sv b/rtl/kiowa_dbf.sv
--- a/rtl/kiowa_dbf.sv	2026-12-23 02:41:38.957888659 +0000
+++ b/rtl/kiowa_dbf.sv	2026-12-23 03:25:48.838343633 +0000
@@ -97,6 +97,9 @@
   logic                       front_idle;
   logic                       decision_idle;
   logic                       filter_idle;
+  logic                       front_settled;
+  logic                       filter_settled;
+  logic [2:0]                 decision_pairs;
 
   // PAIR BUFFER WRITE PORT
   logic        recon_write;
@@ -133,7 +136,9 @@
     .config_enable   (config_enable),
     .pipeline_clear  (pipeline_clear),
     .discard         (discard),
-    .front_idle      (front_idle)
+    .decision_pairs  (decision_pairs),
+    .front_idle      (front_idle),
+    .front_settled   (front_settled)
   );
 
   // DECISIONS
@@ -149,6 +154,8 @@
     .config_enable   (config_enable),
     .config_settings (config_settings),
     .restart_request (restart_request),
+    .front_settled   (front_settled),
+    .filter_settled  (filter_settled),
     .pipeline_clear  (pipeline_clear),
     .discard         (discard),
     .header_error    (header_error),
@@ -157,6 +164,7 @@
     .error_second    (error_second),
     .restart_pending (restart_pending),
     .picture_count   (picture_count),
+    .decision_pairs  (decision_pairs),
     .edges_ready     (edges_ready),
     .edges_release   (edges_release),
     .edge_read_bank  (edge_read_bank),
@@ -192,7 +200,8 @@
     .ref_addr        (ref_addr),
     .ref_data        (ref_data),
     .pair_count      (pair_count),
-    .filter_idle     (filter_idle)
+    .filter_idle     (filter_idle),
+    .filter_settled  (filter_settled)
   );
 
   // REGISTERS
