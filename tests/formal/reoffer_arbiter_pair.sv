// Two merge arbiters fed the same inputs, except re-offer buses that may
// differ while their reoffer_valid is low.
module reoffer_arbiter_pair
  import kd_pkg::*;
#(
  parameter int TENANTS = 7
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       frame_sync,
  input  logic                       report_hold,
  input  logic [15:0]                frame_words,
  input  logic [15:0]                min_grant,
  input  logic [7:0]                 burst_limit,
  input  logic [15:0]                cycle_budget,
  input  logic [7:0]                 poll_interval,
  input  logic [TENANTS-1:0][15:0]   slice_bus,
  input  logic [TENANTS-1:0][13:0]   alloc_bus,
  input  logic [TENANTS-1:0]         walk_idle_bus,
  input  logic                       head_valid,
  input  logic [$clog2(TENANTS)-1:0] head_tenant,
  input  offer_t                     head,
  input  logic [TENANTS-1:0]         reoffer_valid_bus,
  input  offer_t [TENANTS-1:0]       gold_reoffer_bus,
  input  offer_t [TENANTS-1:0]       gate_reoffer_bus,
  input  logic [TENANTS-1:0]         reoffer_drop_bus,
  input  logic                       builder_hold,
  output logic                       reoffer_held,
  output logic                       state_equal,
  output logic                       outputs_equal
);

  // INPUT ARRAYS
  logic [15:0] slice_words [TENANTS];
  logic [13:0] alloc_base [TENANTS];
  logic        walk_idle [TENANTS];
  logic        reoffer_valid [TENANTS];
  logic        reoffer_drop [TENANTS];
  offer_t      reoffer [2][TENANTS];

  always_comb begin
    reoffer_held = 1'b1;
    for (int t = 0; t < TENANTS; t++) begin
      slice_words[t] = slice_bus[t];
      alloc_base[t] = alloc_bus[t];
      walk_idle[t] = walk_idle_bus[t];
      reoffer_valid[t] = reoffer_valid_bus[t];
      reoffer_drop[t] = reoffer_drop_bus[t];
      reoffer[0][t] = gold_reoffer_bus[t];
      reoffer[1][t] = gate_reoffer_bus[t];
      reoffer_held = reoffer_held && (!reoffer_valid[t] || reoffer[0][t] == reoffer[1][t]);
    end
  end

  // COPIES
  typedef struct packed {
    logic        map_start;
    logic        poll_map;
    logic        map_close;
    outcome_t    outcome;
    logic        grant_valid;
    grant_t      grant;
    logic        missed_frame;
    logic        overrun;
    logic        map_closed;
    logic [15:0] map_cycles;
    logic [15:0] map_entries;
  } observed_t;

  observed_t observed [2];
  logic      head_pop [2][TENANTS];
  logic      outcome_valid [2][TENANTS];

  kd_merge_arbiter #(
    .TENANTS (TENANTS)
  ) u_gold (
    .clk, .rst_n, .frame_sync, .report_hold, .frame_words, .min_grant,
    .burst_limit, .cycle_budget, .poll_interval, .slice_words, .alloc_base,
    .map_start     (observed[0].map_start),
    .poll_map      (observed[0].poll_map),
    .map_close     (observed[0].map_close),
    .walk_idle, .head_valid, .head_tenant, .head,
    .head_pop      (head_pop[0]),
    .reoffer_valid,
    .reoffer       (reoffer[0]),
    .reoffer_drop,
    .outcome_valid (outcome_valid[0]),
    .outcome       (observed[0].outcome),
    .grant_valid   (observed[0].grant_valid),
    .grant         (observed[0].grant),
    .builder_hold,
    .missed_frame  (observed[0].missed_frame),
    .overrun       (observed[0].overrun),
    .map_closed    (observed[0].map_closed),
    .map_cycles    (observed[0].map_cycles),
    .map_entries   (observed[0].map_entries)
  );

  // The fault case swaps in a mutated arbiter here
`ifdef FAULT
  kd_merge_arbiter_mutant #(
`else
  kd_merge_arbiter #(
`endif
    .TENANTS (TENANTS)
  ) u_gate (
    .clk, .rst_n, .frame_sync, .report_hold, .frame_words, .min_grant,
    .burst_limit, .cycle_budget, .poll_interval, .slice_words, .alloc_base,
    .map_start     (observed[1].map_start),
    .poll_map      (observed[1].poll_map),
    .map_close     (observed[1].map_close),
    .walk_idle, .head_valid, .head_tenant, .head,
    .head_pop      (head_pop[1]),
    .reoffer_valid,
    .reoffer       (reoffer[1]),
    .reoffer_drop,
    .outcome_valid (outcome_valid[1]),
    .outcome       (observed[1].outcome),
    .grant_valid   (observed[1].grant_valid),
    .grant         (observed[1].grant),
    .builder_hold,
    .missed_frame  (observed[1].missed_frame),
    .overrun       (observed[1].overrun),
    .map_closed    (observed[1].map_closed),
    .map_cycles    (observed[1].map_cycles),
    .map_entries   (observed[1].map_entries)
  );

  // INDUCTION INVARIANT
  // The tenant registers stay below TENANTS, where an array read past the end
  // would give unrelated values in the two copies.
  assign state_equal = u_gold.last_tenant < TENANTS
    && u_gold.rotate_last < TENANTS
    && u_gold.decided_tenant < TENANTS
    && u_gold.frame_sync_q == u_gate.frame_sync_q
    && u_gold.report_hold_q == u_gate.report_hold_q
    && u_gold.walk_idle_q == u_gate.walk_idle_q
    && u_gold.map_open == u_gate.map_open
    && u_gold.start_pending == u_gate.start_pending
    && u_gold.poll_phase == u_gate.poll_phase
    && u_gold.settle_count == u_gate.settle_count
    && u_gold.elapsed == u_gate.elapsed
    && u_gold.remaining == u_gate.remaining
    && u_gold.frame_total == u_gate.frame_total
    && u_gold.entries == u_gate.entries
    && u_gold.queue == u_gate.queue
    && u_gold.queued == u_gate.queued
    && u_gold.credit == u_gate.credit
    && u_gold.waiting == u_gate.waiting
    && u_gold.reoffered == u_gate.reoffered
    && u_gold.last_onu == u_gate.last_onu
    && u_gold.last_valid == u_gate.last_valid
    && u_gold.last_tenant == u_gate.last_tenant
    && u_gold.run_length == u_gate.run_length
    && u_gold.stay_allowed == u_gate.stay_allowed
    && u_gold.rotate_last == u_gate.rotate_last
    && u_gold.decided == u_gate.decided
    && u_gold.decided_tenant == u_gate.decided_tenant
    && u_gold.decided_accept == u_gate.decided_accept
    && u_gold.decided_reoffer == u_gate.decided_reoffer
    && u_gold.decided_opening == u_gate.decided_opening
    && u_gold.decided_offer == u_gate.decided_offer
    && u_gold.decided_credit == u_gate.decided_credit
    && u_gold.decided_remaining == u_gate.decided_remaining
    && u_gold.granted_alloc_id == u_gate.granted_alloc_id
    && u_gold.granted_start == u_gate.granted_start
    && u_gold.granted_size == u_gate.granted_size
    && u_gold.granted_profile == u_gate.granted_profile
    && outputs_equal;

  // OUTPUTS
  assign outputs_equal = observed[0] == observed[1]
    && head_pop[0] == head_pop[1] && outcome_valid[0] == outcome_valid[1];

endmodule
