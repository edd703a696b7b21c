// Zone gain load against its survivor

module zone_wait_miter (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   in_valid,
  input logic                   in_sof,
  input logic                   in_eol,
  input logic                   ctrl_comp_en,
  input logic                   ctrl_aging_en,
  input logic                   ctrl_ir_en,
  input logic [2:0][15:0][19:0] curve_live,
  input logic [3:0][31:0]       aging_rd_data
);

  localparam logic [1:0] STATE_READY = 2'd0;
  localparam logic [1:0] STATE_FRAME = 2'd1;

  // frame sequencer outputs
  logic        pair_comp;
  logic        pair_accum;
  logic [9:0]  pair_index;
  logic [10:0] line_index;
  logic        prefetch_start;
  logic [10:0] prefetch_line;
  logic        live_comp;
  logic        live_aging;
  logic        live_ir;
  logic        ir_in_use;
  logic        ir_buf_sel;
  logic        in_frame;
  logic        ready;
  logic        fsp;
  logic        ir_start;
  logic        ir_busy;
  logic        update_start;
  logic [5:0]  update_band;
  logic [6:0]  seq_errors;
  logic [1:0]  seq_state;
  logic [9:0]  seq_pair;
  logic [10:0] seq_line;
  logic        seq_good;
  logic [11:0] seq_end;
  logic [5:0]  seq_gap;
  logic        seq_last_good;
  logic        seq_ir_busy;
  logic        seq_fsp;

  // outputs and state of both copies
  logic [3:0]       gold_aging_en, mutant_aging_en;
  logic [3:0][8:0]  gold_aging_addr, mutant_aging_addr;
  logic             gold_ir_en, mutant_ir_en;
  logic [8:0]       gold_ir_addr, mutant_ir_addr;
  logic [2:0][11:0] gold_left, mutant_left;
  logic [2:0][12:0] gold_diff, mutant_diff;
  logic [1:0][5:0]  gold_frac, mutant_frac;
  logic [2:0][11:0] gold_ir_gain, mutant_ir_gain;
  logic [467:0]     gold_state, mutant_state;
  logic [29:0]      gold_now, mutant_now;
  logic [29:0]      gold_next, mutant_next;
  logic [10:0]      gold_line;
  logic             gold_zone_en, gold_zone_first;
  logic [2:0]       gold_wait, gold_wait_first;
  logic [12:0]      gold_prefetch;

  // IR read path
  logic [31:0] ir_rd_data;
  logic        irgain_a_p0_en, irgain_b_p0_en;
  logic [8:0]  irgain_a_p0_addr, irgain_b_p0_addr;
  logic [31:0] irgain_a_p0_wdata, irgain_b_p0_wdata;
  logic        irgain_a_p1_en, irgain_b_p1_en;
  logic [8:0]  irgain_a_p1_addr, irgain_b_p1_addr;
  logic [31:0] irgain_a_rd_data, irgain_b_rd_data;

  // Drive the other memory clients freely. None of them reaches the IR read data.
  (* anyseq *) logic [3:0]  update_rd_en;
  (* anyseq *) logic [8:0]  update_rd_addr;
  (* anyseq *) logic [3:0]  update_wr_en;
  (* anyseq *) logic [8:0]  update_wr_addr;
  (* anyseq *) logic [31:0] update_wr_data;
  (* anyseq *) logic        update_band_rd_req;
  (* anyseq *) logic [7:0]  update_band_rd_addr;
  (* anyseq *) logic        map_rd_en;
  (* anyseq *) logic        map_wr_en;
  (* anyseq *) logic [1:0]  map_macro;
  (* anyseq *) logic [8:0]  map_addr;
  (* anyseq *) logic [31:0] map_wdata;
  (* anyseq *) logic        accum_band_rd_en;
  (* anyseq *) logic [7:0]  accum_band_rd_addr;
  (* anyseq *) logic        accum_band_wr_en;
  (* anyseq *) logic [7:0]  accum_band_wr_addr;
  (* anyseq *) logic [63:0] accum_band_wr_data;
  (* anyseq *) logic        accum_zone_rd_en;
  (* anyseq *) logic [8:0]  accum_zone_rd_addr;
  (* anyseq *) logic        accum_zone_wr_en;
  (* anyseq *) logic [8:0]  accum_zone_wr_addr;
  (* anyseq *) logic [31:0] accum_zone_wr_data;
  (* anyseq *) logic        ir_zone_rd_en;
  (* anyseq *) logic [8:0]  ir_zone_rd_addr;
  (* anyseq *) logic        ir_gain_wr_en;
  (* anyseq *) logic [8:0]  ir_gain_wr_addr;
  (* anyseq *) logic [31:0] ir_gain_wr_data;

  // sequence the pairs as in the block
  frame_seq u_seq (
    .clk (clk), .rst_n (rst_n),
    .in_valid (in_valid), .in_sof (in_sof), .in_eol (in_eol),
    .ctrl_comp_en (ctrl_comp_en), .ctrl_aging_en (ctrl_aging_en), .ctrl_ir_en (ctrl_ir_en),
    .pair_comp (pair_comp), .pair_accum (pair_accum), .pair_index (pair_index), .line_index (line_index),
    .prefetch_start (prefetch_start), .prefetch_line (prefetch_line),
    .live_comp (live_comp), .live_aging (live_aging), .live_ir (live_ir),
    .ir_in_use (ir_in_use), .ir_buf_sel (ir_buf_sel), .in_frame (in_frame), .ready (ready), .fsp (fsp),
    .ir_start (ir_start), .ir_busy (ir_busy), .update_start (update_start), .update_band (update_band),
    .err_early_sof (seq_errors[0]), .err_line_length (seq_errors[1]), .err_short_hblank (seq_errors[2]),
    .err_stray_pair (seq_errors[3]), .err_ir_overrun (seq_errors[4]),
    .frame_end_good (seq_errors[5]), .frame_end_bad (seq_errors[6]),
    .f_state (seq_state), .f_pair (seq_pair), .f_line (seq_line), .f_good (seq_good), .f_end (seq_end),
    .f_gap (seq_gap), .f_last_good (seq_last_good), .f_ir_busy (seq_ir_busy), .f_fsp (seq_fsp)
  );

  gain_fetch_gold gold (
    .clk (clk), .rst_n (rst_n), .live_comp (live_comp), .in_valid (in_valid),
    .pair_index (pair_index), .line_index (line_index),
    .prefetch_start (prefetch_start), .prefetch_line (prefetch_line),
    .ir_in_use (ir_in_use), .curve_live (curve_live),
    .aging_rd_en (gold_aging_en), .aging_rd_addr (gold_aging_addr), .aging_rd_data (aging_rd_data),
    .ir_rd_en (gold_ir_en), .ir_rd_addr (gold_ir_addr), .ir_rd_data (ir_rd_data),
    .gain_left (gold_left), .gain_diff (gold_diff), .gain_frac (gold_frac), .ir_gain (gold_ir_gain),
    .f_state (gold_state), .f_zone_now (gold_now), .f_zone_next (gold_next), .f_line (gold_line),
    .f_zone_en (gold_zone_en), .f_zone_first (gold_zone_first),
    .f_zone_wait (gold_wait), .f_zone_wait_first (gold_wait_first), .f_prefetch (gold_prefetch)
  );

  gain_fetch_mutant mutant (
    .clk (clk), .rst_n (rst_n), .live_comp (live_comp), .in_valid (in_valid),
    .pair_index (pair_index), .line_index (line_index),
    .prefetch_start (prefetch_start), .prefetch_line (prefetch_line),
    .ir_in_use (ir_in_use), .curve_live (curve_live),
    .aging_rd_en (mutant_aging_en), .aging_rd_addr (mutant_aging_addr), .aging_rd_data (aging_rd_data),
    .ir_rd_en (mutant_ir_en), .ir_rd_addr (mutant_ir_addr), .ir_rd_data (ir_rd_data),
    .gain_left (mutant_left), .gain_diff (mutant_diff), .gain_frac (mutant_frac), .ir_gain (mutant_ir_gain),
    .f_state (mutant_state), .f_zone_now (mutant_now), .f_zone_next (mutant_next), .f_line (),
    .f_zone_en (), .f_zone_first (), .f_zone_wait (), .f_zone_wait_first (), .f_prefetch ()
  );

  // Serve the IR reads of the gold copy. The port checks keep the mutant's requests
  // equal, so one set of memories stands for both.
  mem_ports u_ports (
    .clk (clk), .rst_n (rst_n),
    .fetch_rd_en (gold_aging_en), .fetch_rd_addr (gold_aging_addr),
    .fetch_ir_rd_en (gold_ir_en), .fetch_ir_rd_addr (gold_ir_addr), .fetch_ir_rd_data (ir_rd_data),
    .update_rd_en (update_rd_en), .update_rd_addr (update_rd_addr),
    .update_wr_en (update_wr_en), .update_wr_addr (update_wr_addr), .update_wr_data (update_wr_data),
    .update_band_rd_req (update_band_rd_req), .update_band_rd_addr (update_band_rd_addr),
    .update_band_rd_grant (),
    .map_rd_en (map_rd_en), .map_wr_en (map_wr_en), .map_macro (map_macro),
    .map_addr (map_addr), .map_wdata (map_wdata),
    .accum_band_rd_en (accum_band_rd_en), .accum_band_rd_addr (accum_band_rd_addr),
    .accum_band_wr_en (accum_band_wr_en), .accum_band_wr_addr (accum_band_wr_addr),
    .accum_band_wr_data (accum_band_wr_data),
    .accum_zone_rd_en (accum_zone_rd_en), .accum_zone_rd_addr (accum_zone_rd_addr),
    .accum_zone_wr_en (accum_zone_wr_en), .accum_zone_wr_addr (accum_zone_wr_addr),
    .accum_zone_wr_data (accum_zone_wr_data),
    .ir_zone_rd_en (ir_zone_rd_en), .ir_zone_rd_addr (ir_zone_rd_addr),
    .ir_gain_wr_en (ir_gain_wr_en), .ir_gain_wr_addr (ir_gain_wr_addr), .ir_gain_wr_data (ir_gain_wr_data),
    .ir_buf_sel (ir_buf_sel),
    .aging_p0_en (), .aging_p0_addr (), .aging_p0_wdata (), .aging_p1_en (), .aging_p1_addr (),
    .band_p0_en (), .band_p0_addr (), .band_p0_wdata (), .band_p1_en (), .band_p1_addr (),
    .zone_p0_en (), .zone_p0_addr (), .zone_p0_wdata (), .zone_p1_en (), .zone_p1_addr (),
    .irgain_a_p0_en (irgain_a_p0_en), .irgain_a_p0_addr (irgain_a_p0_addr), .irgain_a_p0_wdata (irgain_a_p0_wdata),
    .irgain_a_p1_en (irgain_a_p1_en), .irgain_a_p1_addr (irgain_a_p1_addr), .irgain_a_rd_data (irgain_a_rd_data),
    .irgain_b_p0_en (irgain_b_p0_en), .irgain_b_p0_addr (irgain_b_p0_addr), .irgain_b_p0_wdata (irgain_b_p0_wdata),
    .irgain_b_p1_en (irgain_b_p1_en), .irgain_b_p1_addr (irgain_b_p1_addr), .irgain_b_rd_data (irgain_b_rd_data)
  );

  // hold the read words of the IR gain buffers
  sram_512x32 u_irgain_a (
    .clk (clk), .rst_n (rst_n),
    .p0_en (irgain_a_p0_en), .p0_addr (irgain_a_p0_addr), .p0_wdata (irgain_a_p0_wdata),
    .p1_en (irgain_a_p1_en), .p1_addr (irgain_a_p1_addr), .p1_rdata (irgain_a_rd_data)
  );

  sram_512x32 u_irgain_b (
    .clk (clk), .rst_n (rst_n),
    .p0_en (irgain_b_p0_en), .p0_addr (irgain_b_p0_addr), .p0_wdata (irgain_b_p0_wdata),
    .p1_en (irgain_b_p1_en), .p1_addr (irgain_b_p1_addr), .p1_rdata (irgain_b_rd_data)
  );

  // Tie the tables and the aging words to zero, which spares z3 the products of the
  // conversion. The script checks that they miss the zone gains and ir_gain, and that
  // the zone gains reach no other output.
  always @* assume (curve_live == '0 && aging_rd_data == '0);

