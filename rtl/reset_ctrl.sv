// Reset generation

module reset_ctrl (
  input  logic pclk,
  input  logic ring_clk,
  input  logic pix_rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic pix_rst_sync_n,
  output logic pix_xrst_sync_n,
  output logic ring_rst_sync_n,
  output logic ring_xrst_sync_n
);
endmodule
