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

  logic current_enable;
  logic current_clk;

  // delay the pair flags by the current rank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_valid <= 1'b0;
      cur_sof   <= 1'b0;
      cur_eol   <= 1'b0;
      cur_accum <= 1'b0;
    end else begin
      cur_valid <= out_valid;
      cur_sof   <= out_sof;
      cur_eol   <= out_eol;
      cur_accum <= out_accum;
    end
  end

  // clock the currents only for pairs that are summed
  assign current_enable = out_valid & out_accum;

  clock_gate u_cg_current (
    .clk         (clk),
    .enable      (current_enable),
    .test_enable (scan_en),
    .gclk        (current_clk)
  );

  // lanes, color l mod 3
  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane0 (
    .clk           (current_clk),
    .rst_n         (rst_n),
    .enable        (current_enable),
    .code          (out_data[9:0]),
    .table_entries (gamma_live[0]),
    .current       (current[0])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane1 (
    .clk           (current_clk),
    .rst_n         (rst_n),
    .enable        (current_enable),
    .code          (out_data[19:10]),
    .table_entries (gamma_live[1]),
    .current       (current[1])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane2 (
    .clk           (current_clk),
    .rst_n         (rst_n),
    .enable        (current_enable),
    .code          (out_data[29:20]),
    .table_entries (gamma_live[2]),
    .current       (current[2])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane3 (
    .clk           (current_clk),
    .rst_n         (rst_n),
    .enable        (current_enable),
    .code          (out_data[39:30]),
    .table_entries (gamma_live[0]),
    .current       (current[3])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane4 (
    .clk           (current_clk),
    .rst_n         (rst_n),
    .enable        (current_enable),
    .code          (out_data[49:40]),
    .table_entries (gamma_live[1]),
    .current       (current[4])
  );

  current_lane #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_lane5 (
    .clk           (current_clk),
    .rst_n         (rst_n),
    .enable        (current_enable),
    .code          (out_data[59:50]),
    .table_entries (gamma_live[2]),
    .current       (current[5])
  );

endmodule
