deliberate test bug: the input buffer's FIFO takes the port data only when a beat bypasses it

--- a/build/lp/src/rtl/vtc_in_buffer.sv
+++ b/build/lp/src/rtl/vtc_in_buffer.sv
@@ -68,7 +68,7 @@
   // Release 1.5: the write data is low unless a beat is written, so the port's data does not
   // toggle the D pins of the entries in every cycle.
   assign push = reset_n && beat_valid && !bypass;
-  assign push_beat = push ? {port_last_q, port_data_q} : 65'd0;
+  assign push_beat = bypass ? {port_last_q, port_data_q} : 65'd0;
 
   vtc_buffer_fifo #(
     .WIDTH (65),
