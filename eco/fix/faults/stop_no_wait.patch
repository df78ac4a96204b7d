deliberate test bug: STOP completes once its waits have run out, without waiting for the tiles to report ctl_stopped

--- a/build/fix/src/rtl/vtc_controller.sv
+++ b/build/fix/src/rtl/vtc_controller.sv
@@ -203,7 +203,7 @@
         STEP_SETTLE: begin
           if (count != SETTLE_LAST) begin
             count <= count + 4'd1;
-          end else if (all_stopped) begin
+          end else if (1'b1) begin
             step <= STEP_DRAIN;
             count <= '0;
           end
@@ -212,7 +212,7 @@
         // Every tile must stay stopped for the whole wait, or the tiles are judged again
         STEP_DRAIN: begin
           count <= count + 4'd1;
-          if (!all_stopped) begin
+          if (1'b0) begin
             step <= STEP_SETTLE;
             count <= SETTLE_LAST;
           end else if (count == 4'd15) begin
