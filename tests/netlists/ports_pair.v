// Stream inputs into registers of their own: through a buffer, through two inverters, through a hold buffer
module ports_pair (clk, in_valid, in_data, out_valid, out_data);
  input clk;
  input in_valid;
  input [1:0] in_data;
  output out_valid;
  output [1:0] out_data;
  wire valid_buffered;
  wire data_inverted;
  wire data_restored;
  wire data_held;

  BUFx2_ASAP7_75t_L valid_buffer (.A(in_valid), .Y(valid_buffered));
  DFFHQNx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid_buffered), .QN(out_valid));
  INVx1_ASAP7_75t_L data_invert (.A(in_data[0]), .Y(data_inverted));
  INVx1_ASAP7_75t_L data_restore (.A(data_inverted), .Y(data_restored));
  SDFHx1_ASAP7_75t_L \data_reg[0] (.CLK(clk), .D(data_restored), .SE(1'b0), .SI(out_valid), .QN(out_data[0]));
  HB1xp67_ASAP7_75t_L data_hold (.A(in_data[1]), .Y(data_held));
  DFFHQNx1_ASAP7_75t_L \data_reg[1] (.CLK(clk), .D(data_held), .QN(out_data[1]));
endmodule
