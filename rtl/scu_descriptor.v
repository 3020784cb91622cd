// Row descriptor engine of one slice pair, with its address table and queue.
module scu_descriptor (
  input  wire        clk,
  input  wire        rst_n,

  // ROW EVENTS, LOCAL SLICES 0 AND 1
  input  wire [1:0]  row_valid,
  input  wire [7:0]  row_bucket,
  input  wire [15:0] row_count,
  output reg  [1:0]  row_credit,

  // DESCRIPTOR HEADS IN THE DRAIN RETIMES
  output reg  [1:0]  desc_load,
  output wire [45:0] desc_word,          // queue word or bypassed descriptor
  input  wire [1:0]  desc_taken,

  // REGISTER-BUS TABLE ACCESS
  input  wire        table_start,
  input  wire        table_write,
  input  wire [5:0]  table_word,
  input  wire [27:0] table_wdata,
  input  wire [3:0]  table_wstrb,
  output reg         table_done,
  output reg  [27:0] table_rdata,

  // STREAM OVERFLOW AND DROPPED ROWS
  input  wire [31:0] overflow_clear,
  output reg  [31:0] overflow,
  output reg  [63:0] dropped,

  // STATUS
  output reg  [1:0]  rows_held
);

  // Every word of a slice's queue ring stands for one of its row credits. A
  // credit comes back when the word is fetched into the drain retime's head,
  // which in a sustained stream is within about 20 cycles of the row event,
  // so two or three of the sixteen are out at a time. The rest take the
  // burst of partial rows that a flush closes.
  localparam ROW_CREDITS = 16;

  integer j;
  integer e;

  // EVENT QUEUES
  reg  [11:0] event_entry [0:1][0:ROW_CREDITS-1];
  reg  [3:0]  event_write_pointer [0:1];
  reg  [3:0]  event_read_pointer [0:1];
  reg  [4:0]  event_fill [0:1];
  reg  [1:0]  event_pop;
  wire [1:0]  event_waiting = {event_fill[1] != 5'd0, event_fill[0] != 5'd0};
  wire [1:0]  event_present = event_waiting | row_valid;

  always @(posedge clk) begin
    for (j = 0; j < 2; j = j + 1) begin
      for (e = 0; e < ROW_CREDITS; e = e + 1) begin
        if (row_valid[j] && event_write_pointer[j] == e[3:0]) begin
          event_entry[j][e] <= {row_bucket[4*j+3-:4], row_count[8*j+7-:8]};
        end
      end
    end
  end

  always @(posedge clk) begin
    for (j = 0; j < 2; j = j + 1) begin
      if (!rst_n) begin
        event_write_pointer[j] <= 4'd0;
        event_read_pointer[j] <= 4'd0;
        event_fill[j] <= 5'd0;
      end else begin
        if (row_valid[j]) begin
          event_write_pointer[j] <= event_write_pointer[j] + 4'd1;
        end
        if (event_pop[j]) begin
          event_read_pointer[j] <= event_read_pointer[j] + 4'd1;
        end
        event_fill[j] <= event_fill[j] + {4'd0, row_valid[j]} - {4'd0, event_pop[j]};
      end
    end
  end

  // ENGINE
  // An event reads LIMIT, reads NEXT, compares in the cycle after, and
  // writes NEXT + 1 back in the cycle after that. The compare cycle leaves
  // the table free for the next event's LIMIT read, so a stream of events
  // still takes three table cycles each. The macro output reaches only
  // registers, never the macro's own write pins.
  reg         table_pending;
  reg         event_turn;
  reg         op_limit;                // table operation of this cycle
  reg         op_next;
  reg         op_write;
  reg         op_table_read;
  reg         op_table_finish;
  reg         limit_arriving;          // macro output of the last cycle's read
  reg         next_arriving;
  reg         front_valid;             // LIMIT read issued, NEXT read not yet
  reg         front_slice;
  reg  [3:0]  front_bucket;
  reg  [7:0]  front_count;
  reg         event_slice;             // NEXT read issued, write-back not yet done
  reg  [3:0]  event_bucket;
  reg  [7:0]  event_count;
  reg  [27:0] limit_value;
  reg  [27:0] next_value;
  reg  [3:1]  part_above;              // NEXT against LIMIT in 7-bit parts
  reg  [3:1]  part_equal;
  reg         part_reached;
  reg         ram_ce;
  reg         ram_we;
  reg  [5:0]  ram_addr;
  reg         planned_ce;              // table operation of the next cycle without an event start
  reg         planned_we;
  reg  [5:0]  planned_addr;
  reg         access_write;            // register access, held here next to the table
  reg  [5:0]  access_word;
  reg  [27:0] access_wdata;
  reg  [3:0]  access_wstrb;
  wire [27:0] ram_rdata;

  // An event that finds its queue empty starts in its own cycle. It is
  // written into the queue and popped at once, so the pointers stay equal.
  // Two such events in one cycle go west slice first, because the east
  // slice's beats take one more stage to reach the drain retime. Each
  // slice's candidate is settled from registers and the port fields, so the
  // late row_valid inputs only pick between the two.
  wire [11:0] candidate_0 = event_waiting[0] ? event_entry[0][event_read_pointer[0]] : {row_bucket[3:0], row_count[7:0]};
  wire [11:0] candidate_1 = event_waiting[1] ? event_entry[1][event_read_pointer[1]] : {row_bucket[7:4], row_count[15:8]};
  wire        chosen_slice = event_present[1] & (~event_present[0] | (event_turn & (|event_waiting)));
  wire [11:0] chosen_event = chosen_slice ? candidate_1 : candidate_0;
  wire event_busy = front_valid | op_next | next_arriving;
  wire table_busy = op_table_read | op_table_finish;
  wire take_next = front_valid & ~op_next & ~next_arriving;
  wire event_slot = ~front_valid & ~next_arriving & ~op_table_read & ~table_pending;
  wire take_event = event_slot & (|event_present);
  wire take_table = ~event_busy & ~op_table_read & table_pending;

  always @(*) begin
    event_pop = 2'd0;
    if (take_event) begin
      event_pop[chosen_slice] = 1'b1;
    end
  end

  // OPERATION SCHEDULE
  // The write-back follows its compare cycle without a choice. A NEXT read
  // waits until the event before has written back, because both may name
  // the same word.
  always @(posedge clk) begin
    if (!rst_n) begin
      op_limit <= 1'b0;
      op_next <= 1'b0;
      op_write <= 1'b0;
      op_table_read <= 1'b0;
      op_table_finish <= 1'b0;
      limit_arriving <= 1'b0;
      next_arriving <= 1'b0;
      front_valid <= 1'b0;
      table_pending <= 1'b0;
      event_turn <= 1'b0;
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      table_done <= 1'b0;
    end else begin
      op_limit <= take_event;
      op_next <= take_next;
      op_write <= next_arriving;
      op_table_read <= take_table;
      op_table_finish <= op_table_read;
      limit_arriving <= op_limit;
      next_arriving <= op_next;
      table_done <= op_table_finish;

      if (take_table) begin
        table_pending <= 1'b0;
      end else if (table_start) begin
        table_pending <= 1'b1;
      end

      if (take_event) begin
        event_turn <= ~chosen_slice;
        front_valid <= 1'b1;
      end else if (take_next) begin
        front_valid <= 1'b0;
      end

      ram_ce <= take_event | planned_ce;
      ram_we <= ~take_event & planned_we;
    end
  end

  // The address needs no reset, because the table is deselected until an
  // operation sets it.
  always @(posedge clk) begin
    ram_addr <= take_event ? {1'b1, chosen_slice, chosen_event[11:8]} : planned_addr;
  end

  // An event start excludes every other operation of the cycle, so the
  // table's next operation is planned from registers and the event start
  // overrides it at the last step.
  always @(*) begin
    planned_ce = 1'b0;
    planned_we = 1'b0;
    planned_addr = ram_addr;
    if (next_arriving) begin
      planned_ce = 1'b1;
      planned_we = 1'b1;
      planned_addr = {1'b0, event_slice, event_bucket};
    end else if (take_next) begin
      planned_ce = 1'b1;
      planned_addr = {1'b0, front_slice, front_bucket};
    end else if (take_table) begin
      planned_ce = 1'b1;
      planned_addr = access_word;
    end else if (op_table_read) begin
      planned_ce = access_write;
      planned_we = access_write;
    end
  end

  // REGISTER ACCESS
  always @(posedge clk) begin
    if (table_start) begin
      access_write <= table_write;
      access_word <= table_word;
      access_wdata <= table_wdata;
      access_wstrb <= table_wstrb;
    end
  end

  // EVENT FIELDS AND TABLE DATA
  always @(posedge clk) begin
    if (take_event) begin
      front_slice <= chosen_slice;
      front_bucket <= chosen_event[11:8];
      front_count <= chosen_event[7:0];
    end
    if (take_next) begin
      event_slice <= front_slice;
      event_bucket <= front_bucket;
      event_count <= front_count;
    end
    if (limit_arriving) begin
      limit_value <= ram_rdata;
    end
    if (next_arriving) begin
      next_value <= ram_rdata;
      part_above[3] <= (ram_rdata[27:21] > limit_value[27:21]);
      part_above[2] <= (ram_rdata[20:14] > limit_value[20:14]);
      part_above[1] <= (ram_rdata[13:7] > limit_value[13:7]);
      part_equal[3] <= (ram_rdata[27:21] == limit_value[27:21]);
      part_equal[2] <= (ram_rdata[20:14] == limit_value[20:14]);
      part_equal[1] <= (ram_rdata[13:7] == limit_value[13:7]);
      part_reached <= (ram_rdata[6:0] >= limit_value[6:0]);
    end
    if (op_table_finish) begin
      table_rdata <= ram_rdata;
    end
  end

  // ADDRESS TABLE
  // NEXT >= LIMIT is registered in four 7-bit parts and joined in the
  // write-back cycle, where it cancels the write at the macro pins. A wider
  // compare after the macro's clock-to-output delay does not fit in a cycle.
  wire        lower_reached = part_above[1] | (part_equal[1] & part_reached);
  wire        event_overflow = part_above[3] | (part_equal[3] & (part_above[2] | (part_equal[2] & lower_reached)));
  wire        write_cancel = op_write & event_overflow;
  wire [27:0] table_merged;

  assign table_merged[7:0] = access_wstrb[0] ? access_wdata[7:0] : ram_rdata[7:0];
  assign table_merged[15:8] = access_wstrb[1] ? access_wdata[15:8] : ram_rdata[15:8];
  assign table_merged[23:16] = access_wstrb[2] ? access_wdata[23:16] : ram_rdata[23:16];
  assign table_merged[27:24] = access_wstrb[3] ? access_wdata[27:24] : ram_rdata[27:24];

  scu_sram_1p #(
    .WORDS(64),
    .BITS (28)
  ) u_addr_table (
    .clk  (clk),
    .ce   (ram_ce & ~write_cancel),
    .we   (ram_we & ~write_cancel),
    .addr (ram_addr),
    .wdata(op_table_finish ? table_merged : next_value + 28'd1),
    .rdata(ram_rdata)
  );

  // OVERFLOW AND DROPPED COUNTERS
  wire [4:0] event_stream = {event_slice, event_bucket};
  wire       event_dropped = write_cancel;

  always @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 32'd0;
      dropped <= 64'd0;
    end else begin
      for (e = 0; e < 32; e = e + 1) begin
        if (event_dropped && event_stream == e[4:0]) begin
          overflow[e] <= 1'b1;
        end else if (overflow_clear[e]) begin
          overflow[e] <= 1'b0;
        end
      end
      for (j = 0; j < 2; j = j + 1) begin
        if (event_dropped && event_slice == j[0]) begin
          dropped[32*j+31-:32] <= dropped[32*j+31-:32] + 32'd1;
        end
      end
    end
  end

  // DESCRIPTOR QUEUE WRITE
  // Word layout: address 45:18, bucket 17:14, count 13:6, overflow 5.
  reg         queue_wen;
  reg  [4:0]  queue_waddr;
  reg  [11:0] queue_fields;
  reg  [3:0]  queue_write_pointer [0:1];
  reg  [3:0]  queue_read_pointer [0:1];
  reg  [4:0]  queue_fill [0:1];
  reg  [1:0]  queue_push;
  reg  [1:0]  fetch;
  reg  [1:0]  slot_busy;
  reg         queue_ren;

  // QUEUE BYPASS
  // A descriptor whose ring is empty and whose head slot is free skips the
  // queue and loads the head in the write-back cycle, three cycles before a
  // queue read could. The choice is made in the compare cycle from registers
  // only. A queue read in that cycle owns the word bus in the next, so the
  // descriptor then goes through the queue.
  reg  [1:0]  bypass;
  reg         bypass_load;
  wire [45:0] queue_rdata;
  wire [45:0] queue_wdata = {next_value, queue_fields, event_overflow, 5'd0};

  always @(*) begin
    queue_push = 2'd0;
    bypass = 2'd0;
    if (next_arriving) begin
      if (queue_fill[event_slice] == 5'd0 && (!slot_busy[event_slice] || desc_taken[event_slice]) && !queue_ren) begin
        bypass[event_slice] = 1'b1;
      end else begin
        queue_push[event_slice] = 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      queue_wen <= 1'b0;
      bypass_load <= 1'b0;
    end else begin
      queue_wen <= |queue_push;
      bypass_load <= |bypass;
    end
  end

  // The word is registered in the compare cycle and written in the cycle of
  // the write-back, which also supplies its overflow bit.
  always @(posedge clk) begin
    if (next_arriving) begin
      queue_waddr <= {event_slice, queue_write_pointer[event_slice]};
      queue_fields <= {event_bucket, event_count};
    end
  end

  // DESCRIPTOR PREFETCH
  // A slice's head slot is taken from the fetch until the drain retime
  // reports the head used. A credit goes back as soon as the word is read.
  reg        fetch_turn;
  reg  [4:0] queue_raddr;
  reg        fetch_slice;

  wire [1:0] fetch_ready;

  assign fetch_ready[0] = (queue_fill[0] != 5'd0) & (~slot_busy[0] | desc_taken[0]);
  assign fetch_ready[1] = (queue_fill[1] != 5'd0) & (~slot_busy[1] | desc_taken[1]);

  wire fetch_slice_next = fetch_ready[1] & (~fetch_ready[0] | fetch_turn);

  always @(*) begin
    fetch = 2'd0;
    if (|fetch_ready) begin
      fetch[fetch_slice_next] = 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'd0;
      fetch_turn <= 1'b0;
      queue_ren <= 1'b0;
      desc_load <= 2'd0;
      row_credit <= 2'd0;
      for (j = 0; j < 2; j = j + 1) begin
        queue_write_pointer[j] <= 4'd0;
        queue_read_pointer[j] <= 4'd0;
        queue_fill[j] <= 5'd0;
      end
    end else begin
      slot_busy <= (slot_busy & ~desc_taken) | fetch | bypass;
      if (|fetch_ready) begin
        fetch_turn <= ~fetch_slice_next;
      end
      queue_ren <= |fetch;
      desc_load <= queue_ren ? {fetch_slice, ~fetch_slice} : bypass;
      row_credit <= fetch | bypass;
      for (j = 0; j < 2; j = j + 1) begin
        if (queue_push[j]) begin
          queue_write_pointer[j] <= queue_write_pointer[j] + 4'd1;
        end
        if (fetch[j]) begin
          queue_read_pointer[j] <= queue_read_pointer[j] + 4'd1;
        end
        queue_fill[j] <= queue_fill[j] + {4'd0, queue_push[j]} - {4'd0, fetch[j]};
      end
    end
  end

  always @(posedge clk) begin
    if (|fetch) begin
      fetch_slice <= fetch_slice_next;
      queue_raddr <= {fetch_slice_next, queue_read_pointer[fetch_slice_next]};
    end
  end

  scu_sram_2p #(
    .WORDS(32),
    .BITS (46)
  ) u_desc_queue (
    .wclk (clk),
    .wen  (queue_wen),
    .waddr(queue_waddr),
    .wdata(queue_wdata),
    .rclk (clk),
    .ren  (queue_ren),
    .raddr(queue_raddr),
    .rdata(queue_rdata)
  );

  assign desc_word = bypass_load ? queue_wdata : queue_rdata;

  // STATUS
  // A slice's row event is held here from its row_valid until the drain
  // retime takes its descriptor: in the event queue, in the engine's three
  // stages, in the descriptor queue or in the head slot. The overflow bit and
  // the dropped count change at the write-back, while the row is still held.
  // Registered one edge behind the state, as the slice's stat_busy is.
  reg [1:0] event_in_engine;

  always @(*) begin
    for (j = 0; j < 2; j = j + 1) begin
      event_in_engine[j] = (front_valid && front_slice == j[0])
                           || ((op_next || next_arriving || op_write) && event_slice == j[0]);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= 2'd0;
    end else begin
      for (j = 0; j < 2; j = j + 1) begin
        rows_held[j] <= row_valid[j] | (event_fill[j] != 5'd0) | event_in_engine[j]
                        | (queue_fill[j] != 5'd0) | slot_busy[j];
      end
    end
  end

  // ASSERTIONS
  // Each check is sampled at the rising edge and judged at the next falling
  // edge, when the reset synchronizer has already been cleared by a reset at
  // the port. A power-up state is then never judged before reset has acted.
  reg [15:0] check_now;
  reg [15:0] check_sampled;
  reg [4:0]  operation_sampled;
  reg        check_armed;

  always @(*) begin
    for (j = 0; j < 2; j = j + 1) begin
      check_now[6*j] = event_fill[j] <= ROW_CREDITS;
      check_now[6*j+1] = !(row_valid[j] && event_fill[j] == ROW_CREDITS);
      check_now[6*j+2] = queue_fill[j] <= ROW_CREDITS;
      check_now[6*j+3] = !(queue_push[j] && queue_fill[j] == ROW_CREDITS);
      check_now[6*j+4] = !(desc_taken[j] && !slot_busy[j]);
      check_now[6*j+5] = !(bypass[j] && fetch[j]);
    end
    check_now[12] = !(table_start && (table_pending || table_busy));
    check_now[13] = !(op_write && (op_limit || op_next || table_busy));
    check_now[14] = !queue_wen || op_write;
    check_now[15] = !(bypass_load && queue_wen);
  end

  always @(posedge clk) begin
    check_sampled <= check_now;
    operation_sampled <= {op_limit, op_next, op_write, op_table_read, op_table_finish};
    check_armed <= rst_n;
  end

  always @(negedge clk) begin
    if (rst_n && check_armed) begin
      for (j = 0; j < 16; j = j + 1) begin
        assert (check_sampled[j]);
      end
      assert ($onehot0(operation_sampled));
    end
  end

endmodule
