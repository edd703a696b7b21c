// Gain apply pipeline

module gain_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [59:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [59:0] pix_out_data,
  output logic        in_valid,
  output logic        in_sof,
  output logic        in_eol,
  input  logic        pair_comp,
  input  logic        pair_accum,
  input  logic [2:0][11:0] gain_left,
  input  logic [2:0][12:0] gain_diff,
  input  logic [1:0][5:0]  gain_frac,
  input  logic [2:0][11:0] ir_gain,
  output logic        out_accum
);
endmodule
