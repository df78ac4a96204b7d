diff -ru a/rtl/vtc_buffer_fifo.sv b/rtl/vtc_buffer_fifo.sv
--- a/rtl/vtc_buffer_fifo.sv
+++ b/rtl/vtc_buffer_fifo.sv
@@ -10,7 +10,8 @@
   input  logic [WIDTH-1:0] push_data,
   input  logic             pop,
   output logic [WIDTH-1:0] head_data,
-  output logic             empty
+  output logic             empty,
+  output logic             full
 );
 
   localparam int INDEX_BITS = $clog2(DEPTH);
@@ -51,6 +52,7 @@
   end
 
   assign empty = write_index == read_index && write_lap == read_lap;
+  assign full = write_index == read_index && write_lap != read_lap;
 
   // Head
   always_comb begin
diff -ru a/rtl/vtc_cluster.sv b/rtl/vtc_cluster.sv
--- a/rtl/vtc_cluster.sv
+++ b/rtl/vtc_cluster.sv
@@ -94,6 +94,8 @@
   logic [3:0]   east_last;
   logic [255:0] east_data;
   logic [3:0]   east_credit;
+  logic [3:0]   output_full;
+  logic [1:0]   column5_stopped;
 
   // Links between tiles, index 5r+c for the link east of tile (r, c)
   logic [1:0]   link_valid [10];
@@ -355,6 +357,11 @@
     .error           ({strip_error[10], strip_error[4]})
   );
 
+  // The last column counts as stopped only while its output buffers have room, so no
+  // pass-through beat is left waiting in a stopped tile
+  assign column5_stopped[0] = tile_stopped[5] && !output_full[0] && !output_full[1];
+  assign column5_stopped[1] = tile_stopped[11] && !output_full[2] && !output_full[3];
+
   // Strip stage, column 5
   vtc_strip_stage #(
     .COLUMN (5)
@@ -381,7 +388,7 @@
     .stop_in         ({stop_request[11], stop_request[5]}),
     .ctl_run         ({tile_run[11], tile_run[5]}),
     .ctl_stop        ({tile_stop[11], tile_stop[5]}),
-    .tile_stopped    ({tile_stopped[11], tile_stopped[5]}),
+    .tile_stopped    (column5_stopped),
     .tile_swap       ({tile_swap[11], tile_swap[5]}),
     .tile_error      ({tile_error[11], tile_error[5]}),
     .stopped         ({strip_stopped[11], strip_stopped[5]}),
@@ -805,7 +812,8 @@
     .sout_valid  (sout_valid[0]),
     .sout_last   (sout_last[0]),
     .sout_data   (sout_data[63:0]),
-    .sout_credit (sout_credit[0])
+    .sout_credit (sout_credit[0]),
+    .full        (output_full[0])
   );
 
   // Output buffer, cluster channel 1
@@ -820,7 +828,8 @@
     .sout_valid  (sout_valid[1]),
     .sout_last   (sout_last[1]),
     .sout_data   (sout_data[127:64]),
-    .sout_credit (sout_credit[1])
+    .sout_credit (sout_credit[1]),
+    .full        (output_full[1])
   );
 
   // Output buffer, cluster channel 2
@@ -835,7 +844,8 @@
     .sout_valid  (sout_valid[2]),
     .sout_last   (sout_last[2]),
     .sout_data   (sout_data[191:128]),
-    .sout_credit (sout_credit[2])
+    .sout_credit (sout_credit[2]),
+    .full        (output_full[2])
   );
 
   // Output buffer, cluster channel 3
@@ -850,7 +860,8 @@
     .sout_valid  (sout_valid[3]),
     .sout_last   (sout_last[3]),
     .sout_data   (sout_data[255:192]),
-    .sout_credit (sout_credit[3])
+    .sout_credit (sout_credit[3]),
+    .full        (output_full[3])
   );
 
   assign scan_out[9:8] = 2'b00;
diff -ru a/rtl/vtc_controller.sv b/rtl/vtc_controller.sv
--- a/rtl/vtc_controller.sv
+++ b/rtl/vtc_controller.sv
@@ -2,8 +2,9 @@
 // tile request on the strip, a broadcast write or one of its own registers, and answers when
 // a write has been sent or read data has returned. START releases the tiles east to west
 // and then the input buffers. STOP holds the input buffers at a block boundary and then
