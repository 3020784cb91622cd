// Slice port registers for the read beat, configuration and reset.
module scu_slice_input (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          in_valid,
  input  wire [1023:0] in_data,
  input  wire [15:0]   in_mask,
  input  wire          in_last,

  input  wire [31:0]   cfg_key_lo,
  input  wire [31:0]   cfg_key_hi,
  input  wire [4:0]    cfg_digit_offset,
  input  wire          cfg_enable,

  output wire          reset,
  output reg           beat_valid,
  output reg  [1023:0] beat_data,
  output reg  [15:0]   beat_mask,
  output reg           beat_last,
  output reg  [31:0]   key_lo,
  output reg  [31:0]   key_hi,
  output reg  [4:0]    digit_offset,
  output reg           slice_enable,
  output reg           predicate_gate_enable
);

  reg rst_n_q;

  // RESET COPY
  always @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // BEAT VALID
  // The valid and the next stage's gate enable run on the ungated clock so that
  // a beat is caught while the root gate is still closed.
  always @(posedge clk) begin
    if (reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= in_valid;
  end

  always @(posedge clk) begin
    predicate_gate_enable <= reset | in_valid;
  end

  // PORT REGISTERS
  // They capture in every cycle on the ungated clock, with no reset, and
  // beat_valid marks the cycles that hold a beat. A gate here would need its
  // enable from in_valid straight off the port, which leaves it no time.
  // Configuration is static during a pass, so each beat sees its pass's values.
  always @(posedge clk) begin
    beat_data    <= in_data;
    beat_mask    <= in_mask;
    beat_last    <= in_last;
    key_lo       <= cfg_key_lo;
    key_hi       <= cfg_key_hi;
    digit_offset <= cfg_digit_offset;
    slice_enable <= cfg_enable;
  end

endmodule
