module ring_ack_reset_top (
  input        ring_clock,
  input        ring_rst_n,
  input  [7:0] ring_in,
  input        ring_in_frame,
  input        clk,
  input        rst_n,
  input        request_pop,
  input        response_valid,
  input [63:0] response_data
);
  wire start_equal;
  wire state_equal;
  wire outputs_equal;

  ring_ack_reset_pair u_pair (
    .ring_clock     (ring_clock),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .clk            (clk),
    .rst_n          (rst_n),
    .request_pop    (request_pop),
    .response_valid (response_valid),
    .response_data  (response_data),
    .start_equal    (start_equal),
    .state_equal    (state_equal),
    .outputs_equal  (outputs_equal)
  );

  always @* begin
    // Power-up: both resets asserted, unreset FIFO state the same in both copies
    if ($initstate) assume (start_equal);
    assert (outputs_equal);
`ifdef INVARIANT
    assert (state_equal);
`endif
  end
endmodule
