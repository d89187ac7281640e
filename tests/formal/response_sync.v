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
  wire       last_rst_n;
  wire       last_ring_rst_n;
  wire [4:0] core_reset_clk_edges;
  wire [2:0] core_reset_ring_edges;
  wire [4:0] ring_reset_clk_edges;
  wire [2:0] ring_reset_ring_edges;
  wire [1:0] clk_edges_seen;
  wire       start_equal;
  wire       gold_offered;
  wire       gold_seen_empty;
  wire       registers_equal;
  wire       outputs_equal;

  response_environment u_environment (
    .clk                   (clk),
    .ring_clock            (ring_clock),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .last_rst_n            (last_rst_n),
    .last_ring_rst_n       (last_ring_rst_n),
    .core_reset_clk_edges  (core_reset_clk_edges),
    .core_reset_ring_edges (core_reset_ring_edges),
    .ring_reset_clk_edges  (ring_reset_clk_edges),
    .ring_reset_ring_edges (ring_reset_ring_edges),
    .clk_edges_seen        (clk_edges_seen)
  );

  response_sync_pair u_pair (
    .ring_clock      (ring_clock),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_in_frame   (ring_in_frame),
    .clk             (clk),
    .rst_n           (rst_n),
    .events          (events),
    .map_figures     (map_figures),
    .table_ready     (table_ready),
    .table_rvalid    (table_rvalid),
    .table_rdata     (table_rdata),
    .start_equal     (start_equal),
    .gold_offered    (gold_offered),
    .gold_seen_empty (gold_seen_empty),
    .registers_equal (registers_equal),
    .outputs_equal   (outputs_equal)
  );

  always @* begin
    // Power-up: both resets asserted, unreset FIFO state the same in both copies
    if ($initstate) assume (start_equal);

    // The invariant that response_single proves on the same inputs
    assume (!gold_offered || gold_seen_empty);

    outputs: assert (outputs_equal);
`ifndef FAULT
    registers: assert (registers_equal);
`endif
  end
endmodule
