module response_environment (
  input            clk,
  input            ring_clock,
  input            rst_n,
  input            ring_rst_n,
  output reg       last_rst_n,
  output reg       last_ring_rst_n,
  output reg [4:0] core_reset_clk_edges,
  output reg [2:0] core_reset_ring_edges,
  output reg [4:0] ring_reset_clk_edges,
  output reg [2:0] ring_reset_ring_edges,
  output reg [1:0] clk_edges_seen
);
  initial begin
    last_rst_n = 1'b0;
    last_ring_rst_n = 1'b0;
    core_reset_clk_edges = 5'd0;
    core_reset_ring_edges = 3'd0;
    ring_reset_clk_edges = 5'd0;
    ring_reset_ring_edges = 3'd0;
    clk_edges_seen = 2'd0;
  end

  // EDGE COUNTS
  always @($global_clock) begin
    last_rst_n <= rst_n;
    last_ring_rst_n <= ring_rst_n;
    core_reset_clk_edges <= rst_n ? 5'd0 : core_reset_clk_edges + (clk && core_reset_clk_edges != 5'd16);
    core_reset_ring_edges <= rst_n ? 3'd0 : core_reset_ring_edges + (ring_clock && core_reset_ring_edges != 3'd4);
    ring_reset_clk_edges <= ring_rst_n ? 5'd0 : ring_reset_clk_edges + (clk && ring_reset_clk_edges != 5'd16);
    ring_reset_ring_edges <= ring_rst_n ? 3'd0 : ring_reset_ring_edges + (ring_clock && ring_reset_ring_edges != 3'd4);
    clk_edges_seen <= ring_clock ? 2'd0 : clk_edges_seen + (clk && clk_edges_seen != 2'd3);
  end

  always @* begin
    // Every step holds an edge. A step without one could change only inputs
    // and resets, which act as if changed at the next edge.
    assume (clk || ring_clock);

`ifndef FREE_TIMING
    // Periods of 8 ns and 32 ns put at least three clk edges between two
    // ring_clock edges, never on the same instant.
    if (ring_clock) assume (clk_edges_seen == 2'd3 && !clk);

    // Least reset low times: 16 clk and 4 ring_clock edges for either reset
    if (rst_n && !last_rst_n) assume (core_reset_clk_edges == 5'd16 && core_reset_ring_edges == 3'd4);
    if (ring_rst_n && !last_ring_rst_n) assume (ring_reset_clk_edges == 5'd16 && ring_reset_ring_edges == 3'd4);
`endif

    edge_counts: assert (core_reset_clk_edges <= 5'd16 && core_reset_ring_edges <= 3'd4
      && ring_reset_clk_edges <= 5'd16 && ring_reset_ring_edges <= 3'd4
      && (!last_rst_n || (core_reset_clk_edges == 5'd0 && core_reset_ring_edges == 3'd0))
      && (!last_ring_rst_n || (ring_reset_clk_edges == 5'd0 && ring_reset_ring_edges == 3'd0)));

    // While both resets are low, the one asserted first has seen at least
    // as many edges of either clock.
    reset_overlap: assert (rst_n || ring_rst_n
      || (ring_reset_clk_edges >= core_reset_clk_edges && ring_reset_ring_edges >= core_reset_ring_edges)
      || (ring_reset_clk_edges <= core_reset_clk_edges && ring_reset_ring_edges <= core_reset_ring_edges));
  end
endmodule
