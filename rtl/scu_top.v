// Tamarisk-SCU top: four slices, input split, drain retiming, descriptors and registers.
module scu_top (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          axi_clk,
  input  wire          axi_rst_n,

  // READ STREAM
  input  wire          mem_rd_valid,
  output wire          mem_rd_ready,
  input  wire [4095:0] mem_rd_data,
  input  wire [63:0]   mem_rd_mask,
  input  wire          mem_rd_last,

  // WRITE STREAMS
  output wire [3:0]    mem_wr_valid,
  input  wire [3:0]    mem_wr_ready,
  output wire [4095:0] mem_wr_data,
  output wire [151:0]  mem_wr_addr,
  output wire [63:0]   mem_wr_mask,
  output wire [3:0]    mem_wr_last,

  // REGISTER BUS
  input  wire          s_axi_awvalid,
  output wire          s_axi_awready,
  input  wire [11:0]   s_axi_awaddr,
  input  wire          s_axi_wvalid,
  output wire          s_axi_wready,
  input  wire [31:0]   s_axi_wdata,
  input  wire [3:0]    s_axi_wstrb,
  output wire          s_axi_bvalid,
  input  wire          s_axi_bready,
  output wire [1:0]    s_axi_bresp,
  input  wire          s_axi_arvalid,
  output wire          s_axi_arready,
  input  wire [11:0]   s_axi_araddr,
  output wire          s_axi_rvalid,
  input  wire          s_axi_rready,
  output wire [31:0]   s_axi_rdata,
  output wire [1:0]    s_axi_rresp,

  // SCAN
  input  wire          scan_en,
  // The top's own chains, scan_in[159:128], are joined when they are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [159:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [159:0]  scan_out
);

  // RESETS
  wire core_rst_n;
  wire regs_rst_n;

  scu_reset_sync u_reset_core (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_n_out(core_rst_n)
  );

  scu_reset_sync u_reset_axi (
    .clk      (axi_clk),
    .rst_n_in (axi_rst_n),
    .rst_n_out(regs_rst_n)
  );

  // SLICE PORT BUSES
  wire [3:0]    in_valid;
  wire [4095:0] in_data;
  wire [63:0]   in_mask;
  wire [3:0]    in_last;
  wire [3:0]    in_credit;
  wire [3:0]    out_valid;
  wire [4095:0] out_data;
  wire [63:0]   out_mask;
  wire [3:0]    out_last;
  wire [15:0]   out_bucket;
  wire [3:0]    out_credit;
  wire [3:0]    row_valid;
  wire [15:0]   row_bucket;
  wire [31:0]   row_count;
  wire [3:0]    row_credit;
  wire [3:0]    stat_busy;
  wire [3:0]    stat_flushed;
  wire [127:0]  stat_beats;
  wire [127:0]  stat_survivors;
  wire [127:0]  stat_rows;

  wire [3:0]    cfg_enable;
  wire [31:0]   cfg_key_lo;
  wire [31:0]   cfg_key_hi;
  wire [4:0]    cfg_digit_offset;

  // SLICE STATUS
  // Registered next to the slices before the long run to the pass control
  // and the register block. A slice counts as busy while it holds rows, or
  // while the top still holds a beat of its rows (drain retime) or a row
  // event that has not yet been served (descriptors). Each flag is one edge
  // behind the state that it shows, so their OR has no gap at a handoff.
  reg  [3:0]    slice_busy;
  reg  [3:0]    slice_flushed;
  wire [3:0]    retime_held;
  wire [3:0]    descriptor_held;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      slice_busy <= 4'd0;
      slice_flushed <= 4'd0;
    end else begin
      slice_busy <= stat_busy | retime_held | descriptor_held;
      slice_flushed <= stat_flushed;
    end
  end

  // INPUT SPLIT
  wire [3:0]    west_valid;
  wire [4095:0] west_data;
  wire [63:0]   west_mask;
  wire [3:0]    west_last;
  wire          start;
  wire          flush;
  wire          running;
  wire          flushing;
  wire          flush_pending;

  scu_input_split u_input_split (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_ready (mem_rd_ready),
    .mem_rd_data  (mem_rd_data),
    .mem_rd_mask  (mem_rd_mask),
    .mem_rd_last  (mem_rd_last),
    .slice_enable (cfg_enable),
    .start        (start),
    .flush        (flush),
    .running      (running),
    .flushing     (flushing),
    .flush_pending(flush_pending),
    .in_credit    (in_credit),
    .stat_flushed (slice_flushed),
    .beat_valid   (west_valid),
    .beat_data    (west_data),
    .beat_mask    (west_mask),
    .beat_last    (west_last)
  );

  wire [1:0]    east_valid;
  wire [2047:0] east_data;
  wire [31:0]   east_mask;
  wire [1:0]    east_last;

  scu_spine_retime u_spine_retime (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid ({west_valid[3], west_valid[1]}),
    .in_data  ({west_data[4095:3072], west_data[2047:1024]}),
    .in_mask  ({west_mask[63:48], west_mask[31:16]}),
    .in_last  ({west_last[3], west_last[1]}),
    .out_valid(east_valid),
    .out_data (east_data),
    .out_mask (east_mask),
    .out_last (east_last)
  );

  assign in_valid = {east_valid[1], west_valid[2], east_valid[0], west_valid[0]};
  assign in_data = {east_data[2047:1024], west_data[3071:2048], east_data[1023:0], west_data[1023:0]};
  assign in_mask = {east_mask[31:16], west_mask[47:32], east_mask[15:0], west_mask[15:0]};
  assign in_last = {east_last[1], west_last[2], east_last[0], west_last[0]};

  // SLICE PORT COPIES
  // Every slice takes the core reset and its configuration from registers of
  // its own, which are placed at its ports. Both arrive one edge after the
  // central copies. The reset length covers the extra edge, and the first
  // beat of a pass reaches a slice port no earlier than the third edge after
  // START, so the configuration is in place a cycle before it is captured.
  reg           config_load;
  reg  [3:0]    slice_rst_n;
  reg  [3:0]    slice_enable_copy;
  reg  [127:0]  key_lo_copy;
  reg  [127:0]  key_hi_copy;
  reg  [19:0]   digit_offset_copy;

  always @(posedge clk) begin
    slice_rst_n <= {4{core_rst_n}};
    config_load <= start | ~core_rst_n;
  end

  always @(posedge clk) begin
    if (config_load) begin
      slice_enable_copy <= cfg_enable;
      key_lo_copy <= {4{cfg_key_lo}};
      key_hi_copy <= {4{cfg_key_hi}};
      digit_offset_copy <= {4{cfg_digit_offset}};
    end
  end

  // SLICES
  scu_slice u_slice_0 (
    .clk             (clk),
    .rst_n           (slice_rst_n[0]),
    .in_valid        (in_valid[0]),
    .in_data         (in_data[1023:0]),
    .in_mask         (in_mask[15:0]),
    .in_last         (in_last[0]),
    .in_credit       (in_credit[0]),
    .out_valid       (out_valid[0]),
    .out_data        (out_data[1023:0]),
    .out_mask        (out_mask[15:0]),
    .out_last        (out_last[0]),
    .out_bucket      (out_bucket[3:0]),
    .out_credit      (out_credit[0]),
    .row_valid       (row_valid[0]),
    .row_bucket      (row_bucket[3:0]),
    .row_count       (row_count[7:0]),
    .row_credit      (row_credit[0]),
    .cfg_key_lo      (key_lo_copy[31:0]),
    .cfg_key_hi      (key_hi_copy[31:0]),
    .cfg_digit_offset(digit_offset_copy[4:0]),
    .cfg_enable      (slice_enable_copy[0]),
    .stat_busy       (stat_busy[0]),
    .stat_flushed    (stat_flushed[0]),
    .stat_beats      (stat_beats[31:0]),
    .stat_survivors  (stat_survivors[31:0]),
    .stat_rows       (stat_rows[31:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:0]),
    .scan_out        (scan_out[31:0])
  );

  scu_slice u_slice_1 (
    .clk             (clk),
    .rst_n           (slice_rst_n[1]),
    .in_valid        (in_valid[1]),
    .in_data         (in_data[2047:1024]),
    .in_mask         (in_mask[31:16]),
    .in_last         (in_last[1]),
    .in_credit       (in_credit[1]),
    .out_valid       (out_valid[1]),
    .out_data        (out_data[2047:1024]),
    .out_mask        (out_mask[31:16]),
    .out_last        (out_last[1]),
    .out_bucket      (out_bucket[7:4]),
    .out_credit      (out_credit[1]),
    .row_valid       (row_valid[1]),
    .row_bucket      (row_bucket[7:4]),
    .row_count       (row_count[15:8]),
    .row_credit      (row_credit[1]),
    .cfg_key_lo      (key_lo_copy[63:32]),
    .cfg_key_hi      (key_hi_copy[63:32]),
    .cfg_digit_offset(digit_offset_copy[9:5]),
    .cfg_enable      (slice_enable_copy[1]),
    .stat_busy       (stat_busy[1]),
    .stat_flushed    (stat_flushed[1]),
    .stat_beats      (stat_beats[63:32]),
    .stat_survivors  (stat_survivors[63:32]),
    .stat_rows       (stat_rows[63:32]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:32]),
    .scan_out        (scan_out[63:32])
  );

  scu_slice u_slice_2 (
    .clk             (clk),
    .rst_n           (slice_rst_n[2]),
    .in_valid        (in_valid[2]),
    .in_data         (in_data[3071:2048]),
    .in_mask         (in_mask[47:32]),
    .in_last         (in_last[2]),
    .in_credit       (in_credit[2]),
    .out_valid       (out_valid[2]),
    .out_data        (out_data[3071:2048]),
    .out_mask        (out_mask[47:32]),
    .out_last        (out_last[2]),
    .out_bucket      (out_bucket[11:8]),
    .out_credit      (out_credit[2]),
    .row_valid       (row_valid[2]),
    .row_bucket      (row_bucket[11:8]),
    .row_count       (row_count[23:16]),
    .row_credit      (row_credit[2]),
    .cfg_key_lo      (key_lo_copy[95:64]),
    .cfg_key_hi      (key_hi_copy[95:64]),
    .cfg_digit_offset(digit_offset_copy[14:10]),
    .cfg_enable      (slice_enable_copy[2]),
    .stat_busy       (stat_busy[2]),
    .stat_flushed    (stat_flushed[2]),
    .stat_beats      (stat_beats[95:64]),
    .stat_survivors  (stat_survivors[95:64]),
    .stat_rows       (stat_rows[95:64]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:64]),
    .scan_out        (scan_out[95:64])
  );

  scu_slice u_slice_3 (
    .clk             (clk),
    .rst_n           (slice_rst_n[3]),
    .in_valid        (in_valid[3]),
    .in_data         (in_data[4095:3072]),
    .in_mask         (in_mask[63:48]),
    .in_last         (in_last[3]),
    .in_credit       (in_credit[3]),
    .out_valid       (out_valid[3]),
    .out_data        (out_data[4095:3072]),
    .out_mask        (out_mask[63:48]),
    .out_last        (out_last[3]),
    .out_bucket      (out_bucket[15:12]),
    .out_credit      (out_credit[3]),
    .row_valid       (row_valid[3]),
    .row_bucket      (row_bucket[15:12]),
    .row_count       (row_count[31:24]),
    .row_credit      (row_credit[3]),
    .cfg_key_lo      (key_lo_copy[127:96]),
    .cfg_key_hi      (key_hi_copy[127:96]),
    .cfg_digit_offset(digit_offset_copy[19:15]),
    .cfg_enable      (slice_enable_copy[3]),
    .stat_busy       (stat_busy[3]),
    .stat_flushed    (stat_flushed[3]),
    .stat_beats      (stat_beats[127:96]),
    .stat_survivors  (stat_survivors[127:96]),
    .stat_rows       (stat_rows[127:96]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[127:96]),
    .scan_out        (scan_out[127:96])
  );

  // Own chains are stitched after placement.
  assign scan_out[159:128] = 32'd0;

  // DESCRIPTORS
  wire [3:0]   desc_load;
  wire [91:0]  desc_word;
  wire [3:0]   desc_taken;
  wire [1:0]   table_start;
  wire         table_write;
  wire [5:0]   table_word;
  wire [27:0]  table_wdata;
  wire [3:0]   table_wstrb;
  wire [1:0]   table_done;
  wire [27:0]  table_rdata_0;
  wire [27:0]  table_rdata_1;
  wire [63:0]  overflow;
  wire [63:0]  overflow_clear;
  wire [127:0] dropped;

  scu_descriptor u_descriptor_0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .row_valid     (row_valid[1:0]),
    .row_bucket    (row_bucket[7:0]),
    .row_count     (row_count[15:0]),
    .row_credit    (row_credit[1:0]),
    .desc_load     (desc_load[1:0]),
    .desc_word     (desc_word[45:0]),
    .desc_taken    (desc_taken[1:0]),
    .table_start   (table_start[0]),
    .table_write   (table_write),
    .table_word    (table_word),
    .table_wdata   (table_wdata),
    .table_wstrb   (table_wstrb),
    .table_done    (table_done[0]),
    .table_rdata   (table_rdata_0),
    .overflow_clear(overflow_clear[31:0]),
    .overflow      (overflow[31:0]),
    .dropped       (dropped[63:0]),
    .rows_held     (descriptor_held[1:0])
  );

  scu_descriptor u_descriptor_1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .row_valid     (row_valid[3:2]),
    .row_bucket    (row_bucket[15:8]),
    .row_count     (row_count[31:16]),
    .row_credit    (row_credit[3:2]),
    .desc_load     (desc_load[3:2]),
    .desc_word     (desc_word[91:46]),
    .desc_taken    (desc_taken[3:2]),
    .table_start   (table_start[1]),
    .table_write   (table_write),
    .table_word    (table_word),
    .table_wdata   (table_wdata),
    .table_wstrb   (table_wstrb),
    .table_done    (table_done[1]),
    .table_rdata   (table_rdata_1),
    .overflow_clear(overflow_clear[63:32]),
    .overflow      (overflow[63:32]),
    .dropped       (dropped[127:64]),
    .rows_held     (descriptor_held[3:2])
  );

  // DRAIN RETIMING
  scu_drain_retime #(
    .MID_SPINE(0)
  ) u_drain_retime_0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[0]),
    .out_data    (out_data[1023:0]),
    .out_mask    (out_mask[15:0]),
    .out_last    (out_last[0]),
    .out_bucket  (out_bucket[3:0]),
    .out_credit  (out_credit[0]),
    .desc_load   (desc_load[0]),
    .desc_word   (desc_word[45:0]),
    .desc_taken  (desc_taken[0]),
    .mem_wr_valid(mem_wr_valid[0]),
    .mem_wr_ready(mem_wr_ready[0]),
    .mem_wr_data (mem_wr_data[1023:0]),
    .mem_wr_addr (mem_wr_addr[37:0]),
    .mem_wr_mask (mem_wr_mask[15:0]),
    .mem_wr_last (mem_wr_last[0]),
    .rows_held   (retime_held[0])
  );

  scu_drain_retime #(
    .MID_SPINE(1)
  ) u_drain_retime_1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[1]),
    .out_data    (out_data[2047:1024]),
    .out_mask    (out_mask[31:16]),
    .out_last    (out_last[1]),
    .out_bucket  (out_bucket[7:4]),
    .out_credit  (out_credit[1]),
    .desc_load   (desc_load[1]),
    .desc_word   (desc_word[45:0]),
    .desc_taken  (desc_taken[1]),
    .mem_wr_valid(mem_wr_valid[1]),
    .mem_wr_ready(mem_wr_ready[1]),
    .mem_wr_data (mem_wr_data[2047:1024]),
    .mem_wr_addr (mem_wr_addr[75:38]),
    .mem_wr_mask (mem_wr_mask[31:16]),
    .mem_wr_last (mem_wr_last[1]),
    .rows_held   (retime_held[1])
  );

  scu_drain_retime #(
    .MID_SPINE(0)
  ) u_drain_retime_2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[2]),
    .out_data    (out_data[3071:2048]),
    .out_mask    (out_mask[47:32]),
    .out_last    (out_last[2]),
    .out_bucket  (out_bucket[11:8]),
    .out_credit  (out_credit[2]),
    .desc_load   (desc_load[2]),
    .desc_word   (desc_word[91:46]),
    .desc_taken  (desc_taken[2]),
    .mem_wr_valid(mem_wr_valid[2]),
    .mem_wr_ready(mem_wr_ready[2]),
    .mem_wr_data (mem_wr_data[3071:2048]),
    .mem_wr_addr (mem_wr_addr[113:76]),
    .mem_wr_mask (mem_wr_mask[47:32]),
    .mem_wr_last (mem_wr_last[2]),
    .rows_held   (retime_held[2])
  );

  scu_drain_retime #(
    .MID_SPINE(1)
  ) u_drain_retime_3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .out_valid   (out_valid[3]),
    .out_data    (out_data[4095:3072]),
    .out_mask    (out_mask[63:48]),
    .out_last    (out_last[3]),
    .out_bucket  (out_bucket[15:12]),
    .out_credit  (out_credit[3]),
    .desc_load   (desc_load[3]),
    .desc_word   (desc_word[91:46]),
    .desc_taken  (desc_taken[3]),
    .mem_wr_valid(mem_wr_valid[3]),
    .mem_wr_ready(mem_wr_ready[3]),
    .mem_wr_data (mem_wr_data[4095:3072]),
    .mem_wr_addr (mem_wr_addr[151:114]),
    .mem_wr_mask (mem_wr_mask[63:48]),
    .mem_wr_last (mem_wr_last[3]),
    .rows_held   (retime_held[3])
  );

  // REGISTERS
  wire         request;
  wire         request_write;
  wire [9:0]   request_address;
  wire [31:0]  request_wdata;
  wire [3:0]   request_wstrb;
  wire         acknowledge;
  wire [31:0]  response_rdata;
  wire         response_error;
  wire [3:0]   slice_enable_register;
  wire [31:0]  key_lo_register;
  wire [31:0]  key_hi_register;
  wire [4:0]   digit_offset_register;

  scu_regs u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (regs_rst_n),
    .rst_n          (core_rst_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .slice_enable   (slice_enable_register),
    .key_lo         (key_lo_register),
    .key_hi         (key_hi_register),
    .digit_offset   (digit_offset_register),
    .request        (request),
    .request_write  (request_write),
    .request_address(request_address),
    .request_wdata  (request_wdata),
    .request_wstrb  (request_wstrb),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .running        (running),
    .flushing       (flushing),
    .slice_busy     (slice_busy)
  );

  scu_core_control u_control (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .axi_rst_n            (regs_rst_n),
    .request              (request),
    .request_write        (request_write),
    .request_address      (request_address),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .acknowledge          (acknowledge),
    .response_rdata       (response_rdata),
    .response_error       (response_error),
    .slice_enable_register(slice_enable_register),
    .key_lo_register      (key_lo_register),
    .key_hi_register      (key_hi_register),
    .digit_offset_register(digit_offset_register),
    .running              (running),
    .flushing             (flushing),
    .flush_pending        (flush_pending),
    .start                (start),
    .flush                (flush),
    .cfg_enable           (cfg_enable),
    .cfg_key_lo           (cfg_key_lo),
    .cfg_key_hi           (cfg_key_hi),
    .cfg_digit_offset     (cfg_digit_offset),
    .stat_beats           (stat_beats),
    .stat_survivors       (stat_survivors),
    .stat_rows            (stat_rows),
    .dropped              (dropped),
    .overflow             (overflow),
    .overflow_clear       (overflow_clear),
    .table_start          (table_start),
    .table_write          (table_write),
    .table_word           (table_word),
    .table_wdata          (table_wdata),
    .table_wstrb          (table_wstrb),
    .table_done           (table_done),
    .table_rdata_0        (table_rdata_0),
    .table_rdata_1        (table_rdata_1)
  );

  // ASSERTIONS
  // Each check is sampled at the rising edge and judged at the next falling
  // edge, when the reset synchronizer has already been cleared by a reset at
  // the port. A slice never takes a beat while its configuration copy still
  // differs from the core's.
  reg [3:0] check_now;
  reg [3:0] check_sampled;
  reg       check_armed;

  integer s;

  always @(*) begin
    for (s = 0; s < 4; s = s + 1) begin
      check_now[s] = !in_valid[s]
                     || (slice_enable_copy[s] == cfg_enable[s]
                         && key_lo_copy[32*s+:32] == cfg_key_lo
                         && key_hi_copy[32*s+:32] == cfg_key_hi
                         && digit_offset_copy[5*s+:5] == cfg_digit_offset);
    end
  end

  always @(posedge clk) begin
    check_sampled <= check_now;
    check_armed <= core_rst_n;
  end

  always @(negedge clk) begin
    if (core_rst_n && check_armed) begin
      for (s = 0; s < 4; s = s + 1) begin
        assert (check_sampled[s]);
      end
    end
  end

endmodule
