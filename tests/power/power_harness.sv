// Runs the system testbench on a netlist and dumps the nets of one window.
`timescale 1ns/1ps

module power_harness;

  dar_tb bench ();

  // ACTIVITY WINDOW
  // The dump is closed with $dumpoff, which writes every net as unknown at
  // the end time, so the file must be cut at that line before it is read.
  string dump_file;
  real from_ns;
  real to_ns;
  int first_report;

  initial begin
    if (!$value$plusargs("power_dump=%s", dump_file) || !$value$plusargs("power_from_ns=%f", from_ns)
        || !$value$plusargs("power_to_ns=%f", to_ns)) begin
      $fatal(1, "power_harness: needs +power_dump, +power_from_ns and +power_to_ns");
    end else if (to_ns <= from_ns) begin
      $fatal(1, "power_harness: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
    end else begin
      #(from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      first_report = bench.report_count;
      $display("POWER window_start_ns %0.3f", $realtime);
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
      $display("POWER window_end_ns %0.3f", $realtime);
      $display("POWER window_reports %0d", bench.report_count - first_report);
    end
  end

endmodule
