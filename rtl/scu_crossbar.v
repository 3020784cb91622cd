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

  input  wire          guard_active,
  input  wire [4:0]    guard_index,        // bucket and buffer of the row being drained
  input  wire [3:0]    guard_words,        // words of that row, 1 to 8
  input  wire [2:0]    guard_word,         // next word to be read
  input  wire [PHASE_BITS-1:0] guard_phase,
  input  wire          issue_active,       // the same after a read this cycle
  input  wire [4:0]    issue_index,
  input  wire [3:0]    issue_words,
  input  wire [2:0]    issue_word,
  input  wire [PHASE_BITS-1:0] issue_phase,
  input  wire          read_issue,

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
  reg  [63:0]           head_select;       // one-hot head slot, one copy per lane
  reg  [3:0]            second_select;     // one-hot slot behind the head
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
  reg  [16*BANKS-1:0]   head_target;       // one-hot bank per lane, bit BANKS*lane+bank
  reg  [16*BANKS-1:0]   head_target_next;
  reg  [16*BANKS-1:0]   incoming_target;
  reg  [15:0]           pending_next;
  reg  [15:0]           stay_blocked_next;
  reg  [15:0]           read_blocked_next;
  reg  [ENTRY_BITS-1:0] incoming_entry;
  reg  [ENTRY_BITS-1:0] second_entry;
  reg  [15:0]           second_lanes;
  reg  [15:0]           incoming_lanes;
  reg                   head_load;
  reg  [15:0]           second_stay;
  reg  [15:0]           second_read;
  reg  [15:0]           push_stay;
  reg  [15:0]           push_read;
  reg  [15:0]           current_stay;
  reg  [15:0]           current_read;
  reg  [6:0]            second_word;
  reg  [6:0]            push_word;
  reg  [6:0]            current_word;
  reg  [PHASE_BITS-1:0] second_phase;
  reg  [PHASE_BITS-1:0] push_phase;
  reg  [PHASE_BITS-1:0] current_phase;
  wire [63:0]           head_bank;
  wire [15:0]           head_buffer;
  wire [111:0]          head_word;
  reg  [1023:0]         head_data;
  wire                  head_marker;

  reg  [15:0]           stay_blocked;      // lanes held if the drain did not read
  reg  [15:0]           read_blocked;      // lanes held if it did
  reg                   read_issued;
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
  reg  [16*PHASE_BITS-1:0] head_phase;

  reg  [16*BANKS-1:0]   grant_lanes_next;  // grant[bank] at bits 16*bank+15 to 16*bank
  reg  [BANKS-1:0]      grant_buffer_next;
  reg  [BANKS*PHASE_BITS-1:0] grant_phase_next;
  reg  [BANKS*7-1:0]    grant_word_next;
  reg  [BANKS*64-1:0]   grant_data_next;
  wire                  stage_clk;
  integer               lane;
  integer               bank;
  integer               slot;

  assign push_entry = {compact_marker, compact_word, compact_buffer, compact_bank};

  // QUEUE STORAGE
  // Element data arrives from the beat queue in the cycle after stage 4 sends
  // the beat, one cycle ahead of its addresses. The stage 4 credit keeps at
  // most four beats between the two writes and the head, so the entry is
  // always free.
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

  assign head_bank    = head_entry[63:0];
  assign head_buffer  = head_entry[79:64];
  assign head_word    = head_entry[191:80];
  assign head_marker  = head_entry[192];

  // HEAD AND SECOND SELECT
  // The slots are picked by one-hot registers, and the head data select has
  // its own copy per lane, to keep its fanout short.
  always @(*) begin
    head_data = 1024'b0;
    second_entry = {ENTRY_BITS{1'b0}};
    second_lanes = 16'b0;
    for (slot = 0; slot < XBAR_QUEUE_DEPTH; slot = slot + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        if (head_select[4*lane + slot])
          head_data[64*lane +: 64] = head_data[64*lane +: 64] | queue_data[slot][64*lane +: 64];
      end
      if (second_select[slot]) begin
        second_entry = second_entry | queue_entry[slot];
        second_lanes = second_lanes | queue_lanes[slot];
      end
    end
  end

  // WRITE GUARD
  // A lane waits while its word of the buffer being drained is still unread.
  // Its match is registered one cycle ahead, for the next head and for both
  // outcomes of this cycle's drain read, and the registered read_issue picks
  // one. The two matches read drain registers only.
  always @(*) begin
    blocked = read_issued ? read_blocked : stay_blocked;
    for (lane = 0; lane < 16; lane = lane + 1)
      eligible[lane] = pending[lane] & !blocked[lane];
  end

  function automatic guard_match(input [6:0] word, input buffer, input [PHASE_BITS-1:0] phase,
                                 input active, input [4:0] index, input [3:0] words,
                                 input [2:0] next_word, input [PHASE_BITS-1:0] next_phase);
    guard_match = active
                & (word[6:3] == index[4:1])
                & (buffer == index[0])
                & ({1'b0, word[2:0]} < words)
                & ({word[2:0], phase} >= {next_word, next_phase});
  endfunction

  // The staying head, the entry behind it and the compactor's entry are all
  // matched, and the pop and the occupancy pick one.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1) begin
      second_word = second_entry[80 + 7*lane +: 7];
      push_word = push_entry[80 + 7*lane +: 7];
      current_word = head_entry[80 + 7*lane +: 7];
      second_phase = PHASE_BITS'({4'b0000, second_entry[4*lane +: 4]} >> BANK_BITS);
      push_phase = PHASE_BITS'({4'b0000, push_entry[4*lane +: 4]} >> BANK_BITS);
      current_phase = PHASE_BITS'({4'b0000, head_entry[4*lane +: 4]} >> BANK_BITS);
      second_stay[lane] = guard_match(second_word, second_entry[64 + lane], second_phase,
                                      guard_active, guard_index, guard_words, guard_word, guard_phase);
      second_read[lane] = guard_match(second_word, second_entry[64 + lane], second_phase,
                                      issue_active, issue_index, issue_words, issue_word, issue_phase);
      push_stay[lane] = guard_match(push_word, push_entry[64 + lane], push_phase,
                                    guard_active, guard_index, guard_words, guard_word, guard_phase);
      push_read[lane] = guard_match(push_word, push_entry[64 + lane], push_phase,
                                    issue_active, issue_index, issue_words, issue_word, issue_phase);
      current_stay[lane] = guard_match(current_word, head_entry[64 + lane], current_phase,
                                       guard_active, guard_index, guard_words, guard_word, guard_phase);
      current_read[lane] = guard_match(current_word, head_entry[64 + lane], current_phase,
                                       issue_active, issue_index, issue_words, issue_word, issue_phase);
    end
    if (!head_load) begin
      stay_blocked_next = current_stay;
      read_blocked_next = current_read;
    end else if (more_than_one) begin
      stay_blocked_next = second_stay;
      read_blocked_next = second_read;
    end else begin
      stay_blocked_next = push_stay;
      read_blocked_next = push_read;
    end
  end

  // BANK GRANTS
  // Each bank takes its lowest eligible lane. The rest retry next cycle.
  always @(*) begin
    granted = 16'b0;
    grant_any = {BANKS{1'b0}};
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1)
        request[bank][lane] = eligible[lane] & head_target[BANKS*lane + bank];
      grant[bank] = request[bank] & (~request[bank] + 16'd1);
      grant_lanes_next[16*bank +: 16] = grant[bank];
      granted = granted | grant[bank];
      grant_any[bank] = |request[bank];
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
      for (lane = 0; lane < 16; lane = lane + 1)
        same_bank[lane] = pending[lane] & head_target[BANKS*lane + bank];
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
      head_select   <= {16{4'b0001}};
      second_select <= 4'b0010;
      occupancy     <= 3'd0;
      head_valid    <= 1'b0;
      more_than_one <= 1'b0;
      marker_done   <= 1'b0;
    end else begin
      if (data_write)
        data_pointer <= data_pointer + 2'd1;
      if (compact_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop) begin
        head_select   <= {16{second_select}};
        second_select <= {second_select[2:0], second_select[3]};
      end
      occupancy     <= occupancy_next;
      head_valid    <= occupancy_next != 3'd0;
      more_than_one <= occupancy_next > 3'd1;
      marker_done   <= pop & head_marker;
    end
  end

  // The next head takes its lanes from the queue, or straight from the
  // compactor when the queue runs empty.
  always @(*) begin
    if (more_than_one) begin
      incoming_entry = second_entry;
      incoming_lanes = second_lanes;
    end else begin
      incoming_entry = push_entry;
      incoming_lanes = compact_lane_valid;
    end
    for (lane = 0; lane < 16; lane = lane + 1)
      for (bank = 0; bank < BANKS; bank = bank + 1)
        incoming_target[BANKS*lane + bank] = incoming_entry[4*lane +: BANK_BITS] == BANK_BITS'(bank);
    head_load = !head_valid || pop;
    head_entry_next = head_load ? incoming_entry : head_entry;
    head_target_next = head_load ? incoming_target : head_target;
    pending_next = head_load ? incoming_lanes : remaining;
  end

  always @(posedge clk_root) begin
    pending     <= pending_next;
    head_entry  <= head_entry_next;
    head_target <= head_target_next;
  end

  always @(posedge clk_root) begin
    if (reset) begin
      stay_blocked <= 16'b0;
      read_blocked <= 16'b0;
      read_issued  <= 1'b0;
    end else begin
      stay_blocked <= stay_blocked_next;
      read_blocked <= read_blocked_next;
      read_issued  <= read_issue;
    end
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

  // BANK SELECT
  // The select stays in the grant cycle, so that it is placed with the queue
  // and only the stage 7 registers' own wires cross to the banks. Registered
  // lanes with the select after the edge drew the select's gates to the
  // macro edges and left the router a knot there.
  always @(*) begin
    for (lane = 0; lane < 16; lane = lane + 1)
      head_phase[PHASE_BITS*lane +: PHASE_BITS] = PHASE_BITS'({4'b0000, head_bank[4*lane +: 4]} >> BANK_BITS);
    grant_buffer_next = {BANKS{1'b0}};
    grant_phase_next = {BANKS*PHASE_BITS{1'b0}};
    grant_word_next = {BANKS*7{1'b0}};
    grant_data_next = {BANKS*64{1'b0}};
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      for (lane = 0; lane < 16; lane = lane + 1) begin
        grant_buffer_next[bank] = grant_buffer_next[bank] | (grant_lanes_next[16*bank + lane] & head_buffer[lane]);
        grant_phase_next[PHASE_BITS*bank +: PHASE_BITS] = grant_phase_next[PHASE_BITS*bank +: PHASE_BITS]
            | ({PHASE_BITS{grant_lanes_next[16*bank + lane]}} & head_phase[PHASE_BITS*lane +: PHASE_BITS]);
        grant_word_next[7*bank +: 7] = grant_word_next[7*bank +: 7]
            | ({7{grant_lanes_next[16*bank + lane]}} & head_word[7*lane +: 7]);
        grant_data_next[64*bank +: 64] = grant_data_next[64*bank +: 64]
            | ({64{grant_lanes_next[16*bank + lane]}} & head_data[64*lane +: 64]);
      end
    end
  end

  // STAGE 7 REGISTERS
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

  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(data_write && data_count == XBAR_QUEUE_DEPTH[2:0]));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) pop == (head_valid && remaining == 16'b0));
  assert property (@(posedge clk) disable iff (reset !== 1'b0) !(compact_valid && occupancy == XBAR_QUEUE_DEPTH[2:0]));

  generate
    genvar bank_index;
    for (bank_index = 0; bank_index < BANKS; bank_index = bank_index + 1) begin : g_grant_check
      assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(grant_lanes_next[16*bank_index +: 16]));
    end
  endgenerate

endmodule
