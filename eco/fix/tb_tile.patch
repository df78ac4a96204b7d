--- a/tb/vtc_tile_tb.sv
+++ b/tb/vtc_tile_tb.sv
@@ -132,6 +132,7 @@
   int errors = 0;
   logic finished = 1'b0;
   int unsigned cycle = 0;
+  int unsigned test_first_cycle = 0;
   int unsigned tile_cycle = 0;
   int unsigned link_cycle = 0;
   logic tile_reset_before = 1'b1;
@@ -143,6 +144,8 @@
 
   logic [64:0] send_queue [2][$];
   logic [1:0] sent_last_log [2][$];
+  logic [1:0] west_hold = '0;
+  logic [1:0] west_in_block = '0;
   int sender_credits [2];
   int initial_credits_left [2];
   logic lockstep = 1'b0;
@@ -153,7 +156,7 @@
   int unsigned west_beats [2];
   int unsigned west_credits [2];
 
-  logic [64:0] east_held [2];
+  logic [63:0] east_held [2];
   logic [64:0] expected_beats [2][2][$];
   logic [64:0] received_block [2][$];
   int unsigned block_first_cycle [2];
@@ -186,6 +189,25 @@
   int unsigned landing_beats [2];
   int unsigned period_slots [8];
 
+  // East closure. A closed channel may carry a beat again only after an
+  // event that lets it reopen: a start, a configuration write, a reset or a
+  // west link that the bench opened again.
+  logic [1:0] east_open_block = '0;
+  logic [1:0] east_closed_seen = '0;
+  logic [1:0] east_was_closed = '0;
+  int unsigned east_closed_cycle [2];
+  int unsigned reopen_cycle = 0;
+  logic [1:0] west_was_closed = '0;
+  logic run_before = 1'b0;
+  logic stop_before = 1'b0;
+  logic stopped_before = 1'b0;
+
+  // Beats on channels that a test checks itself, with their cycles
+  logic [1:0] east_logged = '0;
+  logic [64:0] east_log [2][$];
+  int unsigned east_log_cycles [2][$];
+  int unsigned west_log_cycles [2][$];
+
   // The Interface document pins an issue cycle to the pins only where a
   // dropped pass ends, so the script finds the cycle of one operation by
   // dropping passes at successive cycles and keeps it here for later waits.
@@ -265,7 +287,7 @@
   // Monitors, link ends and scoreboards, all at one edge
   always @(posedge clk) begin
     cycle++;
-    if (cycle > WATCHDOG_CYCLES) begin
+    if (cycle - test_first_cycle > WATCHDOG_CYCLES) begin
       note_error("watchdog");
       finish_run();
     end
@@ -290,14 +312,72 @@
       end
     end
 
-    // East last and data hold between beats, from the first cycle after reset
+    // East data holds between beats, from the first cycle after reset.
+    // Between beats e_last carries the channel's closure.
     for (int ch = 0; ch < 2; ch++) begin
