// Tenant context with its outcome order and retire state brought out.
module slot_order_node
  import kd_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,
  input  logic           mbist_clock,
  input  logic           mbist_enable,
  input  mbist_bus_t     mbist_bus,
  input  logic           queue_valid,
  input  report_write_t  queue_data,
  input  logic           table_valid,
  input  table_select_t  table_select,
  input  table_request_t table_request,
  input  logic [15:0]    surplus,
  input  logic [15:0]    min_grant,
  input  logic           map_start,
  input  logic           poll_map,
  input  logic           map_close,
  input  logic           candidate_credit,
  input  logic           outcome_valid,
  input  outcome_t       outcome,
  input  logic [31:0]    report_read_data,    // report SRAM
  input  logic [63:0]    contract_read_data,  // contract SRAM
  input  logic           report_fail,
  input  logic           contract_fail,
  output logic           start_reset,
  output logic           outcome_in_order,
  output logic           slot_write_safe,
  output logic           table_invariant
);

  logic           clearing;
  logic           queue_pop;
  logic           table_ready;
  logic           table_rvalid;
  logic [63:0]    table_rdata;
  logic           walk_idle;
  logic           candidate_valid;
  candidate_t     candidate;
  logic           reoffer_valid;
  offer_t         reoffer;
  logic           reoffer_drop;
  logic           report_fail_out;
  logic           contract_fail_out;

  kd_tenant_context u_context (
    .clk, .rst_n, .test_enable, .mbist_clock, .mbist_enable, .mbist_bus,
    .report_fail   (report_fail_out),
    .contract_fail (contract_fail_out),
    .clearing, .queue_valid, .queue_data, .queue_pop,
    .table_valid, .table_select, .table_request, .table_ready, .table_rvalid, .table_rdata,
    .surplus, .min_grant, .map_start, .poll_map, .map_close, .walk_idle,
    .candidate_valid, .candidate, .candidate_credit, .outcome_valid, .outcome,
    .reoffer_valid, .reoffer, .reoffer_drop
  );

  // WALK CLOCK
  logic walk_latch;
  logic walk_clock;

  always_latch begin
    if (!clk) begin
      walk_latch = u_context.walk_clock_enable | test_enable;
    end
  end

  assign walk_clock = clk & walk_latch;

  assign start_reset = !rst_n;

  // OUTCOME ORDER
  // An outcome is for a taken slot that is neither resolved nor has a final
  // outcome in the two outcome stages, and every older slot of the table is
  // resolved or has one. The arbiter
  // keeps a tenant's offers in load order and holds the tenant after a first
  // reject until its re-offer or drop.
  localparam int SLOTS = 2 ** TAG_BITS;

  logic [TAG_BITS-1:0] retire_slot;
  logic [TAG_BITS-1:0] outcome_age;
  logic [TAG_BITS-1:0] slot_age;
  logic [SLOTS-1:0]    settled;  // free, resolved or with a final outcome in the stages

  always_comb begin
    retire_slot = u_context.retire_pointer[TAG_BITS-1:0];
    outcome_age = outcome.tag - retire_slot;
    for (int slot = 0; slot < SLOTS; slot++) begin
      settled[slot] = !u_context.slot_busy[slot] || u_context.slot_resolved[slot]
        || (u_context.first_valid && u_context.first_tag == TAG_BITS'(slot)
            && (u_context.first_accepted || u_context.slot_reoffered[slot]))
        || (u_context.second_valid && u_context.second_tag == TAG_BITS'(slot)
            && (u_context.second_final || u_context.second_drop));
    end
    outcome_in_order = !settled[outcome.tag];
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_age = TAG_BITS'(slot) - retire_slot;
      if (slot_age < outcome_age && !settled[slot]) begin
        outcome_in_order = 1'b0;
      end
    end
  end

  // SLOT 2 AT AN ALLOCATION
  // A resolved slot that still has a write-back to do is the retire slot,
  // so it retires in the same cycle.
  assign slot_write_safe = !(u_context.walk_emit && u_context.slot_busy[2] && u_context.slot_resolved[2]
    && u_context.slot_write[2]) || retire_slot == TAG_BITS'(2);

  // INDUCTION INVARIANT
  // Taken slots run from the retire pointer to the allocation pointer. While
  // the walk can allocate, only the retire slot can be resolved, and no
  // settle is pending. After a settle, every taken slot is resolved and has
  // no write-back.
  logic [TAG_BITS:0] taken;
  logic              walk_active;
  logic              one_resolved;
  logic              all_settled;
  logic [TAG_BITS-1:0] table_age;

  always_comb begin
    taken = u_context.alloc_pointer - u_context.retire_pointer;
    walk_active = u_context.walk_state == 2'd2 || u_context.c1_valid || u_context.c2_valid
      || u_context.c3_valid || u_context.c4_valid;
    one_resolved = 1'b1;
    all_settled = 1'b1;
    table_invariant = taken <= (TAG_BITS + 1)'(SLOTS);
    for (int slot = 0; slot < SLOTS; slot++) begin
      table_age = TAG_BITS'(slot) - retire_slot;
      if (u_context.slot_busy[slot] != ((TAG_BITS + 1)'(table_age) < taken)) begin
        table_invariant = 1'b0;
      end
      if (u_context.slot_busy[slot] && u_context.slot_resolved[slot] && TAG_BITS'(slot) != retire_slot) begin
        one_resolved = 1'b0;
      end
      if (u_context.slot_busy[slot] && (!u_context.slot_resolved[slot] || u_context.slot_write[slot])) begin
        all_settled = 1'b0;
      end
    end
    // Outcomes in the two stages keep the order of the outcome input
    for (int slot = 0; slot < SLOTS; slot++) begin
      table_age = TAG_BITS'(slot) - retire_slot;
      if (u_context.second_valid && (u_context.second_final || u_context.second_drop)
          && table_age < TAG_BITS'(u_context.second_tag - retire_slot)
          && u_context.slot_busy[slot] && !u_context.slot_resolved[slot]) begin
        table_invariant = 1'b0;
      end
      if (u_context.first_valid && (u_context.first_accepted || u_context.slot_reoffered[u_context.first_tag])
          && table_age < TAG_BITS'(u_context.first_tag - retire_slot)
          && u_context.slot_busy[slot] && !u_context.slot_resolved[slot]
          && !(u_context.second_valid && u_context.second_tag == TAG_BITS'(slot)
               && (u_context.second_final || u_context.second_drop))) begin
        table_invariant = 1'b0;
      end
    end
    if (u_context.walk_state == 2'd3) begin
      table_invariant = 1'b0;
    end
    if (walk_active && (u_context.settling || !one_resolved)) begin
      table_invariant = 1'b0;
    end
    if (!one_resolved && !all_settled) begin
      table_invariant = 1'b0;
    end
  end

endmodule
