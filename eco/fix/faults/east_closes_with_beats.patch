deliberate test bug: an east channel closes while a pass-through beat still waits in the FIFO

--- a/build/fix/src/rtl/vtc_switch.sv
+++ b/build/fix/src/rtl/vtc_switch.sv
@@ -157,7 +157,7 @@
 
     // East closed: the pass-through source has nothing left, since the channel lands or its
     // west link is closed with the FIFO empty, and the drain sends elsewhere or has finished
-    assign pass_closed[channel] = land_mode[channel] || (west_closed[channel] && !head_valid[channel]);
+    assign pass_closed[channel] = land_mode[channel] || west_closed[channel];
     assign east_closed[channel] = pass_closed[channel] && (!drain_here || drain_done);
 
     // Closed with nothing left: no beat of the program that ran can still reach this tile
