// Single-port SRAM wrapper for the address table macro.
module scu_sram_1p #(
  parameter WORDS = 64,
  parameter BITS = 28
) (
  input  wire                     clk,
  input  wire                     ce,
  input  wire                     we,
  input  wire [$clog2(WORDS)-1:0] addr,
  input  wire [BITS-1:0]          wdata,
  output wire [BITS-1:0]          rdata
);

  generate
    if (WORDS == 64 && BITS == 28) begin : g_64x28
      fakeram7_64x28 u_macro (
        .clk    (clk),
        .ce_in  (ce),
        .we_in  (we),
        .addr_in(addr),
        .wd_in  (wdata),
        .rd_out (rdata)
      );
    end
  endgenerate

endmodule
