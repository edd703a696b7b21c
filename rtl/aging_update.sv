// Aging map update

module aging_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  band,
  input  logic [4:0]  aging_scale,
  input  logic        lfsr_load,
  input  logic [31:0] lfsr_wdata,
  output logic [31:0] lfsr_state,
  output logic        band_rd_req,
  output logic [7:0]  band_rd_addr,
  input  logic        band_rd_grant,
  input  logic [63:0] band_rd_data,
  output logic [3:0]  aging_rd_en,
  output logic [8:0]  aging_rd_addr,
  input  logic [3:0][31:0] aging_rd_data,
  output logic [3:0]  aging_wr_en,
  output logic [8:0]  aging_wr_addr,
  output logic [31:0] aging_wr_data,
  output logic        busy
);
endmodule
