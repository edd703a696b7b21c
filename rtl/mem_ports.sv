// Memory port multiplexers

module mem_ports (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  fetch_rd_en,
  input  logic [3:0][8:0] fetch_rd_addr,
  input  logic        fetch_ir_rd_en,
  input  logic [8:0]  fetch_ir_rd_addr,
  output logic [31:0] fetch_ir_rd_data,
  input  logic [3:0]  update_rd_en,
  input  logic [8:0]  update_rd_addr,
  input  logic [3:0]  update_wr_en,
  input  logic [8:0]  update_wr_addr,
  input  logic [31:0] update_wr_data,
  input  logic        update_band_rd_req,
  input  logic [7:0]  update_band_rd_addr,
  output logic        update_band_rd_grant,
  input  logic        map_rd_en,
  input  logic        map_wr_en,
  input  logic [1:0]  map_macro,
  input  logic [8:0]  map_addr,
  input  logic [31:0] map_wdata,
  input  logic        accum_band_rd_en,
  input  logic [7:0]  accum_band_rd_addr,
  input  logic        accum_band_wr_en,
  input  logic [7:0]  accum_band_wr_addr,
  input  logic [63:0] accum_band_wr_data,
  input  logic        accum_zone_rd_en,
  input  logic [8:0]  accum_zone_rd_addr,
  input  logic        accum_zone_wr_en,
  input  logic [8:0]  accum_zone_wr_addr,
  input  logic [31:0] accum_zone_wr_data,
  input  logic        ir_zone_rd_en,
  input  logic [8:0]  ir_zone_rd_addr,
  input  logic        ir_gain_wr_en,
  input  logic [8:0]  ir_gain_wr_addr,
  input  logic [31:0] ir_gain_wr_data,
  input  logic        ir_buf_sel,
  output logic [3:0]  aging_p0_en,
  output logic [3:0][8:0]  aging_p0_addr,
  output logic [3:0][31:0] aging_p0_wdata,
  output logic [3:0]  aging_p1_en,
  output logic [3:0][8:0]  aging_p1_addr,
  output logic        band_p0_en,
  output logic [7:0]  band_p0_addr,
  output logic [63:0] band_p0_wdata,
  output logic        band_p1_en,
  output logic [7:0]  band_p1_addr,
  output logic        zone_p0_en,
  output logic [8:0]  zone_p0_addr,
  output logic [31:0] zone_p0_wdata,
  output logic        zone_p1_en,
  output logic [8:0]  zone_p1_addr,
  output logic        irgain_a_p0_en,
  output logic [8:0]  irgain_a_p0_addr,
  output logic [31:0] irgain_a_p0_wdata,
  output logic        irgain_a_p1_en,
  output logic [8:0]  irgain_a_p1_addr,
  input  logic [31:0] irgain_a_rd_data,
  output logic        irgain_b_p0_en,
  output logic [8:0]  irgain_b_p0_addr,
  output logic [31:0] irgain_b_p0_wdata,
  output logic        irgain_b_p1_en,
  output logic [8:0]  irgain_b_p1_addr,
  input  logic [31:0] irgain_b_rd_data
);

  logic [3:0] map_rd_hit;
  logic [3:0] map_wr_hit;
  logic       ir_request_q;
  logic       ir_request_sel_q;
  logic       ir_pending_q;
  logic       ir_pending_sel_q;
  logic       ir_data_sel_q;

  // select the aging-map clients, one-hot per macro
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      map_rd_hit[m] = map_rd_en & (map_macro == 2'(m));
      map_wr_hit[m] = map_wr_en & (map_macro == 2'(m));

      aging_p0_en[m]    = update_wr_en[m] | map_wr_hit[m];
      aging_p0_addr[m]  = ({9{update_wr_en[m]}} & update_wr_addr)
                        | ({9{map_wr_hit[m]}} & map_addr);
      aging_p0_wdata[m] = ({32{update_wr_en[m]}} & update_wr_data)
                        | ({32{map_wr_hit[m]}} & map_wdata);

      aging_p1_en[m]    = fetch_rd_en[m] | update_rd_en[m] | map_rd_hit[m];
      aging_p1_addr[m]  = ({9{fetch_rd_en[m]}} & fetch_rd_addr[m])
                        | ({9{update_rd_en[m]}} & update_rd_addr)
                        | ({9{map_rd_hit[m]}} & map_addr);
    end
  end

  // give the band-sum reads to the accumulator first
  assign band_p0_en    = accum_band_wr_en;
  assign band_p0_addr  = accum_band_wr_addr;
  assign band_p0_wdata = accum_band_wr_data;

  assign update_band_rd_grant = ~accum_band_rd_en;
  assign band_p1_en   = accum_band_rd_en | update_band_rd_req;
  assign band_p1_addr = accum_band_rd_en ? accum_band_rd_addr : update_band_rd_addr;

  // share the zone-load reads
  assign zone_p0_en    = accum_zone_wr_en;
  assign zone_p0_addr  = accum_zone_wr_addr;
  assign zone_p0_wdata = accum_zone_wr_data;

  assign zone_p1_en   = accum_zone_rd_en | ir_zone_rd_en;
  assign zone_p1_addr = accum_zone_rd_en ? accum_zone_rd_addr : ir_zone_rd_addr;

  // write the back IR buffer and read the front one
  assign irgain_a_p0_en    = ir_gain_wr_en & ir_buf_sel;
  assign irgain_a_p0_addr  = ir_gain_wr_addr;
  assign irgain_a_p0_wdata = ir_gain_wr_data;
  assign irgain_b_p0_en    = ir_gain_wr_en & ~ir_buf_sel;
  assign irgain_b_p0_addr  = ir_gain_wr_addr;
  assign irgain_b_p0_wdata = ir_gain_wr_data;

  assign irgain_a_p1_en   = fetch_ir_rd_en & ~ir_buf_sel;
  assign irgain_a_p1_addr = fetch_ir_rd_addr;
  assign irgain_b_p1_en   = fetch_ir_rd_en & ir_buf_sel;
  assign irgain_b_p1_addr = fetch_ir_rd_addr;

  // follow each IR read to its data, two edges after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ir_request_q     <= 1'b0;
      ir_request_sel_q <= 1'b0;
      ir_pending_q     <= 1'b0;
      ir_pending_sel_q <= 1'b0;
      ir_data_sel_q    <= 1'b0;
    end else begin
      ir_request_q     <= fetch_ir_rd_en;
      ir_request_sel_q <= ir_buf_sel;
      ir_pending_q     <= ir_request_q;
      ir_pending_sel_q <= ir_request_sel_q;
      if (ir_pending_q) begin
        ir_data_sel_q <= ir_pending_sel_q;
      end

      // check that the schedule keeps every port to one client
      for (int m = 0; m < 4; m++) begin
        assert (!(update_wr_en[m] && map_wr_hit[m]));
        assert (!(fetch_rd_en[m] && update_rd_en[m]));
        assert (!(fetch_rd_en[m] && map_rd_hit[m]));
        assert (!(update_rd_en[m] && map_rd_hit[m]));
      end
      assert (!(accum_zone_rd_en && ir_zone_rd_en));
    end
  end

  assign fetch_ir_rd_data = ir_data_sel_q ? irgain_b_rd_data : irgain_a_rd_data;

endmodule
