// Beat queue between the ranker and the fill pointer, with a registered head.
module scu_beat_queue (
  input  wire          clk,
  input  wire          clk_root,
  input  wire          reset,

  input  wire          data_write,
  input  wire [1023:0] data_in,

  input  wire          push,
  input  wire [15:0]   push_survive,
  input  wire [63:0]   push_digit,
  input  wire [63:0]   push_rank,
  input  wire [79:0]   push_count,
  input  wire [15:0]   push_nonzero,
  input  wire          push_last,
  input  wire          push_pass,

  input  wire          pop,

  output reg           head_valid,
  output wire [79:0]   head_count,
  output wire [15:0]   head_nonzero,
  output wire          head_last,
  output wire          head_pass,
  output reg  [1023:0] popped_data,        // data of the beat popped at the last edge
  output wire [15:0]   head_survive,
  output wire [63:0]   head_digit,
  output wire [63:0]   head_rank,

  output reg           in_credit,
  output reg           fill_gate_enable,
  output wire          busy
);

  localparam integer BEAT_QUEUE_DEPTH = 10;
  localparam integer LANE_BITS = 144;
  localparam integer CONTROL_BITS = 98;

  reg  [1023:0]           data_entry [0:BEAT_QUEUE_DEPTH-1];
  reg  [LANE_BITS-1:0]    lane_entry [0:BEAT_QUEUE_DEPTH-1];
  reg  [CONTROL_BITS-1:0] control_entry [0:BEAT_QUEUE_DEPTH-1];
  reg  [CONTROL_BITS-1:0] head_control;
  reg  [CONTROL_BITS-1:0] second_control;
  reg  [LANE_BITS-1:0]    head_lanes;
  reg  [3:0]              data_pointer;
  reg  [3:0]              write_pointer;
  reg  [3:0]              read_pointer;
  reg  [16*BEAT_QUEUE_DEPTH-1:0] popped_select;  // last cycle's read_pointer, one-hot, one copy per lane
  reg  [3:0]              read_next;
  reg  [3:0]              occupancy;
  reg  [3:0]              occupancy_next;
  reg                     more_than_one;       // a second entry sits behind the head
  reg  [3:0]              data_count;          // beats holding an entry, for the checks
  wire [LANE_BITS-1:0]    push_lanes;
  wire [CONTROL_BITS-1:0] push_control;
  integer                 index;
  integer                 lane;

  function automatic [3:0] advance(input [3:0] pointer);
    if (pointer == 4'(BEAT_QUEUE_DEPTH - 1))
      advance = 4'd0;
    else
      advance = pointer + 4'd1;
  endfunction

  assign push_lanes   = {push_rank, push_digit, push_survive};
  assign push_control = {push_pass, push_last, push_nonzero, push_count};

  // STORAGE
  // Element data is written from the port registers two cycles ahead of its
  // ranks. Credits bound the beats from stage 1 to the head to the queue
  // depth, so the entry of a new beat is never one still in use.
  genvar entry;
  generate
    for (entry = 0; entry < BEAT_QUEUE_DEPTH; entry = entry + 1) begin : g_entry
      always @(posedge clk_root) begin
        if (data_write && data_pointer == entry)
          data_entry[entry] <= data_in;
      end

      always @(posedge clk_root) begin
        if (push && write_pointer == entry) begin
          lane_entry[entry]    <= push_lanes;
          control_entry[entry] <= push_control;
        end
      end
    end
  endgenerate

  // POINTERS AND OCCUPANCY
  always @(*) begin
    occupancy_next = occupancy;
    if (push && !pop)
      occupancy_next = occupancy + 4'd1;
    if (pop && !push)
      occupancy_next = occupancy - 4'd1;
  end

  always @(posedge clk_root) begin
    if (reset) begin
      data_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      read_next     <= 4'd1;
      occupancy     <= 4'd0;
      head_valid    <= 1'b0;
      more_than_one <= 1'b0;
      in_credit     <= 1'b0;
    end else begin
      if (data_write)
        data_pointer <= advance(data_pointer);
      if (push)
        write_pointer <= advance(write_pointer);
      if (pop) begin
        read_pointer <= read_next;
        read_next    <= advance(read_next);
      end
      occupancy     <= occupancy_next;
      head_valid    <= occupancy_next != 4'd0;
      more_than_one <= occupancy_next > 4'd1;
      in_credit     <= pop;
    end
  end

  // DATA SELECT
  // A popped beat's element data is read in the cycle after the pop, through
  // a registered decode of read_pointer with one copy per lane. This keeps the
  // pop and a single decode for all 10,240 storage bits off the path. The
  // entry is not written again before its credit comes back.
  genvar copy;
  generate
    for (copy = 0; copy < 16; copy = copy + 1) begin : g_popped_select
      always @(posedge clk_root) begin
        popped_select[BEAT_QUEUE_DEPTH*copy +: BEAT_QUEUE_DEPTH] <= BEAT_QUEUE_DEPTH'(1) << read_pointer;
      end
    end
  endgenerate

  always @(posedge clk) begin
    fill_gate_enable <= reset | (occupancy_next != 4'd0);
  end

  // READ SELECTION
  always @(*) begin
    popped_data = 1024'b0;
    head_lanes = {LANE_BITS{1'b0}};
    second_control = {CONTROL_BITS{1'b0}};
    for (index = 0; index < BEAT_QUEUE_DEPTH; index = index + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        if (popped_select[BEAT_QUEUE_DEPTH*lane + index])
          popped_data[64*lane +: 64] = popped_data[64*lane +: 64] | data_entry[index][64*lane +: 64];
      end
      if (read_pointer == index[3:0])
        head_lanes = head_lanes | lane_entry[index];
      if (read_next == index[3:0])
        second_control = second_control | control_entry[index];
    end
  end

  assign head_survive = head_lanes[15:0];
  assign head_digit   = head_lanes[79:16];
  assign head_rank    = head_lanes[143:80];

  // HEAD REGISTER
  // The fill pointer loop reads only this register, never the storage.
  always @(posedge clk_root) begin
    if (pop) begin
      if (more_than_one)
        head_control <= second_control;
      else
        head_control <= push_control;
    end else if (!head_valid) begin
      head_control <= push_control;
    end
  end

  assign head_count   = head_control[79:0];
  assign head_nonzero = head_control[95:80];
  assign head_last    = head_control[96];
  assign head_pass    = head_control[97];

  assign busy = head_valid | in_credit;

  // CHECKS
  always @(posedge clk_root) begin
    if (reset)
      data_count <= 4'd0;
    else
      data_count <= data_count + {3'd0, data_write} - {3'd0, pop};
  end

  // Also at a pop, because the popped entry is read after the edge.
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(data_write && data_count == BEAT_QUEUE_DEPTH[3:0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && occupancy == BEAT_QUEUE_DEPTH[3:0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(pop && !head_valid));

endmodule
