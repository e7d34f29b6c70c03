diff -ru a/rtl/dbf_regs.sv b/rtl/dbf_regs.sv
--- a/rtl/dbf_regs.sv	2026-12-22 06:49:48.862537206 +0000
+++ b/rtl/dbf_regs.sv	2026-12-22 06:50:42.077355953 +0000
@@ -119,7 +119,8 @@
   // REGISTER FILE
   // The file and the read data are clocked only in an access cycle, and every cycle in shift.
   // The gate also opens during a core reset, so that the reset values are loaded even in a
-  // simulator that only acts on reset edges.
+  // simulator that only acts on reset edges, but not while an acknowledge is up: the held read
+  // data then keeps the value that its access took until reg_clk has taken it (release 1.3).
   logic        access_clk;
   logic        file_clock_enable;
   logic        write_access;
@@ -132,7 +133,7 @@
   logic [28:0] cb_offset;
   logic [28:0] cr_offset;
 
-  assign file_clock_enable = access || !rst_n;
+  assign file_clock_enable = access || (!rst_n && !acknowledge);
 
   dbf_clock_gate u_access_gate (
     .clk         (clk),
