deliberate test bug: an east channel closes while the drain on it can still send

--- a/build/fix/src/rtl/vtc_switch.sv
+++ b/build/fix/src/rtl/vtc_switch.sv
@@ -158,7 +158,7 @@
     // East closed: the pass-through source has nothing left, since the channel lands or its
     // west link is closed with the FIFO empty, and the drain sends elsewhere or has finished
     assign pass_closed[channel] = land_mode[channel] || (west_closed[channel] && !head_valid[channel]);
-    assign east_closed[channel] = pass_closed[channel] && (!drain_here || drain_done);
+    assign east_closed[channel] = pass_closed[channel];
 
     // Closed with nothing left: no beat of the program that ran can still reach this tile
     assign channel_closed[channel] = west_closed[channel] && !head_valid[channel];
