// Top testbench on the netlists, with a VCD of one window of the run
module nce_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  nce_top_tb bench ();

  longint from_ns;
  longint to_ns;
  string  dump_file;

  // The dump run ends at the window's end, because $dumpoff has no effect in
  // this simulator. The bench's verdict comes from a run without a dump.
  initial begin
    if ($value$plusargs("dump_from_ns=%d", from_ns) && $value$plusargs("dump_to_ns=%d", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", dump_file))
        dump_file = "netlist.vcd";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("DUMP WINDOW %0d %0d", from_ns, to_ns);
      $finish;
    end
  end

endmodule
