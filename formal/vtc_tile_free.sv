// Tile with free outputs, which stands for any behaviour of the twelve tiles in the cluster proof
module vtc_tile #(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   w_valid,
  input  logic [1:0]   w_last,
  input  logic [127:0] w_data,
  output logic [1:0]   w_credit,
  output logic [1:0]   e_valid,
  output logic [1:0]   e_last,
  output logic [127:0] e_data,
  input  logic [1:0]   e_credit,
  input  logic         cfg_sel,
  input  logic         cfg_wr,
  input  logic [5:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         ctl_run,
  input  logic         ctl_stop,
  output logic         ctl_stopped,
  output logic         ctl_swap,
  output logic         ctl_error,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
endmodule
