// Sequencer properties, bound into every vtc_sequencer for the proofs of formal/proof.mk
module vtc_sequencer_props (
  input logic            clk,
  input logic [5:0]      writeback_valid,
  input logic [5:0]      writeback_buffer,
  input logic [5:0][2:0] writeback_vector,
  input logic            compute_buffer,
  input logic [16:0]     next_word,
  input logic [3:0]      hit_a,
  input logic [3:0]      hit_b
);

  // Registers start anywhere, so nothing is checked before the first edge
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  // A write-back in RD was issued in the last cycle, which can be neither a
  // start nor a swap, so it is always for the compute buffer
  always_comb begin
    if (clocked)
      assert (!writeback_valid[0] || writeback_buffer[0] == compute_buffer);
  end

  // The scoreboard's RD terms are then the same without their buffer compare
  always_comb begin
    if (clocked) begin
      assert (hit_a[0] == (writeback_valid[0] && writeback_vector[0] == next_word[2:0]));
      assert (hit_b[0] == (writeback_valid[0] && writeback_vector[0] == next_word[5:3]));
    end
  end

endmodule

bind vtc_sequencer vtc_sequencer_props u_props (
  .clk              (clk),
  .writeback_valid  (writeback_valid),
  .writeback_buffer (writeback_buffer),
  .writeback_vector (writeback_vector),
  .compute_buffer   (compute_buffer),
  .next_word        (next_word),
  .hit_a            (hit_a),
  .hit_b            (hit_b)
);
