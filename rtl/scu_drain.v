// Row close bookkeeping, row events and the row drain to the out port.
module scu_drain #(
  parameter integer BANKS = 16,
  localparam integer DEPTH = 16 / BANKS,
  localparam integer PHASE_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam integer MACROS = 2 * DEPTH
) (
  input  wire          clk,
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire [15:0]   close_full,
  input  wire [15:0]   close_full_buffer,
  input  wire [15:0]   close_flush,
  input  wire [15:0]   close_flush_buffer,
  input  wire [111:0]  close_flush_count,
  input  wire          marker_done,

  input  wire          row_credit,
  output reg           row_valid,
  output reg  [3:0]    row_bucket,
  output reg  [7:0]    row_count,

  output reg           drain_start,
  output wire [3:0]    drain_start_bucket,
  output wire          drain_start_buffer,

  output reg                   guard_active,
  output wire [4:0]            guard_index,
  output reg  [3:0]            guard_words,
  output reg  [2:0]            guard_word,          // next word to read
  output reg  [PHASE_BITS-1:0] guard_phase,
  output reg                   issue_active,
  output reg  [4:0]            issue_index,
  output reg  [3:0]            issue_words,
  output reg  [2:0]            issue_word,
  output reg  [PHASE_BITS-1:0] issue_phase,

  output reg                   read_issue,
  output reg                   read_buffer,
  output reg  [PHASE_BITS-1:0] read_phase,
  output reg  [6:0]            read_address,
  input  wire [BANKS*MACROS*64-1:0] read_data,

  input  wire          out_credit,
  output reg           out_valid,
  output reg  [1023:0] out_data,
  output reg  [15:0]   out_mask,
  output reg           out_last,
  output reg  [3:0]    out_bucket,

  output wire          rows_busy,
  output wire          busy
);

  localparam integer OUT_CREDITS = 6;
  localparam integer ROW_CREDITS = 16;
  localparam integer ROW_QUEUE_DEPTH = 32;

  // Per buffer, index {bucket, buffer}
  reg  [31:0]  pending;             // closed, no row event yet
  reg  [31:0]  second;              // second close of its bucket in its set
  reg  [5:0]   row_set [0:31];
  reg  [7:0]   buffer_count [0:31];
  reg  [31:0]  close_hit;
  reg  [31:0]  close_is_full;

  // Close sets
  reg  [5:0]   set_allocate;        // next set number
  reg  [5:0]   set_head;            // set being serialized
  reg  [5:0]   set_written;         // sets whose elements are all in the macros

  // Serializer
  reg  [31:0]  candidate;           // pending rows of the head set
  reg  [31:0]  candidate_next;
  reg          head_set_open;       // no set waits, equals set_allocate == set_head
  reg          following_open;
  reg  [31:0]  second_close;
  reg  [7:0]   close_count [0:31];
  reg  [7:0]   slot_count [0:31];
  reg  [31:0]  serial_candidate;
  reg  [31:0]  serial_second;
  reg  [7:0]   serial_count;
  reg  [31:0]  match_head;
  reg  [31:0]  match_following;
  reg  [31:0]  picked;
  reg          advance_set;
  reg  [31:0]  ordered;             // bit 2b+s: bucket b, close s of the set
  reg  [4:0]   pick_position;
  reg  [4:0]   pick_index;
  reg          serial_go;
  reg  [4:0]   row_credits;
  reg          has_row_credit;
  reg          row_credit_q;
  wire         row_credit_ready;

  // Row queue
  reg  [4:0]   row_queue [0:ROW_QUEUE_DEPTH-1];
  reg  [4:0]   queue_write;
  reg  [4:0]   queue_read;
  reg  [5:0]   queue_occupancy;
  wire [4:0]   queue_head;
  reg          queue_pop;

  // Next and current row
  reg          next_valid;
  reg  [4:0]   next_index;
  reg  [7:0]   next_count;
  reg  [5:0]   next_set;
  reg          next_ready;
  reg          current_valid;
  reg  [4:0]   current_index;
  reg  [7:0]   current_count;
  reg          start_next;
  reg          issue_current;
  reg  [7:0]   read_count;
  reg  [4:0]   read_index;
  reg  [3:0]   read_words;
  reg          last_phase;
  reg          last_read;
  reg  [2:0]   advance_word;
  reg  [PHASE_BITS-1:0] advance_phase;
  reg  [5:0]   written_distance;

  // Out credits
  reg  [2:0]   out_credits;
  reg          has_out_credit;
  reg          out_credit_q;
  wire         out_credit_ready;
  reg          credit_take;

  // Read tag pipeline
  reg          tag_valid;
  reg          tag_last;
  reg  [3:0]   tag_bucket;
  reg          tag_buffer;
  reg  [15:0]  tag_mask;
  reg          data_valid;
  reg          data_last;
  reg  [3:0]   data_bucket;
  reg  [15:0]  data_buffer;         // one copy per lane, next to its bank
  reg  [255:0] data_rotate;         // one-hot source lane per out lane, bit 16j+k
  reg  [15:0]  data_mask;
  reg  [15:0]  beat_mask;
  reg          out_gate_enable;
  wire         out_clk;
  reg  [1023:0] selected;
  reg  [1023:0] rotated;
  reg  [255:0]  tag_rotate;

  integer      bucket;
  integer      index;
  integer      lane;
  integer      source;

  // CLOSE BOOKKEEPING
  // Every beat with closes opens a set. Its rows leave in bucket order, and
  // the full close of a bucket goes ahead of its flush close.
  always @(*) begin
    for (index = 0; index < 32; index = index + 1) begin
      bucket = index / 2;
      close_is_full[index] = close_full[bucket] & (close_full_buffer[bucket] == index[0]);
      close_hit[index] = close_is_full[index] | (close_flush[bucket] & (close_flush_buffer[bucket] == index[0]));
      second_close[index] = !close_is_full[index] & close_full[bucket];
      close_count[index] = close_is_full[index] ? 8'd128 : {1'b0, close_flush_count[7*bucket +: 7]};
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 32; slot = slot + 1) begin : g_buffer
      always @(posedge clk_root) begin
        if (close_hit[slot]) begin
          row_set[slot] <= set_allocate;
          second[slot] <= second_close[slot];
          buffer_count[slot] <= close_count[slot];
        end
      end
    end
  endgenerate

  always @(posedge clk_root) begin
    if (reset) begin
      pending      <= 32'b0;
      candidate    <= 32'b0;
      set_allocate <= 6'd0;
      set_head     <= 6'd0;
      set_written  <= 6'd0;
      head_set_open <= 1'b1;
    end else begin
      pending <= (pending | close_hit) & ~picked;
      candidate <= candidate_next;
      if (|close_hit)
        set_allocate <= set_allocate + 6'd1;
      if (advance_set)
        set_head <= set_head + 6'd1;
      if (marker_done)
        set_written <= set_written + 6'd1;
      if (advance_set && !(|close_hit))
        head_set_open <= following_open;
      else if (|close_hit && !advance_set)
        head_set_open <= 1'b0;
    end
  end

  // SERIALIZER
  // The candidates of the head set are kept in a register, and the set
  // compares for the next cycle are made against both possible head sets.
  // A set that closes while no older set waits is served in its close cycle
  // straight from the close vectors. Its row event then leaves one cycle
  // earlier, which the top's descriptor look-up needs at full rate.
  always @(*) begin
    following_open = set_allocate == set_head + 6'd1;
    serial_candidate = head_set_open ? close_hit : candidate;
    serial_second = head_set_open ? second_close : second;
    for (bucket = 0; bucket < 16; bucket = bucket + 1) begin
      ordered[2*bucket]   = (serial_candidate[2*bucket] & !serial_second[2*bucket])
                          | (serial_candidate[2*bucket+1] & !serial_second[2*bucket+1]);
      ordered[2*bucket+1] = (serial_candidate[2*bucket] & serial_second[2*bucket])
                          | (serial_candidate[2*bucket+1] & serial_second[2*bucket+1]);
    end
    pick_position = 5'd0;
    for (index = 31; index >= 0; index = index - 1) begin
      if (ordered[index])
        pick_position = index[4:0];
    end
    pick_index[4:1] = pick_position[4:1];
    pick_index[0] = serial_candidate[{pick_position[4:1], 1'b1}] & (serial_second[{pick_position[4:1], 1'b1}] == pick_position[0]);
    serial_go = (|serial_candidate) & row_credit_ready;
    advance_set = serial_go & ((ordered & (ordered - 32'd1)) == 32'b0);
    picked = serial_go ? (32'b1 << pick_index) : 32'b0;
    for (index = 0; index < 32; index = index + 1)
      slot_count[index] = head_set_open ? close_count[index] : buffer_count[index];
    serial_count = slot_count[pick_index];

    for (index = 0; index < 32; index = index + 1) begin
      match_head[index] = row_set[index] == set_head;
      match_following[index] = row_set[index] == set_head + 6'd1;
    end
    if (advance_set)
      candidate_next = (pending & ~picked & match_following) | (close_hit & {32{following_open}});
    else
      candidate_next = ((pending & match_head) | (close_hit & {32{head_set_open}})) & ~picked;
  end

  // ROW EVENTS AND ROW CREDITS
  // A returned credit can be spent in the cycle after it arrives.
  always @(posedge clk) begin
    if (reset)
      row_credit_q <= 1'b0;
    else
      row_credit_q <= row_credit;
  end

  assign row_credit_ready = has_row_credit | row_credit_q;

  always @(posedge clk_root) begin
    if (reset) begin
      row_credits    <= ROW_CREDITS[4:0];
      has_row_credit <= 1'b1;
      row_valid      <= 1'b0;
    end else begin
      row_credits    <= row_credits - {4'd0, serial_go} + {4'd0, row_credit_q};
      has_row_credit <= (row_credits - {4'd0, serial_go} + {4'd0, row_credit_q}) != 5'd0;
      row_valid      <= serial_go;
    end
  end

  always @(posedge clk_root) begin
    if (reset) begin
      row_bucket <= 4'd0;
      row_count  <= 8'd0;
    end else if (serial_go) begin
      row_bucket <= pick_index[4:1];
      row_count  <= serial_count;
    end
  end

  // ROW QUEUE
  // Rows wait here in event order until the drain takes them.
  always @(posedge clk_root) begin
    if (serial_go)
      row_queue[queue_write] <= pick_index;
  end

  assign queue_head = row_queue[queue_read];

  always @(*) begin
    queue_pop = (queue_occupancy != 6'd0) & (!next_valid | start_next);
  end

  always @(posedge clk_root) begin
    if (reset) begin
      queue_write     <= 5'd0;
      queue_read      <= 5'd0;
      queue_occupancy <= 6'd0;
    end else begin
      if (serial_go)
        queue_write <= queue_write + 5'd1;
      if (queue_pop)
        queue_read <= queue_read + 5'd1;
      queue_occupancy <= queue_occupancy + {5'd0, serial_go} - {5'd0, queue_pop};
    end
  end

  // NEXT ROW
  always @(posedge clk_root) begin
    if (reset) begin
      next_valid <= 1'b0;
    end else if (queue_pop) begin
      next_valid <= 1'b1;
    end else if (start_next) begin
      next_valid <= 1'b0;
    end
  end

  always @(posedge clk_root) begin
    if (queue_pop) begin
      next_index <= queue_head;
      next_count <= buffer_count[queue_head];
      next_set   <= row_set[queue_head];
    end
  end

  // A row may drain once the beat that closed it has written the macros.
  always @(*) begin
    written_distance = set_written - next_set - 6'd1;
    next_ready = next_valid & (written_distance < 6'd32);
  end

  // READ ISSUE
  // The first read of a row frees its buffer. Writes into that buffer wait in
  // the crossbar until the word they target has been read.
  always @(*) begin
    issue_current = current_valid & ((guard_phase != {PHASE_BITS{1'b0}}) | out_credit_ready);
    start_next = !current_valid & next_ready & out_credit_ready;
    read_issue = issue_current | start_next;
    drain_start = start_next;

    // The read position is chosen by the registered current_valid, not by the
    // issue decision, so that it does not wait for the out credit.
    if (current_valid) begin
      read_count   = current_count;
      read_index   = current_index;
      read_address = {current_index[4:1], guard_word};
      read_phase   = guard_phase;
    end else begin
      read_count   = next_count;
      read_index   = next_index;
      read_address = {next_index[4:1], 3'd0};
      read_phase   = {PHASE_BITS{1'b0}};
    end
    read_buffer = read_index[0];

    read_words = read_count[7:4] + {3'd0, |read_count[3:0]};
    last_phase = read_phase == PHASE_BITS'(DEPTH - 1);
    last_read = last_phase & ({1'b0, read_address[2:0]} == read_words - 4'd1);
    credit_take = read_issue & (read_phase == {PHASE_BITS{1'b0}});

    if (last_phase) begin
      advance_phase = {PHASE_BITS{1'b0}};
      advance_word = read_address[2:0] + 3'd1;
    end else begin
      advance_phase = read_phase + {{(PHASE_BITS-1){1'b0}}, 1'b1};
      advance_word = read_address[2:0];
    end

    for (lane = 0; lane < 16; lane = lane + 1)
      beat_mask[lane] = {1'b0, read_address[2:0], lane[3:0]} < read_count;
  end

  assign drain_start_bucket = next_index[4:1];
  assign drain_start_buffer = next_index[0];

  always @(posedge clk_root) begin
    if (reset) begin
      current_valid <= 1'b0;
      guard_active  <= 1'b0;
    end else if (read_issue) begin
      current_valid <= !last_read;
      guard_active  <= !last_read;
    end
  end

  always @(posedge clk_root) begin
    if (start_next) begin
      current_index <= next_index;
      current_count <= next_count;
    end
    if (read_issue) begin
      guard_words <= read_words;
      guard_word  <= advance_word;
      guard_phase <= advance_phase;
    end
  end

  // WRITE GUARD STATE
  // The crossbar matches its lanes against both the row position after a read
  // and the one without, from registers only, and picks with the registered
  // read_issue. This keeps the out credit off the long way to the crossbar.
  assign guard_index = current_index;

  always @(*) begin
    issue_active = !last_read;
    issue_index  = read_index;
    issue_words  = read_words;
    issue_word   = advance_word;
    issue_phase  = advance_phase;
  end

  // OUT CREDITS
  // The credit flop feeds the issue decision directly, so that a credit
  // returned by the top is spent one cycle after it arrives.
  always @(posedge clk) begin
    if (reset)
      out_credit_q <= 1'b0;
    else
      out_credit_q <= out_credit;
  end

  assign out_credit_ready = has_out_credit | out_credit_q;

  always @(posedge clk_root) begin
    if (reset) begin
      out_credits    <= OUT_CREDITS[2:0];
      has_out_credit <= 1'b1;
    end else begin
      out_credits    <= out_credits - {2'd0, credit_take} + {2'd0, out_credit_q};
      has_out_credit <= (out_credits - {2'd0, credit_take} + {2'd0, out_credit_q}) != 3'd0;
    end
  end

  // READ TAGS
  always @(posedge clk_root) begin
    if (reset) begin
      tag_valid  <= 1'b0;
      data_valid <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      tag_valid  <= read_issue & last_phase;
      data_valid <= tag_valid;
      out_valid  <= data_valid;
    end
  end

  // The tags are reset because the out register gate stays open for one edge
  // after reset and would otherwise load unknown side-band values.
  always @(posedge clk_root) begin
    if (reset) begin
      tag_last    <= 1'b0;
      tag_bucket  <= 4'd0;
      tag_buffer  <= 1'b0;
      tag_mask    <= 16'b0;
      data_last   <= 1'b0;
      data_bucket <= 4'd0;
      data_buffer <= 16'b0;
      data_rotate <= 256'h8000_4000_2000_1000_0800_0400_0200_0100_0080_0040_0020_0010_0008_0004_0002_0001;
      data_mask   <= 16'b0;
    end else begin
      if (read_issue && last_phase) begin
        tag_last   <= last_read;
        tag_bucket <= read_address[6:3];
        tag_buffer <= read_buffer;
        tag_mask   <= beat_mask;
      end
      if (tag_valid) begin
        data_last   <= tag_last;
        data_bucket <= tag_bucket;
        data_buffer <= {16{tag_buffer}};
        data_rotate <= tag_rotate;
        data_mask   <= tag_mask;
      end
    end
  end

  // The rotation is decoded from the tag, before its copies are loaded.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1)
      for (source = 0; source < 16; source = source + 1)
        tag_rotate[16*lane + source] = 4'(source) == 4'(lane) + tag_bucket;
  end

  // OUT REGISTERS
  // Read data holds in the macros until their next read, so every phase of a
  // beat is still there when the last phase arrives. Each bank's buffer is
  // picked next to its macros by its own select copy, and only then does the
  // data cross the slice to the rotation.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      if (data_buffer[lane])
        selected[64*lane +: 64] = read_data[64*((lane % BANKS) * MACROS + DEPTH + lane / BANKS) +: 64];
      else
        selected[64*lane +: 64] = read_data[64*((lane % BANKS) * MACROS + lane / BANKS) +: 64];
    end
    rotated = 1024'b0;
    for (lane = 0; lane < 16; lane = lane + 1)
      for (source = 0; source < 16; source = source + 1)
        rotated[64*lane +: 64] = rotated[64*lane +: 64] | ({64{data_rotate[16*lane + source]}} & selected[64*source +: 64]);
  end

  always @(posedge clk) begin
    out_gate_enable <= reset | tag_valid;
  end

  scu_clock_gate u_gate_out (
    .clk_in      (clk_root),
    .enable      (out_gate_enable),
    .test_enable (scan_en),
    .clk_out     (out_clk)
  );

  // Only the element data goes without reset.
  always @(posedge out_clk) begin
    out_data <= rotated;
  end

  always @(posedge out_clk) begin
    if (reset) begin
      out_mask   <= 16'b0;
      out_last   <= 1'b0;
      out_bucket <= 4'd0;
    end else begin
      out_mask   <= data_mask;
      out_last   <= data_last;
      out_bucket <= data_bucket;
    end
  end

  // STATUS
  assign rows_busy = (|pending) | (queue_occupancy != 6'd0) | next_valid | current_valid
                   | tag_valid | data_valid | out_valid;
  assign busy = rows_busy | row_valid | row_credit_q | out_credit_q | (set_written != set_allocate);

  // CHECKS
  assert property (@(posedge clk) disable iff (reset !== 1'b0) candidate == (pending & match_head));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) head_set_open == (set_allocate == set_head));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(serial_go && queue_occupancy == ROW_QUEUE_DEPTH[5:0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) (close_hit & pending) == 32'b0);
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(out_credit_q && !credit_take && out_credits == OUT_CREDITS[2:0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(row_credit_q && !serial_go && row_credits == ROW_CREDITS[4:0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) data_buffer == {16{data_buffer[0]}});

  generate
    genvar lane_index;
    for (lane_index = 0; lane_index < 16; lane_index = lane_index + 1) begin : g_rotate_check
      assert property (@(posedge clk) disable iff (reset !== 1'b0)
        data_rotate[16*lane_index +: 16] == 16'd1 << 4'(4'(lane_index) + data_bucket));
    end
  endgenerate

endmodule
