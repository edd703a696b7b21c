// Current lane

module current_lane #(
  parameter int GAMMA_SEGMENTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [9:0]  code,
  input  logic [GAMMA_SEGMENTS-1:0][18:0] table_entries,
  output logic [10:0] current
);
endmodule
