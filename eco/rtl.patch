diff -ru a/rtl/dbf_decision.sv b/rtl/dbf_decision.sv
--- a/rtl/dbf_decision.sv	2026-12-21 10:02:54.745525972 +0000
+++ b/rtl/dbf_decision.sv	2026-12-21 10:02:59.237686061 +0000
@@ -20,6 +20,9 @@
   output logic              pipeline_clear,
   output logic              discard,
   output logic              header_error,
+  output logic [6:0]        error_column,
+  output logic [5:0]        error_row,
+  output logic              error_second,
   output logic              restart_pending,
   output logic [15:0]       picture_count,
   output logic              decision_idle,
@@ -236,6 +239,25 @@
     end
   end
 
+  // ERROR POSITION
+  // Loaded with header_error from the count that the failing header was checked against. No header
+  // is checked in discard, so a later mismatch cannot load it again.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_column <= 7'd0;
+      error_row    <= 6'd0;
+      error_second <= 1'b0;
+    end else if (pipeline_clear) begin
+      error_column <= 7'd0;
+      error_row    <= 6'd0;
+      error_second <= 1'b0;
+    end else if (header_step && !header_passed) begin
+      error_column <= pair_x_count;
+      error_row    <= pair_y_count;
+      error_second <= current_mb;
+    end
+  end
+
   // The count follows the first-pair header by one cycle and is kept through a restart.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/dbf_regs.sv b/rtl/dbf_regs.sv
--- a/rtl/dbf_regs.sv	2026-12-21 10:02:54.746566066 +0000
+++ b/rtl/dbf_regs.sv	2026-12-21 10:02:59.238168817 +0000
@@ -18,6 +18,9 @@
   output dbf_pkg::picture_settings_t config_settings,
   output logic                       restart_request,
   input  logic                       header_error,
+  input  logic [6:0]                 error_column,
+  input  logic [5:0]                 error_row,
+  input  logic                       error_second,
   input  logic                       restart_pending,
   input  logic                       idle,
   input  logic [15:0]                picture_count,
@@ -36,6 +39,7 @@
   localparam logic [13:0] PICTURE_COUNT     = 14'h0009;
   localparam logic [13:0] PAIR_COUNT        = 14'h000A;
   localparam logic [13:0] IDENTITY          = 14'h000B;
+  localparam logic [13:0] ERROR_POSITION    = 14'h000C;
 
   // HANDSHAKE, REGISTER SIDE
   logic        request;
@@ -217,6 +221,7 @@
       PICTURE_COUNT:     read_value = {16'd0, picture_count};
       PAIR_COUNT:        read_value = {16'd0, pair_count};
       IDENTITY:          read_value = 32'h4B44_4246;
+      ERROR_POSITION:    read_value = {header_error, 6'd0, error_second, 2'd0, error_row, 9'd0, error_column};
       default:           read_value = 32'd0;
     endcase
   end
diff -ru a/rtl/kiowa_dbf.sv b/rtl/kiowa_dbf.sv
--- a/rtl/kiowa_dbf.sv	2026-12-21 10:02:54.747216967 +0000
+++ b/rtl/kiowa_dbf.sv	2026-12-21 10:02:59.238529781 +0000
@@ -88,6 +88,9 @@
   logic                       pipeline_clear;
   logic                       discard;
   logic                       header_error;
+  logic [6:0]                 error_column;
+  logic [5:0]                 error_row;
+  logic                       error_second;
   logic                       restart_pending;
   logic [15:0]                picture_count;
   logic [15:0]                pair_count;
@@ -149,6 +152,9 @@
     .pipeline_clear  (pipeline_clear),
     .discard         (discard),
     .header_error    (header_error),
+    .error_column    (error_column),
+    .error_row       (error_row),
+    .error_second    (error_second),
     .restart_pending (restart_pending),
     .picture_count   (picture_count),
     .edges_ready     (edges_ready),
@@ -210,6 +216,9 @@
     .config_settings (config_settings),
     .restart_request (restart_request),
     .header_error    (header_error),
+    .error_column    (error_column),
+    .error_row       (error_row),
+    .error_second    (error_second),
     .restart_pending (restart_pending),
     .idle            (block_idle),
     .picture_count   (picture_count),
