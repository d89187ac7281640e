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
  wire start_reset;
  wire response_offered;
  wire response_seen_empty;

  response_single_node u_node (
    .ring_clock          (ring_clock),
    .ring_rst_n          (ring_rst_n),
    .ring_in             (ring_in),
    .ring_in_frame       (ring_in_frame),
    .clk                 (clk),
    .rst_n               (rst_n),
    .events              (events),
    .map_figures         (map_figures),
    .table_ready         (table_ready),
    .table_rvalid        (table_rvalid),
    .table_rdata         (table_rdata),
    .start_reset         (start_reset),
    .response_offered    (response_offered),
    .response_seen_empty (response_seen_empty)
  );

  // Least reset low times of the interface: 4 ring clock and 16 core clock
  // rising edges for either reset
  reg       last_clk = 1'b0;
  reg       last_ring_clock = 1'b0;
  reg       last_rst_n = 1'b0;
  reg       last_ring_rst_n = 1'b0;
  reg [4:0] core_reset_clk_edges = 5'd0;
  reg [2:0] core_reset_ring_edges = 3'd0;
  reg [4:0] ring_reset_clk_edges = 5'd0;
  reg [2:0] ring_reset_ring_edges = 3'd0;
  reg [1:0] clk_edges_seen = 2'd0;
  wire      clk_rise = clk && !last_clk;
  wire      ring_clock_rise = ring_clock && !last_ring_clock;

  always @($global_clock) begin
    last_clk <= clk;
    last_ring_clock <= ring_clock;
    last_rst_n <= rst_n;
    last_ring_rst_n <= ring_rst_n;
    core_reset_clk_edges <= rst_n ? 5'd0 : core_reset_clk_edges + (clk_rise && core_reset_clk_edges != 5'd16);
    core_reset_ring_edges <= rst_n ? 3'd0 : core_reset_ring_edges + (ring_clock_rise && core_reset_ring_edges != 3'd4);
    ring_reset_clk_edges <= ring_rst_n ? 5'd0 : ring_reset_clk_edges + (clk_rise && ring_reset_clk_edges != 5'd16);
    clk_edges_seen <= ring_clock_rise ? 2'd0 : clk_edges_seen + (clk_rise && clk_edges_seen != 2'd3);
    ring_reset_ring_edges <= ring_rst_n ? 3'd0 : ring_reset_ring_edges + (ring_clock_rise && ring_reset_ring_edges != 3'd4);
  end

  always @* begin
    if ($initstate) assume (start_reset);
`ifndef SHORT_RESETS
    // clk runs at four times the ring clock, so a ring clock edge has at
    // least three clk edges since the last one
    if (ring_clock_rise) assume (clk_edges_seen == 2'd3 && !clk_rise);
    if (rst_n && !last_rst_n) assume (core_reset_clk_edges == 5'd16 && core_reset_ring_edges == 3'd4);
    if (ring_rst_n && !last_ring_rst_n) assume (ring_reset_clk_edges == 5'd16 && ring_reset_ring_edges == 3'd4);
`endif
    assert (!response_offered || response_seen_empty);
  end
endmodule
