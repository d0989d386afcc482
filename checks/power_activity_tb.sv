`timescale 1ns / 1ps

module power_activity_tb;

  ranomafana_ders_tb bench ();

  // dump one window of the workload run, then stop
  initial begin
    real start_ns;
    real end_ns;
    string vcd;
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_end_ns=%f", end_ns) &&
        $value$plusargs("vcd=%s", vcd)) begin
      #(start_ns);
      $dumpfile(vcd);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      $dumpflush;
      $display("dumped %0.0f to %0.0f ns into %s", start_ns, end_ns, vcd);
      $finish;
    end
  end

endmodule
