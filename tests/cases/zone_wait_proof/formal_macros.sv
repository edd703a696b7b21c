// SRAM macro for the proofs

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  // Drive both outputs freely at every step. The wrapper takes dout1 only at the
  // edge after a read, so this covers every content and every write order.
  (* anyseq *) logic [31:0] any_dout0;
  (* anyseq *) logic [31:0] any_dout1;

  assign dout0 = any_dout0;
  assign dout1 = any_dout1;

endmodule
