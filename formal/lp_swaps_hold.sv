// Release 1.5 swap counts: a closed count gate leaves each count where release 1.4 would
module lp_swaps_hold (
  input  logic        reset_n,
  input  logic        start,
  input  logic [11:0] tile_swap
);

  // The count and the gate's enable are read through the controller's hierarchy, so a change
  // to either in the RTL shows up here. The 1.4 update is written out below.
  for (genvar t = 0; t < 12; t++) begin : g_count
    logic        open;
    logic [15:0] count;
    logic [15:0] kept;

    assign open = vtc_controller.g_swaps[t].u_count_gate.enable;
    assign count = vtc_controller.g_swaps[t].count_q;

    // Release 1.4 next count
    always_comb begin
      if (!reset_n || start)
        kept = '0;
      else if (tile_swap[t])
        kept = count + 16'd1;
      else
        kept = count;
    end

    always_comb begin
      if (!open)
        swaps_hold: assert (kept == count);
    end
  end

endmodule

bind vtc_controller lp_swaps_hold u_swaps_hold (
  .reset_n   (reset_n),
  .start     (start),
  .tile_swap (tile_swap)
);
