// Core-domain end of the register bus, pass commands and configuration copies.
module scu_core_control (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         axi_rst_n,

  // REQUEST FROM THE REGISTER DOMAIN
  input  wire         request,
  input  wire         request_write,
  input  wire [9:0]   request_address,
  input  wire [31:0]  request_wdata,
  input  wire [3:0]   request_wstrb,
  output reg          acknowledge,
  output reg  [31:0]  response_rdata,
  output reg          response_error,

  // REGISTER-DOMAIN CONFIGURATION
  input  wire [3:0]   slice_enable_register,
  input  wire [31:0]  key_lo_register,
  input  wire [31:0]  key_hi_register,
  input  wire [4:0]   digit_offset_register,

  // PASS CONTROL
  input  wire         running,
  input  wire         flushing,
  input  wire         flush_pending,
  output wire         start,
  output wire         flush,
  output reg  [3:0]   cfg_enable,
  output reg  [31:0]  cfg_key_lo,
  output reg  [31:0]  cfg_key_hi,
  output reg  [4:0]   cfg_digit_offset,

  // COUNTERS
  input  wire [127:0] stat_beats,
  input  wire [127:0] stat_survivors,
  input  wire [127:0] stat_rows,
  input  wire [127:0] dropped,
  input  wire [63:0]  overflow,
  output reg  [63:0]  overflow_clear,

  // TABLE ACCESS
  output reg  [1:0]   table_start,
  output reg          table_write,
  output reg  [5:0]   table_word,
  output reg  [27:0]  table_wdata,
  output reg  [3:0]   table_wstrb,
  input  wire [1:0]   table_done,
  input  wire [27:0]  table_rdata_0,
  input  wire [27:0]  table_rdata_1
);

  localparam [1:0] WAIT_REQUEST = 2'd0;
  localparam [1:0] EXECUTE = 2'd1;
  localparam [1:0] WAIT_TABLE = 2'd2;
  localparam [1:0] WAIT_RELEASE = 2'd3;

  // REGISTER-DOMAIN RESET COPY
  reg axi_in_reset;

  always @(posedge clk) begin
    axi_in_reset <= ~axi_rst_n;
  end

  // REQUEST CAPTURE
  // The request fields are copied, because a register-domain reset clears
  // them while a table access may still be running here.
  reg  [1:0]  state;
  reg         op_write;
  reg  [9:0]  op_address;
  reg  [31:0] op_wdata;
  reg  [3:0]  op_wstrb;

  wire new_request = (state == WAIT_REQUEST) & request & ~acknowledge & ~axi_in_reset;

  always @(posedge clk) begin
    if (new_request) begin
      op_write <= request_write;
      op_address <= request_address;
      op_wdata <= request_wdata;
      op_wstrb <= request_wstrb;
    end
  end

  // DECODE
  wire        is_ctrl = (op_address == 10'h000);
  wire        is_overflow = (op_address[9:1] == 9'h003);
  wire        is_counter = (op_address[9:4] == 6'h01);
  wire        is_table = (op_address[9:8] == 2'b01) & ~op_address[6];
  wire        table_pair = op_address[5];
  wire [31:0] strobe_mask = {{8{op_wstrb[3]}}, {8{op_wstrb[2]}}, {8{op_wstrb[1]}}, {8{op_wstrb[0]}}};

  // CTRL COMMANDS
  wire command_start = op_wdata[0] & op_wstrb[0];
  wire command_flush = op_wdata[1] & op_wstrb[0];
  wire ctrl_write = (state == EXECUTE) & op_write & is_ctrl;
  wire start_refused = (command_start & command_flush) | (command_start & (running | flushing)) | (command_start & (slice_enable_register == 4'd0));
  wire flush_refused = command_flush & (command_start | ~running | flush_pending);
  wire ctrl_error = start_refused | flush_refused;

  assign start = ctrl_write & command_start & ~ctrl_error;
  assign flush = ctrl_write & command_flush & ~ctrl_error;

  // The register-domain values are steady here, since that side waits for
  // the acknowledge before it takes another access.
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 4'd0;
      cfg_key_lo <= 32'd0;
      cfg_key_hi <= 32'hffffffff;
      cfg_digit_offset <= 5'd0;
    end else if (start) begin
      cfg_enable <= slice_enable_register;
      cfg_key_lo <= key_lo_register;
      cfg_key_hi <= key_hi_register;
      cfg_digit_offset <= digit_offset_register;
    end
  end

  // COUNTER READ MUX
  // The slice counters are copied when a counter read is taken, one cycle
  // before the read mux uses them, because they cross the spine from the
  // far slices.
  reg  [127:0] beats_copy;
  reg  [127:0] survivors_copy;
  reg  [127:0] rows_copy;
  reg  [31:0]  counter_value;

  wire counter_capture = new_request & ~request_write & (request_address[9:4] == 6'h01);

  always @(posedge clk) begin
    if (counter_capture) begin
      beats_copy <= stat_beats;
      survivors_copy <= stat_survivors;
      rows_copy <= stat_rows;
    end
  end

  always @(*) begin
    case (op_address[1:0])
      2'd0: counter_value = beats_copy[32*op_address[3:2]+:32];
      2'd1: counter_value = survivors_copy[32*op_address[3:2]+:32];
      2'd2: counter_value = rows_copy[32*op_address[3:2]+:32];
      default: counter_value = dropped[32*op_address[3:2]+:32];
    endcase
  end

  // SEQUENCE
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_REQUEST;
      acknowledge <= 1'b0;
      response_rdata <= 32'd0;
      response_error <= 1'b0;
      overflow_clear <= 64'd0;
      table_start <= 2'd0;
    end else begin
      overflow_clear <= 64'd0;
      table_start <= 2'd0;
      case (state)
        WAIT_REQUEST: begin
          if (new_request) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          response_rdata <= 32'd0;
          response_error <= 1'b0;
          if (is_table) begin
            table_start[table_pair] <= 1'b1;
            state <= WAIT_TABLE;
          end else begin
            if (is_ctrl && op_write) begin
              response_error <= ctrl_error;
            end
            // Each half is written by its own select. An indexed part-select
            // on 32 * op_address[0] was read by one front end as a write to
            // the lower half only.
            if (is_overflow && op_write && !op_address[0]) begin
              overflow_clear[31:0] <= op_wdata & strobe_mask;
            end
            if (is_overflow && op_write && op_address[0]) begin
              overflow_clear[63:32] <= op_wdata & strobe_mask;
            end
            if (is_overflow && !op_write) begin
              response_rdata <= op_address[0] ? overflow[63:32] : overflow[31:0];
            end
            if (is_counter && !op_write) begin
              response_rdata <= counter_value;
            end
            acknowledge <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end
        WAIT_TABLE: begin
          if (table_done[table_pair]) begin
            if (!op_write) begin
              response_rdata <= {4'd0, table_pair ? table_rdata_1 : table_rdata_0};
            end
            acknowledge <= 1'b1;
            state <= WAIT_RELEASE;
          end
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= WAIT_REQUEST;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (state == EXECUTE) begin
      table_write <= op_write;
      table_word <= {op_address[7], op_address[4:0]};
      table_wdata <= op_wdata[27:0];
      table_wstrb <= op_wstrb;
    end
  end

endmodule
