// Multiplier with free rows for the tile miter, which ties the two copies' rows together
module vtc_multiplier (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [39:0] sum_row,
  output logic [39:0] carry_row
);

  logic [39:0] free_sum;
  logic [39:0] free_carry;

  assign sum_row = free_sum;
  assign carry_row = free_carry;

endmodule
