// -----------------------------------------------------------------------------
// power_dump.sv : activity dump of one power window
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside the testbench. The window comes from the workload run on
// the RTL as plusargs named like its FIGURE lines (+idle_start_ns=...), and
// +power_window names the one to dump. The run ends with the window, since a
// dump of the whole run on the netlist would not fit on the disk.
// A run given +power_run_end_ns instead of +power_dump dumps nothing and ends
// at that time. The SRAM pin counts take such a run, because the simulator
// cannot stop a dump, and dumping on from the peak window to their last mark
// costs more than a whole run without a dump.
module power_dump;

  string file;
  string window;
  real   start;
  real   stop;
  real   run_end;

  initial begin
    if ($value$plusargs("power_run_end_ns=%f", run_end)) begin
      if ($test$plusargs("power_dump=")) $fatal(1, "power_dump: +power_run_end_ns runs without a dump");
      #(run_end);
      $display("power_dump: run ended at %.1f ns without a dump", run_end);
    end else begin
      if (!$value$plusargs("power_dump=%s", file)) $fatal(1, "power_dump: no +power_dump=FILE");
      if (!$value$plusargs("power_window=%s", window)) $fatal(1, "power_dump: no +power_window=NAME");
      if (!$value$plusargs({window, "_start_ns=%f"}, start) ||
          !$value$plusargs({window, "_end_ns=%f"}, stop))
        $fatal(1, "power_dump: no bounds for window %s", window);

      // a cycle of margin each side
      #(start - 1.0);
      $dumpfile(file);
      $dumpvars(0, gpc_cluster_tb.dut);
      #(stop - start + 2.0);
      $display("power_dump: window %s dumped from %.1f to %.1f ns", window, start - 1.0, stop + 1.0);
    end
    $finish;
  end

endmodule
