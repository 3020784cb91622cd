`timescale 1ns/1ps

module scu_tb;
  import scu_model_pkg::*;

  // BOUNDS
  // Port-level stand-in for the 10-cycle write budget, counted from the edge
  // that accepts a row's closing beat on mem_rd to the edge that takes the
  // row's first beat on mem_wr: west-edge register 1 (2 for slices 1 and 3),
  // slice port to SRAM write 10, drain read and out register 2, drain
  // retime 2 (3 for slices 1 and 3).
  localparam int LATENCY_NEAR = 1 + 10 + 2 + 2;
  localparam int LATENCY_FAR = 2 + 10 + 2 + 3;
  localparam int RATE_GOAL = 990;

  // Before the crossbar paces a stream of conflicting beats, the beat queue,
  // the crossbar queue and the stage 4 and stage 7 heads take up to 16 beats
  // at the port rate. We skip twice that before timing the stream.
  localparam int CONFLICT_SETTLE = 2 * (BEAT_QUEUE_DEPTH + XBAR_QUEUE_DEPTH + 2);

  // With the write streams stopped, a slice takes at most three rows of one
  // bucket (24 beats) before stage 4 or the write guard holds, and the
  // queues and registers ahead of the hold add fewer than 20.
  localparam int HOLD_ACCEPT_LIMIT = 64;

  // A reset asserts the synchronizer output at once, but a forced gate
  // enable and then the output flop each need an edge, so outputs must be
  // low from the third rising edge inside a reset. A write beat taken on the
  // first edge is still checked, one on the second is ignored.
  localparam int RESET_SETTLE_EDGES = 2;

  localparam int AXI_TIMEOUT = 400;
  localparam int RESET_CLK_CYCLES = 16;

  localparam int WR_READY = 0;
  localparam int WR_STOP = 1;
  localparam int WR_RANDOM = 2;

  // CLOCKS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  real period_ns = 0.689655;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.689655;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = !axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DUT
  logic mem_rd_valid = 1'b0;
  wire mem_rd_ready;
  logic [4095:0] mem_rd_data = '0;
  logic [63:0] mem_rd_mask = '0;
  logic mem_rd_last = 1'b0;
  wire [3:0] mem_wr_valid;
  logic [3:0] mem_wr_ready = 4'h0;
  wire [4095:0] mem_wr_data;
  wire [151:0] mem_wr_addr;
  wire [63:0] mem_wr_mask;
  wire [3:0] mem_wr_last;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [159:0] scan_in = '0;
  wire [159:0] scan_out;

  scu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_ready(mem_rd_ready),
    .mem_rd_data(mem_rd_data),
    .mem_rd_mask(mem_rd_mask),
    .mem_rd_last(mem_rd_last),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_ready(mem_wr_ready),
    .mem_wr_data(mem_wr_data),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_mask(mem_wr_mask),
    .mem_wr_last(mem_wr_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  scu_model model;
  scu_scoreboard board;
  scu_random rng;                    // stimulus
  scu_random pattern_rng;            // handshake patterns
  scu_random id_rng;                 // row ID steps
  scu_random edge_rng;               // keys next to the range bounds
  scu_config shadow;                 // register-domain configuration as written
  string test_name = "";
  longint cycle = 0;
  int unsigned seed = 1;
  longint watchdog_cycles = 40000;
  int unsigned element_serial = 0;

  read_beat_t rd_queue[$];
  int rd_valid_percent = 100;
  int rd_hold = 0;                 // cycles to show no new read beat
  bit rd_pending = 1'b0;           // a beat shown and not yet taken
  bit rd_allowed = 1'b0;
  longint rd_accepted = 0;
  longint rd_accept_cycle[$];
  realtime rd_accept_time[$];
  bit rd_record = 1'b0;

  int wr_mode[SLICES];
  int wr_percent[SLICES];
  int wr_burst[SLICES];
  int wr_left[SLICES];
  bit wr_state[SLICES];
  bit [SLICES-1:0] wr_stalled = '0;
  bit [1023:0] wr_saved_data[SLICES];
  bit [37:0] wr_saved_addr[SLICES];
  bit [15:0] wr_saved_mask[SLICES];
  bit [SLICES-1:0] wr_saved_last = '0;
  longint wr_beats[SLICES];

  bit powered = 1'b0;                // the power-on reset has acted
  int core_reset_edges = 0;
  int axi_reset_edges = 0;
  bit axi_abort = 1'b0;
  bit axi_shuffle = 1'b0;
  int axi_response_delay = 0;
  bit axi_write_open = 1'b0;
  bit axi_read_open = 1'b0;
  longint axi_write_closed = -1;
  longint axi_read_closed = -1;
  bit bready_release = 1'b0;
  bit rready_release = 1'b0;
  int axi_read_hold = -1;            // fixed rready delay, or -1 for a random one
  bit bus_open = 1'b0;               // an access is taken and not yet answered
  bit bus_address = 1'b0;            // write address taken, data not yet
  bit bus_data = 1'b0;               // write data taken, address not yet
  longint bus_taken_cycle = -1;      // edge that took the last access
  bit quiet_watch = 1'b0;

  function automatic void bench_error(string message);
    board.error(message);
  endfunction

  // BENCH TIMING
  // Every bench process acts on the clk falling edge. The outputs of the
  // design are flops, so they are stable there and hold the values that the
  // next rising edge will see. The bench sets its inputs for that edge and
  // decides each handshake from the same values. Only the cycle count moves
  // on the rising edge, because the simulator may run the processes woken
  // by one edge in any order and commit their assignments early.
  always @(posedge clk) begin
    cycle = cycle + 1;
  end

  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // the next clk falling edge that precedes an axi_clk rising edge
  task automatic axi_step();
    @(negedge clk);
    while (axi_clk) begin
      @(negedge clk);
    end
  endtask

  // CORE CLOCK PROCESS
  always @(negedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog expired at cycle %0d", cycle);
      report_owed();
      $display("BENCH FAIL watchdog in %s", test_name);
      $finish;
    end

    // core reset watch, counting the rising edges inside the reset
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (powered && core_reset_edges > RESET_SETTLE_EDGES) begin
      if (mem_rd_ready) begin
        bench_error($sformatf("cycle %0d: mem_rd_ready high while rst_n is asserted", cycle));
      end
      if (mem_wr_valid != 4'h0) begin
        bench_error($sformatf("cycle %0d: mem_wr_valid %b while rst_n is asserted", cycle, mem_wr_valid));
      end
    end
    if (quiet_watch && (mem_rd_ready || mem_wr_valid != 4'h0)) begin
      bench_error($sformatf("cycle %0d: idle unit shows mem_rd_ready %b mem_wr_valid %b", cycle, mem_rd_ready,
                            mem_wr_valid));
    end

    // read stream, a beat once shown stays until taken
    if (rd_hold > 0 && !rd_pending) begin
      rd_hold--;
      mem_rd_valid = 1'b0;
    end else if (rd_queue.size() > 0 && (mem_rd_valid || pattern_rng.percent(rd_valid_percent))) begin
      mem_rd_valid = 1'b1;
      mem_rd_data = rd_queue[0].data;
      mem_rd_mask = rd_queue[0].mask;
      mem_rd_last = rd_queue[0].last;
    end else begin
      mem_rd_valid = 1'b0;
    end
    rd_pending = mem_rd_valid && !(powered && mem_rd_ready);
    if (powered && mem_rd_valid && mem_rd_ready) begin
      read_beat_t beat;
      beat = rd_queue.pop_front();
      if (core_reset_edges == 0) begin
        if (!rd_allowed) begin
          bench_error($sformatf("cycle %0d: read beat accepted while no pass runs", cycle));
        end else begin
          model.accept(beat, cycle);
          rd_accepted++;
          if (rd_record) begin
            rd_accept_cycle.push_back(cycle);
            rd_accept_time.push_back($realtime);
          end
          if (beat.last) begin
            rd_allowed = 1'b0;
          end
        end
      end
    end

    // write streams
    for (int s = 0; s < SLICES; s++) begin
      case (wr_mode[s])
        WR_STOP: begin
          mem_wr_ready[s] = 1'b0;
        end
        WR_RANDOM: begin
          if (wr_left[s] == 0) begin
            wr_state[s] = pattern_rng.percent(wr_percent[s]);
            wr_left[s] = int'(pattern_rng.between(1, wr_burst[s]));
          end
          wr_left[s] = wr_left[s] - 1;
          mem_wr_ready[s] = wr_state[s];
        end
        default: begin
          mem_wr_ready[s] = 1'b1;
        end
      endcase
      if (powered && core_reset_edges <= RESET_SETTLE_EDGES) begin
        if (wr_stalled[s] && core_reset_edges == 0) begin
          if (!mem_wr_valid[s] || mem_wr_data[1024*s +: 1024] != wr_saved_data[s] ||
              mem_wr_addr[38*s +: 38] != wr_saved_addr[s] || mem_wr_mask[16*s +: 16] != wr_saved_mask[s] ||
              mem_wr_last[s] != wr_saved_last[s]) begin
            bench_error($sformatf("cycle %0d: slice %0d write beat changed or left before it was taken", cycle, s));
          end
        end
        if (mem_wr_valid[s] && mem_wr_ready[s] && core_reset_edges <= 1) begin
          board.observe(s, mem_wr_data[1024*s +: 1024], mem_wr_addr[38*s +: 38], mem_wr_mask[16*s +: 16],
                        mem_wr_last[s], cycle);
          wr_beats[s]++;
        end
      end
      wr_stalled[s] = powered && rst_n && mem_wr_valid[s] && !mem_wr_ready[s];
      wr_saved_data[s] = mem_wr_data[1024*s +: 1024];
      wr_saved_addr[s] = mem_wr_addr[38*s +: 38];
      wr_saved_mask[s] = mem_wr_mask[16*s +: 16];
      wr_saved_last[s] = mem_wr_last[s];
    end
  end

  // REGISTER CLOCK PROCESS
  always @(negedge clk) begin
    if (!axi_clk) begin
      if (bready_release && cycle != axi_write_closed) begin
        if (!axi_write_open) begin
          s_axi_bready = 1'b0;
        end
        bready_release = 1'b0;
      end
      if (rready_release && cycle != axi_read_closed) begin
        if (!axi_read_open) begin
          s_axi_rready = 1'b0;
        end
        rready_release = 1'b0;
      end
      if (!axi_rst_n) begin
        axi_reset_edges = axi_reset_edges + 1;
      end else begin
        axi_reset_edges = 0;
      end
      if (powered && axi_reset_edges > RESET_SETTLE_EDGES) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
          bench_error($sformatf("cycle %0d: register bus active while axi_rst_n is asserted", cycle));
        end
      end
      if (powered && axi_reset_edges == 0 && s_axi_bvalid && !axi_write_open && cycle != axi_write_closed) begin
        bench_error($sformatf("cycle %0d: bvalid with no write outstanding", cycle));
      end
      if (powered && axi_reset_edges == 0 && s_axi_rvalid && !axi_read_open && cycle != axi_read_closed) begin
        bench_error($sformatf("cycle %0d: rvalid with no read outstanding", cycle));
      end
    end
  end

  // BUS ORDER WATCH
  // One access at a time: nothing is taken between the edge that completes
  // an access and its response handshake. It samples a quarter period after
  // the falling edge, once every bench process has set its inputs.
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (!axi_clk) begin
      bit aw_taken;
      bit w_taken;
      bit ar_taken;
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      ar_taken = s_axi_arvalid && s_axi_arready;
      if (!axi_rst_n) begin
        bus_open = 1'b0;
        bus_address = 1'b0;
        bus_data = 1'b0;
      end else begin
        if (powered && bus_open && (aw_taken || w_taken || ar_taken)) begin
          bench_error($sformatf("cycle %0d: access taken before the last one was answered", cycle + 1));
        end
        if (powered && (bus_address || bus_data) && ar_taken) begin
          bench_error($sformatf("cycle %0d: read taken inside a write", cycle + 1));
        end
        if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
          bus_open = 1'b0;
        end
        bus_address = bus_address || aw_taken;
        bus_data = bus_data || w_taken;
        if (ar_taken || (bus_address && bus_data)) begin
          bus_open = 1'b1;
          bus_address = 1'b0;
          bus_data = 1'b0;
          bus_taken_cycle = cycle + 1;
        end
      end
    end
  end

  // AXI4-LITE MASTER
  // Address and data go out together, or in either order with axi_shuffle,
  // and responses are taken after a random delay up to axi_response_delay.
  // Every decision is made at an axi_step() point for the axi_clk rising
  // edge that follows it.
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit completed);
    int aw_wait;
    int w_wait;
    int b_wait;
    int waited;
    int since_data;
    bit aw_done;
    bit w_done;
    bit b_held;
    bit [1:0] b_held_resp;
    aw_wait = 0;
    w_wait = 0;
    if (axi_shuffle) begin
      case (pattern_rng.below(3))
        1: w_wait = int'(pattern_rng.between(1, 3));
        2: aw_wait = int'(pattern_rng.between(1, 3));
        default: ;
      endcase
    end
    b_wait = int'(pattern_rng.below(axi_response_delay + 1));
    aw_done = 1'b0;
    w_done = 1'b0;
    b_held = 1'b0;
    b_held_resp = 2'b00;
    waited = 0;
    since_data = 0;
    completed = 1'b0;
    response = 2'b11;
    axi_step();
    axi_write_open = 1'b1;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    forever begin
      if (axi_abort) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        axi_write_open = 1'b0;
        return;
      end
      if (s_axi_bvalid && !(aw_done && w_done)) begin
        bench_error($sformatf("cycle %0d: write response before address and data", cycle));
      end
      if (b_held && (!s_axi_bvalid || s_axi_bresp != b_held_resp)) begin
        bench_error($sformatf("cycle %0d: write response changed before bready", cycle));
      end
      s_axi_awvalid = !aw_done && waited >= aw_wait;
      s_axi_wvalid = !w_done && waited >= w_wait;
      s_axi_bready = aw_done && w_done && since_data >= b_wait;
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        completed = 1'b1;
        break;
      end
      b_held = s_axi_bvalid;
      b_held_resp = s_axi_bresp;
      if (aw_done && w_done) begin
        since_data++;
      end
      if (s_axi_awvalid && s_axi_awready) begin
        aw_done = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("cycle %0d: write to %h not answered", cycle, address));
        break;
      end
      axi_step();
    end
    // the response moves on the coming edge, and bready stays up for it
    axi_write_open = 1'b0;
    axi_write_closed = cycle;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    bready_release = 1'b1;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit completed);
    int r_wait;
    int waited;
    int since_address;
    bit ar_done;
    bit r_held;
    bit [33:0] r_held_value;
    r_wait = axi_read_hold >= 0 ? axi_read_hold : int'(pattern_rng.below(axi_response_delay + 1));
    ar_done = 1'b0;
    r_held = 1'b0;
    r_held_value = '0;
    waited = 0;
    since_address = 0;
    completed = 1'b0;
    response = 2'b11;
    data = '0;
    axi_step();
    axi_read_open = 1'b1;
    s_axi_araddr = address;
    forever begin
      if (axi_abort) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        axi_read_open = 1'b0;
        return;
      end
      if (s_axi_rvalid && !ar_done) begin
        bench_error($sformatf("cycle %0d: read data before its address", cycle));
      end
      if (r_held && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_held_value)) begin
        bench_error($sformatf("cycle %0d: read response changed before rready", cycle));
      end
      s_axi_arvalid = !ar_done;
      s_axi_rready = ar_done && since_address >= r_wait;
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1'b1;
        break;
      end
      r_held = s_axi_rvalid;
      r_held_value = {s_axi_rresp, s_axi_rdata};
      if (ar_done) begin
        since_address++;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_done = 1'b1;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        bench_error($sformatf("cycle %0d: read of %h not answered", cycle, address));
        break;
      end
      axi_step();
    end
    axi_read_open = 1'b0;
    axi_read_closed = cycle;
    s_axi_arvalid = 1'b0;
    rready_release = 1'b1;
  endtask

  // REGISTER ACCESS
  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] value;
    value = old_value;
    for (int k = 0; k < 4; k++) begin
      if (strobe[k]) begin
        value[8*k +: 8] = data[8*k +: 8];
      end
    end
    return value;
  endfunction

  // Updates the bench's copies after a write that was answered OKAY.
  function automatic void note_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    bit [31:0] value;
    case (address)
      REG_SLICE_EN: begin
        value = merge_bytes({28'd0, shadow.slice_enable}, data, strobe);
        shadow.slice_enable = value[3:0];
      end
      REG_KEY_LO: shadow.key_lo = merge_bytes(shadow.key_lo, data, strobe);
      REG_KEY_HI: shadow.key_hi = merge_bytes(shadow.key_hi, data, strobe);
      REG_DIGIT_OFFSET: begin
        value = merge_bytes({27'd0, shadow.digit_offset}, data, strobe);
        shadow.digit_offset = value[4:0];
      end
      REG_OVERFLOW_LO: begin
        value = merge_bytes(32'd0, data, strobe);
        model.overflow[31:0] = model.overflow[31:0] & ~value;
      end
      REG_OVERFLOW_HI: begin
        value = merge_bytes(32'd0, data, strobe);
        model.overflow[63:32] = model.overflow[63:32] & ~value;
      end
      default: begin
        if (address >= REG_NEXT && address < REG_NEXT + 12'h100) begin
          model.table_write(int'(address - REG_NEXT) / 4, 1'b0, data, strobe);
        end else if (address >= REG_LIMIT && address < REG_LIMIT + 12'h100) begin
          model.table_write(int'(address - REG_LIMIT) / 4, 1'b1, data, strobe);
        end
      end
    endcase
  endfunction

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF,
                           input bit [1:0] wanted = RESP_OKAY);
    bit [1:0] response;
    bit completed;
    axi_write(address, data, strobe, response, completed);
    if (!completed) begin
      bench_error($sformatf("write %h = %h did not complete", address, data));
      return;
    end
    if (response != wanted) begin
      bench_error($sformatf("cycle %0d: write %h = %h (strobe %b) answered %b, expected %b", cycle, address, data,
                            strobe, response, wanted));
    end
    if (response == RESP_OKAY) begin
      note_write(address, data, strobe);
    end
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data, input bit [1:0] wanted = RESP_OKAY);
    bit [1:0] response;
    bit completed;
    axi_read(address, data, response, completed);
    if (!completed) begin
      bench_error($sformatf("read %h did not complete", address));
      return;
    end
    if (response != wanted) begin
      bench_error($sformatf("cycle %0d: read %h answered %b, expected %b", cycle, address, response, wanted));
    end
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] wanted, input string what);
    bit [31:0] data;
    reg_read(address, data);
    if (data !== wanted) begin
      bench_error($sformatf("cycle %0d: %s (%h) reads %h, expected %h", cycle, what, address, data, wanted));
    end
  endtask

  task automatic read_status(output bit [31:0] status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic check_config_registers(input string when);
    reg_expect(REG_SLICE_EN, {28'd0, shadow.slice_enable}, {"SLICE_EN ", when});
    reg_expect(REG_KEY_LO, shadow.key_lo, {"KEY_LO ", when});
    reg_expect(REG_KEY_HI, shadow.key_hi, {"KEY_HI ", when});
    reg_expect(REG_DIGIT_OFFSET, {27'd0, shadow.digit_offset}, {"DIGIT_OFFSET ", when});
  endtask

  task automatic write_config(input bit [3:0] enable, input bit [31:0] key_lo, input bit [31:0] key_hi,
                              input bit [4:0] offset);
    reg_write(REG_SLICE_EN, {28'd0, enable});
    reg_write(REG_KEY_LO, key_lo);
    reg_write(REG_KEY_HI, key_hi);
    reg_write(REG_DIGIT_OFFSET, {27'd0, offset});
  endtask

  task automatic check_counters();
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(REG_BEATS + 12'(16 * s), model.beats_of(s), $sformatf("BEATS[%0d]", s));
      reg_expect(REG_SURVIVORS + 12'(16 * s), model.survivors_of(s), $sformatf("SURVIVORS[%0d]", s));
      reg_expect(REG_ROWS + 12'(16 * s), model.rows_of(s), $sformatf("ROWS[%0d]", s));
      reg_expect(REG_DROPPED + 12'(16 * s), model.dropped[s], $sformatf("DROPPED[%0d]", s));
    end
    reg_expect(REG_OVERFLOW_LO, model.overflow[31:0], "OVERFLOW_LO");
    reg_expect(REG_OVERFLOW_HI, model.overflow[63:32], "OVERFLOW_HI");
  endtask

  task automatic check_table(input int stream);
    reg_expect(REG_NEXT + 12'(4 * stream), {4'd0, model.next[stream]}, $sformatf("NEXT[%0d]", stream));
    reg_expect(REG_LIMIT + 12'(4 * stream), {4'd0, model.limit[stream]}, $sformatf("LIMIT[%0d]", stream));
  endtask

  // ADDRESS TABLES
  // Each stream gets its own 64 MB window, so a wrong stream shows in the address.
  task automatic program_stream(input int stream, input bit [27:0] next_value, input bit [27:0] limit_value);
    reg_write(REG_NEXT + 12'(4 * stream), {4'd0, next_value});
    reg_write(REG_LIMIT + 12'(4 * stream), {4'd0, limit_value});
  endtask

  function automatic bit [27:0] stream_base(int stream);
    return {stream[5:0], 22'd0} + 28'(rng.below(4096) * 16);
  endfunction

  task automatic program_streams(input bit [STREAMS-1:0] which);
    for (int i = 0; i < STREAMS; i++) begin
      if (which[i]) begin
        bit [27:0] base;
        base = stream_base(i);
        program_stream(i, base, base + 28'h1_0000);
      end
    end
  endtask

  function automatic bit [STREAMS-1:0] slice_streams(bit [3:0] slices);
    bit [STREAMS-1:0] which;
    which = '0;
    for (int s = 0; s < SLICES; s++) begin
      if (slices[s]) begin
        which[16*s +: 16] = 16'hFFFF;
      end
    end
    return which;
  endfunction

  // PASS CONTROL
  task automatic pass_start();
    scu_config pass_config;
    pass_config = shadow.copy();
    model.start_pass(pass_config);
    rd_allowed = 1'b1;
    reg_write(REG_CTRL, CTRL_START);
  endtask

  task automatic feed(input read_beat_t beats[$]);
    foreach (beats[n]) begin
      rd_queue.push_back(beats[n]);
    end
  endtask

  task automatic wait_fed(input int limit_cycles = 20000);
    int waited;
    waited = 0;
    while (rd_queue.size() > 0 && waited < limit_cycles) begin
      tick();
      waited++;
    end
    if (rd_queue.size() > 0) begin
      bench_error($sformatf("cycle %0d: %0d read beats still waiting", cycle, rd_queue.size()));
    end
  endtask

  task automatic wait_accepted(input longint count, input int limit_cycles = 5000);
    int waited;
    waited = 0;
    while (rd_accepted < count && waited < limit_cycles) begin
      tick();
      waited++;
    end
    if (rd_accepted < count) begin
      bench_error($sformatf("cycle %0d: only %0d of %0d read beats accepted", cycle, rd_accepted, count));
    end
  endtask

  task automatic wait_status(input bit [31:0] mask, input bit [31:0] wanted, input string what,
                             input int tries = 400);
    bit [31:0] status;
    status = '1;
    for (int n = 0; n < tries; n++) begin
      read_status(status);
      if ((status & mask) == wanted) begin
        return;
      end
    end
    bench_error($sformatf("cycle %0d: STATUS %h never showed %s", cycle, status, what));
  endtask

  // A register FLUSH: the pass has left RUNNING once STATUS says so, and no
  // beat may be accepted after that.
  task automatic pass_flush();
    reg_write(REG_CTRL, CTRL_FLUSH);
    wait_status(32'h1, 32'h0, "RUNNING low after FLUSH");
    rd_allowed = 1'b0;
    model.flush();
  endtask

  task automatic wait_pass_end();
    wait_status(32'h3, 32'h0, "the pass ending");
  endtask

  // Waits until every row that must come out has come out and the unit is
  // quiet, then settles the rows that the overflow rule may have removed.
  task automatic wait_drained(input int limit_cycles = 4000);
    int waited;
    int quiet;
    waited = 0;
    while (!board.all_done() && waited < limit_cycles) begin
      tick();
      waited++;
    end
    if (!board.all_done()) begin
      report_owed();
    end
    wait_status(32'hF3, 32'h0, "an idle unit");
    quiet = 0;
    waited = 0;
    while (quiet < 32 && waited < limit_cycles) begin
      tick();
      quiet = (mem_wr_valid == 4'h0) ? quiet + 1 : 0;
      waited++;
    end
    board.settle();
  endtask

  function automatic void report_owed();
    for (int s = 0; s < SLICES; s++) begin
      if (model.expected[s].size() > 0) begin
        bench_error($sformatf("cycle %0d: slice %0d still owes %0d rows, next %s (beat %0d)", cycle, s,
                              model.expected[s].size(), model.expected[s][0].image(), board.beat_index[s]));
      end
    end
  endfunction

  task automatic run_pass(input read_beat_t beats[$], input bit register_flush);
    pass_start();
    feed(beats);
    wait_fed();
    if (register_flush) begin
      pass_flush();
    end
    wait_pass_end();
    wait_drained();
  endtask

  function automatic int rate_per_kcycle();
    longint span;
    if (rd_accept_cycle.size() < 2) begin
      return 0;
    end
    span = rd_accept_cycle[rd_accept_cycle.size() - 1] - rd_accept_cycle[0] + 1;
    return int'((longint'(rd_accept_cycle.size()) * 1000) / span);
  endfunction

  task automatic record_start();
    rd_accept_cycle.delete();
    rd_accept_time.delete();
    rd_record = 1'b1;
  endtask

  task automatic set_write_ready(input int mode);
    for (int s = 0; s < SLICES; s++) begin
      wr_mode[s] = mode;
      wr_left[s] = 0;
    end
  endtask

  task automatic set_write_random(input int s, input int chance, input int burst);
    wr_mode[s] = WR_RANDOM;
    wr_percent[s] = chance;
    wr_burst[s] = burst;
    wr_left[s] = 0;
  endtask

  // STIMULUS
  function automatic bit [63:0] new_element(bit [31:0] key);
    // Row IDs rise in random steps, so that their low bits differ between
    // the beats of one lane.
    element_serial = element_serial + 1 + id_rng.below(4);
    return {element_serial, key};
  endfunction

  // lanes[l] is the bucket of lane l, or -1 for a padding lane.
  function automatic read_beat_t make_beat(int lanes[64], bit last, bit [4:0] offset);
    read_beat_t beat;
    beat.data = '0;
    beat.mask = '0;
    beat.last = last;
    for (int l = 0; l < 64; l++) begin
      bit [31:0] key;
      key = key_with_digit(rng.next32(), 4'(lanes[l] < 0 ? 0 : lanes[l]), offset);
      beat.data[64*l +: 64] = new_element(key);
      beat.mask[l] = lanes[l] >= 0;
    end
    return beat;
  endfunction

  // Random keys across a pass's range with a skewed digit, random padding.
  function automatic read_beat_t random_beat(scu_config c, int valid_percent, int hot_bucket, int hot_percent,
                                             bit last);
    read_beat_t beat;
    beat.data = '0;
    beat.mask = '0;
    beat.last = last;
    for (int l = 0; l < 64; l++) begin
      bit [31:0] key;
      int bucket;
      if (rng.percent(hot_percent)) begin
        bucket = hot_bucket;
      end else begin
        bucket = int'(rng.below(16) * rng.below(16)) / 15;
      end
      key = rng.next32();
      if (c.key_hi > c.key_lo && c.key_hi - c.key_lo != 32'hFFFF_FFFF && rng.percent(80)) begin
        key = c.key_lo + (key % (c.key_hi - c.key_lo + 32'd1));
      end
      key = key_with_digit(key, 4'(bucket), c.digit_offset);
      if (edge_rng.percent(10)) begin
        key = edge_rng.percent(50) ? c.key_lo : c.key_hi;
        if (edge_rng.percent(80)) begin
          key = key ^ (32'd1 << edge_rng.below(32));
        end
      end
      beat.data[64*l +: 64] = new_element(key);
      beat.mask[l] = rng.percent(valid_percent);
    end
    return beat;
  endfunction

  function automatic void shuffle_lanes(ref int lanes[64], input int first, input int count);
    for (int i = count - 1; i > 0; i--) begin
      int j;
      int held;
      j = int'(rng.below(i + 1));
      held = lanes[first + i];
      lanes[first + i] = lanes[first + j];
      lanes[first + j] = held;
    end
  endfunction

  // RESETS
  // Resets assert a quarter period after a clk edge and stay low for exactly
  // the minimum: 16 clk rising edges, which hold 8 axi_clk rising edges.
  task automatic core_reset_assert();
    rst_n = 1'b0;
    rd_allowed = 1'b0;
  endtask

  // The aborted pass may have left any tail of its rows unsent.
  task automatic core_reset_release();
    rst_n = 1'b1;
    model.core_reset();
    board.abandon();
    rd_queue.delete();
  endtask

  task automatic axi_reset_assert();
    axi_rst_n = 1'b0;
    axi_abort = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    shadow = new();
  endtask

  task automatic axi_reset_release();
    axi_rst_n = 1'b1;
    axi_abort = 1'b0;
  endtask

  // kind: 0 rst_n alone, 1 axi_rst_n alone, 2 both, from the next clk rising edge
  task automatic reset_pulse(input int kind);
    @(posedge clk);
    #(period_ns / 4.0);
    if (kind != 1) begin
      core_reset_assert();
    end
    if (kind != 0) begin
      axi_reset_assert();
    end
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    if (kind != 1) begin
      core_reset_release();
    end
    if (kind != 0) begin
      axi_reset_release();
    end
  endtask

  task automatic wait_core_ready();
    wait_status(32'h100, 32'h0, "CORE_RESET low", 100);
  endtask

  task automatic power_on_reset();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (RESET_CLK_CYCLES + 4) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    powered = 1'b1;
    model.core_reset();
    shadow = new();
    wait_core_ready();
  endtask

  // TESTS

  // WORKLOAD
  // Every element survives, each slice-beat in one bucket, buckets in turn.
  task automatic test_workload();
    read_beat_t beats[$];
    int lanes[64];
    int rate;
    watchdog_cycles = 12000;
    program_streams('1);
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, 5'd8);
    for (int n = 0; n < 4096; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = (n + 4 * (l / 16)) % 16;
      end
      beats.push_back(make_beat(lanes, n == 4095, 5'd8));
    end
    record_start();
    run_pass(beats, 1'b0);
    rd_record = 1'b0;
    check_counters();
    rate = rate_per_kcycle();
    $display("workload: %0d beats accepted in %0d cycles", rd_accept_cycle.size(),
             rd_accept_cycle[rd_accept_cycle.size() - 1] - rd_accept_cycle[0] + 1);
    $display("FIGURE input_beats_per_kcycle %0d", rate);
    $display("FIGURE activity_start_ns %0d", longint'(rd_accept_time[0]));
    $display("FIGURE activity_end_ns %0d", longint'(rd_accept_time[rd_accept_time.size() - 1]));
    if (rate < RATE_GOAL) begin
      bench_error($sformatf("workload rate %0d beats per 1000 cycles, goal %0d", rate, RATE_GOAL));
    end
  endtask

  // SINGLE BUCKET
  task automatic test_single_bucket();
    read_beat_t beats[$];
    int lanes[64];
    int bucket[SLICES];
    bit [STREAMS-1:0] which;
    bit [4:0] offset;
    int rate;
    watchdog_cycles = 8000;
    offset = 5'(rng.below(29));
    which = '0;
    for (int s = 0; s < SLICES; s++) begin
      bucket[s] = int'(rng.below(16));
      which[16 * s + bucket[s]] = 1'b1;
    end
    program_streams(which);
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int n = 0; n < 2000; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = bucket[l / 16];
        if ((n % 10 == 7 || n == 1999) && rng.percent(30)) begin
          lanes[l] = -1;
        end
      end
      beats.push_back(make_beat(lanes, n == 1999, offset));
    end
    board.latency_check = 1'b1;
    record_start();
    run_pass(beats, 1'b0);
    rd_record = 1'b0;
    board.latency_check = 1'b0;
    check_counters();
    rate = rate_per_kcycle();
    $display("single_bucket: worst first-beat latency %0d cycles", board.latency_worst);
    $display("FIGURE single_bucket_beats_per_kcycle %0d", rate);
    if (rate < RATE_GOAL) begin
      bench_error($sformatf("single-bucket rate %0d beats per 1000 cycles, goal %0d", rate, RATE_GOAL));
    end
  endtask

  // ONE PER BUCKET
  task automatic test_one_per_bucket();
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    int rate;
    watchdog_cycles = 8000;
    offset = 5'(rng.below(29));
    program_streams('1);
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int n = 0; n < 1100; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = l % 16;
      end
      for (int s = 0; s < SLICES; s++) begin
        shuffle_lanes(lanes, 16 * s, 16);
      end
      beats.push_back(make_beat(lanes, n == 1099, offset));
    end
    board.latency_check = 1'b1;
    record_start();
    run_pass(beats, 1'b0);
    rd_record = 1'b0;
    board.latency_check = 1'b0;
    check_counters();
    rate = rate_per_kcycle();
    $display("one_per_bucket: worst first-beat latency %0d cycles", board.latency_worst);
    $display("FIGURE one_per_bucket_beats_per_kcycle %0d", rate);
    if (rate < RATE_GOAL) begin
      bench_error($sformatf("one-per-bucket rate %0d beats per 1000 cycles, goal %0d", rate, RATE_GOAL));
    end
  endtask

  // CONFLICTS
  // A pass per cost C: C buckets take 16/C survivors each per beat. After a
  // few setup beats line up (pointer + bucket) mod 16 across the C buckets,
  // they stay lined up, so every beat puts C survivors on each bank it uses.
  task automatic conflict_pass(input int cost, input int count);
    scu_slice_model planner;
    scu_config plan_config;
    read_beat_t beats[$];
    int lanes[64];
    int chosen[$];
    int need[BUCKETS];
    int per_bucket;
    int best_target;
    int best_total;
    int setup;
    int lane;
    longint span;
    longint wanted;
    planner = new(0);
    plan_config = shadow.copy();
    per_bucket = LANES / cost;
    for (int b = 0; b < BUCKETS; b++) begin
      chosen.push_back(b);
    end
    for (int i = BUCKETS - 1; i > 0; i--) begin
      int j;
      int held;
      j = int'(rng.below(i + 1));
      held = chosen[i];
      chosen[i] = chosen[j];
      chosen[j] = held;
    end
    while (chosen.size() > cost) begin
      void'(chosen.pop_back());
    end

    // setup beats
    best_target = 0;
    best_total = 1 << 30;
    for (int target = 0; target < BANKS; target++) begin
      int total;
      total = 0;
      foreach (chosen[c]) begin
        total += (target - chosen[c] + 2 * BANKS) % BANKS;
      end
      if (total < best_total) begin
        best_total = total;
        best_target = target;
      end
    end
    foreach (chosen[c]) begin
      need[c] = (best_target - chosen[c] + 2 * BANKS) % BANKS;
    end
    lane = 0;
    for (int l = 0; l < 64; l++) begin
      lanes[l] = -1;
    end
    foreach (chosen[c]) begin
      while (need[c] > 0) begin
        for (int s = 0; s < SLICES; s++) begin
          lanes[16 * s + lane] = chosen[c];
        end
        need[c]--;
        lane++;
        if (lane == LANES) begin
          read_beat_t beat;
          beat = make_beat(lanes, 1'b0, plan_config.digit_offset);
          planner.push(beat.data[1023:0], beat.mask[15:0], 1'b0, plan_config, 0);
          beats.push_back(beat);
          lane = 0;
          for (int l = 0; l < 64; l++) begin
            lanes[l] = -1;
          end
        end
      end
    end
    if (lane > 0) begin
      read_beat_t beat;
      beat = make_beat(lanes, 1'b0, plan_config.digit_offset);
      planner.push(beat.data[1023:0], beat.mask[15:0], 1'b0, plan_config, 0);
      beats.push_back(beat);
    end
    setup = beats.size();

    // conflicting beats
    for (int n = 0; n < count; n++) begin
      read_beat_t beat;
      for (int l = 0; l < 64; l++) begin
        lanes[l] = -1;
      end
      foreach (chosen[c]) begin
        for (int k = 0; k < per_bucket; k++) begin
          for (int s = 0; s < SLICES; s++) begin
            lanes[16 * s + c * per_bucket + k] = chosen[c];
          end
        end
      end
      for (int s = 0; s < SLICES; s++) begin
        shuffle_lanes(lanes, 16 * s, 16);
      end
      beat = make_beat(lanes, n == count - 1, plan_config.digit_offset);
      if (planner.cost(beat.data[1023:0], beat.mask[15:0], plan_config) != cost) begin
        bench_error($sformatf("conflict stimulus: beat %0d costs %0d, planned %0d", n,
                              planner.cost(beat.data[1023:0], beat.mask[15:0], plan_config), cost));
      end
      planner.push(beat.data[1023:0], beat.mask[15:0], beat.last, plan_config, 0);
      beats.push_back(beat);
    end

    record_start();
    run_pass(beats, 1'b0);
    rd_record = 1'b0;
    span = rd_accept_cycle[setup + count - 1] - rd_accept_cycle[setup + CONFLICT_SETTLE];
    wanted = longint'(count - 1 - CONFLICT_SETTLE) * cost;
    $display("conflicts: cost %0d, %0d beats after %0d setup beats, beats %0d..%0d span %0d cycles, expected %0d",
             cost, count, setup, CONFLICT_SETTLE, count - 1, span, wanted);
    if (span > wanted + 1 || span < wanted - 1) begin
      bench_error($sformatf("beats of cost %0d accepted over %0d cycles, expected %0d +-1", cost, span, wanted));
    end
  endtask

  task automatic test_conflicts();
    watchdog_cycles = 12000;
    program_streams('1);
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, 5'(rng.below(29)));
    conflict_pass(2, 256);
    conflict_pass(3, 160);
    conflict_pass(4, 128);
    conflict_pass(16, 64);
    check_counters();
  endtask

  // SKEWED
  task automatic skewed_pass(input int index);
    read_beat_t beats[$];
    scu_config c;
    bit [4:0] offset;
    int hot;
    int valid_percent;
    int count;
    bit by_register;
    case (index)
      1: offset = 5'd30;
      2: offset = 5'd31;
      3: offset = 5'd29;
      default: offset = 5'(rng.below(29));
    endcase
    c = new();
    c.digit_offset = offset;
    c.slice_enable = (index == 0) ? 4'hF : 4'(rng.between(1, 15));
    if (index != 0) begin
      c.key_lo = rng.next32() >> 2;
      c.key_hi = c.key_lo + 32'h4000_0000 + (rng.next32() >> 2);
    end
    write_config(c.slice_enable, c.key_lo, c.key_hi, c.digit_offset);
    hot = int'(rng.below(16));
    valid_percent = int'(rng.between(50, 100));
    count = int'(rng.between(250, 350));
    by_register = index % 2 == 1;
    for (int n = 0; n < count; n++) begin
      beats.push_back(random_beat(c, valid_percent, hot, 40, !by_register && n == count - 1));
    end
    rd_valid_percent = 85;
    for (int s = 0; s < SLICES; s++) begin
      set_write_random(s, 90, 4);
    end
    pass_start();
    feed(beats);

    // a register change in mid-pass waits for the next START
    if (index == 0) begin
      wait_accepted(rd_accepted + 60);
      reg_write(REG_DIGIT_OFFSET, {27'd0, offset + 5'd3});
      reg_write(REG_CTRL, CTRL_START, 4'hF, RESP_SLVERR);
      reg_write(REG_CTRL, CTRL_START | CTRL_FLUSH, 4'hF, RESP_SLVERR);
      reg_expect(REG_STATUS, 32'h1 | (model.cfg.slice_enable << 4), "STATUS in a busy pass");
      reg_write(REG_DIGIT_OFFSET, {27'd0, offset});
    end
    wait_fed();
    if (by_register) begin
      pass_flush();
    end
    wait_pass_end();
    wait_drained();
    check_counters();
  endtask

  task automatic test_skewed();
    bit [11:0] unmapped[12];
    unmapped = '{12'h020, 12'h024, 12'h03C, 12'h080, 12'h100, 12'h3FC, 12'h500, 12'h5FC, 12'h700, 12'h800,
                 12'hC00, 12'hFFC};
    watchdog_cycles = 14000;
    axi_shuffle = 1'b1;
    axi_response_delay = 3;
    program_streams('1);
    for (int index = 0; index < 4; index++) begin
      skewed_pass(index);
    end
    for (int i = 0; i < 6; i++) begin
      check_table(int'(rng.below(STREAMS)));
    end

    // illegal control writes
    reg_write(REG_CTRL, CTRL_FLUSH, 4'hF, RESP_SLVERR);
    reg_write(REG_CTRL, CTRL_START | CTRL_FLUSH, 4'hF, RESP_SLVERR);
    reg_write(REG_SLICE_EN, 32'h0);
    reg_write(REG_CTRL, CTRL_START, 4'hF, RESP_SLVERR);
    reg_expect(REG_STATUS, 32'h0, "STATUS after refused STARTs");
    reg_expect(REG_CTRL, 32'h0, "CTRL");

    // byte strobes
    reg_write(REG_SLICE_EN, 32'hFFFF_FFFF, 4'b1110);
    reg_expect(REG_SLICE_EN, 32'h0, "SLICE_EN after a write without byte 0");
    reg_write(REG_SLICE_EN, 32'hFFFF_FFF5, 4'b0001);
    reg_write(REG_KEY_LO, 32'hFFFF_FFFF);
    reg_write(REG_KEY_LO, 32'h1234_5678, 4'b0101);
    reg_write(REG_KEY_HI, 32'h0000_0000);
    reg_write(REG_KEY_HI, 32'h89AB_CDEF, 4'b1010);
    reg_write(REG_DIGIT_OFFSET, 32'hFFFF_FFFF, 4'b0001);
    check_config_registers("after byte writes");
    reg_write(REG_NEXT + 12'h10, 32'h0ABC_DEF1, 4'b0010);
    reg_write(REG_LIMIT + 12'h10, 32'hFFFF_FFFF, 4'b1000);
    check_table(4);

    // read-only and unmapped addresses
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_BEATS, 32'hFFFF_FFFF);
    reg_write(REG_ROWS + 12'h30, 32'hFFFF_FFFF);
    foreach (unmapped[n]) begin
      reg_write(unmapped[n], 32'hA5A5_A5A5);
      reg_expect(unmapped[n], 32'h0, "an unmapped address");
    end
    reg_expect(REG_STATUS, 32'h0, "STATUS after writes to read-only registers");
    check_config_registers("after unmapped writes");
    check_counters();
    for (int i = 0; i < STREAMS; i += 9) begin
      check_table(i);
    end

    // one more pass with every slice on, after all of that
    program_streams('1);
    skewed_pass(0);
  endtask

  // BACKPRESSURE
  task automatic hold_window(input string what);
    longint accepted_earlier;
    longint accepted_at_hold;
    tick(200);
    accepted_earlier = rd_accepted;
    tick(100);
    accepted_at_hold = rd_accepted - accepted_earlier;
    $display("backpressure: %s, %0d beats accepted before the hold", what, rd_accepted);
    if (accepted_at_hold != 0 || rd_accepted > HOLD_ACCEPT_LIMIT) begin
      bench_error($sformatf("%s: %0d beats accepted with the write streams stopped, %0d in the last 100 cycles",
                            what, rd_accepted, accepted_at_hold));
    end
  endtask

  // Each slice fills its buckets in turn, starting one bucket past its own
  // number, so that bucket 0 drains late. With the write streams stopped,
  // the second row of almost every bucket reaches its end while the first
  // is still full. At 16 survivors a beat the rows end exactly, and at 12
  // they end part way through a beat.
  task automatic rotation_pass(input int per_beat, input int count);
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    longint accepted_before;
    offset = 5'(rng.below(29));
    set_write_ready(WR_STOP);
    for (int n = 0; n < count; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = l % 16 < per_beat ? (n + l / 16 + 1) % 16 : -1;
      end
      beats.push_back(make_beat(lanes, n == count - 1, offset));
    end
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    accepted_before = rd_accepted;
    pass_start();
    feed(beats);
    tick(800);
    $display("backpressure: %0d survivors a beat, %0d beats accepted before the hold", per_beat,
             rd_accepted - accepted_before);
    if (rd_accepted - accepted_before >= longint'(count)) begin
      bench_error($sformatf("%0d survivors a beat: every beat accepted with the write streams stopped", per_beat));
    end
    for (int s = 0; s < SLICES; s++) begin
      set_write_random(s, int'(rng.between(30, 70)), int'(rng.between(2, 12)));
    end
    wait_fed();
    wait_pass_end();
    set_write_ready(WR_READY);
    wait_drained();
  endtask

  task automatic test_backpressure();
    read_beat_t beats[$];
    int lanes[64];
    int bucket_a[SLICES];
    int bucket_b[SLICES];
    bit [4:0] offset;
    watchdog_cycles = 20000;
    offset = 5'(rng.below(29));
    program_streams('1);
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);

    // write guard: one bucket per slice refills a buffer whose drain stopped
    set_write_ready(WR_STOP);
    for (int s = 0; s < SLICES; s++) begin
      bucket_a[s] = int'(rng.below(16));
      bucket_b[s] = (bucket_a[s] + 1 + int'(rng.below(15))) % 16;
    end
    for (int n = 0; n < 200; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = bucket_a[l / 16];
      end
      beats.push_back(make_beat(lanes, n == 199, offset));
    end
    rd_accepted = 0;
    pass_start();
    feed(beats);
    hold_window("single bucket");
    set_write_random(0, 50, 8);
    set_write_random(1, 80, 3);
    set_write_random(2, 30, 16);
    set_write_random(3, 95, 2);
    wait_fed();
    wait_pass_end();
    wait_drained();

    // fill pointer: bucket A closes a row that cannot drain, bucket B then fills both buffers
    set_write_ready(WR_STOP);
    beats.delete();
    for (int n = 0; n < 240; n++) begin
      for (int l = 0; l < 64; l++) begin
        if (n < 8) begin
          lanes[l] = bucket_a[l / 16];
        end else if (n < 120) begin
          lanes[l] = bucket_b[l / 16];
        end else begin
          lanes[l] = int'(rng.below(16));
        end
      end
      beats.push_back(make_beat(lanes, n == 239, offset));
    end
    rd_accepted = 0;
    pass_start();
    feed(beats);
    hold_window("two buffers of one bucket full");
    set_write_random(0, 70, 5);
    set_write_random(1, 40, 12);
    set_write_random(2, 90, 2);
    set_write_random(3, 20, 20);
    wait_fed();
    wait_pass_end();
    wait_drained();

    // mixed traffic with ready patterns that change per slice
    beats.delete();
    for (int n = 0; n < 700; n++) begin
      beats.push_back(random_beat(shadow, 90, int'(rng.below(16)), 50, n == 699));
    end
    rd_valid_percent = 90;
    pass_start();
    feed(beats);
    for (int phase = 0; phase < 6 && rd_queue.size() > 0; phase++) begin
      for (int s = 0; s < SLICES; s++) begin
        set_write_random(s, int'(rng.between(10, 95)), int'(rng.between(1, 24)));
      end
      tick(200);
    end
    set_write_ready(WR_READY);
    wait_fed();
    wait_pass_end();
    wait_drained();
    check_counters();

    // rows ending while the other buffer of their bucket is full
    rotation_pass(16, 320);
    rotation_pass(12, 400);
    check_counters();
  endtask

  // OVERFLOW
  task automatic test_overflow();
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    bit [31:0] clear_bits;
    watchdog_cycles = 14000;
    offset = 5'(rng.below(29));
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int i = 0; i < STREAMS; i++) begin
      bit [27:0] base;
      base = stream_base(i);
      case (rng.below(4))
        0: program_stream(i, base, base);
        1: program_stream(i, base, base + 28'(rng.between(1, 3)));
        default: program_stream(i, base, base + 28'h100);
      endcase
    end
    for (int n = 0; n < 600; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = int'(rng.below(16));
      end
      beats.push_back(make_beat(lanes, n == 599, offset));
    end
    run_pass(beats, 1'b0);
    check_counters();
    for (int i = 0; i < STREAMS; i += 5) begin
      check_table(i);
    end
    $display("overflow: DROPPED %0d %0d %0d %0d, OVERFLOW %h", model.dropped[0], model.dropped[1],
             model.dropped[2], model.dropped[3], model.overflow);

    // write-one-to-clear, byte by byte
    clear_bits = rng.next32();
    reg_write(REG_OVERFLOW_LO, clear_bits);
    reg_expect(REG_OVERFLOW_LO, model.overflow[31:0], "OVERFLOW_LO after W1C");
    reg_write(REG_OVERFLOW_HI, 32'hFFFF_FFFF, 4'b0101);
    reg_expect(REG_OVERFLOW_HI, model.overflow[63:32], "OVERFLOW_HI after a W1C of bytes 0 and 2");
    reg_write(REG_OVERFLOW_HI, 32'h0);
    reg_expect(REG_OVERFLOW_HI, model.overflow[63:32], "OVERFLOW_HI after writing zeros");

    // some streams get room again, then a pass under back-pressure
    for (int i = 0; i < STREAMS; i += 3) begin
      reg_write(REG_LIMIT + 12'(4 * i), {4'd0, model.next[i] + 28'd2});
    end
    beats.delete();
    for (int n = 0; n < 400; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = rng.percent(10) ? -1 : int'(rng.below(16));
      end
      beats.push_back(make_beat(lanes, 1'b0, offset));
    end
    for (int s = 0; s < SLICES; s++) begin
      set_write_random(s, 60, 6);
    end
    run_pass(beats, 1'b1);
    check_counters();
    reg_write(REG_OVERFLOW_LO, 32'hFFFF_FFFF);
    reg_write(REG_OVERFLOW_HI, 32'hFFFF_FFFF);
    reg_expect(REG_OVERFLOW_LO, 32'h0, "OVERFLOW_LO after clearing all");
    reg_expect(REG_OVERFLOW_HI, 32'h0, "OVERFLOW_HI after clearing all");
    for (int i = 1; i < STREAMS; i += 7) begin
      check_table(i);
    end
  endtask

  // FLUSH AND NEXT PASS
  task automatic wait_last_accepted(input int limit_cycles = 5000);
    int waited;
    waited = 0;
    while (rd_allowed && waited < limit_cycles) begin
      tick();
      waited++;
    end
    if (rd_allowed) begin
      bench_error($sformatf("cycle %0d: the last beat of the pass was not accepted", cycle));
    end
  endtask

  function automatic read_beat_t spread_beat(int padding_percent, bit last, bit [4:0] offset);
    int lanes[64];
    for (int l = 0; l < 64; l++) begin
      lanes[l] = rng.percent(padding_percent) ? -1 : int'(rng.below(16));
    end
    return make_beat(lanes, last, offset);
  endfunction

  // The last beat takes the bucket across its row end, so one beat closes
  // the full row of buffer 0 and flushes the remainder in buffer 1. The beat
  // before it closes two rows of other buckets, so the last set waits behind
  // an older one in the row serializer.
  task automatic full_and_flush_pass(input int bucket);
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    offset = 5'(rng.below(29));
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int n = 0; n < 25; n++) begin
      for (int l = 0; l < 64; l++) begin
        if (n == 0) begin
          lanes[l] = l % 16 < 8 ? bucket : -1;
        end else if (n < 8 || n == 24) begin
          lanes[l] = bucket;
        end else begin
          lanes[l] = (bucket + (l % 16 < 8 ? 5 : 9)) % 16;
        end
      end
      beats.push_back(make_beat(lanes, n == 24, offset));
    end
    rd_valid_percent = 100;
    set_write_ready(WR_READY);
    run_pass(beats, 1'b0);
  endtask

  // As above, with the bucket's full row in buffer 0 or, turned, in buffer
  // 1 after a first full row. Four buckets that share no bank close full
  // rows together in the beat before the last, so the last beat's two rows
  // wait for three cycles behind them in the row serializer.
  task automatic waiting_close_pass(input int bucket, input bit turned);
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    offset = 5'(rng.below(29));
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int n = turned ? 0 : 8; n < 49; n++) begin
      for (int l = 0; l < 64; l++) begin
        if (n == 8) begin
          lanes[l] = l % 16 < 8 ? bucket : -1;
        end else if (n < 16 || n == 48) begin
          lanes[l] = bucket;
        end else begin
          lanes[l] = (bucket + 1 + 4 * ((l % 16) / 4)) % 16;
        end
      end
      beats.push_back(make_beat(lanes, n == 48, offset));
    end
    rd_valid_percent = 100;
    set_write_ready(WR_READY);
    run_pass(beats, 1'b0);
  endtask

  task automatic test_flush_next();
    read_beat_t beats[$];
    int lanes[64];
    int bucket_a[SLICES];
    int bucket_b[SLICES];
    bit [4:0] offset;
    bit [4:0] next_offset;
    watchdog_cycles = 20000;
    offset = 5'(rng.below(29));
    next_offset = 5'((offset + 7) % 29);
    program_streams('1);
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    reg_write(REG_CTRL, CTRL_FLUSH, 4'hF, RESP_SLVERR);

    // Pass 1 is flushed from the register bus after about 20 beats, with
    // the write streams stopped, and pass 2 starts at once with another
    // digit offset and key range. Its beats are the ones left waiting on
    // mem_rd, so its first beat is taken at the first edge that allows it.
    set_write_ready(WR_STOP);
    for (int n = 0; n < 360; n++) begin
      read_beat_t beat;
      beat = spread_beat(5, n == 359, offset);
      if (n == 359) begin
        for (int l = 0; l < 64; l++) begin
          beat.mask[l] = beat.mask[l] & rng.percent(60);
        end
      end
      beats.push_back(beat);
    end
    // pass 3 waits on mem_rd right behind the last beat of pass 2
    for (int n = 0; n < 200; n++) begin
      beats.push_back(spread_beat(0, 1'b0, next_offset));
    end
    rd_valid_percent = 100;
    pass_start();
    feed(beats);
    wait_accepted(rd_accepted + 20);
    reg_write(REG_DIGIT_OFFSET, {27'd0, next_offset});
    reg_write(REG_KEY_LO, 32'h5000_0000);
    reg_write(REG_KEY_HI, 32'hCFFF_FFFF);
    pass_flush();
    wait_pass_end();
    pass_start();
    tick(150);
    set_write_ready(WR_READY);
    wait_last_accepted();
    for (int s = 0; s < SLICES; s++) begin
      set_write_random(s, 50, 4);
    end
    wait_pass_end();
    pass_start();
    wait_fed();
    pass_flush();
    wait_pass_end();
    set_write_ready(WR_READY);
    wait_drained();
    check_counters();

    // START and FLUSH while a flush cannot finish: both buffers of a bucket
    // hold rows that cannot drain, so the flush beat waits at stage 4
    reg_write(REG_KEY_LO, 32'h0);
    reg_write(REG_KEY_HI, 32'hFFFF_FFFF);
    set_write_ready(WR_STOP);
    beats.delete();
    for (int s = 0; s < SLICES; s++) begin
      bucket_a[s] = int'(rng.below(16));
      bucket_b[s] = (bucket_a[s] + 1 + int'(rng.below(15))) % 16;
    end
    for (int n = 0; n < 26; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = n < 8 ? bucket_a[l / 16] : bucket_b[l / 16];
      end
      beats.push_back(make_beat(lanes, 1'b0, next_offset));
    end
    pass_start();
    feed(beats);
    wait_fed();
    tick(40);
    pass_flush();
    tick(20);
    reg_expect(REG_STATUS, 32'h2 | 32'hF0, "STATUS while the flush is held");
    reg_write(REG_CTRL, CTRL_START, 4'hF, RESP_SLVERR);
    reg_write(REG_CTRL, CTRL_FLUSH, 4'hF, RESP_SLVERR);
    set_write_ready(WR_READY);
    wait_pass_end();
    wait_drained();
    reg_write(REG_CTRL, CTRL_FLUSH, 4'hF, RESP_SLVERR);
    check_counters();
    for (int b = 0; b < 16; b++) begin
      full_and_flush_pass(b);
    end
    for (int b = 0; b < 16; b++) begin
      waiting_close_pass(b, 1'b0);
      waiting_close_pass(b, 1'b1);
    end
    check_counters();
  endtask

  // RESET TESTS
  // A pass with random settings that the reset will cut short.
  task automatic reset_traffic(input bit [3:0] enable, input int count);
    read_beat_t beats[$];
    scu_config c;
    c = new();
    c.slice_enable = enable;
    c.digit_offset = 5'(rng.below(29));
    c.key_lo = rng.next32() >> 4;
    c.key_hi = 32'hFFFF_FFFF - (rng.next32() >> 4);
    write_config(c.slice_enable, c.key_lo, c.key_hi, c.digit_offset);
    for (int n = 0; n < count; n++) begin
      beats.push_back(random_beat(c, 90, int'(rng.below(16)), 30, n == count - 1));
    end
    for (int s = 0; s < SLICES; s++) begin
      set_write_random(s, 80, 4);
    end
    rd_valid_percent = 90;
    pass_start();
    feed(beats);
  endtask

  task automatic clean_pass(input bit [3:0] enable);
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    offset = 5'(rng.below(29));
    program_streams(slice_streams(enable));
    write_config(enable, 32'h0, 32'hFFFF_FFFF, offset);
    for (int n = 0; n < 150; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = rng.percent(10) ? -1 : int'(rng.below(16));
      end
      beats.push_back(make_beat(lanes, n == 149, offset));
    end
    set_write_ready(WR_READY);
    rd_valid_percent = 100;
    run_pass(beats, 1'b0);
    check_counters();
  endtask

  task automatic check_zero_counters(input string when);
    for (int s = 0; s < SLICES; s++) begin
      reg_expect(REG_BEATS + 12'(16 * s), 32'h0, $sformatf("BEATS[%0d] %s", s, when));
      reg_expect(REG_SURVIVORS + 12'(16 * s), 32'h0, $sformatf("SURVIVORS[%0d] %s", s, when));
      reg_expect(REG_ROWS + 12'(16 * s), 32'h0, $sformatf("ROWS[%0d] %s", s, when));
      reg_expect(REG_DROPPED + 12'(16 * s), 32'h0, $sformatf("DROPPED[%0d] %s", s, when));
    end
    reg_expect(REG_OVERFLOW_LO, 32'h0, {"OVERFLOW_LO ", when});
    reg_expect(REG_OVERFLOW_HI, 32'h0, {"OVERFLOW_HI ", when});
  endtask

  // A core-side write in the first axi_clk cycle after a reset: refused
  // while the core is still in reset, else it lands. Retried until it lands.
  task automatic first_access_table(input int stream, input string when);
    bit [1:0] response;
    bit completed;
    bit [27:0] value;
    int tries;
    value = stream_base(stream);
    tries = 0;
    response = RESP_SLVERR;
    while (response != RESP_OKAY && tries < 40) begin
      axi_write(REG_NEXT + 12'(4 * stream), {4'd0, value}, 4'hF, response, completed);
      if (!completed || (response != RESP_OKAY && response != RESP_SLVERR)) begin
        bench_error($sformatf("table write %s answered %b (completed %b)", when, response, completed));
        return;
      end
      tries++;
    end
    if (response != RESP_OKAY) begin
      bench_error($sformatf("table writes %s refused for %0d tries", when, tries));
      return;
    end
    $display("resets: table write %s landed on try %0d", when, tries);
    note_write(REG_NEXT + 12'(4 * stream), {4'd0, value}, 4'hF);
    reg_expect(REG_NEXT + 12'(4 * stream), {4'd0, value}, $sformatf("NEXT[%0d] %s", stream, when));
  endtask

  // rst_n alone in mid-traffic with one slice disabled and gated
  task automatic reset_core_in_traffic();
    int disabled;
    bit [3:0] enable;
    bit [27:0] untouched;
    disabled = int'(rng.below(4));
    enable = 4'hF & ~(4'h1 << disabled);
    reset_traffic(enable, 400);
    wait_accepted(rd_accepted + longint'(rng.between(20, 120)));
    untouched = model.next[16 * disabled + 15];
    fork
      reset_pulse(0);
      begin
        axi_step();
        axi_step();
        reg_write(REG_NEXT + 12'(4 * (16 * disabled + 15)), 32'h0FFF_FFFF, 4'hF, RESP_SLVERR);
        reg_expect(REG_STATUS, 32'h100, "STATUS during rst_n");
      end
    join
    set_write_ready(WR_READY);
    first_access_table(16 * ((disabled + 1) % 4), "after rst_n");
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h0, "STATUS after rst_n");
    reg_expect(REG_NEXT + 12'(4 * (16 * disabled + 15)), {4'd0, untouched}, "NEXT written during rst_n");
    check_zero_counters("after rst_n");
    check_config_registers("after rst_n");
    clean_pass(4'hF);
  endtask

  // axi_rst_n alone in mid-traffic: the pass goes on with its configuration
  task automatic reset_axi_in_traffic();
    int disabled;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    disabled = int'(rng.below(4));
    reset_traffic(4'hF & ~(4'h1 << disabled), 300);
    wait_accepted(rd_accepted + longint'(rng.between(20, 100)));
    fork
      begin
        tick(int'(rng.below(6)));
        reset_pulse(1);
      end
      axi_read(REG_NEXT + 12'(4 * int'(rng.below(64))), data, response, completed);
    join
    // first access in the first cycle after the release
    axi_read(REG_KEY_LO, data, response, completed);
    if (!completed || response != RESP_OKAY || data != 32'h0) begin
      bench_error($sformatf("KEY_LO read after axi_rst_n: %h answered %b (completed %b)", data, response,
                            completed));
    end
    check_config_registers("after axi_rst_n");
    wait_fed();
    wait_pass_end();
    wait_drained();
    check_counters();
  endtask

  // both resets together in mid-traffic
  task automatic reset_both_in_traffic();
    int disabled;
    disabled = int'(rng.below(4));
    reset_traffic(4'hF & ~(4'h1 << disabled), 400);
    wait_accepted(rd_accepted + longint'(rng.between(20, 120)));
    reset_pulse(2);
    set_write_ready(WR_READY);
    first_access_table(16 * disabled + 3, "after both resets");
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h0, "STATUS after both resets");
    check_zero_counters("after both resets");
    check_config_registers("after both resets");
    clean_pass(4'hF & ~(4'h1 << ((disabled + 2) % 4)));
  endtask

  // Sweeps the reset's assertion over every clk cycle of a table access.
  task automatic sweep_reset(input int kind, input bit reading);
    int stream;
    int duration;
    longint started;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    string name;
    string what;
    name = kind == 0 ? "rst_n" : (kind == 1 ? "axi_rst_n" : "both resets");
    stream = 40 + 2 * kind + int'(reading);
    program_stream(stream, stream_base(stream), stream_base(stream) + 28'h100);
    started = cycle;
    if (reading) begin
      axi_read(REG_NEXT + 12'(4 * stream), data, response, completed);
    end else begin
      axi_write(REG_NEXT + 12'(4 * stream), {4'd0, model.next[stream]}, 4'hF, response, completed);
    end
    duration = int'(cycle - started);
    for (int d = 0; d <= duration + 1; d++) begin
      bit [27:0] old_word;
      bit [27:0] new_word;
      bit [31:0] read_back;
      old_word = model.next[stream];
      new_word = old_word ^ 28'(rng.between(1, 28'hFFF_FFFF));
      fork
        begin
          axi_step();
          repeat (d) @(posedge clk);
          reset_pulse(kind);
        end
        if (reading) begin
          axi_read(REG_NEXT + 12'(4 * stream), data, response, completed);
        end else begin
          axi_write(REG_NEXT + 12'(4 * stream), {4'd0, new_word}, 4'hF, response, completed);
        end
      join
      if (kind == 0 && !completed) begin
        bench_error($sformatf("%s at cycle %0d of a table access: no response", name, d));
      end
      if (completed && response != RESP_OKAY && response != RESP_SLVERR) begin
        bench_error($sformatf("%s at cycle %0d of a table access: response %b", name, d, response));
      end
      if (completed && reading && response == RESP_OKAY && data != {4'd0, old_word}) begin
        bench_error($sformatf("%s at cycle %0d of a table read: read %h, expected %h", name, d, data, old_word));
      end
      if (kind != 1) begin
        wait_core_ready();
      end
      reg_read(REG_NEXT + 12'(4 * stream), read_back);
      if (!reading) begin
        if (completed && response == RESP_OKAY && read_back != {4'd0, new_word}) begin
          bench_error($sformatf("%s at cycle %0d: write answered OKAY but NEXT[%0d] = %h, expected %h", name, d,
                                stream, read_back, new_word));
        end else if (completed && response == RESP_SLVERR && read_back != {4'd0, old_word} &&
                     read_back != {4'd0, new_word}) begin
          // A write still pending when rst_n falls ends with SLVERR and may or may not have landed.
          bench_error($sformatf("%s at cycle %0d: write refused but NEXT[%0d] = %h, neither %h nor %h", name, d,
                                stream, read_back, old_word, new_word));
        end else if (!completed && read_back != {4'd0, old_word} && read_back != {4'd0, new_word}) begin
          bench_error($sformatf("%s at cycle %0d: cut write left NEXT[%0d] = %h, neither %h nor %h", name, d,
                                stream, read_back, old_word, new_word));
        end
        model.next[stream] = read_back[27:0];
      end else if (read_back != {4'd0, old_word}) begin
        bench_error($sformatf("%s at cycle %0d of a read: NEXT[%0d] changed to %h", name, d, stream, read_back));
      end
    end
    what = reading ? "read" : "write";
    $display("resets: %s swept over %0d cycles of a table %s", name, duration + 2, what);
  endtask

  // A CTRL write met by a reset in each cycle of its transfer, from the cycle
  // that presents it to the one after its response: a START in IDLE, or a
  // FLUSH in a running pass. No pass carries a beat. After rst_n the core is
  // IDLE whatever the write answered, since a write taken before the reset
  // falls is ended by it and one pending or taken during it is refused. After
  // axi_rst_n alone a write answered OKAY has acted, and one cut without a
  // response may have or not: a START has then started a pass, and a FLUSH
  // has ended it. A pass still running is ended by a FLUSH.
  task automatic sweep_ctrl_reset(input int kind, input bit flushing);
    int duration;
    longint started;
    bit [31:0] status;
    bit [1:0] response;
    bit completed;
    string name;
    string what;
    bit [31:0] command;
    int taken;
    int refused;
    int cut;
    int running;
    name = kind == 0 ? "rst_n" : (kind == 1 ? "axi_rst_n" : "both resets");
    taken = 0;
    refused = 0;
    cut = 0;
    running = 0;
    command = flushing ? CTRL_FLUSH : CTRL_START;
    what = flushing ? "FLUSH" : "START";
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, 5'd0);
    reg_write(REG_CTRL, CTRL_START);
    started = cycle;
    reg_write(REG_CTRL, flushing ? CTRL_FLUSH : CTRL_START, 4'hF, flushing ? RESP_OKAY : RESP_SLVERR);
    duration = int'(cycle - started);
    if (!flushing) begin
      reg_write(REG_CTRL, CTRL_FLUSH);
    end
    wait_pass_end();
    for (int d = 0; d <= duration + 1; d++) begin
      reg_write(REG_SLICE_EN, 32'hF);
      if (flushing) begin
        reg_write(REG_CTRL, CTRL_START);
      end
      fork
        begin
          axi_step();
          repeat (d) @(posedge clk);
          reset_pulse(kind);
        end
        axi_write(REG_CTRL, command, 4'hF, response, completed);
      join
      if (kind == 0 && !completed) begin
        bench_error($sformatf("%s at cycle %0d of a %s: no response", name, d, what));
      end
      if (completed && response != RESP_OKAY && (kind == 1 || response != RESP_SLVERR)) begin
        bench_error($sformatf("%s at cycle %0d of a %s: response %b", name, d, what, response));
      end
      if (kind != 1) begin
        wait_core_ready();
      end else if (flushing) begin
        // a FLUSH that acted ends the empty pass within a few cycles
        tick(40);
      end
      read_status(status);
      if (!completed) begin
        cut++;
      end else if (response == RESP_OKAY) begin
        taken++;
      end else begin
        refused++;
      end
      if (status[0]) begin
        running++;
      end
      for (int n = 0; n < 8 && !status[0]; n++) begin
        tick();
        if (mem_rd_ready) begin
          bench_error($sformatf("%s at cycle %0d of a %s: mem_rd_ready high in IDLE after the reset", name, d,
                                what));
        end
      end
      if (kind != 1 && status != 32'h0) begin
        bench_error($sformatf("%s at cycle %0d of a %s: STATUS %h after the reset, expected 0", name, d, what,
                              status));
      end else if (kind == 1 && completed && status[0] == flushing) begin
        bench_error($sformatf("%s at cycle %0d: %s answered OKAY, but STATUS reads %h", name, d, what, status));
      end else if (kind == 1 && (status & ~32'h1) != 32'h0) begin
        bench_error($sformatf("%s at cycle %0d of a %s: STATUS %h after the reset", name, d, what, status));
      end
      if (status[0]) begin
        reg_write(REG_CTRL, CTRL_FLUSH);
        wait_pass_end();
      end
      check_config_registers($sformatf("after %s at cycle %0d of a %s", name, d, what));
    end
    $display("resets: %s swept over %0d cycles of a %s: %0d answered OKAY, %0d SLVERR, %0d cut, %0d %s", name,
             duration + 2, what, taken, refused, cut, running, "left a pass");
  endtask

  // rst_n released after an axi_clk rising edge (phase 0) or after the clk
  // edge between two of them (phase 1). The synchronizer holds the core in
  // reset up to the second clk edge after the rise, and the register domain
  // sees the core through a register of its own, so a table read taken at
  // the first axi_clk edge after the rise is refused. One taken 4 axi_clk
  // cycles after the rise or later is served.
  task automatic reset_release_edge(input int phase);
    int stream;
    longint rise;
    longint taken;
    longint refused;
    bit [31:0] data;
    bit [1:0] response;
    bit completed;
    stream = 50 + phase;
    program_stream(stream, stream_base(stream), stream_base(stream) + 28'h100);

    // after a write the idle bus offers reads at once
    reg_write(REG_KEY_LO, shadow.key_lo);
    @(posedge clk);
    while (axi_clk != (phase == 0)) begin
      @(posedge clk);
    end
    #(period_ns / 4.0);
    core_reset_assert();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    #(period_ns / 4.0);
    core_reset_release();
    rise = cycle;

    axi_read(REG_NEXT + 12'(4 * stream), data, response, completed);
    taken = bus_taken_cycle;
    if (taken != rise + (phase == 0 ? 2 : 1)) begin
      bench_error($sformatf("cycle %0d: first read after rst_n taken at edge %0d after the rise, expected %0d",
                            cycle, taken - rise, phase == 0 ? 2 : 1));
    end
    if (!completed || response != RESP_SLVERR || data != 32'h0) begin
      bench_error($sformatf("rst_n phase %0d: table read taken at edge %0d after the rise answered %b with %h",
                            phase, taken - rise, response, data));
    end

    refused = taken;
    while (cycle < rise + 7) begin
      tick();
    end
    axi_read(REG_NEXT + 12'(4 * stream), data, response, completed);
    taken = bus_taken_cycle;
    if (taken < rise + 9) begin
      bench_error($sformatf("cycle %0d: second read after rst_n taken at edge %0d after the rise", cycle,
                            taken - rise));
    end
    if (!completed || response != RESP_OKAY || data != {4'd0, model.next[stream]}) begin
      bench_error($sformatf("rst_n phase %0d: table read taken at edge %0d after the rise answered %b with %h",
                            phase, taken - rise, response, data));
    end
    $display("resets: rst_n phase %0d, table read refused at edge %0d and served at edge %0d after the rise",
             phase, refused - rise, taken - rise);
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h0, "STATUS after a minimum rst_n");
  endtask

  // A long rst_n with the register domain running: counters and OVERFLOW
  // answer OKAY and read 0, and CTRL is refused.
  task automatic reset_core_registers();
    int s;
    s = int'(rng.below(4));
    @(posedge clk);
    #(period_ns / 4.0);
    core_reset_assert();
    wait_status(32'h100, 32'h100, "CORE_RESET during a long rst_n", 40);
    reg_expect(REG_BEATS + 12'(16 * s), 32'h0, $sformatf("BEATS[%0d] during rst_n", s));
    reg_expect(REG_DROPPED + 12'(16 * s), 32'h0, $sformatf("DROPPED[%0d] during rst_n", s));
    reg_expect(REG_OVERFLOW_LO, 32'h0, "OVERFLOW_LO during rst_n");
    reg_write(REG_OVERFLOW_HI, 32'hFFFF_FFFF, 4'hF, RESP_OKAY);
    reg_write(REG_CTRL, CTRL_START, 4'hF, RESP_SLVERR);
    reg_expect(REG_STATUS, 32'h100, "STATUS during a long rst_n");
    @(posedge clk);
    #(period_ns / 4.0);
    core_reset_release();
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h0, "STATUS after a long rst_n");
    check_zero_counters("after a long rst_n");
  endtask

  task automatic test_resets();
    watchdog_cycles = 45000;
    axi_shuffle = 1'b1;
    program_streams('1);

    // start state: a pass with every slice on
    reset_traffic(4'hF, 120);
    wait_fed();
    wait_pass_end();
    wait_drained();
    reset_core_in_traffic();

    reset_axi_in_traffic();
    reset_both_in_traffic();

    sweep_reset(0, 1'b0);
    sweep_reset(0, 1'b1);
    sweep_reset(1, 1'b0);
    sweep_reset(2, 1'b0);
    sweep_ctrl_reset(0, 1'b0);
    sweep_ctrl_reset(1, 1'b0);
    sweep_ctrl_reset(2, 1'b0);
    sweep_ctrl_reset(0, 1'b1);
    sweep_ctrl_reset(1, 1'b1);
    sweep_ctrl_reset(2, 1'b1);
    reset_release_edge(0);
    reset_release_edge(1);
    reset_core_registers();
    clean_pass(4'hF);
  endtask

  // TABLE RACE
  task automatic test_table_race();
    read_beat_t beats[$];
    int lanes[64];
    int bucket[SLICES];
    int stream[SLICES];
    bit [27:0] start_next[SLICES];
    int next_rank[SLICES];
    int writes;
    bit limit_written;
    bit [4:0] offset;
    watchdog_cycles = 14000;
    offset = 5'(rng.below(29));
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int s = 0; s < SLICES; s++) begin
      bucket[s] = int'(rng.below(16));
      stream[s] = 16 * s + bucket[s];
      start_next[s] = 28'h100_0000 * 28'(s + 1);
      // LIMIT sits above every value the race writes to NEXT (at most 0x80_0000 above the start)
      program_stream(stream[s], start_next[s], start_next[s] + 28'hF0_0000);
      next_rank[s] = 0;
    end
    for (int n = 0; n < 900; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = bucket[l / 16];
      end
      beats.push_back(make_beat(lanes, n == 899, offset));
    end
    model.start_race(stream[0], 1'b0);
    model.start_race(stream[2], 1'b0);
    model.start_race(stream[1], 1'b1);
    axi_response_delay = 2;
    pass_start();
    feed(beats);

    writes = 0;
    limit_written = 1'b0;
    while (rd_queue.size() > 0) begin
      int s;
      bit [31:0] data;
      longint issued;
      issued = cycle;
      s = int'(rng.below(SLICES));
      if (writes < 16 && rd_accepted >= 48 * longint'(writes + 1)) begin
        // NEXT write on a racing stream, a value far from every other. Each
        // racing stream closes a row at every eighth read beat, and rows
        // follow one another every 8 cycles while beats come in every cycle.
        // Write k of a stream (k from 0 to 7) holds the read stream so that
        // a closing beat is taken in a cycle whose count is k + c modulo 8
        // (c the same for every write) and is issued k cycles after it. If
        // the paths from the ports to the tables have fixed latencies and
        // the register side starts a table access only on a grid of 1, 2, 4
        // or 8 cycles, the writes then land in all 8 phases of the row
        // events' period, so that the three table cycles of an event hold
        // at least one of them. The ports cannot show which write did.
        int target;
        int k;
        bit [27:0] value;
        bit [1:0] response;
        bit completed;
        longint seen;
        target = (writes % 2 == 0) ? 0 : 2;
        k = writes / 2;
        seen = rd_accepted;
        while (rd_accepted == seen || rd_accepted % 8 != 7) begin
          tick();
        end
        rd_hold = int'((longint'(k) - cycle % 8 + 8) % 8);
        seen = rd_accepted;
        while (rd_accepted == seen) begin
          tick();
        end
        tick(k);
        value = start_next[target] + 28'h8_0000 * 28'(writes + 1);
        model.race[stream[target]].add_write(value, -1);
        axi_write(REG_NEXT + 12'(4 * stream[target]), {4'd0, value}, 4'hF, response, completed);
        model.race[stream[target]].written_done[model.race[stream[target]].written_done.size() - 1] = cycle;
        if (!completed || response != RESP_OKAY) begin
          bench_error($sformatf("NEXT write during the race answered %b", response));
        end
        writes++;
      end else if (!limit_written && rd_accepted > 300) begin
        bit [27:0] value;
        bit [1:0] response;
        bit completed;
        value = start_next[1] + 28'(model.stream_rows[stream[1]] + 2);
        model.race[stream[1]].add_write(value, -1);
        axi_write(REG_LIMIT + 12'(4 * stream[1]), {4'd0, value}, 4'hF, response, completed);
        model.race[stream[1]].written_done[0] = cycle;
        if (!completed || response != RESP_OKAY) begin
          bench_error($sformatf("LIMIT write during the race answered %b", response));
        end
        limit_written = 1'b1;
      end else begin
        // read a word that an event may be updating now
        bit limit_word;
        int floor;
        limit_word = s == 1 && rng.percent(50);
        reg_read((limit_word ? REG_LIMIT : REG_NEXT) + 12'(4 * stream[s]), data);
        if (s == 3) begin
          if (data[27:0] < start_next[3] || data[27:0] > start_next[3] + 28'(model.stream_rows[stream[3]]) ||
              int'(data[27:0] - start_next[3]) < next_rank[3]) begin
            bench_error($sformatf("cycle %0d: NEXT[%0d] read %h, out of order or never held", cycle, stream[3],
                                  data));
          end else begin
            next_rank[3] = int'(data[27:0] - start_next[3]);
          end
        end else if (!limit_word && s == 1) begin
          if (data[27:0] < start_next[1] || data[27:0] > start_next[1] + 28'(model.stream_rows[stream[1]])) begin
            bench_error($sformatf("cycle %0d: NEXT[%0d] read %h, never held", cycle, stream[1], data));
          end
        end else begin
          string message;
          int rank;
          scu_race tracker;
          tracker = model.race[stream[s]];
          rank = tracker.history_rank(data[27:0], message);
          floor = 0;
          for (int j = 0; j < tracker.written_done.size(); j++) begin
            if (tracker.written_done[j] >= 0 && tracker.written_done[j] <= issued) begin
              floor = j + 1;
            end
          end
          if (rank < 0) begin
            bench_error($sformatf("cycle %0d: %s", cycle, message));
          end else if (limit_word ? rank < floor : rank < floor * 8192) begin
            bench_error($sformatf("cycle %0d: %s[%0d] read %h, older than a write answered before the read",
                                  cycle, limit_word ? "LIMIT" : "NEXT", stream[s], data));
          end else if (rank < next_rank[s] && !limit_word) begin
            bench_error($sformatf("cycle %0d: NEXT[%0d] read %h, older than an earlier read", cycle, stream[s],
                                  data));
          end else if (!limit_word) begin
            next_rank[s] = rank;
          end
        end
      end
    end
    wait_pass_end();
    wait_drained();
    $display("table_race: %0d NEXT writes, stream %0d kept %0d rows and dropped %0d", writes, stream[1],
             model.race[stream[1]].kept, model.race[stream[1]].dropped);
    model.end_race(stream[0]);
    model.end_race(stream[1]);
    model.end_race(stream[2]);
    for (int s = 0; s < SLICES; s++) begin
      check_table(stream[s]);
    end
    check_counters();
  endtask

  // PARTIAL LOAD
  task automatic test_partial();
    read_beat_t beats[$];
    int lanes[64];
    int rate;
    watchdog_cycles = 8000;
    program_streams(slice_streams(4'h1));
    write_config(4'h1, 32'h0, 32'hFFFF_FFFF, 5'd4);
    for (int n = 0; n < 2500; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = l < 16 ? n % 16 : (rng.percent(50) ? int'(rng.below(16)) : -1);
      end
      beats.push_back(make_beat(lanes, n == 2499, 5'd4));
    end
    record_start();
    run_pass(beats, 1'b0);
    rd_record = 1'b0;
    check_counters();
    rate = rate_per_kcycle();
    $display("FIGURE partial_beats_per_kcycle %0d", rate);
    $display("FIGURE activity_start_ns %0d", longint'(rd_accept_time[0]));
    $display("FIGURE activity_end_ns %0d", longint'(rd_accept_time[rd_accept_time.size() - 1]));
    if (rate < RATE_GOAL) begin
      bench_error($sformatf("one-slice rate %0d beats per 1000 cycles, goal %0d", rate, RATE_GOAL));
    end
    if (wr_beats[1] + wr_beats[2] + wr_beats[3] != 0) begin
      bench_error("a disabled slice wrote beats");
    end
  endtask

  // IDLE
  // Rows of bucket 0 that close exactly full leave each slice with a filling
  // buffer of no elements, which must not show as SLICE_BUSY.
  task automatic exact_rows_pass();
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    offset = 5'(rng.below(29));
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int n = 0; n < 8; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = 0;
      end
      beats.push_back(make_beat(lanes, n == 7, offset));
    end
    run_pass(beats, 1'b0);
    reg_expect(REG_STATUS, 32'h0, "STATUS after rows that closed exactly full");
    check_counters();
  endtask

  // A pass that stops with one partial row per slice and nothing else in
  // flight must still show every slice busy. Slice s holds bucket
  // (bucket + 4s) mod 16, so the calls over all buckets cover every bucket
  // of every slice.
  task automatic paused_pass(input int bucket);
    read_beat_t beats[$];
    int lanes[64];
    bit [4:0] offset;
    offset = 5'(rng.below(29));
    write_config(4'hF, 32'h0, 32'hFFFF_FFFF, offset);
    for (int l = 0; l < 64; l++) begin
      lanes[l] = l % 16 < 3 ? (bucket + 4 * (l / 16)) % 16 : -1;
    end
    beats.push_back(make_beat(lanes, 1'b0, offset));
    pass_start();
    feed(beats);
    wait_fed();
    tick(48);
    reg_expect(REG_STATUS, 32'hF1, $sformatf("STATUS of a pass paused with bucket %0d partial", bucket));
    pass_flush();
    wait_pass_end();
    wait_drained();
  endtask

  // A write offered while a read response waits for rready must wait for
  // the read's response handshake.
  task automatic overlapped_access();
    bit [31:0] data;
    bit [31:0] value;
    bit [1:0] read_response;
    bit [1:0] write_response;
    bit read_completed;
    bit write_completed;
    longint read_taken;
    value = shadow.key_lo ^ 32'h0F0F_00F0;
    reg_write(REG_KEY_LO, shadow.key_lo);
    read_taken = bus_taken_cycle;
    axi_read_hold = 6;
    fork
      axi_read(REG_KEY_HI, data, read_response, read_completed);
      begin
        while (bus_taken_cycle == read_taken) begin
          tick();
        end
        axi_write(REG_KEY_LO, value, 4'hF, write_response, write_completed);
      end
    join
    axi_read_hold = -1;
    if (!read_completed || read_response != RESP_OKAY || data != shadow.key_hi) begin
      bench_error($sformatf("overlapped read of KEY_HI answered %b with %h", read_response, data));
    end
    if (!write_completed || write_response != RESP_OKAY) begin
      bench_error($sformatf("overlapped write of KEY_LO answered %b", write_response));
    end else begin
      note_write(REG_KEY_LO, value, 4'hF);
    end
    check_config_registers("after overlapped accesses");
  endtask

  // HELD ROWS
  // Rows that a slice has drained into the top still count in SLICE_BUSY.
  // Slice s gets `count` elements of one bucket spread over three read beats,
  // the last of which ends the pass, while its write stream is stopped. Once
  // the row has closed and its first beat waits on mem_wr, STATUS must show
  // IDLE with SLICE_BUSY[s] alone. The stream is then released and STATUS
  // polled: the first read of 0 must find every row written and the
  // counters final. The released stream is ready in one cycle of twenty, so
  // that the row's beats leave while STATUS is polled.
  task automatic held_rows_idle(input int s, input int bucket, input int count);
    read_beat_t beats[$];
    int lanes[64];
    int spots[$];
    bit [27:0] base;
    base = stream_base(16 * s + bucket);
    program_stream(16 * s + bucket, base, base + 28'h1_0000);
    write_config(4'(1 << s), 32'h0, 32'hFFFF_FFFF, 5'd0);
    wr_mode[s] = WR_STOP;
    for (int n = 0; n < 48; n++) begin
      spots.push_back(n);
    end
    for (int i = 47; i > 0; i--) begin
      int j;
      int held;
      j = int'(rng.below(i + 1));
      held = spots[i];
      spots[i] = spots[j];
      spots[j] = held;
    end
    spots = spots[0:count - 1];
    for (int n = 0; n < 3; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = -1;
      end
      foreach (spots[k]) begin
        if (spots[k] / 16 == n) begin
          lanes[16 * s + spots[k] % 16] = bucket;
        end
      end
      beats.push_back(make_beat(lanes, n == 2, 5'd0));
    end
    rd_hold = 0;
    pass_start();
    feed(beats);
    wait_fed();
    tick(300);
    if (mem_wr_valid[s] !== 1'b1) begin
      bench_error($sformatf("cycle %0d: slice %0d shows no row beat after 300 cycles of a stopped stream", cycle, s));
    end
    reg_expect(REG_STATUS, 32'h10 << s,
               $sformatf("STATUS while slice %0d's row of %0d elements of bucket %0d waits on its stream", s, count,
                         bucket));
    set_write_random(s, 5, 1);
    held_rows_release(s, $sformatf("a row of %0d elements of bucket %0d", count, bucket));
  endtask

  // The same in a running pass: one full row of one bucket closes and fits
  // wholly in the top's drain retime (six stored beats and two output
  // entries), and the slice holds nothing else.
  task automatic held_rows_running(input int s, input int bucket);
    read_beat_t beats[$];
    int lanes[64];
    bit [27:0] base;
    base = stream_base(16 * s + bucket);
    program_stream(16 * s + bucket, base, base + 28'h1_0000);
    write_config(4'(1 << s), 32'h0, 32'hFFFF_FFFF, 5'd0);
    wr_mode[s] = WR_STOP;
    for (int n = 0; n < 8; n++) begin
      for (int l = 0; l < 64; l++) begin
        lanes[l] = l / 16 == s ? bucket : -1;
      end
      beats.push_back(make_beat(lanes, 1'b0, 5'd0));
    end
    pass_start();
    feed(beats);
    wait_fed();
    tick(300);
    if (mem_wr_valid[s] !== 1'b1) begin
      bench_error($sformatf("cycle %0d: slice %0d shows no row beat after 300 cycles of a stopped stream", cycle, s));
    end
    reg_expect(REG_STATUS, 32'h1 | (32'h10 << s),
               $sformatf("STATUS while slice %0d's full row of bucket %0d waits on its stream in a running pass", s,
                         bucket));
    set_write_random(s, 5, 1);
    pass_flush();
    held_rows_release(s, $sformatf("a full row of bucket %0d", bucket));
  endtask

  task automatic held_rows_release(input int s, input string what);
    bit [31:0] status;
    int polls;
    status = '1;
    for (polls = 0; polls < 400 && status != 32'h0; polls++) begin
      read_status(status);
    end
    if (status != 32'h0) begin
      bench_error($sformatf("cycle %0d: STATUS %h never read 0 after slice %0d's stream was released", cycle, status,
                            s));
    end else if (!board.all_done()) begin
      bench_error($sformatf("cycle %0d: STATUS read 0 while slice %0d still owed %0d rows (%s)", cycle, s,
                            model.expected[s].size(), what));
    end
    check_counters();
    wr_mode[s] = WR_READY;
    wait_drained();
  endtask

  task automatic held_rows_passes();
    for (int s = 0; s < SLICES; s++) begin
      held_rows_idle(s, int'(rng.below(16)), 1);
      held_rows_idle(s, int'(rng.below(16)), int'(rng.between(2, 16)));
      held_rows_idle(s, int'(rng.below(16)), int'(rng.between(17, 40)));
      held_rows_running(s, int'(rng.below(16)));
    end
  endtask

  task automatic test_idle();
    realtime start_time;
    watchdog_cycles = 14000;
    program_streams('1);
    write_config(4'hF, 32'h1000_0000, 32'hEFFF_FFFF, 5'd12);
    tick(8);
    quiet_watch = 1'b1;
    start_time = $realtime;
    tick(3000);
    quiet_watch = 1'b0;
    $display("FIGURE activity_start_ns %0d", longint'(start_time));
    $display("FIGURE activity_end_ns %0d", longint'($realtime));
    reg_expect(REG_STATUS, 32'h0, "STATUS of an idle unit");
    check_zero_counters("of an idle unit");
    check_config_registers("of an idle unit");
    exact_rows_pass();
    for (int b = 0; b < 16; b++) begin
      paused_pass(b);
    end
    check_counters();
    overlapped_access();
    watchdog_cycles = cycle + 12000;
    held_rows_passes();
  endtask

  // MAIN
  initial begin
    int errors;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(64'(seed));
    pattern_rng = new(64'(seed) + 64'd1000);
    id_rng = new(64'(seed) + 64'd2000);
    edge_rng = new(64'(seed) + 64'd3000);
    model = new();
    board = new(model);
    void'($value$plusargs("error_limit=%d", board.error_limit));
    shadow = new();
    for (int s = 0; s < SLICES; s++) begin
      wr_mode[s] = WR_READY;
      wr_percent[s] = 100;
      wr_burst[s] = 1;
      wr_left[s] = 0;
      wr_state[s] = 1'b1;
      wr_saved_data[s] = '0;
      wr_saved_addr[s] = '0;
      wr_saved_mask[s] = '0;
      wr_beats[s] = 0;
    end
    board.latency_bound[0] = LATENCY_NEAR;
    board.latency_bound[1] = LATENCY_FAR;
    board.latency_bound[2] = LATENCY_NEAR;
    board.latency_bound[3] = LATENCY_FAR;
    $display("scu_tb: test %s, seed %0d, clk period %0.6f ns", test_name, seed, period_ns);

    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "single_bucket": test_single_bucket();
      "one_per_bucket": test_one_per_bucket();
      "conflicts": test_conflicts();
      "skewed": test_skewed();
      "backpressure": test_backpressure();
      "overflow": test_overflow();
      "flush_next": test_flush_next();
      "resets": test_resets();
      "table_race": test_table_race();
      "partial": test_partial();
      "idle": test_idle();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase

    errors = board.errors + model.problems.size();
    foreach (model.problems[n]) begin
      $display("ERROR: %s", model.problems[n]);
    end
    $display("scu_tb: %0d cycles, %0d read beats, write beats %0d %0d %0d %0d", cycle, rd_accepted, wr_beats[0],
             wr_beats[1], wr_beats[2], wr_beats[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    end
    $finish;
  end

endmodule
