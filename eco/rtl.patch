diff -ruN a/rtl/vtc_lane.sv b/rtl/vtc_lane.sv
--- a/rtl/vtc_lane.sv
+++ b/rtl/vtc_lane.sv
@@ -16,7 +16,9 @@
   input  logic        shift_load,
   input  logic [4:0]  shift_amount,
   input  logic        round_load,
-  output logic [15:0] result
+  output logic [15:0] result,
+  // Release 1.1: the RS stage of a write-back takes its clamp path
+  output logic        saturate_set
 );
 
   localparam logic [1:0] KIND_HOLD = 2'd2;
@@ -192,4 +194,8 @@
     result <= rounded;
   end
 
+  // Release 1.1: the clamp path, taken in the RS cycle of a write-back. A shifted value of
+  // -32769 with the round bit set takes it too, though it rounds to exactly -32768.
+  assign saturate_set = round_load && (below_range_q || saturate_high);
+
 endmodule
diff -ruN a/rtl/vtc_tile.sv b/rtl/vtc_tile.sv
--- a/rtl/vtc_tile.sv
+++ b/rtl/vtc_tile.sv
@@ -57,6 +57,7 @@
   logic [1:0]      result_valid;
   logic [7:0]      swap_count;
   logic [1:0]      last_error;
+  logic [3:0]      saturate_set;
 
   vtc_tile_regs u_regs (
     .clk               (clk),
@@ -76,6 +77,7 @@
     .stopped           (ctl_stopped),
     .swap_count        (swap_count),
     .last_error        (last_error),
+    .saturate_set      (saturate_set),
     .program_write     (program_write),
     .program_index     (program_index),
     .program_word      (program_word),
@@ -309,8 +311,14 @@
       .shift_load          (shift_load),
       .shift_amount        (shift_amount),
       .round_load          (round_load),
-      .result              (result_data[16*lane +: 16])
+      .result              (result_data[16*lane +: 16]),
+      .saturate_set        (saturate_set[lane])
     );
   end
 
+  // Release 1.1: lanes above LANES never saturate
+  for (genvar lane = LANES; lane < 4; lane++) begin : g_no_lane
+    assign saturate_set[lane] = 1'b0;
+  end
+
 endmodule
diff -ruN a/rtl/vtc_tile_regs.sv b/rtl/vtc_tile_regs.sv
--- a/rtl/vtc_tile_regs.sv
+++ b/rtl/vtc_tile_regs.sv
@@ -24,6 +24,7 @@
   input  logic            stopped,
   input  logic [7:0]      swap_count,
   input  logic [1:0]      last_error,
+  input  logic [3:0]      saturate_set,
 
   output logic            program_write,
   output logic [3:0]      program_index,
@@ -47,6 +48,7 @@
   localparam logic [5:0] ADDR_DRAIN  = 6'h13;
   localparam logic [5:0] ADDR_STATUS = 6'h14;
   localparam logic [5:0] ADDR_ERROR  = 6'h15;
+  localparam logic [5:0] ADDR_SATURATE = 6'h16;
 
   // Request registers at the pins. Only bits 16:0 of the write data are ever used.
   logic        request_q;
@@ -169,6 +171,21 @@
     end
   end
 
+  // Release 1.1: sticky lane saturation flags, cleared by writing 1 in any state; a set wins
+  // over a clear in the same cycle
+  logic [3:0] saturate_q;
+  logic [3:0] saturate_clear;
+
+  assign saturate_clear = (write_request && address_q == ADDR_SATURATE) ? data_q[3:0] : 4'd0;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      saturate_q <= 4'd0;
+    end else begin
+      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set;
+    end
+  end
+
   // Read data
   logic        read_request;
   logic [16:0] read_word;
@@ -188,6 +205,7 @@
         ADDR_DRAIN:  read_word = {4'd0, drain_q[10], 2'd0, drain_q[9:0]};
         ADDR_STATUS: read_word = {1'b0, swap_count, stopped, result_valid, input_valid, compute_buffer, state};
         ADDR_ERROR:  read_word = {14'd0, error_q};
+        ADDR_SATURATE: read_word = {13'd0, saturate_q};
         default:     read_word = 17'd0;
       endcase
     end
