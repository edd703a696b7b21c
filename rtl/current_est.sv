// Current estimator

module current_est #(
  parameter int GAMMA_SEGMENTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        out_valid,
  input  logic        out_sof,
  input  logic        out_eol,
  input  logic        out_accum,
  input  logic [59:0] out_data,
  input  logic [2:0][GAMMA_SEGMENTS-1:0][18:0] gamma_live,
  output logic        cur_valid,
  output logic        cur_sof,
  output logic        cur_eol,
  output logic        cur_accum,
  output logic [5:0][10:0] current
);
endmodule
