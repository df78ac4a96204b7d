--- a/tb/vtc_cluster_tb.sv
+++ b/tb/vtc_cluster_tb.sv
@@ -142,6 +142,8 @@
   );
 
   // Frame fabric
+  event fabric_power_up;
+
   for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
     vtc_cluster_stream_source u_source (
       .clk   (clk),
@@ -170,6 +172,33 @@
       u_source.send_delay = FABRIC_SEND_DELAY;
       u_source.receiver_depth = BUFFER_DEPTH;
     end
+
+    // Settings and counts as at power-up, for a test that follows another
+    always @(fabric_power_up) begin
+      u_source.whole_blocks = 1'b0;
+      u_source.enable = 1'b1;
+      u_source.measure = 1'b0;
+      u_source.gap_percent = 0;
+      u_source.blocks_sent = 0;
+      u_source.beats_sent = 0;
+      u_source.worst_busy = 100.0;
+      u_source.measured_blocks = 0;
+      u_sink.depth = 15;
+      u_sink.credit_delay = 1;
+      u_sink.stall_percent = 0;
+      u_sink.measure = 1'b0;
+      u_sink.any_data = 1'b0;
+      u_sink.check_latency = 1'b0;
+      u_sink.bound_latency = 1'b0;
+      u_sink.from_passing = 1'b0;
+      u_sink.passing_blocks = 0;
+      u_sink.passing_beats = 0;
+      u_sink.blocks_received = 0;
+      u_sink.beats_received = 0;
+      u_sink.worst_busy = 100.0;
+      u_sink.measured_blocks = 0;
+      u_sink.worst_latency = 0;
+    end
   end
 
   vtc_cluster_ring_master u_ring (
@@ -218,6 +247,8 @@
   int     check_tiles [3] = '{0, 7, 11};
   int     register_tiles [4] = '{0, 5, 6, 11};
   string  test_name = "workload";
+  string  running_test = "workload";
+  realtime watchdog_end = 0.0;
   int     errors = 0;
   longint cycle = 0;
   longint release_edge = -1;
@@ -277,6 +308,20 @@
     end
   end
 
+  // Beats on sout_, kept for tests that check the blocks themselves
+  bit          sout_logged = 1'b0;
+  logic [64:0] sout_log [CHANNELS][$];
+  longint      sout_log_cycles [CHANNELS][$];
+
+  always @(posedge clk) begin
+    for (int c = 0; c < CHANNELS; c++) begin
+      if (sout_logged && rx_rst_n && sout_valid[c]) begin
+        sout_log[c].push_back({sout_last[c], sout_data[64 * c +: 64]});
+        sout_log_cycles[c].push_back(cycle);
+      end
+    end
+  end
+
   // Core edges from a ring take to the first beat on the watched sout_ channels
   realtime take_time = -1.0;
   logic [3:0] watch_channels = '0;
@@ -690,6 +735,62 @@
     repeat (5) @(posedge ring_clk);
   endtask
 
+  // Both resets, and the bench as it stands at power-up. The resets are held
+  // for RESET_CYCLES core cycles and at least 4 ring cycles, which takes 61
+  // core cycles at 666 ps. Error counts are kept.
+  task automatic restart_bench();
+    realtime began;
+    @(posedge clk);
+    rst_n <= 1'b0;
+    ring_rst_n <= 1'b0;
+    tx_rst_n <= 1'b0;
+    rx_rst_n <= 1'b0;
+    began = $realtime;
+    @(posedge clk);
+    flush_fabric();
+
+    // Fabric models and their scoreboards
+    -> fabric_power_up;
+    for (int c = 0; c < CHANNELS; c++) begin
+      identity[c] = 1'b0;
+      first_beat_edge[c] = -1;
+      sout_log[c].delete();
+      sout_log_cycles[c].delete();
+    end
+    sout_logged = 1'b0;
+    chain_sent_base = '{0, 0};
+    chain_blocks_base = '{0, 0};
+    chain_beats_base = '{0, 0};
+    take_time = -1.0;
+    watch_channels = '0;
+    take_edges = 0;
+    take_to_sout = -1;
+
+    // Ring master
+    u_ring.fill = 1'b0;
+    u_ring.bait = 1'b0;
+    u_ring.hold_in_core_reset = 1'b0;
+    u_ring.followers = 0;
+    u_ring.followers_left = 0;
+    u_ring.raw_queue.delete();
+    u_ring.next_tag = 10'h000;
+    u_ring.worst_latency = 0;
+    u_ring.responses_seen = 0;
+    u_ring.retries_seen = 0;
+    u_ring.baits_sent = 0;
+    u_ring.passed_frames = 0;
+
+    repeat (RESET_CYCLES - 1) @(posedge clk);
+    while ($realtime - began < 4.0 * ring_period_ns)
+      @(posedge clk);
+    rst_n <= 1'b1;
+    ring_rst_n <= 1'b1;
+    repeat (4) @(posedge clk);
+    tx_rst_n <= 1'b1;
+    rx_rst_n <= 1'b1;
+    wait_cycles(30);
+  endtask
+
   task automatic wait_taken();
     wait (u_ring.own_state == u_ring.OWN_TAKEN || u_ring.own_state == u_ring.OWN_ANSWERED
           || u_ring.own_state == u_ring.OWN_DROPPED);
@@ -1775,26 +1876,701 @@
       fail($sformatf("column %0d: %0d and %0d blocks without landing in the two rows", column, free_blocks[0], free_blocks[1]));
   endtask
 
-  // Run
-  initial begin
-    int limit_us;
-    void'($value$plusargs("test=%s", test_name));
-    if ($test$plusargs("cluster_id=")) begin
-      int id;
-      void'($value$plusargs("cluster_id=%d", id));
-      cluster_id = 2'(id);
+  function automatic int find_sout_beat(input int c, input logic [64:0] beat);
+    foreach (sout_log[c][i])
+      if (sout_log[c][i] === beat)
+        return i;
+    return -1;
+  endfunction
+
+  function automatic int count_pass_beats(ref logic [64:0] beats [$]);
+    int count;
+    count = 0;
+    foreach (beats[i])
+      if (find_sout_beat(2, beats[i]) >= 0)
+        count++;
+    return count;
+  endfunction
+
+  function automatic int sout_blocks_ended(input int c, input int first);
+    int count;
+    count = 0;
+    for (int i = first; i < sout_log[c].size(); i++)
+      if (sout_log[c][i][64])
+        count++;
+    return count;
+  endfunction
+
+  // Drained blocks carry data that only the tile's store defines, so the
+  // sinks count them and the tests read them from the sout_ log
+  function automatic void log_sout();
+    for (int c = 0; c < CHANNELS; c++) begin
+      identity[c] = 1'b0;
+      sink_setup(c, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
+      source_setup(c, 1'b1, 0);
+      `ON_CHANNEL(c, u_sink.any_data = 1'b1)
+      sout_log[c].delete();
+      sout_log_cycles[c].delete();
     end
-    u_ring.checking = 1'b1;
+    sout_logged = 1'b1;
+  endfunction
 
-    repeat (RESET_CYCLES + 3) @(posedge clk);
-    rst_n <= 1'b1;
-    ring_rst_n <= 1'b1;
-    repeat (4) @(posedge clk);
-    tx_rst_n <= 1'b1;
-    rx_rst_n <= 1'b1;
-    wait_cycles(30);
+  // Reads the controller's STATUS until it reports stopped or the limit has
+  // passed since first_cycle, and returns the last value read
+  task automatic wait_cluster_stopped(input longint first_cycle, input int limit, output logic [31:0] data);
+    do
+      ring_read(control_address(CLUSTER_STATUS), data);
+    while (data[1:0] != 2'd3 && cycle - first_cycle < limit);
+  endtask
+
+  // Tile 2 lands on both channels and drains onto east 0, while tiles 0 and
+  // 1 pass row 0 through. Four blocks come on sin_ 0 and one on sin_ 1, so
+  // at the STOP tile 2 waits on landing channel 1 and the rest of the sin_ 0
+  // blocks wait in the FIFOs of tiles 1 and 2.
+  task automatic test_stop_unequal();
+    // At the STOP three sin_ 0 blocks are still to be landed or drained, a
+    // pass takes well under 100 cycles and each of the six columns adds a
+    // 16-cycle link wait, so 5000 cycles is ample and still ends a hung STOP.
+    localparam int STOP_LIMIT = 5000;
+    localparam int QUIET = 500;
+    localparam int SIN0_BLOCKS = 4;
+    logic [31:0] data;
+    longint stop_cycle;
+    longint stopped_cycle;
+    int logged [CHANNELS];
+    int drained;
+
+    log_sout();
+    for (int k = 0; k < 8; k++)
+      ring_write(tile_address(2, 6'(k)), 32'h0000_5000 | 32'((k % 4) << 6) | 32'((4 + k % 4) << 3) | 32'(k % 4));
+    ring_write(tile_address(2, PLEN), 32'd8);
+    ring_write(tile_address(2, LAND0), 32'h0000_1084);
+    ring_write(tile_address(2, LAND1), 32'h0000_10C4);
+    ring_write(tile_address(2, DRAIN), 32'h0000_0084);
+    ring_write(control_address(RUN_MASK), 32'h0000_0004);
+    start_cluster();
+    push_blocks(0, SIN0_BLOCKS, BLOCK_BEATS, BLOCK_BEATS);
+    push_blocks(1, 1, BLOCK_BEATS, BLOCK_BEATS);
+    for (int c = 0; c < 2; c++)
+      while (!source_idle(c))
+        @(posedge clk);
+    wait_buffers_empty(4000);
+    wait_cycles(300);
+
+    // STOP, and the fabric keeps taking beats
+    stop_cycle = cycle;
+    ring_write(control_address(CTRL), 32'h2);
+    wait_cluster_stopped(stop_cycle, STOP_LIMIT, data);
+    if (data[1:0] != 2'd3) begin
+      fail($sformatf("cluster STATUS %h %0d cycles after the STOP write: state %0d, tiles' ctl_stopped %h",
+                     data, cycle - stop_cycle, data[1:0], data[15:4]));
+      ring_read(tile_address(2, STATUS), data);
+      $display("tile 2 STATUS %h", data);
+      return;
+    end
+    stopped_cycle = cycle;
+    $display("cluster stopped %0d cycles after the STOP write", stopped_cycle - stop_cycle);
+    if (data[15:4] != 12'hFFF)
+      fail($sformatf("cluster stopped with tiles' ctl_stopped %h", data[15:4]));
+
+    // Nothing is left in the row
+    for (int c = 0; c < CHANNELS; c++)
+      logged[c] = sout_log[c].size();
+    wait_cycles(QUIET);
+    for (int c = 0; c < CHANNELS; c++)
+      if (sout_log[c].size() != logged[c])
+        fail($sformatf("%0d beats on sout_ %0d in the %0d cycles after the cluster reported stopped",
+                       sout_log[c].size() - logged[c], c, QUIET));
+    ring_read(tile_address(2, STATUS), data);
+    if ((data & 32'hFB) != 32'h83)
+      fail($sformatf("tile 2 STATUS %h after the stop, expected stopped with no input or results", data));
+
+    // One drained block of four beats for each sin_ 0 block landed
+    drained = 0;
+    for (int i = 0, first = 0; i < sout_log[0].size(); i++) begin
+      if (sout_log[0][i][64]) begin
+        if (i - first + 1 != BLOCK_BEATS)
+          fail($sformatf("drained block on sout_ 0 in cycle %0d has %0d beats, not %0d", sout_log_cycles[0][first],
+                         i - first + 1, BLOCK_BEATS));
+        drained++;
+        first = i + 1;
+      end else if (i == sout_log[0].size() - 1) begin
+        fail($sformatf("sout_ 0 ends inside a block of %0d beats", i - first + 1));
+      end
+    end
+    $display("sout_ 0: %0d drained blocks, %0d beats", drained, sout_log[0].size());
+    if (drained < SIN0_BLOCKS)
+      fail($sformatf("%0d drained blocks on sout_ 0 for the %0d blocks that tile 2 took on landing channel 0",
+                     drained, SIN0_BLOCKS));
+    for (int c = 1; c < CHANNELS; c++)
+      if (sout_log[c].size() != 0)
+        fail($sformatf("%0d beats on sout_ %0d, which carries nothing here", sout_log[c].size(), c));
+    check_no_errors();
+    check_credits_home();
+  endtask
+
+  // Tile 4 lands sin_ 1 blocks, runs sixteen operations that each wait for
+  // the one before and drains onto east 0, where sin_ 0 blocks also pass.
+  // Tile 5 lands east 0 of tile 4 and drains onto sout_ 1. After the STOP,
+  // tile 4 still has sin_ 1 blocks queued, and it needs a pass of about 80
+  // cycles for each, so its drain blocks reach tile 5 after tile 5 has
+  // stopped.
+  task automatic test_stop_late_block();
+    // Each queued sin_ 1 block costs tile 4 about 80 cycles and each column
+    // a 16-cycle link wait, so 5000 cycles is ample and still ends a hung STOP.
+    localparam int STOP_LIMIT = 5000;
+    localparam int QUIET = 500;
+    localparam int SIN0_BLOCKS = 3;
+    localparam int SIN1_BLOCKS = 6;
+    localparam int SHIFT = 12;
+    logic [64:0] sent [2][$];
+    logic [31:0] data;
+    longint stop_cycle;
+    int next_block [2];
+    int logged [CHANNELS];
+    int drained;
+    int stop_index;
+    string block_ends;
+
+    log_sout();
+    ring_write(tile_address(4, 6'h00), 32'h0000_5888);
+    for (int k = 1; k < 16; k++)
+      ring_write(tile_address(4, 6'(k)), 32'h0000_589A);
+    ring_write(tile_address(4, PLEN), 32'd16);
+    ring_write(tile_address(4, LAND0), 32'h0);
+    ring_write(tile_address(4, LAND1), 32'h0000_1084);
+    ring_write(tile_address(4, DRAIN), 32'h0000_0084);
+    ring_write(tile_address(5, 6'h00), 32'h0000_5888);
+    ring_write(tile_address(5, PLEN), 32'd1);
+    ring_write(tile_address(5, LAND0), 32'h0000_1084);
+    ring_write(tile_address(5, LAND1), 32'h0);
+    ring_write(tile_address(5, DRAIN), 32'h0000_1084);
+    ring_write(control_address(RUN_MASK), 32'h0000_0030);
+    start_cluster();
+
+    for (int c = 0; c < 2; c++)
+      for (int k = 0; k < (c == 0 ? SIN0_BLOCKS : SIN1_BLOCKS) * BLOCK_BEATS; k++) begin
+        logic [64:0] beat;
+        beat = {k % BLOCK_BEATS == BLOCK_BEATS - 1, $urandom, $urandom};
+        sent[c].push_back(beat);
+        source_push(c, beat[64], beat[63:0]);
+      end
+    for (int c = 0; c < 2; c++)
+      while (!source_idle(c))
+        @(posedge clk);
+    wait_buffers_empty(4000);
+    $display("cycle %0d: input buffers empty, %0d blocks on sout_ 1", cycle, sout_blocks_ended(1, 0));
+
+    // STOP, and the fabric keeps taking beats
+    stop_cycle = cycle;
+    stop_index = sout_log[1].size();
+    ring_write(control_address(CTRL), 32'h2);
+    wait_cluster_stopped(stop_cycle, STOP_LIMIT, data);
+    if (data[1:0] != 2'd3) begin
+      fail($sformatf("cluster STATUS %h %0d cycles after the STOP write: state %0d, tiles' ctl_stopped %h",
+                     data, cycle - stop_cycle, data[1:0], data[15:4]));
+      for (int t = 4; t < 6; t++) begin
+        ring_read(tile_address(t, STATUS), data);
+        $display("tile %0d STATUS %h", t, data);
+      end
+      return;
+    end
+    block_ends = "";
+    for (int i = stop_index; i < sout_log[1].size(); i++)
+      if (sout_log[1][i][64])
+        block_ends = $sformatf("%s %0d", block_ends, sout_log_cycles[1][i]);
+    $display("cluster stopped %0d cycles after the STOP write in cycle %0d, blocks on sout_ 1 since then ended in cycles%s",
+             cycle - stop_cycle, stop_cycle, block_ends);
+    if (data[15:4] != 12'hFFF)
+      fail($sformatf("cluster stopped with tiles' ctl_stopped %h", data[15:4]));
+
+    // Nothing is left in the row
+    for (int c = 0; c < CHANNELS; c++)
+      logged[c] = sout_log[c].size();
+    wait_cycles(QUIET);
+    for (int c = 0; c < CHANNELS; c++)
+      if (sout_log[c].size() != logged[c])
+        fail($sformatf("%0d beats on sout_ %0d in the %0d cycles after the cluster reported stopped",
+                       sout_log[c].size() - logged[c], c, QUIET));
+    for (int t = 4; t < 6; t++) begin
+      ring_read(tile_address(t, STATUS), data);
+      if ((data & 32'hFB) != 32'h83)
+        fail($sformatf("tile %0d STATUS %h after the stop, expected stopped with no input or results", t, data));
+    end
+
+    // Every block comes out of tile 5 once, in order for each source: v0, v1
+    // and v3 as sent, and v2 the product of v0 and v1
+    next_block = '{0, 0};
+    drained = 0;
+    for (int i = 0; i + BLOCK_BEATS <= sout_log[1].size(); i += BLOCK_BEATS) begin
+      int source;
+      source = -1;
+      for (int c = 0; c < 2 && source < 0; c++) begin
+        int first;
+        first = next_block[c] * BLOCK_BEATS;
+        if (first < sent[c].size() && sout_log[1][i][63:0] === sent[c][first][63:0]
+            && sout_log[1][i + 1][63:0] === sent[c][first + 1][63:0] && sout_log[1][i + 3][63:0] === sent[c][first + 3][63:0])
+          source = c;
+      end
+      if (source < 0) begin
+        fail($sformatf("block on sout_ 1 from cycle %0d is not the next block of sin_ 0 or sin_ 1", sout_log_cycles[1][i]));
+        break;
+      end
+      for (int k = 0; k < BLOCK_BEATS; k++)
+        if (sout_log[1][i + k][64] !== (k == BLOCK_BEATS - 1))
+          fail($sformatf("block on sout_ 1 from cycle %0d has last %b on beat %0d", sout_log_cycles[1][i],
+                         sout_log[1][i + k][64], k));
+      for (int lane = 0; lane < 4; lane++) begin
+        logic [15:0] expected;
+        expected = product_written(sout_log[1][i][16 * lane +: 16], sout_log[1][i + 1][16 * lane +: 16], SHIFT);
+        if (sout_log[1][i + 2][16 * lane +: 16] !== expected)
+          fail($sformatf("block on sout_ 1 from cycle %0d: lane %0d of v2 is %h, expected %h", sout_log_cycles[1][i],
+                         lane, sout_log[1][i + 2][16 * lane +: 16], expected));
+      end
+      next_block[source]++;
+      drained++;
+    end
+    $display("sout_ 1: %0d blocks, %0d from sin_ 0 and %0d through tile 4 from sin_ 1", drained, next_block[0],
+             next_block[1]);
+    if (next_block[0] != SIN0_BLOCKS || next_block[1] != SIN1_BLOCKS || sout_log[1].size() != BLOCK_BEATS * drained)
+      fail($sformatf("sout_ 1 carried %0d beats with %0d blocks from sin_ 0 and %0d from sin_ 1, expected %0d and %0d blocks of %0d beats",
+                     sout_log[1].size(), next_block[0], next_block[1], SIN0_BLOCKS, SIN1_BLOCKS, BLOCK_BEATS));
+    for (int c = 0; c < CHANNELS; c++)
+      if (c != 1 && sout_log[c].size() != 0)
+        fail($sformatf("%0d beats on sout_ %0d, which carries nothing here", sout_log[c].size(), c));
+    check_no_errors();
+    check_credits_home();
+  endtask
+
+  // One lane of a MUL with write-back
+  function automatic logic [15:0] product_written(input logic [15:0] a, input logic [15:0] b, input int shift);
+    longint value;
+    value = longint'($signed(a)) * longint'($signed(b));
+    if (shift > 0)
+      value = (value + (64'sd1 <<< (shift - 1))) >>> shift;
+    if (value > 32767)
+      return 16'h7FFF;
+    if (value < -32768)
+      return 16'h8000;
+    return value[15:0];
+  endfunction
+
+  // Tile 11 lands nothing, so it runs its program and drains four vectors
+  // onto east 0 in every pass, and the fabric takes sout_ 2 slowly. Blocks
+  // from sin_ 2 pass through the row onto the same channel.
+  task automatic test_arbitration();
+    localparam int PASS_BLOCKS = 6;
+    localparam int PASS_BEATS = 8;
+    localparam int PASS_LIMIT = 3000;
+    localparam int DRAINS_AFTER = 3;
+    localparam int DRAIN_WAIT = 1000;
+    localparam int STOP_LIMIT = 5000;
+    localparam int SHIFT = 12;
+    localparam int SLOW_DEPTH = 2;
+    logic [64:0] pass_beats [$];
+    logic [64:0] drained [$];
+    logic [31:0] data;
+    longint push_cycle;
+    longint stop_cycle;
+    int waited;
+    int pass_blocks;
+    int drain_blocks;
+    int between;
+    int most_between;
+    int next_pass;
+
+    // A sink gives its initial credits only after a reset, so the short
+    // sout_ 2 FIFO takes effect through a core reset
+    log_sout();
+    sink_setup(2, SLOW_DEPTH, FABRIC_RETURN_DELAY, 0);
+    core_reset(RESET_CYCLES, 0, 0);
+    ring_write(tile_address(11, 6'h00), 32'h0000_5888);
+    ring_write(tile_address(11, PLEN), 32'd1);
+    ring_write(tile_address(11, LAND0), 32'h0);
+    ring_write(tile_address(11, LAND1), 32'h0);
+    ring_write(tile_address(11, DRAIN), 32'h0000_0084);
+    ring_write(control_address(RUN_MASK), 32'h0000_0800);
+    start_cluster();
+    wait_cycles(200);
+
+    for (int k = 0; k < PASS_BLOCKS * PASS_BEATS; k++) begin
+      logic [64:0] beat;
+      beat = {k % PASS_BEATS == PASS_BEATS - 1, 16'hA5C3, 16'(k), $urandom};
+      pass_beats.push_back(beat);
+      source_push(2, beat[64], beat[63:0]);
+    end
+    push_cycle = cycle;
+    waited = 0;
+    while (waited < PASS_LIMIT && count_pass_beats(pass_beats) < pass_beats.size()) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (count_pass_beats(pass_beats) < pass_beats.size())
+      fail($sformatf("%0d of %0d sin_ 2 beats taken and %0d on sout_ 2 in %0d cycles, while %0d blocks went out on sout_ 2",
+                     g_channel[2].u_source.beats_sent, pass_beats.size(), count_pass_beats(pass_beats), PASS_LIMIT,
+                     sout_blocks_ended(2, 0)));
+    else begin
+      $display("sin_ 2 blocks through the row %0d cycles after the first was sent", cycle - push_cycle);
+      waited = 0;
+      while (waited < DRAIN_WAIT && sout_blocks_ended(2, find_sout_beat(2, pass_beats[pass_beats.size() - 1]) + 1) < DRAINS_AFTER) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (sout_blocks_ended(2, find_sout_beat(2, pass_beats[pass_beats.size() - 1]) + 1) < DRAINS_AFTER)
+        fail($sformatf("fewer than %0d drain blocks on sout_ 2 in the %0d cycles after the sin_ 2 blocks", DRAINS_AFTER, DRAIN_WAIT));
+    end
+
+    stop_cycle = cycle;
+    ring_write(control_address(CTRL), 32'h2);
+    wait_cluster_stopped(stop_cycle, STOP_LIMIT, data);
+    if (data[1:0] != 2'd3) begin
+      fail($sformatf("cluster STATUS %h %0d cycles after the STOP write", data, cycle - stop_cycle));
+      return;
+    end
+    wait_cycles(100);
+
+    // Each sout_ 2 block is a whole sin_ 2 block, in order, or a whole drain
+    // block, where v2 is the product of v0 and v1 and the block repeats the
+    // one two before it
+    pass_blocks = 0;
+    drain_blocks = 0;
+    between = 0;
+    most_between = 0;
+    next_pass = 0;
+    for (int i = 0; i < sout_log[2].size(); ) begin
+      int last_index;
+      int length;
+      last_index = i;
+      while (last_index < sout_log[2].size() - 1 && !sout_log[2][last_index][64])
+        last_index++;
+      length = last_index - i + 1;
+      if (!sout_log[2][last_index][64])
+        fail($sformatf("sout_ 2 ends inside a block of %0d beats", length));
+      if (next_pass < pass_beats.size() && sout_log[2][i] === pass_beats[next_pass]) begin
+        for (int k = 0; k < length; k++)
+          if (next_pass + k >= pass_beats.size() || sout_log[2][i + k] !== pass_beats[next_pass + k])
+            fail($sformatf("sin_ 2 block from cycle %0d differs in beat %0d: %h", sout_log_cycles[2][i], k, sout_log[2][i + k]));
+        if (length != PASS_BEATS)
+          fail($sformatf("sin_ 2 block from cycle %0d has %0d beats, not %0d", sout_log_cycles[2][i], length, PASS_BEATS));
+        next_pass += length;
+        pass_blocks++;
+        if (between > most_between)
+          most_between = between;
+        between = 0;
+      end else begin
+        foreach (pass_beats[p])
+          for (int k = i; k <= last_index; k++)
+            if (sout_log[2][k] === pass_beats[p])
+              fail($sformatf("sin_ 2 beat %h inside the drain block from cycle %0d", sout_log[2][k], sout_log_cycles[2][i]));
+        if (length != BLOCK_BEATS) begin
+          fail($sformatf("drain block from cycle %0d has %0d beats, not %0d", sout_log_cycles[2][i], length, BLOCK_BEATS));
+        end else begin
+          for (int lane = 0; lane < 4; lane++) begin
+            logic [15:0] expected;
+            expected = product_written(sout_log[2][i][16 * lane +: 16], sout_log[2][i + 1][16 * lane +: 16], SHIFT);
+            if (!$isunknown(sout_log[2][i + 2][16 * lane +: 16]) && sout_log[2][i + 2][16 * lane +: 16] !== expected)
+              fail($sformatf("drain block from cycle %0d: lane %0d of v2 is %h, expected %h", sout_log_cycles[2][i],
+                             lane, sout_log[2][i + 2][16 * lane +: 16], expected));
+          end
+          for (int k = 0; k < BLOCK_BEATS; k++)
+            drained.push_back(sout_log[2][i + k]);
+          if (drained.size() > 2 * BLOCK_BEATS)
+            for (int k = 0; k < BLOCK_BEATS; k++)
+              if (drained[drained.size() - BLOCK_BEATS + k] !== drained[drained.size() - 3 * BLOCK_BEATS + k])
+                fail($sformatf("drain block from cycle %0d differs from the block two before it in beat %0d",
+                               sout_log_cycles[2][i], k));
+        end
+        if (pass_blocks > 0 && next_pass < pass_beats.size())
+          between++;
+        drain_blocks++;
+      end
+      i = last_index + 1;
+    end
+    $display("sout_ 2: %0d drain blocks and %0d sin_ 2 blocks, up to %0d drain blocks between two sin_ 2 blocks",
+             drain_blocks, pass_blocks, most_between);
+    if (pass_blocks != PASS_BLOCKS)
+      fail($sformatf("%0d sin_ 2 blocks on sout_ 2, expected %0d", pass_blocks, PASS_BLOCKS));
+    if (most_between > 1)
+      fail($sformatf("%0d drain blocks between two sin_ 2 blocks on sout_ 2 with the row full of sin_ 2 beats, at most 1 may be",
+                     most_between));
+    for (int c = 0; c < CHANNELS; c++)
+      if (c != 2 && sout_log[c].size() != 0)
+        fail($sformatf("%0d beats on sout_ %0d, which carries nothing here", sout_log[c].size(), c));
+    check_no_errors();
+    check_credits_home();
+  endtask
+
+  // Tile STATUS by field
+  function automatic string tile_status_text(input logic [31:0] data);
+    return $sformatf("state %0d, compute buffer %s, input valid B/A %b, result valid B/A %b, ctl_stopped %b, %0d swaps",
+                     data[1:0], data[2] ? "B" : "A", data[4:3], data[6:5], data[7], data[15:8]);
+  endfunction
+
+  // Tile 1 lands sin_ 1 blocks and, with no program, drains each of them
+  // unchanged onto east 1 two passes later. Tile 3 lands sin_ 0 on channel 0
+  // into v0 to v3 and the blocks of tile 1 on channel 1 into v4 to v7,
+  // writes v_i * v_(4+i) into v_i and drains v0 to v3 onto east 0. Block j
+  // of sin_ 0 holds j in every lane and block j of sin_ 1 holds 10j, so
+  // result block j holds 10j^2 if tile 3 pairs the blocks in order.
+  task automatic test_stop_producer();
+    // STOP 20 cycles after the input buffers empty, then at once, then 60
+    // cycles later. Each time tile 3 still waits for the last sin_ 1 block,
+    // which tile 1 drains only once it is stopping.
+    int stop_delays [3] = '{20, 0, 60};
+    foreach (stop_delays[i]) begin
+      if (i > 0)
+        restart_bench();
+      stop_producer_run(stop_delays[i]);
+    end
+  endtask
+
+  task automatic stop_producer_run(input int delay);
+    localparam int STOP_LIMIT = 5000;
+    localparam int QUIET = 300;
+    localparam int BLOCKS_SENT = 4;
+    localparam int SWAPS_EXPECTED = 6;
+    logic [31:0] data;
+    longint stop_cycle;
+    int logged [CHANNELS];
+    int before_stop;
+    int blocks;
+    string values;
+
+    log_sout();
+    for (int i = 0; i < 4; i++)
+      ring_write(tile_address(3, 6'(i)), 32'h0000_4000 | 32'(i << 6) | 32'((4 + i) << 3) | 32'(i));
+    ring_write(tile_address(3, PLEN), 32'd4);
+    ring_write(tile_address(3, LAND0), 32'h0000_1084);
+    ring_write(tile_address(3, LAND1), 32'h0000_10C4);
+    ring_write(tile_address(3, DRAIN), 32'h0000_0084);
+    ring_write(tile_address(1, PLEN), 32'd0);
+    ring_write(tile_address(1, LAND0), 32'h0);
+    ring_write(tile_address(1, LAND1), 32'h0000_1084);
+    ring_write(tile_address(1, DRAIN), 32'h0000_1084);
+    ring_write(control_address(RUN_MASK), 32'h0000_000A);
+    start_cluster();
+
+    for (int j = 1; j <= BLOCKS_SENT; j++)
+      for (int k = 0; k < BLOCK_BEATS; k++) begin
+        source_push(0, k == BLOCK_BEATS - 1, {4{16'(j)}});
+        source_push(1, k == BLOCK_BEATS - 1, {4{16'(10 * j)}});
+      end
+    for (int c = 0; c < 2; c++)
+      while (!source_idle(c))
+        @(posedge clk);
+    wait_buffers_empty(4000);
+    wait_cycles(delay);
+
+    // STOP, and the fabric keeps taking beats
+    before_stop = sout_blocks_ended(0, 0);
+    stop_cycle = cycle;
+    ring_write(control_address(CTRL), 32'h2);
+    wait_cluster_stopped(stop_cycle, STOP_LIMIT, data);
+    if (data[1:0] != 2'd3) begin
+      fail($sformatf("STOP %0d cycles after the input buffers emptied: cluster STATUS %h %0d cycles after the STOP write, state %0d, tiles' ctl_stopped %h",
+                     delay, data, cycle - stop_cycle, data[1:0], data[15:4]));
+      return;
+    end
+    if (data[15:4] != 12'hFFF)
+      fail($sformatf("cluster stopped with tiles' ctl_stopped %h", data[15:4]));
+    for (int c = 0; c < CHANNELS; c++)
+      logged[c] = sout_log[c].size();
+    wait_cycles(QUIET);
+    for (int c = 0; c < CHANNELS; c++)
+      if (sout_log[c].size() != logged[c])
+        fail($sformatf("%0d beats on sout_ %0d in the %0d cycles after the cluster reported stopped",
+                       sout_log[c].size() - logged[c], c, QUIET));
+
+    // Result blocks, each with one value in every lane of every beat
+    blocks = 0;
+    values = "";
+    for (int i = 0; i + BLOCK_BEATS <= sout_log[0].size(); i += BLOCK_BEATS) begin
+      logic [15:0] value;
+      value = sout_log[0][i][15:0];
+      blocks++;
+      values = {values, $sformatf(" %0d", $signed(value))};
+      for (int k = 0; k < BLOCK_BEATS; k++) begin
+        if (sout_log[0][i + k][64] !== (k == BLOCK_BEATS - 1))
+          fail($sformatf("result block %0d on sout_ 0 has last %b on beat %0d", blocks, sout_log[0][i + k][64], k));
+        if (sout_log[0][i + k][63:0] !== {4{value}})
+          fail($sformatf("result block %0d on sout_ 0 holds %h in beat %0d, not one value in every lane",
+                         blocks, sout_log[0][i + k][63:0], k));
+      end
+      if (blocks <= BLOCKS_SENT && value !== 16'(10 * blocks * blocks))
+        fail($sformatf("STOP %0d cycles after the input buffers emptied: result block %0d on sout_ 0 holds %0d, expected %0d",
+                       delay, blocks, $signed(value), 10 * blocks * blocks));
+    end
+    $display("STOP %0d cycles after the input buffers emptied, with %0d result blocks out: %0d result blocks on sout_ 0, lanes%s",
+             delay, before_stop, blocks, values);
+    if (before_stop >= BLOCKS_SENT)
+      fail($sformatf("all %0d result blocks were out before the STOP, which then tests nothing", BLOCKS_SENT));
+    if (blocks != BLOCKS_SENT || sout_log[0].size() != BLOCKS_SENT * BLOCK_BEATS)
+      fail($sformatf("STOP %0d cycles after the input buffers emptied: %0d beats in %0d result blocks on sout_ 0, expected %0d blocks of %0d beats",
+                     delay, sout_log[0].size(), blocks, BLOCKS_SENT, BLOCK_BEATS));
+    for (int c = 1; c < CHANNELS; c++)
+      if (sout_log[c].size() != 0)
+        fail($sformatf("%0d beats on sout_ %0d, which carries nothing here", sout_log[c].size(), c));
+
+    // Tile 3 makes one pass for each pair of blocks and two more to compute
+    // and drain the last pair, and stops with both buffers empty
+    ring_read(tile_address(3, STATUS), data);
+    $display("tile 3 STATUS %h: %s", data, tile_status_text(data));
+    if (data[1:0] != 2'd3 || !data[7])
+      fail($sformatf("tile 3 is not stopped after the STOP: %s", tile_status_text(data)));
+    if (data[6:3] != 4'd0)
+      fail($sformatf("tile 3 stopped with input valid B/A %b and result valid B/A %b", data[4:3], data[6:5]));
+    if (data[15:8] != 8'(SWAPS_EXPECTED) || data[2] != 1'b0)
+      fail($sformatf("STOP %0d cycles after the input buffers emptied: tile 3 made %0d swaps and computes on %s, expected %0d swaps and A",
+                     delay, data[15:8], data[2] ? "B" : "A", SWAPS_EXPECTED));
+    check_no_errors();
+    check_credits_home();
+  endtask
+
+  // Every tile of row 0 lands the sin_ 0 blocks and drains them onto east 0,
+  // so each block passes the six tiles one after the other. The programs
+  // write only v4, which no drain names, so the blocks leave the row as they
+  // were sent. With two or three blocks each tile holds at most one at the
+  // STOP and passes it on only while stopping, so tile 5 stops well before
+  // the blocks reach it, and a configuration write can reach it in between.
+  task automatic test_stop_config_write();
+    localparam int LAST_DELAY = 98;
+    // Blocks, broadcast and delay step of each sweep
+    int sweeps [3][3] = '{'{2, 0, 7}, '{2, 1, 14}, '{3, 0, 14}};
+    int taken;
+    int dropped;
+    int trials;
+    bit hung;
+
+    // The write reaches tile 5 about 100 cycles after the STOP response and
+    // the stop takes about 200, so delays up to 98 cycles cover it. Steps of
+    // half a ring cycle put the write into each ring slot of the stop, and
+    // the phase of ring_clk against clk moves from one trial to the next.
+    // A hung stop ends its sweep, since only a reset clears it.
+    taken = 0;
+    dropped = 0;
+    trials = 0;
+    config_write_setup();
+    foreach (sweeps[i]) begin
+      hung = 1'b0;
+      for (int delay = 0; delay <= LAST_DELAY && !hung; delay += sweeps[i][2]) begin
+        config_write_trial(sweeps[i][0], delay, sweeps[i][1] == 1, taken, dropped, hung);
+        trials++;
+      end
+      if (hung && i < 2) begin
+        restart_bench();
+        config_write_setup();
+      end
+    end
+    $display("%0d stops: tile 5 took the PLEN write %0d times and dropped it %0d times", trials, taken, dropped);
+  endtask
 
-    case (test_name)
+  task automatic config_write_setup();
+    localparam logic [31:0] MUL_V0_V1 = 32'h0000_5908;
+    for (int k = 0; k < 16; k++)
+      ring_write({BROADCAST, 6'b0, 6'(k)}, MUL_V0_V1);
+    ring_write({BROADCAST, 6'b0, PLEN}, 32'd16);
+    ring_write({BROADCAST, 6'b0, LAND0}, 32'h0000_1084);
+    ring_write({BROADCAST, 6'b0, DRAIN}, 32'h0000_0084);
+    ring_write(control_address(RUN_MASK), 32'h0000_003F);
+  endtask
+
+  task automatic config_write_trial(input int blocks, input int delay, input bit broadcast,
+                                    inout int taken, inout int dropped, output bit hung);
+    // A hung stop reads stopping for as long as the bench runs, and a
+    // finished one takes about 200 cycles
+    localparam int STOP_LIMIT = 5000;
+    localparam int QUIET = 200;
+    logic [64:0] sent [$];
+    logic [31:0] data;
+    logic [31:0] errors_read;
+    logic [31:0] allowed;
+    longint write_cycle;
+    longint stopped_cycle;
+    int logged [CHANNELS];
+    string trial;
+
+    if (broadcast)
+      trial = $sformatf("%0d blocks, broadcast PLEN write %0d cycles after the STOP response", blocks, delay);
+    else
+      trial = $sformatf("%0d blocks, tile 5 PLEN write %0d cycles after the STOP response", blocks, delay);
+    hung = 1'b0;
+    log_sout();
+    start_cluster();
+    for (int k = 0; k < blocks * BLOCK_BEATS; k++) begin
+      logic [64:0] beat;
+      beat = {k % BLOCK_BEATS == BLOCK_BEATS - 1, $urandom, $urandom};
+      sent.push_back(beat);
+      source_push(0, beat[64], beat[63:0]);
+    end
+    while (!source_idle(0))
+      @(posedge clk);
+    wait_buffers_empty(4000);
+
+    // STOP, then the write as soon as the STOP is answered
+    ring_write(control_address(CTRL), 32'h2);
+    wait_cycles(delay);
+    write_cycle = cycle;
+    ring_write(broadcast ? {BROADCAST, 6'b0, PLEN} : tile_address(5, PLEN), 32'd16);
+    wait_cluster_stopped(write_cycle, STOP_LIMIT, data);
+    if (data[1:0] != 2'd3) begin
+      hung = 1'b1;
+      ring_read(control_address(ERRORS), errors_read);
+      fail($sformatf("%s: cluster STATUS %h %0d cycles after the write, state %0d, tiles' ctl_stopped %h, ERRORS %h, %0d beats on sout_ 0",
+                     trial, data, cycle - write_cycle, data[1:0], data[15:4], errors_read, sout_log[0].size()));
+      for (int t = 4; t < 6; t++) begin
+        ring_read(tile_address(t, STATUS), data);
+        $display("tile %0d STATUS %h: %s", t, data, tile_status_text(data));
+      end
+      return;
+    end
+    stopped_cycle = cycle;
+    if (data[15:4] != 12'hFFF)
+      fail($sformatf("%s: cluster stopped with tiles' ctl_stopped %h", trial, data[15:4]));
+    for (int c = 0; c < CHANNELS; c++)
+      logged[c] = sout_log[c].size();
+    wait_cycles(QUIET);
+    for (int c = 0; c < CHANNELS; c++)
+      if (sout_log[c].size() != logged[c])
+        fail($sformatf("%s: %0d beats on sout_ %0d in the %0d cycles after the cluster reported stopped",
+                       trial, sout_log[c].size() - logged[c], c, QUIET));
+
+    // Every block comes out unchanged, in order
+    if (sout_log[0].size() != sent.size())
+      fail($sformatf("%s: %0d beats on sout_ 0, expected the %0d beats of %0d blocks", trial, sout_log[0].size(),
+                     sent.size(), blocks));
+    for (int i = 0; i < sout_log[0].size() && i < sent.size(); i++)
+      if (sout_log[0][i] !== sent[i]) begin
+        fail($sformatf("%s: beat %0d on sout_ 0 is %b/%h, expected %b/%h", trial, i, sout_log[0][i][64],
+                       sout_log[0][i][63:0], sent[i][64], sent[i][63:0]));
+        break;
+      end
+    for (int c = 1; c < CHANNELS; c++)
+      if (sout_log[c].size() != 0)
+        fail($sformatf("%s: %0d beats on sout_ %0d, which carries nothing here", trial, sout_log[c].size(), c));
+
+    // Taken, or dropped with ERROR bit 0. A broadcast also reaches the other
+    // tiles of row 0, which may still be stopping.
+    allowed = broadcast ? 32'h0000_003F : 32'h0000_0020;
+    ring_read(control_address(ERRORS), errors_read);
+    if ((errors_read & ~allowed) != 32'h0)
+      fail($sformatf("%s: ERRORS %h", trial, errors_read));
+    ring_expect(tile_address(5, ERROR), {31'h0, errors_read[5]}, 32'hFFFF_FFFF);
+    ring_expect(tile_address(5, PLEN), 32'd16, 32'hFFFF_FFFF);
+    if (errors_read[5]) begin
+      dropped++;
+      $display("%s: dropped, cluster stopped %0d cycles after the write", trial, stopped_cycle - write_cycle);
+    end else begin
+      taken++;
+      $display("%s: taken, cluster stopped %0d cycles after the write", trial, stopped_cycle - write_cycle);
+    end
+    if (errors_read != 32'h0) begin
+      ring_write(broadcast ? {BROADCAST, 6'b0, ERROR} : tile_address(5, ERROR), 32'h1);
+      check_no_errors();
+    end
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
       "workload": test_workload();
       "passthrough": test_passthrough();
       "ring_regs": test_ring_regs();
@@ -1807,35 +2583,89 @@
       "fabric_skew": test_fabric_skew();
       "stop_restart": test_stop_restart();
       "columns": test_columns();
-      default: fail($sformatf("unknown test %s", test_name));
+      "stop_unequal": test_stop_unequal();
+      "arbitration": test_arbitration();
+      "stop_late_block": test_stop_late_block();
+      "stop_producer": test_stop_producer();
+      "stop_config_write": test_stop_config_write();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-
     wait_cycles(20);
     for (int c = 0; c < CHANNELS; c++)
       $display("channel %0d: %0d blocks sent, %0d blocks and %0d beats received", c, source_blocks(c), sink_blocks(c), sink_beats(c));
     $display("ring: %0d responses, %0d RETRY, %0d frames passed, worst latency %0d ring cycles",
              u_ring.responses_seen, u_ring.retries_seen, u_ring.passed_frames, u_ring.worst_latency);
+  endtask
+
+  // Run
+  initial begin
+    int limit_us;
+    string names;
+    void'($value$plusargs("test=%s", test_name));
+    if ($test$plusargs("cluster_id=")) begin
+      int id;
+      void'($value$plusargs("cluster_id=%d", id));
+      cluster_id = 2'(id);
+    end
+    u_ring.checking = 1'b1;
+
+    repeat (RESET_CYCLES + 3) @(posedge clk);
+    rst_n <= 1'b1;
+    ring_rst_n <= 1'b1;
+    repeat (4) @(posedge clk);
+    tx_rst_n <= 1'b1;
+    rx_rst_n <= 1'b1;
+    wait_cycles(30);
+
+    running_test = test_name;
+    run_test(test_name);
+
+    // Each test of +then=NAME,NAME follows once the tests before it have passed
+    if ($value$plusargs("then=%s", names)) begin
+      names = {names, ","};
+      for (int i = 0, first = 0; i < names.len(); i++) begin
+        string name;
+        if (names[i] != ",")
+          continue;
+        name = names.substr(first, i - 1);
+        first = i + 1;
+        if (name == "" || all_errors() != 0)
+          continue;
+        running_test = name;
+        watchdog_end = $realtime + watchdog_us(name) * 1000.0;
+        $display("cycle %0d: test %s, from reset", cycle, name);
+        restart_bench();
+        run_test(name);
+      end
+    end
+
     if (all_errors() == 0) begin
       $display("test %s: %0d cycles", test_name, cycle);
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors in test %s", all_errors(), test_name);
+      $display("BENCH FAIL: %0d errors in test %s", all_errors(), running_test);
     end
     $finish;
   end
 
-  // Watchdog
-  initial begin
+  // Watchdog, started again for each test of the run
+  function automatic int watchdog_us(input string name);
     int limit_us;
-    void'($value$plusargs("test=%s", test_name));
-    case (test_name)
+    case (name)
       "passthrough", "fabric_skew": limit_us = 20;
       "ring_regs", "ring_full", "reset_ring": limit_us = 40;
       default: limit_us = 100;
     endcase
     void'($value$plusargs("watchdog_us=%d", limit_us));
-    #(limit_us * 1000.0);
-    $display("BENCH FAIL: watchdog, test %s still running after %0d us", test_name, limit_us);
+    return limit_us;
+  endfunction
+
+  initial begin
+    void'($value$plusargs("test=%s", test_name));
+    watchdog_end = watchdog_us(test_name) * 1000.0;
+    while (watchdog_end - $realtime > 1.0)
+      #(watchdog_end - $realtime);
+    $display("BENCH FAIL: watchdog, test %s still running after %0d us", running_test, watchdog_us(running_test));
     $finish;
   end
 
