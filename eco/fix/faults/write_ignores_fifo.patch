deliberate test bug: a tile's registers take a LAND write on a closed link while the FIFO still holds beats

--- a/build/fix/src/rtl/vtc_tile.sv
+++ b/build/fix/src/rtl/vtc_tile.sv
@@ -64,6 +64,7 @@
 
   logic            links_closed;
   logic [1:0]      channel_closed;
+  logic [1:0]      west_closed;
 
   vtc_tile_regs u_regs (
     .clk               (clk),
@@ -81,7 +82,7 @@
     .input_valid       (input_valid),
     .result_valid      (result_valid),
     .stopped           (ctl_stopped),
-    .channel_closed    (channel_closed),
+    .channel_closed    (west_closed),
     .swap_count        (swap_count),
     .last_error        (last_error),
     .saturate_set      (saturate_set),
@@ -113,7 +114,6 @@
   logic            drain_complete;
   logic            drain_in_block;
   logic [1:0]      head_valid;
-  logic [1:0]      west_closed;
   logic            drain_done;
   logic            read_buffer;
   logic [2:0]      read_vector_a;
