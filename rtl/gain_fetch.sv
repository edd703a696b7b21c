// Tile gain fetch

module gain_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        live_comp,
  input  logic        in_valid,
  input  logic [9:0]  pair_index,
  input  logic [10:0] line_index,
  input  logic        prefetch_start,
  input  logic [10:0] prefetch_line,
  input  logic        ir_in_use,
  input  logic [2:0][15:0][19:0] curve_live,
  output logic [3:0]  aging_rd_en,
  output logic [3:0][8:0]  aging_rd_addr,
  input  logic [3:0][31:0] aging_rd_data,
  output logic        ir_rd_en,
  output logic [8:0]  ir_rd_addr,
  input  logic [31:0] ir_rd_data,
  output logic [2:0][11:0] gain_left,
  output logic [2:0][12:0] gain_diff,
  output logic [1:0][5:0]  gain_frac,
  output logic [2:0][11:0] ir_gain
);

  localparam logic [10:0] TOP_LINES   = 11'd16;
  localparam logic [10:0] BOTTOM_LINE = 11'd1904;
  localparam logic [9:0]  CLAMP_PAIR  = 10'd536;

  // line being fetched
  logic [10:0] line_q;
  logic [5:0]  row_top_q;
  logic [5:0]  row_bottom_q;
  logic [4:0]  weight_q;
  logic [4:0]  zone_row_q;

  // prefetch sequence and conversion timing
  logic [12:0] prefetch_q;
  logic [4:0]  convert_q;

  // memory requests
  logic [3:0]  tile_en_q;
  logic [8:0]  top_addr_q;
  logic [8:0]  bottom_addr_q;
  logic        zone_en_q;
  logic        zone_first_q;
  logic [8:0]  zone_addr_q;
  logic [2:0]  zone_wait_q;
  logic [2:0]  zone_wait_first_q;

  // conversion pipeline
  logic [2:0][9:0]  code_q;
  logic [2:0][11:0] base_q;
  logic [2:0][7:0]  slope_q;
  logic [2:0][5:0]  offset_q;
  logic [2:0][11:0] tile_q;
  logic [2:0][11:0] tile_top_q;
  logic [2:0][12:0] step_q;

  // window of three columns and two zones
  logic [2:0][11:0] left_q;
  logic [2:0][11:0] right_q;
  logic [2:0][11:0] next_q;
  logic [2:0][12:0] diff_q;
  logic [2:0][9:0]  zone_now_q;
  logic [2:0][9:0]  zone_next_q;
  logic [1:0][5:0]  frac_q;

  logic        prefetch_go;
  logic        line_active;
  logic        column_fetch;
  logic        column_convert;
  logic        window_shift;
  logic        zone_fetch;
  logic        zone_shift;
  logic        tile_request;
  logic        zone_request;
  logic        convert_go;
  logic        write_next;
  logic [5:0]  column;
  logic [4:0]  zone_column;
  logic [8:0]  top_addr;
  logic [8:0]  bottom_addr;
  logic [8:0]  zone_addr;
  logic [10:0] line_offset;
  logic [9:0]  next_pair;
  logic [1:0][5:0] next_frac;
  logic [2:0][9:0]  top_code;
  logic [2:0][9:0]  bottom_code;
  logic [2:0][19:0] segment;
  logic [2:0][13:0] curve_product;
  logic [2:0][12:0] tile_sum;
  logic [2:0][11:0] tile_gain;
  logic [2:0][12:0] step;
  logic [2:0][18:0] weighted;
  logic [2:0][11:0] value;

  assign prefetch_go = prefetch_start & live_comp;

  // decode the pair schedule of the current line
  assign line_active    = live_comp & in_valid & (line_index == line_q);
  assign column_fetch   = line_active & (pair_index[3:0] == 4'd0) & ~pair_index[9];
  assign column_convert = line_active & (pair_index[3:0] == 4'd7) & ~pair_index[9];
  assign window_shift   = line_active & (pair_index[3:0] == 4'd7) & (pair_index[9:4] != 6'd0)
                        & (pair_index[9:4] <= 6'd32);
  assign zone_fetch     = line_active & (pair_index[4:0] == 5'd16) & ~pair_index[9];
  assign zone_shift     = line_active & (pair_index[4:0] == 5'd31) & ~pair_index[9];

  // latch the rows, weight and zone row of the prefetched line
  assign line_offset = prefetch_line - TOP_LINES;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_q       <= '0;
      row_top_q    <= '0;
      row_bottom_q <= '0;
      weight_q     <= '0;
      zone_row_q   <= '0;
    end else if (prefetch_start) begin
      line_q     <= prefetch_line;
      zone_row_q <= prefetch_line[10:6];
      if (prefetch_line < TOP_LINES) begin
        row_top_q    <= 6'd0;
        row_bottom_q <= 6'd1;
        weight_q     <= 5'd0;
      end else if (prefetch_line >= BOTTOM_LINE) begin
        row_top_q    <= 6'd59;
        row_bottom_q <= 6'd59;
        weight_q     <= 5'd0;
      end else begin
        row_top_q    <= line_offset[10:5];
        row_bottom_q <= line_offset[10:5] + 6'd1;
        weight_q     <= line_offset[4:0];
      end
    end
  end

  // request columns and zones
  assign tile_request = prefetch_q[0] | prefetch_q[2] | column_fetch;
  assign zone_request = ir_in_use & (prefetch_q[0] | zone_fetch);

  always_comb begin
    if (prefetch_q[0]) begin
      column = 6'd0;
    end else if (prefetch_q[2]) begin
      column = 6'd1;
    end else begin
      column = {1'b0, pair_index[8:4]} + 6'd2;
    end
    zone_column = prefetch_q[0] ? 5'd0 : {1'b0, pair_index[8:5]} + 5'd1;
  end

  assign top_addr    = {row_top_q[5:2], 5'd0} + {4'd0, row_top_q[5:2], 1'd0} + {3'd0, column};
  assign bottom_addr = {row_bottom_q[5:2], 5'd0} + {4'd0, row_bottom_q[5:2], 1'd0} + {3'd0, column};
  assign zone_addr   = {zone_row_q, 4'd0} + {4'd0, zone_row_q} + {4'd0, zone_column};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_q        <= '0;
      tile_en_q         <= '0;
      top_addr_q        <= '0;
      bottom_addr_q     <= '0;
      zone_en_q         <= 1'b0;
      zone_first_q      <= 1'b0;
      zone_addr_q       <= '0;
      zone_wait_q       <= '0;
      zone_wait_first_q <= '0;
    end else begin
      prefetch_q <= {prefetch_q[11:0], prefetch_go};

      for (int m = 0; m < 4; m++) begin
        tile_en_q[m] <= tile_request & ((row_top_q[1:0] == 2'(m)) | (row_bottom_q[1:0] == 2'(m)));
      end
      if (tile_request) begin
        top_addr_q    <= top_addr;
        bottom_addr_q <= bottom_addr;
      end

      zone_en_q    <= zone_request;
      zone_first_q <= prefetch_q[0];
      if (zone_request) begin
        zone_addr_q <= zone_addr;
      end
      zone_wait_q       <= {zone_wait_q[1:0], zone_en_q};
      zone_wait_first_q <= {zone_wait_first_q[1:0], zone_first_q};
    end
  end

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      aging_rd_en[m]   = tile_en_q[m];
      aging_rd_addr[m] = (row_top_q[1:0] == 2'(m)) ? top_addr_q : bottom_addr_q;
    end
  end

  assign ir_rd_en   = zone_en_q;
  assign ir_rd_addr = zone_addr_q;

  // Columns 0 and 1 convert four and six cycles after the prefetch, and
  // column c = 2 to 33 at pair 16 (c - 2) + 7. Until then its words wait
  // in the SRAM wrapper registers, because the window has no free slot.
  assign convert_go = prefetch_q[4] | prefetch_q[6] | column_convert;
  assign write_next = convert_q[4] & ~prefetch_q[9] & ~prefetch_q[11];

  // convert the codes through the curves and interpolate between the rows
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      top_code[k]      = aging_rd_data[row_top_q[1:0]][10*k +: 10];
      bottom_code[k]   = aging_rd_data[row_bottom_q[1:0]][10*k +: 10];
      segment[k]       = curve_live[k][code_q[k][9:6]];
      curve_product[k] = {6'd0, slope_q[k]} * {8'd0, offset_q[k]};
      tile_sum[k]      = {1'b0, base_q[k]} + {3'd0, curve_product[k][13:4]};
      tile_gain[k]     = tile_sum[k][12] ? 12'hfff : tile_sum[k][11:0];
      step[k]          = {1'b0, tile_q[k]} - {1'b0, tile_top_q[k]};
      weighted[k]      = $signed({1'b0, weight_q}) * $signed(step_q[k]);
      value[k]         = tile_top_q[k] + weighted[k][16:5];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      convert_q  <= '0;
      code_q     <= '0;
      base_q     <= '0;
      slope_q    <= '0;
      offset_q   <= '0;
      tile_q     <= '0;
      tile_top_q <= '0;
      step_q     <= '0;
    end else begin
      convert_q <= {convert_q[3:0], convert_go};
      for (int k = 0; k < 3; k++) begin
        code_q[k]   <= convert_go ? top_code[k] : bottom_code[k];
        base_q[k]   <= segment[k][11:0];
        slope_q[k]  <= segment[k][19:12];
        offset_q[k] <= code_q[k][5:0];
        tile_q[k]   <= tile_gain[k];
        step_q[k]   <= step[k];
      end
      if (convert_q[2]) begin
        tile_top_q <= tile_q;
      end
    end
  end

  // shift the window at the last pair of an interval and fill it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_q  <= '0;
      right_q <= '0;
      next_q  <= '0;
      diff_q  <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (window_shift) begin
          left_q[k]  <= right_q[k];
          right_q[k] <= next_q[k];
          diff_q[k]  <= {1'b0, next_q[k]} - {1'b0, right_q[k]};
        end
        if (prefetch_q[9]) begin
          left_q[k] <= value[k];
        end
        if (prefetch_q[11]) begin
          right_q[k] <= value[k];
        end
        if (prefetch_q[12]) begin
          diff_q[k] <= {1'b0, right_q[k]} - {1'b0, left_q[k]};
        end
        if (write_next) begin
          next_q[k] <= value[k];
        end
      end
    end
  end

  // take the zone gains and shift them at the last pair of a zone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_now_q  <= '0;
      zone_next_q <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (zone_shift) begin
          zone_now_q[k] <= zone_next_q[k];
        end
        if (zone_wait_q[2] && zone_wait_first_q[2]) begin
          zone_now_q[k] <= ir_rd_data[10*k +: 10];
        end
        if (zone_wait_q[2] && !zone_wait_first_q[2]) begin
          zone_next_q[k] <= ir_rd_data[10*k +: 10];
        end
      end
    end
  end

  // Hold the fractions of the pair that comes next, so that the lanes get
  // them from a register. A line starts at pair 0 after every prefetch.
  assign next_pair = pair_index + 10'd1;

  always_comb begin
    if (next_pair[9:3] == 7'd0) begin
      next_frac[0] = 6'd0;
      next_frac[1] = 6'd0;
    end else if (next_pair >= CLAMP_PAIR) begin
      next_frac[0] = 6'd32;
      next_frac[1] = 6'd32;
    end else begin
      next_frac[0] = {1'b0, ~next_pair[3], next_pair[2:0], 1'b0};
      next_frac[1] = {1'b0, ~next_pair[3], next_pair[2:0], 1'b1};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frac_q <= '0;
    end else if (prefetch_start) begin
      frac_q <= '0;
    end else if (in_valid) begin
      frac_q <= next_frac;
    end
  end

  assign gain_left = left_q;
  assign gain_diff = diff_q;
  assign gain_frac = frac_q;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      ir_gain[k] = {1'b1, zone_now_q[k] & {10{ir_in_use}}, 1'b0};
    end
  end

endmodule
