// Stages 6 and 7 crossbar queue, bank grants and write guard.
module scu_crossbar #(
  parameter integer BANKS = 16,
  localparam integer DEPTH = 16 / BANKS,
  localparam integer PHASE_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1
) (
  input  wire          clk,
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire          data_write,
  input  wire [1023:0] data_in,

  input  wire          compact_valid,
  input  wire [15:0]   compact_lane_valid,
  input  wire [63:0]   compact_bank,
  input  wire [15:0]   compact_buffer,
  input  wire [111:0]  compact_word,
  input  wire          compact_marker,

  input  wire          guard_active_next,
  input  wire [4:0]    guard_index_next,   // bucket and buffer of the row being drained
  input  wire [3:0]    guard_words_next,   // words of that row, 1 to 8
  input  wire [2:0]    guard_word_next,    // next word to be read
  input  wire [PHASE_BITS-1:0] guard_phase_next,

  output wire          xbar_return,
  output reg           marker_done,

  output reg  [BANKS-1:0]            grant_valid,
  output reg  [BANKS-1:0]            grant_buffer,
  output reg  [BANKS*PHASE_BITS-1:0] grant_phase,
  output reg  [BANKS*7-1:0]          grant_word,
  output reg  [BANKS*64-1:0]         grant_data,
  output reg  [BANKS-1:0]            write_gate_enable,
  output wire          busy
);

  localparam integer BANK_BITS = $clog2(BANKS);
  localparam integer XBAR_QUEUE_DEPTH = 4;
  localparam integer ENTRY_BITS = 193;

  reg  [1023:0]         queue_data [0:XBAR_QUEUE_DEPTH-1];
  reg  [ENTRY_BITS-1:0] queue_entry [0:XBAR_QUEUE_DEPTH-1];
  reg  [15:0]           queue_lanes [0:XBAR_QUEUE_DEPTH-1];
  reg  [1:0]            data_pointer;
  reg  [1:0]            write_pointer;
  reg  [1:0]            read_pointer;
  reg  [2:0]            occupancy;
  reg  [2:0]            occupancy_next;
  reg                   head_valid;
  reg                   more_than_one;
  reg  [15:0]           pending;           // head lanes not yet written
  reg  [2:0]            data_count;        // beats holding an entry, for the checks
  reg                   stage_gate_enable;

  wire [ENTRY_BITS-1:0] push_entry;
  reg  [ENTRY_BITS-1:0] head_entry;        // registered copy of the head's addresses
  reg  [ENTRY_BITS-1:0] head_entry_next;
  reg  [15:0]           pending_next;
  reg  [15:0]           blocked_next;
  reg  [ENTRY_BITS-1:0] incoming_entry;
  reg  [15:0]           incoming_lanes;
  reg                   head_load;
  reg  [15:0]           incoming_match;
  reg  [15:0]           current_match;
  reg  [6:0]            incoming_word;
  reg  [6:0]            current_word;
  reg  [PHASE_BITS-1:0] incoming_phase;
  reg  [PHASE_BITS-1:0] current_phase;
  wire [ENTRY_BITS-1:0] second_entry;
  wire [15:0]           second_lanes;
  wire [63:0]           head_bank;
  wire [15:0]           head_buffer;
  wire [111:0]          head_word;
  reg  [1023:0]         head_data;
  wire                  head_marker;

  reg  [15:0]           blocked;           // lane targets an unread word of the row being drained
  reg  [15:0]           eligible;
  reg  [15:0]           request [0:BANKS-1];
  reg  [15:0]           grant [0:BANKS-1];
  reg  [15:0]           granted;
  reg  [15:0]           remaining;
  reg  [15:0]           same_bank;
  reg                   conflict;
  reg                   pop;
  reg  [BANKS-1:0]      grant_any;
  reg  [BANKS-1:0]      grant_buffer_next;
  reg  [BANKS*PHASE_BITS-1:0] grant_phase_next;
  reg  [BANKS*7-1:0]    grant_word_next;
  reg  [BANKS*64-1:0]   grant_data_next;
  reg  [3:0]            lane_bank;
  wire                  stage_clk;
  integer               lane;
  integer               bank;
  integer               slot;

  assign push_entry = {compact_marker, compact_word, compact_buffer, compact_bank};

  // QUEUE STORAGE
  // Element data arrives from the beat queue when stage 4 sends the beat, two
  // cycles ahead of its addresses. The stage 4 credit keeps at most four beats
  // between the two writes and the head, so the entry is always free.
  genvar entry;
  generate
    for (entry = 0; entry < XBAR_QUEUE_DEPTH; entry = entry + 1) begin : g_entry
      always @(posedge clk_root) begin
        if (data_write && data_pointer == entry)
          queue_data[entry] <= data_in;
      end

      always @(posedge clk_root) begin
        if (compact_valid && write_pointer == entry) begin
          queue_entry[entry] <= push_entry;
          queue_lanes[entry] <= compact_lane_valid;
        end
      end
    end
  endgenerate

  assign second_entry = queue_entry[read_pointer + 2'd1];
  assign second_lanes = queue_lanes[read_pointer + 2'd1];
  assign head_bank    = head_entry[63:0];
  assign head_buffer  = head_entry[79:64];
  assign head_word    = head_entry[191:80];
  assign head_marker  = head_entry[192];

  always @(*) begin
    head_data = 1024'b0;
    for (slot = 0; slot < XBAR_QUEUE_DEPTH; slot = slot + 1) begin
      if (read_pointer == slot[1:0])
        head_data = head_data | queue_data[slot];
    end
  end

  // WRITE GUARD
  // A lane waits while its word of the buffer being drained is still unread.
  // The guard is registered one cycle ahead from the next head and the next
  // read position of the drain.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1)
      eligible[lane] = pending[lane] & !blocked[lane];
  end

  // Both the staying and the incoming head are matched, and the pop picks one.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      incoming_word = incoming_entry[80 + 7*lane +: 7];
      current_word = head_entry[80 + 7*lane +: 7];
      incoming_phase = PHASE_BITS'({4'b0000, incoming_entry[4*lane +: 4]} >> BANK_BITS);
      current_phase = PHASE_BITS'({4'b0000, head_entry[4*lane +: 4]} >> BANK_BITS);
      incoming_match[lane] = guard_active_next
                           & (incoming_word[6:3] == guard_index_next[4:1])
                           & (incoming_entry[64 + lane] == guard_index_next[0])
                           & ({1'b0, incoming_word[2:0]} < guard_words_next)
                           & ({incoming_word[2:0], incoming_phase} >= {guard_word_next, guard_phase_next});
      current_match[lane] = guard_active_next
                          & (current_word[6:3] == guard_index_next[4:1])
                          & (head_entry[64 + lane] == guard_index_next[0])
                          & ({1'b0, current_word[2:0]} < guard_words_next)
                          & ({current_word[2:0], current_phase} >= {guard_word_next, guard_phase_next});
    end
    blocked_next = head_load ? incoming_match : current_match;
  end

  // BANK GRANTS
  // Each bank takes its lowest eligible lane. The rest retry next cycle.
  always @(*) begin
    granted = 16'b0;
    grant_any = {BANKS{1'b0}};
    grant_buffer_next = {BANKS{1'b0}};
    grant_phase_next = {BANKS*PHASE_BITS{1'b0}};
    grant_word_next = {BANKS*7{1'b0}};
    grant_data_next = {BANKS*64{1'b0}};
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        lane_bank = head_bank[4*lane +: 4];
        request[bank][lane] = eligible[lane] & (BANK_BITS'(lane_bank) == BANK_BITS'(bank));
      end
      grant[bank] = request[bank] & (~request[bank] + 16'd1);
      granted = granted | grant[bank];
      grant_any[bank] = |request[bank];
      for (lane = 0; lane < 16; lane = lane + 1) begin
        lane_bank = head_bank[4*lane +: 4];
        if (grant[bank][lane]) begin
          grant_buffer_next[bank] = grant_buffer_next[bank] | head_buffer[lane];
          grant_phase_next[PHASE_BITS*bank +: PHASE_BITS] = grant_phase_next[PHASE_BITS*bank +: PHASE_BITS] | PHASE_BITS'({4'b0000, lane_bank} >> BANK_BITS);
          grant_word_next[7*bank +: 7] = grant_word_next[7*bank +: 7] | head_word[7*lane +: 7];
          grant_data_next[64*bank +: 64] = grant_data_next[64*bank +: 64] | head_data[64*lane +: 64];
        end
      end
    end
    remaining = pending & ~granted;
  end

  // HEAD POP
  // The head leaves when no pending lane is held by the guard and no two
  // pending lanes share a bank. This equals an empty remainder after the
  // grants but does not wait for them.
  always @(*) begin
    conflict = 1'b0;
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        lane_bank = head_bank[4*lane +: 4];
        same_bank[lane] = pending[lane] & (BANK_BITS'(lane_bank) == BANK_BITS'(bank));
      end
      conflict = conflict | ((same_bank & (same_bank - 16'd1)) != 16'b0);
    end
    pop = head_valid & ((pending & blocked) == 16'b0) & !conflict;
  end

  assign xbar_return = pop;

  // QUEUE CONTROL
  always @(*) begin
    occupancy_next = occupancy;
    if (compact_valid && !pop)
      occupancy_next = occupancy + 3'd1;
    if (pop && !compact_valid)
      occupancy_next = occupancy - 3'd1;
  end

  always @(posedge clk_root) begin
    if (reset) begin
      data_pointer  <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      occupancy     <= 3'd0;
      head_valid    <= 1'b0;
      more_than_one <= 1'b0;
      marker_done   <= 1'b0;
    end else begin
      if (data_write)
        data_pointer <= data_pointer + 2'd1;
      if (compact_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
      occupancy     <= occupancy_next;
      head_valid    <= occupancy_next != 3'd0;
      more_than_one <= occupancy_next > 3'd1;
      marker_done   <= pop & head_marker;
    end
  end

  // The next head takes its lanes from the queue, or straight from the
  // compactor when the queue runs empty.
  always @(*) begin
    if (head_valid && more_than_one) begin
      incoming_entry = second_entry;
      incoming_lanes = second_lanes;
    end else begin
      incoming_entry = push_entry;
      incoming_lanes = compact_lane_valid;
    end
    head_load = !head_valid || pop;
    head_entry_next = head_load ? incoming_entry : head_entry;
    pending_next = head_load ? incoming_lanes : remaining;
  end

  always @(posedge clk_root) begin
    pending    <= pending_next;
    head_entry <= head_entry_next;
  end

  always @(posedge clk_root) begin
    if (reset)
      blocked <= 16'b0;
    else
      blocked <= blocked_next;
  end

  // STAGE 7 REGISTERS
  always @(posedge clk) begin
    stage_gate_enable <= reset | (occupancy_next != 3'd0);
  end

  always @(posedge clk) begin
    write_gate_enable <= reset ? {BANKS{1'b1}} : (grant_any & {BANKS{head_valid}});
  end

  always @(posedge clk_root) begin
    if (reset)
      grant_valid <= {BANKS{1'b0}};
    else
      grant_valid <= grant_any & {BANKS{head_valid}};
  end

  scu_clock_gate u_gate_stage (
    .clk_in      (clk_root),
    .enable      (stage_gate_enable),
    .test_enable (scan_en),
    .clk_out     (stage_clk)
  );

  always @(posedge stage_clk) begin
    grant_buffer <= grant_buffer_next;
    grant_phase  <= grant_phase_next;
    grant_word   <= grant_word_next;
    grant_data   <= grant_data_next;
  end

  assign busy = head_valid | marker_done | (|grant_valid);

  // CHECKS
  always @(posedge clk_root) begin
    if (reset)
      data_count <= 3'd0;
    else
      data_count <= data_count + {2'd0, data_write} - {2'd0, pop};
  end

  assert property (@(posedge clk) disable iff (reset) !(data_write && data_count == XBAR_QUEUE_DEPTH[2:0]));
  assert property (@(posedge clk) disable iff (reset) pop == (head_valid && remaining == 16'b0));
  assert property (@(posedge clk) disable iff (reset) !(compact_valid && occupancy == XBAR_QUEUE_DEPTH[2:0]));

endmodule
