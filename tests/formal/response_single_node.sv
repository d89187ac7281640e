// Ring node and configuration registers with the response FIFO state brought out.
module response_single_node
  import kd_pkg::*;
#(
  parameter int TENANTS = 7
) (
  input  logic        ring_clock,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  events,       // missed, overrun, dropped, closed, table readies
  input  logic [31:0] map_figures,  // cycles and entries
  input  logic [TENANTS:0] table_ready,
  input  logic [TENANTS:0] table_rvalid,
  input  logic [63:0] table_rdata,
  output logic        start_reset,
  output logic        response_offered,
  output logic        response_seen_empty
);

  // CONFIGURATION SIDE INPUTS
  logic        context_ready [TENANTS];
  logic        context_rvalid [TENANTS];
  logic [63:0] context_rdata [TENANTS];

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      context_ready[t] = table_ready[t];
      context_rvalid[t] = table_rvalid[t];
      context_rdata[t] = table_rdata;
    end
  end

  // RING NODE AND REGISTERS
  logic            request_valid;
  config_request_t request;
  logic            request_pop;
  logic            response_valid;
  logic [63:0]     response_data;
  logic            response_ready;

  logic [7:0]     ring_out;
  logic           ring_out_frame;
  logic [15:0]    frame_words;
  logic [15:0]    min_grant;
  logic [7:0]     burst_limit;
  logic [15:0]    cycle_budget;
  logic [7:0]     poll_interval;
  logic [15:0]    slice_words [TENANTS];
  logic [15:0]    surplus [TENANTS];
  logic [13:0]    alloc_base [TENANTS];
  logic           context_valid [TENANTS];
  table_select_t  context_select [TENANTS];
  table_request_t context_request [TENANTS];
  logic           burst_valid;
  table_request_t burst_request;

  kd_ring_node u_ring (
    .ring_clock, .ring_rst_n, .ring_in, .ring_in_frame, .ring_out, .ring_out_frame,
    .clk, .rst_n, .request_valid, .request, .request_pop,
    .response_valid, .response_data, .response_ready
  );

  kd_config_regs #(
    .TENANTS (TENANTS)
  ) u_config (
    .clk, .rst_n, .request_valid, .request, .request_pop,
    .response_valid, .response_data, .response_ready,
    .frame_words, .min_grant, .burst_limit, .cycle_budget, .poll_interval,
    .slice_words, .surplus, .alloc_base,
    .missed_frame          (events[0]),
    .overrun               (events[1]),
    .report_dropped        (events[2]),
    .map_closed            (events[3]),
    .map_cycles            (map_figures[15:0]),
    .map_entries           (map_figures[31:16]),
    .context_table_valid   (context_valid),
    .context_table_select  (context_select),
    .context_table_request (context_request),
    .context_table_ready   (context_ready),
    .context_table_rvalid  (context_rvalid),
    .context_table_rdata   (context_rdata),
    .burst_table_valid     (burst_valid),
    .burst_table_request   (burst_request),
    .burst_table_ready     (table_ready[TENANTS]),
    .burst_table_rvalid    (table_rvalid[TENANTS]),
    .burst_table_rdata     (table_rdata)
  );

  assign start_reset = !ring_rst_n && !rst_n;

  // RESPONSE FIFO AT A PUSH
  // A response that the ring node may push finds the FIFO empty as the core
  // side sees it, so at most one word is ever in flight.
  assign response_offered = response_valid && !u_ring.response_stale && u_ring.core_up;
  assign response_seen_empty = u_ring.u_response_fifo.write_gray == u_ring.u_response_fifo.read_gray_seen;

endmodule
