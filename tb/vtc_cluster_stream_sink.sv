`timescale 1ns/1ps
// Frame-fabric receiver and scoreboard on one sout_ channel
module vtc_cluster_stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        last,
  input  logic [63:0] data,
  output logic        credit
);

  localparam int INITIAL_WAIT = 16;

  // Settings from the testbench top
  int depth = 15;
  int credit_delay = 1;
  int stall_percent = 0;
  bit measure = 0;
  bit any_data = 0;
  bit check_latency = 0;
  bit bound_latency = 0;
  int pay_delay = 2;
  int exact_latency = 15;
  int max_latency = 20;
  int channel = 0;
  int errors = 0;

  // Expected beats; sent_at is the cycle the beat entered at sin_, or -1
  logic [64:0] expected [$];
  longint      sent_at [$];

  // Blocks of a second source that shares the channel, such as pass-through
  // blocks beside a drain. Each source keeps its order, and blocks are whole.
  logic [64:0] passing [$];
  bit          from_passing = 0;
  int          passing_blocks = 0;
  longint      passing_beats = 0;

  longint cycle = 0;
  longint since_reset = 0;
  longint arrivals [$];
  int     owed = 0;
  int     granted = 0;
  bit     recent [$];
  longint received = 0;
  bit     in_block = 0;
  longint block_first = 0;
  int     block_beats = 0;
  int     blocks_received = 0;
  longint beats_received = 0;
  real    worst_busy = 100.0;
  int     measured_blocks = 0;
  int     worst_latency = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR sout channel %0d, cycle %0d: %s", channel, cycle, text);
  endfunction

  function automatic void expect_beat(input logic last_in, input logic [63:0] data_in, input longint sent);
    expected.push_back({last_in, data_in});
    sent_at.push_back(sent);
  endfunction

  function automatic void expect_passing(input logic last_in, input logic [63:0] data_in);
    passing.push_back({last_in, data_in});
  endfunction

  function automatic void keep_expected(input int count);
    while (expected.size() > count) begin
      void'(expected.pop_back());
      void'(sent_at.pop_back());
    end
  endfunction

  function automatic void clear();
    expected.delete();
    sent_at.delete();
    passing.delete();
    in_block = 0;
  endfunction

  // Pulses that the sender may have spent by now; recent holds the newest first
  function automatic int paid();
    int unripe;
    unripe = 0;
    foreach (recent[i])
      if (i < pay_delay && recent[i])
        unripe++;
    return granted - unripe;
  endfunction

  always @(posedge clk) begin
    bit pulse;
    cycle = cycle + 1;
    if (!rst_n) begin
      since_reset = 0;
      arrivals.delete();
      owed = 0;
      granted = 0;
      recent.delete();
      received = 0;
      in_block = 0;
      credit <= 1'b0;
    end else begin
      since_reset++;

      // Arrival
      if (valid) begin
        logic [64:0] beat;
        beat = {last, data};
        beats_received++;
        received++;
        arrivals.push_back(cycle);
        // A pulse in cycle c pays for a beat in cycle c + pay_delay at the earliest
        if (received > paid())
          fail($sformatf("beat %0d arrived with only %0d credits given %0d cycles before", received, paid(), pay_delay));
        // With any_data set, beats are only counted
        if (!any_data) begin
          if (!in_block)
            from_passing = passing.size() != 0 && beat === passing[0]
                        && !(expected.size() != 0 && beat === expected[0]);
          if (from_passing) begin
            logic [64:0] want;
            passing_beats++;
            if (last)
              passing_blocks++;
            if (passing.size() == 0) begin
              fail($sformatf("beat %0b/%h after the end of the second source's blocks", last, data));
            end else begin
              want = passing.pop_front();
              if (beat !== want)
                fail($sformatf("beat %0b/%h inside a second-source block, expected %0b/%h", last, data, want[64], want[63:0]));
            end
          end else if (expected.size() == 0) begin
            fail($sformatf("unexpected beat %0b/%h", last, data));
          end else begin
            logic [64:0] want;
            longint sent;
            want = expected.pop_front();
            sent = sent_at.pop_front();
            if (beat !== want)
              fail($sformatf("beat %0b/%h, expected %0b/%h", last, data, want[64], want[63:0]));
            if (sent >= 0) begin
              if (cycle - sent > worst_latency)
                worst_latency = int'(cycle - sent);
              if (check_latency && cycle - sent != exact_latency)
                fail($sformatf("row latency %0d cycles, expected %0d", cycle - sent, exact_latency));
              if (bound_latency)
                assert (cycle - sent <= max_latency)
                  else $error("sout channel %0d, cycle %0d: row latency %0d cycles is over %0d", channel, cycle, cycle - sent, max_latency);
            end
          end
        end
        if (!in_block) begin
          in_block = 1;
          block_first = cycle;
          block_beats = 0;
        end
        block_beats++;
        if (last) begin
          in_block = 0;
          blocks_received++;
          if (measure) begin
            real busy;
            busy = 100.0 * real'(block_beats) / real'(cycle - block_first + 1);
            measured_blocks++;
            if (busy < worst_busy)
              worst_busy = busy;
          end
        end
      end

      // Drain of the receive FIFO, one entry a cycle at most
      if (arrivals.size() > 0 && cycle - arrivals[0] + 1 >= credit_delay
          && (stall_percent == 0 || $urandom_range(0, 99) >= stall_percent)) begin
        void'(arrivals.pop_front());
        owed++;
      end

      // Credit pulses, the initial ones after the wait
      if (since_reset == INITIAL_WAIT)
        owed += depth;
      pulse = owed > 0;
      if (pulse) begin
        owed--;
        granted++;
      end
      credit <= pulse;
      recent.push_front(pulse);
      while (recent.size() > pay_delay)
        void'(recent.pop_back());
    end
  end

endmodule
