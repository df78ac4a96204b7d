// Behaviour of the kit's integrated clock gate, for the proofs only
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic open_q;

  always_latch begin
    if (!CLK)
      open_q = ENA || SE;
  end

  assign GCLK = CLK && open_q;

endmodule
