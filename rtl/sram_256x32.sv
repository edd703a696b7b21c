// 256 x 32 SRAM wrapper

module sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        p0_en,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        en0_q;
  logic [7:0]  addr0_q;
  logic [31:0] din0_q;
  logic        en1_q;
  logic [7:0]  addr1_q;
  logic        read_out_q;
  logic [31:0] rdata_q;
  logic [31:0] dout0_unused;
  logic [31:0] dout1;

  // register the macro inputs and capture the read word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en0_q      <= 1'b0;
      addr0_q    <= '0;
      din0_q     <= '0;
      en1_q      <= 1'b0;
      addr1_q    <= '0;
      read_out_q <= 1'b0;
      rdata_q    <= '0;
    end else begin
      en0_q      <= p0_en;
      addr0_q    <= p0_addr;
      din0_q     <= p0_wdata;
      en1_q      <= p1_en;
      addr1_q    <= p1_addr;
      read_out_q <= en1_q;
      // The macro drives X on dout1 after every rising edge, so only
      // the edge that follows a read's falling-edge output may take it.
      if (read_out_q) begin
        rdata_q <= dout1;
      end
      if (en0_q && en1_q) begin
        assert (addr0_q != addr1_q);
      end
    end
  end

  assign p1_rdata = rdata_q;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~en0_q),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (addr0_q),
    .din0   (din0_q),
    .dout0  (dout0_unused),
    .clk1   (clk),
    .csb1   (~en1_q),
    .addr1  (addr1_q),
    .dout1  (dout1)
  );

endmodule
