deliberate test bug: an idle or stopped tile takes LAND writes while the channel's west link is open or its FIFO holds beats

--- a/build/fix/src/rtl/vtc_tile_regs.sv
+++ b/build/fix/src/rtl/vtc_tile_regs.sv
@@ -92,9 +92,7 @@
   logic reject;
 
   assign writable = state == 2'd0 || state == 2'd3;
-  assign channel_ready = address_q == ADDR_LAND0 ? channel_closed[0]
-                       : address_q == ADDR_LAND1 ? channel_closed[1]
-                       : 1'b1;
+  assign channel_ready = 1'b1;
   assign write_request = rst_n && request_q && write_q;
   assign configures = address_q < ADDR_STATUS;
   assign accept = write_request && configures && writable && channel_ready;
