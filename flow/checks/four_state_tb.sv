// -----------------------------------------------------------------------------
// four_state_tb.sv : control outputs known after reset
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  localparam real REG_CLK_NS = 10.0;
  localparam int  CYCLES     = 400;

  // +period_ns sets the core clock, as in the testbench
  real clk_ns = 0.909;

  logic        clk;
  logic        reg_clk;
  logic        rst_n;
  logic        fabric_rst_n;
  logic        reg_rst_n;
  logic [4:0]  cluster_id;
  logic        ring_in_valid;
  logic [71:0] ring_in_flit;
  logic        ring_in_credit;
  logic        ring_out_valid;
  logic [71:0] ring_out_flit;
  logic        ring_out_credit;
  logic        net_in_valid;
  logic [63:0] net_in_data;
  logic        net_in_ready;
  logic        net_out_valid;
  logic [63:0] net_out_data;
  logic        net_out_ready;
  logic        reg_req;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [34:0] scan_in;
  logic [34:0] scan_out;

  gpc_cluster dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("period_ns=%f", clk_ns));
    if (!(clk_ns > 0.0)) $fatal(1, "four_state_tb: core clock period %f ns", clk_ns);
    clk = 1'b0;
    forever #(clk_ns / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(REG_CLK_NS / 3);
    forever #(REG_CLK_NS / 2) reg_clk = ~reg_clk;
  end

  // ---------------------------------------------------------------------------
  // Control outputs
  // ---------------------------------------------------------------------------
  // The tiles' handshake and SRAM enable outputs are watched through the
  // hierarchy, since they are not cluster ports.
  `define TILE_CONTROL(t) \
    {dut.u_tile``t``.rx_ready, dut.u_tile``t``.tx_valid, dut.u_tile``t``.lk_ready, \
     dut.u_tile``t``.lk_rvalid, dut.u_tile``t``.cfg_ack, dut.u_tile``t``.vs0_ce, \
     dut.u_tile``t``.vs1_ce, dut.u_tile``t``.mq0_wen, dut.u_tile``t``.mq0_ren, \
     dut.u_tile``t``.mq1_wen, dut.u_tile``t``.mq1_ren}

  localparam int TILE_OUTPUTS = 11;

  wire [4:0]                cluster_control = {ring_out_valid, ring_in_credit, net_in_ready,
                                               net_out_valid, reg_ack};
  wire [8*TILE_OUTPUTS-1:0] tile_control    = {`TILE_CONTROL(7), `TILE_CONTROL(6), `TILE_CONTROL(5),
                                               `TILE_CONTROL(4), `TILE_CONTROL(3), `TILE_CONTROL(2),
                                               `TILE_CONTROL(1), `TILE_CONTROL(0)};

  string cluster_names [5] = '{"ring_out_valid", "ring_in_credit", "net_in_ready", "net_out_valid",
                               "reg_ack"};
  string tile_names [TILE_OUTPUTS] = '{"rx_ready", "tx_valid", "lk_ready", "lk_rvalid", "cfg_ack",
                                       "vs0_ce", "vs1_ce", "mq0_wen", "mq0_ren", "mq1_wen",
                                       "mq1_ren"};

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Data inputs are left unknown while their valid is low, so an X can only
  // reach a control output through logic that reads idle data.
  int unknown = 0;
  int samples = 0;

  initial begin
    rst_n           = 1'b0;
    fabric_rst_n    = 1'b0;
    reg_rst_n       = 1'b0;
    cluster_id      = 5'd3;
    ring_in_valid   = 1'b0;
    ring_in_flit    = 'x;
    ring_out_credit = 1'b0;
    net_in_valid    = 1'b0;
    net_in_data     = 'x;
    net_out_ready   = 1'b1;
    reg_req         = 1'b0;
    reg_write       = 1'bx;
    reg_addr        = 'x;
    reg_wdata       = 'x;
    scan_en         = 1'b0;
    scan_in         = 'x;

    // each reset held past its minimum length (16 clk, 8 reg_clk)
    repeat (12) @(posedge reg_clk);
    @(negedge clk);
    rst_n        = 1'b1;
    fabric_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n    = 1'b1;

    // the logic leaves reset within 6 cycles of its clock
    repeat (2) @(posedge reg_clk);

    repeat (CYCLES) begin
      @(negedge clk);
      samples++;
      for (int i = 0; i < 5; i++) begin
        if ($isunknown(cluster_control[4 - i])) begin
          unknown++;
          if (unknown <= 20) $display("%0.3f ns: %s is %b", $realtime, cluster_names[i], cluster_control[4 - i]);
        end
      end
      for (int t = 0; t < 8; t++) begin
        for (int i = 0; i < TILE_OUTPUTS; i++) begin
          if ($isunknown(tile_control[t * TILE_OUTPUTS + TILE_OUTPUTS - 1 - i])) begin
            unknown++;
            if (unknown <= 20)
              $display("%0.3f ns: u_tile%0d.%s is %b", $realtime, t, tile_names[i],
                       tile_control[t * TILE_OUTPUTS + TILE_OUTPUTS - 1 - i]);
          end
        end
      end
    end

    $display("note: %0d cycles, clk period %0.3f ns, %0d control outputs each", samples, clk_ns,
             5 + 8 * TILE_OUTPUTS);
    $display("CHECK four_state_unknown %0d.00 0 %s", unknown, unknown ? "FAIL" : "PASS");
    if (unknown) $error("control outputs unknown after reset");
    $finish;
  end

endmodule
