// Stage 1 range predicate and radix digit per lane.
module scu_predicate (
  input  wire          clk,
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire          gate_enable,
  input  wire          beat_valid,
  input  wire [1023:0] beat_data,
  input  wire [15:0]   beat_mask,
  input  wire          beat_last,
  input  wire [31:0]   key_lo,
  input  wire [31:0]   key_hi,
  input  wire [4:0]    digit_offset,
  input  wire          slice_enable,

  output reg           pred_valid,
  output reg  [15:0]   pred_survive,
  output reg  [63:0]   pred_digit,
  output reg           pred_last,
  output reg           ranker_gate_enable
);

  wire        stage_clk;
  reg  [15:0] survive;
  reg  [63:0] digit;
  reg  [31:0] key;
  integer     lane;

  // RANGE COMPARE
  // Unsigned a >= b as a tree of bit-pair merges. Written as a chain, the
  // 32-bit compare was built as a ripple and missed the cycle.
  function automatic at_least(input [31:0] a, input [31:0] b);
    reg [31:0] greater;
    reg [31:0] equal;
    integer    width;
    integer    bit_index;
    begin
      greater = a & ~b;
      equal = ~(a ^ b);
      for (width = 16; width >= 1; width = width / 2) begin
        for (bit_index = 0; bit_index < width; bit_index = bit_index + 1) begin
          greater[bit_index] = greater[2*bit_index+1] | (equal[2*bit_index+1] & greater[2*bit_index]);
          equal[bit_index] = equal[2*bit_index+1] & equal[2*bit_index];
        end
      end
      at_least = greater[0] | equal[0];
    end
  endfunction

  // RANGE AND DIGIT
  // Key bits above 31 read as zero, so offsets 29 to 31 give short digits.
  always @(*) begin
    survive = 16'b0;
    digit = 64'b0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      key = beat_data[64*lane +: 32];
      survive[lane] = beat_mask[lane] & slice_enable & at_least(key, key_lo) & at_least(key_hi, key);
      digit[4*lane +: 4] = 4'({4'b0000, key} >> digit_offset);
    end
  end

  // STAGE VALID
  always @(posedge clk_root) begin
    if (reset)
      pred_valid <= 1'b0;
    else
      pred_valid <= beat_valid;
  end

  always @(posedge clk) begin
    ranker_gate_enable <= reset | beat_valid;
  end

  // STAGE REGISTERS
  scu_clock_gate u_gate_stage (
    .clk_in      (clk_root),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always @(posedge stage_clk) begin
    pred_survive <= survive;
    pred_digit   <= digit;
    pred_last    <= beat_last;
  end

endmodule
