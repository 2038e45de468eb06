// The testbench with a dump of the whole block over a window of its run
`timescale 1ns / 1ps

module ctt_power_tb;

  ctt_tb bench ();

  // +dump_from_ns and +dump_to_ns; the run stops 1 ns after the window
  real from_ns = -1.0;
  real to_ns = -1.0;

  initial begin
    string file;
    if (!$value$plusargs("dump_file=%s", file)) file = "power.vcd";
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
      $display("POWER DUMP OFF: no +dump_from_ns or +dump_to_ns");
    end else begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns + 1.0);
      $dumpflush;
      $display("POWER DUMP %0.1f to %0.1f ns in %s", from_ns, to_ns, file);
      $finish;
    end
  end

endmodule
