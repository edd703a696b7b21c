// Ring busy term against its survivor

module ring_busy_miter (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_xrst_n,
  input logic        ring_in_valid,
  input logic [7:0]  ring_in_data,
  input logic        pclk,
  input logic        pix_xrst_n,
  input logic        scan_en,
  input logic        acc_done,
  input logic [31:0] acc_rdata,
  input logic [7:0]  acc_status
);

  logic          gold_out_valid, mutant_out_valid;
  logic [7:0]    gold_out_data, mutant_out_data;
  logic          gold_start, mutant_start;
  logic          gold_write, mutant_write;
  logic [15:0]   gold_addr, mutant_addr;
  logic [31:0]   gold_wdata, mutant_wdata;
  logic [159:0]  gold_data, mutant_data;
  logic [19:0]   gold_valid, mutant_valid;
  logic [3:0]    gold_wait, mutant_wait;
  logic [166:0]  gold_control, mutant_control;
  logic [8:0]    gold_stages, mutant_stages;
  logic [2:0]    gold_latches, mutant_latches;

  ring_slave_gold gold (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_xrst_n (ring_xrst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (gold_out_valid), .ring_out_data (gold_out_data),
    .pclk (pclk), .pix_xrst_n (pix_xrst_n), .scan_en (scan_en),
    .acc_start (gold_start), .acc_write (gold_write), .acc_addr (gold_addr), .acc_wdata (gold_wdata),
    .acc_done (acc_done), .acc_rdata (acc_rdata), .acc_status (acc_status),
    .f_data (gold_data), .f_valid (gold_valid), .f_wait (gold_wait), .f_control (gold_control),
    .f_stages (gold_stages), .f_latches (gold_latches)
  );

  ring_slave_mutant mutant (
    .ring_clk (ring_clk), .ring_rst_n (ring_rst_n), .ring_xrst_n (ring_xrst_n),
    .ring_in_valid (ring_in_valid), .ring_in_data (ring_in_data),
    .ring_out_valid (mutant_out_valid), .ring_out_data (mutant_out_data),
    .pclk (pclk), .pix_xrst_n (pix_xrst_n), .scan_en (scan_en),
    .acc_start (mutant_start), .acc_write (mutant_write), .acc_addr (mutant_addr), .acc_wdata (mutant_wdata),
    .acc_done (acc_done), .acc_rdata (acc_rdata), .acc_status (acc_status),
    .f_data (mutant_data), .f_valid (mutant_valid), .f_wait (mutant_wait), .f_control (mutant_control),
    .f_stages (mutant_stages), .f_latches (mutant_latches)
  );

  // start both copies in reset
  initial assume (!ring_rst_n && !ring_xrst_n && !pix_xrst_n);

  // Hold scan_en low, as the interface requires in functional operation. With it high
  // the request registers copy the pipeline at every edge and show the marked byte.
  always @* assume (!scan_en);

  // Power up the latches alike, since both copies stand for one chip and no reset
  // clears a latch.
  initial assume (gold_latches == mutant_latches);

  // Power up the held request and answer alike too: they have no reset, and the invariant below
  // holds them equal in every later step.
  initial assume (gold_control == mutant_control);

`ifdef PLANTED_SEARCH
  logic ring_clk_past;

  // sample ring_clk
  always @($global_clock) ring_clk_past <= ring_clk;

  // Narrow the search to one command byte, a ring_clk edge every second step and a
  // pclk side in reset, which refuses every packet. Without it z3 ran 20 minutes
  // at step 50 without an answer.
  always @* begin
    if (!$initstate) assume (ring_clk != ring_clk_past);
    if (!$initstate) assume (ring_rst_n && ring_xrst_n);
    assume (!pix_xrst_n);
    assume (!ring_in_valid || ring_in_data == 8'hA1);
  end
`endif

  // compare every output of the unit
  always @* begin
    port_valid: assert (gold_out_valid == mutant_out_valid);
    port_data: assert (gold_out_data == mutant_out_data);
    port_start: assert (gold_start == mutant_start);
    port_write: assert (gold_write == mutant_write);
    port_addr: assert (gold_addr == mutant_addr);
    port_wdata: assert (gold_wdata == mutant_wdata);
  end

`ifndef OUTPUTS_ONLY
  // hold the other state equal
  always @* begin
    same_control: assert (gold_control == mutant_control);
    same_valid: assert (gold_valid == mutant_valid);
    same_wait: assert (gold_wait == mutant_wait);
    same_stages: assert (gold_stages == mutant_stages);
    same_latches: assert (gold_latches == mutant_latches);
  end

  // allow the marked byte alone to differ
  for (genvar stage = 0; stage < 20; stage++) begin : data_stage
    always @*
      assert (gold_data[8*stage +: 8] == mutant_data[8*stage +: 8]
             || (stage == int'(gold_wait) && stage >= 1 && stage <= 14));
  end

  // bound the response counter
  always @* wait_range: assert (gold_wait <= 4'd14);

  // Keep the launched packet valid around the mark, so that the marked byte is never
  // parsed as the last byte of a packet.
  for (genvar stage = 1; stage < 20; stage++) begin : valid_stage
    always @*
      assert (gold_wait == 4'd0 || stage < int'(gold_wait) || stage > int'(gold_wait) + 7
              || gold_valid[stage]);
  end
`endif

endmodule
