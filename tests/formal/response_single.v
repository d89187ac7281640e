module response_single_top (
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
  wire       start_reset;
  wire       response_offered;
  wire       response_seen_empty;
  wire       helpers_hold;
  wire       handshake_holds;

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

  response_single_node u_node (
    .ring_clock            (ring_clock),
    .ring_rst_n            (ring_rst_n),
    .ring_in               (ring_in),
    .ring_in_frame         (ring_in_frame),
    .clk                   (clk),
    .rst_n                 (rst_n),
    .events                (events),
    .map_figures           (map_figures),
    .table_ready           (table_ready),
    .table_rvalid          (table_rvalid),
    .table_rdata           (table_rdata),
    .step                  (1'b1),
    .core_reset_clk_edges  (core_reset_clk_edges),
    .core_reset_ring_edges (core_reset_ring_edges),
    .ring_reset_clk_edges  (ring_reset_clk_edges),
    .ring_reset_ring_edges (ring_reset_ring_edges),
    .last_rst_n            (last_rst_n),
    .last_ring_rst_n       (last_ring_rst_n),
    .clk_edges_seen        (clk_edges_seen),
    .start_reset           (start_reset),
    .response_offered      (response_offered),
    .response_seen_empty   (response_seen_empty),
    .helpers_hold          (helpers_hold),
    .handshake_holds       (handshake_holds)
  );

  always @* begin
    if ($initstate) assume (start_reset);
    response_push: cover (response_offered);
    single_response: assert (!response_offered || response_seen_empty);
`ifndef FREE_TIMING
    helpers: assert (helpers_hold);
    handshake: assert (handshake_holds);
`endif
  end
endmodule