-      if (reset_applied && tile_reset_before && e_valid[ch] !== 1'b1
-          && {e_last[ch], e_data[64*ch +: 64]} !== east_held[ch]) begin
-        note_error($sformatf("east %0d last or data changed without a beat", ch));
+      if (reset_applied && tile_reset_before && e_valid[ch] !== 1'b1 && e_data[64*ch +: 64] !== east_held[ch]) begin
+        note_error($sformatf("east %0d data changed without a beat", ch));
       end
-      east_held[ch] = {e_last[ch], e_data[64*ch +: 64]};
+      east_held[ch] = e_data[64*ch +: 64];
+    end
+
+    // Events that let a closed east channel carry beats again
+    if (!rst_n || !link_rst_n || (cfg_sel === 1'b1 && cfg_wr === 1'b1) || (ctl_run === 1'b1 && !run_before)
+        || (ctl_run === 1'b1 && stop_before && ctl_stop !== 1'b1)) begin
+      reopen_cycle = cycle;
+    end
+    for (int ch = 0; ch < 2; ch++) begin
+      logic west_closed;
+      west_closed = w_valid[ch] === 1'b0 && w_last[ch] === 1'b1;
+      if (west_was_closed[ch] && !west_closed) begin
+        reopen_cycle = cycle;
+      end
+      west_was_closed[ch] = west_closed;
+    end
+
+    // A dropped pass ends a drain block without its last beat
+    if ((run_before && ctl_run !== 1'b1) || (run_before && stop_before && ctl_stop !== 1'b1)) begin
+      east_open_block = '0;
+    end
+    run_before = ctl_run === 1'b1;
+    stop_before = ctl_stop === 1'b1;
+
+    // East closure: never inside a block, and no beat after it unless
+    // something reopened the channel. The window of 3 cycles covers the
+    // registered closure that still shows after a reopening.
+    for (int ch = 0; ch < 2; ch++) begin
+      if (!rst_n || !tile_reset_before) begin
+        east_open_block[ch] = 1'b0;
+        east_closed_seen[ch] = 1'b0;
+        east_was_closed[ch] = 1'b0;
+      end else if (e_valid[ch] === 1'b1) begin
+        if (east_closed_seen[ch] && reopen_cycle + 3 < east_closed_cycle[ch]) begin
+          note_error($sformatf("east %0d beat after the channel closed in cycle %0d with nothing to reopen it", ch,
+                               east_closed_cycle[ch]));
+        end
+        east_closed_seen[ch] = 1'b0;
+        east_was_closed[ch] = 1'b0;
+        east_open_block[ch] = e_last[ch] !== 1'b1;
+      end else if (e_last[ch] === 1'b1) begin
+        if (east_open_block[ch]) begin
+          note_error($sformatf("east %0d closed inside a block", ch));
+          east_open_block[ch] = 1'b0;
+        end
+        if (!east_was_closed[ch]) begin
+          east_closed_cycle[ch] = cycle;
+        end
+        east_closed_seen[ch] = 1'b1;
+        east_was_closed[ch] = 1'b1;
+      end else begin
+        east_was_closed[ch] = 1'b0;
+      end
+    end
+
+    // A stopped tile has nothing left to send on either channel
+    if (reset_applied && stopped_before && ctl_stopped === 1'b1 && (e_valid !== 2'b00 || e_last !== 2'b11)) begin
+      note_error($sformatf("ctl_stopped with e_valid %b and e_last %b, expected both channels closed", e_valid, e_last));
     end
+    stopped_before = ctl_stopped === 1'b1;
     tile_reset_before = rst_n;
 
     // Configuration reads return in cycle t+2. Outputs mean nothing until
@@ -426,12 +506,18 @@
           beat = send_queue[ch].pop_front();
           sender_credits[ch]--;
           sent_last_log[ch].push_back({window_open, beat[64]});
+          west_in_block[ch] = !beat[64];
           w_valid[ch] <= 1'b1;
           w_last[ch] <= beat[64];
           w_data[64*ch +: 64] <= beat[63:0];
         end else begin
+          // Closed once nothing more is queued, unless a block is open or
+          // a test holds the channel open for late beats
+          if (!link_rst_n) begin
+            west_in_block[ch] = 1'b0;
+          end
           w_valid[ch] <= 1'b0;
-          w_last[ch] <= 1'b0;
+          w_last[ch] <= link_rst_n && send_queue[ch].size() == 0 && !west_in_block[ch] && !west_hold[ch];
         end
       end
       raw_beat = '0;
@@ -439,6 +525,9 @@
 
     // Pass-through latency, west pin to east pin
     for (int ch = 0; ch < 2; ch++) begin
+      if (east_logged[ch] && w_valid[ch] === 1'b1 && rst_n) begin
+        west_log_cycles[ch].push_back(cycle);
+      end
       if (latency_check[ch] && w_valid[ch] === 1'b1 && rst_n) begin
         west_beat_cycles[ch].push_back(cycle);
       end
@@ -497,11 +586,17 @@
             block_prompt[ch] = 1'b0;
           end
           received_block[ch].push_back({e_last[ch], e_data[64*ch +: 64]});
+          if (east_logged[ch]) begin
+            east_log[ch].push_back({e_last[ch], e_data[64*ch +: 64]});
+            east_log_cycles[ch].push_back(cycle);
+          end
           if (e_last[ch] === 1'b1) begin
             if (window_open) begin
               measure_transfer(block_first_cycle[ch], cycle, received_block[ch].size());
             end
-            score_block(ch, cycle - block_first_cycle[ch] + 1 != received_block[ch].size() && block_prompt[ch]);
+            if (!east_logged[ch]) begin
+              score_block(ch, cycle - block_first_cycle[ch] + 1 != received_block[ch].size() && block_prompt[ch]);
+            end
             received_block[ch].delete();
           end
         end
@@ -566,6 +661,1026 @@
     return read_requests.size() == 0 && read_checks.size() == 0;
   endfunction
 
+  // Tests written in the bench
+  task automatic write_register(logic [5:0] address, logic [31:0] value);
+    cfg_sel <= 1'b1;
+    cfg_wr <= 1'b1;
+    cfg_addr <= address;
+    cfg_wdata <= value;
+    @(negedge clk);
+    cfg_sel <= 1'b0;
+    cfg_wr <= 1'b0;
+  endtask
+
+  // One lane of a MUL with write-back
+  function automatic logic [15:0] product_written(logic [15:0] a, logic [15:0] b, int shift);
+    longint value;
+    value = longint'($signed(a)) * longint'($signed(b));
+    if (shift > 0) begin
+      value = (value + (64'sd1 <<< (shift - 1))) >>> shift;
+    end
+    if (value > 32767) begin
+      return 16'h7FFF;
+    end
+    if (value < -32768) begin
+      return 16'h8000;
+    end
+    return value[15:0];
+  endfunction
+
+  function automatic int find_east_beat(int ch, logic [64:0] beat);
+    foreach (east_log[ch][i]) begin
+      if (east_log[ch][i] === beat) begin
+        return i;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int first_beat_from(int ch, int unsigned from_cycle);
+    foreach (east_log_cycles[ch][i]) begin
+      if (east_log_cycles[ch][i] >= from_cycle) begin
+        return i;
+      end
+    end
+    return east_log[ch].size();
+  endfunction
+
+  function automatic int blocks_ended(int ch, int first);
+    int count;
+    count = 0;
+    for (int i = first; i < east_log[ch].size(); i++) begin
+      if (east_log[ch][i][64] === 1'b1) begin
+        count++;
+      end
+    end
+    return count;
+  endfunction
+
+  // The tile lands nothing, so its program runs and drains four vectors onto
+  // east 1 in every pass, against a receiver that returns each credit 4
+  // cycles after the beat. A 2-beat block then arrives on west 1, which
+  // passes through to the same channel.
+  task automatic test_arbitration();
+    localparam logic [31:0] MUL_WRITEBACK = 32'h0000_5888;
+    localparam int SHIFT = 12;
+    localparam int PASS_WAIT = 2000;
+    localparam int DRAINS_AFTER = 3;
+    localparam int DRAIN_WAIT = 500;
+    logic [64:0] pass_beats [2];
+    logic [64:0] drained [$];
+    int unsigned first_swap;
+    int unsigned arrival;
+    int unsigned pass_cycle;
+    int pass_index;
+    int drain_blocks;
+    int pass_blocks;
+    int early_drains;
+    int waited;
+    int i;
+
+    pass_beats[0] = {1'b0, 64'hC3A5_0F1E_2D3C_4B5A};
+    pass_beats[1] = {1'b1, 64'h5A4B_3C2D_1E0F_A5C3};
+
+    repeat (3) @(negedge clk);
+    rst_n <= 1'b1;
+    link_rst_n <= 1'b1;
+    repeat (INITIAL_WAIT + FIFO_DEPTH + 4) @(negedge clk);
+
+    // MUL v0, v1 into v2, no landing, drain v0 to v3 onto east 1
+    write_register(6'h00, MUL_WRITEBACK);
+    write_register(6'h10, 32'd1);
+    write_register(6'h11, 32'h0);
+    write_register(6'h12, 32'h0);
+    write_register(6'h13, 32'h0000_1084);
+    credit_delay[1] = 4;
+    east_logged = 2'b11;
+    first_swap = swap_count;
+    ctl_run <= 1'b1;
+    repeat (100) @(negedge clk);
+
+    // Pass-through block on west 1
+    send_queue[1].push_back(pass_beats[0]);
+    send_queue[1].push_back(pass_beats[1]);
+    waited = 0;
+    while (west_log_cycles[1].size() < 2 && waited < WAIT_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (west_log_cycles[1].size() < 2) begin
+      note_error("the west 1 sender did not send its block");
+      return;
+    end
+    arrival = west_log_cycles[1][0];
+    $display("cycle %0d: west 1 block on the pins", arrival);
+
+    waited = 0;
+    while (find_east_beat(1, pass_beats[1]) < 0 && waited < PASS_WAIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    pass_index = find_east_beat(1, pass_beats[0]);
+    if (find_east_beat(1, pass_beats[1]) < 0) begin
+      note_error($sformatf("the west 1 block has waited %0d cycles while %0d drain blocks went out on east 1 (west 1 sender holds %0d credits)",
+                           cycle - arrival, blocks_ended(1, first_beat_from(1, arrival + 2)),
+                           sender_credits[1]));
+    end else begin
+      pass_cycle = east_log_cycles[1][pass_index];
+      $display("cycle %0d: west 1 block on east 1, %0d cycles after it arrived", pass_cycle, pass_cycle - arrival);
+      waited = 0;
+      while (blocks_ended(1, pass_index + 2) < DRAINS_AFTER && waited < DRAIN_WAIT) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (blocks_ended(1, pass_index + 2) < DRAINS_AFTER) begin
+        note_error($sformatf("only %0d drain blocks on east 1 in the %0d cycles after the pass-through block",
+                             blocks_ended(1, pass_index + 2), DRAIN_WAIT));
+      end
+    end
+
+    // Stop, then every FIFO empty
+    ctl_stop <= 1'b1;
+    waited = 0;
+    while (ctl_stopped !== 1'b1 && waited < WAIT_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ctl_stopped !== 1'b1) begin
+      note_error($sformatf("ctl_stopped still low %0d cycles after ctl_stop", WAIT_LIMIT));
+    end
+    repeat (8) @(negedge clk);
+    if (find_east_beat(1, pass_beats[0]) >= 0 && pass_index < 0) begin
+      $display("cycle %0d: west 1 block on east 1 only after ctl_stop", east_log_cycles[1][find_east_beat(1, pass_beats[0])]);
+    end
+    if (sender_credits[1] != FIFO_DEPTH) begin
+      note_error($sformatf("west 1 sender holds %0d of %0d credits after the stop", sender_credits[1], FIFO_DEPTH));
+    end
+    if (east_log[0].size() != 0) begin
+      note_error($sformatf("%0d beats on east 0, which no source drives", east_log[0].size()));
+    end
+
+    // Each east 1 block is the whole pass-through block or a whole drain
+    // block. A drain block holds v0 to v3, where v2 is the product of v0 and
+    // v1, and repeats the block two before it because v0, v1 and v3 of
+    // either buffer are never written.
+    drain_blocks = 0;
+    pass_blocks = 0;
+    early_drains = 0;
+    i = 0;
+    while (i < east_log[1].size() && !finished) begin
+      int last_index;
+      int length;
+      last_index = i;
+      while (last_index < east_log[1].size() - 1 && east_log[1][last_index][64] !== 1'b1) begin
+        last_index++;
+      end
+      length = last_index - i + 1;
+      if (east_log[1][last_index][64] !== 1'b1) begin
+        note_error($sformatf("east 1 stopped inside a block of %0d beats", length));
+      end
+      if (east_log[1][i] === pass_beats[0]) begin
+        pass_blocks++;
+        if (length != 2 || east_log[1][i + 1] !== pass_beats[1]) begin
+          note_error($sformatf("pass-through block from cycle %0d has %0d beats, starting %h %h", east_log_cycles[1][i],
+                               length, east_log[1][i], east_log[1][i + 1]));
+        end
+      end else begin
+        if (pass_blocks == 0 && east_log_cycles[1][i] >= arrival + 2) begin
+          early_drains++;
+        end
+        for (int k = i; k <= last_index; k++) begin
+          if (east_log[1][k][63:0] === pass_beats[0][63:0] || east_log[1][k][63:0] === pass_beats[1][63:0]) begin
+            note_error($sformatf("pass-through beat %h inside the drain block from cycle %0d", east_log[1][k],
+                                 east_log_cycles[1][i]));
+          end
+        end
+        if (length != 4) begin
+          note_error($sformatf("drain block from cycle %0d has %0d beats, not 4", east_log_cycles[1][i], length));
+        end else begin
+          for (int lane = 0; lane < 4; lane++) begin
+            logic [15:0] expected;
+            expected = product_written(east_log[1][i][16*lane +: 16], east_log[1][i + 1][16*lane +: 16], SHIFT);
+            if (!$isunknown(east_log[1][i + 2][16*lane +: 16]) && east_log[1][i + 2][16*lane +: 16] !== expected) begin
+              note_error($sformatf("drain block from cycle %0d: lane %0d of v2 is %h, expected %h", east_log_cycles[1][i],
+                                   lane, east_log[1][i + 2][16*lane +: 16], expected));
+            end
+          end
+          for (int k = 0; k < 4; k++) begin
+            drained.push_back(east_log[1][i + k]);
+          end
+          if (drained.size() > 8) begin
+            for (int k = 0; k < 4; k++) begin
+              if (drained[drained.size() - 4 + k] !== drained[drained.size() - 12 + k]) begin
+                note_error($sformatf("drain block from cycle %0d differs from the block two before it in beat %0d",
+                                     east_log_cycles[1][i], k));
+              end
+            end
+          end
+        end
+        drain_blocks++;
+      end
+      i = last_index + 1;
+    end
+    $display("east 1: %0d drain blocks and %0d pass-through blocks, %0d swaps", drain_blocks, pass_blocks,
+             swap_count - first_swap);
+    if (pass_blocks != 1) begin
+      note_error($sformatf("the pass-through block came out %0d times", pass_blocks));
+    end
+    if (pass_blocks > 0 && early_drains > 1) begin
+      note_error($sformatf("%0d drain blocks started on east 1 after the west 1 block could leave, at most 1 may",
+                           early_drains));
+    end
+    if (drain_blocks != int'(swap_count - first_swap) - 1) begin
+      note_error($sformatf("%0d drain blocks for %0d passes, expected one fewer than the passes", drain_blocks,
+                           swap_count - first_swap));
+    end
+  endtask
+
+  // The monitor still times the answer, and under mask 0 the value is left
+  // to the caller
+  task automatic read_register(logic [5:0] address, output logic [31:0] value);
+    read_requests.push_back('{address: address, expected: 32'h0, mask: 32'h0, probe: 1'b0, tag: 16'h0});
+    cfg_sel <= 1'b1;
+    cfg_wr <= 1'b0;
+    cfg_addr <= address;
+    @(negedge clk);
+    cfg_sel <= 1'b0;
+    @(negedge clk);
+    value = cfg_rdata;
+    if (cfg_rvalid !== 1'b1) begin
+      note_error($sformatf("no read data for address %h", address));
+    end
+  endtask
+
+  // Beat k of the drained block for landed block n: v0, v1, the product in
+  // v2 and v3, with last on the fourth beat
+  function automatic logic [64:0] result_beat(logic [64:0] sent [$], int n, int k, int shift);
+    logic [63:0] product;
+    if (k != 2) begin
+      return {k == 3, sent[4*n + k][63:0]};
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      product[16*lane +: 16] = product_written(sent[4*n][16*lane +: 16], sent[4*n + 1][16*lane +: 16], shift);
+    end
+    return {1'b0, product};
+  endfunction
+
+  function automatic void check_drained(logic [64:0] sent [$], int blocks, int shift);
+    if (east_log[0].size() != 4 * blocks) begin
+      note_error($sformatf("%0d beats on east 0, expected %0d drained blocks of 4", east_log[0].size(), blocks));
+    end
+    for (int i = 0; i < east_log[0].size() && i < 4 * blocks; i++) begin
+      if (east_log[0][i] !== result_beat(sent, i / 4, i % 4, shift)) begin
+        note_error($sformatf("drained block %0d, beat %0d from cycle %0d is %h, expected %h", i / 4, i % 4,
+                             east_log_cycles[0][i], east_log[0][i], result_beat(sent, i / 4, i % 4, shift)));
+      end
+    end
+  endfunction
+
+  function automatic void queue_block(ref logic [64:0] sent [$]);
+    for (int k = 0; k < 4; k++) begin
+      logic [64:0] beat;
+      beat = {k == 3, $urandom, $urandom};
+      sent.push_back(beat);
+      send_queue[0].push_back(beat);
+    end
+  endfunction
+
+  task automatic wait_stopped(int limit, string what);
+    int waited;
+    waited = 0;
+    while (ctl_stopped !== 1'b1 && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ctl_stopped !== 1'b1) begin
+      note_error($sformatf("ctl_stopped still low %0d cycles after %s", limit, what));
+    end
+  endtask
+
+  // The tile lands four vectors on west 0, multiplies v0 by v1 into v2 and
+  // drains v0 to v3 onto east 0. Once it has stopped, one block is sent with
+  // ctl_run and ctl_stop still 1, then a descriptor write and another block.
+  task automatic test_stopped_lands();
+    localparam logic [31:0] MUL_WRITEBACK = 32'h0000_5888;
+    localparam logic [31:0] LAND_FOUR = 32'h0000_1084;
+    localparam logic [31:0] DRAIN_EAST0 = 32'h0000_0084;
+    localparam int SHIFT = 12;
+    localparam int RUN_BLOCKS = 3;
+    localparam int BLOCK_LIMIT = 200;
+    localparam int HOLD = 300;
+    localparam logic [31:0] FIRST_PASS = 32'h0000_0115;
+    logic [64:0] sent [$];
+    logic [31:0] status;
+    logic [31:0] stopped_status;
+    int unsigned first_swap;
+    int unsigned stopped_swaps;
+    int unsigned first_arrival;
+    int unsigned last_arrival;
+    int arrival_index;
+    int drained_before;
+    int waited;
+    bit seen_stopping;
+    bit stopped_fell;
+
+    repeat (3) @(negedge clk);
+    rst_n <= 1'b1;
+    link_rst_n <= 1'b1;
+    for (int ch = 0; ch < 2; ch++) begin
+      credit_mode[ch] = CREDIT_PROMPT;
+      credit_delay[ch] = 2;
+    end
+    repeat (INITIAL_WAIT + FIFO_DEPTH + 4) @(negedge clk);
+
+    write_register(6'h00, MUL_WRITEBACK);
+    write_register(6'h10, 32'd1);
+    write_register(6'h11, LAND_FOUR);
+    write_register(6'h12, 32'h0);
+    write_register(6'h13, DRAIN_EAST0);
+    east_logged = 2'b11;
+    first_swap = swap_count;
+    ctl_run <= 1'b1;
+
+    // A few passes, then a stop with the FIFOs empty
+    for (int n = 0; n < RUN_BLOCKS; n++) begin
+      queue_block(sent);
+    end
+    waited = 0;
+    while ((east_log[0].size() < 4 * (RUN_BLOCKS - 1) || send_queue[0].size() > 0 || sender_credits[0] != FIFO_DEPTH)
+           && waited < WAIT_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (east_log[0].size() < 4 * (RUN_BLOCKS - 1)) begin
+      note_error($sformatf("%0d beats on east 0 while running, expected %0d drained blocks", east_log[0].size(),
+                           RUN_BLOCKS - 1));
+      return;
+    end
+    ctl_stop <= 1'b1;
+    wait_stopped(WAIT_LIMIT, "ctl_stop");
+    read_register(6'h14, stopped_status);
+    $display("cycle %0d: stopped, STATUS %h", cycle, stopped_status);
+    if ((stopped_status & 32'hFFFF_00FB) != 32'h83 || stopped_status[15:8] != 8'(swap_count - first_swap)) begin
+      note_error($sformatf("STATUS %h after the stop, expected stopped with no input or results and %0d swaps",
+                           stopped_status, swap_count - first_swap));
+    end
+    check_drained(sent, RUN_BLOCKS, SHIFT);
+
+    // A block for the stopped tile, with no configuration write since it stopped
+    repeat (20) @(negedge clk);
+    stopped_swaps = swap_count;
+    drained_before = east_log[0].size();
+    arrival_index = west_log_cycles[0].size();
+    queue_block(sent);
+    seen_stopping = 1'b0;
+    stopped_fell = 1'b0;
+    waited = 0;
+    while (east_log[0].size() < drained_before + 4 && waited < BLOCK_LIMIT) begin
+      read_register(6'h14, status);
+      waited += 2;
+      if (status[1:0] == 2'd2) begin
+        seen_stopping = 1'b1;
+      end
+      if (status[1:0] != 2'd2 && status[1:0] != 2'd3) begin
+        note_error($sformatf("STATUS %h while the stopped tile takes a block", status));
+      end
+      if (ctl_stopped !== 1'b1) begin
+        stopped_fell = 1'b1;
+      end
+    end
+    if (east_log[0].size() < drained_before + 4) begin
+      note_error($sformatf("block sent to the stopped tile not drained in %0d cycles: STATUS %h, west 0 sender holds %0d of %0d credits",
+                           BLOCK_LIMIT, status, sender_credits[0], FIFO_DEPTH));
+      return;
+    end
+    first_arrival = west_log_cycles[0][arrival_index];
+    last_arrival = west_log_cycles[0][arrival_index + 3];
+    $display("cycles %0d to %0d: block on west 0 of the stopped tile, drained from cycle %0d", first_arrival,
+             last_arrival, east_log_cycles[0][drained_before]);
+    wait_stopped(BLOCK_LIMIT, "the block was drained");
+    read_register(6'h14, status);
+    $display("cycle %0d: stopped again, STATUS %h, %0d swaps", cycle, status, swap_count - stopped_swaps);
+    for (int i = stopped_swaps; i < swap_count; i++) begin
+      $display("  swap in cycle %0d", swap_cycles[i]);
+    end
+    if (!seen_stopping) begin
+      note_error("STATUS never read state 2 while the stopped tile landed and drained the block");
+    end
+    if (!stopped_fell) begin
+      note_error("ctl_stopped stayed 1 while the stopped tile landed and drained the block");
+    end
+
+    // The stopping pass starts without a swap, and the landing, the program
+    // and the drain each end a pass with one. No start came, so STATUS keeps
+    // counting.
+    if (swap_count - stopped_swaps != 3) begin
+      note_error($sformatf("%0d swaps for the block landed while stopped, expected 3", swap_count - stopped_swaps));
+    end else if (swap_cycles[stopped_swaps] <= last_arrival + 2) begin
+      note_error($sformatf("swap in cycle %0d, before the block's last beat from cycle %0d could land",
+                           swap_cycles[stopped_swaps], last_arrival));
+    end
+    if (status[15:0] != {stopped_status[15:8] + 8'd3, 5'b10000, !stopped_status[2], 2'd3}) begin
+      note_error($sformatf("STATUS %h after the block, expected %h", status,
+                           {stopped_status[15:8] + 8'd3, 5'b10000, !stopped_status[2], 2'd3}));
+    end
+    check_drained(sent, RUN_BLOCKS + 1, SHIFT);
+
+    // A descriptor write while stopped, then a block that must wait
+    write_register(6'h11, LAND_FOUR);
+    repeat (4) @(negedge clk);
+    stopped_swaps = swap_count;
+    drained_before = east_log[0].size();
+    queue_block(sent);
+    repeat (8) @(negedge clk);
+    waited = 0;
+    while (waited < HOLD) begin
+      read_register(6'h14, status);
+      waited += 2;
+      if (status[1:0] != 2'd3 || ctl_stopped !== 1'b0) begin
+        note_error($sformatf("STATUS %h and ctl_stopped %b with a block in the west 0 FIFO after a descriptor write, expected state 3 and 0",
+                             status, ctl_stopped));
+        break;
+      end
+    end
+    if (east_log[0].size() != drained_before || swap_count != stopped_swaps || sender_credits[0] != 0) begin
+      note_error($sformatf("block sent after a descriptor write was taken while stopped: %0d east 0 beats, %0d swaps, west 0 sender holds %0d credits",
+                           east_log[0].size() - drained_before, swap_count - stopped_swaps, sender_credits[0]));
+    end
+    if (errors > 0) begin
+      return;
+    end
+
+    // The restart lands it in its first pass, after which B is the compute
+    // buffer and holds it (STATUS 0115, with one swap)
+    ctl_stop <= 1'b0;
+    waited = 0;
+    while (swap_count == stopped_swaps && waited < BLOCK_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (swap_count == stopped_swaps) begin
+      note_error($sformatf("no swap in the %0d cycles after the restart", BLOCK_LIMIT));
+      return;
+    end
+    read_register(6'h14, status);
+    $display("cycle %0d: first swap after the restart, STATUS %h", cycle, status);
+    if (status != FIRST_PASS || sender_credits[0] != FIFO_DEPTH) begin
+      note_error($sformatf("STATUS %h and %0d west 0 credits after the first pass of the restart, expected %h and %0d",
+                           status, sender_credits[0], FIRST_PASS, FIFO_DEPTH));
+    end
+
+    // One more block, then a stop, drains both
+    queue_block(sent);
+    waited = 0;
+    while (east_log[0].size() < drained_before + 4 && waited < BLOCK_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (east_log[0].size() < drained_before + 4) begin
+      note_error($sformatf("block landed by the restart not drained in %0d cycles", BLOCK_LIMIT));
+    end
+    ctl_stop <= 1'b1;
+    wait_stopped(WAIT_LIMIT, "the last ctl_stop");
+    repeat (4) @(negedge clk);
+    check_drained(sent, RUN_BLOCKS + 3, SHIFT);
+    if (east_log[1].size() != 0) begin
+      note_error($sformatf("%0d beats on east 1, which no source drives", east_log[1].size()));
+    end
+    if (ctl_error !== 1'b0) begin
+      note_error("ctl_error is set");
+    end
+  endtask
+
+  // Lane products of two landed vectors, as the program writes them into v2
+  function automatic logic [63:0] vector_product(logic [63:0] a, logic [63:0] b, int shift);
+    logic [63:0] product;
+    for (int lane = 0; lane < 4; lane++) begin
+      product[16*lane +: 16] = product_written(a[16*lane +: 16], b[16*lane +: 16], shift);
+    end
+    return product;
+  endfunction
+
+  // A read whose value the test compares under a mask
+  task automatic expect_register(logic [5:0] address, logic [31:0] expected, logic [31:0] mask, string what);
+    logic [31:0] value;
+    read_register(address, value);
+    if ((value & mask) !== (expected & mask)) begin
+      note_error($sformatf("%s: address %h read %h, expected %h under mask %h", what, address, value, expected, mask));
+    end
+  endtask
+
+  // A start from idle, or a restart from stopped
+  task automatic start_tile();
+    if (ctl_run !== 1'b1) begin
+      ctl_run <= 1'b1;
+    end
+    ctl_stop <= 1'b0;
+    @(negedge clk);
+  endtask
+
+  task automatic wait_state(logic [1:0] state, int limit, string what);
+    logic [31:0] status;
+    int waited;
+    waited = 0;
+    do begin
+      read_register(6'h14, status);
+      waited += 2;
+    end while (status[1:0] != state && waited < limit);
+    if (status[1:0] != state) begin
+      note_error($sformatf("%s: STATUS %h %0d cycles on, expected state %0d", what, status, waited, state));
+    end
+  endtask
+
+  // The first pair lands in pass 1 of a start. The stop comes in pass 2,
+  // whose landings have not started, with both links open. West j sends its
+  // beat, and west k stays open and empty for OPEN_WAIT cycles before its
+  // beat comes. Pass 2 must wait for it and land the pair, so the stop
+  // drains both pairs and their products in 4 passes.
+  task automatic late_block(int k);
+    localparam int SHIFT = 12;
+    localparam int OPEN_WAIT = 250;
+    localparam int STOP_LIMIT = 300;
+    logic [63:0] pairs [2][2];
+    int unsigned first_swap;
+    int unsigned late_cycle;
+    int first;
+    int waited;
+    int j;
+
+    j = 1 - k;
+    first = east_log[0].size();
+    first_swap = swap_count;
+    for (int n = 0; n < 2; n++) begin
+      for (int ch = 0; ch < 2; ch++) begin
+        pairs[n][ch] = {$urandom, $urandom};
+      end
+    end
+
+    // First pair, then the stop in pass 2
+    west_hold = 2'b11;
+    start_tile();
+    send_queue[0].push_back({1'b1, pairs[0][0]});
+    send_queue[1].push_back({1'b1, pairs[0][1]});
+    wait_swaps(1, 100);
+    ctl_stop <= 1'b1;
+    repeat (20) @(negedge clk);
+    send_queue[j].push_back({1'b1, pairs[1][j]});
+    west_hold[j] = 1'b0;
+
+    // West k open and empty: no swap, not stopped, east 0 open for the
+    // drain and east 1 closed, since it lands and no drain uses it
+    waited = 0;
+    while (waited < OPEN_WAIT && !finished) begin
+      @(negedge clk);
+      waited++;
+      if (swap_count != first_swap + 1 || ctl_stopped !== 1'b0 || e_valid !== 2'b00 || e_last !== 2'b10) begin
+        note_error($sformatf("west %0d late: after %0d cycles open, %0d swaps, ctl_stopped %b, e_valid %b and e_last %b, expected 1 swap, 0, 00 and 10",
+                             k, waited, swap_count - first_swap, ctl_stopped, e_valid, e_last));
+        return;
+      end
+    end
+    expect_register(6'h14, 32'h0000_0102, 32'h0000_FF83, $sformatf("west %0d late, link open", k));
+    if (sender_credits[k] != FIFO_DEPTH) begin
+      note_error($sformatf("west %0d late: sender holds %0d credits before its beat", k, sender_credits[k]));
+    end
+
+    // The late beat, and the link closes behind it
+    late_cycle = cycle;
+    send_queue[k].push_back({1'b1, pairs[1][k]});
+    west_hold[k] = 1'b0;
+    waited = 0;
+    while ((ctl_stopped !== 1'b1 || east_log[0].size() < first + 6) && waited < STOP_LIMIT) begin
+      @(negedge clk);
+      waited++;
+    end
+    if (ctl_stopped !== 1'b1) begin
+      note_error($sformatf("west %0d late: ctl_stopped still low %0d cycles after the late beat", k, STOP_LIMIT));
+    end
+    repeat (4) @(negedge clk);
+    expect_register(6'h14, 32'h0000_0483, 32'h0000_FFFF, $sformatf("west %0d late, stopped", k));
+    if (swap_count - first_swap != 4) begin
+      note_error($sformatf("west %0d late: %0d swaps, expected 4", k, swap_count - first_swap));
+    end else if (swap_cycles[first_swap + 1] <= late_cycle) begin
+      note_error($sformatf("west %0d late: pass 2 swapped in cycle %0d, before the late beat was queued in cycle %0d",
+                           k, swap_cycles[first_swap + 1], late_cycle));
+    end
+
+    // Both pairs drained as without the stop
+    if (east_log[0].size() != first + 6) begin
+      note_error($sformatf("west %0d late: %0d beats on east 0 after the start, expected two drained blocks of 3", k,
+                           east_log[0].size() - first));
+      return;
+    end
+    for (int n = 0; n < 2; n++) begin
+      for (int i = 0; i < 3; i++) begin
+        logic [64:0] expected;
+        expected = {i == 2, i == 2 ? vector_product(pairs[n][0], pairs[n][1], SHIFT) : pairs[n][i]};
+        if (east_log[0][first + 3*n + i] !== expected) begin
+          note_error($sformatf("west %0d late: drained block %0d, beat %0d is %h, expected %h", k, n, i,
+                               east_log[0][first + 3*n + i], expected));
+        end
+      end
+    end
+  endtask
+
+  // As above, but west k closes with no beat after OPEN_WAIT cycles. The
+  // landing then finishes empty at once, and the tile stops after draining
+  // the first pair, in 3 passes.
+  task automatic closed_empty(int k);
+    localparam int SHIFT = 12;
+    localparam int OPEN_WAIT = 250;
+    localparam int SWAP_LIMIT = 8;
+    localparam int STOP_LIMIT = 60;
+    logic [63:0] pair [2];
+    int unsigned first_swap;
+    int unsigned close_cycle;
+    int first;
+    int waited;
+
+    first = east_log[0].size();
+    first_swap = swap_count;
+    pair[0] = {$urandom, $urandom};
+    pair[1] = {$urandom, $urandom};
+    west_hold = 2'b11;
+    start_tile();
+    send_queue[0].push_back({1'b1, pair[0]});
+    send_queue[1].push_back({1'b1, pair[1]});
+    wait_swaps(1, 100);
+    ctl_stop <= 1'b1;
+    repeat (20) @(negedge clk);
+    west_hold[1 - k] = 1'b0;
+
+    waited = 0;
+    while (waited < OPEN_WAIT && !finished) begin
+      @(negedge clk);
+      waited++;
+      if (swap_count != first_swap + 1 || ctl_stopped !== 1'b0) begin
+        note_error($sformatf("west %0d closes empty: after %0d cycles open, %0d swaps and ctl_stopped %b, expected 1 swap and 0",
+                             k, waited, swap_count - first_swap, ctl_stopped));
+        return;
+      end
+    end
+    expect_register(6'h14, 32'h0000_0102, 32'h0000_FF83, $sformatf("west %0d closes empty, link open", k));
+
+    // Closed with the FIFO empty
+    close_cycle = cycle;
+    west_hold[k] = 1'b0;
+    wait_swaps(1, SWAP_LIMIT);
+    wait_stopped(STOP_LIMIT, $sformatf("west %0d closed empty", k));
+    repeat (4) @(negedge clk);
+    $display("cycle %0d: west %0d closed in cycle %0d, landing finished with a swap in cycle %0d", cycle, k,
+             close_cycle, swap_cycles[first_swap + 1]);
+    expect_register(6'h14, 32'h0000_0387, 32'h0000_FFFF, $sformatf("west %0d closed empty, stopped", k));
+    if (swap_count - first_swap != 3) begin
+      note_error($sformatf("west %0d closed empty: %0d swaps, expected 3", k, swap_count - first_swap));
+    end
+    if (east_log[0].size() != first + 3 || east_log[0][first] !== {1'b0, pair[0]} || east_log[0][first + 1] !== {1'b0, pair[1]}
+        || east_log[0][first + 2] !== {1'b1, vector_product(pair[0], pair[1], SHIFT)}) begin
+      note_error($sformatf("west %0d closed empty: %0d beats on east 0 after the start, expected the pair and its product",
+                           k, east_log[0].size() - first));
+    end
+  endtask
+
+  // A configuration write that must be taken, or dropped with ERROR bit 0
+  // and the register left as it was
+  task automatic write_taken(logic [5:0] address, logic [31:0] value, logic [31:0] mask, string what);
+    write_register(address, value);
+    repeat (3) @(negedge clk);
+    expect_register(address, value, mask, what);
+    expect_register(6'h15, 32'h0, 32'h7, what);
+  endtask
+
+  task automatic write_dropped(logic [5:0] address, logic [31:0] value, logic [31:0] kept, logic [31:0] mask, string what);
+    write_register(address, value);
+    repeat (3) @(negedge clk);
+    if (ctl_error !== 1'b1) begin
+      note_error($sformatf("%s: ctl_error low after a write to address %h", what, address));
+    end
+    expect_register(6'h15, 32'h1, 32'h7, what);
+    expect_register(address, kept, mask, what);
+    write_register(6'h15, 32'h1);
+    repeat (3) @(negedge clk);
+  endtask
+
+  // PROG, PLEN, DRAIN and the LAND of a closed channel, with values that
+  // differ between the two variants
+  task automatic other_writes(logic [5:0] other_land, int variant, string what);
+    write_taken(6'h00, 32'h0000_8008 + 32'(variant), 32'h1FFFF, what);
+    write_taken(6'h10, 32'd2 + 32'(variant), 32'h1F, what);
+    write_taken(6'h13, 32'h0000_1090 + 32'(variant), 32'h1FFF, what);
+    write_taken(other_land, 32'h0000_0090 + 32'(variant), 32'h1FFF, what);
+  endtask
+
+  // An idle tile with west k open, then with a beat held in FIFO k for want
+  // of east credit. LANDk writes are dropped until the link is closed and the
+  // FIFO empty, while the other registers take theirs. West k must pass
+  // through, so the LAND values written for the other channel are
+  // pass-through ones.
+  task automatic idle_writes(int k, logic [31:0] landing);
+    localparam int STOP_LIMIT = 20;
+    logic [5:0] land;
+    logic [5:0] other_land;
+    logic [31:0] kept;
+    logic [64:0] beats [$];
+    string what;
+    int first;
+
+    land = 6'h11 + 6'(k);
+    other_land = 6'h12 - 6'(k);
+    read_register(land, kept);
+    first = east_log[k].size();
+
+    // Open and empty
+    what = $sformatf("idle, west %0d open", k);
+    west_hold[k] = 1'b1;
+    west_hold[1 - k] = 1'b0;
+    repeat (4) @(negedge clk);
+    expect_register(6'h14, 32'h0, 32'h83, what);
+    write_dropped(land, landing, kept, 32'h1FFF, what);
+    other_writes(other_land, 0, what);
+
+    // A block of 4 spends the receiver's credits, and the single beat after
+    // it waits in the FIFO behind a closed link
+    what = $sformatf("idle, west %0d holding a beat", k);
+    credit_mode[k] = CREDIT_WITHHOLD;
+    for (int i = 0; i < 5; i++) begin
+      beats.push_back({i >= 3, $urandom, $urandom});
+      send_queue[k].push_back(beats[i]);
+    end
+    west_hold[k] = 1'b0;
+    wait_until_sent();
+    repeat (8) @(negedge clk);
+    if (east_log[k].size() != first + 4) begin
+      note_error($sformatf("%s: %0d beats on east %0d, expected the block of 4", what, east_log[k].size() - first, k));
+    end
+    expect_register(6'h14, 32'h0, 32'h83, what);
+    write_dropped(land, landing, kept, 32'h1FFF, what);
+    other_writes(other_land, 1, what);
+    expect_register(6'h14, 32'h0, 32'h83, what);
+
+    // Closed and empty
+    what = $sformatf("idle, west %0d closed and empty", k);
+    credit_mode[k] = CREDIT_PROMPT;
+    wait_stopped(STOP_LIMIT, what);
+    if (east_log[k].size() != first + 5) begin
+      note_error($sformatf("%s: %0d beats on east %0d, expected 5", what, east_log[k].size() - first, k));
+    end
+    for (int i = 0; i < 5 && first + i < east_log[k].size(); i++) begin
+      if (east_log[k][first + i] !== beats[i]) begin
+        note_error($sformatf("%s: east %0d beat %0d is %h, expected %h", what, k, i, east_log[k][first + i], beats[i]));
+      end
+    end
+    expect_register(6'h14, 32'h80, 32'h83, what);
+    write_taken(land, landing, 32'h1FFF, what);
+  endtask
+
+  // A stopped tile with west k open (holding nothing) or holding a
+  // pass-through beat that east k has no credit for: LANDk writes are
+  // dropped, PLEN and the other LAND are taken, and STATUS bit 7 stays 0.
+  // Both channels pass through and the program runs every pass with no
+  // drain.
+  task automatic stopped_writes(int k, bit beats_held);
+    localparam int HOLD = 200;
+    localparam int STOP_LIMIT = 20;
+    logic [64:0] blocks [$];
+    logic [5:0] land;
+    logic [5:0] other_land;
+    string what;
+    int first;
+    int waited;
+
+    what = $sformatf("west %0d %s", k, beats_held ? "holding beats" : "open");
+    land = 6'h11 + 6'(k);
+    other_land = 6'h12 - 6'(k);
+    first = east_log[k].size();
+    if (beats_held) begin
+      credit_mode[k] = CREDIT_WITHHOLD;
+    end else begin
+      west_hold[k] = 1'b1;
+    end
+    start_tile();
+    repeat (40) @(negedge clk);
+
+    // Two blocks of 4: the first spends the receiver's credits and the
+    // second waits in the FIFO
+    if (beats_held) begin
+      for (int i = 0; i < 8; i++) begin
+        blocks.push_back({i % 4 == 3, $urandom, $urandom});
+        send_queue[k].push_back(blocks[i]);
+      end
+      wait_until_sent();
+      repeat (8) @(negedge clk);
+      if (east_log[k].size() != first + 4) begin
+        note_error($sformatf("%s: %0d beats on east %0d, expected the first block of 4", what, east_log[k].size() - first, k));
+      end
+    end
+    ctl_stop <= 1'b1;
+    wait_state(2'd3, 100, what);
+    waited = 0;
+    while (waited < HOLD && !finished) begin
+      @(negedge clk);
+      waited++;
+      if (ctl_stopped !== 1'b0 || e_valid !== 2'b00 || e_last[k] !== 1'b0 || e_last[1 - k] !== 1'b1) begin
+        note_error($sformatf("%s: ctl_stopped %b, e_valid %b and e_last %b while stopped, expected 0, 00 and only east %0d closed",
+                             what, ctl_stopped, e_valid, e_last, 1 - k));
+        return;
+      end
+    end
+    expect_register(6'h14, 32'h0000_0003, 32'h0000_0083, what);
+
+    // LANDk dropped, while PLEN and the closed channel's LAND are taken
+    write_dropped(land, 32'h0000_0005, 32'h0, 32'h1FFF, what);
+    write_taken(6'h10, 32'd2, 32'h1F, what);
+    write_taken(other_land, 32'h0000_0005, 32'h1FFF, what);
+    expect_register(6'h14, 32'h0000_0003, 32'h0000_0083, what);
+
+    // Closed and empty: stopped, and LANDk is taken
+    if (beats_held) begin
+      credit_mode[k] = CREDIT_PROMPT;
+    end else begin
+      west_hold[k] = 1'b0;
+    end
+    wait_stopped(STOP_LIMIT, $sformatf("%s, once closed and empty", what));
+    expect_register(6'h14, 32'h0000_0083, 32'h0000_0083, what);
+    if (beats_held && east_log[k].size() != first + 8) begin
+      note_error($sformatf("%s: %0d beats on east %0d, expected both blocks", what, east_log[k].size() - first, k));
+    end
+    for (int i = 0; i < blocks.size() && first + i < east_log[k].size(); i++) begin
+      if (east_log[k][first + i] !== blocks[i]) begin
+        note_error($sformatf("%s: east %0d beat %0d is %h, expected %h", what, k, i, east_log[k][first + i], blocks[i]));
+      end
+    end
+    write_taken(land, 32'h0000_0005, 32'h1FFF, what);
+    write_register(6'h10, 32'd1);
+    write_register(6'h11, 32'h0);
+    write_register(6'h12, 32'h0);
+  endtask
+
+  task automatic test_closed_link();
+    localparam logic [31:0] MUL_WRITEBACK = 32'h0000_5888;
+    localparam logic [31:0] LAND_V0 = 32'h0000_1081;
+    localparam logic [31:0] LAND_V1 = 32'h0000_1091;
+    localparam logic [31:0] DRAIN_THREE = 32'h0000_0083;
+
+    // Both links open from reset
+    west_hold = 2'b11;
+    repeat (3) @(negedge clk);
+    rst_n <= 1'b1;
+    link_rst_n <= 1'b1;
+    for (int ch = 0; ch < 2; ch++) begin
+      credit_mode[ch] = CREDIT_PROMPT;
+      credit_delay[ch] = 2;
+    end
+    east_logged = 2'b11;
+    repeat (INITIAL_WAIT + FIFO_DEPTH + 4) @(negedge clk);
+    expect_register(6'h14, 32'h0, 32'h83, "idle, links open");
+    write_dropped(6'h11, LAND_V0, 32'h0, 32'h1FFF, "idle, links open");
+    write_dropped(6'h12, LAND_V1, 32'h0, 32'h1FFF, "idle, links open");
+
+    // Writes to the idle tile, one channel open at a time
+    idle_writes(0, LAND_V0);
+    idle_writes(1, LAND_V1);
+    if (errors > 0) begin
+      return;
+    end
+
+    // The program and descriptors for the stops, with both links closed
+    write_taken(6'h00, MUL_WRITEBACK, 32'h1FFFF, "idle, links closed");
+    write_taken(6'h10, 32'd1, 32'h1F, "idle, links closed");
+    write_taken(6'h11, LAND_V0, 32'h1FFF, "idle, links closed");
+    write_taken(6'h12, LAND_V1, 32'h1FFF, "idle, links closed");
+    write_taken(6'h13, DRAIN_THREE, 32'h1FFF, "idle, links closed");
+    wait_stopped(10, "the links closed on the idle tile");
+    expect_register(6'h14, 32'h80, 32'h83, "idle, links closed");
+    for (int ch = 0; ch < 2; ch++) begin
+      east_log[ch].delete();
+      east_log_cycles[ch].delete();
+    end
+
+    // Stopping with an open link, on each channel
+    for (int k = 0; k < 2 && errors == 0; k++) begin
+      late_block(k);
+    end
+    for (int k = 0; k < 2 && errors == 0; k++) begin
+      closed_empty(k);
+    end
+    if (east_log[1].size() != 0) begin
+      note_error($sformatf("%0d beats on east 1, which lands and no drain uses", east_log[1].size()));
+    end
+    if (errors > 0) begin
+      return;
+    end
+
+    // Writes to a stopped tile, both channels in pass-through
+    write_register(6'h11, 32'h0);
+    write_register(6'h12, 32'h0);
+    write_register(6'h13, 32'h0);
+    repeat (3) @(negedge clk);
+    expect_register(6'h13, 32'h0, 32'h1FFF, "pass-through set up");
+    east_log[0].delete();
+    east_log_cycles[0].delete();
+    for (int k = 0; k < 2 && errors == 0; k++) begin
+      stopped_writes(k, 1'b0);
+    end
+    for (int k = 0; k < 2 && errors == 0; k++) begin
+      stopped_writes(k, 1'b1);
+    end
+    if (ctl_error !== 1'b0) begin
+      note_error("ctl_error is set");
+    end
+  endtask
+
+  task automatic run_written_test(string name);
+    case (name)
+      "arbitration": test_arbitration();
+      "stopped_lands": test_stopped_lands();
+      "closed_link": test_closed_link();
+      default: note_error($sformatf("no test %s in the bench", name));
+    endcase
+  endtask
+
+  // Both resets, and the bench as it stands at power-up, from a falling edge.
+  // The test that follows releases the resets itself. Error counts are kept.
+  task automatic restart_bench();
+    rst_n <= 1'b0;
+    link_rst_n <= 1'b0;
+    ctl_run <= 1'b0;
+    ctl_stop <= 1'b0;
+    cfg_sel <= 1'b0;
+    cfg_wr <= 1'b0;
+    cfg_addr <= '0;
+    cfg_wdata <= '0;
+    test_first_cycle = cycle;
+    reset_applied = 1'b0;
+    phase_name = "";
+    next_phase_name = "";
+    phase_number = 0;
+
+    // Sources, receivers and scoreboards
+    for (int ch = 0; ch < 2; ch++) begin
+      send_queue[ch].delete();
+      expected_beats[ch][0].delete();
+      expected_beats[ch][1].delete();
+      west_beat_cycles[ch].delete();
+      credit_mode[ch] = CREDIT_PROMPT;
+      credit_delay[ch] = 0;
+      east_beats[ch] = 0;
+      east_log[ch].delete();
+      east_log_cycles[ch].delete();
+      west_log_cycles[ch].delete();
+    end
+    lockstep = 1'b0;
+    raw_beat = '0;
+    raw_data = '0;
+    west_hold = '0;
+    latency_check = '0;
+    east_logged = '0;
+    read_requests.delete();
+    read_checks.delete();
+    probe_offset = -1;
+
+    // Swaps and the measured window
+    swap_count = 0;
+    swap_cycles.delete();
+    window_open = 1'b0;
+    window_landing = '0;
+    window_ops = 0;
+    window_first_swap = 0;
+    window_last_swap = 0;
+    window_swaps = 0;
+    window_transfers = 0;
+    window_min_permille = 1000;
+    period_slots = '{default: 0};
+  endtask
+
+  // Each test of +then=NAME,NAME follows once the tests before it have
+  // passed, from reset
+  task automatic run_following_tests();
+    string names;
+    int first;
+    if (!$value$plusargs("then=%s", names)) begin
+      return;
+    end
+    names = {names, ","};
+    first = 0;
+    for (int i = 0; i < names.len(); i++) begin
+      if (names[i] == ",") begin
+        string name;
+        name = names.substr(first, i - 1);
+        first = i + 1;
+        if (name == "") begin
+          continue;
+        end
+        if (errors > 0 || finished) begin
+          return;
+        end
+        $display("cycle %0d: test %s, from reset", cycle, name);
+        restart_bench();
+        run_written_test(name);
+      end
+    end
+  endtask
+
   // Script interpreter. It acts at the falling edge so that its drives and
   // reads never race the monitors at the rising edge.
   initial begin
@@ -578,6 +1693,14 @@
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
     end
+    if (test_name == "arbitration" || test_name == "stopped_lands" || test_name == "closed_link") begin
+      $display("test %s, clock period %0.3f ns", test_name, period_ns);
+      run_written_test(test_name);
+      run_following_tests();
+      finish_run();
+      // $finish ends the run at the end of this time step
+      @(negedge clk);
+    end
     for (int i = 0; i < SCRIPT_WORDS; i++) begin
       script[i] = '0;
     end
@@ -603,6 +1726,7 @@
           if (!traffic_done()) begin
             note_error("script ended with traffic outstanding");
           end
+          run_following_tests();
           finish_run();
         end
 
