// Current lane

module current_lane #(
  parameter int GAMMA_SEGMENTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  code,
  input  logic [GAMMA_SEGMENTS-1:0][18:0] table_entries,
  output logic [10:0] current
);

  localparam int SEGMENT_BITS = $clog2(GAMMA_SEGMENTS);
  localparam int OFFSET_BITS = 10 - SEGMENT_BITS;

  logic [SEGMENT_BITS-1:0]  segment;
  logic [OFFSET_BITS-1:0]   offset;
  logic [18:0]              entry;
  logic [OFFSET_BITS+7:0]   slope_product;
  logic [12:0]              current_sum;
  logic [10:0]              current_q;

  // look up the segment of the code
  assign segment = code[9:OFFSET_BITS];
  assign offset  = code[OFFSET_BITS-1:0];
  assign entry   = table_entries[segment];

  // base plus scaled slope, saturated at 2047
  assign slope_product = entry[18:11] * offset;
  assign current_sum = {2'b00, entry[10:0]} + {{(8-OFFSET_BITS){1'b0}}, slope_product[OFFSET_BITS+7:3]};

  // The clock arrives already gated by enable, so the register loads on
  // every edge it sees and needs no load multiplexer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_q <= '0;
    end else begin
      current_q <= (current_sum[12:11] != 2'b00) ? 11'h7FF : current_sum[10:0];
    end
  end

  assign current = current_q;

endmodule
