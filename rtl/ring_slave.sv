// Register ring slave

module ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_xrst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        pclk,
  input  logic        pix_xrst_n,
  input  logic        scan_en,
  output logic        acc_start,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [7:0]  acc_status
);
endmodule
