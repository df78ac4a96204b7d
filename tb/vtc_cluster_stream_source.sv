`timescale 1ns/1ps
// Frame-fabric sender on one sin_ channel
module vtc_cluster_stream_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        credit,
  output logic        valid,
  output logic        last,
  output logic [63:0] data
);

  // Settings from the testbench top
  int receiver_depth = 9;
  int send_delay = 1;
  bit whole_blocks = 0;
  bit enable = 1;
  bit measure = 0;
  int gap_percent = 0;
  int channel = 0;
  int errors = 0;

  logic [64:0] beats [$];
  int          credits = 0;
  longint      ripe_at [$];
  int          usable = 0;
  bit          in_block = 0;
  longint      cycle = 0;
  longint      block_first = 0;
  int          block_beats = 0;
  int          blocks_sent = 0;
  longint      beats_sent = 0;
  real         worst_busy = 100.0;
  int          measured_blocks = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR sin channel %0d, cycle %0d: %s", channel, cycle, text);
  endfunction

  function automatic void push(input logic last_in, input logic [63:0] data_in);
    beats.push_back({last_in, data_in});
  endfunction

  function automatic void clear();
    beats.delete();
    in_block = 0;
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && !in_block;
  endfunction

  function automatic int next_block_length();
    foreach (beats[i])
      if (beats[i][64])
        return i + 1;
    return beats.size();
  endfunction

  always @(posedge clk) begin
    bit send;
    cycle = cycle + 1;
    if (!rst_n) begin
      credits = 0;
      ripe_at.delete();
      usable = 0;
      in_block = 0;
      valid <= 1'b0;
      last <= 1'b0;
      data <= '0;
    end else begin
      // A pulse in cycle c pays for a beat in cycle c + send_delay at the earliest
      if (credit)
        ripe_at.push_back(cycle + longint'(send_delay) - 1);
      while (ripe_at.size() > 0 && ripe_at[0] <= cycle) begin
        void'(ripe_at.pop_front());
        usable++;
      end
      credits = usable + ripe_at.size();
      if (credits > receiver_depth)
        fail($sformatf("holds %0d credits for a buffer of %0d entries", credits, receiver_depth));

      send = 0;
      if (beats.size() > 0 && usable > 0) begin
        if (in_block)
          send = gap_percent == 0 || $urandom_range(0, 99) >= gap_percent;
        else if (enable)
          send = !whole_blocks || usable >= (next_block_length() < receiver_depth ? next_block_length() : receiver_depth);
      end

      if (send) begin
        logic [64:0] beat;
        beat = beats.pop_front();
        usable--;
        credits--;
        valid <= 1'b1;
        last <= beat[64];
        data <= beat[63:0];
        beats_sent++;
        if (!in_block) begin
          in_block = 1;
          block_first = cycle + 1;
          block_beats = 0;
        end
        block_beats++;
        if (beat[64]) begin
          real busy;
          in_block = 0;
          blocks_sent++;
          busy = 100.0 * real'(block_beats) / real'(cycle + 1 - block_first + 1);
          if (measure) begin
            measured_blocks++;
            if (busy < worst_busy)
              worst_busy = busy;
          end
        end
      end else begin
        valid <= 1'b0;
        last <= 1'b0;
        data <= {$urandom, $urandom};
      end
    end
  end

endmodule
