// Ring node beside its copy whose ring_ack flop has no reset.
module ring_ack_reset_pair
  import kd_pkg::*;
(
  input  logic        ring_clock,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  input  logic        ring_in_frame,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request_pop,
  input  logic        response_valid,
  input  logic [63:0] response_data,
  output logic        start_equal,
  output logic        state_equal,
  output logic        outputs_equal
);

  logic [7:0]      gold_ring_out, gate_ring_out;
  logic            gold_ring_out_frame, gate_ring_out_frame;
  logic            gold_request_valid, gate_request_valid;
  config_request_t gold_request, gate_request;
  logic            gold_response_ready, gate_response_ready;

  kd_ring_node u_gold (
    .ring_clock, .ring_rst_n, .ring_in, .ring_in_frame,
    .ring_out       (gold_ring_out),
    .ring_out_frame (gold_ring_out_frame),
    .clk, .rst_n,
    .request_valid  (gold_request_valid),
    .request        (gold_request),
    .request_pop, .response_valid, .response_data,
    .response_ready (gold_response_ready)
  );

  kd_ring_node_mutant u_gate (
    .ring_clock, .ring_rst_n, .ring_in, .ring_in_frame,
    .ring_out       (gate_ring_out),
    .ring_out_frame (gate_ring_out_frame),
    .clk, .rst_n,
    .request_valid  (gate_request_valid),
    .request        (gate_request),
    .request_pop, .response_valid, .response_data,
    .response_ready (gate_response_ready)
  );

  // POWER-UP
  // Both sides start in reset. The FIFO pointers and words have no reset, so
  // they start from the same unknown values in both copies.
  logic fifo_equal;

  assign fifo_equal =
    u_gold.u_request_fifo.write_binary == u_gate.u_request_fifo.write_binary
    && u_gold.u_request_fifo.write_gray == u_gate.u_request_fifo.write_gray
    && u_gold.u_request_fifo.read_binary == u_gate.u_request_fifo.read_binary
    && u_gold.u_request_fifo.read_gray == u_gate.u_request_fifo.read_gray
    && u_gold.u_request_fifo.storage == u_gate.u_request_fifo.storage
    && u_gold.u_response_fifo.write_binary == u_gate.u_response_fifo.write_binary
    && u_gold.u_response_fifo.write_gray == u_gate.u_response_fifo.write_gray
    && u_gold.u_response_fifo.read_binary == u_gate.u_response_fifo.read_binary
    && u_gold.u_response_fifo.read_gray == u_gate.u_response_fifo.read_gray
    && u_gold.u_response_fifo.storage == u_gate.u_response_fifo.storage;

  assign start_equal = !ring_rst_n && !rst_n && fifo_equal;

  // INDUCTION INVARIANT
  // The copies differ in ring_ack, and in its copies in the core side
  // synchronizer, only while ring_down is high beside it.
  logic core_sync_equal [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      core_sync_equal[s] = u_gold.u_core_handshake_sync.sync_stage[s][1] == u_gate.u_core_handshake_sync.sync_stage[s][1]
        && (u_gold.u_core_handshake_sync.sync_stage[s][0] == u_gate.u_core_handshake_sync.sync_stage[s][0]
            || u_gold.u_core_handshake_sync.sync_stage[s][1]);
    end
  end

  assign state_equal = fifo_equal
    && u_gold.u_ring_handshake_sync.sync_stage == u_gate.u_ring_handshake_sync.sync_stage
    && core_sync_equal[0] && core_sync_equal[1]
    && u_gold.u_request_fifo.u_read_gray_sync.sync_stage == u_gate.u_request_fifo.u_read_gray_sync.sync_stage
    && u_gold.u_request_fifo.u_write_gray_sync.sync_stage == u_gate.u_request_fifo.u_write_gray_sync.sync_stage
    && u_gold.u_response_fifo.u_read_gray_sync.sync_stage == u_gate.u_response_fifo.u_read_gray_sync.sync_stage
    && u_gold.u_response_fifo.u_write_gray_sync.sync_stage == u_gate.u_response_fifo.u_write_gray_sync.sync_stage
    && u_gold.ring_down == u_gate.ring_down
    && u_gold.ring_cleared == u_gate.ring_cleared
    && (u_gold.ring_ack == u_gate.ring_ack || u_gold.ring_down)
    && u_gold.core_down == u_gate.core_down
    && u_gold.core_cleared == u_gate.core_cleared
    && u_gold.core_ack == u_gate.core_ack
    && u_gold.read_taken == u_gate.read_taken
    && u_gold.response_stale == u_gate.response_stale
    && u_gold.in_sync == u_gate.in_sync
    && u_gold.in_byte == u_gate.in_byte
    && u_gold.in_frame == u_gate.in_frame
    && u_gold.in_index == u_gate.in_index
    && u_gold.addressed == u_gate.addressed
    && u_gold.queue_write == u_gate.queue_write
    && u_gold.queue_read == u_gate.queue_read
    && u_gold.give_result == u_gate.give_result
    && u_gold.frame_address == u_gate.frame_address
    && u_gold.frame_data == u_gate.frame_data
    && u_gold.holding == u_gate.holding
    && u_gold.holding_full == u_gate.holding_full
    && u_gold.read_pending == u_gate.read_pending
    && u_gold.ring_out == u_gate.ring_out
    && u_gold.ring_out_frame == u_gate.ring_out_frame;

  // OUTPUTS
  assign outputs_equal = gold_ring_out == gate_ring_out
    && gold_ring_out_frame == gate_ring_out_frame
    && gold_request_valid == gate_request_valid
    && gold_request == gate_request
    && gold_response_ready == gate_response_ready;

endmodule
