// 256 x 32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p0_en,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);
endmodule
