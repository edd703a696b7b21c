// Tile gain fetch

module gain_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live_comp,
  input  logic        in_valid,
  input  logic [9:0]  pair_index,
  input  logic [10:0] line_index,
  input  logic        prefetch_start,
  input  logic [10:0] prefetch_line,
  input  logic        ir_in_use,
  input  logic [2:0][15:0][19:0] curve_live,
  output logic [3:0]  aging_rd_en,
  output logic [3:0][8:0]  aging_rd_addr,
  input  logic [3:0][31:0] aging_rd_data,
  output logic        ir_rd_en,
  output logic [8:0]  ir_rd_addr,
  input  logic [31:0] ir_rd_data,
  output logic [2:0][11:0] gain_left,
  output logic [2:0][12:0] gain_diff,
  output logic [1:0][5:0]  gain_frac,
  output logic [2:0][11:0] ir_gain
);
endmodule
