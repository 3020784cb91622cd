// Two-port register file wrapper that selects the kit macro by size.
module scu_sram_2p #(
  parameter integer WORDS = 128,
  parameter integer BITS  = 64
) (
  input  wire                     wclk,
  input  wire                     wen,
  input  wire [$clog2(WORDS)-1:0] waddr,
  input  wire [BITS-1:0]          wdata,
  input  wire                     rclk,
  input  wire                     ren,
  input  wire [$clog2(WORDS)-1:0] raddr,
  output wire [BITS-1:0]          rdata
);

  // MACRO SELECTION
  // Every write covers the whole word, so the bit mask is tied high.
  generate
    if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .wclk      (wclk),
        .rclk      (rclk),
        .wen_in    (wen),
        .ren_in    (ren),
        .waddr_in  (waddr),
        .raddr_in  (raddr),
        .wdata_in  (wdata),
        .wmask_in  ({BITS{1'b1}}),
        .rdata_out (rdata)
      );
    end else if (WORDS == 32 && BITS == 46) begin : g_32x46
      fakeregfile_32x46 u_macro (
        .wclk      (wclk),
        .rclk      (rclk),
        .wen_in    (wen),
        .ren_in    (ren),
        .waddr_in  (waddr),
        .raddr_in  (raddr),
        .wdata_in  (wdata),
        .wmask_in  ({BITS{1'b1}}),
        .rdata_out (rdata)
      );
    end
  endgenerate

endmodule
