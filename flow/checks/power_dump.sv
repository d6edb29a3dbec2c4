// -----------------------------------------------------------------------------
// power_dump.sv : activity dump of the power windows only
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// A second top beside the testbench. The windows come from the workload run on
// the RTL as plusargs named like its FIGURE lines (+idle_start_ns=...), since
// a dump of the whole run on the netlist would not fit on the disk.
module power_dump;

  string file;
  string names [3] = '{"idle", "busy1", "peak"};
  real   start [3];
  real   stop  [3];

  initial begin
    if (!$value$plusargs("power_dump=%s", file)) $fatal(1, "power_dump: no +power_dump=FILE");
    foreach (names[i]) begin
      if (!$value$plusargs({names[i], "_start_ns=%f"}, start[i]) ||
          !$value$plusargs({names[i], "_end_ns=%f"}, stop[i]))
        $fatal(1, "power_dump: no bounds for window %s", names[i]);
    end

    $dumpfile(file);
    $dumpvars(0, gpc_cluster_tb.dut);
    $dumpoff;

    // windows in time order, with a cycle of margin each side
    for (int step = 0; step < 3; step++) begin
      int first;
      first = -1;
      foreach (start[i]) begin
        if (start[i] >= 0 && (first < 0 || start[i] < start[first])) first = i;
      end
      if (start[first] - 1.0 > $realtime) #(start[first] - 1.0 - $realtime);
      $dumpon;
      if (stop[first] + 1.0 > $realtime) #(stop[first] + 1.0 - $realtime);
      $dumpoff;
      start[first] = -1.0;
    end
  end

endmodule
