// Tile and zone load accumulator

module load_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cur_valid,
  input  logic        cur_sof,
  input  logic        cur_eol,
  input  logic        cur_accum,
  input  logic [5:0][10:0] current,
  output logic        band_rd_en,
  output logic [7:0]  band_rd_addr,
  input  logic [63:0] band_rd_data,
  output logic        band_wr_en,
  output logic [7:0]  band_wr_addr,
  output logic [63:0] band_wr_data,
  output logic        zone_rd_en,
  output logic [8:0]  zone_rd_addr,
  input  logic [31:0] zone_rd_data,
  output logic        zone_wr_en,
  output logic [8:0]  zone_wr_addr,
  output logic [31:0] zone_wr_data
);

  // position of the pair
  logic [9:0]  next_pair_q;
  logic [10:0] next_line_q;
  logic [9:0]  pair;
  logic [10:0] line;
  logic        summed;
  logic        tile_end;
  logic        zone_end;
  logic [8:0]  zone_address;

  // tile partial sums, one per color
  logic [2:0][15:0] tile_sum_q;
  logic [2:0][11:0] pair_sum;

  // read-modify-write of one span
  logic [4:1]       step_q;
  logic [6:0]       band_address_q;
  logic             band_first_q;
  logic [8:0]       zone_address_q;
  logic             zone_first_q;
  logic             band_rd_en_q;
  logic             zone_rd_en_q;
  logic             band_wr_en_q;
  logic             zone_wr_en_q;
  logic [2:0][20:0] band_data_q;
  logic [31:0]      zone_data_q;
  logic             odd_tile;
  logic [31:0]      zone_base;
  logic [31:0]      zone_addend;

  // count pairs and lines, sof restarts at pair 0 of line 0
  assign pair = cur_sof ? 10'd0 : next_pair_q;
  assign line = cur_sof ? 11'd0 : next_line_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_pair_q <= '0;
      next_line_q <= '0;
    end else if (cur_valid) begin
      next_pair_q <= cur_eol ? 10'd0 : pair + 10'd1;
      next_line_q <= cur_eol ? line + 11'd1 : line;
    end
  end

  // find the span ends
  assign summed   = cur_valid & cur_accum;
  assign tile_end = summed & ((pair[3:0] == 4'd15) | cur_eol);
  assign zone_end = tile_end & pair[4];
  assign zone_address = {line[10:6], 4'b0000} + {4'b0000, line[10:6]} + {4'b0000, pair[9:5]};

  // add both pixels of each color, restarting at the first pair of a tile
  for (genvar color = 0; color < 3; color++) begin : g_color
    assign pair_sum[color] = {1'b0, current[color]} + {1'b0, current[color+3]};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_sum_q[color] <= '0;
      end else if (summed) begin
        tile_sum_q[color] <= ((pair[3:0] == 4'd0) ? 16'd0 : tile_sum_q[color]) + {4'b0000, pair_sum[color]};
      end
    end
  end

  // latch the span address and request the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= '0;
      band_address_q <= '0;
      band_first_q   <= 1'b0;
      zone_address_q <= '0;
      zone_first_q   <= 1'b0;
      band_rd_en_q   <= 1'b0;
      zone_rd_en_q   <= 1'b0;
      band_wr_en_q   <= 1'b0;
      zone_wr_en_q   <= 1'b0;
    end else begin
      step_q       <= {step_q[3:1], tile_end};
      band_rd_en_q <= tile_end & (line[4:0] != 5'd0);
      zone_rd_en_q <= zone_end & (line[5:0] != 6'd0);
      band_wr_en_q <= step_q[4];
      zone_wr_en_q <= step_q[4] & odd_tile;
      if (tile_end) begin
        band_address_q <= {line[5], pair[9:4]};
        band_first_q   <= line[4:0] == 5'd0;
      end
      if (zone_end) begin
        zone_address_q <= zone_address;
        zone_first_q   <= line[5:0] == 6'd0;
      end
    end
  end

  // Hold the tile sums in the write data registers, because the next span
  // may overwrite the partial sums one cycle after this one ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_data_q <= '0;
    end else if (step_q[1]) begin
      band_data_q[0] <= {5'b00000, tile_sum_q[0]};
      band_data_q[1] <= {5'b00000, tile_sum_q[1]};
      band_data_q[2] <= {5'b00000, tile_sum_q[2]};
    end else if (step_q[4]) begin
      band_data_q[0] <= band_data_q[0] + (band_first_q ? 21'd0 : band_rd_data[20:0]);
      band_data_q[1] <= band_data_q[1] + (band_first_q ? 21'd0 : band_rd_data[41:21]);
      band_data_q[2] <= band_data_q[2] + (band_first_q ? 21'd0 : band_rd_data[62:42]);
    end
  end

  // Build the zone sum with one adder over four steps: red, green and blue
  // of the tile onto the even tile before it, then the stored word.
  assign odd_tile = band_address_q[0];

  always_comb begin
    zone_base = zone_data_q;
    zone_addend = zone_first_q ? 32'd0 : zone_rd_data;
    if (step_q[1]) begin
      zone_base = odd_tile ? zone_data_q : 32'd0;
      zone_addend = {16'd0, tile_sum_q[0]};
    end else if (step_q[2]) begin
      zone_addend = {16'd0, band_data_q[1][15:0]};
    end else if (step_q[3]) begin
      zone_addend = {16'd0, band_data_q[2][15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zone_data_q <= '0;
    end else if (step_q[1] | step_q[2] | step_q[3] | (step_q[4] & odd_tile)) begin
      zone_data_q <= zone_base + zone_addend;
    end
  end

  // memory requests
  assign band_rd_en   = band_rd_en_q;
  assign band_rd_addr = {1'b0, band_address_q};
  assign band_wr_en   = band_wr_en_q;
  assign band_wr_addr = {1'b0, band_address_q};
  assign band_wr_data = {1'b0, band_data_q[2], band_data_q[1], band_data_q[0]};
  assign zone_rd_en   = zone_rd_en_q;
  assign zone_rd_addr = zone_address_q;
  assign zone_wr_en   = zone_wr_en_q;
  assign zone_wr_addr = zone_address_q;
  assign zone_wr_data = zone_data_q;

endmodule
