diff -ru a/rtl/vtc_cluster.sv b/rtl/vtc_cluster.sv
--- a/rtl/vtc_cluster.sv
+++ b/rtl/vtc_cluster.sv
@@ -94,6 +94,8 @@
   logic [3:0]   east_last;
   logic [255:0] east_data;
   logic [3:0]   east_credit;
+  logic [3:0]   output_holding;
+  logic [1:0]   column5_stopped;
 
   // Links between tiles, index 5r+c for the link east of tile (r, c)
   logic [1:0]   link_valid [10];
@@ -355,6 +357,11 @@
     .error           ({strip_error[10], strip_error[4]})
   );
 
+  // The last column counts as stopped only while no beat waits in its row's output buffers,
+  // so a STOP completes once every beat has left on sout_
+  assign column5_stopped[0] = tile_stopped[5] && !output_holding[0] && !output_holding[1];
+  assign column5_stopped[1] = tile_stopped[11] && !output_holding[2] && !output_holding[3];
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
+    .holding     (output_holding[0])
   );
 
   // Output buffer, cluster channel 1
@@ -820,7 +828,8 @@
     .sout_valid  (sout_valid[1]),
     .sout_last   (sout_last[1]),
     .sout_data   (sout_data[127:64]),
-    .sout_credit (sout_credit[1])
+    .sout_credit (sout_credit[1]),
+    .holding     (output_holding[1])
   );
 
   // Output buffer, cluster channel 2
@@ -835,7 +844,8 @@
     .sout_valid  (sout_valid[2]),
     .sout_last   (sout_last[2]),
     .sout_data   (sout_data[191:128]),
-    .sout_credit (sout_credit[2])
+    .sout_credit (sout_credit[2]),
+    .holding     (output_holding[2])
   );
 
   // Output buffer, cluster channel 3
@@ -850,7 +860,8 @@
     .sout_valid  (sout_valid[3]),
     .sout_last   (sout_last[3]),
     .sout_data   (sout_data[255:192]),
-    .sout_credit (sout_credit[3])
+    .sout_credit (sout_credit[3]),
+    .holding     (output_holding[3])
   );
 
   assign scan_out[9:8] = 2'b00;
diff -ru a/rtl/vtc_controller.sv b/rtl/vtc_controller.sv
--- a/rtl/vtc_controller.sv
+++ b/rtl/vtc_controller.sv
@@ -1,9 +1,11 @@
 // Cluster controller on the core clock. It decodes each access from the ring bridge into a
 // tile request on the strip, a broadcast write or one of its own registers, and answers when
 // a write has been sent or read data has returned. START releases the tiles east to west
