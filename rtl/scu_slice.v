// One slice of the stream compaction unit, hardened once and placed four times.
module scu_slice #(
  parameter integer BANKS = 16
) (
  input  wire          clk,
  input  wire          rst_n,

  input  wire          in_valid,
  input  wire [1023:0] in_data,
  input  wire [15:0]   in_mask,
  input  wire          in_last,
  output wire          in_credit,

  output wire          out_valid,
  output wire [1023:0] out_data,
  output wire [15:0]   out_mask,
  output wire          out_last,
  output wire [3:0]    out_bucket,
  input  wire          out_credit,

  output wire          row_valid,
  output wire [3:0]    row_bucket,
  output wire [7:0]    row_count,
  input  wire          row_credit,

  input  wire [31:0]   cfg_key_lo,
  input  wire [31:0]   cfg_key_hi,
  input  wire [4:0]    cfg_digit_offset,
  input  wire          cfg_enable,

  output wire          stat_busy,
  output wire          stat_flushed,
  output wire [31:0]   stat_beats,
  output wire [31:0]   stat_survivors,
  output wire [31:0]   stat_rows,

  input  wire          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan inputs are connected when the chains are stitched after placement.
  input  wire [31:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [31:0]   scan_out
);

  localparam integer DEPTH = 16 / BANKS;
  localparam integer PHASE_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam integer MACROS = 2 * DEPTH;

  wire          clk_root;
  wire          reset;

  // Stage 0
  wire          beat_valid;
  wire [1023:0] beat_data;
  wire [15:0]   beat_mask;
  wire          beat_last;
  wire [31:0]   key_lo;
  wire [31:0]   key_hi;
  wire [4:0]    digit_offset;
  wire          slice_enable;
  wire          predicate_gate_enable;

  // Stage 1
  wire          pred_valid;
  wire [15:0]   pred_survive;
  wire [63:0]   pred_digit;
  wire          pred_last;
  wire          ranker_gate_enable;

  // Stages 2 and 3
  wire          rank_valid;
  wire [15:0]   rank_survive;
  wire [63:0]   rank_digit;
  wire          rank_last;
  wire [63:0]   rank_rank;
  wire [79:0]   rank_count;
  wire [15:0]   rank_nonzero;
  wire          rank_pass;

  // Beat queue head
  wire          head_valid;
  wire [79:0]   head_count;
  wire [15:0]   head_nonzero;
  wire          head_last;
  wire          head_pass;
  wire [1023:0] popped_data;
  wire [15:0]   head_survive;
  wire [63:0]   head_digit;
  wire [63:0]   head_rank;
  wire          fill_gate_enable;
  wire          queue_busy;
  wire          pop;

  // Stage 4
  wire          fill_valid;
  wire [15:0]   fill_survive;
  wire [63:0]   fill_digit;
  wire [63:0]   fill_rank;
  wire [111:0]  fill_base;
  wire [63:0]   fill_bank_base;
  wire [15:0]   fill_buffer;
  wire          fill_marker;
  wire          compactor_gate_enable;
  wire [15:0]   close_full;
  wire [15:0]   close_full_buffer;
  wire [15:0]   close_flush;
  wire [15:0]   close_flush_buffer;
  wire [111:0]  close_flush_count;
  wire          filling_nonempty;
  wire          full_any;
  wire          fill_busy;

  // Stage 5
  wire          compact_valid;
  wire [15:0]   compact_lane_valid;
  wire [63:0]   compact_bank;
  wire [15:0]   compact_buffer;
  wire [111:0]  compact_word;
  wire          compact_marker;

  // Stages 6 and 7
  wire          xbar_return;
  wire          marker_done;
  wire [BANKS-1:0]            grant_valid;
  wire [BANKS-1:0]            grant_buffer;
  wire [BANKS*PHASE_BITS-1:0] grant_phase;
  wire [BANKS*7-1:0]          grant_word;
  wire [BANKS*64-1:0]         grant_data;
  wire [BANKS-1:0]            write_gate_enable;
  wire          xbar_busy;

  // Drain
  wire          drain_start;
  wire [3:0]    drain_start_bucket;
  wire          drain_start_buffer;
  wire          guard_active;
  wire [4:0]    guard_index;
  wire [3:0]    guard_words;
  wire [2:0]    guard_word;
  wire [PHASE_BITS-1:0] guard_phase;
  wire          issue_active;
  wire [4:0]    issue_index;
  wire [3:0]    issue_words;
  wire [2:0]    issue_word;
  wire [PHASE_BITS-1:0] issue_phase;
  wire          read_issue;
  wire          read_buffer;
  wire [PHASE_BITS-1:0] read_phase;
  wire [6:0]    read_address;
  wire [BANKS*MACROS*64-1:0] read_data;
  wire          row_buffer_busy;
  wire          rows_busy;
  wire          drain_busy;

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = 32'b0;

  // INPUT AND PREDICATE
  scu_slice_input u_input (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .in_valid              (in_valid),
    .in_data               (in_data),
    .in_mask               (in_mask),
    .in_last               (in_last),
    .cfg_key_lo            (cfg_key_lo),
    .cfg_key_hi            (cfg_key_hi),
    .cfg_digit_offset      (cfg_digit_offset),
    .cfg_enable            (cfg_enable),
    .reset                 (reset),
    .beat_valid            (beat_valid),
    .beat_data             (beat_data),
    .beat_mask             (beat_mask),
    .beat_last             (beat_last),
    .key_lo                (key_lo),
    .key_hi                (key_hi),
    .digit_offset          (digit_offset),
    .slice_enable          (slice_enable),
    .predicate_gate_enable (predicate_gate_enable)
  );

  scu_predicate u_predicate (
    .clk                (clk),
    .clk_root           (clk_root),
    .scan_en            (scan_en),
    .reset              (reset),
    .gate_enable        (predicate_gate_enable),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_mask          (beat_mask),
    .beat_last          (beat_last),
    .key_lo             (key_lo),
    .key_hi             (key_hi),
    .digit_offset       (digit_offset),
    .slice_enable       (slice_enable),
    .pred_valid         (pred_valid),
    .pred_survive       (pred_survive),
    .pred_digit         (pred_digit),
    .pred_last          (pred_last),
    .ranker_gate_enable (ranker_gate_enable)
  );

  // RANKER AND BEAT QUEUE
  scu_ranker u_ranker (
    .clk_root     (clk_root),
    .scan_en      (scan_en),
    .reset        (reset),
    .gate_enable  (ranker_gate_enable),
    .pred_valid   (pred_valid),
    .pred_survive (pred_survive),
    .pred_digit   (pred_digit),
    .pred_last    (pred_last),
    .rank_valid   (rank_valid),
    .rank_survive (rank_survive),
    .rank_digit   (rank_digit),
    .rank_last    (rank_last),
    .rank_rank    (rank_rank),
    .rank_count   (rank_count),
    .rank_nonzero (rank_nonzero),
    .rank_pass    (rank_pass)
  );

  scu_beat_queue u_beat_queue (
    .clk              (clk),
    .clk_root         (clk_root),
    .reset            (reset),
    .data_write       (beat_valid),
    .data_in          (beat_data),
    .push             (rank_valid),
    .push_survive     (rank_survive),
    .push_digit       (rank_digit),
    .push_rank        (rank_rank),
    .push_count       (rank_count),
    .push_nonzero     (rank_nonzero),
    .push_last        (rank_last),
    .push_pass        (rank_pass),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_count       (head_count),
    .head_nonzero     (head_nonzero),
    .head_last        (head_last),
    .head_pass        (head_pass),
    .popped_data      (popped_data),
    .head_survive     (head_survive),
    .head_digit       (head_digit),
    .head_rank        (head_rank),
    .in_credit        (in_credit),
    .fill_gate_enable (fill_gate_enable),
    .busy             (queue_busy)
  );

  // FILL POINTER AND COMPACTOR
  scu_fill_pointer u_fill_pointer (
    .clk                   (clk),
    .clk_root              (clk_root),
    .scan_en               (scan_en),
    .reset                 (reset),
    .head_valid            (head_valid),
    .head_count            (head_count),
    .head_nonzero          (head_nonzero),
    .head_last             (head_last),
    .head_pass             (head_pass),
    .head_survive          (head_survive),
    .head_digit            (head_digit),
    .head_rank             (head_rank),
    .gate_enable           (fill_gate_enable),
    .pop                   (pop),
    .xbar_return           (xbar_return),
    .drain_start           (drain_start),
    .drain_start_bucket    (drain_start_bucket),
    .drain_start_buffer    (drain_start_buffer),
    .fill_valid            (fill_valid),
    .fill_survive          (fill_survive),
    .fill_digit            (fill_digit),
    .fill_rank             (fill_rank),
    .fill_base             (fill_base),
    .fill_bank_base        (fill_bank_base),
    .fill_buffer           (fill_buffer),
    .fill_marker           (fill_marker),
    .compactor_gate_enable (compactor_gate_enable),
    .close_full            (close_full),
    .close_full_buffer     (close_full_buffer),
    .close_flush           (close_flush),
    .close_flush_buffer    (close_flush_buffer),
    .close_flush_count     (close_flush_count),
    .flushed               (stat_flushed),
    .filling_nonempty      (filling_nonempty),
    .full_any              (full_any),
    .busy                  (fill_busy)
  );

  scu_compactor u_compactor (
    .clk_root           (clk_root),
    .scan_en            (scan_en),
    .reset              (reset),
    .gate_enable        (compactor_gate_enable),
    .fill_valid         (fill_valid),
    .fill_survive       (fill_survive),
    .fill_digit         (fill_digit),
    .fill_rank          (fill_rank),
    .fill_base          (fill_base),
    .fill_bank_base     (fill_bank_base),
    .fill_buffer        (fill_buffer),
    .fill_marker        (fill_marker),
    .compact_valid      (compact_valid),
    .compact_lane_valid (compact_lane_valid),
    .compact_bank       (compact_bank),
    .compact_buffer     (compact_buffer),
    .compact_word       (compact_word),
    .compact_marker     (compact_marker)
  );

  // CROSSBAR AND ROW BUFFER
  scu_crossbar #(
    .BANKS (BANKS)
  ) u_crossbar (
    .clk                (clk),
    .clk_root           (clk_root),
    .scan_en            (scan_en),
    .reset              (reset),
    .data_write         (fill_valid),
    .data_in            (popped_data),
    .compact_valid      (compact_valid),
    .compact_lane_valid (compact_lane_valid),
    .compact_bank       (compact_bank),
    .compact_buffer     (compact_buffer),
    .compact_word       (compact_word),
    .compact_marker     (compact_marker),
    .guard_active       (guard_active),
    .guard_index        (guard_index),
    .guard_words        (guard_words),
    .guard_word         (guard_word),
    .guard_phase        (guard_phase),
    .issue_active       (issue_active),
    .issue_index        (issue_index),
    .issue_words        (issue_words),
    .issue_word         (issue_word),
    .issue_phase        (issue_phase),
    .read_issue         (read_issue),
    .xbar_return        (xbar_return),
    .marker_done        (marker_done),
    .grant_valid        (grant_valid),
    .grant_buffer       (grant_buffer),
    .grant_phase        (grant_phase),
    .grant_word         (grant_word),
    .grant_data         (grant_data),
    .write_gate_enable  (write_gate_enable),
    .busy               (xbar_busy)
  );

  scu_row_buffer #(
    .BANKS (BANKS)
  ) u_row_buffer (
    .clk               (clk),
    .clk_root          (clk_root),
    .scan_en           (scan_en),
    .reset             (reset),
    .grant_valid       (grant_valid),
    .grant_buffer      (grant_buffer),
    .grant_phase       (grant_phase),
    .grant_word        (grant_word),
    .grant_data        (grant_data),
    .write_gate_enable (write_gate_enable),
    .read_issue        (read_issue),
    .read_buffer       (read_buffer),
    .read_phase        (read_phase),
    .read_address      (read_address),
    .read_data         (read_data),
    .busy              (row_buffer_busy)
  );

  // DRAIN
  scu_drain #(
    .BANKS (BANKS)
  ) u_drain (
    .clk                (clk),
    .clk_root           (clk_root),
    .scan_en            (scan_en),
    .reset              (reset),
    .close_full         (close_full),
    .close_full_buffer  (close_full_buffer),
    .close_flush        (close_flush),
    .close_flush_buffer (close_flush_buffer),
    .close_flush_count  (close_flush_count),
    .marker_done        (marker_done),
    .row_credit         (row_credit),
    .row_valid          (row_valid),
    .row_bucket         (row_bucket),
    .row_count          (row_count),
    .drain_start        (drain_start),
    .drain_start_bucket (drain_start_bucket),
    .drain_start_buffer (drain_start_buffer),
    .guard_active       (guard_active),
    .guard_index        (guard_index),
    .guard_words        (guard_words),
    .guard_word         (guard_word),
    .guard_phase        (guard_phase),
    .issue_active       (issue_active),
    .issue_index        (issue_index),
    .issue_words        (issue_words),
    .issue_word         (issue_word),
    .issue_phase        (issue_phase),
    .read_issue         (read_issue),
    .read_buffer        (read_buffer),
    .read_phase         (read_phase),
    .read_address       (read_address),
    .read_data          (read_data),
    .out_credit         (out_credit),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_mask           (out_mask),
    .out_last           (out_last),
    .out_bucket         (out_bucket),
    .rows_busy          (rows_busy),
    .busy               (drain_busy)
  );

  // CONTROL
  scu_slice_control u_control (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .in_valid         (in_valid),
    .out_credit       (out_credit),
    .row_credit       (row_credit),
    .beat_valid       (beat_valid),
    .pred_valid       (pred_valid),
    .pred_survive     (pred_survive),
    .rank_valid       (rank_valid),
    .queue_busy       (queue_busy),
    .fill_busy        (fill_busy),
    .compact_valid    (compact_valid),
    .xbar_busy        (xbar_busy),
    .row_buffer_busy  (row_buffer_busy),
    .drain_busy       (drain_busy),
    .rows_busy        (rows_busy),
    .filling_nonempty (filling_nonempty),
    .full_any         (full_any),
    .row_valid        (row_valid),
    .clk_root         (clk_root),
    .stat_busy        (stat_busy),
    .stat_beats       (stat_beats),
    .stat_survivors   (stat_survivors),
    .stat_rows        (stat_rows)
  );

endmodule
