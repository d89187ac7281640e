// Ring node and configuration registers beside a copy whose response FIFO
// synchronizer inverts bit 1 of the read pointer.
module response_sync_pair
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
  output logic        start_equal,
  output logic        gold_offered,
  output logic        gold_seen_empty,
  output logic        registers_equal,
  output logic        outputs_equal
);

  // CONFIGURATION SIDE INPUTS
  // The table ports of the tenants and of the burst table are left free, and
  // every tenant gets the same read data bus.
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

  // COPIES
  typedef struct packed {
    logic [7:0]  ring_out;
    logic        ring_out_frame;
    logic [15:0] frame_words;
    logic [15:0] min_grant;
    logic [7:0]  burst_limit;
    logic [15:0] cycle_budget;
    logic [7:0]  poll_interval;
    logic        burst_table_valid;
    table_request_t burst_table_request;
  } observed_t;

  observed_t      observed [2];
  logic [15:0]    slice_words [2][TENANTS];
  logic [15:0]    surplus [2][TENANTS];
  logic [13:0]    alloc_base [2][TENANTS];
  logic           context_valid [2][TENANTS];
  table_select_t  context_select [2][TENANTS];
  table_request_t context_request [2][TENANTS];

  logic            request_valid [2];
  config_request_t request [2];
  logic            request_pop [2];
  logic            response_valid [2];
  logic [63:0]     response_data [2];
  logic            response_ready [2];

  kd_ring_node u_gold_ring (
    .ring_clock, .ring_rst_n, .ring_in, .ring_in_frame,
    .ring_out       (observed[0].ring_out),
    .ring_out_frame (observed[0].ring_out_frame),
    .clk, .rst_n,
    .request_valid  (request_valid[0]),
    .request        (request[0]),
    .request_pop    (request_pop[0]),
    .response_valid (response_valid[0]),
    .response_data  (response_data[0]),
    .response_ready (response_ready[0])
  );

  kd_ring_node_mutant u_gate_ring (
    .ring_clock, .ring_rst_n, .ring_in, .ring_in_frame,
    .ring_out       (observed[1].ring_out),
    .ring_out_frame (observed[1].ring_out_frame),
    .clk, .rst_n,
    .request_valid  (request_valid[1]),
    .request        (request[1]),
    .request_pop    (request_pop[1]),
    .response_valid (response_valid[1]),
    .response_data  (response_data[1]),
    .response_ready (response_ready[1])
  );

  kd_config_regs #(
    .TENANTS (TENANTS)
  ) u_gold_config (
    .clk, .rst_n,
    .request_valid         (request_valid[0]),
    .request               (request[0]),
    .request_pop           (request_pop[0]),
    .response_valid        (response_valid[0]),
    .response_data         (response_data[0]),
    .response_ready        (response_ready[0]),
    .frame_words           (observed[0].frame_words),
    .min_grant             (observed[0].min_grant),
    .burst_limit           (observed[0].burst_limit),
    .cycle_budget          (observed[0].cycle_budget),
    .poll_interval         (observed[0].poll_interval),
    .slice_words           (slice_words[0]),
    .surplus               (surplus[0]),
    .alloc_base            (alloc_base[0]),
    .missed_frame          (events[0]),
    .overrun               (events[1]),
    .report_dropped        (events[2]),
    .map_closed            (events[3]),
    .map_cycles            (map_figures[15:0]),
    .map_entries           (map_figures[31:16]),
    .context_table_valid   (context_valid[0]),
    .context_table_select  (context_select[0]),
    .context_table_request (context_request[0]),
    .context_table_ready   (context_ready),
    .context_table_rvalid  (context_rvalid),
    .context_table_rdata   (context_rdata),
    .burst_table_valid     (observed[0].burst_table_valid),
    .burst_table_request   (observed[0].burst_table_request),
    .burst_table_ready     (table_ready[TENANTS]),
    .burst_table_rvalid    (table_rvalid[TENANTS]),
    .burst_table_rdata     (table_rdata)
  );

  kd_config_regs_mutant #(
    .TENANTS (TENANTS)
  ) u_gate_config (
    .clk, .rst_n,
    .request_valid         (request_valid[1]),
    .request               (request[1]),
    .request_pop           (request_pop[1]),
    .response_valid        (response_valid[1]),
    .response_data         (response_data[1]),
    .response_ready        (response_ready[1]),
    .frame_words           (observed[1].frame_words),
    .min_grant             (observed[1].min_grant),
    .burst_limit           (observed[1].burst_limit),
    .cycle_budget          (observed[1].cycle_budget),
    .poll_interval         (observed[1].poll_interval),
    .slice_words           (slice_words[1]),
    .surplus               (surplus[1]),
    .alloc_base            (alloc_base[1]),
    .missed_frame          (events[0]),
    .overrun               (events[1]),
    .report_dropped        (events[2]),
    .map_closed            (events[3]),
    .map_cycles            (map_figures[15:0]),
    .map_entries           (map_figures[31:16]),
    .context_table_valid   (context_valid[1]),
    .context_table_select  (context_select[1]),
    .context_table_request (context_request[1]),
    .context_table_ready   (context_ready),
    .context_table_rvalid  (context_rvalid),
    .context_table_rdata   (context_rdata),
    .burst_table_valid     (observed[1].burst_table_valid),
    .burst_table_request   (observed[1].burst_table_request),
    .burst_table_ready     (table_ready[TENANTS]),
    .burst_table_rvalid    (table_rvalid[TENANTS]),
    .burst_table_rdata     (table_rdata)
  );

  // POWER-UP
  // Both sides start in reset. The FIFO pointers and words have no reset, so
  // they start from the same unknown values in both copies.
  assign start_equal = !ring_rst_n && !rst_n
    && u_gold_ring.u_request_fifo.write_binary == u_gate_ring.u_request_fifo.write_binary
    && u_gold_ring.u_request_fifo.write_gray == u_gate_ring.u_request_fifo.write_gray
    && u_gold_ring.u_request_fifo.read_binary == u_gate_ring.u_request_fifo.read_binary
    && u_gold_ring.u_request_fifo.read_gray == u_gate_ring.u_request_fifo.read_gray
    && u_gold_ring.u_request_fifo.storage == u_gate_ring.u_request_fifo.storage
    && u_gold_ring.u_response_fifo.write_binary == u_gate_ring.u_response_fifo.write_binary
    && u_gold_ring.u_response_fifo.write_gray == u_gate_ring.u_response_fifo.write_gray
    && u_gold_ring.u_response_fifo.read_binary == u_gate_ring.u_response_fifo.read_binary
    && u_gold_ring.u_response_fifo.read_gray == u_gate_ring.u_response_fifo.read_gray
    && u_gold_ring.u_response_fifo.storage == u_gate_ring.u_response_fifo.storage;

  // GOLD COPY AT A PUSH
  assign gold_offered = response_valid[0] && !u_gold_ring.response_stale && u_gold_ring.core_up;
  assign gold_seen_empty = u_gold_ring.u_response_fifo.write_gray == u_gold_ring.u_response_fifo.read_gray_seen;

  // REGISTERS
  // Every register is the same in both copies, except the mutated stage,
  // which may also differ in bit 1 alone.
  logic [1:0] gold_read_seen;
  logic [1:0] gate_read_seen;
  logic       ring_equal;
  logic       config_equal;

  assign gold_read_seen = u_gold_ring.u_response_fifo.u_read_gray_sync.sync_stage[1];
  assign gate_read_seen = u_gate_ring.u_response_fifo.u_read_gray_sync.sync_stage[1];

  always_comb begin
    ring_equal = u_gold_ring.addressed == u_gate_ring.addressed
      && u_gold_ring.core_ack == u_gate_ring.core_ack
      && u_gold_ring.core_cleared == u_gate_ring.core_cleared
      && u_gold_ring.core_down == u_gate_ring.core_down
      && u_gold_ring.frame_address == u_gate_ring.frame_address
      && u_gold_ring.frame_data == u_gate_ring.frame_data
      && u_gold_ring.give_result == u_gate_ring.give_result
      && u_gold_ring.holding == u_gate_ring.holding
      && u_gold_ring.holding_full == u_gate_ring.holding_full
      && u_gold_ring.in_byte == u_gate_ring.in_byte
      && u_gold_ring.in_frame == u_gate_ring.in_frame
      && u_gold_ring.in_index == u_gate_ring.in_index
      && u_gold_ring.in_sync == u_gate_ring.in_sync
      && u_gold_ring.queue_read == u_gate_ring.queue_read
      && u_gold_ring.queue_write == u_gate_ring.queue_write
      && u_gold_ring.read_pending == u_gate_ring.read_pending
      && u_gold_ring.read_taken == u_gate_ring.read_taken
      && u_gold_ring.response_stale == u_gate_ring.response_stale
      && u_gold_ring.ring_ack == u_gate_ring.ring_ack
      && u_gold_ring.ring_cleared == u_gate_ring.ring_cleared
      && u_gold_ring.ring_down == u_gate_ring.ring_down
      && u_gold_ring.ring_out == u_gate_ring.ring_out
      && u_gold_ring.ring_out_frame == u_gate_ring.ring_out_frame
      && u_gold_ring.u_request_fifo.write_binary == u_gate_ring.u_request_fifo.write_binary
      && u_gold_ring.u_request_fifo.write_gray == u_gate_ring.u_request_fifo.write_gray
      && u_gold_ring.u_request_fifo.read_binary == u_gate_ring.u_request_fifo.read_binary
      && u_gold_ring.u_request_fifo.read_gray == u_gate_ring.u_request_fifo.read_gray
      && u_gold_ring.u_response_fifo.write_binary == u_gate_ring.u_response_fifo.write_binary
      && u_gold_ring.u_response_fifo.write_gray == u_gate_ring.u_response_fifo.write_gray
      && u_gold_ring.u_response_fifo.read_binary == u_gate_ring.u_response_fifo.read_binary
      && u_gold_ring.u_response_fifo.read_gray == u_gate_ring.u_response_fifo.read_gray
      && u_gold_ring.u_response_fifo.u_read_gray_sync.sync_stage[0] == u_gate_ring.u_response_fifo.u_read_gray_sync.sync_stage[0]
      && (gate_read_seen == gold_read_seen || gate_read_seen == (gold_read_seen ^ 2'b10));
    for (int s = 0; s < 2; s++) begin
      ring_equal = ring_equal
        && u_gold_ring.u_ring_handshake_sync.sync_stage[s] == u_gate_ring.u_ring_handshake_sync.sync_stage[s]
        && u_gold_ring.u_core_handshake_sync.sync_stage[s] == u_gate_ring.u_core_handshake_sync.sync_stage[s]
        && u_gold_ring.u_request_fifo.u_write_gray_sync.sync_stage[s] == u_gate_ring.u_request_fifo.u_write_gray_sync.sync_stage[s]
        && u_gold_ring.u_request_fifo.u_read_gray_sync.sync_stage[s] == u_gate_ring.u_request_fifo.u_read_gray_sync.sync_stage[s]
        && u_gold_ring.u_response_fifo.u_write_gray_sync.sync_stage[s] == u_gate_ring.u_response_fifo.u_write_gray_sync.sync_stage[s]
        && u_gold_ring.u_response_fifo.storage[s] == u_gate_ring.u_response_fifo.storage[s];
    end
    for (int k = 0; k < 4; k++) begin
      ring_equal = ring_equal && u_gold_ring.u_request_fifo.storage[k] == u_gate_ring.u_request_fifo.storage[k];
    end
  end

  always_comb begin
    config_equal = u_gold_config.state == u_gate_config.state
      && u_gold_config.current == u_gate_config.current
      && u_gold_config.result == u_gate_config.result
      && u_gold_config.burst_hot == u_gate_config.burst_hot
      && u_gold_config.burst_limit == u_gate_config.burst_limit
      && u_gold_config.burst_valid == u_gate_config.burst_valid
      && u_gold_config.cycle_budget == u_gate_config.cycle_budget
      && u_gold_config.frame_words == u_gate_config.frame_words
      && u_gold_config.last_map_cycles == u_gate_config.last_map_cycles
      && u_gold_config.last_map_entries == u_gate_config.last_map_entries
      && u_gold_config.map_closed_seen == u_gate_config.map_closed_seen
      && u_gold_config.map_cycles_seen == u_gate_config.map_cycles_seen
      && u_gold_config.map_entries_seen == u_gate_config.map_entries_seen
      && u_gold_config.maps == u_gate_config.maps
      && u_gold_config.max_map_cycles == u_gate_config.max_map_cycles
      && u_gold_config.min_grant == u_gate_config.min_grant
      && u_gold_config.missed_frame_seen == u_gate_config.missed_frame_seen
      && u_gold_config.missed_frames == u_gate_config.missed_frames
      && u_gold_config.overrun_seen == u_gate_config.overrun_seen
      && u_gold_config.overruns == u_gate_config.overruns
      && u_gold_config.poll_interval == u_gate_config.poll_interval
      && u_gold_config.report_dropped_seen == u_gate_config.report_dropped_seen
      && u_gold_config.reports_dropped == u_gate_config.reports_dropped
      && u_gold_config.table_request == u_gate_config.table_request
      && u_gold_config.table_select == u_gate_config.table_select;
    for (int t = 0; t < TENANTS; t++) begin
      config_equal = config_equal
        && u_gold_config.alloc_base[t] == u_gate_config.alloc_base[t]
        && u_gold_config.context_valid[t] == u_gate_config.context_valid[t]
        && u_gold_config.slice_words[t] == u_gate_config.slice_words[t]
        && u_gold_config.surplus[t] == u_gate_config.surplus[t]
        && u_gold_config.table_hot[t] == u_gate_config.table_hot[t];
    end
  end

  assign registers_equal = ring_equal && config_equal;

  // OUTPUTS
  always_comb begin
    outputs_equal = observed[0] == observed[1];
    for (int t = 0; t < TENANTS; t++) begin
      outputs_equal = outputs_equal && slice_words[0][t] == slice_words[1][t]
        && surplus[0][t] == surplus[1][t] && alloc_base[0][t] == alloc_base[1][t]
        && context_valid[0][t] == context_valid[1][t] && context_select[0][t] == context_select[1][t]
        && context_request[0][t] == context_request[1][t];
    end
  end

endmodule
