diff -ruN a/tb/vtc_tile_tb.sv b/tb/vtc_tile_tb.sv
--- a/tb/vtc_tile_tb.sv
+++ b/tb/vtc_tile_tb.sv
@@ -31,6 +31,7 @@
   localparam logic [7:0] OP_CHECK_EAST = 8'h18;
   localparam logic [7:0] OP_LABEL = 8'h19;
   localparam logic [7:0] OP_CHECK_STOPPED = 8'h1A;
+  localparam logic [7:0] OP_PROBE_READ = 8'h1B;
 
   localparam int SCRIPT_WORDS = 16384;
   localparam int FIFO_DEPTH = 4;
@@ -104,11 +105,14 @@
     forever #(period_ns / 2.0) clk = ~clk;
   end
 
-  // Bench state
+  // Bench state. A probe read is not checked: the first one that matches
+  // leaves its tag in probe_offset.
   typedef struct packed {
     logic [5:0] address;
     logic [31:0] expected;
     logic [31:0] mask;
+    logic probe;
+    logic [15:0] tag;
   } read_request_t;
 
   typedef struct packed {
@@ -116,6 +120,8 @@
     logic [5:0] address;
     logic [31:0] expected;
     logic [31:0] mask;
+    logic probe;
+    logic [15:0] tag;
   } read_check_t;
 
   logic [95:0] script [SCRIPT_WORDS];
@@ -180,6 +186,11 @@
   int unsigned landing_beats [2];
   int unsigned period_slots [8];
 
+  // The Interface document pins an issue cycle to the pins only where a
+  // dropped pass ends, so the script finds the cycle of one operation by
+  // dropping passes at successive cycles and keeps it here for later waits.
+  int probe_offset = -1;
+
   // Reporting
   function automatic void note_error(string message);
     errors++;
@@ -296,6 +307,11 @@
     end else if (read_checks.size() > 0 && read_checks[0].due == cycle) begin
       if (cfg_rvalid !== 1'b1) begin
         note_error($sformatf("no read data for address %h", read_checks[0].address));
+      end else if (read_checks[0].probe) begin
+        if (probe_offset < 0 && (cfg_rdata & read_checks[0].mask) === read_checks[0].expected) begin
+          probe_offset = int'(read_checks[0].tag);
+          $display("cycle %0d: probe matched at offset %0d", cycle, probe_offset);
+        end
       end else if ((cfg_rdata & read_checks[0].mask) !== read_checks[0].expected) begin
         note_error($sformatf("address %h read %h, expected %h under mask %h", read_checks[0].address,
                              cfg_rdata, read_checks[0].expected, read_checks[0].mask));
@@ -309,7 +325,8 @@
         note_error("read with no expected value");
       end else begin
         read_checks.push_back('{due: cycle + 2, address: read_requests[0].address,
-                                expected: read_requests[0].expected, mask: read_requests[0].mask});
+                                expected: read_requests[0].expected, mask: read_requests[0].mask,
+                                probe: read_requests[0].probe, tag: read_requests[0].tag});
         void'(read_requests.pop_front());
       end
     end
@@ -564,7 +581,7 @@
     for (int i = 0; i < SCRIPT_WORDS; i++) begin
       script[i] = '0;
     end
-    $readmemh({"tests/cases/tile_", test_name, ".hex"}, script);
+    $readmemh({"build/eco/src/tests/cases/tile_", test_name, ".hex"}, script);
     if (script[0] === '0) begin
       $display("BENCH FAIL: no script for test %s", test_name);
       $finish;
@@ -599,8 +616,9 @@
           cfg_wr <= 1'b0;
         end
 
-        OP_CFG_READ: begin
-          read_requests.push_back('{address: a[5:0], expected: data[31:0], mask: data[63:32]});
+        OP_CFG_READ, OP_PROBE_READ: begin
+          read_requests.push_back('{address: a[5:0], expected: data[31:0], mask: data[63:32],
+                                    probe: op == OP_PROBE_READ, tag: b});
           cfg_sel <= 1'b1;
           cfg_wr <= 1'b0;
           cfg_addr <= a[5:0];
@@ -621,8 +639,13 @@
           expected_beats[a[0]][b[0]].push_back({b[1], data});
         end
 
+        // a[0] adds the offset that a probe found
         OP_WAIT: begin
-          repeat (int'(data[31:0])) @(negedge clk);
+          if (a[0] && probe_offset < 0) begin
+            note_error("no probe read matched");
+            finish_run();
+          end
+          repeat (int'(data[31:0]) + (a[0] ? probe_offset : 0)) @(negedge clk);
         end
 
         OP_WAIT_SWAPS: begin
