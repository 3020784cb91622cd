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
  output reg  [1023:0] mem_wr_data,
  output wire [37:0]   mem_wr_addr,
  output reg  [15:0]   mem_wr_mask,
  output reg           mem_wr_last
);

  // A credit goes back when a beat leaves storage, into the output register
  // or dropped. From the slice's read issue to the next issue on the same
  // credit takes 5 cycles for slices 0 and 2: three to the slice's out_
  // register, the edge into the output register here, and the slice's
  // credit flop. The mid-spine stage makes it 6, which six credits just cover.
  localparam OUT_CREDITS = 6;
  localparam BEAT_BITS = 1045;

  // INCOMING BEAT
  // Beat layout: data 1023:0, mask 1039:1024, last 1040, bucket 1044:1041.
  wire                 in_valid;
  wire [BEAT_BITS-1:0] in_beat;

  generate
    if (MID_SPINE != 0) begin : g_mid_spine
      wire                 mid_clock;
      reg                  mid_valid;
      reg  [BEAT_BITS-1:0] mid_beat;

      scu_clock_gate u_gate_mid (
        .clk_in     (clk),
        .enable     (out_valid | ~rst_n),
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
    end else begin : g_direct
      assign in_valid = out_valid;
      assign in_beat = {out_bucket, out_last, out_mask, out_data};
    end
  endgenerate

  // STORAGE
  // Every incoming beat is written at the write slot, and the slot is kept
  // only when the beat cannot go straight to the output register. The slot
  // enables are then flops, which keeps the ready input off them.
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
    .enable     (in_valid | ~rst_n),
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
  // Both outcomes of mem_wr_ready are prepared from registers, and the
  // input only selects between them, so it drives a short path into the
  // storage pointers and the fill count.
  wire move_when_free = candidate_valid & descriptor_ready;
  wire move_when_held = move_when_free & (drop | ~mem_wr_valid);
  wire move = mem_wr_ready ? move_when_free : move_when_held;
  wire output_load = move & ~drop;
  wire push = in_valid & ~(empty & move);
  wire pop = ~empty & move;
  wire [2:0] fill_moved = fill + {2'd0, in_valid & ~empty} - {2'd0, ~empty};
  wire [2:0] fill_kept = fill + {2'd0, in_valid};
  wire [2:0] fill_next = move ? fill_moved : fill_kept;
  wire       empty_moved = (fill_moved == 3'd0);
  wire       empty_kept = (fill_kept == 3'd0);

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
      empty <= move ? empty_moved : empty_kept;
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

  // OUTPUT REGISTER
  // The gate opens whenever a beat is waiting, and the load itself stays an
  // enable, because it depends on mem_wr_ready within the cycle.
  wire       output_clock;
  reg [30:0] beat_address;

  scu_clock_gate u_gate_output (
    .clk_in     (clk),
    .enable     (in_valid | ~empty | ~rst_n),
    .test_enable(scan_en),
    .clk_out    (output_clock)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      mem_wr_valid <= 1'b0;
    end else if (output_load) begin
      mem_wr_valid <= 1'b1;
    end else if (mem_wr_ready) begin
      mem_wr_valid <= 1'b0;
    end
  end

  always @(posedge output_clock) begin
    if (!rst_n) begin
      mem_wr_mask <= 16'd0;
      mem_wr_last <= 1'b0;
      beat_address <= 31'd0;
    end else if (output_load) begin
      mem_wr_mask <= candidate[1039:1024];
      mem_wr_last <= candidate_last;
      beat_address <= {address, index};
    end
  end

  always @(posedge output_clock) begin
    if (output_load) begin
      mem_wr_data <= candidate[1023:0];
    end
  end

  assign mem_wr_addr = {beat_address, 7'd0};

  // ASSERTIONS
  // Each check is sampled at the rising edge and judged at the next falling
  // edge, when the reset synchronizer has already been cleared by a reset at
  // the port. A power-up state is then never judged before reset has acted.
  wire [6:0] check_now = {
    !(move && !candidate_last) || index != 3'd7,
    !(move && candidate_last) || index == 3'((count - 8'd1) >> 4),
    !(move && first_beat) || candidate_bucket == head_bucket,
    !desc_load || desc_word[4:0] == 5'd0,
    !(desc_load && head_valid),
    !(in_valid && fill == OUT_CREDITS),
    fill <= OUT_CREDITS
  };
  reg  [6:0] check_sampled;
  reg        check_armed;

  always @(posedge clk) begin
    check_sampled <= check_now;
    check_armed <= rst_n;
  end

  always @(negedge clk) begin
    if (rst_n && check_armed) begin
      for (i = 0; i < 7; i = i + 1) begin
        assert (check_sampled[i]);
      end
    end
  end

endmodule
