// Tile and zone load accumulator

module load_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cur_valid,
  input  logic        cur_sof,
  input  logic        cur_eol,
  input  logic        cur_accum,
  input  logic [5:0][10:0] current,
  output logic        band_rd_en,
  output logic [7:0]  band_rd_addr,
  input  logic [63:0] band_rd_data,
  output logic        band_wr_en,
  output logic [7:0]  band_wr_addr,
  output logic [63:0] band_wr_data,
  output logic        zone_rd_en,
  output logic [8:0]  zone_rd_addr,
  input  logic [31:0] zone_rd_data,
  output logic        zone_wr_en,
  output logic [8:0]  zone_wr_addr,
  output logic [31:0] zone_wr_data
);
endmodule
