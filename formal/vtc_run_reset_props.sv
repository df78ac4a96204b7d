// Run control at the tiles' pins through a reset, bound into vtc_cluster for make proof-run-reset.
// The strip stage registers core_reset_n into column_reset_n at the same edge at which the
// controller clears its ctl_run and ctl_stop, and the strip then adds a register of its own to
// those. A tile can therefore still see ctl_run or ctl_stop high at the first edge of its reset,
// and sees both low from the second edge on. The checks wait until the reset pipeline holds only
// values that it sampled from the pin.
module vtc_run_reset_props (
  input logic        clk,
  input logic        rst_n,
  input logic [5:0]  column_reset_n,
  input logic [11:0] tile_run,
  input logic [11:0] tile_stop
);

  // Edges since power-up, the pin as the synchronizer samples it, and past tile resets
  logic [2:0] edges = 3'd0;
  logic [2:0] pin_q = 3'b111;
  logic [5:0] column_q;
  logic [5:0] column_qq;

  always_ff @(posedge clk) begin
    if (edges != 3'd7)
      edges <= edges + 3'd1;
    pin_q <= {pin_q[1:0], rst_n};
    column_q <= column_reset_n;
    column_qq <= column_q;
  end

  // Reset at power-up, and no reset shorter than two edges (Specification, "Resets")
  always_comb begin
    if (edges == 3'd1)
      assume (!pin_q[0]);
    assume (!(pin_q[2] && !pin_q[1] && pin_q[0]));
  end

  // Run control low from the second edge of a tile reset
  for (genvar tile = 0; tile < 12; tile++) begin : g_tile
    always_comb begin
      if (edges >= 3'd2 && !column_reset_n[tile % 6] && !column_q[tile % 6]) begin
        assert (!tile_run[tile]);
        assert (!tile_stop[tile]);
      end
    end
  end

  // Power-up reset at cycles 4 and 5, and every later tile reset at least two edges long
  for (genvar column = 0; column < 6; column++) begin : g_column
    always_comb begin
      if (edges == 3'd4 || edges == 3'd5)
        assert (!column_reset_n[column]);
      if (edges >= 3'd6)
        assert (!(column_qq[column] && !column_q[column] && column_reset_n[column]));
    end
  end

endmodule

bind vtc_cluster vtc_run_reset_props u_run_reset_props (
  .clk            (clk),
  .rst_n          (rst_n),
  .column_reset_n (column_reset_n),
  .tile_run       (tile_run),
  .tile_stop      (tile_stop)
);
