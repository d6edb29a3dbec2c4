// -----------------------------------------------------------------------------
// held_peak_env.sv : tile registers against the held-peak rule
// -----------------------------------------------------------------------------
module held_peak_env #(
  parameter bit LATE_COUNT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic [5:0]  fetch_pc,
  input  logic [3:0]  handler_index,
  input  logic        error_valid,
  input  logic [3:0]  error_ctx,
  input  logic [5:0]  error_pc,
  input  logic [8:0]  queue_level,
  input  logic [8:0]  held_count,
  input  logic        ev_retire,
  input  logic        ev_accept,
  input  logic        ev_combine,
  input  logic        ev_dispatch,
  input  logic        ev_vs0,
  input  logic        ev_vs1,
  input  logic [1:0]  ev_mq0,
  input  logic [1:0]  ev_mq1
);

  localparam logic [11:0] SNAPSHOT_ADDR  = 12'h082;
  localparam logic [11:0] HELD_PEAK_ADDR = 12'h0C9;
  localparam int          ANSWER_LIMIT   = 8;

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  // The root gate is taken as open, which the clock request proof shows for
  // every flop of the tile, so both clock pins get the root clock.
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic [31:0] fetch_instr;
  logic        fetch_hold;
  logic [5:0]  handler_pc;
  logic        dispatch_enable;
  logic        clock_request;
  logic [8:0]  block_count;
  logic [8:0]  late_count;

  always_ff @(posedge clk) begin
    late_count <= held_count;
  end

  assign block_count = LATE_COUNT ? late_count : held_count;

  gpc_tile_regs #(
    .NUM_CONTEXTS (10)
  ) u_regs (
    .clk             (clk),
    .free_clk        (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .fetch_pc        (fetch_pc),
    .fetch_instr     (fetch_instr),
    .fetch_hold      (fetch_hold),
    .handler_index   (handler_index),
    .handler_pc      (handler_pc),
    .dispatch_enable (dispatch_enable),
    .error_valid     (error_valid),
    .error_ctx       (error_ctx),
    .error_pc        (error_pc),
    .queue_level     (queue_level),
    .held_count      (block_count),
    .ev_retire       (ev_retire),
    .ev_accept       (ev_accept),
    .ev_combine      (ev_combine),
    .ev_dispatch     (ev_dispatch),
    .ev_vs0          (ev_vs0),
    .ev_vs1          (ev_vs1),
    .ev_mq0          (ev_mq0),
    .ev_mq1          (ev_mq1),
    .clock_request   (clock_request)
  );

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Register port partner
  // ---------------------------------------------------------------------------
  // A request may come in any cycle, in reset too, and in the cycle of the
  // answer. A cycle of reset ends the access in flight, because the block
  // drops it and the cluster performs it again after the reset.
  logic       outstanding = 1'b0;
  logic       reading_peak;
  logic       writing_snapshot;
  logic       asked_in_reset;
  logic       asked_after_write;
  logic [8:0] read_expected;
  logic [3:0] answer_age;
  logic [8:0] rule_peak;

  always_ff @(posedge clk) begin
    outstanding <= cfg_req || (outstanding && !cfg_ack && rst_n);
    if (cfg_req) begin
      reading_peak      <= !cfg_write && (cfg_addr == HELD_PEAK_ADDR);
      writing_snapshot  <= cfg_write && (cfg_addr == SNAPSHOT_ADDR);
      asked_in_reset    <= !rst_n;
      asked_after_write <= cfg_ack && outstanding && writing_snapshot;
      read_expected     <= rule_peak;
      answer_age        <= 4'd1;
    end else if (outstanding && (answer_age < 4'(ANSWER_LIMIT))) begin
      answer_age        <= answer_age + 4'd1;
    end
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
    end
    one_access: assume (!cfg_req || !outstanding || cfg_ack);
  end

  // ---------------------------------------------------------------------------
  // Reference
  // ---------------------------------------------------------------------------
  // The interval's highest count covers its cycles before the current one. The
  // SNAPSHOT write of cycle w copies it and opens the next interval with the
  // count of cycle w. An interval opened by the end of reset has no cycle yet
  // in its first cycle, so a write there copies 0.
  logic       snapshot_asked;
  logic       snapshot_write;
  logic       interval_empty;
  logic [8:0] interval_peak;
  logic [8:0] copied_peak;

  function automatic logic [8:0] highest(input logic [8:0] a, input logic [8:0] b);
    return (a >= b) ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    snapshot_asked <= cfg_req && cfg_write && (cfg_addr == SNAPSHOT_ADDR);
  end

  assign snapshot_write = snapshot_asked && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_empty <= 1'b1;
      interval_peak  <= '0;
      copied_peak    <= '0;
    end else if (snapshot_write) begin
      interval_empty <= 1'b0;
      interval_peak  <= held_count;
      copied_peak    <= interval_empty ? 9'd0 : interval_peak;
    end else begin
      interval_empty <= 1'b0;
      interval_peak  <= interval_empty ? held_count : highest(interval_peak, held_count);
    end
  end

  // A read asked in reset finds 0.
  assign rule_peak = rst_n ? copied_peak : 9'd0;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  logic [8:0] live_peak;
  logic [8:0] held_peak;
  logic       block_request_q;
  logic       block_respond;

  assign live_peak       = u_regs.held_peak_live;
  assign held_peak       = u_regs.held_peak;
  assign block_request_q = u_regs.request_q;
  assign block_respond   = u_regs.respond;

  always_comb begin
    if (started) begin
      // a read of HELD_PEAK returns the rule's copy as of its request
      if (cfg_ack && outstanding && reading_peak) begin
        read_value: assert (cfg_rdata == {23'b0, read_expected});
      end

      // every access answered, within the tile's limit
      answer_in_time: assert (!outstanding || (answer_age < 4'(ANSWER_LIMIT)));

      // the access in flight is in the stage that its age gives, and alone
      access_stage: assert ({block_request_q, block_respond, cfg_ack}
                            == (!outstanding          ? 3'b000
                              : (answer_age == 4'd1)  ? 3'b100
                              : (answer_age == 4'd2)  ? 3'b010
                              : (answer_age == 4'd3)  ? 3'b001 : 3'b111));

      // both registers as the rule has them, in every cycle
      copy_as_rule: assert (held_peak == copied_peak);
      live_as_rule: assert (live_peak == (interval_empty ? 9'd0 : interval_peak));
    end
  end

  // ---------------------------------------------------------------------------
  // Cases reached
  // ---------------------------------------------------------------------------
  logic peak_read;

  assign peak_read = started && cfg_ack && outstanding && reading_peak;

  always_comb begin
    if (started) begin
      write_at_start: cover (snapshot_write && interval_empty);
      write_on_change: cover (snapshot_write && (held_count != late_count) && (interval_peak > 9'd248));
    end
    read_above_limit: cover (peak_read && (read_expected > 9'd248));
    read_from_reset: cover (peak_read && asked_in_reset);
    read_after_write: cover (peak_read && asked_after_write && (read_expected > 9'd248));
  end

endmodule