-// stops the tiles one column at a time, west to east, waiting for each column to report
-// stopped and for the links behind it to drain.
+// stops the tiles one column at a time, west to east. A column is asked to stop once every
+// column west of it has reported stopped for 16 cycles in a row, so no block can still reach
+// it except beats that wait in the FIFOs for room further east.
 module vtc_controller (
   input  logic        clk,
   input  logic        reset_n,
@@ -216,9 +217,14 @@
           end
         end
 
+        // The column must stay stopped for the whole wait. A column whose pass-through
+        // beats move again, or that lands a late beat, is judged again.
         STEP_DRAIN: begin
           count <= count + 4'd1;
-          if (count == 4'd15) begin
+          if (!current_stopped) begin
+            step <= STEP_SETTLE;
+            count <= SETTLE_LAST;
+          end else if (count == 4'd15) begin
             if (column == 3'd5) begin
               state <= STATE_STOPPED;
               step <= STEP_NONE;
diff -ru a/rtl/vtc_in_buffer.sv b/rtl/vtc_in_buffer.sv
--- a/rtl/vtc_in_buffer.sv
+++ b/rtl/vtc_in_buffer.sv
@@ -81,7 +81,8 @@
     .push_data (push_beat),
     .pop       (send && !empty),
     .head_data (head),
-    .empty     (empty)
+    .empty     (empty),
+    .full      ()
   );
 
   // Output register
diff -ru a/rtl/vtc_out_buffer.sv b/rtl/vtc_out_buffer.sv
--- a/rtl/vtc_out_buffer.sv
+++ b/rtl/vtc_out_buffer.sv
@@ -18,7 +18,10 @@
   output logic        sout_valid,
   output logic        sout_last,
   output logic [63:0] sout_data,
-  input  logic        sout_credit
+  input  logic        sout_credit,
+
+  // Stop sequencing
+  output logic        full
 );
 
   logic        port_credit_q;
@@ -26,6 +29,7 @@
   logic        fabric_credit;
   logic [3:0]  credit_count;
   logic        empty;
+  logic        fifo_full;
   logic        send;
   logic        bypass;
   logic [64:0] head;
@@ -65,9 +69,19 @@
     .push_data (push_beat),
     .pop       (send && !empty),
     .head_data (head),
-    .empty     (empty)
+    .empty     (empty),
+    .full      (fifo_full)
   );
 
+  // A full FIFO holds back the tile's pass-through beats, which the controller must not take
+  // for a stopped tile
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      full <= 1'b0;
+    else
+      full <= fifo_full;
+  end
+
   // Output register
   vtc_clock_gate u_data_gate (
     .clk         (clk),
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
@@ -26,7 +28,8 @@
   input  logic [1:0]      landed_any,
   input  logic            drain_complete,
   input  logic            drain_in_block,
-  input  logic            links_idle,
+  input  logic            links_settled,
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
@@ -329,7 +356,7 @@
       ctl_stopped <= 1'b0;
     end else begin
       ctl_swap <= swap;
-      ctl_stopped <= (state_q == IDLE || state_q == STOPPED) && !any_writeback && links_idle && !drain_in_block;
+      ctl_stopped <= (state_q == IDLE || state_q == STOPPED) && !any_writeback && links_settled && !drain_in_block;
     end
   end
 
diff -ru a/rtl/vtc_stream_in.sv b/rtl/vtc_stream_in.sv
--- a/rtl/vtc_stream_in.sv
+++ b/rtl/vtc_stream_in.sv
@@ -1,7 +1,8 @@
 // The stream-in unit lands beat i of a pass in vector (base + i*stride) mod 8 of the transfer
 // buffer, one cycle after the beat leaves its FIFO. A beat waits while a write-back to that
 // buffer and vector is in flight, or while the drain still has to read the vector. While the tile
-// stops, a landing that has not started and finds its FIFO empty is finished at once.
+// stops, a landing that has not started is finished once its FIFO is empty and its west link has
+// been quiet for 15 cycles.
 module vtc_stream_in #(
   parameter int LANES = 4
 ) (
@@ -16,6 +17,7 @@
   input  logic [2:0]          base,
   input  logic [2:0]          stride,
   input  logic                head_valid,
+  input  logic                west_quiet,
   input  logic                head_last,
   input  logic [16*LANES-1:0] head_data,
   input  logic                transfer_buffer,
@@ -65,7 +67,7 @@
       finished_q <= 1'b0;
     end else if (take) begin
       landed_q <= landed_q + 4'd1;
-    end else if (active && stopping && landed_q == 4'd0 && !head_valid) begin
+    end else if (active && stopping && landed_q == 4'd0 && !head_valid && west_quiet) begin
       finished_q <= 1'b1;
     end
   end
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
@@ -32,7 +33,8 @@
   input  logic [16*LANES-1:0] drain_data,
   output logic                drain_send,
 
-  output logic                links_idle
+  output logic [1:0]          west_quiet,
+  output logic                links_settled
 );
 
   // West pins, registered with no logic in front
@@ -73,7 +75,7 @@
 
   logic [1:0] pass_send;
   logic [1:0] drain_send_channel;
-  logic [1:0] pass_in_block;
+  logic [1:0] channel_settled;
 
   for (genvar channel = 0; channel < 2; channel++) begin : g_channel
     // West FIFO and credit return
@@ -114,15 +116,44 @@
 
     assign w_credit[channel] = credit_q;
 
+    // West quiet time
+    // A beat reaches the FIFO at most four cycles after the credit that it spends leaves us.
+    // Once the FIFO has been empty and no credit has gone out for 15 cycles, nothing is on
+    // its way from a west neighbour that has stopped. The count is clocked only while it
+    // moves, since a busy link keeps it at 0.
+    logic       quiet_clk;
+    logic       quiet_restart;
+    logic [3:0] quiet_q;
+
+    assign quiet_restart = head_valid[channel] || beat_in[channel] || credit_q;
+
+    vtc_clock_gate u_quiet_gate (
+      .clk         (clk),
+      .enable      (!rst_n || (quiet_restart ? quiet_q != 4'd0 : quiet_q != 4'd15)),
+      .test_enable (scan_en),
+      .gated_clk   (quiet_clk)
+    );
+
+    always_ff @(posedge quiet_clk) begin
+      if (!rst_n || quiet_restart)
+        quiet_q <= 4'd0;
+      else
+        quiet_q <= quiet_q + 4'd1;
+    end
+
+    assign west_quiet[channel] = quiet_q == 4'd15;
+
     // East arbitration: a block in progress keeps its channel, and the drain wins a tie
     logic credit_available;
     logic drain_here;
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
@@ -143,7 +174,23 @@
       end
     end
 
-    assign pass_in_block[channel] = in_block_q;
+    // Settled: nothing waits, or a pass-through beat waits for room further east
+    assign channel_settled[channel] = head_valid[channel] ? !land_mode[channel] && !credit_available
+                                                          : !in_block_q;
+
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
 
     // East output register
     logic        output_clk;
@@ -185,7 +232,6 @@
 
   assign drain_send = |drain_send_channel;
 
-  // Nothing in the west registers or FIFOs and no pass-through block open on the east side
-  assign links_idle = !(|head_valid) && !(|pass_in_block);
+  assign links_settled = &channel_settled;
 
 endmodule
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
@@ -106,7 +108,9 @@
   logic [1:0]      landed_any;
   logic            drain_complete;
   logic            drain_in_block;
-  logic            links_idle;
+  logic            links_settled;
+  logic [1:0]      head_valid;
+  logic [1:0]      west_quiet;
   logic            read_buffer;
   logic [2:0]      read_vector_a;
   logic [2:0]      read_vector_b;
@@ -134,6 +138,7 @@
     .ctl_stop            (ctl_stop),
     .ctl_stopped         (ctl_stopped),
     .ctl_swap            (ctl_swap),
+    .configured          (configured),
     .program_write       (program_write),
     .program_index       (program_index),
     .program_word        (program_word),
@@ -146,7 +151,8 @@
     .landed_any          (landed_any),
     .drain_complete      (drain_complete),
     .drain_in_block      (drain_in_block),
-    .links_idle          (links_idle),
+    .links_settled       (links_settled),
+    .head_valid          (head_valid),
     .active              (active),
     .stopping            (stopping),
     .pass_start          (pass_start),
@@ -184,7 +190,6 @@
 
   // Switch
   logic [1:0]       land_take;
-  logic [1:0]       head_valid;
   logic [1:0]       head_last;
   logic [1:0][63:0] head_data;
   logic             drain_request;
@@ -217,7 +222,8 @@
     .drain_in_block (drain_in_block),
     .drain_data     (drain_data),
     .drain_send     (drain_send),
-    .links_idle     (links_idle)
+    .west_quiet     (west_quiet),
+    .links_settled  (links_settled)
   );
 
   // Stream units
@@ -242,6 +248,7 @@
       .base             (land_base[channel]),
       .stride           (land_stride[channel]),
       .head_valid       (head_valid[channel]),
+      .west_quiet       (west_quiet[channel]),
       .head_last        (head_last[channel]),
       .head_data        (head_data[channel][WIDTH-1:0]),
       .transfer_buffer  (!compute_buffer),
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
