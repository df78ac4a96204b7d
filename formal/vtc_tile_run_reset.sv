// Miter of the tile against cluster mutant 98, the tile whose sequencer takes ctl_run and
// ctl_stop into run_q and stop_q even in reset. Both copies start in the same state, share every
// input and see the run control that make proof-run-reset proves at the tiles' pins, and their
// outputs must agree in every cycle. The mutant's run_q can be high after the first edge of a
// reset, which starts a pass for one cycle inside the reset. That reloads only registers without
// a reset (the fetched word and the stream units' vectors), and the invariant below allows them
// to differ only while the sequencer is idle, where nothing reads them before the next start
// loads them again.
module vtc_tile_run_reset (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   w_valid,
  input  logic [1:0]   w_last,
  input  logic [127:0] w_data,
  input  logic [1:0]   e_credit,
  input  logic         cfg_sel,
  input  logic         cfg_wr,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  input  logic         ctl_run,
  input  logic         ctl_stop,
  input  logic         scan_en,
  input  logic [3:0]   scan_in
);

  typedef struct packed {
    logic [1:0]   w_credit;
    logic [1:0]   e_valid;
    logic [1:0]   e_last;
    logic [127:0] e_data;
    logic         cfg_rvalid;
    logic [31:0]  cfg_rdata;
    logic         ctl_stopped;
    logic         ctl_swap;
    logic         ctl_error;
    logic [3:0]   scan_out;
  } tile_outputs_t;

  tile_outputs_t original;
  tile_outputs_t mutant;

  vtc_tile u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_valid     (w_valid),
    .w_last      (w_last),
    .w_data      (w_data),
    .w_credit    (original.w_credit),
    .e_valid     (original.e_valid),
    .e_last      (original.e_last),
    .e_data      (original.e_data),
    .e_credit    (e_credit),
    .cfg_sel     (cfg_sel),
    .cfg_wr      (cfg_wr),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (original.cfg_rvalid),
    .cfg_rdata   (original.cfg_rdata),
    .ctl_run     (ctl_run),
    .ctl_stop    (ctl_stop),
    .ctl_stopped (original.ctl_stopped),
    .ctl_swap    (original.ctl_swap),
    .ctl_error   (original.ctl_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (original.scan_out)
  );

  vtc_tile_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .w_valid     (w_valid),
    .w_last      (w_last),
    .w_data      (w_data),
    .w_credit    (mutant.w_credit),
    .e_valid     (mutant.e_valid),
    .e_last      (mutant.e_last),
    .e_data      (mutant.e_data),
    .e_credit    (e_credit),
    .cfg_sel     (cfg_sel),
    .cfg_wr      (cfg_wr),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (mutant.cfg_rvalid),
    .cfg_rdata   (mutant.cfg_rdata),
    .ctl_run     (ctl_run),
    .ctl_stop    (ctl_stop),
    .ctl_stopped (mutant.ctl_stopped),
    .ctl_swap    (mutant.ctl_swap),
    .ctl_error   (mutant.ctl_error),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (mutant.scan_out)
  );

  // Inputs as sampled at the last edges
  // The reset history starts high, so the first edge counts as the first of a reset.
  logic       first = 1'b1;
  logic [1:0] edges = 2'd0;
  logic [2:0] reset_q = 3'b111;
  logic       run_q;
  logic       stop_q;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (edges != 2'd3)
      edges <= edges + 2'd1;
    reset_q <= {reset_q[1:0], rst_n};
    run_q <= ctl_run;
    stop_q <= ctl_stop;
  end

  // Same state in both copies at the start, register by register (generated from the RTL)
  always_comb begin
    if (first) begin
`include "run_reset_init.svh"
    end
  end

  // Environment
  // Mission mode, the tile in reset at its first two edges, no shorter reset later, and run
  // control low from the second edge of every reset, as the cluster proof shows.
  always_comb begin
    assume (!scan_en);
    if (edges == 2'd1)
      assume (!reset_q[0]);
    assume (!(reset_q[2] && !reset_q[1] && reset_q[0]));
    assume (reset_q[1:0] != 2'b00 || (!run_q && !stop_q));
  end

  // Multipliers with equal operands give equal rows
  // Both copies' rows are free, which leaves the solvers no multiplier to compare.
  for (genvar lane = 0; lane < 4; lane++) begin : g_product
    always_comb begin
      if (u_original.g_lane[lane].u_lane.operand_a_q == u_mutant.g_lane[lane].u_lane.operand_a_q
          && u_original.g_lane[lane].u_lane.operand_b_q == u_mutant.g_lane[lane].u_lane.operand_b_q) begin
        assume (u_original.g_lane[lane].u_lane.product_sum == u_mutant.g_lane[lane].u_lane.product_sum);
        assume (u_original.g_lane[lane].u_lane.product_carry == u_mutant.g_lane[lane].u_lane.product_carry);
      end
    end
  end

  // Invariant
  // Every other register is equal in both copies (generated from the RTL). run_q and stop_q can
  // differ only after the first edge of a reset, and the fetch gate's latch until the clock
  // has been low once after the second. The store write stage's vector can differ only while it
  // writes nothing.
  logic idle;
  logic first_reset_edge;
  logic reset_window;

  assign idle = u_original.u_sequencer.state_q == 2'd0
             && !u_original.u_sequencer.rd_valid_q && !u_original.u_sequencer.mu_valid_q
             && !u_original.u_sequencer.ac_valid_q && !u_original.u_sequencer.sh_valid_q
             && !u_original.u_sequencer.rs_valid_q && !u_original.u_sequencer.wr_valid_q
             && !u_original.u_stream_out.in_block_q;
  assign first_reset_edge = reset_q[1:0] == 2'b10;
  assign reset_window = first_reset_edge || reset_q == 3'b100;

  always_comb begin
`include "run_reset_equal.svh"
    assert (u_original.u_sequencer.run_q == u_mutant.u_sequencer.run_q
            || (first_reset_edge && idle && !u_original.u_sequencer.run_q));
    assert (u_original.u_sequencer.stop_q == u_mutant.u_sequencer.stop_q
            || (first_reset_edge && idle && !u_original.u_sequencer.stop_q));
    assert (u_original.u_sequencer.u_fetch_gate.u_cell.open_q == u_mutant.u_sequencer.u_fetch_gate.u_cell.open_q
            || (reset_window && idle));
    assert (u_original.u_sequencer.next_word == u_mutant.u_sequencer.next_word || idle);
    assert (u_original.u_stream_out.vector_q == u_mutant.u_stream_out.vector_q || idle);
  end

  for (genvar channel = 0; channel < 2; channel++) begin : g_landing
    always_comb begin
      assert (u_original.g_stream_in[channel].u_stream_in.vector_q
              == u_mutant.g_stream_in[channel].u_stream_in.vector_q || idle);
      assert (u_original.g_stream_in[channel].u_stream_in.write_vector_q
              == u_mutant.g_stream_in[channel].u_stream_in.write_vector_q
              || !u_original.g_stream_in[channel].u_stream_in.write_q);
    end
  end

  // Tile outputs
  always_comb begin
    assert (original == mutant);
  end

endmodule
