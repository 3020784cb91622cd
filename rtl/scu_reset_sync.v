// Reset synchronizer with asynchronous assertion and two-flop release.
module scu_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  output wire rst_n_out
);

  reg stage_first;
  reg stage_second;

  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_first <= 1'b0;
      stage_second <= 1'b0;
    end else begin
      stage_first <= 1'b1;
      stage_second <= stage_first;
    end
  end

  assign rst_n_out = stage_second;

endmodule
