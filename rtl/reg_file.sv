// Register file

module reg_file #(
  parameter int GAMMA_SEGMENTS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        xrst_n,
  input  logic        scan_en,
  input  logic        acc_start,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [31:0] acc_rdata,
  output logic [7:0]  acc_status,
  input  logic        fsp,
  input  logic        live_comp,
  input  logic        live_aging,
  input  logic        live_ir,
  input  logic        ir_in_use,
  input  logic        in_frame,
  input  logic        ready,
  input  logic        ir_busy,
  input  logic        err_early_sof,
  input  logic        err_line_length,
  input  logic        err_short_hblank,
  input  logic        err_stray_pair,
  input  logic        err_ir_overrun,
  input  logic        frame_end_good,
  input  logic        frame_end_bad,
  output logic        ctrl_comp_en,
  output logic        ctrl_aging_en,
  output logic        ctrl_ir_en,
  output logic [2:0][GAMMA_SEGMENTS-1:0][18:0] gamma_live,
  output logic [2:0][15:0][19:0] curve_live,
  output logic [29:0][11:0] row_coef,
  output logic [16:0][11:0] bus_coef,
  output logic [2:0][11:0]  color_coef,
  output logic [4:0]  aging_scale,
  output logic        lfsr_load,
  output logic [31:0] lfsr_wdata,
  input  logic [31:0] lfsr_state,
  output logic        map_rd_en,
  output logic        map_wr_en,
  output logic [1:0]  map_macro,
  output logic [8:0]  map_addr,
  output logic [31:0] map_wdata,
  input  logic [3:0][31:0] map_rd_data
);

  localparam int SEGMENT_BITS = (GAMMA_SEGMENTS > 16) ? 5 : ((GAMMA_SEGMENTS > 8) ? 4 : 3);

  localparam logic [7:0] STATUS_OK = 8'h01;
  localparam logic [7:0] STATUS_REFUSED = 8'h04;
  localparam logic [7:0] STATUS_NO_REG = 8'h05;

  localparam logic [31:0] ID_VALUE = {16'hC0E1, 8'h01, 8'(GAMMA_SEGMENTS)};
  localparam logic [4:0] SCALE_RESET = 5'd16;
  localparam logic [19:0] CURVE_RESET = {8'h00, 12'h800};
  localparam logic [2:0] MAP_DONE_STEP = 3'd5;

  // address decode
  logic             low_page;
  logic             coef_page;
  logic             sel_id;
  logic             sel_ctrl;
  logic             sel_status;
  logic             sel_count;
  logic             sel_scale;
  logic             sel_lfsr;
  logic             sel_row;
  logic             sel_bus;
  logic             sel_color;
  logic             sel_gamma;
  logic             sel_curve;
  logic             sel_map;
  logic             hit;
  logic [4:0]       coef_index;
  logic [1:0]       gamma_color;
  logic [SEGMENT_BITS-1:0] gamma_segment;
  logic [1:0]       curve_color;
  logic [3:0]       curve_segment;

  // guards and outcome
  logic       aging_guard;
  logic       refused;
  logic       map_go;
  logic       write_ok;
  logic       ctrl_write;
  logic       status_write;
  logic       scale_write;
  logic       row_write;
  logic       bus_write;
  logic       color_write;
  logic       gamma_write;
  logic       curve_write;
  logic [2:0] map_step_q;
  logic       map_done;

  // registers
  logic        comp_en_q;
  logic        aging_en_q;
  logic        ir_en_q;
  logic        commit_q;
  logic [4:0]  sticky_q;
  logic [4:0]  errors;
  logic [15:0] good_count_q;
  logic [15:0] bad_count_q;
  logic [4:0]  scale_q;

  // tables
  logic [2:0][GAMMA_SEGMENTS-1:0][18:0] gamma_shadow;
  logic [2:0][15:0][19:0] curve_shadow;
  logic       live_clk;
  logic       commit_now;
  logic       reset_clock;

  // read back
  logic [31:0] read_value;
  logic [31:0] small_read;
  logic [7:0]  access_status;
  logic        register_done_q;
  logic [7:0]  status_q;
  logic [4:0]  read_select_q;
  logic [31:0] small_read_q;
  logic [18:0] gamma_read_q;
  logic [19:0] curve_read_q;
  logic [11:0] row_read_q;
  logic [11:0] bus_read_q;
  logic [11:0] color_read_q;
  logic [18:0] gamma_read;
  logic [19:0] curve_read;
  logic [11:0] row_read;
  logic [11:0] bus_read;
  logic [11:0] color_read;

  // decode the address
  assign low_page = (acc_addr[15:3] == 13'd0);
  assign sel_id = low_page & (acc_addr[2:0] == 3'd0);
  assign sel_ctrl = low_page & (acc_addr[2:0] == 3'd1);
  assign sel_status = low_page & (acc_addr[2:0] == 3'd2);
  assign sel_count = low_page & (acc_addr[2:0] == 3'd3);
  assign sel_scale = low_page & (acc_addr[2:0] == 3'd4);
  assign sel_lfsr = low_page & (acc_addr[2:0] == 3'd5);

  assign coef_page = (acc_addr[15:8] == 8'h01);
  assign coef_index = acc_addr[4:0];
  assign sel_row = coef_page & (acc_addr[7:5] == 3'd0) & (coef_index < 5'd30);
  assign sel_bus = coef_page & (acc_addr[7:5] == 3'd1) & (coef_index < 5'd17);
  assign sel_color = coef_page & (acc_addr[7:5] == 3'd2) & (coef_index < 5'd3);

  assign gamma_color = acc_addr[9:8];
  assign gamma_segment = acc_addr[SEGMENT_BITS-1:0];
  assign sel_gamma = (acc_addr[15:10] == 6'b000100) & (gamma_color != 2'd3) & ((acc_addr[7:0] >> SEGMENT_BITS) == 8'd0);

  assign curve_color = acc_addr[5:4];
  assign curve_segment = acc_addr[3:0];
  assign sel_curve = (acc_addr[15:6] == 10'b0010_0000_00) & (curve_color != 2'd3);

  assign sel_map = (acc_addr[15:11] == 5'b01000);

  assign hit = sel_id | sel_ctrl | sel_status | sel_count | sel_scale | sel_lfsr | sel_row | sel_bus | sel_color | sel_gamma | sel_curve | sel_map;

  // apply the guards
  assign aging_guard = comp_en_q | aging_en_q | live_comp | live_aging;

  assign refused = (acc_write & (sel_id | sel_count))
                 | (acc_write & sel_scale & aging_guard)
                 | (sel_lfsr & aging_guard)
                 | (acc_write & sel_lfsr & (acc_wdata == 32'd0))
                 | (acc_write & (sel_row | sel_bus | sel_color) & ir_busy)
                 | (sel_map & aging_guard);

  assign map_go = acc_start & sel_map & ~aging_guard;
  assign write_ok = acc_start & acc_write & ~refused;
  assign ctrl_write = write_ok & sel_ctrl;
  assign status_write = write_ok & sel_status;
  assign scale_write = write_ok & sel_scale;
  assign row_write = write_ok & sel_row;
  assign bus_write = write_ok & sel_bus;
  assign color_write = write_ok & sel_color;
  assign gamma_write = write_ok & sel_gamma;
  assign curve_write = write_ok & sel_curve;

  // count the aging-map access to its read data
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      map_step_q <= 3'd0;
    end else begin
      if (map_go) begin
        map_step_q <= 3'd1;
      end else if (map_step_q == MAP_DONE_STEP) begin
        map_step_q <= 3'd0;
      end else if (map_step_q != 3'd0) begin
        map_step_q <= map_step_q + 3'd1;
      end
    end
  end

  assign map_done = (map_step_q == MAP_DONE_STEP);

  // issue the aging-map request
  assign map_rd_en = map_go & ~acc_write;
  assign map_wr_en = map_go & acc_write;
  assign map_macro = acc_addr[10:9];
  assign map_addr = acc_addr[8:0];
  assign map_wdata = {2'b00, acc_wdata[29:0]};

  // grade the access
  always_comb begin
    if (!hit) begin
      access_status = STATUS_NO_REG;
    end else if (refused) begin
      access_status = STATUS_REFUSED;
    end else begin
      access_status = STATUS_OK;
    end
  end

  // Hold the access one more cycle and finish it at X + 2, because the read multiplexer over
  // every table does not fit one cycle at the slow corner. The values read are those before X + 1.
  always_ff @(posedge clk or negedge xrst_n) begin
    if (!xrst_n) begin
      register_done_q <= 1'b0;
      status_q <= '0;
      read_select_q <= '0;
      small_read_q <= '0;
      gamma_read_q <= '0;
      curve_read_q <= '0;
      row_read_q <= '0;
      bus_read_q <= '0;
      color_read_q <= '0;
    end else begin
      register_done_q <= acc_start & ~map_go;
      status_q <= access_status;
      read_select_q <= {sel_row, sel_bus, sel_color, sel_gamma, sel_curve};
      small_read_q <= small_read;
      gamma_read_q <= gamma_read;
      curve_read_q <= curve_read;
      row_read_q <= row_read;
      bus_read_q <= bus_read;
      color_read_q <= color_read;
    end
  end

  // finish the access
  assign acc_done = register_done_q | map_done;
  assign acc_status = map_done ? STATUS_OK : status_q;

  // control, scale and commit request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_en_q <= 1'b0;
      aging_en_q <= 1'b0;
      ir_en_q <= 1'b0;
      commit_q <= 1'b0;
      scale_q <= SCALE_RESET;
    end else begin
      if (ctrl_write) begin
        comp_en_q <= acc_wdata[0];
        aging_en_q <= acc_wdata[1];
        ir_en_q <= acc_wdata[2];
      end
      commit_q <= (commit_q & ~fsp) | (ctrl_write & acc_wdata[3]);
      if (scale_write) begin
        scale_q <= acc_wdata[4:0];
      end
    end
  end

  assign ctrl_comp_en = comp_en_q;
  assign ctrl_aging_en = aging_en_q;
  assign ctrl_ir_en = ir_en_q;
  assign aging_scale = scale_q;

  // A new error in the clearing cycle keeps its bit set.
  assign errors = {err_ir_overrun, err_stray_pair, err_short_hblank, err_line_length, err_early_sof};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_q <= '0;
    end else if (status_write) begin
      sticky_q <= (sticky_q & ~acc_wdata[4:0]) | errors;
    end else begin
      sticky_q <= sticky_q | errors;
    end
  end

  // count good and bad frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      good_count_q <= '0;
      bad_count_q <= '0;
    end else begin
      if (frame_end_good) begin
        good_count_q <= good_count_q + 16'd1;
      end
      if (frame_end_bad) begin
        bad_count_q <= bad_count_q + 16'd1;
      end
    end
  end

  // Open every clock gate during reset. A simulation that starts with rst_n
  // already low sees no falling edge, so the gated flops would keep their
  // start values without a clock edge to apply the clear.
  assign reset_clock = ~rst_n;

  // pass LFSR writes to the aging update
  assign lfsr_load = write_ok & sel_lfsr;
  assign lfsr_wdata = acc_wdata;

  // ladder coefficients, one clock gate per register
  for (genvar r = 0; r < 30; r++) begin : g_row_coef
    logic enable;
    logic gclk;
    logic [11:0] value_q;

    assign enable = (row_write & (coef_index == 5'(r))) | reset_clock;

    clock_gate u_cg_row_coef (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= acc_wdata[11:0];
      end
    end

    assign row_coef[r] = value_q;
  end

  for (genvar c = 0; c < 17; c++) begin : g_bus_coef
    logic enable;
    logic gclk;
    logic [11:0] value_q;

    assign enable = (bus_write & (coef_index == 5'(c))) | reset_clock;

    clock_gate u_cg_bus_coef (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= acc_wdata[11:0];
      end
    end

    assign bus_coef[c] = value_q;
  end

  for (genvar k = 0; k < 3; k++) begin : g_color_coef
    logic enable;
    logic gclk;
    logic [11:0] value_q;

    assign enable = (color_write & (coef_index == 5'(k))) | reset_clock;

    clock_gate u_cg_color_coef (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk or negedge rst_n) begin
      if (!rst_n) begin
        value_q <= '0;
      end else begin
        value_q <= acc_wdata[11:0];
      end
    end

    assign color_coef[k] = value_q;
  end

  // shadow gamma tables, one clock gate per entry
  for (genvar k = 0; k < 3; k++) begin : g_gamma_color
    for (genvar s = 0; s < GAMMA_SEGMENTS; s++) begin : g_gamma_segment
      logic enable;
      logic gclk;
      logic [18:0] entry_q;

      assign enable = (gamma_write & (gamma_color == 2'(k)) & (gamma_segment == SEGMENT_BITS'(s))) | reset_clock;

      clock_gate u_cg_gamma (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= '0;
        end else begin
          entry_q <= acc_wdata[18:0];
        end
      end

      assign gamma_shadow[k][s] = entry_q;
    end
  end

  // shadow aging curves, one clock gate per entry
  for (genvar k = 0; k < 3; k++) begin : g_curve_color
    for (genvar s = 0; s < 16; s++) begin : g_curve_segment
      logic enable;
      logic gclk;
      logic [19:0] entry_q;

      assign enable = (curve_write & (curve_color == 2'(k)) & (curve_segment == 4'(s))) | reset_clock;

      clock_gate u_cg_curve (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          entry_q <= CURVE_RESET;
        end else begin
          entry_q <= acc_wdata[19:0];
        end
      end

      assign curve_shadow[k][s] = entry_q;
    end
  end

  // Copy every shadow at the frame-start point. A shadow write landing at the
  // same edge waits for the next commit, because the live flops take the old
  // shadow value.
  assign commit_now = fsp & commit_q;

  clock_gate u_cg_live (
    .clk         (clk),
    .enable      (commit_now | reset_clock),
    .test_enable (scan_en),
    .gclk        (live_clk)
  );

  always_ff @(posedge live_clk or negedge rst_n) begin
    if (!rst_n) begin
      gamma_live <= '0;
      curve_live <= {48{CURVE_RESET}};
    end else begin
      gamma_live <= gamma_shadow;
      curve_live <= curve_shadow;
    end
  end

  // Indices past the end of a table are masked by its select.
  assign gamma_read = gamma_shadow[gamma_color][gamma_segment];
  assign curve_read = curve_shadow[curve_color][curve_segment];
  assign row_read = row_coef[coef_index];
  assign bus_read = bus_coef[coef_index];
  assign color_read = color_coef[coef_index[1:0]];

  // merge the small registers
  assign small_read = ({32{sel_id}} & ID_VALUE)
                    | ({32{sel_ctrl}} & {28'd0, commit_q, ir_en_q, aging_en_q, comp_en_q})
                    | ({32{sel_status}} & {18'd0, ready, in_frame, ir_in_use, live_ir, live_aging, live_comp, 3'd0, sticky_q})
                    | ({32{sel_count}} & {bad_count_q, good_count_q})
                    | ({32{sel_scale}} & {27'd0, scale_q})
                    | ({32{sel_lfsr & ~aging_guard}} & lfsr_state);

  // merge the held reads
  assign read_value = small_read_q
                    | ({32{read_select_q[4]}} & {20'd0, row_read_q})
                    | ({32{read_select_q[3]}} & {20'd0, bus_read_q})
                    | ({32{read_select_q[2]}} & {20'd0, color_read_q})
                    | ({32{read_select_q[1]}} & {13'd0, gamma_read_q})
                    | ({32{read_select_q[0]}} & {12'd0, curve_read_q});

  assign acc_rdata = map_done ? {2'b00, map_rd_data[map_macro][29:0]} : read_value;

endmodule
