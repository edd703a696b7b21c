// Gain lane

module gain_lane (
  input  logic        pipe_clk,
  input  logic        out_clk,
  input  logic        rst_n,
  input  logic [9:0]  code,
  input  logic [11:0] left,
  input  logic [12:0] diff,
  input  logic [5:0]  frac,
  input  logic [11:0] ir,
  input  logic        bypass,
  output logic [9:0]  out_code
);
endmodule
