diff -ruN -x __pycache__ a/rtl/vtc_cluster.sv b/rtl/vtc_cluster.sv
--- a/rtl/vtc_cluster.sv
+++ b/rtl/vtc_cluster.sv
@@ -158,6 +158,7 @@
   vtc_controller u_controller (
     .clk             (clk),
     .reset_n         (core_reset_n),
+    .scan_en         (scan_en),
     .access_valid    (access_valid),
     .access_wr       (access_wr),
     .access_target   (access_target),
diff -ruN -x __pycache__ a/rtl/vtc_controller.sv b/rtl/vtc_controller.sv
--- a/rtl/vtc_controller.sv
+++ b/rtl/vtc_controller.sv
@@ -7,6 +7,7 @@
 module vtc_controller (
   input  logic        clk,
   input  logic        reset_n,
+  input  logic        scan_en,
 
   // Access from the ring bridge
   input  logic        access_valid,
@@ -120,13 +121,26 @@
   // Swap counts
   // They clear when START is taken rather than when its sequence ends. No tile swaps while
   // idle or stopped, and a tile released early in the sequence would otherwise lose a swap.
-  always_ff @(posedge clk) begin
-    for (int t = 0; t < 12; t++) begin
+  // Release 1.5: each count's clock runs only when it clears or counts.
+  for (genvar t = 0; t < 12; t++) begin : g_swaps
+    logic        count_clk;
+    logic [15:0] count_q;
+
+    vtc_clock_gate u_count_gate (
+      .clk         (clk),
+      .enable      (!reset_n || start || tile_swap[t]),
+      .test_enable (scan_en),
+      .gated_clk   (count_clk)
+    );
+
+    always_ff @(posedge count_clk) begin
       if (!reset_n || start)
-        swaps[t] <= '0;
+        count_q <= '0;
       else if (tile_swap[t])
-        swaps[t] <= swaps[t] + 16'd1;
+        count_q <= count_q + 16'd1;
     end
+
+    assign swaps[t] = count_q;
   end
 
   // START and STOP sequencing
diff -ruN -x __pycache__ a/rtl/vtc_in_buffer.sv b/rtl/vtc_in_buffer.sv
--- a/rtl/vtc_in_buffer.sv
+++ b/rtl/vtc_in_buffer.sv
@@ -42,6 +42,8 @@
   logic        bypass;
   logic [64:0] head;
   logic [64:0] next_beat;
+  logic        push;
+  logic [64:0] push_beat;
   logic        data_clk;
 
   // Port register
@@ -63,6 +65,11 @@
   assign next_beat = empty ? {port_last_q, port_data_q} : head;
 
   // FIFO
+  // Release 1.5: the write data is low unless a beat is written, so the port's data does not
+  // toggle the D pins of the entries in every cycle.
+  assign push = reset_n && beat_valid && !bypass;
+  assign push_beat = push ? {port_last_q, port_data_q} : 65'd0;
+
   vtc_buffer_fifo #(
     .WIDTH (65),
     .DEPTH (DEPTH)
@@ -70,8 +77,8 @@
     .clk       (clk),
     .reset_n   (reset_n),
     .scan_en   (scan_en),
-    .push      (reset_n && beat_valid && !bypass),
-    .push_data ({port_last_q, port_data_q}),
+    .push      (push),
+    .push_data (push_beat),
     .pop       (send && !empty),
     .head_data (head),
     .empty     (empty)
diff -ruN -x __pycache__ a/rtl/vtc_lane.sv b/rtl/vtc_lane.sv
--- a/rtl/vtc_lane.sv
+++ b/rtl/vtc_lane.sv
@@ -159,8 +159,13 @@
   logic        above_range_q;
   logic        below_range_q;
 
-  assign shifted = $signed(accumulator_q) >>> shift_amount;
-  assign round_source = {accumulator_q[30:0], 1'b0};
+  // Release 1.5: the shifter sees the accumulator only in a cycle that loads the SH registers,
+  // so it does not follow every accumulation.
+  logic [39:0] shift_source;
+
+  assign shift_source = shift_load ? accumulator_q : 40'd0;
+  assign shifted = $signed(shift_source) >>> shift_amount;
+  assign round_source = {shift_source[30:0], 1'b0};
   assign above_range = !shifted[39] && (|shifted[38:15]);
   assign below_range = shifted[39] && !(&shifted[38:15]);
 
diff -ruN -x __pycache__ a/rtl/vtc_out_buffer.sv b/rtl/vtc_out_buffer.sv
--- a/rtl/vtc_out_buffer.sv
+++ b/rtl/vtc_out_buffer.sv
@@ -30,6 +30,8 @@
   logic        bypass;
   logic [64:0] head;
   logic [64:0] next_beat;
+  logic        push;
+  logic [64:0] push_beat;
   logic        data_clk;
 
   // Port register
@@ -48,6 +50,10 @@
   assign next_beat = empty ? {tile_last, tile_data} : head;
 
   // FIFO
+  // Release 1.5: the write data is low unless a beat is written
+  assign push = reset_n && tile_valid && !bypass;
+  assign push_beat = push ? {tile_last, tile_data} : 65'd0;
+
   vtc_buffer_fifo #(
     .WIDTH (65),
     .DEPTH (8)
@@ -55,8 +61,8 @@
     .clk       (clk),
     .reset_n   (reset_n),
     .scan_en   (scan_en),
-    .push      (reset_n && tile_valid && !bypass),
-    .push_data ({tile_last, tile_data}),
+    .push      (push),
+    .push_data (push_beat),
     .pop       (send && !empty),
     .head_data (head),
     .empty     (empty)
diff -ruN -x __pycache__ a/rtl/vtc_store.sv b/rtl/vtc_store.sv
--- a/rtl/vtc_store.sv
+++ b/rtl/vtc_store.sv
@@ -53,13 +53,17 @@
     end
 
     // A write-back and a landing never meet on one vector. Channel 1 wins over channel 0.
+    // Release 1.5: the data is low while the entry is not written, so the write and landing
+    // buses do not toggle the D pins of entries whose clock is off.
     always_comb begin
       if (write_hit) begin
         next_data = write_data;
       end else if (land_hit[1]) begin
         next_data = land_data[1];
-      end else begin
+      end else if (land_hit[0]) begin
         next_data = land_data[0];
+      end else begin
+        next_data = '0;
       end
     end
 
