// Slice root clock gate, busy status and statistics counters.
module scu_slice_control (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        reset,

  input  wire        in_valid,
  input  wire        out_credit,
  input  wire        row_credit,

  input  wire        beat_valid,
  input  wire        pred_valid,
  input  wire [15:0] pred_survive,
  input  wire        rank_valid,
  input  wire        queue_busy,
  input  wire        fill_busy,
  input  wire        compact_valid,
  input  wire        xbar_busy,
  input  wire        row_buffer_busy,
  input  wire        drain_busy,
  input  wire        rows_busy,
  input  wire        filling_nonempty,
  input  wire        full_any,
  input  wire        row_valid,

  output wire        clk_root,
  output reg         stat_busy,
  output reg  [31:0] stat_beats,
  output reg  [31:0] stat_survivors,
  output reg  [31:0] stat_rows
);

  reg        root_enable;
  reg        busy_enable;
  reg        valid_wake;
  reg        out_credit_wake;
  reg        row_credit_wake;
  reg  [4:0] survivors;
  wire       beats_in_flight;
  integer    lane;

  assign beats_in_flight = beat_valid | pred_valid | rank_valid | queue_busy | fill_busy
                         | compact_valid | xbar_busy | row_buffer_busy;

  // ROOT CLOCK GATE
  // The beat and credit ports are registered on their own and joined to the
  // registered busy terms in front of the gate, so that the root clock runs on
  // the edge after their port flops have caught them.
  always @(posedge clk) begin
    valid_wake      <= in_valid;
    out_credit_wake <= out_credit;
    row_credit_wake <= row_credit;
    busy_enable     <= reset | beats_in_flight | drain_busy | full_any;
  end

  always @(*) begin
    root_enable = busy_enable | valid_wake | out_credit_wake | row_credit_wake;
  end

  scu_clock_gate u_gate_root (
    .clk_in      (clk),
    .enable      (root_enable),
    .test_enable (scan_en),
    .clk_out     (clk_root)
  );

  // BUSY STATUS
  always @(posedge clk) begin
    if (reset)
      stat_busy <= 1'b0;
    else
      stat_busy <= beats_in_flight | rows_busy | filling_nonempty | full_any;
  end

  // COUNTERS
  always @(*) begin
    survivors = 5'd0;
    for (lane = 0; lane < 16; lane = lane + 1)
      survivors = survivors + {4'd0, pred_survive[lane]};
  end

  always @(posedge clk_root) begin
    if (reset) begin
      stat_beats     <= 32'd0;
      stat_survivors <= 32'd0;
      stat_rows      <= 32'd0;
    end else begin
      if (beat_valid)
        stat_beats <= stat_beats + 32'd1;
      if (pred_valid)
        stat_survivors <= stat_survivors + {27'd0, survivors};
      if (row_valid)
        stat_rows <= stat_rows + 32'd1;
    end
  end

endmodule
