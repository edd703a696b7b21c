// Clock gate cell for the proofs

module sky130_fd_sc_hd__sdlclkp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK,
  output logic f_latch
);

  logic enable_latch;

  // latch the enable while the clock is low
  always_latch if (!CLK) enable_latch = GATE | SCE;

  assign GCLK = CLK & enable_latch;

  // show the latch to the miter
  assign f_latch = enable_latch;

endmodule
