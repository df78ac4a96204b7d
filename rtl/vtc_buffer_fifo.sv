// FIFO of a cluster credit buffer, one clock gate per entry
module vtc_buffer_fifo #(
  parameter int WIDTH = 65,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // Each pointer is an index below DEPTH and a lap bit that flips when the index wraps,
  // so equal pointers mean empty at any depth, a power of two or not.
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic                  write_lap;
  logic                  read_lap;
  logic [WIDTH-1:0]      entry_data [DEPTH];

  // Pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
      read_index <= '0;
      read_lap <= 1'b0;
    end else begin
      if (push) begin
        if (write_index == INDEX_BITS'(DEPTH - 1)) begin
          write_index <= '0;
          write_lap <= !write_lap;
        end else begin
          write_index <= write_index + 1'b1;
        end
      end
      if (pop) begin
        if (read_index == INDEX_BITS'(DEPTH - 1)) begin
          read_index <= '0;
          read_lap <= !read_lap;
        end else begin
          read_index <= read_index + 1'b1;
        end
      end
    end
  end

  assign empty = write_index == read_index && write_lap == read_lap;

  // Head
  always_comb begin
    head_data = entry_data[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == INDEX_BITS'(i))
        head_data = entry_data[i];
    end
  end

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    vtc_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entry_data[i] = entry_q;
  end

endmodule
