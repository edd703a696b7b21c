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

  logic both_rst_n;

  // The crossing resets follow both ports. This net is sampled by the
  // synchronous pclk synchronizer and clears the ring one asynchronously.
  assign both_rst_n = pix_rst_n & ring_rst_n;

  // pclk main and crossing, synchronous both ways
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_rst_pix (
    .clk       (pclk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_rst_pix_cross (
    .clk       (pclk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_xrst_sync_n)
  );

  // ring main and crossing, asserted at once
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_ring_cross (
    .clk       (ring_clk),
    .rst_in_n  (both_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_xrst_sync_n)
  );

endmodule
