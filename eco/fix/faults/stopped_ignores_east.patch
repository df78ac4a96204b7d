deliberate test bug: a tile reports stopped only with empty links, even when its pass-through beats wait for room further east

--- a/build/fix/src/rtl/vtc_switch.sv
+++ b/build/fix/src/rtl/vtc_switch.sv
@@ -164,7 +164,7 @@
     end
 
     // Settled: nothing waits, or a pass-through beat waits for room further east
-    assign channel_settled[channel] = head_valid[channel] ? !land_mode[channel] && !credit_available
+    assign channel_settled[channel] = head_valid[channel] ? 1'b0
                                                           : !in_block_q;
 
     // A pass-through beat that waited through a drain block gets the next block, so a drain that
