deliberate test bug: SATURATE is set from the held clamp flags without the RS valid (round_load)

--- a/build/eco/src/rtl/vtc_lane.sv
+++ b/build/eco/src/rtl/vtc_lane.sv
@@ -196,6 +196,6 @@
 
   // Release 1.1: the clamp path, taken in the RS cycle of a write-back. A shifted value of
   // -32769 with the round bit set takes it too, though it rounds to exactly -32768.
-  assign saturate_set = round_load && (below_range_q || saturate_high);
+  assign saturate_set = below_range_q || saturate_high;
 
 endmodule
