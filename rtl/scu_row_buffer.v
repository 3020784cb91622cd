// Stage 8 write registers, drain read registers and the row buffer macros.
module scu_row_buffer #(
  parameter integer BANKS = 16,
  localparam integer DEPTH = 16 / BANKS,
  localparam integer PHASE_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1,
  localparam integer MACROS = 2 * DEPTH
) (
  input  wire          clk,
  input  wire          clk_root,
  input  wire          scan_en,
  input  wire          reset,

  input  wire [BANKS-1:0]            grant_valid,
  input  wire [BANKS-1:0]            grant_buffer,
  input  wire [BANKS*PHASE_BITS-1:0] grant_phase,
  input  wire [BANKS*7-1:0]          grant_word,
  input  wire [BANKS*64-1:0]         grant_data,
  input  wire [BANKS-1:0]            write_gate_enable,

  input  wire                  read_issue,
  input  wire                  read_buffer,
  input  wire [PHASE_BITS-1:0] read_phase,
  input  wire [6:0]            read_address,

  output wire [BANKS*MACROS*64-1:0] read_data,
  output wire                       busy
);

  wire [BANKS*MACROS-1:0] write_enable_any;
  wire [BANKS*MACROS-1:0] read_enable_any;

  genvar bank;
  genvar macro;
  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank

      wire             write_clk;
      reg  [6:0]       write_address;
      reg  [63:0]      write_data;
      reg  [6:0]       read_address_q;
      reg  [MACROS-1:0] write_enable;
      reg  [MACROS-1:0] write_clock_enable;
      reg  [MACROS-1:0] read_enable;
      reg  [MACROS-1:0] read_clock_enable;
      wire [MACROS-1:0] write_select;
      wire [MACROS-1:0] read_select;

      // STAGE 8 WRITE REGISTERS
      scu_clock_gate u_gate_write (
        .clk_in      (clk_root),
        .enable      (write_gate_enable[bank]),
        .test_enable (scan_en),
        .clk_out     (write_clk)
      );

      always @(posedge write_clk) begin
        write_address <= grant_word[7*bank +: 7];
        write_data    <= grant_data[64*bank +: 64];
      end

      // DRAIN READ ADDRESS
      // One copy per bank keeps the address flops next to their macros.
      always @(posedge clk_root) begin
        if (read_issue)
          read_address_q <= read_address;
      end

      // MACRO ENABLES
      // Pin enables and clock gate enables are separate flops, because the gate
      // enables are forced on in reset while the pins must stay low.
      for (macro = 0; macro < MACROS; macro = macro + 1) begin : g_macro
        wire macro_write_clk;
        wire macro_read_clk;

        assign write_select[macro] = grant_valid[bank]
                                   & ({grant_buffer[bank], grant_phase[PHASE_BITS*bank +: PHASE_BITS]}
                                      == (PHASE_BITS+1)'(macro / DEPTH * (1 << PHASE_BITS) + macro % DEPTH));
        assign read_select[macro] = read_issue
                                  & ({read_buffer, read_phase}
                                     == (PHASE_BITS+1)'(macro / DEPTH * (1 << PHASE_BITS) + macro % DEPTH));

        always @(posedge clk) begin
          if (reset) begin
            write_enable[macro] <= 1'b0;
            read_enable[macro]  <= 1'b0;
          end else begin
            write_enable[macro] <= write_select[macro];
            read_enable[macro]  <= read_select[macro];
          end
        end

        always @(posedge clk) begin
          write_clock_enable[macro] <= reset | write_select[macro];
          read_clock_enable[macro]  <= reset | read_select[macro];
        end

        scu_clock_gate u_gate_macro_write (
          .clk_in      (clk_root),
          .enable      (write_clock_enable[macro]),
          .test_enable (scan_en),
          .clk_out     (macro_write_clk)
        );

        scu_clock_gate u_gate_macro_read (
          .clk_in      (clk_root),
          .enable      (read_clock_enable[macro]),
          .test_enable (scan_en),
          .clk_out     (macro_read_clk)
        );

        scu_sram_2p #(
          .WORDS (128),
          .BITS  (64)
        ) u_sram (
          .wclk  (macro_write_clk),
          .wen   (write_enable[macro]),
          .waddr (write_address),
          .wdata (write_data),
          .rclk  (macro_read_clk),
          .ren   (read_enable[macro]),
          .raddr (read_address_q),
          .rdata (read_data[64*(bank*MACROS + macro) +: 64])
        );

        // CHECKS
        assert property (@(posedge clk) disable iff (reset !== 1'b0)
          !(write_enable[macro] && read_enable[macro] && write_address == read_address_q));
      end

      assign write_enable_any[MACROS*bank +: MACROS] = write_enable;
      assign read_enable_any[MACROS*bank +: MACROS] = read_enable;
    end
  endgenerate

  assign busy = (|write_enable_any) | (|read_enable_any);

endmodule
