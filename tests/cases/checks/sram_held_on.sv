// -----------------------------------------------------------------------------
// sram_held_on.sv : 32 SRAM macros, one read enable held on
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

// Stands in for both runs of the SRAM pin check. Run without marks, it prints
// a bench log: the marks and the accesses of each window. The macros are
// driven to match those accesses, except that the read enable of tile 6's mq1
// is tied on.
module sram_held_on;

  localparam int    MARKS = 5;
  localparam string MARK_NAMES [MARKS] = '{"setup", "idle", "busy1", "peak", "end"};
  localparam string MEMORY_NAMES [4] = '{"vs0", "vs1", "mq0", "mq1"};

  logic       clk = 1'b0;
  logic [7:0] vs_enable [2];
  logic [7:0] mq_write [2];
  logic [7:0] mq_read [2];

  always #0.5 clk = ~clk;

  // Window w runs from 10 + 100w ns. Each vs access and each queued message
  // is one enabled cycle of its port, and the idle window has none.
  function automatic int uses(int window, int tile, int memory);
    return window == 1 ? 0 : window + tile + memory;
  endfunction

  // enables set on the falling edge, for the next rising one
  always @(negedge clk) begin
    int now;
    int window;
    int offset;
    now    = int'($realtime);
    window = now < 10 ? -1 : (now - 10) / 100;
    offset = now - 10 - 100 * window;
    for (int tile = 0; tile < 8; tile++) begin
      for (int memory = 0; memory < 2; memory++) begin
        int vs;
        int mq;
        vs = window >= 0 && window < 4 ? uses(window, tile, memory) : 0;
        mq = window >= 0 && window < 4 ? uses(window, tile, memory + 2) : 0;
        vs_enable[memory][tile] <= offset >= 5 && offset < 5 + vs;
        mq_write[memory][tile]  <= offset >= 5 && offset < 5 + mq;
        mq_read[memory][tile]   <= offset >= 40 && offset < 40 + mq;
      end
    end
  end

  // the bench log
  initial begin
    for (int m = 0; m < MARKS; m++) $display("SRAM_MARK %s %0.1f", MARK_NAMES[m], 10.0 + 100.0 * m);
    for (int window = 0; window < 4; window++)
      for (int tile = 0; tile < 8; tile++)
        for (int memory = 0; memory < 4; memory++) begin
          int accesses;
          accesses = (memory < 2 ? 1 : 2) * uses(window, tile, memory);
          $display("SRAM %s tile %0d %s enables %0d accesses %0d", MARK_NAMES[window], tile, MEMORY_NAMES[memory],
                   accesses, accesses);
        end
    #420;
    $display("BENCH PASS");
    $finish;
  end

  // macros, named as in the cluster's netlist
`define SRAM_RAM(name, enable) \
  fakeram_256x64 name (.clk(clk), .ce_in(enable), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out());
`define SRAM_REGFILE(name, write, read) \
  fakeregfile_128x64 name (.wclk(clk), .wen_in(write), .waddr_in(7'd0), .wdata_in(64'd0), .wmask_in({64{1'b1}}), \
                           .rclk(clk), .ren_in(read), .raddr_in(7'd0), .rdata_out());

  `SRAM_RAM(\u_vs0_t0.u_ram , vs_enable[0][0])
  `SRAM_RAM(\u_vs0_t1.u_ram , vs_enable[0][1])
  `SRAM_RAM(\u_vs0_t2.u_ram , vs_enable[0][2])
  `SRAM_RAM(\u_vs0_t3.u_ram , vs_enable[0][3])
  `SRAM_RAM(\u_vs0_t4.u_ram , vs_enable[0][4])
  `SRAM_RAM(\u_vs0_t5.u_ram , vs_enable[0][5])
  `SRAM_RAM(\u_vs0_t6.u_ram , vs_enable[0][6])
  `SRAM_RAM(\u_vs0_t7.u_ram , vs_enable[0][7])
  `SRAM_RAM(\u_vs1_t0.u_ram , vs_enable[1][0])
  `SRAM_RAM(\u_vs1_t1.u_ram , vs_enable[1][1])
  `SRAM_RAM(\u_vs1_t2.u_ram , vs_enable[1][2])
  `SRAM_RAM(\u_vs1_t3.u_ram , vs_enable[1][3])
  `SRAM_RAM(\u_vs1_t4.u_ram , vs_enable[1][4])
  `SRAM_RAM(\u_vs1_t5.u_ram , vs_enable[1][5])
  `SRAM_RAM(\u_vs1_t6.u_ram , vs_enable[1][6])
  `SRAM_RAM(\u_vs1_t7.u_ram , vs_enable[1][7])

  `SRAM_REGFILE(\u_mq0_t0.u_regfile , mq_write[0][0], mq_read[0][0])
  `SRAM_REGFILE(\u_mq0_t1.u_regfile , mq_write[0][1], mq_read[0][1])
  `SRAM_REGFILE(\u_mq0_t2.u_regfile , mq_write[0][2], mq_read[0][2])
  `SRAM_REGFILE(\u_mq0_t3.u_regfile , mq_write[0][3], mq_read[0][3])
  `SRAM_REGFILE(\u_mq0_t4.u_regfile , mq_write[0][4], mq_read[0][4])
  `SRAM_REGFILE(\u_mq0_t5.u_regfile , mq_write[0][5], mq_read[0][5])
  `SRAM_REGFILE(\u_mq0_t6.u_regfile , mq_write[0][6], mq_read[0][6])
  `SRAM_REGFILE(\u_mq0_t7.u_regfile , mq_write[0][7], mq_read[0][7])
  `SRAM_REGFILE(\u_mq1_t0.u_regfile , mq_write[1][0], mq_read[1][0])
  `SRAM_REGFILE(\u_mq1_t1.u_regfile , mq_write[1][1], mq_read[1][1])
  `SRAM_REGFILE(\u_mq1_t2.u_regfile , mq_write[1][2], mq_read[1][2])
  `SRAM_REGFILE(\u_mq1_t3.u_regfile , mq_write[1][3], mq_read[1][3])
  `SRAM_REGFILE(\u_mq1_t4.u_regfile , mq_write[1][4], mq_read[1][4])
  `SRAM_REGFILE(\u_mq1_t5.u_regfile , mq_write[1][5], mq_read[1][5])
  `SRAM_REGFILE(\u_mq1_t6.u_regfile , mq_write[1][6], 1'b1)
  `SRAM_REGFILE(\u_mq1_t7.u_regfile , mq_write[1][7], mq_read[1][7])

`undef SRAM_RAM
`undef SRAM_REGFILE

endmodule
