// Four-state reset testbench

`timescale 1ns/1ps

module reset_tb;

  localparam real PCLK_PERIOD = 13.333;
  localparam real RING_PERIOD = 40.0;
  localparam int  PIX_RESET_CYCLES = 12;
  localparam int  RING_RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 600;

  logic        pclk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        pix_rst_n = 1'bx;
  logic        pix_in_valid = 1'bx;
  logic        pix_in_sof = 1'bx;
  logic        pix_in_eol = 1'bx;
  logic [59:0] pix_in_data = 'x;
  logic        ring_rst_n = 1'bx;
  logic        ring_in_valid = 1'bx;
  logic [7:0]  ring_in_data = 'x;
  logic        scan_en = 1'bx;
  logic        test_mode = 1'bx;
  logic [7:0]  scan_in = 'x;
  wire         pix_out_valid;
  wire         pix_out_sof;
  wire         pix_out_eol;
  wire  [59:0] pix_out_data;
  wire         ring_out_valid;
  wire  [7:0]  ring_out_data;
  wire  [7:0]  scan_out;

  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  comp_engine dut (.*);

  // outputs checked after release
  localparam int SIGNALS = 8;
  string names [SIGNALS] = '{"pix_out_valid", "pix_out_sof", "pix_out_eol", "scan_out[6:0]",
                            "ring_out_valid", "scan_out[7]", "pix_out_data", "ring_out_data"};
  int  samples [SIGNALS];
  int  unknown [SIGNALS];
  int  unknown_valid [SIGNALS];
  real first_unknown [SIGNALS];
  bit  checking = 1'b0;

  function automatic void sample(int index, logic [59:0] value, logic valid);
    samples[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0) first_unknown[index] = $realtime;
      unknown[index]++;
      if (valid !== 1'b0) unknown_valid[index]++;
    end
  endfunction

  // sample each domain in the middle of its cycle
  always @(negedge pclk) begin
    if (checking) begin
      sample(0, pix_out_valid, 1'b1);
      sample(1, pix_out_sof, 1'b1);
      sample(2, pix_out_eol, 1'b1);
      sample(3, scan_out[6:0], 1'b1);
      sample(6, pix_out_data, pix_out_valid);
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      sample(4, ring_out_valid, 1'b1);
      sample(5, scan_out[7], 1'b1);
      sample(7, ring_out_data, ring_out_valid);
    end
  end

  bit  skip_reset;
  real reset_ns;
  int  failed;
  bit  bad;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    reset_ns = (PIX_RESET_CYCLES * PCLK_PERIOD > RING_RESET_CYCLES * RING_PERIOD) ?
               PIX_RESET_CYCLES * PCLK_PERIOD : RING_RESET_CYCLES * RING_PERIOD;

    // run both clocks with every input unknown
    #(2 * RING_PERIOD + 3);

    // assert both resets with the test inputs low
    scan_en = 1'b0;
    test_mode = 1'b0;
    pix_rst_n = skip_reset;
    ring_rst_n = skip_reset;
    if (skip_reset) $display("reset_sim: at %0.1f ns, resets held high for %0.1f ns", $realtime, reset_ns);
    else $display("reset_sim: at %0.1f ns, resets asserted for %0.1f ns", $realtime, reset_ns);
    #(reset_ns);

    // idle the inputs, then release
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_in = '0;
    #1;
    pix_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("reset_sim: at %0.1f ns, resets released, checking for %0d pclk cycles", $realtime, CHECK_CYCLES);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge pclk);
      if (cycle % 200 == 0) begin
        $display("reset_sim: at %0.1f ns, cycle %0d", $realtime, cycle);
        $fflush;
      end
    end
    checking = 1'b0;

    // report one line per output
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      bad = (index < 6) ? (unknown[index] > 0) : (unknown_valid[index] > 0);
      bad = bad || samples[index] == 0;
      failed += bad;
      if (unknown[index] == 0) begin
        $display("reset_sim: %-14s %4d samples, never unknown, %s", names[index], samples[index], bad ? "FAIL" : "PASS");
      end else if (index < 6) begin
        $display("reset_sim: %-14s %4d samples, %4d unknown, first at %0.1f ns, %s",
                 names[index], samples[index], unknown[index], first_unknown[index], bad ? "FAIL" : "PASS");
      end else begin
        $display("reset_sim: %-14s %4d samples, %4d unknown, %0d of them while valid was not low, first at %0.1f ns, %s",
                 names[index], samples[index], unknown[index], unknown_valid[index], first_unknown[index],
                 bad ? "FAIL" : "PASS");
      end
    end
    if (failed == 0) $display("reset_sim: PASS");
    else $display("reset_sim: FAIL, %0d outputs", failed);
    $finish;
  end

endmodule
