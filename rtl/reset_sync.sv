// Reset synchronizer

module reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b1
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic sync_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic [1:0] stage_q;

  generate
    if (ASYNC_ASSERT) begin : g_async
      // assert at once for rst_in_n, at the second edge for sync_in_n; release at the second edge
      always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
          stage_q <= '0;
        end else begin
          stage_q <= {stage_q[0], sync_in_n};
        end
      end
    end else begin : g_sync
      // These two flops have no reset, because the domain behind them must
      // enter and leave reset on a clock edge to keep the SRAM inputs clean.
      always_ff @(posedge clk) begin
        stage_q <= {stage_q[0], rst_in_n & sync_in_n};
      end
    end
  endgenerate

  // reset ports drive the net directly in test mode
  assign rst_out_n = test_mode ? (rst_in_n & sync_in_n) : stage_q[1];

endmodule
