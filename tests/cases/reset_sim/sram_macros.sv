// SRAM macro models for simulation

`timescale 1ns/1ps

// Inputs are taken at the rising edge, and the data outputs go unknown 1 ns
// later. Writes and reads happen at the falling edge, with read data 3 ns after
// it. Unwritten words read as X, as the macros have no reset.
module sram_1rw1r_model #(
  parameter ADDR_BITS = 9
) (
  input                  clk0,
  input                  csb0,
  input                  web0,
  input      [3:0]       wmask0,
  input  [ADDR_BITS-1:0] addr0,
  input      [31:0]      din0,
  output reg [31:0]      dout0,
  input                  clk1,
  input                  csb1,
  input  [ADDR_BITS-1:0] addr1,
  output reg [31:0]      dout1
);

  reg [31:0] memory [0:(1 << ADDR_BITS) - 1];
  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [ADDR_BITS-1:0] addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [ADDR_BITS-1:0] addr1_q;
  integer    byte_index;

  // port 0, read-write
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
    dout0    <= #1 32'bx;
  end

  always @(negedge clk0) begin
    if (csb0_q !== 1'b1) begin
      if (web0_q !== 1'b1) begin
        for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
          if (wmask0_q[byte_index] !== 1'b0) begin
            memory[addr0_q][8*byte_index +: 8] = din0_q[8*byte_index +: 8];
          end
        end
      end else begin
        dout0 <= #3 memory[addr0_q];
      end
    end
  end

  // port 1, read only
  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
    dout1   <= #1 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_q !== 1'b1) begin
      dout1 <= #3 memory[addr1_q];
    end
  end

endmodule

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

  sram_1rw1r_model #(.ADDR_BITS(9)) u_model (.*);

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(.ADDR_BITS(8)) u_model (.*);

endmodule
