// Gain apply pipeline

module gain_apply (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [59:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [59:0] pix_out_data,
  output logic        in_valid,
  output logic        in_sof,
  output logic        in_eol,
  input  logic        pair_comp,
  input  logic        pair_accum,
  input  logic [2:0][11:0] gain_left,
  input  logic [2:0][12:0] gain_diff,
  input  logic [1:0][5:0]  gain_frac,
  input  logic [2:0][11:0] ir_gain,
  output logic        out_accum
);

  // input register
  logic        valid_q0;
  logic        sof_q0;
  logic        eol_q0;
  logic [59:0] data_q0;

  // control of ranks 1 to 5
  logic [5:1] valid_q;
  logic [5:1] sof_q;
  logic [5:1] eol_q;
  logic [4:1] comp_q;
  logic [5:1] accum_q;

  // IR gain for stage 2, bypass for stage 5
  logic [2:0][11:0] ir_gain_q;
  logic             bypass;

  // gated clocks
  logic pipe_enable;
  logic pipe_clk;
  logic out_clk;

  // capture the ports with nothing in between
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q0 <= 1'b0;
      sof_q0   <= 1'b0;
      eol_q0   <= 1'b0;
      data_q0  <= '0;
    end else begin
      valid_q0 <= pix_in_valid;
      sof_q0   <= pix_in_sof;
      eol_q0   <= pix_in_eol;
      data_q0  <= pix_in_data;
    end
  end

  assign in_valid = valid_q0;
  assign in_sof   = sof_q0;
  assign in_eol   = eol_q0;

  // Qualify sof, eol and accum with valid on entry, so the output flags stay
  // low between pairs whatever the ports carried.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
      sof_q   <= '0;
      eol_q   <= '0;
      comp_q  <= '0;
      accum_q <= '0;
    end else begin
      valid_q <= {valid_q[4:1], valid_q0};
      sof_q   <= {sof_q[4:1], valid_q0 & sof_q0};
      eol_q   <= {eol_q[4:1], valid_q0 & eol_q0};
      comp_q  <= {comp_q[3:1], pair_comp};
      accum_q <= {accum_q[4:1], valid_q0 & pair_accum};
    end
  end

  assign pix_out_valid = valid_q[5];
  assign pix_out_sof   = sof_q[5];
  assign pix_out_eol   = eol_q[5];
  assign out_accum     = accum_q[5];

  // run the data ranks only while a pair moves through them
  assign pipe_enable = valid_q0 | valid_q[1] | valid_q[2] | valid_q[3];

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gclk        (pipe_clk)
  );

  // load the output rank only with a valid pair
  clock_gate u_cg_out (
    .clk         (clk),
    .enable      (valid_q[4]),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  // hold the IR gain for stage 2
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_gain_q <= '0;
    end else begin
      ir_gain_q <= ir_gain;
    end
  end

  // lanes, color l mod 3 and pixel l div 3
  assign bypass = !comp_q[4];

  gain_lane u_lane0 (
    .pipe_clk (pipe_clk),
    .out_clk  (out_clk),
    .rst_n    (rst_n),
    .code     (data_q0[9:0]),
    .left     (gain_left[0]),
    .diff     (gain_diff[0]),
    .frac     (gain_frac[0]),
    .ir       (ir_gain_q[0]),
    .bypass   (bypass),
    .out_code (pix_out_data[9:0])
  );

  gain_lane u_lane1 (
    .pipe_clk (pipe_clk),
    .out_clk  (out_clk),
    .rst_n    (rst_n),
    .code     (data_q0[19:10]),
    .left     (gain_left[1]),
    .diff     (gain_diff[1]),
    .frac     (gain_frac[0]),
    .ir       (ir_gain_q[1]),
    .bypass   (bypass),
    .out_code (pix_out_data[19:10])
  );

  gain_lane u_lane2 (
    .pipe_clk (pipe_clk),
    .out_clk  (out_clk),
    .rst_n    (rst_n),
    .code     (data_q0[29:20]),
    .left     (gain_left[2]),
    .diff     (gain_diff[2]),
    .frac     (gain_frac[0]),
    .ir       (ir_gain_q[2]),
    .bypass   (bypass),
    .out_code (pix_out_data[29:20])
  );

  gain_lane u_lane3 (
    .pipe_clk (pipe_clk),
    .out_clk  (out_clk),
    .rst_n    (rst_n),
    .code     (data_q0[39:30]),
    .left     (gain_left[0]),
    .diff     (gain_diff[0]),
    .frac     (gain_frac[1]),
    .ir       (ir_gain_q[0]),
    .bypass   (bypass),
    .out_code (pix_out_data[39:30])
  );

  gain_lane u_lane4 (
    .pipe_clk (pipe_clk),
    .out_clk  (out_clk),
    .rst_n    (rst_n),
    .code     (data_q0[49:40]),
    .left     (gain_left[1]),
    .diff     (gain_diff[1]),
    .frac     (gain_frac[1]),
    .ir       (ir_gain_q[1]),
    .bypass   (bypass),
    .out_code (pix_out_data[49:40])
  );

  gain_lane u_lane5 (
    .pipe_clk (pipe_clk),
    .out_clk  (out_clk),
    .rst_n    (rst_n),
    .code     (data_q0[59:50]),
    .left     (gain_left[2]),
    .diff     (gain_diff[2]),
    .frac     (gain_frac[1]),
    .ir       (ir_gain_q[2]),
    .bypass   (bypass),
    .out_code (pix_out_data[59:50])
  );

endmodule
