`timescale 1ps/1ps

module scu_reset_x_tb;

  // The minimum reset lengths of the specification, and the cycles checked
  // after the power-on reset and after the second reset.
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;
  localparam int HALF_PERIOD_PS = 345;

  // CLOCKS
  // axi_clk is clk divided by two, rising with clk.
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #HALF_PERIOD_PS;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #HALF_PERIOD_PS;
    clk = 1'b0;
  end

  // IDLE INPUTS
  // The register bus master has nothing outstanding and takes no response,
  // and the write streams are ready.
  logic          rst_n = 1'b0;
  logic          axi_rst_n = 1'b0;
  logic          mem_rd_valid = 1'b0;
  logic [4095:0] mem_rd_data = '0;
  logic [63:0]   mem_rd_mask = '0;
  logic          mem_rd_last = 1'b0;
  logic [3:0]    mem_wr_ready = 4'hf;
  logic          s_axi_awvalid = 1'b0;
  logic [11:0]   s_axi_awaddr = '0;
  logic          s_axi_wvalid = 1'b0;
  logic [31:0]   s_axi_wdata = '0;
  logic [3:0]    s_axi_wstrb = '0;
  logic          s_axi_bready = 1'b0;
  logic          s_axi_arvalid = 1'b0;
  logic [11:0]   s_axi_araddr = '0;
  logic          s_axi_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic [159:0]  scan_in = '0;

  wire           mem_rd_ready;
  wire [3:0]     mem_wr_valid;
  wire [4095:0]  mem_wr_data;
  wire [151:0]   mem_wr_addr;
  wire [63:0]    mem_wr_mask;
  wire [3:0]     mem_wr_last;
  wire           s_axi_awready;
  wire           s_axi_wready;
  wire           s_axi_bvalid;
  wire [1:0]     s_axi_bresp;
  wire           s_axi_arready;
  wire           s_axi_rvalid;
  wire [31:0]    s_axi_rdata;
  wire [1:0]     s_axi_rresp;
  wire [159:0]   scan_out;

  // DUT
  scu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_clk      (axi_clk),
    .axi_rst_n    (axi_rst_n),
    .mem_rd_valid (mem_rd_valid),
    .mem_rd_ready (mem_rd_ready),
    .mem_rd_data  (mem_rd_data),
    .mem_rd_mask  (mem_rd_mask),
    .mem_rd_last  (mem_rd_last),
    .mem_wr_valid (mem_wr_valid),
    .mem_wr_ready (mem_wr_ready),
    .mem_wr_data  (mem_wr_data),
    .mem_wr_addr  (mem_wr_addr),
    .mem_wr_mask  (mem_wr_mask),
    .mem_wr_last  (mem_wr_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr (s_axi_awaddr),
    .s_axi_wvalid (s_axi_wvalid),
    .s_axi_wready (s_axi_wready),
    .s_axi_wdata  (s_axi_wdata),
    .s_axi_wstrb  (s_axi_wstrb),
    .s_axi_bvalid (s_axi_bvalid),
    .s_axi_bready (s_axi_bready),
    .s_axi_bresp  (s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr (s_axi_araddr),
    .s_axi_rvalid (s_axi_rvalid),
    .s_axi_rready (s_axi_rready),
    .s_axi_rdata  (s_axi_rdata),
    .s_axi_rresp  (s_axi_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CONTROL OUTPUTS
  // Sampled at the falling edge of clk, half a cycle after the flops that
  // drive them, so both clock domains are seen in every cycle.
  localparam int OUTPUTS = 10;
  string output_names [OUTPUTS] = '{"mem_rd_ready", "mem_wr_valid", "mem_wr_last", "s_axi_awready",
                                    "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                                    "s_axi_rvalid", "s_axi_rresp"};
  logic [OUTPUTS-1:0] unknown;
  assign unknown = {$isunknown(s_axi_rresp), $isunknown(s_axi_rvalid), $isunknown(s_axi_arready),
                    $isunknown(s_axi_bresp), $isunknown(s_axi_bvalid), $isunknown(s_axi_wready),
                    $isunknown(s_axi_awready), $isunknown(mem_wr_last), $isunknown(mem_wr_valid),
                    $isunknown(mem_rd_ready)};

  bit checking = 1'b0;
  int checked_cycles = 0;
  int failures = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          failures++;
          if (failures <= 20) begin
            $error("XCHECK %s is X or Z at %0t ps", output_names[index], $time);
          end
        end
      end
    end
  end

  // RESET SEQUENCES
  // Every run starts with the design all X and both resets asserted from the
  // first edge. A second reset then asserts rst_n, axi_rst_n or both while
  // the other domain keeps running. Checks start at the first rising edge
  // after the power-on release and never stop, also through the second reset.
  string scenario;

  // Reset lengths count falling edges of clk, two to a cycle of axi_clk.
  function automatic int reset_edges(input bit core, input bit registers);
    int edges = core ? CORE_RESET_CYCLES : 0;
    if (registers && 2 * AXI_RESET_CYCLES > edges) begin
      edges = 2 * AXI_RESET_CYCLES;
    end
    return edges;
  endfunction

  task automatic reset_pulse(input bit core, input bit registers);
    @(negedge clk);
    rst_n = !core;
    axi_rst_n = !registers;
    repeat (reset_edges(core, registers)) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("scenario=%s", scenario)) begin
      scenario = "both";
    end
    if (scenario != "both" && scenario != "core" && scenario != "registers") begin
      $fatal(1, "XCHECK unknown scenario %s", scenario);
    end

    // The outputs must be unknown before the first edge, or the run did not
    // start from X and proves nothing.
    #1;
    $display("XCHECK %0d of %0d control outputs unknown at the start", $countones(unknown), OUTPUTS);
    if (unknown != '1) begin
      failures++;
      $error("XCHECK the run did not start from X");
    end
    repeat (reset_edges(1'b1, 1'b1)) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    @(posedge clk);
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk);

    reset_pulse(scenario != "registers", scenario != "core");
    $display("XCHECK second reset (%s) released at %0t ps", scenario, $time);
    repeat (CHECK_CYCLES) @(negedge clk);

    if (failures == 0) begin
      $display("XCHECK PASS %s: %0d control outputs known in %0d cycles", scenario, OUTPUTS, checked_cycles);
    end else begin
      $error("XCHECK FAIL %s: %0d unknown samples in %0d cycles", scenario, failures, checked_cycles);
    end
    $finish;
  end

endmodule
