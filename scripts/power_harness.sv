`timescale 1ns / 1ps

module power_harness;

  pcc_tb tb ();

  // activity of the power window only, which an earlier run of the same
  // plusargs reported through its FIGURE lines
  real from_ns;
  real to_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("dump_to_ns=%f", to_ns))
        to_ns = from_ns;
      if (!$value$plusargs("dump_file=%s", dump_file))
        dump_file = "activity.saif";
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, tb.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.0f %0.0f", from_ns, to_ns);
      $dumpflush;
      $finish;
    end
  end

endmodule
