module mbist_armed_top (
  input         mbist_clock,
  input         rst_n,
  input         mbist_enable,
  input  [12:0] mbist_bus,
  input  [63:0] read_data
);
  wire start_reset;
  wire read_clean;
  wire outputs_equal;
  wire state_equal;

  mbist_armed_pair u_pair (
    .mbist_clock   (mbist_clock),
    .rst_n         (rst_n),
    .mbist_enable  (mbist_enable),
    .mbist_bus     (mbist_bus),
    .read_data     (read_data),
    .start_reset   (start_reset),
    .read_clean    (read_clean),
    .outputs_equal (outputs_equal),
    .state_equal   (state_equal)
  );

  always @* begin
    if ($initstate) assume (start_reset);
`ifndef FAULTY_MACRO
    assume (read_clean);
`endif
    assert (outputs_equal);
`ifdef INVARIANT
    assert (state_equal);
`endif
  end
endmodule
