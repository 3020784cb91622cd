`timescale 1ns/1ps

module scu_activity_tb;

  scu_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)) begin
      dump_file = "activity.vcd";
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
