// Stage 5 row position, buffer, bank and word of every survivor.
module scu_compactor (
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire          gate_enable,
  input  wire          fill_valid,
  input  wire [15:0]   fill_survive,
  input  wire [63:0]   fill_digit,
  input  wire [63:0]   fill_rank,
  input  wire [111:0]  fill_base,
  input  wire [63:0]   fill_bank_base,
  input  wire [15:0]   fill_buffer,
  input  wire          fill_marker,

  output reg           compact_valid,
  output reg  [15:0]   compact_lane_valid,
  output reg  [63:0]   compact_bank,       // logical bank per lane
  output reg  [15:0]   compact_buffer,
  output reg  [111:0]  compact_word,
  output reg           compact_marker
);

  wire        stage_clk;
  reg  [63:0] bank;
  reg  [15:0] unit;
  reg  [111:0] word;
  reg  [127:0] position;
  reg  [3:0]  digit;
  integer     lane;

  // POSITION AND ADDRESS
  // Positions from 128 up spill into the other buffer of the bucket. The bank
  // adds the rank to the bank of the base, which stage 4 registers per bucket,
  // so that it takes one short adder after the bucket select.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      digit = fill_digit[4*lane +: 4];
      position[8*lane +: 8] = {1'b0, fill_base[7*digit +: 7]} + {4'b0000, fill_rank[4*lane +: 4]};
      unit[lane] = fill_buffer[digit] ^ position[8*lane+7];
      bank[4*lane +: 4] = fill_bank_base[4*digit +: 4] + fill_rank[4*lane +: 4];
      word[7*lane +: 7] = {digit, position[8*lane+4 +: 3]};
    end
  end

  // STAGE 5 REGISTERS
  always @(posedge clk_root) begin
    if (reset)
      compact_valid <= 1'b0;
    else
      compact_valid <= fill_valid;
  end

  scu_clock_gate u_gate_stage (
    .clk_in      (clk_root),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always @(posedge stage_clk) begin
    compact_lane_valid <= fill_survive;
    compact_bank       <= bank;
    compact_buffer     <= unit;
    compact_word       <= word;
    compact_marker     <= fill_marker;
  end

endmodule
