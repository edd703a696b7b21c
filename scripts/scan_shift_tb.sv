// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_lengths.svh"

  localparam int CHAINS = 8;
  localparam int CYCLES = 3 * LONGEST + 16;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // shift mode, resets held inactive, data inputs idle
  comp_engine dut (
    .pclk           (clock),
    .pix_rst_n      (1'b1),
    .pix_in_valid   (1'b0),
    .pix_in_sof     (1'b0),
    .pix_in_eol     (1'b0),
    .pix_in_data    (60'd0),
    .pix_out_valid  (),
    .pix_out_sof    (),
    .pix_out_eol    (),
    .pix_out_data   (),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int state;
  int source;
  bit pattern [CHAINS][CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_bad [CHAINS];
  int failed = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = LENGTHS[16 * chain +: 16];

    // build 0011 for two chain lengths, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = chain + 1;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = (cycle < 2 * LONGEST) ? cycle[1] : $random(state);
      end
      first_bad[chain] = -1;
    end
    $display("scan_shift: %0d cycles of 40 ns, longest chain %0d", CYCLES, LONGEST);
    $fflush;

    // drive each bit before its rising edge, check after it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #20 clock = 1'b1;
      #20 clock = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        source = cycle - length[chain] + 1;
        if (source < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== pattern[chain][source]) begin
          mismatches[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
          if (first_bad[chain] < 0) first_bad[chain] = cycle;
        end
      end
      if (cycle % 500 == 499) begin
        $display("scan_shift: cycle %0d of %0d", cycle + 1, CYCLES);
        $fflush;
      end
    end

    // report one line per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] > length[chain]) begin
        $display("scan_shift: chain %0d length %0d, %0d bits compared, PASS",
                 chain, length[chain], compared[chain]);
      end else begin
        failed++;
        $display("scan_shift: chain %0d length %0d, %0d bits compared, %0d wrong (%0d unknown), first at cycle %0d, FAIL",
                 chain, length[chain], compared[chain], mismatches[chain], unknown[chain], first_bad[chain]);
      end
    end
    if (failed == 0) $display("scan_shift: PASS");
    else $display("scan_shift: FAIL on %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
