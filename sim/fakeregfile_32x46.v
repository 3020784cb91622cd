// Behavioural model of the 32x46 two-port register file macro.
module fakeregfile_32x46 (
  input  wire        wclk,
  input  wire        rclk,
  input  wire        wen_in,
  input  wire        ren_in,
  input  wire [4:0]  waddr_in,
  input  wire [4:0]  raddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  output reg  [45:0] rdata_out
);

  reg [45:0] memory [0:31];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ PORT
  // A read of the word written on the same edge returns the old contents.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
  end

endmodule
