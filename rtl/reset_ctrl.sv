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

  // pclk main, synchronous both ways
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_rst_pix (
    .clk       (pclk),
    .rst_in_n  (pix_rst_n),
    .sync_in_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  // pclk crossing, following both ports, synchronous both ways
  reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) u_rst_pix_cross (
    .clk       (pclk),
    .rst_in_n  (pix_rst_n),
    .sync_in_n (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_xrst_sync_n)
  );

  // ring main, asserted at once
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_ring (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .sync_in_n (1'b1),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Ring crossing: asserted at once by ring_rst_n, which clears the whole ring domain, but at a
  // ring_clk edge by pix_rst_n, because the ring pipeline keeps running through a pclk reset and
  // samples the crossing flops.
  reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_rst_ring_cross (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .sync_in_n (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_xrst_sync_n)
  );

endmodule
