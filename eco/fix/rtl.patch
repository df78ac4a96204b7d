diff -ru a/rtl/vtc_controller.sv b/rtl/vtc_controller.sv
--- a/rtl/vtc_controller.sv
+++ b/rtl/vtc_controller.sv
@@ -1,9 +1,9 @@
 // Cluster controller on the core clock. It decodes each access from the ring bridge into a
 // tile request on the strip, a broadcast write or one of its own registers, and answers when
 // a write has been sent or read data has returned. START releases the tiles east to west
-// and then the input buffers. STOP holds the input buffers at a block boundary and then
-// stops the tiles one column at a time, west to east, waiting for each column to report
-// stopped and for the links behind it to drain.
+// and then the input buffers. STOP holds the input buffers at a block boundary, raises
+// ctl_stop on every tile and then waits for the columns one at a time, west to east, for
+// each to report stopped and for the links behind it to drain.
 module vtc_controller (
   input  logic        clk,
   input  logic        reset_n,
@@ -50,8 +50,8 @@
   localparam logic [2:0] STEP_LINK = 3'd6;
 
   // A column's ctl_stopped reaches us three registers after its tiles, and a beat that the
-  // input buffers sent just before they held has not yet shown up in it. We ignore the
-  // column's status for this many cycles after raising ctl_stop.
+  // column west of it sent last has not yet shown up in it. We ignore the column's status for
+  // this many cycles after moving to it.
   localparam logic [3:0] SETTLE_LAST = 4'd7;
 
   logic [1:0]  state;
@@ -235,6 +235,9 @@
   end
 
   // Run control
+  // Every tile is asked to stop at once, since a tile that waits for a block on one landing
+  // channel can hold back the FIFOs of the columns west of it. A stopped tile still lands a
+  // block that reaches it later, so the columns are judged west to east as before.
   always_ff @(posedge clk) begin
     for (int t = 0; t < 12; t++) begin
       if (!reset_n) begin
@@ -243,7 +246,7 @@
       end else if (step == STEP_RELEASE && column == 3'(t % 6)) begin
         ctl_run[t] <= run_mask[t];
         ctl_stop[t] <= 1'b0;
-      end else if (step == STEP_SETTLE && column == 3'(t % 6)) begin
+      end else if (step == STEP_SETTLE) begin
         ctl_stop[t] <= 1'b1;
       end
     end
diff -ru a/rtl/vtc_sequencer.sv b/rtl/vtc_sequencer.sv
--- a/rtl/vtc_sequencer.sv
+++ b/rtl/vtc_sequencer.sv
@@ -13,6 +13,8 @@
   output logic            ctl_stopped,
   output logic            ctl_swap,
 
+  input  logic            configured,
+
   input  logic            program_write,
   input  logic [3:0]      program_index,
   input  logic [16:0]     program_word,
@@ -27,6 +29,7 @@
   input  logic            drain_complete,
   input  logic            drain_in_block,
   input  logic            links_idle,
+  input  logic [1:0]      head_valid,
 
   output logic            active,
   output logic            stopping,
@@ -105,6 +108,7 @@
   logic [1:0] state_q;
   logic [1:0] state_next;
   logic       start;
+  logic       relaunch;
   logic       swap;
   logic       finished;
   logic       no_landing;
@@ -121,7 +125,7 @@
   assign length = (program_length > 5'd16) ? 5'd16 : program_length;
   assign program_complete = !program_active_q || issued_q == length;
   assign swap = active && program_complete && (&land_complete) && drain_complete;
-  assign pass_start = start || swap;
+  assign pass_start = start || relaunch || swap;
 
   // At a stopping swap nothing is left when no channel landed and the program did not run
   assign finished = stopping && !(|landed_any) && !program_active_q;
@@ -133,6 +137,8 @@
       state_next = RUNNING;
     end else if (state_q == RUNNING && stop_q) begin
       state_next = STOPPING;
+    end else if (relaunch) begin
+      state_next = STOPPING;
     end else if (swap && finished) begin
       state_next = STOPPED;
     end else begin
@@ -143,6 +149,27 @@
   // A channel lands only in landing mode with a count
   assign no_landing = !(land_mode[0] && land_count[0] != 4'd0) && !(land_mode[1] && land_count[1] != 4'd0);
 
+  // A block that reaches a stopped tile's landing FIFO before the tile is configured again was
+  // sent for the old program. It starts a stopping pass, which lands it without a swap, and the
+  // passes after it compute and drain it before the tile stops again. Blocks that arrive after
+  // a configuration write wait for the restart.
+  logic [1:0] land_waiting;
+  logic       configured_q;
+
+  for (genvar channel = 0; channel < 2; channel++) begin : g_land_waiting
+    assign land_waiting[channel] = head_valid[channel] && land_mode[channel] && land_count[channel] != 4'd0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || state_q != STOPPED) begin
+      configured_q <= 1'b0;
+    end else if (configured) begin
+      configured_q <= 1'b1;
+    end
+  end
+
+  assign relaunch = run_q && stop_q && state_q == STOPPED && !configured_q && !configured && (|land_waiting);
+
   logic [1:0] input_valid_q;
   logic [1:0] result_valid_q;
   logic       drain_enable_q;
diff -ru a/rtl/vtc_switch.sv b/rtl/vtc_switch.sv
--- a/rtl/vtc_switch.sv
+++ b/rtl/vtc_switch.sv
@@ -1,7 +1,8 @@
 // The switch registers each west channel at the pins and queues it in a four-entry FIFO that a
 // beat falls through when it is empty. In pass-through the FIFO head goes to the east register of
 // the same channel, and in landing mode the stream-in unit takes it. Each east channel is held by
-// one source for a whole block, and the drain wins when both start together.
+// one source for a whole block. When a block ends and the other source has a beat waiting, the
+// other source gets the next block, and the drain wins when both start together on a free channel.
 module vtc_switch #(
   parameter int LANES = 4
 ) (
@@ -120,9 +121,11 @@
     logic drain_owns;
     logic send;
     logic in_block_q;
+    logic pass_waiting;
+    logic pass_turn_q;
 
     assign drain_here = drain_channel == channel;
-    assign drain_owns = drain_here && !in_block_q && (drain_in_block || drain_request);
+    assign drain_owns = drain_here && !in_block_q && !pass_turn_q && (drain_in_block || drain_request);
     assign drain_send_channel[channel] = drain_owns && drain_request && credit_available;
     assign pass_send[channel] = !drain_owns && !land_mode[channel] && head_valid[channel] && credit_available;
     assign send = drain_send_channel[channel] || pass_send[channel];
@@ -145,6 +148,20 @@
 
     assign pass_in_block[channel] = in_block_q;
 
+    // A pass-through beat that waited through a drain block gets the next block, so a drain that
+    // always has a beat ready cannot hold the channel for ever. The turn ends with the first beat.
+    assign pass_waiting = !land_mode[channel] && head_valid[channel];
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        pass_turn_q <= 1'b0;
+      end else if (drain_send_channel[channel] && drain_last) begin
+        pass_turn_q <= pass_waiting;
+      end else if (pass_send[channel] || !pass_waiting) begin
+        pass_turn_q <= 1'b0;
+      end
+    end
+
     // East output register
     logic        output_clk;
     logic        valid_q;
diff -ru a/rtl/vtc_tile.sv b/rtl/vtc_tile.sv
--- a/rtl/vtc_tile.sv
+++ b/rtl/vtc_tile.sv
@@ -38,6 +38,7 @@
   assign scan_out = 4'd0;
 
   // Registers
+  logic            configured;
   logic            program_write;
   logic [3:0]      program_index;
   logic [16:0]     program_word;
@@ -82,6 +83,7 @@
     .saturate_set      (saturate_set),
     .lane_overflow     (lane_overflow),
     .overflow_valid    (overflow_valid_q),
+    .configured        (configured),
     .program_write     (program_write),
     .program_index     (program_index),
     .program_word      (program_word),
@@ -107,6 +109,7 @@
   logic            drain_complete;
   logic            drain_in_block;
   logic            links_idle;
+  logic [1:0]      head_valid;
   logic            read_buffer;
   logic [2:0]      read_vector_a;
   logic [2:0]      read_vector_b;
@@ -134,6 +137,7 @@
     .ctl_stop            (ctl_stop),
     .ctl_stopped         (ctl_stopped),
     .ctl_swap            (ctl_swap),
+    .configured          (configured),
     .program_write       (program_write),
     .program_index       (program_index),
     .program_word        (program_word),
@@ -147,6 +151,7 @@
     .drain_complete      (drain_complete),
     .drain_in_block      (drain_in_block),
     .links_idle          (links_idle),
+    .head_valid          (head_valid),
     .active              (active),
     .stopping            (stopping),
     .pass_start          (pass_start),
@@ -184,7 +189,6 @@
 
   // Switch
   logic [1:0]       land_take;
-  logic [1:0]       head_valid;
   logic [1:0]       head_last;
   logic [1:0][63:0] head_data;
   logic             drain_request;
diff -ru a/rtl/vtc_tile_regs.sv b/rtl/vtc_tile_regs.sv
--- a/rtl/vtc_tile_regs.sv
+++ b/rtl/vtc_tile_regs.sv
@@ -28,6 +28,7 @@
   input  logic [3:0]      lane_overflow,
   input  logic            overflow_valid,
 
+  output logic            configured,
   output logic            program_write,
   output logic [3:0]      program_index,
   output logic [16:0]     program_word,
@@ -93,6 +94,7 @@
   assign accept = write_request && configures && writable;
   assign reject = write_request && configures && !writable;
 
+  assign configured = accept;
   assign program_write = accept && address_q[5:4] == 2'b00;
   assign program_index = address_q[3:0];
   assign program_word = data_q;
