module unit (clk,
    d,
    q);
 input clk;
 input d;
 output q;

 wire clknet_0_clk;
 wire _2_;

 BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
 DFFHQNx1_ASAP7_75t_L \u_unit.data_q$_DFF_P_  (.CLK(clknet_0_clk),
    .D(d),
    .QN(_2_));
 INVx1_ASAP7_75t_L _1_ (.A(_2_),
    .Y(q));
endmodule
