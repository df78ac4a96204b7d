deliberate test bug: SATURATE is set a cycle late, in WR instead of RS

--- a/build/eco/src/rtl/vtc_tile_regs.sv
+++ b/build/eco/src/rtl/vtc_tile_regs.sv
@@ -175,6 +175,9 @@
   // over a clear in the same cycle
   logic [3:0] saturate_q;
   logic [3:0] saturate_clear;
+  logic [3:0] saturate_set_q;
+
+  always_ff @(posedge clk) saturate_set_q <= rst_n ? saturate_set : 4'd0;
 
   assign saturate_clear = (write_request && address_q == ADDR_SATURATE) ? data_q[3:0] : 4'd0;
 
@@ -182,7 +185,7 @@
     if (!rst_n) begin
       saturate_q <= 4'd0;
     end else begin
-      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set;
+      saturate_q <= (saturate_q & ~saturate_clear) | saturate_set_q;
     end
   end
 
