diff -ruN -x __pycache__ a/rtl/vtc_lane.sv b/rtl/vtc_lane.sv
--- a/rtl/vtc_lane.sv
+++ b/rtl/vtc_lane.sv
@@ -18,7 +18,9 @@
   input  logic        round_load,
   output logic [15:0] result,
   // Release 1.1: the RS stage of a write-back takes its clamp path
-  output logic        saturate_set
+  output logic        saturate_set,
+  // Release 1.4: the AC stage took no sum in the cycle before
+  output logic        overflow_held
 );
 
   localparam logic [1:0] KIND_HOLD = 2'd2;
@@ -134,6 +136,18 @@
     accumulator_q <= accumulator_next;
   end
 
+  // Release 1.4: the AC stage's choice of the sum, on the free-running clock with no gate or
+  // reset. Synthesis folds the overflow into this select of the accumulator's input, so a
+  // spare flop can take the select net as it is. The tile's qualifier rules out reset and
+  // CLR, which leaves the overflow.
+  logic sum_taken_q;
+
+  always_ff @(posedge clk) begin
+    sum_taken_q <= rst_n && accumulate_kind != KIND_CLR && !overflow;
+  end
+
+  assign overflow_held = !sum_taken_q;
+
   // SH: arithmetic shift, keeping the round bit and the range of the shifted value
   logic        shift_clk;
   logic [39:0] shifted;
diff -ruN -x __pycache__ a/rtl/vtc_tile.sv b/rtl/vtc_tile.sv
--- a/rtl/vtc_tile.sv
+++ b/rtl/vtc_tile.sv
@@ -58,6 +58,8 @@
   logic [7:0]      swap_count;
   logic [1:0]      last_error;
   logic [3:0]      saturate_set;
+  logic [3:0]      lane_overflow;
+  logic            overflow_valid_q;
 
   vtc_tile_regs u_regs (
     .clk               (clk),
@@ -78,6 +80,8 @@
     .swap_count        (swap_count),
     .last_error        (last_error),
     .saturate_set      (saturate_set),
+    .lane_overflow     (lane_overflow),
+    .overflow_valid    (overflow_valid_q),
     .program_write     (program_write),
     .program_index     (program_index),
     .program_word      (program_word),
@@ -172,6 +176,12 @@
     .transfer_busy       (transfer_busy)
   );
 
+  // Release 1.4: the AC stage writes a sum into the accumulators (MUL or MAC, out of reset),
+  // registered beside each lane's sum_taken_q. Like those, it has no gate or reset.
+  always_ff @(posedge clk) begin
+    overflow_valid_q <= accumulate_valid && accumulate_kind < 2'd2 && rst_n;
+  end
+
   // Switch
   logic [1:0]       land_take;
   logic [1:0]       head_valid;
@@ -312,13 +322,15 @@
       .shift_amount        (shift_amount),
       .round_load          (round_load),
       .result              (result_data[16*lane +: 16]),
-      .saturate_set        (saturate_set[lane])
+      .saturate_set        (saturate_set[lane]),
+      .overflow_held       (lane_overflow[lane])
     );
   end
 
   // Release 1.1: lanes above LANES never saturate
   for (genvar lane = LANES; lane < 4; lane++) begin : g_no_lane
     assign saturate_set[lane] = 1'b0;
+    assign lane_overflow[lane] = 1'b0;
   end
 
 endmodule
diff -ruN -x __pycache__ a/rtl/vtc_tile_regs.sv b/rtl/vtc_tile_regs.sv
--- a/rtl/vtc_tile_regs.sv
+++ b/rtl/vtc_tile_regs.sv
@@ -25,6 +25,8 @@
   input  logic [7:0]      swap_count,
   input  logic [1:0]      last_error,
   input  logic [3:0]      saturate_set,
+  input  logic [3:0]      lane_overflow,
+  input  logic            overflow_valid,
 
   output logic            program_write,
   output logic [3:0]      program_index,
@@ -172,7 +174,8 @@
   end
 
   // Release 1.1: sticky lane saturation flags, cleared by writing 1 in any state; a set wins
-  // over a clear in the same cycle
+  // over a clear in the same cycle. Release 1.4 adds the registered accumulator overflow,
+  // one cycle after AC, as a second set.
   logic [3:0] saturate_q;
   logic [3:0] saturate_clear;
 
@@ -182,7 +185,7 @@
     if (!rst_n) begin
       saturate_q <= 4'd0;
     end else begin
-      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set;
+      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set | (lane_overflow & {4{overflow_valid}});
     end
   end
 
