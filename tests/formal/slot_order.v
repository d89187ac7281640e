module slot_order_top (
  input         clk,
  input         rst_n,
  input         test_enable,
  input         mbist_clock,
  input         mbist_enable,
  input  [12:0] mbist_bus,
  input         queue_valid,
  input  [39:0] queue_data,
  input         table_valid,
  input  [1:0]  table_select,
  input  [72:0] table_request,
  input  [15:0] surplus,
  input  [15:0] min_grant,
  input         map_start,
  input         poll_map,
  input         map_close,
  input         candidate_credit,
  input         outcome_valid,
  input  [47:0] outcome,
  input  [31:0] report_read_data,
  input  [63:0] contract_read_data,
  input         report_fail,
  input         contract_fail
);
  wire start_reset;
  wire outcome_in_order;
  wire slot_write_safe;
  wire table_invariant;

  slot_order_node u_node (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .mbist_clock        (mbist_clock),
    .mbist_enable       (mbist_enable),
    .mbist_bus          (mbist_bus),
    .queue_valid        (queue_valid),
    .queue_data         (queue_data),
    .table_valid        (table_valid),
    .table_select       (table_select),
    .table_request      (table_request),
    .surplus            (surplus),
    .min_grant          (min_grant),
    .map_start          (map_start),
    .poll_map           (poll_map),
    .map_close          (map_close),
    .candidate_credit   (candidate_credit),
    .outcome_valid      (outcome_valid),
    .outcome            (outcome),
    .report_read_data   (report_read_data),
    .contract_read_data (contract_read_data),
    .report_fail        (report_fail),
    .contract_fail      (contract_fail),
    .start_reset        (start_reset),
    .outcome_in_order   (outcome_in_order),
    .slot_write_safe    (slot_write_safe),
    .table_invariant    (table_invariant)
  );

  // clk toggles at every step. The context has no other running clock,
  // because its SRAMs are free inputs.
  reg last_clk = 1'b0;

  always @($global_clock) last_clk <= clk;

  always @* begin
    assume (clk != last_clk);
`ifdef FAULT
    // Outcomes in any order, from any state of the induction invariant,
    // because allocations start only 256 cycles after reset
    if ($initstate) assume (table_invariant);
`else
    if ($initstate) assume (start_reset);
    if (outcome_valid) assume (outcome_in_order);
`endif
    assert (slot_write_safe);
`ifdef INVARIANT
    assert (table_invariant);
`endif
  end
endmodule
