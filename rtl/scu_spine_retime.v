// Mid-spine register stage carrying read beats to the east slices.
module scu_spine_retime (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  input  wire [1:0]    in_valid,
  input  wire [2047:0] in_data,
  input  wire [31:0]   in_mask,
  input  wire [1:0]    in_last,

  output reg  [1:0]    out_valid,
  output wire [2047:0] out_data,
  output wire [31:0]   out_mask,
  output wire [1:0]    out_last
);

  // VALID
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'd0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // GATED BEAT REGISTERS
  // A local copy of the reset forces the gates open, so that the reset tree
  // never reaches a gate enable through logic.
  reg gate_reset;

  always @(posedge clk) begin
    gate_reset <= ~rst_n;
  end

  genvar h;

  generate
    for (h = 0; h < 2; h = h + 1) begin : g_half
      wire          half_clock;
      reg  [1023:0] data_q;
      reg  [15:0]   mask_q;
      reg           last_q;

      scu_clock_gate u_gate (
        .clk_in     (clk),
        .enable     (in_valid[h] | gate_reset),
        .test_enable(scan_en),
        .clk_out    (half_clock)
      );

      always @(posedge half_clock) begin
        data_q <= in_data[1024*h+1023:1024*h];
        if (!rst_n) begin
          mask_q <= 16'd0;
          last_q <= 1'b0;
        end else begin
          mask_q <= in_mask[16*h+15:16*h];
          last_q <= in_last[h];
        end
      end

      assign out_data[1024*h+1023:1024*h] = data_q;
      assign out_mask[16*h+15:16*h] = mask_q;
      assign out_last[h] = last_q;
    end
  endgenerate

endmodule
