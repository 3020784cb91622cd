// West-edge read-stream registers, in_ credits and the pass state machine.
module scu_input_split (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // READ STREAM
  input  wire          mem_rd_valid,
  output reg           mem_rd_ready,
  input  wire [4095:0] mem_rd_data,
  input  wire [63:0]   mem_rd_mask,
  input  wire          mem_rd_last,

  // PASS CONTROL
  input  wire [3:0]    slice_enable,
  input  wire          start,
  input  wire          flush,
  output wire          running,
  output wire          flushing,
  output reg           flush_pending,

  // SLICE SIDE
  input  wire [3:0]    in_credit,
  input  wire [3:0]    stat_flushed,
  output reg  [3:0]    beat_valid,
  output wire [4095:0] beat_data,
  output wire [63:0]   beat_mask,
  output wire [3:0]    beat_last
);

  // From an accept to the next accept on the same in_ credit takes 7 cycles
  // for slices 0 and 2: the west register, slice stages 0 to 3, the pop
  // into stage 4 with its in_credit flop, and the ready flop here. The
  // mid-spine stage makes it 8, so ten credits leave two to spare.
  localparam BEAT_QUEUE_DEPTH = 10;

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] RUNNING = 2'd1;
  localparam [1:0] FLUSHING = 2'd2;

  // PASS STATE
  // A taken last beat is registered before it moves the state, and the
  // running and flushing outputs account for it, so they change at the same
  // edge as before.
  reg        last_taken;
  reg  [1:0] state;
  reg  [1:0] state_next;
  reg        flush_pending_next;
  reg        inject;
  reg  [3:0] flushed_seen;

  wire accept = mem_rd_valid & mem_rd_ready;
  wire accept_last = accept & mem_rd_last;
  wire load = accept | inject;
  wire [3:0] take = {4{load}} & slice_enable;
  wire all_flushed = &(flushed_seen | stat_flushed | ~slice_enable);

  assign running = (state == RUNNING) & ~last_taken;
  assign flushing = (state == FLUSHING) | last_taken;

  always @(*) begin
    state_next = state;
    flush_pending_next = flush_pending;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = RUNNING;
        end
      end
      RUNNING: begin
        if (last_taken || inject) begin
          state_next = FLUSHING;
          flush_pending_next = 1'b0;
        end else if (flush) begin
          flush_pending_next = 1'b1;
        end
      end
      FLUSHING: begin
        if (all_flushed) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      last_taken <= 1'b0;
      state <= IDLE;
      flush_pending <= 1'b0;
      flushed_seen <= 4'd0;
    end else begin
      last_taken <= accept_last;
      state <= state_next;
      flush_pending <= flush_pending_next;
      if (state == IDLE) begin
        flushed_seen <= 4'd0;
      end else begin
        flushed_seen <= flushed_seen | stat_flushed;
      end
    end
  end

  // IN_ CREDITS
  // The counters see each beat one cycle late, from beat_valid, so the read
  // stream's inputs reach only the west-edge registers. The ready decision
  // assumes that the ready or flush beat of this cycle is taken, which is
  // exact while the source keeps mem_rd_valid high.
  // in_credit leaves a slice late in the cycle and crosses the spine, so the
  // check is settled from flops for both of its values and in_credit only
  // picks one.
  reg  [3:0] credit_count [0:3];
  reg  [3:0] credit_ok_with;
  reg  [3:0] credit_ok_without;
  reg  [3:0] credit_ok_next;
  reg  [2:0] credit_need;

  integer s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      credit_need = 3'd1 + {2'd0, beat_valid[s]} + {2'd0, mem_rd_ready | inject};
      credit_ok_with[s] = ({1'b0, credit_count[s]} + 5'd1 >= {2'd0, credit_need}) | ~slice_enable[s];
      credit_ok_without[s] = ({1'b0, credit_count[s]} >= {2'd0, credit_need}) | ~slice_enable[s];
      credit_ok_next[s] = in_credit[s] ? credit_ok_with[s] : credit_ok_without[s];
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 4; s = s + 1) begin
      if (!rst_n) begin
        credit_count[s] <= BEAT_QUEUE_DEPTH[3:0];
      end else begin
        credit_count[s] <= credit_count[s] - {3'd0, beat_valid[s]} + {3'd0, in_credit[s]};
      end
    end
  end

  // READY AND FLUSH INJECTION
  // Both are flops, so each is decided for the next edge from the credits
  // left after this edge. Only the last-beat term of the ready flop comes
  // from the read stream's inputs.
  wire credits_ok = &credit_ok_next;
  wire pass_goes_on = running & ~inject & ~flush_pending & ~flush;
  wire ready_early = pass_goes_on & (|slice_enable) & credits_ok;
  wire inject_early = running & ~inject & (flush_pending | flush) & credits_ok;
  reg  [3:0] quarter_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_rd_ready <= 1'b0;
      inject <= 1'b0;
      quarter_open <= 4'hf;
      beat_valid <= 4'd0;
    end else begin
      mem_rd_ready <= ready_early & ~accept_last;
      inject <= inject_early & ~accept_last;
      quarter_open <= slice_enable & {4{ready_early | inject_early}};
      beat_valid <= take;
    end
  end

  // WEST-EDGE QUARTERS
  // A quarter's clock runs only while it may load, so a disabled slice's
  // quarter never toggles. The enable flops are forced on in reset, so that
  // the gated registers see it from the second edge.
  genvar q;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_quarter
      wire        quarter_clock;
      reg  [1023:0] data_q;
      reg  [15:0]   mask_q;
      reg           last_q;

      scu_clock_gate u_gate (
        .clk_in     (clk),
        .enable     (quarter_open[q]),
        .test_enable(scan_en),
        .clk_out    (quarter_clock)
      );

      always @(posedge quarter_clock) begin
        data_q <= mem_rd_data[1024*q+1023:1024*q];
        if (!rst_n) begin
          mask_q <= 16'd0;
          last_q <= 1'b0;
        end else begin
          mask_q <= inject ? 16'd0 : mem_rd_mask[16*q+15:16*q];
          last_q <= inject | mem_rd_last;
        end
      end

      assign beat_data[1024*q+1023:1024*q] = data_q;
      assign beat_mask[16*q+15:16*q] = mask_q;
      assign beat_last[q] = last_q;
    end
  endgenerate

  // ASSERTIONS
  // Each check is sampled at the rising edge and judged at the next falling
  // edge, when the reset synchronizer has already been cleared by a reset at
  // the port. A power-up state is then never judged before reset has acted.
  reg [12:0] check_now;
  reg [12:0] check_sampled;
  reg        check_armed;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      check_now[3*s] = credit_count[s] - {3'd0, beat_valid[s]} <= BEAT_QUEUE_DEPTH;
      check_now[3*s+1] = !take[s] || credit_count[s] != {3'd0, beat_valid[s]};
      check_now[3*s+2] = !in_credit[s] || credit_count[s] - {3'd0, beat_valid[s]} != BEAT_QUEUE_DEPTH[3:0] || take[s];
    end
    check_now[12] = !(accept && inject);
  end

  always @(posedge clk) begin
    check_sampled <= check_now;
    check_armed <= rst_n;
  end

  always @(negedge clk) begin
    if (rst_n && check_armed) begin
      for (s = 0; s < 13; s = s + 1) begin
        assert (check_sampled[s]);
      end
    end
  end

endmodule
