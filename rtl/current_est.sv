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

  logic select_valid_q;
  logic select_sof_q;
  logic select_eol_q;
  logic select_accum_q;
  logic select_enable;
  logic select_clk;
  logic sum_enable;
  logic sum_clk;

  // delay the pair flags by the select and sum ranks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid_q <= 1'b0;
      select_sof_q   <= 1'b0;
      select_eol_q   <= 1'b0;
      select_accum_q <= 1'b0;
      cur_valid      <= 1'b0;
      cur_sof        <= 1'b0;
      cur_eol        <= 1'b0;
      cur_accum      <= 1'b0;
    end else begin
      select_valid_q <= out_valid;
      select_sof_q   <= out_sof;
      select_eol_q   <= out_eol;
      select_accum_q <= out_accum;
      cur_valid      <= select_valid_q;
      cur_sof        <= select_sof_q;
      cur_eol        <= select_eol_q;
      cur_accum      <= select_accum_q;
    end
  end

  // clock each rank only for pairs that are summed
  assign select_enable = out_valid & out_accum;
  assign sum_enable    = select_valid_q & select_accum_q;

  clock_gate u_cg_select (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gclk        (select_clk)
  );

  clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gclk        (sum_clk)
  );

  // lanes, color l mod 3
  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane0 (
    .select_clk    (select_clk),
    .sum_clk       (sum_clk),
    .rst_n         (rst_n),
    .code          (out_data[9:0]),
    .table_entries (gamma_live[0]),
    .current       (current[0])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane1 (
    .select_clk    (select_clk),
    .sum_clk       (sum_clk),
    .rst_n         (rst_n),
    .code          (out_data[19:10]),
    .table_entries (gamma_live[1]),
    .current       (current[1])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane2 (
    .select_clk    (select_clk),
    .sum_clk       (sum_clk),
    .rst_n         (rst_n),
    .code          (out_data[29:20]),
    .table_entries (gamma_live[2]),
    .current       (current[2])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane3 (
    .select_clk    (select_clk),
    .sum_clk       (sum_clk),
    .rst_n         (rst_n),
    .code          (out_data[39:30]),
    .table_entries (gamma_live[0]),
    .current       (current[3])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane4 (
    .select_clk    (select_clk),
    .sum_clk       (sum_clk),
    .rst_n         (rst_n),
    .code          (out_data[49:40]),
    .table_entries (gamma_live[1]),
    .current       (current[4])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane5 (
    .select_clk    (select_clk),
    .sum_clk       (sum_clk),
    .rst_n         (rst_n),
    .code          (out_data[59:50]),
    .table_entries (gamma_live[2]),
    .current       (current[5])
  );

endmodule
