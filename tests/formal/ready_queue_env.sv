// -----------------------------------------------------------------------------
// ready_queue_env.sv : tile, register port partner and queue checks
// -----------------------------------------------------------------------------
module ready_queue_env #(
  parameter bit ONE_REQUEST = 1'b1,
  parameter int QUEUE_LIMIT = 10
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [4:0]  cluster_id,
  input  logic [2:0]  tile_id,
  input  logic        rx_valid,
  input  logic [63:0] rx_flit,
  input  logic        tx_ready,
  input  logic [63:0] vs0_rdata,
  input  logic [63:0] vs1_rdata,
  input  logic [63:0] mq0_rdata,
  input  logic [63:0] mq1_rdata,
  input  logic        lk_valid,
  input  logic        lk_write,
  input  logic [8:0]  lk_vertex,
  input  logic [63:0] lk_wdata,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        scan_en,
  input  logic [3:0]  scan_in
);

  localparam int NUM_CONTEXTS = 10;

  // ---------------------------------------------------------------------------
  // Tile
  // ---------------------------------------------------------------------------
  logic        rx_ready;
  logic        tx_valid;
  logic [71:0] tx_flit;
  logic        vs0_ce;
  logic        vs0_we;
  logic [7:0]  vs0_addr;
  logic [63:0] vs0_wdata;
  logic        vs1_ce;
  logic        vs1_we;
  logic [7:0]  vs1_addr;
  logic [63:0] vs1_wdata;
  logic        mq0_wen;
  logic [6:0]  mq0_waddr;
  logic [63:0] mq0_wdata;
  logic        mq0_ren;
  logic [6:0]  mq0_raddr;
  logic        mq1_wen;
  logic [6:0]  mq1_waddr;
  logic [63:0] mq1_wdata;
  logic        mq1_ren;
  logic [6:0]  mq1_raddr;
  logic        lk_ready;
  logic        lk_rvalid;
  logic [63:0] lk_rdata;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [3:0]  scan_out;

  gpc_tile u_tile (
    .clk        (clk),
    .rst_n      (rst_n),
    .cluster_id (cluster_id),
    .tile_id    (tile_id),
    .rx_valid   (rx_valid),
    .rx_flit    (rx_flit),
    .rx_ready   (rx_ready),
    .tx_valid   (tx_valid),
    .tx_flit    (tx_flit),
    .tx_ready   (tx_ready),
    .vs0_ce     (vs0_ce),
    .vs0_we     (vs0_we),
    .vs0_addr   (vs0_addr),
    .vs0_wdata  (vs0_wdata),
    .vs0_rdata  (vs0_rdata),
    .vs1_ce     (vs1_ce),
    .vs1_we     (vs1_we),
    .vs1_addr   (vs1_addr),
    .vs1_wdata  (vs1_wdata),
    .vs1_rdata  (vs1_rdata),
    .mq0_wen    (mq0_wen),
    .mq0_waddr  (mq0_waddr),
    .mq0_wdata  (mq0_wdata),
    .mq0_ren    (mq0_ren),
    .mq0_raddr  (mq0_raddr),
    .mq0_rdata  (mq0_rdata),
    .mq1_wen    (mq1_wen),
    .mq1_waddr  (mq1_waddr),
    .mq1_wdata  (mq1_wdata),
    .mq1_ren    (mq1_ren),
    .mq1_raddr  (mq1_raddr),
    .mq1_rdata  (mq1_rdata),
    .lk_valid   (lk_valid),
    .lk_write   (lk_write),
    .lk_vertex  (lk_vertex),
    .lk_wdata   (lk_wdata),
    .lk_ready   (lk_ready),
    .lk_rvalid  (lk_rvalid),
    .lk_rdata   (lk_rdata),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // The pin is low in the first cycle, the registered reset in the second, so
  // the checks start in the third.
  logic [1:0] age = 2'd0;
  logic       checked;

  assign checked = (age == 2'd2);

  always_ff @(posedge clk) begin
    if (!checked) begin
      age <= age + 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Register port partner
  // ---------------------------------------------------------------------------
  // A reset forgets the access in flight, because the register block performs
  // an access cut by the core reset again after it (specification, section
  // 5.3). A request in the cycle of the answer is allowed, although the top
  // registers the answer and cannot be that early.
  logic outstanding;

  always_ff @(posedge clk) begin
    outstanding <= rst_n && (cfg_req || (outstanding && !cfg_ack));
  end

  always_comb begin
    // reset from a random start (specification, section 5.2)
    if (age == 2'd0) begin
      reset_first: assume (!rst_n);
    end

    // no new request before the answer (specification, section 4.2)
    if (ONE_REQUEST) begin
      one_request: assume (!cfg_req || !outstanding || cfg_ack);
    end
  end

  // ---------------------------------------------------------------------------
  // Queue and contexts
  // ---------------------------------------------------------------------------
  logic [3:0] count;
  logic [3:0] head;
  logic [3:0] tail;
  logic [4:0] head_ahead;
  logic [4:0] in_pipeline;
  logic [4:0] in_load;
  logic [4:0] owned;

  assign count = u_tile.u_scheduler.count;
  assign head  = u_tile.u_scheduler.head;
  assign tail  = u_tile.u_scheduler.tail;

  assign head_ahead  = 5'(head) + 5'(count);
  assign in_pipeline = 5'(u_tile.u_pipeline.if_valid) + 5'(u_tile.u_pipeline.id_valid)
                     + 5'(u_tile.u_pipeline.ex_valid) + 5'(u_tile.u_pipeline.ma_valid);
  assign in_load     = 5'($countones(u_tile.u_msgpath.u_dispatch.decided));
  assign owned       = 5'($countones(u_tile.u_msgpath.u_dispatch.busy));

  // ---------------------------------------------------------------------------
  // Register port in the tile
  // ---------------------------------------------------------------------------
  logic tile_reset_n;
  logic request;
  logic respond;

  assign tile_reset_n = u_tile.reset_n;
  assign request      = u_tile.u_tile_regs.request;
  assign respond      = u_tile.u_tile_regs.respond;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_comb begin
    if (checked) begin
      // the ready queue is never full
      queue_below_limit: assert (count < 4'(QUEUE_LIMIT));

      // so the slot at the tail is free
      head_in_range: assert (head < 4'(NUM_CONTEXTS));
      tail_in_range: assert (tail < 4'(NUM_CONTEXTS));
      tail_after_queue: assert (5'(tail) == ((head_ahead >= 5'(NUM_CONTEXTS))
                                             ? head_ahead - 5'(NUM_CONTEXTS) : head_ahead));

      // Every queued, issued or loading context is owned.
      contexts_owned: assert (5'(count) + in_pipeline + in_load <= owned);

      // one access in the tile at a time, and the partner waits for it
      if (ONE_REQUEST) begin
        one_access: assert ($countones({request, respond, cfg_ack}) <= 1);
        access_known: assert (!tile_reset_n || !(request || respond || cfg_ack) || outstanding);
      end
    end
  end

endmodule
