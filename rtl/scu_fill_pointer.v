// Stage 4 fill pointers, buffer states and row closes of the 16 buckets.
module scu_fill_pointer (
  input  wire          clk,
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire          head_valid,
  input  wire [79:0]   head_count,
  input  wire [15:0]   head_nonzero,
  input  wire          head_last,
  input  wire          head_pass,
  input  wire [15:0]   head_survive,
  input  wire [63:0]   head_digit,
  input  wire [63:0]   head_rank,
  input  wire          gate_enable,
  output reg           pop,

  input  wire          xbar_return,
  input  wire          drain_start,
  input  wire [3:0]    drain_start_bucket,
  input  wire          drain_start_buffer,

  output reg           fill_valid,
  output reg  [15:0]   fill_survive,
  output reg  [63:0]   fill_digit,
  output reg  [63:0]   fill_rank,
  output reg  [111:0]  fill_base,
  output reg  [63:0]   fill_bank_base,     // bank of each bucket's base position
  output reg  [15:0]   fill_buffer,
  output reg           fill_marker,
  output reg           compactor_gate_enable,

  output wire [15:0]   close_full,
  output reg  [15:0]   close_full_buffer,
  output wire [15:0]   close_flush,
  output reg  [15:0]   close_flush_buffer,
  output reg  [111:0]  close_flush_count,
  output reg           flushed,

  output reg           filling_nonempty,
  output reg           full_any,
  output wire          busy
);

  localparam integer XBAR_QUEUE_DEPTH = 4;

  // Bucket state
  reg  [15:0]  filling;
  reg  [15:0]  current;
  reg  [111:0] pointer;
  reg  [31:0]  free;            // bit 2b+u: buffer u of bucket b
  reg  [2:0]   credits;         // crossbar queue entries left
  reg          has_credit;
  reg          close_valid;     // the closes below belong to a popped beat
  reg  [15:0]  full_close_q;
  reg  [15:0]  flush_close_q;

  // Loop results
  reg          send;            // popped beat goes on to the crossbar
  reg  [15:0]  hold_bucket;
  reg          hold;
  reg  [15:0]  filling_next;
  reg  [15:0]  current_next;
  reg  [111:0] pointer_next;
  reg  [31:0]  take;
  reg  [15:0]  full_next;
  reg  [15:0]  flush_next;
  reg  [111:0] base;
  reg  [63:0]  bank_base;
  reg  [15:0]  buffer;
  reg  [2:0]   credits_next;

  reg  [127:0] sum;             // pointer plus count, per bucket
  reg  [95:0]  tail;            // low pointer bits plus count, per bucket
  reg  [15:0]  over;
  reg  [15:0]  other_free;
  reg  [15:0]  reach;
  reg  [15:0]  flip;
  integer      bucket;

  wire         stage_clk;

  // HOLD DECISION
  // This path and the update below form the one-cycle loop. Both read only
  // registers: the bucket state, the credit flag and the queue head.
  always @(*) begin
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin
      sum[8*bucket +: 8] = {1'b0, pointer[7*bucket +: 7]} + {3'b000, head_count[5*bucket +: 5]};
      other_free[bucket] = current[bucket] ? free[2*bucket] : free[2*bucket+1];
      // Only pointers from 112 up can reach the row end with 16 or fewer
      // elements, so the row-end test needs a 5-bit sum only.
      tail[6*bucket +: 6] = {2'b00, pointer[7*bucket +: 4]} + {1'b0, head_count[5*bucket +: 5]};
      reach[bucket] = filling[bucket] & (&pointer[7*bucket+4 +: 3]) & (|tail[6*bucket+4 +: 2]);
      over[bucket] = reach[bucket] & ((tail[6*bucket+5]) | (|tail[6*bucket +: 4]));
      flip[bucket] = over[bucket] | (reach[bucket] & other_free[bucket]);
      hold_bucket[bucket] = head_nonzero[bucket]
                          & ((over[bucket] & !other_free[bucket])
                           | (!filling[bucket] & !free[2*bucket] & !free[2*bucket+1]));
    end
    hold = (|hold_bucket) | (head_pass & !has_credit);
    pop = head_valid & !hold;
    send = pop & head_pass;
  end

  // PLACEMENT AND CLOSES
  always @(*) begin
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin
      base[7*bucket +: 7] = filling[bucket] ? pointer[7*bucket +: 7] : 7'd0;
      bank_base[4*bucket +: 4] = base[7*bucket +: 4] + 4'(bucket);
      buffer[bucket] = filling[bucket] ? current[bucket] : !free[2*bucket];

      filling_next[bucket] = filling[bucket];
      current_next[bucket] = current[bucket];
      pointer_next[7*bucket +: 7] = pointer[7*bucket +: 7];
      take[2*bucket +: 2] = 2'b00;
      full_next[bucket] = 1'b0;

      if (head_nonzero[bucket]) begin
        if (!filling[bucket]) begin
          filling_next[bucket] = 1'b1;
          current_next[bucket] = buffer[bucket];
          pointer_next[7*bucket +: 7] = {2'b00, head_count[5*bucket +: 5]};
          take[2*bucket + {31'd0, buffer[bucket]}] = 1'b1;
        end else if (!reach[bucket]) begin
          pointer_next[7*bucket +: 7] = sum[8*bucket +: 7];
        end else if (flip[bucket]) begin
          full_next[bucket] = 1'b1;
          current_next[bucket] = !current[bucket];
          pointer_next[7*bucket +: 7] = sum[8*bucket +: 7];
          take[2*bucket + {31'd0, !current[bucket]}] = 1'b1;
        end else begin
          full_next[bucket] = 1'b1;
          filling_next[bucket] = 1'b0;
          pointer_next[7*bucket +: 7] = 7'd0;
        end
      end

      // Flush closes every partial row after the beat's own placements
      flush_next[bucket] = head_last & filling_next[bucket] & (|pointer_next[7*bucket +: 7]);
      if (flush_next[bucket])
        filling_next[bucket] = 1'b0;
    end
  end

  // BUCKET STATE
  always @(posedge clk_root) begin
    if (reset) begin
      filling <= 16'b0;
      current <= 16'b0;
      pointer <= 112'b0;
    end else if (pop) begin
      filling <= filling_next;
      current <= current_next;
      pointer <= pointer_next;
    end
  end

  // A buffer is taken by a placement and returned when its drain starts.
  always @(posedge clk_root) begin
    if (reset) begin
      free <= {32{1'b1}};
    end else begin
      if (pop)
        free <= free & ~take;
      if (drain_start)
        free[{drain_start_bucket, drain_start_buffer}] <= 1'b1;
    end
  end

  // CROSSBAR CREDITS
  always @(*) begin
    credits_next = credits;
    if (send && !xbar_return)
      credits_next = credits - 3'd1;
    if (xbar_return && !send)
      credits_next = credits + 3'd1;
  end

  always @(posedge clk_root) begin
    if (reset) begin
      credits    <= XBAR_QUEUE_DEPTH[2:0];
      has_credit <= 1'b1;
    end else begin
      credits    <= credits_next;
      has_credit <= credits_next != 3'd0;
    end
  end

  // CLOSE EVENTS
  // The close vectors are registered every cycle and qualified afterwards by
  // the registered pop, which keeps them off the fanout of the loop.
  always @(posedge clk_root) begin
    if (reset) begin
      close_valid <= 1'b0;
      flushed     <= 1'b0;
      fill_valid  <= 1'b0;
    end else begin
      close_valid <= pop;
      flushed     <= pop & head_last;
      fill_valid  <= send;
    end
  end

  assign close_full = full_close_q & {16{close_valid}};
  assign close_flush = flush_close_q & {16{close_valid}};

  always @(posedge clk_root) begin
    full_close_q       <= full_next;
    flush_close_q      <= flush_next;
    close_full_buffer  <= current;
    close_flush_buffer <= current_next;
    close_flush_count  <= pointer_next;
  end

  always @(posedge clk) begin
    compactor_gate_enable <= reset | send;
  end

  // STAGE 4 REGISTERS
  // They load whenever the head is valid, and fill_valid marks the beats that pass.
  scu_clock_gate u_gate_stage (
    .clk_in      (clk_root),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always @(posedge stage_clk) begin
    fill_survive   <= head_survive;
    fill_digit     <= head_digit;
    fill_rank      <= head_rank;
    fill_base      <= base;
    fill_bank_base <= bank_base;
    fill_buffer    <= buffer;
    fill_marker    <= (|full_next) | (|flush_next);
  end

  // STATUS
  always @(*) begin
    filling_nonempty = 1'b0;
    full_any = 1'b0;
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin
      if (filling[bucket] && pointer[7*bucket +: 7] != 7'd0)
        filling_nonempty = 1'b1;
      if (!free[2*bucket] && !(filling[bucket] && !current[bucket]))
        full_any = 1'b1;
      if (!free[2*bucket+1] && !(filling[bucket] && current[bucket]))
        full_any = 1'b1;
    end
  end

  assign busy = fill_valid | flushed | close_valid;

  // CHECKS
  generate
    genvar bucket_index;
    for (bucket_index = 0; bucket_index < 16; bucket_index = bucket_index + 1) begin : g_row_end_check
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        !head_valid || !filling[bucket_index]
        || (reach[bucket_index] == sum[8*bucket_index+7]
            && over[bucket_index] == (sum[8*bucket_index+7] && sum[8*bucket_index +: 7] != 7'd0)));
    end
  endgenerate

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && (take & ~free) != 32'b0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(drain_start && free[{drain_start_bucket, drain_start_buffer}]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(xbar_return && credits == XBAR_QUEUE_DEPTH[2:0]));

  generate
    genvar index;
    for (index = 0; index < 16; index = index + 1) begin : g_check
      assert property (@(posedge clk) disable iff (reset !== 1'b0) !(filling[index] && free[2*index + current[index]]));
    end
  endgenerate

endmodule