-// and then the input buffers. STOP holds the input buffers at a block boundary and then
-// stops the tiles one column at a time, west to east, waiting for each column to report
-// stopped and for the links behind it to drain.
+// and then the input buffers. STOP holds the input buffers at a block boundary, which closes
+// the links into column 0, and then asks every tile to stop at once. A tile finishes a
+// landing empty only on a closed link, and closes its east links once it can send nothing
+// more, so the closure spreads east as the tiles land, compute and drain what is left. The
+// stop is complete once every tile has reported stopped for 16 cycles in a row.
 module vtc_controller (
   input  logic        clk,
   input  logic        reset_n,
@@ -49,9 +51,8 @@
   localparam logic [2:0] STEP_DRAIN = 3'd5;
   localparam logic [2:0] STEP_LINK = 3'd6;
 
-  // A column's ctl_stopped reaches us three registers after its tiles, and a beat that the
-  // input buffers sent just before they held has not yet shown up in it. We ignore the
-  // column's status for this many cycles after raising ctl_stop.
+  // A tile's ctl_stopped reaches us three registers after the tile, and ctl_stop takes as
+  // long to reach it. We ignore the tiles' status for this many cycles after raising ctl_stop.
   localparam logic [3:0] SETTLE_LAST = 4'd7;
 
   logic [1:0]  state;
@@ -60,8 +61,7 @@
   logic [3:0]  count;
   logic [11:0] run_mask;
   logic [15:0] swaps [12];
-  logic [5:0]  column_stopped;
-  logic        current_stopped;
+  logic        all_stopped;
   logic        tile_target;
   logic        broadcast_target;
   logic        control_target;
@@ -146,15 +146,7 @@
   // START and STOP sequencing
   // The input buffers hold from reset until the first START, so no beat reaches a tile
   // before it has been configured.
-  assign column_stopped = tile_stopped[5:0] & tile_stopped[11:6];
-
-  always_comb begin
-    current_stopped = 1'b0;
-    for (int c = 0; c < 6; c++) begin
-      if (column == 3'(c))
-        current_stopped = column_stopped[c];
-    end
-  end
+  assign all_stopped = &tile_stopped;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
@@ -197,8 +189,9 @@
           end
         end
 
-        // The last block may still be on the hop into column 0, whose landing would
-        // close empty if the stop came first. Wait 16 cycles for it.
+        // Wait 16 cycles before asking the tiles to stop. The closed links already keep a
+        // landing from finishing ahead of a block on the hop into column 0; the wait keeps
+        // the STOP timing that the interface gives.
         STEP_LINK: begin
           count <= count + 4'd1;
           if (count == 4'd15) begin
@@ -210,22 +203,21 @@
         STEP_SETTLE: begin
           if (count != SETTLE_LAST) begin
             count <= count + 4'd1;
-          end else if (current_stopped) begin
+          end else if (all_stopped) begin
             step <= STEP_DRAIN;
             count <= '0;
           end
         end
 
+        // Every tile must stay stopped for the whole wait, or the tiles are judged again
         STEP_DRAIN: begin
           count <= count + 4'd1;
-          if (count == 4'd15) begin
-            if (column == 3'd5) begin
-              state <= STATE_STOPPED;
-              step <= STEP_NONE;
-            end else begin
-              column <= column + 3'd1;
-              step <= STEP_SETTLE;
-            end
+          if (!all_stopped) begin
+            step <= STEP_SETTLE;
+            count <= SETTLE_LAST;
+          end else if (count == 4'd15) begin
+            state <= STATE_STOPPED;
+            step <= STEP_NONE;
           end
         end
 
@@ -243,7 +235,7 @@
       end else if (step == STEP_RELEASE && column == 3'(t % 6)) begin
         ctl_run[t] <= run_mask[t];
         ctl_stop[t] <= 1'b0;
-      end else if (step == STEP_SETTLE && column == 3'(t % 6)) begin
+      end else if (step == STEP_SETTLE) begin
         ctl_stop[t] <= 1'b1;
       end
     end
diff -ru a/rtl/vtc_in_buffer.sv b/rtl/vtc_in_buffer.sv
--- a/rtl/vtc_in_buffer.sv
+++ b/rtl/vtc_in_buffer.sv
@@ -3,7 +3,8 @@
 // Behind it a beat goes on into the output register when the FIFO is empty and the tile has
 // a credit, and waits in the nine-entry FIFO otherwise. Every beat that leaves frees an entry
 // and returns a credit to the frame fabric. While hold is asserted the buffer finishes the
-// block it has started toward the tile and then stops at the boundary.
+// block it has started toward the tile and then stops at the boundary. While it holds, the link
+// to the tile is closed: last high with valid low.
 module vtc_in_buffer (
   input  logic        clk,
   input  logic        reset_n,
@@ -104,7 +105,7 @@
       credit_count <= '0;
     end else begin
       tile_valid <= send;
-      tile_last <= send && next_beat[64];
+      tile_last <= send ? next_beat[64] : held;
       if (send)
         in_block <= !next_beat[64];
       credit_count <= credit_count + 4'(tile_credit) - 4'(send);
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
+  output logic        holding
 );
 
   logic        port_credit_q;
@@ -68,6 +71,14 @@
     .empty     (empty)
   );
 
+  // A beat that waits here has not yet left the cluster, so a STOP is not complete
+  always_ff @(posedge clk) begin
+    if (!reset_n)
+      holding <= 1'b0;
+    else
+      holding <= !empty;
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
+  input  logic            links_closed,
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
+      ctl_stopped <= (state_q == IDLE || state_q == STOPPED) && !any_writeback && links_closed && !drain_in_block;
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
+// stops, a landing that has not started is finished once its FIFO is empty and its west link is
+// closed, so no beat can still come for it.
 module vtc_stream_in #(
   parameter int LANES = 4
 ) (
@@ -16,6 +17,7 @@
   input  logic [2:0]          base,
   input  logic [2:0]          stride,
   input  logic                head_valid,
+  input  logic                west_closed,
   input  logic                head_last,
   input  logic [16*LANES-1:0] head_data,
   input  logic                transfer_buffer,
@@ -65,7 +67,7 @@
       finished_q <= 1'b0;
     end else if (take) begin
       landed_q <= landed_q + 4'd1;
-    end else if (active && stopping && landed_q == 4'd0 && !head_valid) begin
+    end else if (active && stopping && landed_q == 4'd0 && !head_valid && west_closed) begin
       finished_q <= 1'b1;
     end
   end
diff -ru a/rtl/vtc_switch.sv b/rtl/vtc_switch.sv
--- a/rtl/vtc_switch.sv
+++ b/rtl/vtc_switch.sv
@@ -1,7 +1,10 @@
 // The switch registers each west channel at the pins and queues it in a four-entry FIFO that a
 // beat falls through when it is empty. In pass-through the FIFO head goes to the east register of
 // the same channel, and in landing mode the stream-in unit takes it. Each east channel is held by
-// one source for a whole block, and the drain wins when both start together.
+// one source for a whole block. When a block ends and the other source has a beat waiting, the
+// other source gets the next block, and the drain wins when both start together on a free channel.
+// A link is closed while it carries last high with valid low: its sender will send no beat on it
+// before the next START. The switch closes an east channel once neither of its sources can send.
 module vtc_switch #(
   parameter int LANES = 4
 ) (
@@ -30,9 +33,12 @@
   input  logic                drain_last,
   input  logic                drain_in_block,
   input  logic [16*LANES-1:0] drain_data,
+  input  logic                drain_done,
   output logic                drain_send,
 
-  output logic                links_idle
+  output logic [1:0]          west_closed,
+  output logic [1:0]          channel_closed,
+  output logic                links_closed
 );
 
   // West pins, registered with no logic in front
@@ -73,7 +79,8 @@
 
   logic [1:0] pass_send;
   logic [1:0] drain_send_channel;
-  logic [1:0] pass_in_block;
+  logic [1:0] pass_closed;
+  logic [1:0] east_closed;
 
   for (genvar channel = 0; channel < 2; channel++) begin : g_channel
     // West FIFO and credit return
@@ -114,15 +121,20 @@
 
     assign w_credit[channel] = credit_q;
 
+    // West link closed: last without valid, after the sender's last beat has reached the FIFO
+    assign west_closed[channel] = reset_done_q && !w_valid_q[channel] && w_last_q[channel];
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
@@ -143,9 +155,29 @@
       end
     end
 
-    assign pass_in_block[channel] = in_block_q;
+    // East closed: the pass-through source has nothing left, since the channel lands or its
+    // west link is closed with the FIFO empty, and the drain sends elsewhere or has finished
+    assign pass_closed[channel] = land_mode[channel] || (west_closed[channel] && !head_valid[channel]);
+    assign east_closed[channel] = pass_closed[channel] && (!drain_here || drain_done);
+
+    // Closed with nothing left: no beat of the program that ran can still reach this tile
+    assign channel_closed[channel] = west_closed[channel] && !head_valid[channel];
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
 
-    // East output register
+    // East output register. Between beats last carries the channel's closure.
     logic        output_clk;
     logic        valid_q;
     logic        last_q;
@@ -154,8 +186,16 @@
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         valid_q <= 1'b0;
+        last_q <= 1'b0;
       end else begin
         valid_q <= send;
+        if (drain_send_channel[channel]) begin
+          last_q <= drain_last;
+        end else if (pass_send[channel]) begin
+          last_q <= head_last[channel];
+        end else begin
+          last_q <= east_closed[channel];
+        end
       end
     end
 
@@ -168,13 +208,6 @@
 
     // Upper bits of a drained beat are low when the tile has fewer than four lanes
     always_ff @(posedge output_clk) begin
-      if (!rst_n) begin
-        last_q <= 1'b0;
-      end else if (drain_owns) begin
-        last_q <= drain_last;
-      end else begin
-        last_q <= head_last[channel];
-      end
       data_q <= drain_owns ? 64'(drain_data) : head_data[channel];
     end
 
@@ -185,7 +218,6 @@
 
   assign drain_send = |drain_send_channel;
 
-  // Nothing in the west registers or FIFOs and no pass-through block open on the east side
-  assign links_idle = !(|head_valid) && !(|pass_in_block);
+  assign links_closed = &channel_closed;
 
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
@@ -61,6 +62,9 @@
   logic [3:0]      lane_overflow;
   logic            overflow_valid_q;
 
+  logic            links_closed;
+  logic [1:0]      channel_closed;
+
   vtc_tile_regs u_regs (
     .clk               (clk),
     .rst_n             (rst_n),
@@ -77,11 +81,13 @@
     .input_valid       (input_valid),
     .result_valid      (result_valid),
     .stopped           (ctl_stopped),
+    .channel_closed    (channel_closed),
     .swap_count        (swap_count),
     .last_error        (last_error),
     .saturate_set      (saturate_set),
     .lane_overflow     (lane_overflow),
     .overflow_valid    (overflow_valid_q),
+    .configured        (configured),
     .program_write     (program_write),
     .program_index     (program_index),
     .program_word      (program_word),
@@ -106,7 +112,9 @@
   logic [1:0]      landed_any;
   logic            drain_complete;
   logic            drain_in_block;
-  logic            links_idle;
+  logic [1:0]      head_valid;
+  logic [1:0]      west_closed;
+  logic            drain_done;
   logic            read_buffer;
   logic [2:0]      read_vector_a;
   logic [2:0]      read_vector_b;
@@ -134,6 +142,7 @@
     .ctl_stop            (ctl_stop),
     .ctl_stopped         (ctl_stopped),
     .ctl_swap            (ctl_swap),
+    .configured          (configured),
     .program_write       (program_write),
     .program_index       (program_index),
     .program_word        (program_word),
@@ -146,7 +155,8 @@
     .landed_any          (landed_any),
     .drain_complete      (drain_complete),
     .drain_in_block      (drain_in_block),
-    .links_idle          (links_idle),
+    .links_closed        (links_closed),
+    .head_valid          (head_valid),
     .active              (active),
     .stopping            (stopping),
     .pass_start          (pass_start),
@@ -184,7 +194,6 @@
 
   // Switch
   logic [1:0]       land_take;
-  logic [1:0]       head_valid;
   logic [1:0]       head_last;
   logic [1:0][63:0] head_data;
   logic             drain_request;
@@ -216,10 +225,16 @@
     .drain_last     (drain_last),
     .drain_in_block (drain_in_block),
     .drain_data     (drain_data),
+    .drain_done     (drain_done),
     .drain_send     (drain_send),
-    .links_idle     (links_idle)
+    .west_closed    (west_closed),
+    .channel_closed (channel_closed),
+    .links_closed   (links_closed)
   );
 
+  // The drain can send nothing more before the next START once the tile is idle or stopped
+  assign drain_done = (state == 2'd0 || state == 2'd3) && !drain_in_block;
+
   // Stream units
   logic [1:0]            land_write;
   logic [1:0][2:0]       land_vector;
@@ -242,6 +257,7 @@
       .base             (land_base[channel]),
       .stride           (land_stride[channel]),
       .head_valid       (head_valid[channel]),
+      .west_closed      (west_closed[channel]),
       .head_last        (head_last[channel]),
       .head_data        (head_data[channel][WIDTH-1:0]),
       .transfer_buffer  (!compute_buffer),
diff -ru a/rtl/vtc_tile_regs.sv b/rtl/vtc_tile_regs.sv
--- a/rtl/vtc_tile_regs.sv
+++ b/rtl/vtc_tile_regs.sv
@@ -1,7 +1,8 @@
 // Configuration requests are registered at the pins and decoded in the next cycle, so a write
 // takes effect, and read data is registered, two cycles after cfg_sel. Program, length and
-// descriptor writes are taken only while the tile is idle or stopped, and any other such write
-// sets ERROR bit 0.
+// descriptor writes are taken only while the tile is idle or stopped, and a LANDk write only
+// once west link k is closed and its FIFO empty, so that it cannot change where a beat that is
+// still to come goes. Any other such write sets ERROR bit 0.
 module vtc_tile_regs (
   input  logic            clk,
   input  logic            rst_n,
@@ -22,12 +23,14 @@
   input  logic [1:0]      input_valid,
   input  logic [1:0]      result_valid,
   input  logic            stopped,
+  input  logic [1:0]      channel_closed,
   input  logic [7:0]      swap_count,
   input  logic [1:0]      last_error,
   input  logic [3:0]      saturate_set,
   input  logic [3:0]      lane_overflow,
   input  logic            overflow_valid,
 
+  output logic            configured,
   output logic            program_write,
   output logic [3:0]      program_index,
   output logic [16:0]     program_word,
@@ -82,17 +85,22 @@
 
   // Write decode
   logic writable;
+  logic channel_ready;
   logic write_request;
   logic configures;
   logic accept;
   logic reject;
 
   assign writable = state == 2'd0 || state == 2'd3;
+  assign channel_ready = address_q == ADDR_LAND0 ? channel_closed[0]
+                       : address_q == ADDR_LAND1 ? channel_closed[1]
+                       : 1'b1;
   assign write_request = rst_n && request_q && write_q;
   assign configures = address_q < ADDR_STATUS;
-  assign accept = write_request && configures && writable;
-  assign reject = write_request && configures && !writable;
+  assign accept = write_request && configures && writable && channel_ready;
+  assign reject = write_request && configures && !(writable && channel_ready);
 
+  assign configured = accept;
   assign program_write = accept && address_q[5:4] == 2'b00;
   assign program_index = address_q[3:0];
   assign program_word = data_q;
