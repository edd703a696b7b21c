// IR-drop ladder model

module ir_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [29:0][11:0] row_coef,
  input  logic [16:0][11:0] bus_coef,
  input  logic [2:0][11:0]  color_coef,
  output logic        zone_rd_en,
  output logic [8:0]  zone_rd_addr,
  input  logic [31:0] zone_rd_data,
  output logic        gain_wr_en,
  output logic [8:0]  gain_wr_addr,
  output logic [31:0] gain_wr_data
);
endmodule
