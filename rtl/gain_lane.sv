// Gain lane

module gain_lane (
  input  logic        pipe_clk,
  input  logic        out_clk,
  input  logic        rst_n,
  input  logic [9:0]  code,
  input  logic [11:0] left,
  input  logic [12:0] diff,
  input  logic [5:0]  frac,
  input  logic [11:0] ir,
  input  logic        bypass,
  output logic [9:0]  out_code
);

  // stage 1: horizontal interpolation
  logic signed [19:0] step_product;
  logic signed [14:0] tile_sum;
  logic [11:0]        tile_gain;

  // stage 2: tile gain times IR gain
  logic [17:0] gain_hi;
  logic [17:0] gain_lo;

  // stage 3: total gain
  logic [24:0] gain_sum;
  logic [11:0] total_gain;

  // stage 4: code times total gain
  logic [15:0] code_hi;
  logic [15:0] code_lo;

  // stage 5: output code
  logic [22:0] code_sum;
  logic [9:0]  scaled_code;

  // rank registers
  logic [11:0] tile_gain_q;
  logic [17:0] gain_hi_q;
  logic [17:0] gain_lo_q;
  logic [11:0] total_gain_q;
  logic [15:0] code_hi_q;
  logic [15:0] code_lo_q;
  logic [9:0]  code_q1;
  logic [9:0]  code_q2;
  logic [9:0]  code_q3;
  logic [9:0]  code_q4;
  logic [9:0]  out_code_q;

  // interpolate and clamp to 0..4095
  assign step_product = $signed({1'b0, frac}) * $signed(diff);
  assign tile_sum = $signed({3'b000, left}) + $signed(step_product[19:5]);

  always_comb begin
    if (tile_sum[14]) begin
      tile_gain = 12'd0;
    end else if (tile_sum[13:12] != 2'b00) begin
      tile_gain = 12'hFFF;
    end else begin
      tile_gain = tile_sum[11:0];
    end
  end

  // split the IR product in two halves
  assign gain_hi = tile_gain_q * ir[11:6];
  assign gain_lo = tile_gain_q * ir[5:0];

  // round and saturate the total gain
  assign gain_sum = {1'b0, gain_hi_q, 6'b000000} + {7'b0000000, gain_lo_q} + 25'd1024;
  assign total_gain = (gain_sum[24:23] != 2'b00) ? 12'hFFF : gain_sum[22:11];

  // split the code product, rounding constant in the low half
  assign code_hi = code_q3 * total_gain_q[11:6];
  assign code_lo = code_q3 * total_gain_q[5:0] + 16'd1024;

  // add, saturate and select the bypass
  assign code_sum = {1'b0, code_hi_q, 6'b000000} + {7'b0000000, code_lo_q};
  assign scaled_code = (code_sum[22:21] != 2'b00) ? 10'h3FF : code_sum[20:11];

  // ranks 1 to 4
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_gain_q  <= '0;
      gain_hi_q    <= '0;
      gain_lo_q    <= '0;
      total_gain_q <= '0;
      code_hi_q    <= '0;
      code_lo_q    <= '0;
      code_q1      <= '0;
      code_q2      <= '0;
      code_q3      <= '0;
      code_q4      <= '0;
    end else begin
      tile_gain_q  <= tile_gain;
      gain_hi_q    <= gain_hi;
      gain_lo_q    <= gain_lo;
      total_gain_q <= total_gain;
      code_hi_q    <= code_hi;
      code_lo_q    <= code_lo;
      code_q1      <= code;
      code_q2      <= code_q1;
      code_q3      <= code_q2;
      code_q4      <= code_q3;
    end
  end

  // output rank
  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_code_q <= '0;
    end else begin
      out_code_q <= bypass ? code_q4 : scaled_code;
    end
  end

  assign out_code = out_code_q;

endmodule
