// Input credit buffer of one cluster west channel, feeding west channel k of tile (r, 0).
// Every sin_ pin goes straight into a port register, and nothing decides on the raw pins.
// Behind it a beat goes on into the output register when the FIFO is empty and the tile has
// a credit, and waits in the nine-entry FIFO otherwise. Every beat that leaves frees an entry
// and returns a credit to the frame fabric. While hold is asserted the buffer finishes the
// block it has started toward the tile and then stops at the boundary.
module vtc_in_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // Controller
  input  logic        hold,
  output logic        held,

  // Frame fabric
  input  logic        sin_valid,
  input  logic        sin_last,
  input  logic [63:0] sin_data,
  output logic        sin_credit,

  // First tile of the row
  output logic        tile_valid,
  output logic        tile_last,
  output logic [63:0] tile_data,
  input  logic        tile_credit
);

  // The port register adds a cycle to the frame fabric's credit round trip, 8 cycles at the
  // pins, so the FIFO holds 9 entries and 9 credits go out after reset.
  localparam int DEPTH = 9;

  logic        port_valid_q;
  logic        port_last_q;
  logic [63:0] port_data_q;
  logic        live_q;
  logic        beat_valid;
  logic [3:0]  credit_count;
  logic        in_block;
  logic        empty;
  logic        send;
  logic        bypass;
  logic [64:0] head;
  logic [64:0] next_beat;
  logic        data_clk;

  // Port register
  // No reset, enable or gate here, so each pin drives one flip-flop and nothing else. A
  // beat taken while the buffer was in reset is dropped through live_q instead.
  always_ff @(posedge clk) begin
    port_valid_q <= sin_valid;
    port_last_q <= sin_last;
    port_data_q <= sin_data;
    live_q <= reset_n;
  end

  assign beat_valid = port_valid_q && live_q;

  // Send decision
  assign held = hold && !in_block;
  assign send = (credit_count != 4'd0 || tile_credit) && !held && (!empty || beat_valid);
  assign bypass = empty && send;
  assign next_beat = empty ? {port_last_q, port_data_q} : head;

  // FIFO
  vtc_buffer_fifo #(
    .WIDTH (65),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (reset_n && beat_valid && !bypass),
    .push_data ({port_last_q, port_data_q}),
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
    tile_data <= next_beat[63:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_valid <= 1'b0;
      tile_last <= 1'b0;
      in_block <= 1'b0;
      credit_count <= '0;
    end else begin
      tile_valid <= send;
      tile_last <= send && next_beat[64];
      if (send)
        in_block <= !next_beat[64];
      credit_count <= credit_count + 4'(tile_credit) - 4'(send);
    end
  end

  // Credit return
  vtc_credit_return #(
    .DEPTH (DEPTH)
  ) u_credit_return (
    .clk     (clk),
    .reset_n (reset_n),
    .freed   (send),
    .credit  (sin_credit)
  );

endmodule
