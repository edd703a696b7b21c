// Current lane

module current_lane #(
  parameter int GAMMA_SEGMENTS = 16
) (
  input  logic        select_clk,
  input  logic        sum_clk,
  input  logic        rst_n,
  input  logic [9:0]  code,
  input  logic [GAMMA_SEGMENTS-1:0][18:0] table_entries,
  output logic [10:0] current
);

  localparam int SEGMENT_BITS = $clog2(GAMMA_SEGMENTS);
  localparam int OFFSET_BITS = 10 - SEGMENT_BITS;

  logic [SEGMENT_BITS-1:0]  segment;
  logic [18:0]              entry;
  logic [10:0]              base_q;
  logic [7:0]               slope_q;
  logic [OFFSET_BITS-1:0]   offset_q;
  logic [OFFSET_BITS+7:0]   slope_product;
  logic [12:0]              current_sum;
  logic [10:0]              current_q;

  // look up the segment of the code
  assign segment = code[9:OFFSET_BITS];
  assign entry   = table_entries[segment];

  // Both clocks arrive already gated for the pair in their rank, so the
  // registers load on every edge they see and need no load multiplexer.
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      base_q   <= '0;
      slope_q  <= '0;
      offset_q <= '0;
    end else begin
      base_q   <= entry[10:0];
      slope_q  <= entry[18:11];
      offset_q <= code[OFFSET_BITS-1:0];
    end
  end

  // base plus scaled slope, saturated at 2047
  assign slope_product = slope_q * offset_q;
  assign current_sum = {2'b00, base_q} + {{(8-OFFSET_BITS){1'b0}}, slope_product[OFFSET_BITS+7:3]};

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
    end else begin
      current_q <= (current_sum[12:11] != 2'b00) ? 11'h7FF : current_sum[10:0];
    end
  end

  assign current = current_q;

endmodule
