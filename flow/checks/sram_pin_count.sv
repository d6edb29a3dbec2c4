// -----------------------------------------------------------------------------
// sram_pin_count.sv : enable counts at each SRAM macro's pins
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Bound into every SRAM macro of a netlist run. The marks come from the
// workload run on the RTL as plusargs named like its SRAM_MARK lines
// (+sram_mark_idle_ns=...). At each mark after the first, one line gives the
// enabled edges of every port in the window that the mark closes. A run
// without every mark prints nothing.
module sram_pin_count #(
  parameter int    PORTS = 1,
  parameter string PIN_NAMES [PORTS] = '{"ce_in"}
) (
  input logic [PORTS-1:0] clock,
  input logic [PORTS-1:0] enable
);

  localparam int    MARKS = 5;
  localparam string MARK_NAMES [MARKS] = '{"setup", "idle", "busy1", "peak", "end"};

  string macro = $sformatf("%m");
  int    count [PORTS];

  initial foreach (count[p]) count[p] = 0;

  // enabled edges, sampled as the macro samples them
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always @(posedge clock[p]) begin
      if (enable[p] === 1'b1) count[p] <= count[p] + 1;
    end
  end

  // one line per window
  initial begin
    real   marks [MARKS];
    int    opened [PORTS];
    string line;
    bit    complete;

    complete = 1;
    foreach (marks[m])
      if (!$value$plusargs({"sram_mark_", MARK_NAMES[m], "_ns=%f"}, marks[m])) complete = 0;

    if (complete) begin
      for (int m = 0; m < MARKS; m++) begin
        if (marks[m] > $realtime) #(marks[m] - $realtime);
        if (m > 0) begin
          line = $sformatf("SRAM_PIN %s %0.1f %0.1f", MARK_NAMES[m - 1], marks[m - 1], marks[m]);
          for (int p = 0; p < PORTS; p++) line = {line, $sformatf(" %s %0d", PIN_NAMES[p], count[p] - opened[p])};
          $display("%s %s", line, macro);
        end
        opened = count;
      end
    end
  end

endmodule

bind fakeram_256x64 sram_pin_count #(
  .PORTS     (1),
  .PIN_NAMES ('{"ce_in"})
) u_pin_count (
  .clock  (clk),
  .enable (ce_in)
);

// Both regfile clocks are wired to the core clock, but each port is counted
// on its own clock pin as the macro would count it.
bind fakeregfile_128x64 sram_pin_count #(
  .PORTS     (2),
  .PIN_NAMES ('{"wen_in", "ren_in"})
) u_pin_count (
  .clock  ({rclk, wclk}),
  .enable ({ren_in, wen_in})
);
