// Frame and band sequencer

module frame_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_sof,
  input  logic        in_eol,
  input  logic        ctrl_comp_en,
  input  logic        ctrl_aging_en,
  input  logic        ctrl_ir_en,
  output logic        pair_comp,
  output logic        pair_accum,
  output logic [9:0]  pair_index,
  output logic [10:0] line_index,
  output logic        prefetch_start,
  output logic [10:0] prefetch_line,
  output logic        live_comp,
  output logic        live_aging,
  output logic        live_ir,
  output logic        ir_in_use,
  output logic        ir_buf_sel,
  output logic        in_frame,
  output logic        ready,
  output logic        fsp,
  output logic        ir_start,
  output logic        ir_busy,
  output logic        update_start,
  output logic [5:0]  update_band,
  output logic        err_early_sof,
  output logic        err_line_length,
  output logic        err_short_hblank,
  output logic        err_stray_pair,
  output logic        err_ir_overrun,
  output logic        frame_end_good,
  output logic        frame_end_bad
);

  localparam logic [1:0] STATE_READY = 2'd0;
  localparam logic [1:0] STATE_FRAME = 2'd1;
  localparam logic [1:0] STATE_BLANK = 2'd2;

  localparam logic [9:0]  LAST_PAIR  = 10'd539;
  localparam logic [10:0] LAST_LINE  = 11'd1919;
  localparam logic [5:0]  MIN_HBLANK = 6'd32;

  // The blanking count is k in the cycle that ends with edge E + k + 1,
  // so each event below is set one count before its edge.
  localparam logic [11:0] START_EDGE = 12'd63;
  localparam logic [11:0] FSP_EDGE   = 12'd4079;
  localparam logic [11:0] READY_EDGE = 12'd4095;

  logic [1:0]  state_q;
  logic [9:0]  pair_count_q;
  logic [10:0] line_count_q;
  logic        good_q;
  logic [5:0]  gap_q;
  logic [11:0] end_count_q;
  logic        last_good_q;
  logic        ir_busy_q;
  logic        fsp_q;
  logic        live_comp_q;
  logic        live_aging_q;
  logic        live_ir_q;
  logic        ir_in_use_q;
  logic        ir_buf_sel_q;

  logic sof;
  logic eol;
  logic counted;
  logic stray;
  logic early_sof;
  logic line_start;
  logic length_error;
  logic hblank_error;
  logic frame_ok;
  logic pair_good;
  logic frame_last;
  logic flip;
  logic band_update;
  logic last_band_update;

  // classify the pair in the input register
  assign sof        = in_valid & in_sof;
  assign eol        = in_valid & in_eol;
  assign counted    = in_valid & (in_sof | (state_q == STATE_FRAME));
  assign stray      = in_valid & ~in_sof & (state_q != STATE_FRAME);
  assign early_sof  = sof & (state_q != STATE_READY);
  assign line_start = in_valid & ~in_sof & (state_q == STATE_FRAME) & (pair_count_q == 10'd0);

  assign pair_index = in_sof ? 10'd0 : pair_count_q;
  assign line_index = in_sof ? 11'd0 : line_count_q;

  // check the geometry
  assign length_error = counted & (eol ^ (pair_index == LAST_PAIR));
  assign hblank_error = line_start & (gap_q < MIN_HBLANK);
  assign frame_ok     = in_sof ? (state_q == STATE_READY) : good_q;
  assign pair_good    = counted & frame_ok & ~length_error & ~hblank_error;
  assign frame_last   = counted & eol & (line_index == LAST_LINE);

  assign pair_accum = pair_good;
  assign pair_comp  = pair_good & live_comp_q;

  assign err_early_sof    = early_sof;
  assign err_ir_overrun   = early_sof & ir_busy_q;
  assign err_line_length  = length_error;
  assign err_short_hblank = hblank_error;
  assign err_stray_pair   = stray;

  assign frame_end_good = frame_last & pair_good;
  assign frame_end_bad  = (frame_last & ~pair_good) | (sof & (state_q == STATE_FRAME));

  // raise the frame-start point unless a pix_in_sof pair in blanking cancels it
  assign fsp  = (state_q == STATE_BLANK) & (end_count_q == FSP_EDGE) & ~sof;
  assign flip = last_good_q & live_ir_q;

  // prefetch the next line, or line 0 after the frame-start point
  assign prefetch_start = fsp_q | (eol & pair_good & (line_index != LAST_LINE));
  assign prefetch_line  = fsp_q ? 11'd0 : line_index + 11'd1;

  // start band b at line 32b + 48, and band 59 after the frame
  assign band_update      = line_start & pair_good & live_aging_q & (line_count_q[4:0] == 5'd16)
                          & (line_count_q[10:5] != 6'd0);
  assign last_band_update = last_good_q & live_aging_q & (end_count_q == START_EDGE);
  assign update_start     = band_update | last_band_update;
  assign update_band      = last_band_update ? 6'd59 : line_count_q[10:5] - 6'd1;

  assign ir_start = ir_busy_q & (end_count_q == START_EDGE);
  assign ir_busy  = ir_busy_q;

  // count pairs and lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= STATE_READY;
      pair_count_q <= '0;
      line_count_q <= '0;
      good_q       <= 1'b0;
      gap_q        <= MIN_HBLANK;
    end else begin
      if (frame_last) begin
        state_q <= STATE_BLANK;
      end else if (sof) begin
        state_q <= STATE_FRAME;
      end else if ((state_q == STATE_BLANK) && (end_count_q == READY_EDGE)) begin
        state_q <= STATE_READY;
      end

      if (counted) begin
        good_q <= pair_good;
        if (eol) begin
          pair_count_q <= '0;
          line_count_q <= frame_last ? 11'd0 : line_index + 11'd1;
        end else begin
          pair_count_q <= pair_index + 10'd1;
          line_count_q <= line_index;
        end
      end

      if (counted && eol) begin
        gap_q <= 6'd1;
      end else if (gap_q < MIN_HBLANK) begin
        gap_q <= gap_q + 6'd1;
      end
    end
  end

  // time the blanking from the edge that takes the last pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count_q <= '0;
      last_good_q <= 1'b0;
      ir_busy_q   <= 1'b0;
      fsp_q       <= 1'b0;
    end else begin
      if (frame_last) begin
        end_count_q <= 12'd1;
      end else if (end_count_q != 12'd0) begin
        end_count_q <= end_count_q + 12'd1;
      end

      if (frame_last) begin
        last_good_q <= pair_good;
      end

      if (frame_last) begin
        ir_busy_q <= pair_good & live_ir_q;
      end else if (end_count_q == FSP_EDGE) begin
        ir_busy_q <= 1'b0;
      end

      fsp_q <= fsp;
    end
  end

  // apply the enables and swap the IR buffers at the frame-start point
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_comp_q  <= 1'b0;
      live_aging_q <= 1'b0;
      live_ir_q    <= 1'b0;
      ir_in_use_q  <= 1'b0;
      ir_buf_sel_q <= 1'b0;
    end else if (fsp) begin
      live_comp_q  <= ctrl_comp_en;
      live_aging_q <= ctrl_aging_en;
      live_ir_q    <= ctrl_ir_en;
      ir_in_use_q  <= flip & ctrl_ir_en;
      ir_buf_sel_q <= ir_buf_sel_q ^ flip;
    end
  end

  assign live_comp  = live_comp_q;
  assign live_aging = live_aging_q;
  assign live_ir    = live_ir_q;
  assign ir_in_use  = ir_in_use_q;
  assign ir_buf_sel = ir_buf_sel_q;
  assign in_frame   = (state_q == STATE_FRAME);
  assign ready      = (state_q == STATE_READY);

endmodule
