--- a/tb/vtc_cluster_tb.sv
+++ b/tb/vtc_cluster_tb.sv
@@ -50,6 +50,7 @@
   localparam logic [5:0] DRAIN = 6'h13;
   localparam logic [5:0] STATUS = 6'h14;
   localparam logic [5:0] ERROR = 6'h15;
+  localparam logic [5:0] SATURATE = 6'h16;
 
   localparam logic [5:0] CTRL = 6'h00;
   localparam logic [5:0] RUN_MASK = 6'h01;
@@ -199,16 +200,18 @@
   logic [83:0] columns_script [SCRIPT_WORDS];
   logic [64:0] columns_in [COLUMN_WORDS];
   logic [64:0] columns_out [COLUMN_WORDS];
+  logic [47:0] workload_saturate [TILES];
 
   initial begin
-    $readmemh("tests/cases/cluster_workload_in.hex", workload_in);
-    $readmemh("tests/cases/cluster_workload_out.hex", workload_out);
-    $readmemh("tests/cases/cluster_restart_out.hex", restart_out);
-    $readmemh("tests/cases/cluster_workload_config.hex", workload_config);
-    $readmemh("tests/cases/cluster_restart_config.hex", restart_config);
-    $readmemh("tests/cases/cluster_columns_script.hex", columns_script);
-    $readmemh("tests/cases/cluster_columns_in.hex", columns_in);
-    $readmemh("tests/cases/cluster_columns_out.hex", columns_out);
+    $readmemh("build/eco/src/tests/cases/cluster_workload_in.hex", workload_in);
+    $readmemh("build/eco/src/tests/cases/cluster_workload_out.hex", workload_out);
+    $readmemh("build/eco/src/tests/cases/cluster_restart_out.hex", restart_out);
+    $readmemh("build/eco/src/tests/cases/cluster_workload_config.hex", workload_config);
+    $readmemh("build/eco/src/tests/cases/cluster_restart_config.hex", restart_config);
+    $readmemh("build/eco/src/tests/cases/cluster_columns_script.hex", columns_script);
+    $readmemh("build/eco/src/tests/cases/cluster_columns_in.hex", columns_in);
+    $readmemh("build/eco/src/tests/cases/cluster_columns_out.hex", columns_out);
+    $readmemh("build/eco/src/tests/cases/cluster_workload_saturate.hex", workload_saturate);
   end
 
   // Bookkeeping
@@ -801,6 +804,63 @@
     ring_expect(control_address(SWAPS + 6'd5), 32'h0, 32'hFFFF_FFFF);
   endtask
 
+  // SATURATE after the workload, against the flags that the model gives for
+  // the blocks of the case, then a partial clear and the broadcast clear
+  task automatic check_saturate();
+    int status;
+    int flagged;
+    string flags;
+    logic [31:0] expected [TILES];
+    logic [31:0] data;
+
+    for (int row = 0; row < 2; row++)
+      if (source_blocks(CHAIN[row]) - chain_sent_base[row] < BLOCKS)
+        fail($sformatf("chain on sin channel %0d sent %0d blocks, fewer than the %0d that set the expected flags",
+                       CHAIN[row], source_blocks(CHAIN[row]) - chain_sent_base[row], BLOCKS));
+
+    flagged = 0;
+    for (int t = 0; t < TILES; t++) begin
+      expected[t] = workload_saturate[t][31:0];
+      if (workload_saturate[t][47:32] != tile_address(t, SATURATE))
+        fail($sformatf("record %0d of the SATURATE case is %h, not one for tile %0d", t, workload_saturate[t], t));
+      if (expected[t] != 32'h0)
+        flagged++;
+    end
+    if (flagged == 0)
+      fail("the workload case expects no SATURATE flag, so the clear below proves nothing");
+
+    flags = "";
+    for (int t = 0; t < TILES; t++) begin
+      ring_access(1'b0, tile_address(t, SATURATE), 32'h0, status, data);
+      flags = {flags, $sformatf(" %h", data[3:0])};
+      if (status != STATUS_OK)
+        fail($sformatf("SATURATE read of tile %0d answered with status %0d", t, status));
+      else if (data !== expected[t])
+        fail($sformatf("SATURATE of tile %0d is %h after the workload, expected %h", t, data, expected[t]));
+    end
+    $display("SATURATE of tiles 0 to 11 after the workload:%s", flags);
+
+    // Bits written 0 stay
+    ring_write(tile_address(0, SATURATE), 32'h5);
+    ring_expect(tile_address(0, SATURATE), expected[0] & ~32'h5, 32'hFFFF_FFFF);
+
+    // The broadcast target takes the clear but answers a read with ERROR
+    ring_access(1'b0, {BROADCAST, 6'b0, SATURATE}, 32'h0, status, data);
+    if (status != STATUS_ERROR)
+      fail($sformatf("broadcast read of SATURATE answered with status %0d, expected ERROR", status));
+    else if (data != 32'h0)
+      fail($sformatf("ERROR answer to a broadcast read carries data %h", data));
+    ring_write({BROADCAST, 6'b0, SATURATE}, 32'hF);
+    for (int t = 0; t < TILES; t++) begin
+      ring_access(1'b0, tile_address(t, SATURATE), 32'h0, status, data);
+      if (status != STATUS_OK)
+        fail($sformatf("SATURATE read of tile %0d after the clear answered with status %0d", t, status));
+      else if (data != 32'h0)
+        fail($sformatf("SATURATE of tile %0d is %h after the broadcast clear", t, data));
+    end
+    check_no_errors();
+  endtask
+
   // Tests
 
   // One swap more or less moves the lane figure by 16 / WINDOW, which has to
@@ -854,6 +914,7 @@
     wait_fabric_idle(4000);
     set_measure(1'b0);
     check_no_errors();
+    check_saturate();
     link_busy = link_worst();
     $display("%0d transfers measured at the cluster ports", measured_transfers());
     $display("FIGURE lane_busy_pct %0.2f", lane_busy);
@@ -1063,6 +1124,11 @@
     ring_expect(control_address(ERRORS), 32'h1, 32'h0000_0FFF);
     ring_write(tile_address(0, ERROR), 32'h1);
     ring_expect(tile_address(0, ERROR), 32'h0, 32'hFFFF_FFFF);
+
+    // SATURATE takes a clear while running, like ERROR, and flags nothing
+    ring_write(tile_address(0, SATURATE), 32'hF);
+    ring_expect(tile_address(0, ERROR), 32'h0, 32'hFFFF_FFFF);
+    ring_expect(tile_address(0, SATURATE), 32'h0, 32'hFFFF_FFFF);
     wait_cycles(20);
     check_no_errors();
 
