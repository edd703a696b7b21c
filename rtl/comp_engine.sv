// comp_engine top level

module comp_engine #(
  parameter int GAMMA_SEGMENTS = 8
) (
  input  logic        pclk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [59:0] pix_in_data,
  output logic        pix_out_valid,
  output logic        pix_out_sof,
  output logic        pix_out_eol,
  output logic [59:0] pix_out_data,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // resets
  logic pix_rst_sync_n;
  logic pix_xrst_sync_n;
  logic ring_rst_sync_n;
  logic ring_xrst_sync_n;

  // ring access into the pclk domain
  logic        acc_start;
  logic        acc_write;
  logic [15:0] acc_addr;
  logic [31:0] acc_wdata;
  logic        acc_done;
  logic [31:0] acc_rdata;
  logic [7:0]  acc_status;

  // control and status
  logic ctrl_comp_en;
  logic ctrl_aging_en;
  logic ctrl_ir_en;
  logic live_comp;
  logic live_aging;
  logic live_ir;
  logic ir_in_use;
  logic ir_buf_sel;
  logic in_frame;
  logic ready;
  logic fsp;
  logic ir_start;
  logic ir_busy;
  logic update_start;
  logic [5:0] update_band;
  logic err_early_sof;
  logic err_line_length;
  logic err_short_hblank;
  logic err_stray_pair;
  logic err_ir_overrun;
  logic frame_end_good;
  logic frame_end_bad;

  // tables and coefficients
  logic [2:0][GAMMA_SEGMENTS-1:0][18:0] gamma_live;
  logic [2:0][15:0][19:0] curve_live;
  logic [29:0][11:0] row_coef;
  logic [16:0][11:0] bus_coef;
  logic [2:0][11:0]  color_coef;
  logic [4:0]  aging_scale;
  logic        lfsr_load;
  logic [31:0] lfsr_wdata;
  logic [31:0] lfsr_state;

  // pair in the input register and its control
  logic        in_valid;
  logic        in_sof;
  logic        in_eol;
  logic        pair_comp;
  logic        pair_accum;
  logic [9:0]  pair_index;
  logic [10:0] line_index;
  logic        prefetch_start;
  logic [10:0] prefetch_line;

  // gains for the pair in the input register
  logic [2:0][11:0] gain_left;
  logic [2:0][12:0] gain_diff;
  logic [1:0][5:0]  gain_frac;
  logic [2:0][11:0] ir_gain;

  // output side
  logic        out_accum;
  logic        cur_valid;
  logic        cur_sof;
  logic        cur_eol;
  logic        cur_accum;
  logic [5:0][10:0] current;

  // memory clients
  logic [3:0]       fetch_rd_en;
  logic [3:0][8:0]  fetch_rd_addr;
  logic             fetch_ir_rd_en;
  logic [8:0]       fetch_ir_rd_addr;
  logic [31:0]      fetch_ir_rd_data;
  logic [3:0]       update_rd_en;
  logic [8:0]       update_rd_addr;
  logic [3:0]       update_wr_en;
  logic [8:0]       update_wr_addr;
  logic [31:0]      update_wr_data;
  logic             update_band_rd_req;
  logic [7:0]       update_band_rd_addr;
  logic             update_band_rd_grant;
  logic             update_busy;
  logic             map_rd_en;
  logic             map_wr_en;
  logic [1:0]       map_macro;
  logic [8:0]       map_addr;
  logic [31:0]      map_wdata;
  logic             accum_band_rd_en;
  logic [7:0]       accum_band_rd_addr;
  logic             accum_band_wr_en;
  logic [7:0]       accum_band_wr_addr;
  logic [63:0]      accum_band_wr_data;
  logic             accum_zone_rd_en;
  logic [8:0]       accum_zone_rd_addr;
  logic             accum_zone_wr_en;
  logic [8:0]       accum_zone_wr_addr;
  logic [31:0]      accum_zone_wr_data;
  logic             ir_zone_rd_en;
  logic [8:0]       ir_zone_rd_addr;
  logic             ir_gain_wr_en;
  logic [8:0]       ir_gain_wr_addr;
  logic [31:0]      ir_gain_wr_data;

  // memory pins
  logic [3:0]       aging_p0_en;
  logic [3:0][8:0]  aging_p0_addr;
  logic [3:0][31:0] aging_p0_wdata;
  logic [3:0]       aging_p1_en;
  logic [3:0][8:0]  aging_p1_addr;
  logic [3:0][31:0] aging_rd_data;
  logic             band_p0_en;
  logic [7:0]       band_p0_addr;
  logic [63:0]      band_p0_wdata;
  logic             band_p1_en;
  logic [7:0]       band_p1_addr;
  logic [63:0]      band_rd_data;
  logic             zone_p0_en;
  logic [8:0]       zone_p0_addr;
  logic [31:0]      zone_p0_wdata;
  logic             zone_p1_en;
  logic [8:0]       zone_p1_addr;
  logic [31:0]      zone_rd_data;
  logic             irgain_a_p0_en;
  logic [8:0]       irgain_a_p0_addr;
  logic [31:0]      irgain_a_p0_wdata;
  logic             irgain_a_p1_en;
  logic [8:0]       irgain_a_p1_addr;
  logic [31:0]      irgain_a_rd_data;
  logic             irgain_b_p0_en;
  logic [8:0]       irgain_b_p0_addr;
  logic [31:0]      irgain_b_p0_wdata;
  logic             irgain_b_p1_en;
  logic [8:0]       irgain_b_p1_addr;
  logic [31:0]      irgain_b_rd_data;

  // scan chains are stitched at scan insertion
  assign scan_out = '0;

  reset_ctrl u_reset (
    .pclk             (pclk),
    .ring_clk         (ring_clk),
    .pix_rst_n        (pix_rst_n),
    .ring_rst_n       (ring_rst_n),
    .test_mode        (test_mode),
    .pix_rst_sync_n   (pix_rst_sync_n),
    .pix_xrst_sync_n  (pix_xrst_sync_n),
    .ring_rst_sync_n  (ring_rst_sync_n),
    .ring_xrst_sync_n (ring_xrst_sync_n)
  );

  ring_slave u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_xrst_n    (ring_xrst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .pclk           (pclk),
    .pix_xrst_n     (pix_xrst_sync_n),
    .scan_en        (scan_en),
    .acc_start      (acc_start),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_rdata      (acc_rdata),
    .acc_status     (acc_status)
  );

  reg_file #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_regs (
    .clk              (pclk),
    .rst_n            (pix_rst_sync_n),
    .xrst_n           (pix_xrst_sync_n),
    .scan_en          (scan_en),
    .acc_start        (acc_start),
    .acc_write        (acc_write),
    .acc_addr         (acc_addr),
    .acc_wdata        (acc_wdata),
    .acc_done         (acc_done),
    .acc_rdata        (acc_rdata),
    .acc_status       (acc_status),
    .fsp              (fsp),
    .live_comp        (live_comp),
    .live_aging       (live_aging),
    .live_ir          (live_ir),
    .ir_in_use        (ir_in_use),
    .in_frame         (in_frame),
    .ready            (ready),
    .ir_busy          (ir_busy),
    .err_early_sof    (err_early_sof),
    .err_line_length  (err_line_length),
    .err_short_hblank (err_short_hblank),
    .err_stray_pair   (err_stray_pair),
    .err_ir_overrun   (err_ir_overrun),
    .frame_end_good   (frame_end_good),
    .frame_end_bad    (frame_end_bad),
    .ctrl_comp_en     (ctrl_comp_en),
    .ctrl_aging_en    (ctrl_aging_en),
    .ctrl_ir_en       (ctrl_ir_en),
    .gamma_live       (gamma_live),
    .curve_live       (curve_live),
    .row_coef         (row_coef),
    .bus_coef         (bus_coef),
    .color_coef       (color_coef),
    .aging_scale      (aging_scale),
    .lfsr_load        (lfsr_load),
    .lfsr_wdata       (lfsr_wdata),
    .lfsr_state       (lfsr_state),
    .map_rd_en        (map_rd_en),
    .map_wr_en        (map_wr_en),
    .map_macro        (map_macro),
    .map_addr         (map_addr),
    .map_wdata        (map_wdata),
    .map_rd_data      (aging_rd_data)
  );

  frame_seq u_seq (
    .clk              (pclk),
    .rst_n            (pix_rst_sync_n),
    .in_valid         (in_valid),
    .in_sof           (in_sof),
    .in_eol           (in_eol),
    .ctrl_comp_en     (ctrl_comp_en),
    .ctrl_aging_en    (ctrl_aging_en),
    .ctrl_ir_en       (ctrl_ir_en),
    .pair_comp        (pair_comp),
    .pair_accum       (pair_accum),
    .pair_index       (pair_index),
    .line_index       (line_index),
    .prefetch_start   (prefetch_start),
    .prefetch_line    (prefetch_line),
    .live_comp        (live_comp),
    .live_aging       (live_aging),
    .live_ir          (live_ir),
    .ir_in_use        (ir_in_use),
    .ir_buf_sel       (ir_buf_sel),
    .in_frame         (in_frame),
    .ready            (ready),
    .fsp              (fsp),
    .ir_start         (ir_start),
    .ir_busy          (ir_busy),
    .update_start     (update_start),
    .update_band      (update_band),
    .err_early_sof    (err_early_sof),
    .err_line_length  (err_line_length),
    .err_short_hblank (err_short_hblank),
    .err_stray_pair   (err_stray_pair),
    .err_ir_overrun   (err_ir_overrun),
    .frame_end_good   (frame_end_good),
    .frame_end_bad    (frame_end_bad)
  );

  gain_apply u_apply (
    .clk           (pclk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .pix_in_valid  (pix_in_valid),
    .pix_in_sof    (pix_in_sof),
    .pix_in_eol    (pix_in_eol),
    .pix_in_data   (pix_in_data),
    .pix_out_valid (pix_out_valid),
    .pix_out_sof   (pix_out_sof),
    .pix_out_eol   (pix_out_eol),
    .pix_out_data  (pix_out_data),
    .in_valid      (in_valid),
    .in_sof        (in_sof),
    .in_eol        (in_eol),
    .pair_comp     (pair_comp),
    .pair_accum    (pair_accum),
    .gain_left     (gain_left),
    .gain_diff     (gain_diff),
    .gain_frac     (gain_frac),
    .ir_gain       (ir_gain),
    .out_accum     (out_accum)
  );

  gain_fetch u_fetch (
    .clk            (pclk),
    .rst_n          (pix_rst_sync_n),
    .live_comp      (live_comp),
    .in_valid       (in_valid),
    .pair_index     (pair_index),
    .line_index     (line_index),
    .prefetch_start (prefetch_start),
    .prefetch_line  (prefetch_line),
    .ir_in_use      (ir_in_use),
    .curve_live     (curve_live),
    .aging_rd_en    (fetch_rd_en),
    .aging_rd_addr  (fetch_rd_addr),
    .aging_rd_data  (aging_rd_data),
    .ir_rd_en       (fetch_ir_rd_en),
    .ir_rd_addr     (fetch_ir_rd_addr),
    .ir_rd_data     (fetch_ir_rd_data),
    .gain_left      (gain_left),
    .gain_diff      (gain_diff),
    .gain_frac      (gain_frac),
    .ir_gain        (ir_gain)
  );

  current_est #(
    .GAMMA_SEGMENTS (GAMMA_SEGMENTS)
  ) u_current (
    .clk        (pclk),
    .rst_n      (pix_rst_sync_n),
    .scan_en    (scan_en),
    .out_valid  (pix_out_valid),
    .out_sof    (pix_out_sof),
    .out_eol    (pix_out_eol),
    .out_accum  (out_accum),
    .out_data   (pix_out_data),
    .gamma_live (gamma_live),
    .cur_valid  (cur_valid),
    .cur_sof    (cur_sof),
    .cur_eol    (cur_eol),
    .cur_accum  (cur_accum),
    .current    (current)
  );

  load_accum u_accum (
    .clk          (pclk),
    .rst_n        (pix_rst_sync_n),
    .cur_valid    (cur_valid),
    .cur_sof      (cur_sof),
    .cur_eol      (cur_eol),
    .cur_accum    (cur_accum),
    .current      (current),
    .band_rd_en   (accum_band_rd_en),
    .band_rd_addr (accum_band_rd_addr),
    .band_rd_data (band_rd_data),
    .band_wr_en   (accum_band_wr_en),
    .band_wr_addr (accum_band_wr_addr),
    .band_wr_data (accum_band_wr_data),
    .zone_rd_en   (accum_zone_rd_en),
    .zone_rd_addr (accum_zone_rd_addr),
    .zone_rd_data (zone_rd_data),
    .zone_wr_en   (accum_zone_wr_en),
    .zone_wr_addr (accum_zone_wr_addr),
    .zone_wr_data (accum_zone_wr_data)
  );

  aging_update u_update (
    .clk           (pclk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .start         (update_start),
    .band          (update_band),
    .aging_scale   (aging_scale),
    .lfsr_load     (lfsr_load),
    .lfsr_wdata    (lfsr_wdata),
    .lfsr_state    (lfsr_state),
    .band_rd_req   (update_band_rd_req),
    .band_rd_addr  (update_band_rd_addr),
    .band_rd_grant (update_band_rd_grant),
    .band_rd_data  (band_rd_data),
    .aging_rd_en   (update_rd_en),
    .aging_rd_addr (update_rd_addr),
    .aging_rd_data (aging_rd_data),
    .aging_wr_en   (update_wr_en),
    .aging_wr_addr (update_wr_addr),
    .aging_wr_data (update_wr_data),
    .busy          (update_busy)
  );

  ir_model u_ir (
    .clk          (pclk),
    .rst_n        (pix_rst_sync_n),
    .scan_en      (scan_en),
    .start        (ir_start),
    .row_coef     (row_coef),
    .bus_coef     (bus_coef),
    .color_coef   (color_coef),
    .zone_rd_en   (ir_zone_rd_en),
    .zone_rd_addr (ir_zone_rd_addr),
    .zone_rd_data (zone_rd_data),
    .gain_wr_en   (ir_gain_wr_en),
    .gain_wr_addr (ir_gain_wr_addr),
    .gain_wr_data (ir_gain_wr_data)
  );

  mem_ports u_ports (
    .clk                  (pclk),
    .rst_n                (pix_rst_sync_n),
    .fetch_rd_en          (fetch_rd_en),
    .fetch_rd_addr        (fetch_rd_addr),
    .fetch_ir_rd_en       (fetch_ir_rd_en),
    .fetch_ir_rd_addr     (fetch_ir_rd_addr),
    .fetch_ir_rd_data     (fetch_ir_rd_data),
    .update_rd_en         (update_rd_en),
    .update_rd_addr       (update_rd_addr),
    .update_wr_en         (update_wr_en),
    .update_wr_addr       (update_wr_addr),
    .update_wr_data       (update_wr_data),
    .update_band_rd_req   (update_band_rd_req),
    .update_band_rd_addr  (update_band_rd_addr),
    .update_band_rd_grant (update_band_rd_grant),
    .map_rd_en            (map_rd_en),
    .map_wr_en            (map_wr_en),
    .map_macro            (map_macro),
    .map_addr             (map_addr),
    .map_wdata            (map_wdata),
    .accum_band_rd_en     (accum_band_rd_en),
    .accum_band_rd_addr   (accum_band_rd_addr),
    .accum_band_wr_en     (accum_band_wr_en),
    .accum_band_wr_addr   (accum_band_wr_addr),
    .accum_band_wr_data   (accum_band_wr_data),
    .accum_zone_rd_en     (accum_zone_rd_en),
    .accum_zone_rd_addr   (accum_zone_rd_addr),
    .accum_zone_wr_en     (accum_zone_wr_en),
    .accum_zone_wr_addr   (accum_zone_wr_addr),
    .accum_zone_wr_data   (accum_zone_wr_data),
    .ir_zone_rd_en        (ir_zone_rd_en),
    .ir_zone_rd_addr      (ir_zone_rd_addr),
    .ir_gain_wr_en        (ir_gain_wr_en),
    .ir_gain_wr_addr      (ir_gain_wr_addr),
    .ir_gain_wr_data      (ir_gain_wr_data),
    .ir_buf_sel           (ir_buf_sel),
    .aging_p0_en          (aging_p0_en),
    .aging_p0_addr        (aging_p0_addr),
    .aging_p0_wdata       (aging_p0_wdata),
    .aging_p1_en          (aging_p1_en),
    .aging_p1_addr        (aging_p1_addr),
    .band_p0_en           (band_p0_en),
    .band_p0_addr         (band_p0_addr),
    .band_p0_wdata        (band_p0_wdata),
    .band_p1_en           (band_p1_en),
    .band_p1_addr         (band_p1_addr),
    .zone_p0_en           (zone_p0_en),
    .zone_p0_addr         (zone_p0_addr),
    .zone_p0_wdata        (zone_p0_wdata),
    .zone_p1_en           (zone_p1_en),
    .zone_p1_addr         (zone_p1_addr),
    .irgain_a_p0_en       (irgain_a_p0_en),
    .irgain_a_p0_addr     (irgain_a_p0_addr),
    .irgain_a_p0_wdata    (irgain_a_p0_wdata),
    .irgain_a_p1_en       (irgain_a_p1_en),
    .irgain_a_p1_addr     (irgain_a_p1_addr),
    .irgain_a_rd_data     (irgain_a_rd_data),
    .irgain_b_p0_en       (irgain_b_p0_en),
    .irgain_b_p0_addr     (irgain_b_p0_addr),
    .irgain_b_p0_wdata    (irgain_b_p0_wdata),
    .irgain_b_p1_en       (irgain_b_p1_en),
    .irgain_b_p1_addr     (irgain_b_p1_addr),
    .irgain_b_rd_data     (irgain_b_rd_data)
  );

  // aging map, one macro per tile row modulo 4
  sram_512x32 u_aging0 (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (aging_p0_en[0]),
    .p0_addr  (aging_p0_addr[0]),
    .p0_wdata (aging_p0_wdata[0]),
    .p1_en    (aging_p1_en[0]),
    .p1_addr  (aging_p1_addr[0]),
    .p1_rdata (aging_rd_data[0])
  );

  sram_512x32 u_aging1 (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (aging_p0_en[1]),
    .p0_addr  (aging_p0_addr[1]),
    .p0_wdata (aging_p0_wdata[1]),
    .p1_en    (aging_p1_en[1]),
    .p1_addr  (aging_p1_addr[1]),
    .p1_rdata (aging_rd_data[1])
  );

  sram_512x32 u_aging2 (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (aging_p0_en[2]),
    .p0_addr  (aging_p0_addr[2]),
    .p0_wdata (aging_p0_wdata[2]),
    .p1_en    (aging_p1_en[2]),
    .p1_addr  (aging_p1_addr[2]),
    .p1_rdata (aging_rd_data[2])
  );

  sram_512x32 u_aging3 (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (aging_p0_en[3]),
    .p0_addr  (aging_p0_addr[3]),
    .p0_wdata (aging_p0_wdata[3]),
    .p1_en    (aging_p1_en[3]),
    .p1_addr  (aging_p1_addr[3]),
    .p1_rdata (aging_rd_data[3])
  );

  // band sums, one 64-bit word across the pair
  sram_256x32 u_band_lo (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (band_p0_en),
    .p0_addr  (band_p0_addr),
    .p0_wdata (band_p0_wdata[31:0]),
    .p1_en    (band_p1_en),
    .p1_addr  (band_p1_addr),
    .p1_rdata (band_rd_data[31:0])
  );

  sram_256x32 u_band_hi (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (band_p0_en),
    .p0_addr  (band_p0_addr),
    .p0_wdata (band_p0_wdata[63:32]),
    .p1_en    (band_p1_en),
    .p1_addr  (band_p1_addr),
    .p1_rdata (band_rd_data[63:32])
  );

  // zone loads
  sram_512x32 u_zone (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (zone_p0_en),
    .p0_addr  (zone_p0_addr),
    .p0_wdata (zone_p0_wdata),
    .p1_en    (zone_p1_en),
    .p1_addr  (zone_p1_addr),
    .p1_rdata (zone_rd_data)
  );

  // IR gain buffers, swapped at the frame-start point
  sram_512x32 u_irgain_a (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (irgain_a_p0_en),
    .p0_addr  (irgain_a_p0_addr),
    .p0_wdata (irgain_a_p0_wdata),
    .p1_en    (irgain_a_p1_en),
    .p1_addr  (irgain_a_p1_addr),
    .p1_rdata (irgain_a_rd_data)
  );

  sram_512x32 u_irgain_b (
    .clk      (pclk),
    .rst_n    (pix_rst_sync_n),
    .p0_en    (irgain_b_p0_en),
    .p0_addr  (irgain_b_p0_addr),
    .p0_wdata (irgain_b_p0_wdata),
    .p1_en    (irgain_b_p1_en),
    .p1_addr  (irgain_b_p1_addr),
    .p1_rdata (irgain_b_rd_data)
  );

endmodule
