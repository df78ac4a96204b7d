`timescale 1ns/1ps
// Ring master with a slot-by-slot check of everything the cluster sends on
module vtc_cluster_ring_master (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,
  input  logic [1:0]  cluster_id,
  output logic        in_valid,
  output logic [63:0] in_data,
  input  logic        out_valid,
  input  logic [63:0] out_data
);

  localparam longint HISTORY = 256;
  localparam longint RESPONSE_CYCLES = 8;
  localparam longint CORE_RESET_SETTLE = 4;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_RETRY = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;

  localparam int OWN_IDLE = 0;
  localparam int OWN_QUEUED = 1;
  localparam int OWN_SENT = 2;
  localparam int OWN_TAKEN = 3;
  localparam int OWN_RETRIED = 4;
  localparam int OWN_ANSWERED = 5;
  localparam int OWN_DROPPED = 6;

  // Settings from the testbench top
  bit checking = 0;
  bit fill = 0;
  bit bait = 0;
  bit hold_in_core_reset = 0;
  int followers = 0;
  int errors = 0;

  // Slot history, indexed by the ring edge that samples the slot
  longint      edge_count = 0;
  bit          sent_valid [HISTORY];
  logic [63:0] sent_frame [HISTORY];
  bit          sent_own   [HISTORY];
  bit          sent_bait  [HISTORY];
  int          full_run = 0;
  int          followers_left = 0;
  logic [63:0] raw_queue [$];

  // Own request and the endpoint as the checker sees it
  int          own_state = OWN_IDLE;
  logic [63:0] own_frame;
  logic [1:0]  own_expect;
  logic [1:0]  own_status;
  logic [31:0] own_data;
  longint      own_take = 0;
  longint      own_sent_slot = 0;
  realtime     own_sent_time = 0;
  bit          own_tolerant = 0;
  logic [9:0]  next_tag = 10'h000;
  bit          busy = 0;
  bit          empty_since_take = 0;

  // Reset tracking
  bit     ring_in_reset = 0;
  longint ring_resume = 0;
  longint core_quiet = -1;

  // Counts for the log
  int worst_latency = 0;
  int responses_seen = 0;
  int retries_seen = 0;
  int baits_sent = 0;
  int passed_frames = 0;

  function automatic logic [63:0] frame(input bit rsp, input logic [1:0] cid, input bit wr,
                                        input logic [1:0] status, input logic [9:0] tag,
                                        input logic [15:0] addr, input logic [31:0] data);
    return {rsp, cid, wr, status, tag, addr, data};
  endfunction

  function automatic bit is_own_request(input logic [63:0] f);
    return !f[63] && f[62:61] == cluster_id;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ring slot %0d: %s", edge_count - 1, text);
  endfunction

  function automatic logic [1:0] expected_status(input bit wr, input logic [15:0] addr);
    if (addr[15:12] >= 4'd14)
      return STATUS_ERROR;
    if (addr[15:12] == 4'd12 && !wr)
      return STATUS_ERROR;
    return STATUS_OK;
  endfunction

  // Frames for other clusters, and responses passing by
  function automatic logic [63:0] filler();
    logic [63:0] f;
    f = {$urandom, $urandom};
    if (!f[63])
      f[62:61] = cluster_id + 2'($urandom_range(1, 3));
    return f;
  endfunction

  function automatic logic [63:0] bait_frame();
    return frame(1'b0, cluster_id, 1'b0, STATUS_OK, 10'($urandom), 16'($urandom), $urandom);
  endfunction

  function automatic bit core_window(input longint slot);
    return core_quiet >= 0 && slot <= core_quiet;
  endfunction

  // One own request at a time; a RETRY is sent again after a short wait
  task automatic access(input bit wr, input logic [15:0] addr, input logic [31:0] wdata,
                        output int status, output logic [31:0] rdata);
    int attempts;
    attempts = 0;
    forever begin
      own_frame = frame(1'b0, cluster_id, wr, STATUS_OK, next_tag, addr, wdata);
      own_expect = expected_status(wr, addr);
      next_tag = next_tag + 10'd1;
      own_state = OWN_QUEUED;
      wait (own_state == OWN_ANSWERED || own_state == OWN_RETRIED || own_state == OWN_DROPPED);
      if (own_state != OWN_RETRIED)
        break;
      attempts++;
      if (attempts > 40) begin
        fail($sformatf("request to 0x%04h retried %0d times", addr, attempts));
        break;
      end
      repeat (3) @(posedge ring_clk);
    end
    status = own_state == OWN_ANSWERED ? int'(own_status) : -1;
    rdata = own_data;
    own_state = OWN_IDLE;
  endtask

  function automatic void send_raw(input logic [63:0] f);
    raw_queue.push_back(f);
  endfunction

  function automatic void take(input longint slot, input bit own_in_slot);
    busy = 1;
    own_take = slot;
    own_tolerant = core_window(slot) || !rst_n;
    empty_since_take = !sent_valid[int'((slot + 1) % HISTORY)];
    if (own_in_slot)
      own_state = OWN_TAKEN;
  endfunction

  function automatic void check_response(input longint slot);
    longint latency;
    if (!(out_data[63] && out_data[62:61] == cluster_id && out_data[60] == own_frame[60]
          && out_data[57:32] == own_frame[57:32])) begin
      fail($sformatf("response %h does not match request %h", out_data, own_frame));
      return;
    end
    own_status = out_data[59:58];
    own_data = out_data[31:0];
    latency = slot - own_take;
    if ($test$plusargs("ring_log")) $display("ring: %h answered in slot %0d, %0d after the take, status %0d", own_frame, slot, latency, out_data[59:58]);
    responses_seen++;
    if (own_tolerant) begin
      if (own_status != STATUS_OK && own_status != STATUS_ERROR)
        fail($sformatf("response %h across a core reset has status %0d", out_data, own_status));
    end else begin
      if (own_status != own_expect)
        fail($sformatf("response %h has status %0d, expected %0d", out_data, own_status, own_expect));
      if (latency > worst_latency)
        worst_latency = int'(latency);
    end
    busy = 0;
    own_state = OWN_ANSWERED;
  endfunction

  function automatic void check_slot(input longint slot);
    int index;
    logic [63:0] in_frame;
    logic [63:0] retry_frame;
    bit own_in_slot;
    index = int'(slot % HISTORY);
    in_frame = sent_frame[index];
    own_in_slot = sent_own[index];

    if (sent_valid[index] && is_own_request(in_frame)) begin
      retry_frame = {in_frame[63:60], STATUS_RETRY, in_frame[57:0]};
      if (busy) begin
        if (!(out_valid && out_data == retry_frame))
          fail($sformatf("request %h met a busy endpoint but came out as %0b/%h", in_frame, out_valid, out_data));
        retries_seen++;
        if (own_in_slot)
          own_state = OWN_RETRIED;
      end else if (out_valid && out_data == retry_frame && (core_window(slot) || !rst_n)) begin
        retries_seen++;
        if (own_in_slot)
          own_state = OWN_RETRIED;
      end else if (out_valid) begin
        fail($sformatf("request %h to an idle endpoint was not taken (out %h)", in_frame, out_data));
        if (own_in_slot)
          own_state = OWN_RETRIED;
      end else begin
        if (sent_bait[index])
          fail($sformatf("request %h was taken by an endpoint that should be busy", in_frame));
        take(slot, own_in_slot);
      end
    end else if (sent_valid[index]) begin
      passed_frames++;
      if (!(out_valid && out_data == in_frame))
        fail($sformatf("frame %h did not pass unchanged (out %0b/%h)", in_frame, out_valid, out_data));
    end else if (out_valid) begin
      if (!busy)
        fail($sformatf("frame %h in an empty slot with no request outstanding", out_data));
      else
        check_response(slot);
    end else if (busy) begin
      // An unused empty slot means that the response was not ready yet. The
      // bound holds across a core reset too, where the answer is ERROR.
      if (slot >= own_take + RESPONSE_CYCLES)
        fail($sformatf("response to %h taken in slot %0d missed the empty slot %0d", own_frame, own_take, slot));
    end
  endfunction

  always @(posedge ring_clk) begin
    longint slot;
    longint next_slot;
    int index;
    logic [63:0] next_frame;
    bit next_valid;
    bit next_own;
    bit next_bait;
    bit blocked;
    bit must_empty;

    edge_count = edge_count + 1;
    slot = edge_count - 1;
    next_slot = edge_count + 1;

    // Reset windows
    if (!ring_rst_n) begin
      ring_in_reset = 1;
      if (busy) begin
        busy = 0;
        if (own_state == OWN_TAKEN)
          own_state = OWN_DROPPED;
      end
    end else if (ring_in_reset) begin
      ring_in_reset = 0;
      ring_resume = edge_count + 2;
    end
    if (!rst_n) begin
      core_quiet = edge_count + CORE_RESET_SETTLE;
      if (busy)
        own_tolerant = 1;
    end

    // Output of the slot sampled one edge ago
    if (checking && !ring_in_reset && edge_count > ring_resume && slot >= 1)
      check_slot(slot);
    else if (own_state == OWN_SENT && slot >= 1 && sent_own[int'(slot % HISTORY)])
      own_state = OWN_DROPPED;

    // Frame for the next slot
    blocked = ring_in_reset || next_slot < ring_resume || (hold_in_core_reset && !rst_n);
    must_empty = full_run >= 15 || (fill && next_slot % 16 == 15);
    next_valid = 0;
    next_own = 0;
    next_bait = 0;
    next_frame = '0;
    if (blocked || must_empty) begin
      next_valid = 0;
    end else if (followers_left > 0) begin
      next_valid = 1;
      next_bait = 1;
      next_frame = bait_frame();
      followers_left--;
    end else if (own_state == OWN_QUEUED && !busy) begin
      next_valid = 1;
      next_own = 1;
      next_frame = own_frame;
      own_state = OWN_SENT;
      own_sent_slot = next_slot;
      own_sent_time = $realtime;
      followers_left = followers;
      followers = 0;
    end else if (raw_queue.size() > 0) begin
      next_valid = 1;
      next_frame = raw_queue.pop_front();
    end else if (fill) begin
      next_valid = 1;
      // A request to this cluster in an unbroken run after the take must meet a busy endpoint
      if (bait && busy && !empty_since_take && $urandom_range(0, 3) == 0) begin
        next_bait = 1;
        next_frame = bait_frame();
      end else begin
        next_frame = filler();
      end
    end
    if (next_bait)
      baits_sent++;
    full_run = next_valid ? full_run + 1 : 0;
    if (!next_valid && busy)
      empty_since_take = 1;

    index = int'(next_slot % HISTORY);
    sent_valid[index] = next_valid;
    sent_frame[index] = next_frame;
    sent_own[index] = next_own;
    sent_bait[index] = next_bait;
    in_valid <= next_valid;
    in_data <= next_valid ? next_frame : {$urandom, $urandom};
  end

endmodule
