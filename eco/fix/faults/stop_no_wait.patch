deliberate test bug: STOP goes to the next column without waiting for ctl_stopped

--- a/build/fix/src/rtl/vtc_controller.sv
+++ b/build/fix/src/rtl/vtc_controller.sv
@@ -211,7 +211,7 @@
         STEP_SETTLE: begin
           if (count != SETTLE_LAST) begin
             count <= count + 4'd1;
-          end else if (current_stopped) begin
+          end else if (1'b1) begin
             step <= STEP_DRAIN;
             count <= '0;
           end
@@ -221,7 +221,7 @@
         // beats move again, or that lands a late beat, is judged again.
         STEP_DRAIN: begin
           count <= count + 4'd1;
-          if (!current_stopped) begin
+          if (1'b0) begin
             step <= STEP_SETTLE;
             count <= SETTLE_LAST;
           end else if (count == 4'd15) begin
