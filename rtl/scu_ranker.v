// Stages 2 and 3 per-bucket survivor counts and per-lane ranks.
module scu_ranker (
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire          gate_enable,
  input  wire          pred_valid,
  input  wire [15:0]   pred_survive,
  input  wire [63:0]   pred_digit,
  input  wire          pred_last,

  output reg           rank_valid,
  output reg  [15:0]   rank_survive,
  output reg  [63:0]   rank_digit,
  output reg           rank_last,
  output reg  [63:0]   rank_rank,
  output reg  [79:0]   rank_count,
  output reg  [15:0]   rank_nonzero,
  output reg           rank_pass
);

  wire        stage_clk;
  reg  [47:0] part_rank;      // rank within the lane's half beat
  reg  [63:0] low_count;      // per bucket, lanes 0 to 7
  reg  [63:0] high_count;     // per bucket, lanes 8 to 15
  reg  [47:0] part_rank_q;
  reg  [63:0] low_count_q;
  reg  [63:0] high_count_q;
  reg  [2:0]  partial;
  reg  [3:0]  low_sum;
  reg  [3:0]  high_sum;
  reg  [3:0]  carry_in;
  integer     lane;
  integer     other;
  integer     bucket;

  // STAGE 2 HALF-BEAT COUNTS
  // Each half is counted on its own, and stage 3 adds the lower half's bucket
  // count to the ranks of the upper half.
  always @(*) begin
    part_rank = 48'b0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      partial = 3'd0;
      for (other = (lane / 8) * 8; other < lane; other = other + 1) begin
        if (pred_survive[other] && pred_digit[4*other +: 4] == pred_digit[4*lane +: 4])
          partial = partial + 3'd1;
      end
      part_rank[3*lane +: 3] = partial;
    end
  end

  always @(*) begin
    low_count = 64'b0;
    high_count = 64'b0;
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin
      low_sum = 4'd0;
      high_sum = 4'd0;
      for (lane = 0; lane < 8; lane = lane + 1) begin
        if (pred_survive[lane] && pred_digit[4*lane +: 4] == bucket[3:0])
          low_sum = low_sum + 4'd1;
        if (pred_survive[lane + 8] && pred_digit[4*(lane + 8) +: 4] == bucket[3:0])
          high_sum = high_sum + 4'd1;
      end
      low_count[4*bucket +: 4] = low_sum;
      high_count[4*bucket +: 4] = high_sum;
    end
  end

  // STAGE 2 REGISTERS
  always @(posedge clk_root) begin
    if (reset)
      rank_valid <= 1'b0;
    else
      rank_valid <= pred_valid;
  end

  scu_clock_gate u_gate_stage (
    .clk_in      (clk_root),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always @(posedge stage_clk) begin
    rank_survive <= pred_survive;
    rank_digit   <= pred_digit;
    rank_last    <= pred_last;
    part_rank_q  <= part_rank;
    low_count_q  <= low_count;
    high_count_q <= high_count;
  end

  // STAGE 3 RANKS AND COUNTS
  always @(*) begin
    rank_rank = 64'b0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (lane >= 8)
        carry_in = low_count_q[4*rank_digit[4*lane +: 4] +: 4];
      else
        carry_in = 4'd0;
      rank_rank[4*lane +: 4] = {1'b0, part_rank_q[3*lane +: 3]} + carry_in;
    end
  end

  always @(*) begin
    rank_count = 80'b0;
    rank_nonzero = 16'b0;
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin
      rank_count[5*bucket +: 5] = {1'b0, low_count_q[4*bucket +: 4]} + {1'b0, high_count_q[4*bucket +: 4]};
      rank_nonzero[bucket] = (|low_count_q[4*bucket +: 4]) | (|high_count_q[4*bucket +: 4]);
    end
    rank_pass = (|rank_survive) | rank_last;
  end

endmodule
