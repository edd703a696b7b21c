// Register ring slave

module ring_slave (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_xrst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        pclk,
  input  logic        pix_xrst_n,
  input  logic        scan_en,
  output logic        acc_start,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [31:0] acc_rdata,
  input  logic [7:0]  acc_status
);

  localparam int DEPTH = 20;
  localparam logic [5:0] NODE = 6'h21;
  localparam logic [3:0] RESPONSE_EDGE = 4'd14;
  localparam logic [7:0] STATUS_BUSY = 8'h02;
  localparam logic [7:0] STATUS_PENDING = 8'h03;
  localparam logic [7:0] STATUS_FAILED = 8'h06;

  // forwarding pipeline, stage 0 is the input register
  logic [DEPTH-1:0]      valid_q;
  logic [DEPTH-1:0][7:0] data_q;
  logic [DEPTH-1:0]      valid_next;
  logic [DEPTH-1:0][7:0] data_next;

  // packet parser and response timing
  logic       last_byte;
  logic       command_match;
  logic       attempt;
  logic       launch;
  logic       busy;
  logic [3:0] wait_count_q;
  logic       waiting;
  logic       respond;
  logic       answered;
  logic       fill_read_data;
  logic [7:0] response_status;

  // ring side of the crossing
  logic        launch_clk;
  logic        req_toggle_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;
  logic        outstanding_q;
  logic        ack_sync;
  logic        alive_sync;

  // pclk side of the crossing
  logic        pix_reset_clock;
  logic        req_sync;
  logic        seen_q;
  logic        capture;
  logic        capture_clk;
  logic        start_q;
  logic        write_q;
  logic [15:0] addr_q;
  logic [31:0] wdata_q;
  logic        done_clk;
  logic        ack_toggle_q;
  logic [31:0] rdata_hold_q;
  logic [7:0]  status_hold_q;
  logic        alive_q;

  // find byte 7 of a run in the input register, with byte 0 in stage 7
  assign last_byte = (&valid_q[7:0]) & ~valid_q[8];
  assign command_match = data_q[7][7] & (data_q[7][5:0] == NODE);
  assign attempt = last_byte & command_match;

  // launch unless an access is outstanding or pclk is not alive
  assign waiting = (wait_count_q != 4'd0);
  assign launch = attempt & ~waiting & ~outstanding_q & alive_sync;
  assign busy = attempt & ~launch;

  // decide when byte 3 enters the output register
  assign respond = (wait_count_q == RESPONSE_EDGE);
  assign answered = (ack_sync == req_toggle_q);

  // The crossing reset leaves both toggles equal, so a reset since the launch
  // must win over the answered check.
  always_comb begin
    if (!outstanding_q) begin
      response_status = STATUS_FAILED;
    end else if (answered) begin
      response_status = status_hold_q;
    end else begin
      response_status = STATUS_PENDING;
    end
  end

  assign fill_read_data = outstanding_q & answered & ~req_write_q;

  // shift bytes and fill the response
  always_comb begin
    valid_next = {valid_q[DEPTH-2:0], ring_in_valid};
    data_next = {data_q[DEPTH-2:0], (ring_in_valid ? ring_in_data : 8'h00)};

    // byte 7 of a refused packet is moving into stage 1
    if (busy) begin
      data_next[1] = STATUS_BUSY;
    end

    // bytes 3 to 7 of the launched packet are moving into stages 19 to 15
    if (respond) begin
      data_next[15] = response_status;
      if (fill_read_data) begin
        data_next[16] = rdata_hold_q[7:0];
        data_next[17] = rdata_hold_q[15:8];
        data_next[18] = rdata_hold_q[23:16];
        data_next[19] = rdata_hold_q[31:24];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      valid_q <= '0;
      data_q <= '0;
    end else begin
      valid_q <= valid_next;
      data_q <= data_next;
    end
  end

  assign ring_out_valid = valid_q[DEPTH-1];
  assign ring_out_data = data_q[DEPTH-1];

  // count edges from the launch to the response
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      wait_count_q <= 4'd0;
    end else if (launch) begin
      wait_count_q <= 4'd1;
    end else if (respond) begin
      wait_count_q <= 4'd0;
    end else if (waiting) begin
      wait_count_q <= wait_count_q + 4'd1;
    end
  end

  // Open the pclk clock gates during their reset. A simulation that starts with the reset already
  // low sees no falling edge, and the gated flops would keep their start values without a clock
  // edge to apply the clear.
  assign pix_reset_clock = ~pix_xrst_n;

  // The request toggle is the only request flop that a reset clears.
  always_ff @(posedge ring_clk or negedge ring_xrst_n) begin
    if (!ring_xrst_n) begin
      req_toggle_q <= 1'b0;
    end else if (launch) begin
      req_toggle_q <= ~req_toggle_q;
    end
  end

  // Hold the request from the pipeline stages. The pclk domain samples these flops at any ring
  // reset, so they have no reset and change only at a launch.
  clock_gate u_cg_request (
    .clk         (ring_clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gclk        (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    req_write_q <= data_q[7][6];
    req_addr_q <= {data_q[6], data_q[5]};
    req_wdata_q <= {data_q[4], data_q[3], data_q[2], data_q[1]};
  end

  // An answered access stays outstanding until its response edge, because
  // the response reads the held result and the toggles.
  always_ff @(posedge ring_clk or negedge ring_xrst_n) begin
    if (!ring_xrst_n) begin
      outstanding_q <= 1'b0;
    end else if (launch) begin
      outstanding_q <= 1'b1;
    end else if (answered && (respond || !waiting)) begin
      outstanding_q <= 1'b0;
    end
  end

  // synchronize acknowledge and alive
  sync_bit #(
    .STAGES (3)
  ) u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_xrst_n),
    .d     (ack_toggle_q),
    .q     (ack_sync)
  );

  sync_bit #(
    .STAGES (3)
  ) u_sync_alive (
    .clk   (ring_clk),
    .rst_n (ring_xrst_n),
    .d     (alive_q),
    .q     (alive_sync)
  );

  // synchronize the request toggle
  sync_bit #(
    .STAGES (3)
  ) u_sync_req (
    .clk   (pclk),
    .rst_n (pix_xrst_n),
    .d     (req_toggle_q),
    .q     (req_sync)
  );

  assign capture = req_sync ^ seen_q;

  always_ff @(posedge pclk or negedge pix_xrst_n) begin
    if (!pix_xrst_n) begin
      seen_q <= 1'b0;
      start_q <= 1'b0;
      alive_q <= 1'b0;
    end else begin
      seen_q <= req_sync;
      start_q <= capture;
      alive_q <= 1'b1;
    end
  end

  // copy the held request
  clock_gate u_cg_capture (
    .clk         (pclk),
    .enable      (capture | pix_reset_clock),
    .test_enable (scan_en),
    .gclk        (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge pix_xrst_n) begin
    if (!pix_xrst_n) begin
      write_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      write_q <= req_write_q;
      addr_q <= req_addr_q;
      wdata_q <= req_wdata_q;
    end
  end

  assign acc_start = start_q;
  assign acc_write = write_q;
  assign acc_addr = addr_q;
  assign acc_wdata = wdata_q;

  // flip the acknowledge
  always_ff @(posedge pclk or negedge pix_xrst_n) begin
    if (!pix_xrst_n) begin
      ack_toggle_q <= 1'b0;
    end else if (acc_done) begin
      ack_toggle_q <= ~ack_toggle_q;
    end
  end

  // Hold the result. The ring domain samples these flops at any pclk reset, so they have no reset
  // and change only when an access is done.
  clock_gate u_cg_response (
    .clk         (pclk),
    .enable      (acc_done),
    .test_enable (scan_en),
    .gclk        (done_clk)
  );

  always_ff @(posedge done_clk) begin
    rdata_hold_q <= acc_rdata;
    status_hold_q <= acc_status;
  end

endmodule
