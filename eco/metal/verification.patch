diff -ru a/tb/kiowa_dbf_tb.sv b/tb/kiowa_dbf_tb.sv
--- a/tb/kiowa_dbf_tb.sv	2026-12-22 07:27:15.660217923 +0000
+++ b/tb/kiowa_dbf_tb.sv	2026-12-22 07:27:15.822508827 +0000
@@ -1677,6 +1677,247 @@
     end
   endtask
 
+  // READS MET BY A CORE RESET (release 1.3)
+  // A read taken by the core before a core reset begins is acknowledged as usual, also during the reset,
+  // and returns the register in full; a read that meets the reset completes after it with the reset values.
+  // Which case a read is in follows from the ports alone: whether reg_ack rose before core_rst_n rose.
+  localparam int RESET_READ_REGISTERS = 8;
+
+  function automatic logic [15:0] reset_read_address(int index);
+    logic [15:0] addresses [RESET_READ_REGISTERS] = '{CONTROL, PICTURE_SIZE, LUMA_STRIDE, FRAME_BASE,
+                                                      TOP_FIELD_BASE, BOTTOM_FIELD_BASE, CB_OFFSET, CR_OFFSET};
+    return addresses[index];
+  endfunction
+
+  function automatic string reset_read_name(int index);
+    string names [RESET_READ_REGISTERS] = '{"CONTROL", "PICTURE_SIZE", "LUMA_STRIDE", "FRAME_BASE",
+                                            "TOP_FIELD_BASE", "BOTTOM_FIELD_BASE", "CB_OFFSET", "CR_OFFSET"};
+    return names[index];
+  endfunction
+
+  function automatic logic [31:0] reset_read_reset_value(int index);
+    case (index)
+      1:       return 32'h0022_0078;
+      2:       return 32'h0000_0780;
+      default: return 32'h0;
+    endcase
+  endfunction
+
+  // Legal values that differ from the reset value in every bit the register holds: enable alone (restart
+  // is never written), width 7 and height 29, stride 0xF870 (a multiple of 16), bases with bits 31:3 set
+  function automatic logic [31:0] reset_read_value(int index);
+    case (index)
+      0:       return 32'h0000_0001;
+      1:       return 32'h001D_0007;
+      2:       return 32'h0000_F870;
+      default: return 32'hFFFF_FFF8;
+    endcase
+  endfunction
+
+  function automatic string describe_read(logic [31:0] data, logic [31:0] written, logic [31:0] reset_value);
+    if (data === written) return "the written value";
+    if (data === reset_value) return "the reset value";
+    return $sformatf("neither: bits %08h differ from the written value and bits %08h from the reset value",
+                     data ^ written, data ^ reset_value);
+  endfunction
+
+  // One read with its handshake, giving the time of the reg_clk edge at which reg_ack rose
+  task automatic timed_read(logic [15:0] address, output logic [31:0] data, output realtime request_time,
+                            output realtime ack_time);
+    int waited;
+    @(posedge reg_clk);
+    #1;
+    request_time = $realtime;
+    reg_req = 1;
+    reg_write = 0;
+    reg_addr = address;
+    reg_wdata = next_random();
+    reading = 1;
+    waited = 0;
+    do begin
+      @(negedge reg_clk);
+      waited++;
+    end while (!reg_ack && waited < 400);
+    ack_time = reg_edge_time;
+    data = reg_rdata;
+    if (!reg_ack) report_error($sformatf("no acknowledge for the read of %04h", address));
+    @(posedge reg_clk);
+    #1;
+    reg_req = 0;
+    reg_write = next_random() % 2;
+    reg_addr = 16'(next_random());
+    reg_wdata = next_random();
+    waited = 0;
+    while (reg_ack && waited < 400) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (reg_ack) report_error("reg_ack stuck high after the request fell");
+    reading = 0;
+  endtask
+
+  realtime reset_read_begin = 0;
+  realtime reset_read_end = 0;
+  bit      reset_read_done = 0;
+  realtime reset_read_period = 0;          // core_clk period as the clock runs, in whole picoseconds
+
+  localparam int RESET_READ_PHASES = 4;
+
+  // Waits for a reg_clk edge after which a request, raised 1 ns after the next reg_clk edge, lies in the given
+  // quarter of a core_clk cycle after a core_clk edge. The two clocks are free-running, so the phase of each
+  // request is otherwise whatever the run has reached.
+  task automatic wait_request_phase(int phase, output realtime reference_edge, output realtime offset);
+    int waited;
+    waited = 0;
+    forever begin
+      realtime since;
+      @(posedge reg_clk);
+      reference_edge = $realtime;
+      since = reference_edge + 21.0 - core_edge_time;
+      offset = since - reset_read_period * $floor(since / reset_read_period);
+      if (offset > 0.01 && offset < reset_read_period - 0.01 &&
+          int'($floor(offset * RESET_READ_PHASES / reset_read_period)) == phase) return;
+      waited++;
+      if (waited > 100) begin
+        report_error($sformatf("bench: reset_read finds no request in phase %0d", phase));
+        return;
+      end
+    end
+  endtask
+
+  task automatic run_reset_read();
+    realtime first_edge;
+    @(posedge core_clk);
+    first_edge = $realtime;
+    @(posedge core_clk);
+    reset_read_period = $realtime - first_edge;
+
+    for (int index = 0; index < RESET_READ_REGISTERS; index++) begin
+      logic [15:0] address;
+      logic [31:0] written;
+      logic [31:0] reset_value;
+      logic [31:0] data;
+      realtime reference_edge;
+      realtime offset;
+      realtime request_time;
+      realtime ack_time;
+      realtime latency;
+      realtime during_margin;
+      realtime after_margin;
+      int hold;
+      int last_point;
+      int early;
+      int window;
+      int late;
+      address = reset_read_address(index);
+      written = reset_read_value(index);
+      reset_value = reset_read_reset_value(index);
+
+      // the read's latency without a reset, in each phase, sets the sweep and the reset's length
+      register_write(address, written);
+      latency = 0;
+      for (int phase = 0; phase < RESET_READ_PHASES; phase++) begin
+        wait_request_phase(phase, reference_edge, offset);
+        timed_read(address, data, request_time, ack_time);
+        if (ack_time - request_time > latency) latency = ack_time - request_time;
+        if (data !== written)
+          report_error($sformatf("reset_read %s: read without a reset returns %08h, expected %08h",
+                                 reset_read_name(index), data, written));
+      end
+      // long enough that a read taken before the reset is acknowledged well inside it
+      hold = int'($ceil((latency + 80.0) / reset_read_period));
+      if (hold < 3) hold = 3;
+      // core_clk edges from two before the request to two reg_clk cycles after the acknowledge
+      last_point = int'($ceil((latency + 40.0) / reset_read_period)) + 1;
+      $display("INFO reset_read %s: read acknowledged at most %0.1f ns after the request, sweep points -1 to %0d in %0d phases, reset held %0d cycles",
+               reset_read_name(index), latency, last_point, RESET_READ_PHASES, hold);
+
+      early = 0;
+      window = 0;
+      late = 0;
+      during_margin = 1.0e9;
+      after_margin = 1.0e9;
+      for (int point = -1; point <= last_point; point++)
+        for (int phase = 0; phase < RESET_READ_PHASES; phase++) begin
+          bit taken_before;
+          logic [31:0] expected;
+          register_write(address, written);
+
+          // Sweep point n: core_rst_n falls 1 ns after the n-th core_clk edge after reg_req rises (point 0 is
+          // the last edge before the request, -1 the one before it). The request rises 1 ns after the reg_clk
+          // edge that follows reference_edge, so the edges before it are found from the clock's period.
+          wait_request_phase(phase, reference_edge, offset);
+          reset_read_done = 0;
+          fork
+            begin
+              realtime request_at;
+              realtime target;
+              int edge_number;
+              request_at = reference_edge + 21.0;
+              // edge k after the last one before reference_edge is at core_edge_time + k*period
+              edge_number = 1;
+              while (core_edge_time + edge_number * reset_read_period <= request_at) edge_number++;
+              edge_number += point - 1;
+              target = core_edge_time + edge_number * reset_read_period;
+              if (edge_number < 1) report_error("bench: reset_read sweep point before the reference edge");
+              repeat (edge_number) @(posedge core_clk);
+              if ($realtime < target - 0.01 || $realtime > target + 0.01)
+                report_error($sformatf("bench: reset_read edge at %0.3f ns, predicted %0.3f ns", $realtime, target));
+              #1;
+              reset_read_begin = $realtime;
+              core_reset_pulse(hold);
+              reset_read_end = $realtime;
+              reset_read_done = 1;
+            end
+          join_none
+          timed_read(address, data, request_time, ack_time);
+          if (request_time != reference_edge + 21.0)
+            report_error($sformatf("bench: reset_read request at %0.3f ns, planned %0.3f ns", request_time,
+                                   reference_edge + 21.0));
+          wait (reset_read_done);
+
+          // reg_ack before the reset ended: the core took the read before the reset, so the register in full;
+          // reg_ack after it: the read met the reset and completed after it, with the reset value
+          taken_before = ack_time < reset_read_end;
+          expected = taken_before ? written : reset_value;
+          if (!taken_before) begin
+            early++;
+            if (ack_time - reset_read_end < after_margin) after_margin = ack_time - reset_read_end;
+          end else if (ack_time > reset_read_begin) begin
+            window++;
+            if (reset_read_end - ack_time < during_margin) during_margin = reset_read_end - ack_time;
+          end else begin
+            late++;
+          end
+          if (data !== expected) begin
+            string acknowledged;
+            string expected_name;
+            acknowledged = !taken_before ? "acknowledged after it ended" :
+                           (ack_time > reset_read_begin ? "acknowledged during it" : "acknowledged before it");
+            expected_name = taken_before ? "the written value" : "the reset value";
+            report_error($sformatf("reset_read %s, sweep point %0d, phase %0d (request %0.3f ns after a core_clk edge, core reset began %0.3f ns after the request, %s): read returned %08h, expected %08h (%s); returned %s",
+                                   reset_read_name(index), point, phase, offset, reset_read_begin - request_time,
+                                   acknowledged, data, expected, expected_name, describe_read(data, written, reset_value)));
+          end
+
+          // the first access after the reset, and every writable register, read the reset values
+          check_register(address, reset_value, 32'hFFFF_FFFF);
+          for (int other = 0; other < RESET_READ_REGISTERS; other++)
+            check_register(reset_read_address(other), reset_read_reset_value(other), 32'hFFFF_FFFF);
+        end
+      $display("INFO reset_read %s: %0d reads, %0d met the reset, %0d taken before it and acknowledged during it, %0d acknowledged before it",
+               reset_read_name(index), early + window + late, early, window, late);
+      $display("INFO reset_read %s: acknowledged at least %0.1f ns before the reset ended when taken before it, and at least %0.1f ns after it ended when met by it",
+               reset_read_name(index), during_margin, after_margin);
+      if (window == 0)
+        report_error($sformatf("bench: reset_read %s: no read was taken before the reset and acknowledged during it",
+                               reset_read_name(index)));
+      if (early == 0 || late == 0)
+        report_error($sformatf("bench: reset_read %s: the sweep has no margin (%0d reads met the reset, %0d acknowledged before it)",
+                               reset_read_name(index), early, late));
+    end
+  endtask
+
   // MAIN
   initial begin
     int model_failures;
@@ -1707,9 +1948,13 @@
       "restart":           run_restart();
       "mixed_left":        run_mixed_left();
       "slice_edges":       run_slice_edges();
+      "reset_read":        run_reset_read();
       default:             report_error($sformatf("unknown test %s", test_name));
     endcase
 
+    // The sign-off takes twelve runs at most, so the directed read run also follows another run.
+    if (test_name != "reset_read" && $test$plusargs("reset_read")) run_reset_read();
+
     repeat (20) @(posedge core_clk);
     void'(missing_words());
     $display("INFO %0d returns, %0d reference words, %0d beats, %0d decision words, %0d cycles",
