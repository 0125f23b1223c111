`timescale 1ns/1ps

module power_tb;

  trac_tb bench ();

  // dump the design over one window, then stop
  string dump_path;
  real start_ns;
  real end_ns;

  initial
    if ($value$plusargs("dump=%s", dump_path)) begin
      if (!$value$plusargs("start_ns=%f", start_ns) || !$value$plusargs("end_ns=%f", end_ns)
          || end_ns <= start_ns)
        $fatal(1, "power_tb: +dump needs +start_ns and +end_ns with start before end");
      $dumpfile(dump_path);
      #(start_ns);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("POWER dump %0.0f ns to %0.0f ns", start_ns, end_ns);
      $finish;
    end

endmodule
