`timescale 1ns/1ps
// Cluster testbench, one test per run (+test=NAME)
module vtc_cluster_tb;

  localparam int TILES = 12;
  localparam int CHANNELS = 4;
  localparam int BLOCKS = 64;
  localparam int BLOCK_BEATS = 4;
  localparam int CASE_WORDS = 2 + 2 * BLOCKS * BLOCK_BEATS;
  localparam int CONFIG_WORDS = 64;
  localparam int RESET_CYCLES = 57;
  localparam int OPS_PER_PASS = 16;
  localparam int SCRIPT_WORDS = 1024;
  localparam int COLUMN_WORDS = 8192;
  localparam int FREE_BLOCKS = 40;
  localparam int FREE_PASSING = 4;

  // Port timing of the cluster, counted in core cycles
  localparam int ROW_LATENCY = 15;
  localparam int ROW_LATENCY_LIMIT = 20;
  localparam int BUFFER_DEPTH = 9;
  localparam int RELEASE_STAGES = 4;
  localparam int CREDIT_WAIT = 16;
  localparam int FIRST_CREDIT = RELEASE_STAGES + CREDIT_WAIT + 1;
  localparam int SOUT_PAY_DELAY = 2;

  // Frame fabric at its longest credit round trip: a pulse on sin_credit in
  // cycle c pays for a beat on sin_ in c+7, and a beat on sout_ in cycle t
  // frees its entry for a pulse on sout_credit in t+7
  localparam int FABRIC_SEND_DELAY = 7;
  localparam int FABRIC_RETURN_DELAY = 7;
  localparam int FABRIC_DEPTH = 9;
  localparam int FIRST_BEAT = FIRST_CREDIT + FABRIC_SEND_DELAY;

  // Core edges from the ring edge at which the endpoint takes a START to the
  // first waiting beat on sout_, and from a STOP to the beat that tile 0
  // drains once its ctl_stop ends an empty landing. Interface leaves both
  // free; they are this design's figures (two synchronizer stages, the
  // release sequence and the 16-cycle link wait).
  localparam int START_TO_SOUT = 26;
  localparam int STOP_TO_SOUT = 40;
  localparam int LONG_BLOCK = 400;

  localparam logic [3:0] BROADCAST = 4'd12;
  localparam logic [3:0] CONTROLLER = 4'd13;

  localparam logic [5:0] PLEN = 6'h10;
  localparam logic [5:0] LAND0 = 6'h11;
  localparam logic [5:0] LAND1 = 6'h12;
  localparam logic [5:0] DRAIN = 6'h13;
  localparam logic [5:0] STATUS = 6'h14;
  localparam logic [5:0] ERROR = 6'h15;

  localparam logic [5:0] CTRL = 6'h00;
  localparam logic [5:0] RUN_MASK = 6'h01;
  localparam logic [5:0] CLUSTER_STATUS = 6'h02;
  localparam logic [5:0] ERRORS = 6'h03;
  localparam logic [5:0] SWAPS = 6'h10;

  localparam logic [31:0] PROG_MASK = 32'h0001_FFFF;
  localparam logic [31:0] PLEN_MASK = 32'h0000_001F;
  localparam logic [31:0] DESCRIPTOR_MASK = 32'h0000_13FF;

  localparam int STATUS_OK = 0;
  localparam int STATUS_RETRY = 1;
  localparam int STATUS_ERROR = 2;
  localparam int STATUS_NONE = -1;

  // Row r chains its tiles on cluster channel CHAIN[r] and passes PASS[r] straight through
  localparam int CHAIN [2] = '{0, 3};
  localparam int PASS [2] = '{1, 2};

  // Clocks
  real period_ns = 0.709;
  real ring_period_ns = 10.0;
  real ring_phase_ns = 3.217;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  // Edges are placed at absolute times so that the 1 ps rounding does not add up
  initial begin
    real next_edge;
    void'($value$plusargs("period_ns=%f", period_ns));
    next_edge = period_ns / 2.0;
    forever begin
      #(next_edge - $realtime);
      clk = ~clk;
      next_edge = next_edge + period_ns / 2.0;
    end
  end

  initial begin
    void'($value$plusargs("ring_phase_ns=%f", ring_phase_ns));
    #(ring_phase_ns);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // Design
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         tx_rst_n = 1'b0;
  logic         rx_rst_n = 1'b0;
  logic [3:0]   sin_valid;
  logic [3:0]   sin_last;
  logic [255:0] sin_data;
  logic [3:0]   sin_credit;
  logic [3:0]   sout_valid;
  logic [3:0]   sout_last;
  logic [255:0] sout_data;
  logic [3:0]   sout_credit;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  logic [1:0]   cluster_id = 2'd2;
  logic         ring_out_valid;
  logic [63:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [9:0]   scan_in = '0;
  logic [9:0]   scan_out;

  vtc_cluster dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .sin_valid      (sin_valid),
    .sin_last       (sin_last),
    .sin_data       (sin_data),
    .sin_credit     (sin_credit),
    .sout_valid     (sout_valid),
    .sout_last      (sout_last),
    .sout_data      (sout_data),
    .sout_credit    (sout_credit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_cluster_id(cluster_id),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Frame fabric
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    vtc_cluster_stream_source u_source (
      .clk   (clk),
      .rst_n (tx_rst_n),
      .credit(sin_credit[c]),
      .valid (sin_valid[c]),
      .last  (sin_last[c]),
      .data  (sin_data[64 * c +: 64])
    );

    vtc_cluster_stream_sink u_sink (
      .clk   (clk),
      .rst_n (rx_rst_n),
      .valid (sout_valid[c]),
      .last  (sout_last[c]),
      .data  (sout_data[64 * c +: 64]),
      .credit(sout_credit[c])
    );

    initial begin
      u_source.channel = c;
      u_sink.channel = c;
      u_sink.exact_latency = ROW_LATENCY;
      u_sink.max_latency = ROW_LATENCY_LIMIT;
      u_sink.pay_delay = SOUT_PAY_DELAY;
      u_source.send_delay = FABRIC_SEND_DELAY;
      u_source.receiver_depth = BUFFER_DEPTH;
    end
  end

  vtc_cluster_ring_master u_ring (
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .rst_n     (rst_n),
    .cluster_id(cluster_id),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

`define ON_CHANNEL(c, action) \
  case (c) \
    0: g_channel[0].action; \
    1: g_channel[1].action; \
    2: g_channel[2].action; \
    default: g_channel[3].action; \
  endcase

  // Cases from the reference model
  logic [64:0] workload_in [CASE_WORDS];
  logic [64:0] workload_out [CASE_WORDS];
  logic [64:0] restart_out [CASE_WORDS];
  logic [47:0] workload_config [CONFIG_WORDS];
  logic [47:0] restart_config [CONFIG_WORDS];
  logic [83:0] columns_script [SCRIPT_WORDS];
  logic [64:0] columns_in [COLUMN_WORDS];
  logic [64:0] columns_out [COLUMN_WORDS];

  initial begin
    $readmemh("tests/cases/cluster_workload_in.hex", workload_in);
    $readmemh("tests/cases/cluster_workload_out.hex", workload_out);
    $readmemh("tests/cases/cluster_restart_out.hex", restart_out);
    $readmemh("tests/cases/cluster_workload_config.hex", workload_config);
    $readmemh("tests/cases/cluster_restart_config.hex", restart_config);
    $readmemh("tests/cases/cluster_columns_script.hex", columns_script);
    $readmemh("tests/cases/cluster_columns_in.hex", columns_in);
    $readmemh("tests/cases/cluster_columns_out.hex", columns_out);
  end

  // Bookkeeping
  int     check_tiles [3] = '{0, 7, 11};
  int     register_tiles [4] = '{0, 5, 6, 11};
  string  test_name = "workload";
  int     errors = 0;
  longint cycle = 0;
  longint release_edge = -1;
  longint reset_low_edges = 0;
  bit     identity [CHANNELS] = '{default: 1'b0};
  longint first_beat_edge [CHANNELS] = '{default: -1};
  int     chain_sent_base [2];
  int     chain_blocks_base [2];
  longint chain_beats_base [2];

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  // Pin monitor: identity expectations, credit start-up and reset behaviour
  always @(posedge clk) begin
    longint since_release;
    cycle = cycle + 1;

    if (!rst_n) begin
      reset_low_edges++;
      release_edge = -1;
      // The reset reaches the buffers through four register stages
      if (reset_low_edges > 5) begin
        if (sin_credit != '0)
          fail($sformatf("sin_credit %b while the core is in reset", sin_credit));
        if (sout_valid != '0)
          fail($sformatf("sout_valid %b while the core is in reset", sout_valid));
      end
    end else begin
      if (reset_low_edges > 0) begin
        release_edge = cycle - 1;
        for (int c = 0; c < CHANNELS; c++)
          first_beat_edge[c] = -1;
      end
      reset_low_edges = 0;
    end

    // Initial credits of the input buffers, one for each entry after the wait
    if (rst_n && release_edge >= 0) begin
      since_release = cycle - release_edge;
      if (since_release < FIRST_CREDIT && sin_credit != '0)
        fail($sformatf("sin_credit %b %0d cycles after rst_n rose, before the initial wait ends", sin_credit, since_release));
      if (since_release >= FIRST_CREDIT && since_release < FIRST_CREDIT + BUFFER_DEPTH && sin_credit != '1)
        fail($sformatf("sin_credit %b %0d cycles after rst_n rose, expected initial pulses", sin_credit, since_release));
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (tx_rst_n && sin_valid[c]) begin
        if (release_edge >= 0 && first_beat_edge[c] < 0)
          first_beat_edge[c] = cycle - release_edge;
        if (identity[c])
          sink_expect(c, sin_last[c], sin_data[64 * c +: 64], cycle);
      end
    end
  end

  // Core edges from a ring take to the first beat on the watched sout_ channels
  realtime take_time = -1.0;
  logic [3:0] watch_channels = '0;
  int     take_edges = 0;
  int     take_to_sout = -1;

  always @(posedge clk) begin
    if (watch_channels != '0 && take_time >= 0.0 && $realtime > take_time) begin
      take_edges++;
      if ((sout_valid & watch_channels) != '0) begin
        take_to_sout = take_edges;
        watch_channels = '0;
      end
    end
  end

  task automatic ring_write_watched(input logic [15:0] addr, input logic [31:0] value,
                                    input logic [3:0] channels, output int edges);
    take_time = -1.0;
    take_edges = 0;
    take_to_sout = -1;
    fork
      ring_write(addr, value);
      begin
        wait (u_ring.own_state == u_ring.OWN_SENT);
        take_time = u_ring.own_sent_time + ring_period_ns;
        watch_channels = channels;
      end
    join
    for (int waited = 0; waited < 200 && watch_channels != '0; waited++)
      @(posedge clk);
    watch_channels = '0;
    edges = take_to_sout;
  endtask

  // Channel access
  function automatic void sink_expect(input int c, input logic last, input logic [63:0] data, input longint sent);
    `ON_CHANNEL(c, u_sink.expect_beat(last, data, sent))
  endfunction

  function automatic void sink_expect_passing(input int c, input logic last, input logic [63:0] data);
    `ON_CHANNEL(c, u_sink.expect_passing(last, data))
  endfunction

  function automatic void source_push(input int c, input logic last, input logic [63:0] data);
    `ON_CHANNEL(c, u_source.push(last, data))
  endfunction

  function automatic void sink_setup(input int c, input int depth, input int delay, input int stall);
    `ON_CHANNEL(c, u_sink.depth = depth)
    `ON_CHANNEL(c, u_sink.credit_delay = delay)
    `ON_CHANNEL(c, u_sink.stall_percent = stall)
  endfunction

  function automatic void source_setup(input int c, input bit whole, input int gap);
    `ON_CHANNEL(c, u_source.whole_blocks = whole)
    `ON_CHANNEL(c, u_source.gap_percent = gap)
  endfunction

  function automatic void set_enable(input int c, input bit value);
    `ON_CHANNEL(c, u_source.enable = value)
  endfunction

  function automatic void set_measure(input bit value);
    for (int c = 0; c < CHANNELS; c++) begin
      `ON_CHANNEL(c, u_source.measure = value)
      `ON_CHANNEL(c, u_sink.measure = value)
    end
  endfunction

  // The exact latency and its bound hold only with no back-pressure and after START
  function automatic void set_latency_check(input bit on);
    for (int c = 0; c < CHANNELS; c++) begin
      `ON_CHANNEL(c, u_sink.check_latency = on)
      `ON_CHANNEL(c, u_sink.bound_latency = on)
    end
  endfunction

  function automatic void flush_fabric();
    for (int c = 0; c < CHANNELS; c++) begin
      `ON_CHANNEL(c, u_source.clear())
      `ON_CHANNEL(c, u_sink.clear())
    end
  endfunction

  function automatic int source_credits(input int c);
    case (c)
      0: return g_channel[0].u_source.credits;
      1: return g_channel[1].u_source.credits;
      2: return g_channel[2].u_source.credits;
      default: return g_channel[3].u_source.credits;
    endcase
  endfunction

  function automatic bit source_idle(input int c);
    case (c)
      0: return g_channel[0].u_source.idle();
      1: return g_channel[1].u_source.idle();
      2: return g_channel[2].u_source.idle();
      default: return g_channel[3].u_source.idle();
    endcase
  endfunction

  function automatic int source_blocks(input int c);
    case (c)
      0: return g_channel[0].u_source.blocks_sent;
      1: return g_channel[1].u_source.blocks_sent;
      2: return g_channel[2].u_source.blocks_sent;
      default: return g_channel[3].u_source.blocks_sent;
    endcase
  endfunction

  function automatic int sink_waiting(input int c);
    case (c)
      0: return g_channel[0].u_sink.expected.size();
      1: return g_channel[1].u_sink.expected.size();
      2: return g_channel[2].u_sink.expected.size();
      default: return g_channel[3].u_sink.expected.size();
    endcase
  endfunction

  function automatic int sink_blocks(input int c);
    case (c)
      0: return g_channel[0].u_sink.blocks_received;
      1: return g_channel[1].u_sink.blocks_received;
      2: return g_channel[2].u_sink.blocks_received;
      default: return g_channel[3].u_sink.blocks_received;
    endcase
  endfunction

  function automatic int sink_passing_blocks(input int c);
    case (c)
      0: return g_channel[0].u_sink.passing_blocks;
      1: return g_channel[1].u_sink.passing_blocks;
      2: return g_channel[2].u_sink.passing_blocks;
      default: return g_channel[3].u_sink.passing_blocks;
    endcase
  endfunction

  function automatic longint sink_passing_beats(input int c);
    case (c)
      0: return g_channel[0].u_sink.passing_beats;
      1: return g_channel[1].u_sink.passing_beats;
      2: return g_channel[2].u_sink.passing_beats;
      default: return g_channel[3].u_sink.passing_beats;
    endcase
  endfunction

  function automatic int sink_passing_waiting(input int c);
    case (c)
      0: return g_channel[0].u_sink.passing.size();
      1: return g_channel[1].u_sink.passing.size();
      2: return g_channel[2].u_sink.passing.size();
      default: return g_channel[3].u_sink.passing.size();
    endcase
  endfunction

  function automatic longint sink_beats(input int c);
    case (c)
      0: return g_channel[0].u_sink.beats_received;
      1: return g_channel[1].u_sink.beats_received;
      2: return g_channel[2].u_sink.beats_received;
      default: return g_channel[3].u_sink.beats_received;
    endcase
  endfunction

  function automatic real link_worst();
    real worst;
    worst = 100.0;
    for (int c = 0; c < CHANNELS; c++) begin
      real source_worst;
      real sink_worst;
      case (c)
        0: begin source_worst = g_channel[0].u_source.worst_busy; sink_worst = g_channel[0].u_sink.worst_busy; end
        1: begin source_worst = g_channel[1].u_source.worst_busy; sink_worst = g_channel[1].u_sink.worst_busy; end
        2: begin source_worst = g_channel[2].u_source.worst_busy; sink_worst = g_channel[2].u_sink.worst_busy; end
        default: begin source_worst = g_channel[3].u_source.worst_busy; sink_worst = g_channel[3].u_sink.worst_busy; end
      endcase
      if (source_worst < worst)
        worst = source_worst;
      if (sink_worst < worst)
        worst = sink_worst;
    end
    return worst;
  endfunction

  function automatic int measured_transfers();
    int total;
    total = g_channel[0].u_source.measured_blocks + g_channel[1].u_source.measured_blocks
          + g_channel[2].u_source.measured_blocks + g_channel[3].u_source.measured_blocks
          + g_channel[0].u_sink.measured_blocks + g_channel[1].u_sink.measured_blocks
          + g_channel[2].u_sink.measured_blocks + g_channel[3].u_sink.measured_blocks;
    return total;
  endfunction

  function automatic void reset_link_figures();
    for (int c = 0; c < CHANNELS; c++) begin
      `ON_CHANNEL(c, u_source.worst_busy = 100.0)
      `ON_CHANNEL(c, u_sink.worst_busy = 100.0)
    end
  endfunction

  function automatic int all_errors();
    return errors + u_ring.errors
         + g_channel[0].u_source.errors + g_channel[1].u_source.errors
         + g_channel[2].u_source.errors + g_channel[3].u_source.errors
         + g_channel[0].u_sink.errors + g_channel[1].u_sink.errors
         + g_channel[2].u_sink.errors + g_channel[3].u_sink.errors;
  endfunction

  // Stream traffic
  function automatic void push_chain(input int first, input int count, input bit restarted);
    for (int k = first; k < first + count; k++) begin
      for (int row = 0; row < 2; row++) begin
        for (int i = 0; i < BLOCK_BEATS; i++) begin
          int index;
          logic [64:0] beat;
          index = 2 + (row * BLOCKS + k % BLOCKS) * BLOCK_BEATS + i;
          beat = workload_in[index];
          source_push(CHAIN[row], beat[64], beat[63:0]);
          beat = restarted ? restart_out[index] : workload_out[index];
          sink_expect(CHAIN[row], beat[64], beat[63:0], -1);
        end
      end
    end
  endfunction

  function automatic void expect_chain(input int row, input int first, input int count, input bit restarted);
    for (int k = first; k < first + count; k++) begin
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        logic [64:0] beat;
        beat = restarted ? restart_out[2 + (row * BLOCKS + k % BLOCKS) * BLOCK_BEATS + i]
                         : workload_out[2 + (row * BLOCKS + k % BLOCKS) * BLOCK_BEATS + i];
        sink_expect(CHAIN[row], beat[64], beat[63:0], -1);
      end
    end
  endfunction

  function automatic void push_blocks(input int c, input int count, input int shortest, input int longest);
    for (int k = 0; k < count; k++) begin
      int length;
      length = $urandom_range(shortest, longest);
      for (int i = 0; i < length; i++)
        source_push(c, i == length - 1, {$urandom, $urandom});
    end
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fabric_idle(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit idle;
      idle = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (!source_idle(c) || sink_waiting(c) != 0)
          idle = 0;
      if (idle)
        break;
      @(posedge clk);
      waited++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!source_idle(c))
        fail($sformatf("sin channel %0d still has beats to send after %0d cycles", c, limit));
      if (sink_waiting(c) != 0)
        fail($sformatf("sout channel %0d is still missing %0d beats after %0d cycles", c, sink_waiting(c), limit));
    end
  endtask

  task automatic check_credits_home();
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++)
      if (source_credits(c) != BUFFER_DEPTH)
        fail($sformatf("sin channel %0d holds %0d credits when idle, expected %0d", c, source_credits(c), BUFFER_DEPTH));
  endtask

  // Ring access
  function automatic logic [15:0] tile_address(input int tile, input logic [5:0] register);
    return {4'(tile), 6'b0, register};
  endfunction

  function automatic logic [15:0] control_address(input logic [5:0] register);
    return {CONTROLLER, 6'b0, register};
  endfunction

  task automatic ring_access(input bit wr, input logic [15:0] addr, input logic [31:0] wdata,
                             output int status, output logic [31:0] rdata);
    u_ring.access(wr, addr, wdata, status, rdata);
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
    int status;
    logic [31:0] rdata;
    ring_access(1'b1, addr, data, status, rdata);
    if (status != STATUS_OK)
      fail($sformatf("write of %h to 0x%04h answered with status %0d", data, addr, status));
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
    int status;
    ring_access(1'b0, addr, 32'h0, status, data);
    if (status != STATUS_OK)
      fail($sformatf("read of 0x%04h answered with status %0d", addr, status));
  endtask

  task automatic ring_expect(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    ring_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%04h gave %h, expected %h under mask %h", addr, data, expected, mask));
  endtask

  task automatic run_config(input bit restarted);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      logic [47:0] word;
      word = restarted ? restart_config[i] : workload_config[i];
      if (word[47:32] == 16'hFFFF)
        break;
      ring_write(word[47:32], word[31:0]);
    end
  endtask

  function automatic logic [31:0] config_value(input bit restarted, input logic [15:0] addr);
    for (int i = 0; i < CONFIG_WORDS; i++) begin
      logic [47:0] word;
      word = restarted ? restart_config[i] : workload_config[i];
      if (word[47:32] == 16'hFFFF)
        break;
      if (word[47:32] == addr)
        return word[31:0];
    end
    return 32'h0;
  endfunction

  task automatic start_cluster();
    ring_write(control_address(CTRL), 32'h1);
  endtask

  task automatic stop_cluster();
    logic [31:0] data;
    ring_write(control_address(CTRL), 32'h2);
    forever begin
      ring_read(control_address(CLUSTER_STATUS), data);
      if (data[1:0] == 2'd3)
        break;
    end
    if (data[15:4] != 12'hFFF)
      fail($sformatf("cluster stopped with tiles' ctl_stopped %h", data[15:4]));
  endtask

  task automatic check_no_errors();
    ring_expect(control_address(ERRORS), 32'h0, 32'h0000_0FFF);
  endtask

  // Resets. The frame fabric enters reset with rst_n and leaves it tx_skew or
  // rx_skew cycles after the cluster's credit buffers.
  task automatic core_reset(input int length, input int tx_skew, input int rx_skew);
    @(posedge clk);
    rst_n <= 1'b0;
    tx_rst_n <= 1'b0;
    rx_rst_n <= 1'b0;
    // The monitor may still have queued the beat of this cycle, so we flush one edge later
    @(posedge clk);
    flush_fabric();
    repeat (length - 1) @(posedge clk);
    rst_n <= 1'b1;
    for (int i = 1; i <= 6; i++) begin
      @(posedge clk);
      if (i == 4 + tx_skew)
        tx_rst_n <= 1'b1;
      if (i == 4 + rx_skew)
        rx_rst_n <= 1'b1;
    end
    repeat (5) @(posedge ring_clk);
  endtask

  // The ring reset starts on a core edge and ends on the first core edge after
  // four ring cycles and 57 core cycles.
  task automatic ring_reset();
    realtime began;
    @(posedge clk);
    ring_rst_n <= 1'b0;
    began = $realtime;
    while ($realtime - began < 4.0 * ring_period_ns || $realtime - began < RESET_CYCLES * period_ns)
      @(posedge clk);
    ring_rst_n <= 1'b1;
  endtask

  task automatic both_resets();
    realtime began;
    @(posedge clk);
    rst_n <= 1'b0;
    ring_rst_n <= 1'b0;
    tx_rst_n <= 1'b0;
    rx_rst_n <= 1'b0;
    began = $realtime;
    @(posedge clk);
    flush_fabric();
    repeat (RESET_CYCLES - 1) @(posedge clk);
    while ($realtime - began < 4.0 * ring_period_ns)
      @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    tx_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    repeat (5) @(posedge ring_clk);
  endtask

  task automatic wait_taken();
    wait (u_ring.own_state == u_ring.OWN_TAKEN || u_ring.own_state == u_ring.OWN_ANSWERED
          || u_ring.own_state == u_ring.OWN_DROPPED);
  endtask

  // Workload traffic on every channel: chains on CHAIN[], long blocks on PASS[]
  task automatic traffic_setup(input int blocks, input int pass_blocks, input int shortest, input int longest);
    for (int c = 0; c < CHANNELS; c++) begin
      sink_setup(c, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
      source_setup(c, 1'b1, 0);
      set_enable(c, 1'b0);
    end
    identity[PASS[0]] = 1'b1;
    identity[PASS[1]] = 1'b1;
    identity[CHAIN[0]] = 1'b0;
    identity[CHAIN[1]] = 1'b0;
    for (int row = 0; row < 2; row++) begin
      chain_sent_base[row] = source_blocks(CHAIN[row]);
      chain_beats_base[row] = sink_beats(CHAIN[row]);
      chain_blocks_base[row] = sink_blocks(CHAIN[row]);
    end
    push_chain(0, blocks, 1'b0);
    for (int row = 0; row < 2; row++)
      push_blocks(PASS[row], pass_blocks, shortest, longest);
  endtask

  task automatic traffic_go();
    start_cluster();
    for (int c = 0; c < CHANNELS; c++)
      set_enable(c, 1'b1);
  endtask

  // Stops new blocks and trims the expectations of the chains to what was sent
  task automatic traffic_finish();
    for (int c = 0; c < CHANNELS; c++)
      set_enable(c, 1'b0);
    wait_cycles(1);
    for (int c = 0; c < CHANNELS; c++)
      while (source_in_block(c))
        @(posedge clk);
    for (int row = 0; row < 2; row++) begin
      int keep;
      keep = (source_blocks(CHAIN[row]) - chain_sent_base[row]) * BLOCK_BEATS
           - int'(sink_beats(CHAIN[row]) - chain_beats_base[row]);
      trim_expected(CHAIN[row], keep);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      `ON_CHANNEL(c, u_source.clear())
    end
    wait_buffers_empty(4000);
  endtask

  // A block still in an input buffer at STOP is held there, so we wait for
  // every credit to come back before stopping.
  task automatic wait_buffers_empty(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit empty;
      empty = 1;
      for (int c = 0; c < CHANNELS; c++)
        if (source_credits(c) != BUFFER_DEPTH)
          empty = 0;
      if (empty)
        break;
      @(posedge clk);
      waited++;
    end
    if (waited == limit)
      fail($sformatf("input buffers still hold beats %0d cycles after the last block", limit));
  endtask

  function automatic bit source_in_block(input int c);
    case (c)
      0: return g_channel[0].u_source.in_block;
      1: return g_channel[1].u_source.in_block;
      2: return g_channel[2].u_source.in_block;
      default: return g_channel[3].u_source.in_block;
    endcase
  endfunction

  function automatic void trim_expected(input int c, input int keep);
    `ON_CHANNEL(c, u_sink.keep_expected(keep))
  endfunction

  task automatic wait_chain_blocks(input int count);
    while (sink_blocks(CHAIN[0]) - chain_blocks_base[0] < count
           || sink_blocks(CHAIN[1]) - chain_blocks_base[1] < count)
      @(posedge clk);
  endtask

  // Registers after a core reset
  task automatic check_reset_values();
    logic [31:0] data;
    foreach (check_tiles[i]) begin
      int tile;
      tile = check_tiles[i];
      ring_expect(tile_address(tile, PLEN), 32'h0, 32'hFFFF_FFFF);
      ring_expect(tile_address(tile, LAND0), 32'h0, 32'hFFFF_FFFF);
      ring_expect(tile_address(tile, LAND1), 32'h0, 32'hFFFF_FFFF);
      ring_expect(tile_address(tile, DRAIN), 32'h0, 32'hFFFF_FFFF);
      ring_expect(tile_address(tile, ERROR), 32'h0, 32'hFFFF_FFFF);
      ring_read(tile_address(tile, STATUS), data);
      if (data[1:0] != 2'd0 || !data[7] || data[6:3] != 4'd0 || data[15:8] != 8'd0)
        fail($sformatf("tile %0d STATUS %h after reset, expected idle and stopped with no flags", tile, data));
      ring_expect(tile_address(tile, 6'h02), config_value(1'b0, tile_address(BROADCAST, 6'h02)), PROG_MASK);
    end
    ring_expect(control_address(RUN_MASK), 32'h0, 32'hFFFF_FFFF);
    ring_read(control_address(CLUSTER_STATUS), data);
    if (data[1:0] != 2'd0 || data[15:4] != 12'hFFF)
      fail($sformatf("cluster STATUS %h after reset, expected idle with every tile stopped", data));
    ring_expect(control_address(SWAPS + 6'd5), 32'h0, 32'hFFFF_FFFF);
  endtask

  // Tests

  // One swap more or less moves the lane figure by 16 / WINDOW, which has to
  // stay well under the 0.09% between 16 of 18 cycles and the goal.
  task automatic test_workload();
    localparam int WINDOW = 24000;
    localparam int BLOCKS_RUN = 1700;
    logic [31:0] first_count [TILES];
    logic [31:0] second_count [TILES];
    realtime first_time [TILES];
    realtime second_time [TILES];
    real lane_busy;
    real link_busy;

    traffic_setup(BLOCKS_RUN, 16, 2200, 2200);
    set_latency_check(1'b1);
    run_config(1'b0);
    set_measure(1'b1);
    traffic_go();
    wait_chain_blocks(24);

    for (int t = 0; t < TILES; t++) begin
      ring_read(control_address(SWAPS + 6'(t)), first_count[t]);
      first_time[t] = u_ring.own_sent_time;
    end
    while ($realtime - first_time[0] < WINDOW * period_ns)
      @(posedge clk);
    for (int t = 0; t < TILES; t++) begin
      ring_read(control_address(SWAPS + 6'(t)), second_count[t]);
      second_time[t] = u_ring.own_sent_time;
    end
    for (int row = 0; row < 2; row++) begin
      if (source_idle(CHAIN[row]))
        fail($sformatf("chain on sin channel %0d ran dry inside the measured window", CHAIN[row]));
    end

    lane_busy = 100.0;
    for (int t = 0; t < TILES; t++) begin
      real busy;
      real window_cycles;
      window_cycles = (second_time[t] - first_time[t]) / period_ns;
      busy = 100.0 * OPS_PER_PASS * real'((second_count[t] - first_count[t]) & 32'hFFFF) / window_cycles;
      $display("tile %0d: %0d swaps in %0.0f cycles, lanes %0.2f%% busy", t,
               (second_count[t] - first_count[t]) & 32'hFFFF, window_cycles, busy);
      if (busy < lane_busy)
        lane_busy = busy;
    end

    traffic_finish();
    stop_cluster();
    wait_fabric_idle(4000);
    set_measure(1'b0);
    check_no_errors();
    link_busy = link_worst();
    $display("%0d transfers measured at the cluster ports", measured_transfers());
    $display("FIGURE lane_busy_pct %0.2f", lane_busy);
    $display("FIGURE link_busy_pct %0.2f", link_busy);
    if (lane_busy < 88.8)
      fail($sformatf("lanes busy %0.2f%%, under 16 of every 18 cycles", lane_busy));
    if (link_busy < 100.0)
      fail($sformatf("a transfer carried a beat in only %0.2f%% of its cycles", link_busy));
  endtask

  task automatic test_passthrough();
    int edges;
    longint landed_base;
    logic [31:0] data;

    // Beats wait in the input buffers until START releases them
    for (int c = 0; c < CHANNELS; c++) begin
      identity[c] = 1'b1;
      sink_setup(c, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
      source_setup(c, 1'b0, 0);
      push_blocks(c, 1, 3, 3);
    end
    wait_cycles(100);
    if (sink_beats(0) + sink_beats(1) + sink_beats(2) + sink_beats(3) != 0)
      fail("beats left the cluster before the first START");
    ring_write_watched(control_address(CTRL), 32'h1, 4'hF, edges);
    $display("first beat on sout_ %0d core edges after the START was taken", edges);
    if (edges != START_TO_SOUT)
      fail($sformatf("first beat on sout_ %0d core edges after the START was taken, expected %0d", edges, START_TO_SOUT));
    wait_fabric_idle(1000);

    // Short blocks, then long ones, at the fabric's longest round trip
    for (int c = 0; c < CHANNELS; c++) begin
      push_blocks(c, 30, 1, 40);
      push_blocks(c, 2, LONG_BLOCK, LONG_BLOCK);
    end
    set_latency_check(1'b1);
    set_measure(1'b1);
    wait_fabric_idle(8000);
    set_measure(1'b0);
    $display("FIGURE link_busy_pct %0.2f", link_worst());
    if (link_worst() < 100.0)
      fail($sformatf("a pass-through block carried a beat in only %0.2f%% of its cycles", link_worst()));
    check_credits_home();

    // Back-pressure from the fabric and gaps at the sender
    set_latency_check(1'b0);
    for (int c = 0; c < CHANNELS; c++) begin
      sink_setup(c, $urandom_range(1, 15), $urandom_range(1, 8), $urandom_range(30, 70));
      source_setup(c, 1'b0, 20);
      push_blocks(c, 25, 1, 30);
    end
    wait_fabric_idle(20000);
    check_credits_home();

    // Full credit range at the output counter
    for (int c = 0; c < CHANNELS; c++) begin
      sink_setup(c, 15, 8, 0);
      source_setup(c, 1'b0, 0);
      push_blocks(c, 4, 60, 60);
    end
    set_latency_check(1'b1);
    wait_fabric_idle(4000);
    check_credits_home();

    // Tile 0 lands one-beat blocks from channel 0 and drains each to east
    // channel 1 with no program. Waiting on an empty landing, it drains one
    // more beat when ctl_stop reaches it, which times the STOP sequence.
    set_latency_check(1'b0);
    stop_cluster();
    ring_write(tile_address(0, PLEN), 32'd0);
    ring_write(tile_address(0, LAND0), 32'h0000_1001);
    ring_write(tile_address(0, DRAIN), 32'h0000_1001);
    ring_write(control_address(RUN_MASK), 32'h1);
    identity[0] = 1'b0;
    identity[1] = 1'b0;
    sink_setup(0, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
    sink_setup(1, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
    g_channel[1].u_sink.any_data = 1'b1;
    landed_base = sink_beats(0);
    start_cluster();
    push_blocks(0, 3, 1, 1);
    wait_cycles(300);
    ring_write_watched(control_address(CTRL), 32'h2, 4'b0010, edges);
    $display("tile 0 drained on sout_ %0d core edges after the STOP was taken", edges);
    if (edges != STOP_TO_SOUT)
      fail($sformatf("tile 0 drained on sout_ %0d core edges after the STOP was taken, expected %0d", edges, STOP_TO_SOUT));
    forever begin
      ring_read(control_address(CLUSTER_STATUS), data);
      if (data[1:0] == 2'd3)
        break;
    end
    g_channel[1].u_sink.any_data = 1'b0;
    if (sink_beats(0) != landed_base)
      fail($sformatf("%0d beats on sout channel 0 from a landing channel", sink_beats(0) - landed_base));
  endtask

  task automatic test_ring_regs();
    logic [31:0] data;
    logic [31:0] value;
    int status;

    // Tile registers, one tile in each corner
    foreach (register_tiles[i]) begin
      int tile;
      tile = register_tiles[i];
      for (int slot = 0; slot < 16; slot += 5) begin
        value = $urandom;
        ring_write(tile_address(tile, 6'(slot)), value);
        ring_expect(tile_address(tile, 6'(slot)), value, PROG_MASK);
      end
      value = $urandom;
      ring_write(tile_address(tile, PLEN), value);
      ring_expect(tile_address(tile, PLEN), value, PLEN_MASK);
      for (logic [5:0] register = LAND0; register <= DRAIN; register++) begin
        value = $urandom;
        ring_write(tile_address(tile, register), value);
        ring_expect(tile_address(tile, register), value & DESCRIPTOR_MASK, 32'hFFFF_FFFF);
      end
      ring_expect(tile_address(tile, ERROR), 32'h0, 32'hFFFF_FFFF);
      ring_read(tile_address(tile, STATUS), data);
      if (data[1:0] != 2'd0 || !data[7])
        fail($sformatf("tile %0d STATUS %h, expected idle and stopped", tile, data));
      ring_write(tile_address(tile, 6'h2A), 32'hFFFF_FFFF);
      ring_expect(tile_address(tile, 6'h2A), 32'h0, 32'hFFFF_FFFF);
      ring_expect(tile_address(tile, 6'h16), 32'h0, 32'hFFFF_FFFF);
    end

    // Address bits 11:6 are ignored
    ring_write(16'h4FD0 | 16'(PLEN), 32'd9);
    ring_expect(tile_address(4, PLEN), 32'd9, PLEN_MASK);
    ring_expect(16'h4A40 | 16'(PLEN), 32'd9, PLEN_MASK);

    // Broadcast write, and a broadcast read that has no target
    ring_write({BROADCAST, 6'b0, DRAIN}, 32'h0000_1135);
    for (int t = 0; t < TILES; t++)
      ring_expect(tile_address(t, DRAIN), 32'h0000_1135, 32'hFFFF_FFFF);
    ring_access(1'b0, {BROADCAST, 6'b0, DRAIN}, 32'h0, status, data);
    if (status != STATUS_ERROR)
      fail($sformatf("broadcast read answered with status %0d", status));

    // Unknown targets
    for (int target = 14; target < 16; target++) begin
      ring_access(1'b1, {4'(target), 6'b0, DRAIN}, 32'h0000_0001, status, data);
      if (status != STATUS_ERROR)
        fail($sformatf("write to target %0d answered with status %0d", target, status));
      ring_access(1'b0, {4'(target), 6'b0, DRAIN}, 32'h0, status, data);
      if (status != STATUS_ERROR)
        fail($sformatf("read of target %0d answered with status %0d", target, status));
    end
    ring_expect(tile_address(0, DRAIN), 32'h0000_1135, 32'hFFFF_FFFF);

    // Controller registers
    ring_expect(control_address(RUN_MASK), 32'h0, 32'hFFFF_FFFF);
    ring_write(control_address(RUN_MASK), 32'hFFFF_A5C3);
    ring_expect(control_address(RUN_MASK), 32'h0000_05C3, 32'hFFFF_FFFF);
    ring_expect(control_address(CTRL), 32'h0, 32'hFFFF_FFFF);
    ring_read(control_address(CLUSTER_STATUS), data);
    if (data[1:0] != 2'd0 || data[15:4] != 12'hFFF)
      fail($sformatf("cluster STATUS %h, expected idle with every tile stopped", data));
    check_no_errors();
    for (int t = 0; t < TILES; t += 11)
      ring_expect(control_address(SWAPS + 6'(t)), 32'h0, 32'hFFFF_FFFF);

    // Frames for other clusters pass unchanged, and so do responses
    ring_write(tile_address(0, PLEN), 32'd3);
    for (int i = 0; i < 24; i++)
      u_ring.send_raw(u_ring.filler());
    u_ring.send_raw({1'b0, cluster_id + 2'd1, 1'b1, 2'd0, 10'h3F, tile_address(0, PLEN), 32'd7});
    u_ring.send_raw({1'b1, cluster_id, 1'b1, 2'd0, 10'h3E, tile_address(0, PLEN), 32'd7});
    wait_cycles(600);
    ring_expect(tile_address(0, PLEN), 32'd3, PLEN_MASK);

    // A request that meets a busy endpoint is passed on with RETRY
    begin
      int retries;
      retries = u_ring.retries_seen;
      u_ring.followers = 3;
      ring_read(tile_address(11, PLEN), data);
      wait_cycles(100);
      if (u_ring.retries_seen - retries != 3)
        fail($sformatf("%0d of 3 requests behind a busy endpoint came back as RETRY", u_ring.retries_seen - retries));
    end

    // Writes to a running tile are dropped and flag ERROR bit 0
    ring_write(tile_address(0, LAND0), 32'h0000_1084);
    ring_write(tile_address(7, LAND1), 32'h0000_1084);
    ring_write(tile_address(0, PLEN), 32'd16);
    ring_write(control_address(RUN_MASK), 32'h0000_0081);
    start_cluster();
    ring_read(control_address(CLUSTER_STATUS), data);
    if (data[1:0] != 2'd1)
      fail($sformatf("cluster STATUS %h after START, expected running", data));
    ring_read(tile_address(0, STATUS), data);
    if (data[1:0] != 2'd1)
      fail($sformatf("tile 0 STATUS %h after START, expected running", data));
    ring_read(tile_address(3, STATUS), data);
    if (data[1:0] != 2'd0)
      fail($sformatf("tile 3 STATUS %h after START, expected idle outside RUN_MASK", data));
    ring_write(tile_address(0, PLEN), 32'd5);
    ring_write(tile_address(3, PLEN), 32'd6);
    ring_expect(tile_address(0, PLEN), 32'd16, PLEN_MASK);
    ring_expect(tile_address(3, PLEN), 32'd6, PLEN_MASK);
    ring_expect(tile_address(0, ERROR), 32'h1, 32'hFFFF_FFFF);
    ring_expect(tile_address(3, ERROR), 32'h0, 32'hFFFF_FFFF);
    wait_cycles(20);
    ring_expect(control_address(ERRORS), 32'h1, 32'h0000_0FFF);
    ring_write(tile_address(0, ERROR), 32'h1);
    ring_expect(tile_address(0, ERROR), 32'h0, 32'hFFFF_FFFF);
    wait_cycles(20);
    check_no_errors();

    // START while running is ignored; STOP ends in stopped
    start_cluster();
    ring_expect(control_address(CLUSTER_STATUS), 32'h1, 32'h3);
    stop_cluster();
    ring_expect(tile_address(0, STATUS), 32'h83, 32'h83);
    ring_expect(tile_address(7, STATUS), 32'h83, 32'h83);
    ring_expect(tile_address(3, STATUS), 32'h80, 32'h83);
    ring_write(tile_address(0, PLEN), 32'd4);
    ring_expect(tile_address(0, PLEN), 32'd4, PLEN_MASK);
    check_no_errors();
    ring_write(control_address(CTRL), 32'h2);
    ring_expect(control_address(CLUSTER_STATUS), 32'h3, 32'h3);
  endtask

  task automatic test_ring_full();
    logic [31:0] shadow [TILES];
    logic [31:0] data;
    u_ring.fill = 1'b1;
    u_ring.bait = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      shadow[t] = $urandom & PROG_MASK;
      ring_write(tile_address(t, 6'h07), shadow[t]);
    end
    for (int i = 0; i < 36; i++) begin
      int tile;
      tile = $urandom_range(0, TILES - 1);
      if ($urandom_range(0, 2) == 0) begin
        shadow[tile] = $urandom & PROG_MASK;
        ring_write(tile_address(tile, 6'h07), shadow[tile]);
      end else begin
        ring_expect(tile_address(tile, 6'h07), shadow[tile], PROG_MASK);
      end
      if (i % 6 == 0)
        ring_expect(control_address(CLUSTER_STATUS), 32'h0000_FFF0, 32'h0000_FFF3);
    end
    u_ring.fill = 1'b0;
    u_ring.bait = 1'b0;
    $display("full ring: %0d responses, %0d requests answered RETRY, worst latency %0d ring cycles",
             u_ring.responses_seen, u_ring.retries_seen, u_ring.worst_latency);
    if (u_ring.baits_sent == 0 || u_ring.retries_seen == 0)
      fail("no request met a busy endpoint on the full ring");
  endtask

  task automatic test_reset_core();
    int status;
    logic [31:0] data;
    logic [31:0] program_word;
    program_word = config_value(1'b0, tile_address(BROADCAST, 6'h02));

    // Mid-traffic, with a read of the far tile outstanding. The core reset
    // starts in the cycle after the endpoint takes the read, long before the
    // read can return through the strip, so the answer must be ERROR. The
    // reset is longer than the minimum to show an answer that waits for it.
    traffic_setup(400, 40, 40, 40);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(8);
    fork
      ring_access(1'b0, tile_address(11, 6'h02), 32'h0, status, data);
      begin
        wait (u_ring.own_state == u_ring.OWN_SENT);
        @(posedge ring_clk);
        core_reset(3 * RESET_CYCLES, 0, 0);
      end
    join
    $display("request outstanding at the core reset answered with status %0d", status);
    if (status != STATUS_ERROR)
      fail($sformatf("read outstanding at the core reset answered with status %0d, expected ERROR", status));
    else if (data != 32'h0)
      fail($sformatf("ERROR answer to a read carries data %h", data));
    check_reset_values();
    check_credits_home();

    // Mid-traffic again, with a ring request and a beat in the first cycle after it
    traffic_setup(400, 40, 40, 40);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(8);
    u_ring.hold_in_core_reset = 1'b1;
    fork
      core_reset(RESET_CYCLES, 0, 0);
      begin
        wait (!rst_n);
        wait_cycles(2);
        for (int c = 0; c < CHANNELS; c++) begin
          identity[c] = 1'b1;
          source_setup(c, 1'b0, 0);
          push_blocks(c, 1, 3, 3);
        end
        ring_access(1'b0, tile_address(9, 6'h02), 32'h0, status, data);
      end
    join
    u_ring.hold_in_core_reset = 1'b0;
    $display("request in the first ring cycle after the core reset answered with status %0d", status);
    if (status != STATUS_OK)
      fail($sformatf("request in the first ring cycle after the core reset answered with status %0d", status));
    else if ((data & PROG_MASK) != program_word)
      fail($sformatf("PROG2 of tile 9 read %h after reset, expected %h", data, program_word));
    for (int c = 0; c < CHANNELS; c++)
      if (first_beat_edge[c] != FIRST_BEAT)
        fail($sformatf("first beat on sin channel %0d went %0d cycles after rst_n rose, expected %0d", c, first_beat_edge[c], FIRST_BEAT));
    start_cluster();
    wait_fabric_idle(2000);
    ring_expect(tile_address(2, PLEN), 32'h0, 32'hFFFF_FFFF);
    ring_expect(tile_address(8, LAND1), 32'h0, 32'hFFFF_FFFF);
    stop_cluster();

    // Traffic after the resets
    traffic_setup(30, 4, 30, 30);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(20);
    traffic_finish();
    stop_cluster();
    wait_fabric_idle(4000);
    check_no_errors();
    check_credits_home();
  endtask

  task automatic test_reset_ring();
    int status;
    logic [31:0] data;
    logic [31:0] program_word;
    program_word = config_value(1'b0, tile_address(BROADCAST, 6'h02));

    traffic_setup(240, 24, 50, 50);
    set_latency_check(1'b1);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(8);

    // Request outstanding at the ring reset; it gets no answer
    fork
      ring_access(1'b0, tile_address(4, 6'h02), 32'h0, status, data);
      begin
        wait_taken();
        ring_reset();
      end
    join
    $display("request outstanding at the ring reset ended with status %0d", status);
    if (status != STATUS_NONE && status != STATUS_OK)
      fail($sformatf("request outstanding at the ring reset answered with status %0d", status));

    // Request in the first ring cycle after a second ring reset
    fork
      ring_reset();
      begin
        wait (!ring_rst_n);
        ring_access(1'b0, tile_address(10, 6'h02), 32'h0, status, data);
      end
    join
    if (status != STATUS_OK || (data & PROG_MASK) != program_word)
      fail($sformatf("first request after the ring reset gave status %0d data %h", status, data));
    if (u_ring.own_sent_slot != u_ring.ring_resume)
      fail($sformatf("first request after the ring reset went in slot %0d, expected %0d", u_ring.own_sent_slot, u_ring.ring_resume));

    ring_expect(tile_address(6, PLEN), 32'd16, PLEN_MASK);
    ring_expect(control_address(CLUSTER_STATUS), 32'h1, 32'h3);
    wait_chain_blocks(40);
    traffic_finish();
    stop_cluster();
    wait_fabric_idle(4000);
    check_no_errors();

    // The last request before each ring reset clears tile 0's ERROR, and a
    // block with an early last then sets bit 1 again. A request replayed after
    // the reset would clear it. Both toggle parities are tried.
    start_cluster();
    set_enable(CHAIN[0], 1'b1);
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1)
        ring_read(tile_address(3, PLEN), data);
      ring_write(tile_address(0, ERROR), 32'h7);
      for (int i = 0; i < BLOCK_BEATS; i++) begin
        logic [64:0] beat;
        beat = workload_in[2 + (5 + parity) * BLOCK_BEATS + i];
        source_push(CHAIN[0], i % 2 == 1, beat[63:0]);
      end
      expect_chain(0, 5 + parity, 1, 1'b0);
      wait_buffers_empty(400);
      wait_cycles(100);
      ring_reset();
      ring_expect(tile_address(0, ERROR), 32'h2, 32'hFFFF_FFFF);
    end
    ring_write(tile_address(0, ERROR), 32'h7);
    stop_cluster();
    wait_fabric_idle(4000);
    check_no_errors();
    check_credits_home();
  endtask

  task automatic test_reset_both();
    int status;
    logic [31:0] data;

    traffic_setup(300, 30, 40, 40);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(8);

    // Mid-traffic with a request outstanding, then the first cycle after both end
    u_ring.hold_in_core_reset = 1'b1;
    fork
      ring_access(1'b1, tile_address(BROADCAST, 6'h03), 32'h0000_0123, status, data);
      begin
        wait_taken();
        both_resets();
      end
    join
    $display("request outstanding at both resets ended with status %0d", status);
    if (status == STATUS_RETRY)
      fail("request outstanding at both resets answered RETRY");
    fork
      both_resets();
      begin
        wait (!rst_n);
        wait_cycles(2);
        for (int c = 0; c < CHANNELS; c++) begin
          identity[c] = 1'b1;
          source_setup(c, 1'b0, 0);
          push_blocks(c, 1, 2, 2);
        end
        ring_access(1'b0, tile_address(1, PLEN), 32'h0, status, data);
      end
    join
    u_ring.hold_in_core_reset = 1'b0;
    $display("request in the first ring cycle after both resets answered with status %0d", status);
    if (status != STATUS_OK)
      fail($sformatf("first request after both resets ended with status %0d", status));
    else if (data != 32'h0)
      fail($sformatf("PLEN of tile 1 read %h after reset", data));
    for (int c = 0; c < CHANNELS; c++)
      if (first_beat_edge[c] != FIRST_BEAT)
        fail($sformatf("first beat on sin channel %0d went %0d cycles after rst_n rose, expected %0d", c, first_beat_edge[c], FIRST_BEAT));
    check_reset_values();
    start_cluster();
    wait_fabric_idle(2000);
    stop_cluster();

    // Both resets started every third core cycle of a broadcast write's
    // transfer. The answer may be dropped or be ERROR or OK, the write never
    // outlives the core reset, and the next access works.
    for (int offset = 0; offset < 120; offset += 3) begin
      fork
        ring_access(1'b1, {BROADCAST, 6'b0, PLEN}, 32'(offset % 15 + 1), status, data);
        begin
          wait (u_ring.own_state == u_ring.OWN_SENT);
          @(posedge ring_clk);
          repeat (offset) @(posedge clk);
          both_resets();
        end
      join
      if (status == STATUS_RETRY)
        fail($sformatf("broadcast write with both resets %0d cycles in answered RETRY", offset));
      ring_access(1'b0, tile_address(offset % TILES, PLEN), 32'h0, status, data);
      if (status != STATUS_OK || data != 32'h0)
        fail($sformatf("PLEN of tile %0d gave status %0d data %h after both resets %0d cycles into a write",
                       offset % TILES, status, data, offset));
    end

    traffic_setup(24, 4, 30, 30);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(16);
    traffic_finish();
    stop_cluster();
    wait_fabric_idle(4000);
    check_no_errors();
    check_credits_home();
  endtask

  // A core reset started in each core cycle of a broadcast write's transfer.
  // The write must never take effect after the reset, and PLEN reads 0.
  task automatic test_reset_sweep_core();
    int sweep_cycles;
    int status;
    int answered [3] = '{0, 0, 0};
    logic [31:0] data;
    sweep_cycles = 120;
    void'($value$plusargs("sweep_cycles=%d", sweep_cycles));
    for (int offset = 0; offset < sweep_cycles; offset++) begin
      int tile;
      tile = offset % TILES;
      fork
        ring_access(1'b1, {BROADCAST, 6'b0, PLEN}, 32'(offset % 15 + 1), status, data);
        begin
          wait (u_ring.own_state == u_ring.OWN_SENT);
          @(posedge ring_clk);
          repeat (offset) @(posedge clk);
          core_reset(RESET_CYCLES, 0, 0);
        end
      join
      if ($test$plusargs("ring_log"))
        $display("sweep offset %0d: status %0d, answered in slot %0d, taken in slot %0d", offset, status, u_ring.edge_count, u_ring.own_take);
      if (status == STATUS_OK)
        answered[0]++;
      else if (status == STATUS_ERROR)
        answered[1]++;
      else begin
        answered[2]++;
        fail($sformatf("broadcast write with a core reset %0d cycles in ended with status %0d", offset, status));
      end
      do
        ring_access(1'b0, tile_address(tile, PLEN), 32'h0, status, data);
      while (status == STATUS_ERROR);
      if (status != STATUS_OK || data != 32'h0)
        fail($sformatf("PLEN of tile %0d is %h after a core reset %0d cycles into a write", tile, data, offset));
      if (offset % 2 == 1)
        ring_expect(tile_address(TILES - 1 - tile, PLEN), 32'h0, 32'hFFFF_FFFF);
    end
    $display("core reset sweep: %0d writes answered OK, %0d ERROR, %0d not at all", answered[0], answered[1], answered[2]);
    if (answered[1] == 0)
      fail("no write in the sweep was outstanding at the core reset");
  endtask

  // A ring reset started in each core cycle of a write's transfer. The core
  // finishes the write or never sees it, its answer is dropped, and nothing
  // is replayed afterwards.
  task automatic test_reset_sweep_ring();
    int sweep_cycles;
    int status;
    int dropped;
    logic [31:0] data;
    logic [31:0] previous;
    sweep_cycles = 120;
    dropped = 0;
    void'($value$plusargs("sweep_cycles=%d", sweep_cycles));
    ring_write(tile_address(0, 6'h00), 32'h0001_5A5A);
    previous = 32'h0;
    ring_write(tile_address(5, 6'h09), previous);
    for (int offset = 0; offset < sweep_cycles; offset++) begin
      logic [31:0] value;
      value = 32'(offset + 1) | 32'h0001_0000;
      fork
        ring_access(1'b1, tile_address(5, 6'h09), value, status, data);
        begin
          wait (u_ring.own_state == u_ring.OWN_SENT);
          @(posedge ring_clk);
          repeat (offset) @(posedge clk);
          ring_reset();
        end
      join
      if (status == STATUS_NONE)
        dropped++;
      else if (status != STATUS_OK)
        fail($sformatf("write with a ring reset %0d cycles in answered with status %0d", offset, status));
      ring_read(tile_address(5, 6'h09), data);
      if ((data & PROG_MASK) != value && (data & PROG_MASK) != previous)
        fail($sformatf("PROG9 of tile 5 is %h after a ring reset %0d cycles into a write of %h", data, offset, value));
      if (status == STATUS_OK && (data & PROG_MASK) != value)
        fail($sformatf("write of %h answered OK but PROG9 of tile 5 is %h", value, data));
      previous = data & PROG_MASK;
      if (offset % 2 == 1)
        ring_expect(tile_address(0, 6'h00), 32'h0001_5A5A, PROG_MASK);
    end
    ring_expect(tile_address(0, 6'h00), 32'h0001_5A5A, PROG_MASK);
    $display("ring reset sweep: %0d of %0d writes lost their answer", dropped, sweep_cycles);
    if (dropped == 0)
      fail("no write in the sweep was outstanding at the ring reset");
  endtask

  task automatic test_fabric_skew();
    int skews [6][2] = '{'{-2, -2}, '{-1, -1}, '{1, 1}, '{2, 2}, '{-2, 2}, '{2, -2}};
    foreach (skews[i]) begin
      core_reset(RESET_CYCLES, skews[i][0], skews[i][1]);
      for (int c = 0; c < CHANNELS; c++) begin
        identity[c] = 1'b1;
        sink_setup(c, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
        source_setup(c, 1'b0, 0);
      end
      start_cluster();
      reset_link_figures();
      set_measure(1'b1);
      set_latency_check(1'b1);
      for (int c = 0; c < CHANNELS; c++)
        push_blocks(c, 3, 48, 64);
      wait_fabric_idle(2000);
      set_measure(1'b0);
      if (link_worst() < 100.0)
        fail($sformatf("skew %0d/%0d: a block carried a beat in only %0.2f%% of its cycles",
                       skews[i][0], skews[i][1], link_worst()));
      check_credits_home();
    end
  endtask

  task automatic test_stop_restart();
    localparam int BLOCKS_RUN = 160;
    int stopped_blocks [2];
    longint stopped_beats [CHANNELS];
    logic [31:0] data;
    logic [31:0] swaps;

    traffic_setup(BLOCKS_RUN, 150, 1, 12);
    run_config(1'b0);
    traffic_go();
    wait_chain_blocks(16);

    // Stop with streams in flight; all that landed comes out before stopped
    stop_cluster();
    for (int row = 0; row < 2; row++)
      stopped_blocks[row] = sink_blocks(CHAIN[row]) - chain_blocks_base[row];
    for (int c = 0; c < CHANNELS; c++)
      stopped_beats[c] = sink_beats(c);
    wait_cycles(300);
    for (int c = 0; c < CHANNELS; c++)
      if (sink_beats(c) != stopped_beats[c])
        fail($sformatf("sout channel %0d sent %0d beats after the cluster reported stopped", c, sink_beats(c) - stopped_beats[c]));
    $display("stopped after %0d and %0d blocks on the chains", stopped_blocks[0], stopped_blocks[1]);
    if (source_idle(CHAIN[0]) || source_idle(CHAIN[1]))
      fail("the chains ran dry before the stop");
    check_no_errors();

    // Stopped tiles swap no more
    ring_read(control_address(SWAPS + 6'd2), data);
    if (data == 32'h0)
      fail("tile 2 counted no swaps before the stop");
    wait_cycles(100);
    ring_expect(control_address(SWAPS + 6'd2), data, 32'hFFFF_FFFF);

    // New program and descriptors, with column 2 only passing through
    run_config(1'b1);
    ring_expect(tile_address(2, LAND0), 32'h0, 32'hFFFF_FFFF);
    ring_expect(tile_address(8, LAND1), 32'h0, 32'hFFFF_FFFF);
    ring_expect(tile_address(8, DRAIN), 32'h0, 32'hFFFF_FFFF);
    ring_expect(tile_address(0, LAND0), config_value(1'b1, tile_address(0, LAND0)), 32'hFFFF_FFFF);
    ring_expect(tile_address(11, DRAIN), config_value(1'b1, tile_address(11, DRAIN)), 32'hFFFF_FFFF);
    ring_expect(tile_address(6, 6'h0F), config_value(1'b1, tile_address(BROADCAST, 6'h0F)), PROG_MASK);
    check_no_errors();
    for (int row = 0; row < 2; row++) begin
      trim_expected(CHAIN[row], 0);
      expect_chain(row, stopped_blocks[row], BLOCKS_RUN - stopped_blocks[row], 1'b1);
    end
    ring_read(control_address(SWAPS + 6'd2), swaps);
    start_cluster();
    // Outside RUN_MASK the tile goes idle and keeps its flags and swap count
    // until its next start. A stopped tile holds no input or results, and
    // its compute buffer is B after an odd number of swaps. Bit 7 is left
    // out because the chains now pass through the tile.
    ring_read(tile_address(2, STATUS), data);
    if ((data & 32'hFFFF_FF7F) != {16'h0, swaps[7:0], 8'({swaps[0], 2'b00})})
      fail($sformatf("tile 2 STATUS %h outside RUN_MASK after %0d swaps", data, swaps));
    ring_expect(control_address(SWAPS + 6'd2), 32'h0, 32'hFFFF_FFFF);
    ring_expect(control_address(SWAPS + 6'd8), 32'h0, 32'hFFFF_FFFF);
    for (int c = 0; c < CHANNELS; c++)
      while (!source_idle(c))
        @(posedge clk);
    wait_buffers_empty(4000);
    stop_cluster();
    wait_fabric_idle(4000);
    check_no_errors();
    check_credits_home();
  endtask

  // One column of each row computes at a time, from blocks landed on either
  // channel and then with no landing at all, where the program runs every pass
  // until the stop and long blocks pass through on the drain's channel. The
  // script from the reference model holds the writes, the runs and the
  // register values to expect after each run.
  task automatic test_columns();
    int in_word;
    int out_word;
    int runs;
    int free_blocks [2];
    bit done;
    in_word = 0;
    out_word = 0;
    runs = 0;
    free_blocks = '{0, 0};
    done = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      sink_setup(c, FABRIC_DEPTH, FABRIC_RETURN_DELAY, 0);
      source_setup(c, 1'b1, 0);
    end

    for (int i = 0; i < SCRIPT_WORDS && !done; i++) begin
      logic [83:0] record;
      logic [15:0] addr;
      logic [31:0] mask;
      logic [31:0] value;
      record = columns_script[i];
      addr = record[79:64];
      mask = record[63:32];
      value = record[31:0];
      // Records: 0 write, 1 read under a mask, 2 landing run, 3 run without
      // landing, 4 swaps at least the blocks drained, 15 end after VALUE runs
      case (record[83:80])
        4'd0: ring_write(addr, value);
        4'd1: ring_expect(addr, value, mask);
        4'd2: begin
          columns_landing(int'(value[3:0]), value[8], in_word, out_word);
          runs++;
        end
        4'd3: begin
          columns_free(int'(value[3:0]), value[8], in_word, out_word, free_blocks);
          runs++;
        end
        4'd4: begin
          logic [31:0] data;
          ring_read(addr, data);
          if (data < 32'(free_blocks[value[0]]))
            fail($sformatf("read of 0x%04h gave %0d swaps for %0d drained blocks", addr, data, free_blocks[value[0]]));
        end
        4'd15: begin
          done = 1;
          if (runs != int'(value))
            fail($sformatf("column script ended after %0d of %0d runs", runs, value));
        end
        default: fail($sformatf("unknown record %h in the column script", record));
      endcase
    end
    if (!done)
      fail("the column script has no end");
    check_credits_home();
  endtask

  // Row r computes on cluster channel CHAIN[r], or PASS[r] when flipped, and
  // the other channel carries blocks straight through
  function automatic int column_channel(input int row, input bit flip);
    return flip ? PASS[row] : CHAIN[row];
  endfunction

  function automatic void columns_queue(input int channel, inout int in_word, inout int out_word, output int blocks);
    int count;
    count = int'(columns_in[in_word]);
    in_word++;
    for (int i = 0; i < count * BLOCK_BEATS; i++) begin
      source_push(channel, columns_in[in_word][64], columns_in[in_word][63:0]);
      in_word++;
    end
    blocks = int'(columns_out[out_word]);
    out_word++;
    for (int i = 0; i < blocks * BLOCK_BEATS; i++) begin
      sink_expect(channel, columns_out[out_word][64], columns_out[out_word][63:0], -1);
      out_word++;
    end
  endfunction

  task automatic columns_landing(input int column, input bit flip, inout int in_word, inout int out_word);
    int blocks;
    for (int c = 0; c < CHANNELS; c++)
      set_enable(c, 1'b0);
    for (int row = 0; row < 2; row++) begin
      identity[column_channel(row, flip)] = 1'b0;
      identity[column_channel(row, !flip)] = 1'b1;
      columns_queue(column_channel(row, flip), in_word, out_word, blocks);
      push_blocks(column_channel(row, !flip), 3, 1, 12);
    end
    traffic_go();
    for (int c = 0; c < CHANNELS; c++)
      while (!source_idle(c))
        @(posedge clk);
    wait_buffers_empty(4000);
    stop_cluster();
    wait_fabric_idle(4000);
    if ($test$plusargs("column_log"))
      $display("column %0d: landing run with flip %0d done in cycle %0d", column, flip, cycle);
  endtask

  function automatic int free_drained(input int row, input bit flip, input int blocks_base, input int passing_base);
    int channel;
    channel = column_channel(row, flip);
    return sink_blocks(channel) - blocks_base - (sink_passing_blocks(channel) - passing_base);
  endfunction

  task automatic columns_free(input int column, input bit flip, inout int in_word, inout int out_word, output int free_blocks [2]);
    int expected [2];
    int blocks_base [2];
    longint beats_base [2];
    int passing_base [2];
    longint passing_beats_base [2];
    logic [31:0] swaps [2];
    int waited;
    for (int row = 0; row < 2; row++) begin
      int channel;
      channel = column_channel(row, flip);
      identity[channel] = 1'b0;
      blocks_base[row] = sink_blocks(channel);
      beats_base[row] = sink_beats(channel);
      passing_base[row] = sink_passing_blocks(channel);
      passing_beats_base[row] = sink_passing_beats(channel);
      columns_queue(channel, in_word, out_word, expected[row]);
    end

    // Long blocks pass through on the drain's channel, so the drain and the
    // pass-through meet mid-block. Both rows get the same lengths to keep
    // their pass counts together.
    for (int k = 0; k < FREE_PASSING; k++) begin
      int length;
      length = $urandom_range(16, 48);
      for (int row = 0; row < 2; row++) begin
        for (int i = 0; i < length; i++) begin
          logic [63:0] data;
          data = {$urandom, $urandom};
          source_push(column_channel(row, flip), i == length - 1, data);
          sink_expect_passing(column_channel(row, flip), i == length - 1, data);
        end
      end
    end

    start_cluster();
    waited = 0;
    while (waited < 4000 && (free_drained(0, flip, blocks_base[0], passing_base[0]) < FREE_BLOCKS
                             || free_drained(1, flip, blocks_base[1], passing_base[1]) < FREE_BLOCKS
                             || sink_passing_waiting(column_channel(0, flip)) != 0
                             || sink_passing_waiting(column_channel(1, flip)) != 0)) begin
      @(posedge clk);
      waited++;
    end
    stop_cluster();
    wait_cycles(100);
    for (int row = 0; row < 2; row++) begin
      int channel;
      longint drained_beats;
      channel = column_channel(row, flip);
      free_blocks[row] = free_drained(row, flip, blocks_base[row], passing_base[row]);
      if ($test$plusargs("column_log"))
        $display("column %0d, row %0d: %0d blocks without landing", column, row, free_blocks[row]);
      if (free_blocks[row] < FREE_BLOCKS)
        fail($sformatf("column %0d, row %0d: %0d blocks in %0d cycles with no landing, expected at least %0d",
                       column, row, free_blocks[row], waited, FREE_BLOCKS));
      drained_beats = sink_beats(channel) - beats_base[row] - (sink_passing_beats(channel) - passing_beats_base[row]);
      if (drained_beats != longint'(free_blocks[row] * BLOCK_BEATS))
        fail($sformatf("column %0d, row %0d: a block without landing ended early", column, row));
      if (sink_passing_waiting(channel) != 0)
        fail($sformatf("column %0d, row %0d: %0d beats passed through beside the drain are missing",
                       column, row, sink_passing_waiting(channel)));
      if (free_blocks[row] >= expected[row])
        fail($sformatf("column %0d, row %0d: %0d blocks without landing, more than the case holds", column, row, free_blocks[row]));
      trim_expected(channel, 0);
    end

    // Both tiles of the column start and stop together and run the same
    // program, so they make the same number of passes, give or take one
    ring_read(control_address(SWAPS + 6'(column)), swaps[0]);
    ring_read(control_address(SWAPS + 6'(column + 6)), swaps[1]);
    if ($test$plusargs("column_log"))
      $display("column %0d: %0d and %0d swaps without landing", column, swaps[0], swaps[1]);
    if (swaps[0] > swaps[1] + 1 || swaps[1] > swaps[0] + 1)
      fail($sformatf("column %0d: %0d and %0d swaps without landing in the two rows", column, swaps[0], swaps[1]));
    if (free_blocks[0] > free_blocks[1] + 1 || free_blocks[1] > free_blocks[0] + 1)
      fail($sformatf("column %0d: %0d and %0d blocks without landing in the two rows", column, free_blocks[0], free_blocks[1]));
  endtask

  // Run
  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("cluster_id=")) begin
      int id;
      void'($value$plusargs("cluster_id=%d", id));
      cluster_id = 2'(id);
    end
    u_ring.checking = 1'b1;

    repeat (RESET_CYCLES + 3) @(posedge clk);
    rst_n <= 1'b1;
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    tx_rst_n <= 1'b1;
    rx_rst_n <= 1'b1;
    wait_cycles(30);

    case (test_name)
      "workload": test_workload();
      "passthrough": test_passthrough();
      "ring_regs": test_ring_regs();
      "ring_full": test_ring_full();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "reset_sweep_core": test_reset_sweep_core();
      "reset_sweep_ring": test_reset_sweep_ring();
      "fabric_skew": test_fabric_skew();
      "stop_restart": test_stop_restart();
      "columns": test_columns();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    for (int c = 0; c < CHANNELS; c++)
      $display("channel %0d: %0d blocks sent, %0d blocks and %0d beats received", c, source_blocks(c), sink_blocks(c), sink_beats(c));
    $display("ring: %0d responses, %0d RETRY, %0d frames passed, worst latency %0d ring cycles",
             u_ring.responses_seen, u_ring.retries_seen, u_ring.passed_frames, u_ring.worst_latency);
    if (all_errors() == 0) begin
      $display("test %s: %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", all_errors(), test_name);
    end
    $finish;
  end

  // Watchdog
  initial begin
    int limit_us;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "passthrough", "fabric_skew": limit_us = 20;
      "ring_regs", "ring_full", "reset_ring": limit_us = 40;
      default: limit_us = 100;
    endcase
    void'($value$plusargs("watchdog_us=%d", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog, test %s still running after %0d us", test_name, limit_us);
    $finish;
  end

endmodule