`ifdef PLANTED_START
  // Start the sequencer just before a frame with compensation and the IR model on,
  // and both copies in their reset state. From reset a whole frame of 1,036,800 pairs
  // comes before the first compensated pair.
  initial begin
    assume (rst_n && in_sof);
    assume (seq_state == STATE_READY && seq_pair == 10'd0 && seq_line == 11'd0);
    assume (seq_gap == 6'd32 && seq_end == 12'd0 && seq_last_good && !seq_ir_busy && !seq_fsp);
    assume (live_comp && live_ir && ir_in_use);
    assume (gold_state == '0 && gold_now == '0 && gold_next == '0);
    assume (mutant_state == '0 && mutant_now == '0 && mutant_next == '0);
  end

  // send one line of pairs from the sof on, without resets
  always @* begin
    assume (rst_n && in_valid && !in_eol);
    if (!$initstate) assume (!in_sof);
  end
`else
  // start both copies in reset
  initial assume (!rst_n);
`endif

  // Compare every output of the unit, and ir_gain for compensated pairs. The lanes of
  // gain_apply bypass the IR product of every other pair.
  always @* begin
    port_aging_en: assert (gold_aging_en == mutant_aging_en);
    port_aging_addr: assert (gold_aging_addr == mutant_aging_addr);
    port_ir_en: assert (gold_ir_en == mutant_ir_en);
    port_ir_addr: assert (gold_ir_addr == mutant_ir_addr);
    port_left: assert (gold_left == mutant_left);
    port_diff: assert (gold_diff == mutant_diff);
    port_frac: assert (gold_frac == mutant_frac);
    if (pair_comp) port_ir_gain: assert (gold_ir_gain == mutant_ir_gain);
  end

`ifndef OUTPUTS_ONLY
  // observers for the induction
  logic       zone_block_q;
  logic [3:0] since_fsp_q;

  // mark the cycle after a zone read arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_block_q <= 1'b0;
    end else begin
      zone_block_q <= gold_wait[2] | gold_wait_first[2];
    end
  end

  // count cycles since the frame-start point, up to 15
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_fsp_q <= 4'd15;
    end else if (fsp) begin
      since_fsp_q <= 4'd0;
    end else if (since_fsp_q != 4'd15) begin
      since_fsp_q <= since_fsp_q + 4'd1;
    end
  end

  logic zone_busy;
  logic zone_group;

  // name a read in flight and the second half of a zone
  assign zone_busy  = gold_zone_en | gold_zone_first | (|gold_wait) | (|gold_wait_first) | zone_block_q;
  assign zone_group = (seq_state == STATE_FRAME) && (seq_line == gold_line) && live_comp && ir_in_use
                    && !seq_pair[9] && (seq_pair[4:0] >= 5'd17);

  always @* begin
    // hold the other registers equal
    same_state: assert (gold_state == mutant_state);

    // count pairs only in a frame
    idle_pairs: assert (seq_state == STATE_FRAME || seq_pair == 10'd0);

    // In the second half of a zone the read of pair 16 is in flight, within five
    // cycles of its request, or has arrived and both copies hold its data.
    if (zone_group) begin
      zone_in_flight: assert (!zone_busy || seq_pair[4:0] <= 5'd21);
      zone_arrived: assert (zone_busy || (gold_next == ir_rd_data[29:0] && mutant_next == ir_rd_data[29:0]));
    end

    // match the zone gains after the frame-start read
    if (live_comp && ir_in_use && since_fsp_q >= 4'd8)
      zone_now_same: assert (gold_now == mutant_now);

    // compensate no pair right after the frame-start point
    if (live_comp && (seq_state == STATE_READY || (seq_state == STATE_FRAME && seq_good)))
      comp_after_fsp: assert (since_fsp_q >= 4'd8);
  end
`endif

endmodule
