module response_sync_top (
  input        ring_clock,
  input        ring_rst_n,
  input  [7:0] ring_in,
  input        ring_in_frame,
  input        clk,
  input        rst_n,
  input  [5:0] events,
  input [31:0] map_figures,
  input  [7:0] table_ready,
  input  [7:0] table_rvalid,
  input [63:0] table_rdata
);
  wire start_equal;
  wire outputs_equal;

  response_sync_pair u_pair (
    .ring_clock    (ring_clock),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_in_frame (ring_in_frame),
    .clk           (clk),
    .rst_n         (rst_n),
    .events        (events),
    .map_figures   (map_figures),
    .table_ready   (table_ready),
    .table_rvalid  (table_rvalid),
    .table_rdata   (table_rdata),
    .start_equal   (start_equal),
    .outputs_equal (outputs_equal)
  );

  always @* begin
    // Power-up: both resets asserted, unreset FIFO state the same in both copies
    if ($initstate) assume (start_equal);
    assert (outputs_equal);
  end
endmodule
