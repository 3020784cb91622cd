// Drain retiming from one slice's out_ port to its memory write stream.
module scu_drain_retime #(
  parameter MID_SPINE = 0
) (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // SLICE SIDE
  input  wire          out_valid,
  input  wire [1023:0] out_data,
  input  wire [15:0]   out_mask,
  input  wire          out_last,
  input  wire [3:0]    out_bucket,
  output reg           out_credit,

  // DESCRIPTORS
  input  wire          desc_load,
  input  wire [45:0]   desc_word,
  output reg           desc_taken,

  // WRITE STREAM
  output reg           mem_wr_valid,
  input  wire          mem_wr_ready,
  output wire [1023:0] mem_wr_data,
  output wire [37:0]   mem_wr_addr,
  output wire [15:0]   mem_wr_mask,
  output wire          mem_wr_last,

  // STATUS
  output reg           rows_held
);

  // A credit goes back when a beat leaves storage, into an output entry or
  // dropped. From the slice's read issue to the next issue on the same
  // credit takes 5 cycles for slices 0 and 2: three to the slice's out_
  // register, the edge into an output entry here, and the slice's
  // credit flop. The mid-spine stage makes it 6, which six credits just cover.
  localparam OUT_CREDITS = 6;
  localparam BEAT_BITS = 1045;

  // GATE ENABLE RESET
  // The gates below are forced open by this local copy of the reset rather
  // than by the reset tree, so only a flop reaches their enables. The copy is
  // one edge late, and the gated registers still see the reset on the second
  // edge of a reset, as the minimum reset length assumes. The output entries
  // are reset from it too. No beat can load them in the extra cycle after a
  // reset, because no descriptor has arrived by then.
  reg gate_reset;

  always @(posedge clk) begin
    gate_reset <= ~rst_n;
  end

  // INCOMING BEAT
  // Beat layout: data 1023:0, mask 1039:1024, last 1040, bucket 1044:1041.
  wire                 in_valid;
  wire [BEAT_BITS-1:0] in_beat;
  wire                 mid_held;       // a beat in the mid-spine stage

  generate
    if (MID_SPINE != 0) begin : g_mid_spine
      wire                 mid_clock;
      reg                  mid_valid;
      reg  [BEAT_BITS-1:0] mid_beat;

      scu_clock_gate u_gate_mid (
        .clk_in     (clk),
        .enable     (out_valid | gate_reset),
        .test_enable(scan_en),
        .clk_out    (mid_clock)
      );

      always @(posedge clk) begin
        if (!rst_n) begin
          mid_valid <= 1'b0;
        end else begin
          mid_valid <= out_valid;
        end
      end

      always @(posedge mid_clock) begin
        mid_beat <= {out_bucket, out_last, out_mask, out_data};
      end

      assign in_valid = mid_valid;
      assign in_beat = mid_beat;
      assign mid_held = mid_valid;
    end else begin : g_direct
      assign in_valid = out_valid;
      assign in_beat = {out_bucket, out_last, out_mask, out_data};
      assign mid_held = 1'b0;
    end
  endgenerate

  // STORAGE
  // Every incoming beat is written at the write slot, and the slot is kept
  // only when the beat cannot go straight to an output entry. The slot
  // enables are then flops.
  wire                   storage_clock;
  reg  [BEAT_BITS-1:0]   storage [0:OUT_CREDITS-1];
  reg  [OUT_CREDITS-1:0] write_slot;
  reg  [OUT_CREDITS-1:0] read_slot;
  reg  [2:0]             fill;
  reg                    empty;
  reg  [BEAT_BITS-1:0]   storage_head;

  integer i;

  scu_clock_gate u_gate_storage (
    .clk_in     (clk),
    .enable     (in_valid | gate_reset),
    .test_enable(scan_en),
    .clk_out    (storage_clock)
  );

  always @(posedge storage_clock) begin
    for (i = 0; i < OUT_CREDITS; i = i + 1) begin
      if (write_slot[i]) begin
        storage[i] <= in_beat;
      end
    end
  end

  always @(*) begin
    storage_head = {BEAT_BITS{1'b0}};
    for (i = 0; i < OUT_CREDITS; i = i + 1) begin
      storage_head = storage_head | ({BEAT_BITS{read_slot[i]}} & storage[i]);
    end
  end

  // CANDIDATE BEAT
  wire                 candidate_valid = ~empty | in_valid;
  wire [BEAT_BITS-1:0] candidate = empty ? in_beat : storage_head;
  wire                 candidate_last = candidate[1040];
  wire [3:0]           candidate_bucket = candidate[1044:1041];

  // DESCRIPTOR HEAD AND CURRENT ROW
  reg         head_valid;
  reg  [27:0] head_address;
  reg  [3:0]  head_bucket;
  reg  [7:0]  head_count;
  reg         head_overflow;
  reg         row_active;
  reg  [27:0] row_address;
  reg  [7:0]  row_count;
  reg         row_drop;
  reg  [2:0]  beat_index;

  wire        first_beat = ~row_active;
  wire        descriptor_ready = row_active | head_valid;
  wire        drop = row_active ? row_drop : head_overflow;
  wire [27:0] address = row_active ? row_address : head_address;
  wire [7:0]  count = row_active ? row_count : head_count;
  wire [2:0]  index = row_active ? beat_index : 3'd0;

  // MOVE DECISION
  // A beat moves on once its row has a descriptor, either into an output
  // entry that was free at the start of the cycle or out as dropped.
  // mem_wr_ready takes no part, so it reaches only the entry flags and the
  // head pointer copies.
  reg  [1:0] entry_valid;

  wire       entry_free = ~(entry_valid[0] & entry_valid[1]);
  wire       move = candidate_valid & descriptor_ready & (drop | entry_free);
  wire       output_load = move & ~drop;
  wire       push = in_valid & ~(empty & move);
  wire       pop = ~empty & move;
  wire [2:0] fill_next = fill + {2'd0, push} - {2'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= {{(OUT_CREDITS-1){1'b0}}, 1'b1};
      read_slot <= {{(OUT_CREDITS-1){1'b0}}, 1'b1};
      fill <= 3'd0;
      empty <= 1'b1;
      out_credit <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[OUT_CREDITS-2:0], write_slot[OUT_CREDITS-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[OUT_CREDITS-2:0], read_slot[OUT_CREDITS-1]};
      end
      fill <= fill_next;
      empty <= (fill_next == 3'd0);
      out_credit <= move;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      row_active <= 1'b0;
      beat_index <= 3'd0;
      desc_taken <= 1'b0;
    end else begin
      if (desc_load) begin
        head_valid <= 1'b1;
      end else if (move && first_beat) begin
        head_valid <= 1'b0;
      end
      if (move) begin
        row_active <= ~candidate_last;
        beat_index <= index + 3'd1;
      end
      desc_taken <= move & first_beat;
    end
  end

  always @(posedge clk) begin
    if (desc_load) begin
      head_address <= desc_word[45:18];
      head_bucket <= desc_word[17:14];
      head_count <= desc_word[13:6];
      head_overflow <= desc_word[5];
    end
    if (move && first_beat) begin
      row_address <= head_address;
      row_count <= head_count;
      row_drop <= head_overflow;
    end
  end

  // OUTPUT ENTRIES
  // Two entries take turns on the write stream, and the head pointer picks
  // the one on the ports. The head is copied once per group of output bits
  // to bound its fanout into the port multiplexers.
  localparam ENTRY_BITS = 1072;          // data 1023:0, mask 1039:1024, last 1040, beat address 1071:1041
  localparam HEAD_COPIES = 8;
  localparam HEAD_GROUP = ENTRY_BITS / HEAD_COPIES;

  wire                   output_clock;
  reg  [ENTRY_BITS-1:0]  entry_0;
  reg  [ENTRY_BITS-1:0]  entry_1;
  reg                    load_entry;     // entry that the next beat loads
  reg  [HEAD_COPIES-1:0] head_entry;     // entry on the ports
  reg  [1:0]             entry_valid_next;
  reg  [ENTRY_BITS-1:0]  port_beat;

  wire [ENTRY_BITS-1:0]  loaded_beat = {address, index, candidate[1040:0]};
  wire                   leave = mem_wr_valid & mem_wr_ready;

  scu_clock_gate u_gate_output (
    .clk_in     (clk),
    .enable     (in_valid | ~empty | gate_reset),
    .test_enable(scan_en),
    .clk_out    (output_clock)
  );

  always @(*) begin
    entry_valid_next[0] = (entry_valid[0] & ~(leave & ~head_entry[0])) | (output_load & ~load_entry);
    entry_valid_next[1] = (entry_valid[1] & ~(leave & head_entry[0])) | (output_load & load_entry);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'd0;
      load_entry <= 1'b0;
      head_entry <= {HEAD_COPIES{1'b0}};
      mem_wr_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (output_load) begin
        load_entry <= ~load_entry;
      end
      if (leave) begin
        head_entry <= ~head_entry;
      end
      mem_wr_valid <= |entry_valid_next;
    end
  end

  always @(posedge output_clock) begin
    if (gate_reset) begin
      entry_0[ENTRY_BITS-1:1024] <= {(ENTRY_BITS-1024){1'b0}};
      entry_1[ENTRY_BITS-1:1024] <= {(ENTRY_BITS-1024){1'b0}};
    end else begin
      if (output_load && !load_entry) begin
        entry_0[ENTRY_BITS-1:1024] <= loaded_beat[ENTRY_BITS-1:1024];
      end
      if (output_load && load_entry) begin
        entry_1[ENTRY_BITS-1:1024] <= loaded_beat[ENTRY_BITS-1:1024];
      end
    end
  end

  always @(posedge output_clock) begin
    if (output_load && !load_entry) begin
      entry_0[1023:0] <= loaded_beat[1023:0];
    end
    if (output_load && load_entry) begin
      entry_1[1023:0] <= loaded_beat[1023:0];
    end
  end

  // PORT MULTIPLEXERS
  always @(*) begin
    for (i = 0; i < ENTRY_BITS; i = i + 1) begin
      port_beat[i] = head_entry[i / HEAD_GROUP] ? entry_1[i] : entry_0[i];
    end
  end

  assign mem_wr_data = port_beat[1023:0];
  assign mem_wr_mask = port_beat[1039:1024];
  assign mem_wr_last = port_beat[1040];
  assign mem_wr_addr = {port_beat[ENTRY_BITS-1:1041], 7'd0};

  // STATUS
  // A beat of the slice's rows or a descriptor is held here. The flag is
  // registered, one edge behind the state, as the slice's stat_busy is behind
  // the slice's own, so that their OR has no gap when a beat crosses from the
  // slice's out_ register into this unit.
  wire hold_now = ~empty | entry_valid[0] | entry_valid[1] | head_valid | row_active;
  always @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= 1'b0;
    end else begin
      rows_held <= hold_now | mid_held;
    end
  end

  // ASSERTIONS
  // Each check is sampled at the rising edge and judged at the next falling
  // edge, when the reset synchronizer has already been cleared by a reset at
  // the port. A power-up state is then never judged before reset has acted.
  wire [11:0] check_now = {
    !(output_load && gate_reset),
    !(output_load && (load_entry ? entry_valid[1] : entry_valid[0])),
    mem_wr_valid == (head_entry[0] ? entry_valid[1] : entry_valid[0]),
    (entry_valid[0] ^ entry_valid[1]) == (load_entry ^ head_entry[0]),
    head_entry == {HEAD_COPIES{head_entry[0]}},
    !(move && !candidate_last) || index != 3'd7,
    !(move && candidate_last) || index == 3'((count - 8'd1) >> 4),
    !(move && first_beat) || candidate_bucket == head_bucket,
    !desc_load || desc_word[4:0] == 5'd0,
    !(desc_load && head_valid),
    !(in_valid && fill == OUT_CREDITS),
    fill <= OUT_CREDITS
  };
  reg  [11:0] check_sampled;
  reg         check_armed;

  always @(posedge clk) begin
    check_sampled <= check_now;
    check_armed <= rst_n;
  end

  always @(negedge clk) begin
    if (rst_n && check_armed) begin
      for (i = 0; i < 12; i = i + 1) begin
        assert (check_sampled[i]);
      end
    end
  end

endmodule
