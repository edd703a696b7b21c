// IR-drop ladder model

module ir_model (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [29:0][11:0] row_coef,
  input  logic [16:0][11:0] bus_coef,
  input  logic [2:0][11:0]  color_coef,
  output logic        zone_rd_en,
  output logic [8:0]  zone_rd_addr,
  input  logic [31:0] zone_rd_data,
  output logic        gain_wr_en,
  output logic [8:0]  gain_wr_addr,
  output logic [31:0] gain_wr_data
);

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_TOTALS,
    MODE_LADDER
  } mode_t;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_BUS,
    OP_ROW_FIRST,
    OP_ROW,
    OP_COLOR0,
    OP_COLOR1,
    OP_COLOR2
  } op_t;

  // A slot of four cycles handles one zone: its row product in phase 0 and
  // the color products of the zone before it in phases 1 to 3. A product
  // lands four cycles after its issue, so a drop is ready for the next row
  // product and holds until the third color product has taken it. Row 31
  // marks the bus slot that opens each column, and column 17 the two slots
  // that finish the last zone.
  localparam logic [4:0] BUS_ROW = 5'd31;
  localparam logic [4:0] LAST_ROW = 5'd29;
  localparam logic [4:0] END_COLUMN = 5'd17;
  localparam logic [8:0] ZONE_WORDS = 9'd510;
  localparam logic [8:0] LAST_ROW_BASE = 9'd493;
  localparam logic [9:0] TOTALS_END = 10'd512;

  // sequencer
  mode_t      mode_q;
  logic [9:0] count_q;
  logic [1:0] phase_q;
  logic [4:0] row_q;
  logic [4:0] column_q;
  logic [8:0] address_q;
  logic       previous_row_q;
  logic       running;
  logic       bus_slot;
  logic       row_slot;
  logic       slot_end;

  // zone reads and what their data is for
  logic       read_total;
  logic       read_walk;
  logic       read_next;
  logic [2:0] read_use;
  logic [3:1][2:0] read_use_q;
  logic [14:0] load;

  // multiplier issue and gain writes
  op_t         op;
  op_t         op_q;
  op_t         half_op_q;
  op_t         product_op_q;
  logic        gain_wr_en_q;
  logic [1:0]  color;
  logic [11:0] coef;
  logic [23:0] operand;

  // datapath on the gated clock
  logic        datapath_clk;
  logic [11:0] coef_q;
  logic [23:0] operand_q;
  logic [29:0] product_hi_q;
  logic [29:0] product_lo_q;
  logic [23:0] product_q;
  logic [23:0] bias_q;
  logic [23:0] bus_current_q;
  logic [19:0] up_current_q;
  logic [19:0] column_total_q;
  logic [23:0] bus_drop_q;
  logic [23:0] drop_q;
  logic [8:0]  prior_address_q;
  logic [8:0]  gain_address_q;
  logic [29:0] gain_data_q;

  // product consumer
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [24:0] drop_total;
  logic [23:0] drop_sum;
  logic [9:0]  gain_amount;

  assign running  = mode_q != MODE_IDLE;
  assign bus_slot = (mode_q == MODE_LADDER) & (row_q == BUS_ROW) & (column_q != END_COLUMN);
  assign row_slot = (mode_q == MODE_LADDER) & (row_q != BUS_ROW) & (column_q != END_COLUMN);
  assign slot_end = (mode_q == MODE_LADDER) & (phase_q == 2'd3);

  // step through the totals pass, then the slots of each column
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_q         <= MODE_IDLE;
      count_q        <= '0;
      phase_q        <= '0;
      row_q          <= '0;
      column_q       <= '0;
      address_q      <= '0;
      previous_row_q <= 1'b0;
    end else if (start) begin
      mode_q         <= MODE_TOTALS;
      count_q        <= '0;
      phase_q        <= '0;
      row_q          <= '0;
      column_q       <= '0;
      address_q      <= '0;
      previous_row_q <= 1'b0;
    end else if (mode_q == MODE_TOTALS) begin
      count_q <= count_q + 10'd1;
      if (read_total) begin
        if (row_q == LAST_ROW) begin
          row_q     <= '0;
          column_q  <= column_q + 5'd1;
          address_q <= {4'b0000, column_q + 5'd1};
        end else begin
          row_q     <= row_q + 5'd1;
          address_q <= address_q + 9'd17;
        end
      end
      // The spare cycle at the end lets the last load reach the bus
      // current before the first bus product is issued.
      if (count_q == TOTALS_END) begin
        mode_q   <= MODE_LADDER;
        row_q    <= BUS_ROW;
        column_q <= '0;
      end
    end else if (mode_q == MODE_LADDER) begin
      phase_q <= phase_q + 2'd1;
      if (slot_end) begin
        previous_row_q <= row_slot;
        if (bus_slot) begin
          row_q     <= LAST_ROW;
          address_q <= LAST_ROW_BASE + {4'b0000, column_q};
        end else if (row_slot) begin
          if (row_q == 5'd0) begin
            row_q    <= BUS_ROW;
            column_q <= column_q + 5'd1;
          end else begin
            row_q     <= row_q - 5'd1;
            address_q <= address_q - 9'd17;
          end
        end else begin
          row_q <= LAST_ROW;
        end
      end
      if ((column_q == END_COLUMN) & (row_q == LAST_ROW) & slot_end) begin
        mode_q <= MODE_IDLE;
      end
    end
  end

  // Read every zone once for the totals, then in each row slot the zone
  // itself for the walk and the zone beside it for the next column total.
  assign read_total = (mode_q == MODE_TOTALS) & (count_q < {1'b0, ZONE_WORDS});
  assign read_walk  = row_slot & (phase_q == 2'd0);
  assign read_next  = row_slot & (phase_q == 2'd1) & (column_q != 5'd16);
  assign read_use   = {read_walk, read_next | (read_total & (column_q == 5'd0)), read_total};

  assign zone_rd_en   = read_total | read_walk | read_next;
  assign zone_rd_addr = read_next ? address_q + 9'd1 : address_q;
  assign load         = zone_rd_data[24:10];

  // choose the next multiplier operation
  assign color = {phase_q[1] & phase_q[0], phase_q[1] & !phase_q[0]};

  always_comb begin
    op      = OP_NONE;
    coef    = color_coef[color];
    operand = drop_q;
    if (bus_slot & (phase_q == 2'd0)) begin
      op      = OP_BUS;
      coef    = bus_coef[column_q];
      operand = bus_current_q;
    end else if (row_slot & (phase_q == 2'd0)) begin
      op      = (row_q == LAST_ROW) ? OP_ROW_FIRST : OP_ROW;
      coef    = row_coef[row_q];
      operand = {4'b0000, up_current_q};
    end else if ((mode_q == MODE_LADDER) & previous_row_q & (phase_q != 2'd0)) begin
      op = op_t'(3'(OP_COLOR0) + {1'b0, color});
    end
  end

  // track reads and products in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_use_q   <= '0;
      op_q         <= OP_NONE;
      half_op_q    <= OP_NONE;
      product_op_q <= OP_NONE;
      gain_wr_en_q <= 1'b0;
    end else if (start) begin
      read_use_q   <= '0;
      op_q         <= OP_NONE;
      half_op_q    <= OP_NONE;
      product_op_q <= OP_NONE;
      gain_wr_en_q <= 1'b0;
    end else begin
      read_use_q   <= {read_use_q[2:1], read_use};
      op_q         <= op;
      half_op_q    <= op_q;
      product_op_q <= half_op_q;
      gain_wr_en_q <= product_op_q == OP_COLOR2;
    end
  end

  // stop the datapath clock while idle
  clock_gate u_cg_datapath (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // join the halves of the product
  assign product_sum = {product_hi_q, 6'd0} + {6'd0, product_lo_q};

  // Multiply in two halves of the coefficient and join them a cycle later.
  // Only bits 35 to 12 of the product are kept, because every use shifts
  // it right by at least 12. The drop that a product extends is ready from
  // its issue on, so it is taken together with the joined product.
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_q       <= '0;
      operand_q    <= '0;
      product_hi_q <= '0;
      product_lo_q <= '0;
      product_q    <= '0;
      bias_q       <= '0;
    end else begin
      coef_q       <= coef;
      operand_q    <= operand;
      product_hi_q <= coef_q[11:6] * operand_q;
      product_lo_q <= coef_q[5:0] * operand_q;
      product_q    <= product_sum[35:12];
      bias_q       <= (half_op_q == OP_ROW) ? drop_q : bus_drop_q;
    end
  end

  // add the product to the drop it extends, then saturate
  assign drop_total  = {1'b0, bias_q} + {1'b0, product_q};
  assign drop_sum    = drop_total[24] ? 24'hFF_FFFF : drop_total[23:0];
  assign gain_amount = (product_q[23:14] != '0) ? 10'h3FF : product_q[13:4];

  // currents and drops
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_current_q  <= '0;
      up_current_q   <= '0;
      column_total_q <= '0;
      bus_drop_q     <= '0;
      drop_q         <= '0;
    end else if ((mode_q == MODE_TOTALS) & (count_q == 10'd0)) begin
      bus_current_q  <= '0;
      column_total_q <= '0;
      bus_drop_q     <= '0;
    end else begin
      if (read_use_q[3][0]) begin
        bus_current_q <= bus_current_q + {9'd0, load};
      end else if (bus_slot & (phase_q == 2'd1)) begin
        bus_current_q <= bus_current_q - {4'b0000, column_total_q};
      end

      if (read_use_q[3][1]) begin
        column_total_q <= column_total_q + {5'd0, load};
      end else if (bus_slot & (phase_q == 2'd1)) begin
        column_total_q <= '0;
      end

      if (read_use_q[3][2]) begin
        up_current_q <= up_current_q - {5'd0, load};
      end else if (bus_slot & (phase_q == 2'd1)) begin
        up_current_q <= column_total_q;
      end

      if (product_op_q == OP_BUS) begin
        bus_drop_q <= drop_sum;
      end

      if ((product_op_q == OP_ROW_FIRST) | (product_op_q == OP_ROW)) begin
        drop_q <= drop_sum;
      end
    end
  end

  // collect the three gains of a zone and write the word after the last
  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      prior_address_q <= '0;
      gain_address_q  <= '0;
      gain_data_q     <= '0;
    end else begin
      if (slot_end) begin
        prior_address_q <= address_q;
        gain_address_q  <= prior_address_q;
      end
      case (product_op_q)
        OP_COLOR0: gain_data_q[9:0]   <= gain_amount;
        OP_COLOR1: gain_data_q[19:10] <= gain_amount;
        OP_COLOR2: gain_data_q[29:20] <= gain_amount;
        default:   ;
      endcase
    end
  end

  assign gain_wr_en   = gain_wr_en_q;
  assign gain_wr_addr = gain_address_q;
  assign gain_wr_data = {2'b00, gain_data_q};

endmodule
