// Output credit buffer of one cluster east channel, fed by east channel k of tile (r, 5).
// A beat from the tile goes straight into the output register when the FIFO is empty and
// the frame fabric has a credit, and waits in the eight-entry FIFO otherwise. Every beat
// that leaves frees an entry and returns a credit to the tile. The fabric's credits reach
// the count through a port register, so none of them is spent in the cycle it arrives.
module vtc_out_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Last tile of the row
  input  logic        tile_valid,
  input  logic        tile_last,
  input  logic [63:0] tile_data,
  output logic        tile_credit,

  // Frame fabric
  output logic        sout_valid,
  output logic        sout_last,
  output logic [63:0] sout_data,
  input  logic        sout_credit
);

  logic        port_credit_q;
  logic        live_q;
  logic        fabric_credit;
  logic [3:0]  credit_count;
  logic        empty;
  logic        send;
  logic        bypass;
  logic [64:0] head;
  logic [64:0] next_beat;
  logic        data_clk;

  // Port register
  // No reset, enable or gate here, so the pin drives one flip-flop and nothing else. A
  // credit taken while the buffer was in reset is dropped through live_q instead.
  always_ff @(posedge clk) begin
    port_credit_q <= sout_credit;
    live_q <= reset_n;
  end

  assign fabric_credit = port_credit_q && live_q;

  // Send decision
  assign send = (credit_count != 4'd0 || fabric_credit) && (!empty || tile_valid);
  assign bypass = empty && send;
  assign next_beat = empty ? {tile_last, tile_data} : head;

  // FIFO
  vtc_buffer_fifo #(
    .WIDTH (65),
    .DEPTH (8)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (reset_n && tile_valid && !bypass),
    .push_data ({tile_last, tile_data}),
    .pop       (send && !empty),
    .head_data (head),
    .empty     (empty)
  );

  // Output register
  vtc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    sout_data <= next_beat[63:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sout_valid <= 1'b0;
      sout_last <= 1'b0;
      credit_count <= '0;
    end else begin
      sout_valid <= send;
      sout_last <= send && next_beat[64];
      credit_count <= credit_count + 4'(fabric_credit) - 4'(send);
    end
  end

  // Credit return
  vtc_credit_return #(
    .DEPTH (8)
  ) u_credit_return (
    .clk     (clk),
    .reset_n (reset_n),
    .freed   (send),
    .credit  (tile_credit)
  );

endmodule
