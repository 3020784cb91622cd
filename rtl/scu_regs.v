// AXI4-Lite register block on axi_clk.
module scu_regs (
  input  wire         axi_clk,
  input  wire         axi_rst_n,
  input  wire         rst_n,

  // AXI4-LITE SLAVE
  input  wire         s_axi_awvalid,
  output reg          s_axi_awready,
  // Byte offsets 1:0 are not decoded, since every register is a word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire         s_axi_wvalid,
  output reg          s_axi_wready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  output reg          s_axi_bvalid,
  input  wire         s_axi_bready,
  output reg  [1:0]   s_axi_bresp,
  input  wire         s_axi_arvalid,
  output reg          s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [11:0]  s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output reg          s_axi_rvalid,
  input  wire         s_axi_rready,
  output reg  [31:0]  s_axi_rdata,
  output reg  [1:0]   s_axi_rresp,

  // CONFIGURATION
  output reg  [3:0]   slice_enable,
  output reg  [31:0]  key_lo,
  output reg  [31:0]  key_hi,
  output reg  [4:0]   digit_offset,

  // REQUEST TO THE CORE DOMAIN
  output reg          request,
  output reg          request_write,
  output reg  [9:0]   request_address,
  output reg  [31:0]  request_wdata,
  output reg  [3:0]   request_wstrb,
  input  wire         acknowledge,
  input  wire [31:0]  response_rdata,
  input  wire         response_error,

  // CORE STATUS
  input  wire         running,
  input  wire         flushing,
  input  wire [3:0]   slice_busy
);

  localparam [2:0] OFFER = 3'd0;
  localparam [2:0] DISPATCH = 3'd1;
  localparam [2:0] CORE_WAIT = 3'd2;
  localparam [2:0] WRITE_RESPONSE = 3'd3;
  localparam [2:0] READ_RESPONSE = 3'd4;

  localparam [1:0] OKAY = 2'b00;
  localparam [1:0] SLVERR = 2'b10;

  // CORE RESET COPY
  reg core_in_reset;

  always @(posedge axi_clk) begin
    core_in_reset <= ~rst_n;
  end

  // ADDRESS AND DATA CAPTURE
  // Writes and reads are offered in turns, so the flop readies never take
  // two accesses at once. The address and data of a write may come in
  // either order.
  reg  [2:0]  state;
  reg  [2:0]  state_next;
  reg         write_turn;
  reg         have_address;
  reg         have_data;
  reg         op_write;
  reg  [9:0]  op_address;
  reg  [31:0] op_wdata;
  reg  [3:0]  op_wstrb;

  wire aw_taken = s_axi_awvalid & s_axi_awready;
  wire w_taken = s_axi_wvalid & s_axi_wready;
  wire ar_taken = s_axi_arvalid & s_axi_arready;
  wire have_address_next = have_address | aw_taken;
  wire have_data_next = have_data | w_taken;
  wire write_complete = (state == OFFER) & have_address_next & have_data_next;
  wire any_write = have_address | have_data | s_axi_awvalid | s_axi_wvalid;
  wire switch_turn = (state == OFFER) & ~have_address & ~have_data & (write_turn ? (~s_axi_awvalid & ~s_axi_wvalid & s_axi_arvalid) : (~s_axi_arvalid & any_write));
  reg  write_turn_next;

  // After an access the other kind gets the next turn.
  always @(*) begin
    write_turn_next = write_turn ^ switch_turn;
    if (state == OFFER && ar_taken) begin
      write_turn_next = 1'b1;
    end
    if (write_complete) begin
      write_turn_next = 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (aw_taken) begin
      op_address <= s_axi_awaddr[11:2];
    end else if (ar_taken) begin
      op_address <= s_axi_araddr[11:2];
    end
    if (w_taken) begin
      op_wdata <= s_axi_wdata;
      op_wstrb <= s_axi_wstrb;
    end
  end

  // DECODE
  wire is_ctrl = (op_address == 10'h000);
  wire is_status = (op_address == 10'h001);
  wire is_slice_enable = (op_address == 10'h002);
  wire is_key_lo = (op_address == 10'h003);
  wire is_key_hi = (op_address == 10'h004);
  wire is_digit_offset = (op_address == 10'h005);
  wire is_overflow = (op_address[9:1] == 9'h003);
  wire is_counter = (op_address[9:4] == 6'h01);
  wire is_table = (op_address[9:8] == 2'b01) & ~op_address[6];

  // CTRL writes and table accesses are refused during a core reset. Counter
  // and OVERFLOW accesses then complete here, reading 0, since the core
  // holds those registers in reset.
  wire core_access = (op_write & is_ctrl) | is_overflow | (~op_write & is_counter) | is_table;
  wire refused_in_reset = (op_write & is_ctrl) | is_table;

  reg [31:0] local_rdata;

  always @(*) begin
    local_rdata = 32'd0;
    if (is_status) begin
      local_rdata = {23'd0, core_in_reset, slice_busy, 2'd0, flushing, running};
    end
    if (is_slice_enable) begin
      local_rdata = {28'd0, slice_enable};
    end
    if (is_key_lo) begin
      local_rdata = key_lo;
    end
    if (is_key_hi) begin
      local_rdata = key_hi;
    end
    if (is_digit_offset) begin
      local_rdata = {27'd0, digit_offset};
    end
  end

  // SEQUENCE
  wire response_done = (s_axi_bvalid & s_axi_bready) | (s_axi_rvalid & s_axi_rready);

  always @(*) begin
    state_next = state;
    case (state)
      OFFER: begin
        if (write_complete || ar_taken) begin
          state_next = DISPATCH;
        end
      end
      DISPATCH: begin
        if (!core_access) begin
          state_next = op_write ? WRITE_RESPONSE : READ_RESPONSE;
        end else if (core_in_reset) begin
          state_next = op_write ? WRITE_RESPONSE : READ_RESPONSE;
        end else if (!acknowledge) begin
          state_next = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (core_in_reset || acknowledge) begin
          state_next = op_write ? WRITE_RESPONSE : READ_RESPONSE;
        end
      end
      WRITE_RESPONSE: begin
        if (response_done) begin
          state_next = OFFER;
        end
      end
      READ_RESPONSE: begin
        if (response_done) begin
          state_next = OFFER;
        end
      end
      default: begin
        state_next = OFFER;
      end
    endcase
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      state <= OFFER;
      write_turn <= 1'b1;
      have_address <= 1'b0;
      have_data <= 1'b0;
      op_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
    end else begin
      state <= state_next;
      write_turn <= write_turn_next;
      if (state == OFFER) begin
        have_address <= have_address_next & ~write_complete;
        have_data <= have_data_next & ~write_complete;
        if (write_complete) begin
          op_write <= 1'b1;
        end else if (ar_taken) begin
          op_write <= 1'b0;
        end
      end
      s_axi_awready <= (state_next == OFFER) & write_turn_next & ~(have_address_next & ~write_complete);
      s_axi_wready <= (state_next == OFFER) & write_turn_next & ~(have_data_next & ~write_complete);
      s_axi_arready <= (state_next == OFFER) & ~write_turn_next;
    end
  end

  // REQUEST
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      request <= 1'b0;
    end else if (state_next == CORE_WAIT) begin
      request <= 1'b1;
    end else begin
      request <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (state == DISPATCH) begin
      request_write <= op_write;
      request_address <= op_address;
      request_wdata <= op_wdata;
      request_wstrb <= op_wstrb;
    end
  end

  // RESPONSES
  reg [1:0]  response_code;
  reg [31:0] response_value;

  always @(*) begin
    response_code = OKAY;
    response_value = local_rdata;
    if (state == CORE_WAIT || (state == DISPATCH && core_access)) begin
      response_value = 32'd0;
      if (core_in_reset) begin
        response_code = refused_in_reset ? SLVERR : OKAY;
      end else begin
        response_code = response_error ? SLVERR : OKAY;
        response_value = response_rdata;
      end
    end
  end

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      if (state_next == WRITE_RESPONSE && state != WRITE_RESPONSE) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= response_code;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
      if (state_next == READ_RESPONSE && state != READ_RESPONSE) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= response_code;
        s_axi_rdata <= response_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // LOCAL REGISTERS
  wire local_write = (state == DISPATCH) & op_write;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      slice_enable <= 4'hf;
      key_lo <= 32'd0;
      key_hi <= 32'hffffffff;
      digit_offset <= 5'd0;
    end else if (local_write) begin
      if (is_slice_enable && op_wstrb[0]) begin
        slice_enable <= op_wdata[3:0];
      end
      if (is_digit_offset && op_wstrb[0]) begin
        digit_offset <= op_wdata[4:0];
      end
      for (integer b = 0; b < 4; b = b + 1) begin
        if (is_key_lo && op_wstrb[b]) begin
          key_lo[8*b+:8] <= op_wdata[8*b+:8];
        end
        if (is_key_hi && op_wstrb[b]) begin
          key_hi[8*b+:8] <= op_wdata[8*b+:8];
        end
      end
    end
  end

endmodule
