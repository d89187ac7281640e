// Tenant context beside its copy that clears the write-back flag of slot 2
// on every allocation.
module slot_write_pair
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
  input  logic [31:0]    report_read_data,    // both copies' report SRAM
  input  logic [63:0]    contract_read_data,  // both copies' contract SRAM
  input  logic           report_fail,
  input  logic           contract_fail,
  output logic           start_equal,
  output logic           slot_write_safe,
  output logic           state_equal,
  output logic           outputs_equal
);

  typedef struct packed {
    logic           report_fail;
    logic           contract_fail;
    logic           clearing;
    logic           queue_pop;
    logic           table_ready;
    logic           table_rvalid;
    logic [63:0]    table_rdata;
    logic           walk_idle;
    logic           candidate_valid;
    candidate_t     candidate;
    logic           reoffer_valid;
    logic           reoffer_drop;
  } observed_t;

  observed_t observed [2];
  offer_t    reoffer [2];

  kd_tenant_context u_gold (
    .clk, .rst_n, .test_enable, .mbist_clock, .mbist_enable, .mbist_bus,
    .report_fail      (observed[0].report_fail),
    .contract_fail    (observed[0].contract_fail),
    .clearing         (observed[0].clearing),
    .queue_valid, .queue_data,
    .queue_pop        (observed[0].queue_pop),
    .table_valid, .table_select, .table_request,
    .table_ready      (observed[0].table_ready),
    .table_rvalid     (observed[0].table_rvalid),
    .table_rdata      (observed[0].table_rdata),
    .surplus, .min_grant, .map_start, .poll_map, .map_close,
    .walk_idle        (observed[0].walk_idle),
    .candidate_valid  (observed[0].candidate_valid),
    .candidate        (observed[0].candidate),
    .candidate_credit, .outcome_valid, .outcome,
    .reoffer_valid    (observed[0].reoffer_valid),
    .reoffer          (reoffer[0]),
    .reoffer_drop     (observed[0].reoffer_drop)
  );

  kd_tenant_context_mutant u_gate (
    .clk, .rst_n, .test_enable, .mbist_clock, .mbist_enable, .mbist_bus,
    .report_fail      (observed[1].report_fail),
    .contract_fail    (observed[1].contract_fail),
    .clearing         (observed[1].clearing),
    .queue_valid, .queue_data,
    .queue_pop        (observed[1].queue_pop),
    .table_valid, .table_select, .table_request,
    .table_ready      (observed[1].table_ready),
    .table_rvalid     (observed[1].table_rvalid),
    .table_rdata      (observed[1].table_rdata),
    .surplus, .min_grant, .map_start, .poll_map, .map_close,
    .walk_idle        (observed[1].walk_idle),
    .candidate_valid  (observed[1].candidate_valid),
    .candidate        (observed[1].candidate),
    .candidate_credit, .outcome_valid, .outcome,
    .reoffer_valid    (observed[1].reoffer_valid),
    .reoffer          (reoffer[1]),
    .reoffer_drop     (observed[1].reoffer_drop)
  );

  // SRAM PORTS
  // Both copies read the same free data in place of their macros. That holds
  // for the real macros as long as their port inputs are equal in every
  // cycle, which is asserted below, and their contents start equal.
  logic sram_inputs_equal;

  assign sram_inputs_equal = u_gold.report_select == u_gate.report_select
    && u_gold.report_write == u_gate.report_write
    && u_gold.report_address == u_gate.report_address
    && u_gold.report_write_data == u_gate.report_write_data
    && u_gold.report_write_mask == u_gate.report_write_mask
    && u_gold.contract_select == u_gate.contract_select
    && u_gold.contract_write == u_gate.contract_write
    && u_gold.contract_address == u_gate.contract_address
    && u_gold.contract_write_data == u_gate.contract_write_data
    && u_gold.contract_write_mask == u_gate.contract_write_mask;

  // WALK CLOCK
  // Both copies run from one latch and gate, enabled from the original. That
  // is the same as two gates while the enables are equal in every cycle,
  // which is asserted below, and the latches start equal.
  logic walk_latch;
  logic walk_clock;
  logic gate_enable_equal;

  always_latch begin
    if (!clk) begin
      walk_latch = u_gold.walk_clock_enable | test_enable;
    end
  end

  assign walk_clock = clk & walk_latch;
  assign gate_enable_equal = u_gold.walk_clock_enable == u_gate.walk_clock_enable;

  // POWER-UP
  assign start_equal = !rst_n;

  // SLOT 2 AT AN ALLOCATION
  // A resolved slot that still has a write-back to do is the retire slot,
  // so it retires in the same cycle. This is proved on the original context
  // by slot_order.
  assign slot_write_safe = !(u_gold.walk_emit && u_gold.slot_busy[2] && u_gold.slot_resolved[2]
    && u_gold.slot_write[2]) || u_gold.retire_pointer[TAG_BITS-1:0] == TAG_BITS'(2);

  // INDUCTION INVARIANT
  // Every register is the same in both copies, except that the write-back
  // flag of slot 2 may differ while the slot is not both taken and resolved.
  logic slot_write_equal;

  assign slot_write_equal = u_gold.slot_write[1:0] == u_gate.slot_write[1:0]
    && u_gold.slot_write[15:3] == u_gate.slot_write[15:3]
    && (u_gold.slot_write[2] == u_gate.slot_write[2] || !(u_gold.slot_busy[2] && u_gold.slot_resolved[2]));

  assign state_equal = gate_enable_equal && sram_inputs_equal
    && u_gold.clearing == u_gate.clearing
    && u_gold.clear_address == u_gate.clear_address
    && u_gold.credits == u_gate.credits
    && u_gold.walk_state == u_gate.walk_state
    && u_gold.walk_index == u_gate.walk_index
    && u_gold.walk_offset == u_gate.walk_offset
    && u_gold.walk_handled == u_gate.walk_handled
    && u_gold.start_index == u_gate.start_index
    && u_gold.poll_walk == u_gate.poll_walk
    && u_gold.drain_count == u_gate.drain_count
    && u_gold.min_grant_operand == u_gate.min_grant_operand
    && u_gold.c1_valid == u_gate.c1_valid
    && u_gold.c1_index == u_gate.c1_index
    && u_gold.c2_valid == u_gate.c2_valid
    && u_gold.c2_index == u_gate.c2_index
    && u_gold.surplus_operand == u_gate.surplus_operand
    && u_gold.c3_valid == u_gate.c3_valid
    && u_gold.c3_index == u_gate.c3_index
    && u_gold.c3_onu == u_gate.c3_onu
    && u_gold.c3_low_product == u_gate.c3_low_product
    && u_gold.c3_high_product == u_gate.c3_high_product
    && u_gold.c3_base == u_gate.c3_base
    && u_gold.c3_limit == u_gate.c3_limit
    && u_gold.c3_skip == u_gate.c3_skip
    && u_gold.c3_poll == u_gate.c3_poll
    && u_gold.c4_valid == u_gate.c4_valid
    && u_gold.c4_index == u_gate.c4_index
    && u_gold.c4_onu == u_gate.c4_onu
    && u_gold.c4_share == u_gate.c4_share
    && u_gold.c4_base == u_gate.c4_base
    && u_gold.c4_limit == u_gate.c4_limit
    && u_gold.c4_limit_gap == u_gate.c4_limit_gap
    && u_gold.c4_floor_gap == u_gate.c4_floor_gap
    && u_gold.c4_limit_low == u_gate.c4_limit_low
    && u_gold.c4_skip == u_gate.c4_skip
    && u_gold.c4_poll == u_gate.c4_poll
    && u_gold.candidate_valid == u_gate.candidate_valid
    && u_gold.candidate == u_gate.candidate
    && u_gold.first_valid == u_gate.first_valid
    && u_gold.first_live == u_gate.first_live
    && u_gold.first_tag == u_gate.first_tag
    && u_gold.first_accepted == u_gate.first_accepted
    && u_gold.first_placed == u_gate.first_placed
    && u_gold.first_room == u_gate.first_room
    && u_gold.first_overhead == u_gate.first_overhead
    && u_gold.first_profile == u_gate.first_profile
    && u_gold.second_valid == u_gate.second_valid
    && u_gold.second_live == u_gate.second_live
    && u_gold.second_final == u_gate.second_final
    && u_gold.second_tag == u_gate.second_tag
    && u_gold.second_size == u_gate.second_size
    && u_gold.second_overhead == u_gate.second_overhead
    && u_gold.second_profile == u_gate.second_profile
    && (!u_gold.first_live || u_gold.first_valid)
    && (!u_gold.second_live || u_gold.second_valid)
    && u_gold.reoffer_valid == u_gate.reoffer_valid
    && u_gold.reoffer_drop == u_gate.reoffer_drop
    && u_gold.reoffer == u_gate.reoffer
    && u_gold.alloc_pointer == u_gate.alloc_pointer
    && u_gold.pending_pointer == u_gate.pending_pointer
    && u_gold.retire_pointer == u_gate.retire_pointer
    && u_gold.settling == u_gate.settling
    && u_gold.slot_index == u_gate.slot_index
    && u_gold.slot_onu == u_gate.slot_onu
    && u_gold.slot_size == u_gate.slot_size
    && u_gold.slot_busy == u_gate.slot_busy
    && u_gold.slot_poll == u_gate.slot_poll
    && u_gold.slot_reoffered == u_gate.slot_reoffered
    && u_gold.slot_resolved == u_gate.slot_resolved
    && slot_write_equal
    && u_gold.walk_idle_state == u_gate.walk_idle_state
    && u_gold.ring_select == u_gate.ring_select
    && u_gold.ring_request == u_gate.ring_request
    && u_gold.ring_report_waited == u_gate.ring_report_waited
    && u_gold.ring_read_first == u_gate.ring_read_first
    && u_gold.ring_read_contract_first == u_gate.ring_read_contract_first
    && u_gold.ring_read_data == u_gate.ring_read_data
    && u_gold.ring_read_contract == u_gate.ring_read_contract
    && u_gold.table_rvalid == u_gate.table_rvalid
    && u_gold.table_rdata == u_gate.table_rdata;

  // OUTPUTS
  assign outputs_equal = sram_inputs_equal && gate_enable_equal && observed[0] == observed[1]
    && reoffer[0] == reoffer[1];

endmodule
