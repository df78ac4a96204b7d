deliberate test bug: STOP asks a column to stop only once the column west of it has stopped, west to east

--- a/build/fix/src/rtl/vtc_controller.sv
+++ b/build/fix/src/rtl/vtc_controller.sv
@@ -148,6 +148,9 @@
   // before it has been configured.
   assign all_stopped = &tile_stopped;
 
+  logic [5:0] column_stopped;
+  assign column_stopped = tile_stopped[5:0] & tile_stopped[11:6];
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       state <= STATE_IDLE;
@@ -235,7 +238,7 @@
       end else if (step == STEP_RELEASE && column == 3'(t % 6)) begin
         ctl_run[t] <= run_mask[t];
         ctl_stop[t] <= 1'b0;
-      end else if (step == STEP_SETTLE) begin
+      end else if (step == STEP_SETTLE && (t % 6 == 0 || column_stopped[(t + 5) % 6])) begin
         ctl_stop[t] <= 1'b1;
       end
     end
