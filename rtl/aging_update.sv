// Aging map update

module aging_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [5:0]  band,
  input  logic [4:0]  aging_scale,
  input  logic        lfsr_load,
  input  logic [31:0] lfsr_wdata,
  output logic [31:0] lfsr_state,
  output logic        band_rd_req,
  output logic [7:0]  band_rd_addr,
  input  logic        band_rd_grant,
  input  logic [63:0] band_rd_data,
  output logic [3:0]  aging_rd_en,
  output logic [8:0]  aging_rd_addr,
  input  logic [3:0][31:0] aging_rd_data,
  output logic [3:0]  aging_wr_en,
  output logic [8:0]  aging_wr_addr,
  output logic [31:0] aging_wr_data,
  output logic        busy
);

  localparam logic [5:0]  LAST_COLUMN = 6'd33;
  localparam logic [31:0] LFSR_RESET  = 32'h1D87_2B41;

  logic        datapath_clk;
  logic        enable;

  // band in progress
  logic        running_q;
  logic [5:0]  band_q;
  logic [4:0]  scale_q;
  logic [5:0]  read_column_q;
  logic [5:0]  write_column_q;
  logic [2:0]  read_wait_q;
  logic [2:0]  last_wait_q;
  logic        scaled_valid_q;
  logic        shifted_valid_q;

  // datapath, one lane per color
  logic [2:0][21:0] scaled_q;
  logic [2:0][5:0]  exponent_q;
  logic [2:0][9:0]  code_q;
  logic [2:0][10:0] sum_q;
  logic [2:0]       saturate_q;
  logic [2:0][31:0] fraction_q;
  logic [31:0]      lfsr_q;

  logic             issue;
  logic [8:0]       row_base;
  logic [31:0]      code_word;
  logic [2:0][20:0] band_sum;
  logic [2:0][21:0] scaled;
  logic [2:0][53:0] shifted;
  logic [31:0]      random_red;
  logic [31:0]      random_green;
  logic [31:0]      random_blue;
  logic [2:0][31:0] random_word;
  logic [2:0]       round_up;
  logic [2:0][10:0] total;
  logic [2:0][9:0]  new_code;

  assign enable = start | busy;

  clock_gate u_cg_datapath (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // read the band sums and the tile row, one column a cycle
  assign issue    = running_q & band_rd_grant;
  assign row_base = {band_q[5:2], 5'd0} + {4'd0, band_q[5:2], 1'd0};

  assign band_rd_req   = running_q;
  assign band_rd_addr  = {1'b0, band_q[0], read_column_q};
  assign aging_rd_addr = row_base + {3'd0, read_column_q};
  assign aging_wr_addr = row_base + {3'd0, write_column_q};

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      aging_rd_en[m] = issue & (band_q[1:0] == 2'(m));
      aging_wr_en[m] = shifted_valid_q & (band_q[1:0] == 2'(m));
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q       <= 1'b0;
      band_q          <= '0;
      scale_q         <= '0;
      read_column_q   <= '0;
      write_column_q  <= '0;
      read_wait_q     <= '0;
      last_wait_q     <= '0;
      scaled_valid_q  <= 1'b0;
      shifted_valid_q <= 1'b0;
    end else begin
      if (start) begin
        running_q      <= 1'b1;
        band_q         <= band;
        scale_q        <= aging_scale;
        read_column_q  <= '0;
        write_column_q <= '0;
      end else begin
        if (issue) begin
          read_column_q <= read_column_q + 6'd1;
          if (read_column_q == LAST_COLUMN) begin
            running_q <= 1'b0;
          end
        end
        if (shifted_valid_q) begin
          write_column_q <= write_column_q + 6'd1;
        end
      end
      read_wait_q     <= {read_wait_q[1:0], issue};
      last_wait_q     <= {last_wait_q[1:0], issue & (read_column_q == LAST_COLUMN)};
      scaled_valid_q  <= read_wait_q[2];
      shifted_valid_q <= scaled_valid_q;
    end
  end

  assign busy = running_q | (|read_wait_q) | scaled_valid_q | shifted_valid_q;

  // scale the last column to a full tile and find each shift
  assign code_word = aging_rd_data[band_q[1:0]];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      band_sum[k] = band_rd_data[21*k +: 21];
      if (last_wait_q[2]) begin
        scaled[k] = {1'b0, band_sum[k]} + {3'd0, band_sum[k][20:2]}
                  + {5'd0, band_sum[k][20:4]} + {7'd0, band_sum[k][20:6]};
      end else begin
        scaled[k] = {1'b0, band_sum[k]};
      end
    end
  end

  // shift the stress into integer and fraction parts
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      shifted[k] = {scaled_q[k], 32'd0} >> exponent_q[k];
    end
  end

  always_ff @(posedge datapath_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_q   <= '0;
      exponent_q <= '0;
      code_q     <= '0;
      sum_q      <= '0;
      saturate_q <= '0;
      fraction_q <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        scaled_q[k]   <= scaled[k];
        exponent_q[k] <= {1'b0, scale_q} + {2'd0, code_word[10*k+6 +: 4]};
        code_q[k]     <= code_word[10*k +: 10];
        sum_q[k]      <= {1'b0, code_q[k]} + {1'b0, shifted[k][41:32]};
        saturate_q[k] <= |shifted[k][53:42];
        fraction_q[k] <= shifted[k][31:0];
      end
    end
  end

  // draw the random words, three LFSR steps a word
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    lfsr_next = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  assign random_red   = lfsr_next(lfsr_q);
  assign random_green = lfsr_next(random_red);
  assign random_blue  = lfsr_next(random_green);
  assign random_word  = {random_blue, random_green, random_red};

  // round up against the random words and saturate
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      round_up[k] = random_word[k] < fraction_q[k];
      total[k]    = sum_q[k] + {10'd0, round_up[k]};
      new_code[k] = (saturate_q[k] | total[k][10]) ? 10'd1023 : total[k][9:0];
    end
  end

  assign aging_wr_data = {2'b00, new_code[2], new_code[1], new_code[0]};

  // step the LFSR past the words written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lfsr_q <= LFSR_RESET;
    end else begin
      assert (!(start && busy));
      if (lfsr_load) begin
        lfsr_q <= lfsr_wdata;
      end else if (shifted_valid_q) begin
        lfsr_q <= random_blue;
      end
    end
  end

  assign lfsr_state = lfsr_q;

endmodule
