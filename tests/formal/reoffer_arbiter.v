module reoffer_arbiter_top (
  input          clk,
  input          rst_n,
  input          frame_sync,
  input          report_hold,
  input   [15:0] frame_words,
  input   [15:0] min_grant,
  input   [7:0]  burst_limit,
  input   [15:0] cycle_budget,
  input   [7:0]  poll_interval,
  input  [111:0] slice_bus,
  input   [97:0] alloc_bus,
  input   [6:0]  walk_idle_bus,
  input          head_valid,
  input   [2:0]  head_tenant,
  input   [46:0] head,
  input   [6:0]  reoffer_valid_bus,
  input  [328:0] gold_reoffer_bus,
  input  [328:0] gate_reoffer_bus,
  input   [6:0]  reoffer_drop_bus,
  input          builder_hold
);
  wire reoffer_held;
  wire state_equal;
  wire outputs_equal;

  reoffer_arbiter_pair u_pair (
    .clk               (clk),
    .rst_n             (rst_n),
    .frame_sync        (frame_sync),
    .report_hold       (report_hold),
    .frame_words       (frame_words),
    .min_grant         (min_grant),
    .burst_limit       (burst_limit),
    .cycle_budget      (cycle_budget),
    .poll_interval     (poll_interval),
    .slice_bus         (slice_bus),
    .alloc_bus         (alloc_bus),
    .walk_idle_bus     (walk_idle_bus),
    .head_valid        (head_valid),
    .head_tenant       (head_tenant),
    .head              (head),
    .reoffer_valid_bus (reoffer_valid_bus),
    .gold_reoffer_bus  (gold_reoffer_bus),
    .gate_reoffer_bus  (gate_reoffer_bus),
    .reoffer_drop_bus  (reoffer_drop_bus),
    .builder_hold      (builder_hold),
    .reoffer_held      (reoffer_held),
    .state_equal       (state_equal),
    .outputs_equal     (outputs_equal)
  );

  always @* begin
    if ($initstate) assume (!rst_n);
    assume (reoffer_held);
    assert (outputs_equal);
`ifdef INVARIANT
    assert (state_equal);
`endif
  end
endmodule
