module slot_write_top (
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
  wire start_equal;
  wire slot_write_safe;
  wire state_equal;
  wire outputs_equal;

  slot_write_pair u_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .mbist_clock      (mbist_clock),
    .mbist_enable     (mbist_enable),
    .mbist_bus        (mbist_bus),
    .queue_valid      (queue_valid),
    .queue_data       (queue_data),
    .table_valid      (table_valid),
    .table_select     (table_select),
    .table_request    (table_request),
    .surplus          (surplus),
    .min_grant        (min_grant),
    .map_start        (map_start),
    .poll_map         (poll_map),
    .map_close        (map_close),
    .candidate_credit (candidate_credit),
    .outcome_valid    (outcome_valid),
    .outcome          (outcome),
    .report_read_data   (report_read_data),
    .contract_read_data (contract_read_data),
    .report_fail        (report_fail),
    .contract_fail      (contract_fail),
    .start_equal      (start_equal),
    .slot_write_safe  (slot_write_safe),
    .state_equal      (state_equal),
    .outputs_equal    (outputs_equal)
  );

  always @* begin
`ifdef EQUAL_START
    // The table clear after reset takes 256 cycles, so the fault run starts
    // from any pair of equal states, as the induction step does.
    if ($initstate) assume (state_equal);
`else
    if ($initstate) assume (start_equal);
`endif
    assume (slot_write_safe);
    assert (outputs_equal);
`ifdef INVARIANT
    assert (state_equal);
`endif
  end
endmodule
