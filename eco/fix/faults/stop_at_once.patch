deliberate test bug: STOP raises ctl_stop on every tile at once

--- a/build/fix/src/rtl/vtc_controller.sv
+++ b/build/fix/src/rtl/vtc_controller.sv
@@ -249,7 +249,7 @@
       end else if (step == STEP_RELEASE && column == 3'(t % 6)) begin
         ctl_run[t] <= run_mask[t];
         ctl_stop[t] <= 1'b0;
-      end else if (step == STEP_SETTLE && column == 3'(t % 6)) begin
+      end else if (step == STEP_SETTLE) begin
         ctl_stop[t] <= 1'b1;
       end
     end
