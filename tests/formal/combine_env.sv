// -----------------------------------------------------------------------------
// combine_env.sv : combining buffer against its variant copy
// -----------------------------------------------------------------------------
module combine_env
  import gpc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        match_valid,
  input  logic [63:0] match_msg,
  input  logic [8:0]  queue_level
);

  localparam int SLOTS = COMBINE_SLOTS;

  // ---------------------------------------------------------------------------
  // Both copies on the same inputs
  // ---------------------------------------------------------------------------
  logic        queue_write [2];
  logic        queue_write_possible [2];
  logic        clock_request [2];
  logic [63:0] queue_wdata [2];
  logic        merged [2];

  gpc_combine u_original (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .match_valid          (match_valid),
    .match_msg            (match_msg),
    .queue_level          (queue_level),
    .queue_write          (queue_write[0]),
    .queue_write_possible (queue_write_possible[0]),
    .clock_request        (clock_request[0]),
    .queue_wdata          (queue_wdata[0]),
    .merged               (merged[0])
  );

  gpc_combine_variant u_variant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .match_valid          (match_valid),
    .match_msg            (match_msg),
    .queue_level          (queue_level),
    .queue_write          (queue_write[1]),
    .queue_write_possible (queue_write_possible[1]),
    .clock_request        (clock_request[1]),
    .queue_wdata          (queue_wdata[1]),
    .merged               (merged[1])
  );

  // ---------------------------------------------------------------------------
  // State of the copies
  // ---------------------------------------------------------------------------
  // The update slot is read only while the update stage holds a message, so
  // it is compared only then.
  logic entries_alike;
  logic stages_alike;
  logic slots_alike;

  always_comb begin
    entries_alike = (u_original.entry_valid == u_variant.entry_valid);
    for (int i = 0; i < SLOTS; i++) begin
      entries_alike = entries_alike && (u_original.entry_msg[i] == u_variant.entry_msg[i])
                                    && (u_original.older[i] == u_variant.older[i]);
    end
  end

  assign stages_alike = (u_original.update_valid == u_variant.update_valid)
                      && (u_original.update_plain == u_variant.update_plain)
                      && (u_original.update_merge == u_variant.update_merge)
                      && (u_original.update_evict == u_variant.update_evict)
                      && (u_original.update_msg == u_variant.update_msg);
  assign slots_alike  = (u_original.update_slot == u_variant.update_slot);

  // ---------------------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------------------
  // Both copies start alike and in reset. The checks start after the first
  // edge, which has cleared the control state.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      reset_first: assume (!rst_n);
      copies_alike: assume (entries_alike && stages_alike && slots_alike);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_comb begin
    if (started) begin
      // the outputs, which is the claim
      same_queue_write: assert (queue_write[0] == queue_write[1]);
      same_write_possible: assert (queue_write_possible[0] == queue_write_possible[1]);
      same_clock_request: assert (clock_request[0] == clock_request[1]);
      same_queue_wdata: assert (queue_wdata[0] == queue_wdata[1]);
      same_merged: assert (merged[0] == merged[1]);

      // the state, which the induction needs
      same_entries: assert (entries_alike);
      same_stage: assert (stages_alike);
      same_slot: assert (slots_alike || !u_original.update_valid);

      // Plain, merge and evict describe a valid message in the update stage,
      // and one that is not plain carries a combine operation.
      plain_valid: assert (!u_original.update_plain || u_original.update_valid);
      merge_valid: assert (!u_original.update_merge || u_original.update_valid);
      evict_valid: assert (!u_original.update_evict || u_original.update_valid);
      combinable_op: assert (!u_original.update_valid || u_original.update_plain
                             || (u_original.update_msg[F_OP_HI:F_OP_LO] != OP_PLAIN));
    end
  end

endmodule
