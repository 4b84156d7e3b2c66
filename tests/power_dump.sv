// ---------------------------------------------------------------------------
// power_dump.sv: activity dump of the bench in one time window
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module power_dump;

  stevia_zfp_tb bench ();

  real   from_ns   = 0.0;
  real   to_ns     = 0.0;
  string dump_file = "activity.saif";

  // The run ends with the window, so the dump covers exactly that span.
  // +scan_en_high holds scan_en high in the window, which opens every clock gate.
  initial
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      void'($value$plusargs("dump_file=%s", dump_file));
      #(from_ns);
      if ($test$plusargs("scan_en_high"))
        force bench.scan_en = 1'b1;
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("power_dump: %s from %0.3f to %0.3f ns", dump_file, from_ns, to_ns);
      $finish;
    end

endmodule
