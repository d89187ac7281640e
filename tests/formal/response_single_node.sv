// Ring node and configuration registers with the response FIFO state and its invariants brought out.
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
  input  logic        step,                   // high in every model step
  input  logic [4:0]  core_reset_clk_edges,
  input  logic [2:0]  core_reset_ring_edges,
  input  logic [4:0]  ring_reset_clk_edges,
  input  logic [2:0]  ring_reset_ring_edges,
  input  logic        last_rst_n,
  input  logic        last_ring_rst_n,
  input  logic [1:0]  clk_edges_seen,
  output logic        start_reset,
  output logic        response_offered,
  output logic        response_seen_empty,
  output logic        helpers_hold,
  output logic        handshake_holds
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

  // HANDSHAKE
  logic       ring_down;
  logic       ring_cleared;
  logic       ring_ack;
  logic [1:0] ring_first_stage;  // core_down and core_ack
  logic       ring_sees_core_down;
  logic       ring_sees_core_ack;
  logic       ring_up;
  logic       ring_clear;
  logic       core_down;
  logic       core_cleared;
  logic       core_ack;
  logic [1:0] core_first_stage;  // ring_down and ring_ack
  logic       core_sees_ring_down;
  logic       core_sees_ring_ack;
  logic       core_up;
  logic       core_clear;

  assign ring_down = u_ring.ring_down;
  assign ring_cleared = u_ring.ring_cleared;
  assign ring_ack = u_ring.ring_ack;
  assign ring_first_stage = u_ring.u_ring_handshake_sync.sync_stage[0];
  assign ring_sees_core_down = u_ring.ring_sees_core_down;
  assign ring_sees_core_ack = u_ring.ring_sees_core_ack;
  assign ring_up = u_ring.ring_up;
  assign ring_clear = u_ring.ring_clear;
  assign core_down = u_ring.core_down;
  assign core_cleared = u_ring.core_cleared;
  assign core_ack = u_ring.core_ack;
  assign core_first_stage = u_ring.u_core_handshake_sync.sync_stage[0];
  assign core_sees_ring_down = u_ring.core_sees_ring_down;
  assign core_sees_ring_ack = u_ring.core_sees_ring_ack;
  assign core_up = u_ring.core_up;
  assign core_clear = u_ring.core_clear;

  // POINTERS
  // The seen arrays hold the two synchronizer stages, index 1 being the one in use.
  logic [1:0] response_write;
  logic [1:0] response_write_gray;
  logic [1:0] response_read;
  logic [1:0] response_read_gray;
  logic [1:0] response_read_seen [2];   // core side
  logic [1:0] response_write_seen [2];  // ring side
  logic [2:0] request_write;
  logic [2:0] request_write_gray;
  logic [2:0] request_read;
  logic [2:0] request_read_gray;
  logic [2:0] request_write_seen [2];   // core side
  logic [2:0] request_read_seen [2];    // ring side

  assign response_write = u_ring.u_response_fifo.write_binary;
  assign response_write_gray = u_ring.u_response_fifo.write_gray;
  assign response_read = u_ring.u_response_fifo.read_binary;
  assign response_read_gray = u_ring.u_response_fifo.read_gray;
  assign response_read_seen = u_ring.u_response_fifo.u_read_gray_sync.sync_stage;
  assign response_write_seen = u_ring.u_response_fifo.u_write_gray_sync.sync_stage;
  assign request_write = u_ring.u_request_fifo.write_binary;
  assign request_write_gray = u_ring.u_request_fifo.write_gray;
  assign request_read = u_ring.u_request_fifo.read_binary;
  assign request_read_gray = u_ring.u_request_fifo.read_gray;
  assign request_write_seen = u_ring.u_request_fifo.u_write_gray_sync.sync_stage;
  assign request_read_seen = u_ring.u_request_fifo.u_read_gray_sync.sync_stage;

  function automatic logic [1:0] response_position(logic [1:0] gray);
    return {gray[1], ^gray};
  endfunction

  function automatic logic [2:0] request_position(logic [2:0] gray);
    return {gray[2], ^gray[2:1], ^gray};
  endfunction

  // first <= middle <= last, going round the pointer range, within span
  function automatic logic response_ordered(logic [1:0] first, logic [1:0] middle, logic [1:0] last, int span);
    return 32'(2'(middle - first)) + 32'(2'(last - middle)) <= span;
  endfunction

  function automatic logic request_ordered(logic [2:0] first, logic [2:0] middle, logic [2:0] last, int span);
    return 32'(3'(middle - first)) + 32'(3'(last - middle)) <= span;
  endfunction

  logic core_pointers_zero;
  logic ring_pointers_zero;

  assign core_pointers_zero = response_write == 2'd0 && response_write_gray == 2'd0
    && request_read == 3'd0 && request_read_gray == 3'd0;
  assign ring_pointers_zero = response_read == 2'd0 && response_read_gray == 2'd0
    && request_write == 3'd0 && request_write_gray == 3'd0;

  // READ TOKENS
  // A read is one token from its push into the request FIFO until the ring
  // side collects its result: a read word in the request FIFO, a read taken by
  // the registers and not stale, a response word, or the holding register.
  logic       live_read;
  logic [2:0] queued;
  logic [2:0] seen_queued [2];
  logic [2:0] reads_queued;
  logic       read_in_view [2];
  logic [1:0] responses_queued;
  logic [2:0] tokens;

  assign live_read = u_ring.read_taken && !u_ring.response_stale;
  assign queued = request_write - request_read;
  assign seen_queued[0] = request_position(request_write_seen[0]) - request_read;
  assign seen_queued[1] = request_position(request_write_seen[1]) - request_read;

  always_comb begin
    reads_queued = 3'd0;
    read_in_view[0] = 1'b0;
    read_in_view[1] = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!config_request_t'(u_ring.u_request_fifo.storage[2'(request_read + 3'(k))]).write) begin
        if (3'(k) < queued) reads_queued = reads_queued + 3'd1;
        if (3'(k) < seen_queued[0]) read_in_view[0] = 1'b1;
        if (3'(k) < seen_queued[1]) read_in_view[1] = 1'b1;
      end
    end
  end

  assign responses_queued = response_write - response_read;
  assign tokens = reads_queued + 3'(live_read) + 3'(responses_queued) + 3'(u_ring.holding_full);

  // PROOF STATE
  // These registers only watch the design. They are clocked in every model
  // step and sample the design's values of that step, as its own flops do.
  logic pointers_match = 1'b0;       // both sides' pointers from the same clear
  logic core_pointers_set = 1'b0;    // cleared once since power-up
  logic ring_pointers_set = 1'b0;
  logic ring_quiet = 1'b0;           // ring side not up since its last clear
  logic [1:0] core_fresh = 2'b00;    // stage sampled since the ring side last moved its pointers by a clear
  logic [1:0] ring_fresh = 2'b00;
  logic [1:0] core_current = 2'b00;  // stage sampled since the ring reset began
  logic [1:0] ring_current = 2'b00;

  logic       core_clears;
  logic       ring_clears;
  logic       core_clears_moved;
  logic       ring_clears_moved;
  logic       ring_start;
  logic       core_start;
  logic [1:0] core_view_fresh;
  logic [1:0] ring_view_fresh;
  logic [1:0] core_sample_current;
  logic [1:0] ring_sample_current;

  assign core_clears = clk && rst_n && core_clear;
  assign ring_clears = ring_clock && ring_rst_n && ring_clear;
  assign core_clears_moved = core_clears && !core_pointers_zero;
  assign ring_clears_moved = ring_clears && !ring_pointers_zero;
  assign ring_start = !ring_rst_n && last_ring_rst_n;
  assign core_start = !rst_n && last_rst_n;

  // Stages clear at once with their reset, as the synchronizers do.
  assign core_view_fresh = core_fresh & {2{rst_n}};
  assign ring_view_fresh = ring_fresh & {2{ring_rst_n}};
  assign core_sample_current = core_current & {2{rst_n && !ring_start}};
  assign ring_sample_current = ring_current & {2{ring_rst_n && !core_start}};

  always_ff @(posedge step) begin
    core_pointers_set <= core_pointers_set || core_clears;
    ring_pointers_set <= ring_pointers_set || ring_clears;

    // A core clear that moves no pointer keeps the match. The core side can
    // still see the ring side down after that side has come up and pushed.
    if (core_clears && ring_clears) begin
      pointers_match <= 1'b1;
    end else if (ring_clears) begin
      pointers_match <= core_pointers_zero;
    end else if (core_clears_moved) begin
      pointers_match <= ring_pointers_zero;
    end else if (core_clears) begin
      pointers_match <= pointers_match || ring_pointers_zero;
    end

    if (ring_clears) begin
      ring_quiet <= 1'b1;
    end else if (ring_clock && ring_rst_n && ring_up) begin
      ring_quiet <= 1'b0;
    end

    if (!rst_n) begin
      core_fresh <= 2'b00;
    end else if (clk) begin
      core_fresh[0] <= ring_pointers_set && !ring_clears_moved;
      core_fresh[1] <= core_view_fresh[0] && !ring_clears_moved && !core_clears_moved;
    end else if (ring_clears_moved) begin
      core_fresh <= 2'b00;
    end

    if (!ring_rst_n) begin
      ring_fresh <= 2'b00;
    end else if (ring_clock) begin
      ring_fresh[0] <= core_pointers_set && !core_clears_moved;
      ring_fresh[1] <= ring_view_fresh[0] && !core_clears_moved && !ring_clears_moved;
    end else if (core_clears_moved) begin
      ring_fresh <= 2'b00;
    end

    if (!rst_n) begin
      core_current <= 2'b00;
    end else if (clk) begin
      core_current <= {core_sample_current[0], 1'b1};
    end else if (ring_start) begin
      core_current <= 2'b00;
    end

    if (!ring_rst_n) begin
      ring_current <= 2'b00;
    end else if (ring_clock) begin
      ring_current <= {ring_sample_current[0], 1'b1};
    end else if (core_start) begin
      ring_current <= 2'b00;
    end
  end

  // HANDSHAKE CLAUSES
  // Generated by response_handshake.py from every reachable state of a model
  // of the handshake.
`include "response_handshake.svh"

  assign handshake_holds = &handshake_clause;

  // HELPER INVARIANTS
  logic [2:0] state;
  logic       current_write;
  logic [3:0] in_index;

  assign state = 3'(u_config.state);
  assign current_write = u_config.current.write;
  assign in_index = u_ring.in_index;

  // registers
  logic state_valid;
  logic read_taken_state;
  logic read_states;
  logic stale_taken;
  logic core_down_idle;

  assign state_valid = state <= 3'd4;
  assign read_taken_state = u_ring.read_taken == (state != 3'd0 && !current_write);
  assign read_states = !(state == 3'd3 || state == 3'd4) || !current_write;
  assign stale_taken = !u_ring.response_stale || u_ring.read_taken;
  assign core_down_idle = !core_down || (!u_ring.read_taken && state == 3'd0);

  // ring frame
  logic index_range;
  logic queue_index;
  logic queue_pending;
  logic queue_one;
  logic give_queue;
  logic give_pending;
  logic down_idle;
  logic ack_idle;

  assign index_range = in_index <= 4'd11;
  assign queue_index = !u_ring.queue_read || in_index != 4'd1;
  assign queue_pending = !(u_ring.queue_read && in_index != 4'd0) || !u_ring.read_pending;
  assign queue_one = !(u_ring.queue_read && u_ring.queue_write);
  assign give_queue = !(u_ring.give_result && (u_ring.queue_read || u_ring.queue_write));
  assign give_pending = !(u_ring.give_result && u_ring.read_pending) || u_ring.holding_full;
  assign down_idle = !ring_down || (!u_ring.read_pending && !u_ring.holding_full);
  assign ack_idle = !ring_ack || (!u_ring.read_pending && !u_ring.holding_full);

  // pointers
  logic core_gray;
  logic ring_gray;
  logic match_gray;
  logic core_up_match;
  logic ring_up_match;
  logic core_up_fresh;
  logic ring_up_fresh;
  logic response_order;
  logic request_order;
  logic ack_core_zero;
  logic sees_down_zero;

  assign core_gray = !core_pointers_set || (response_write_gray == (response_write ^ (response_write >> 1))
    && request_read_gray == (request_read ^ (request_read >> 1)));
  assign ring_gray = !ring_pointers_set || (response_read_gray == (response_read ^ (response_read >> 1))
    && request_write_gray == (request_write ^ (request_write >> 1)));
  assign match_gray = !pointers_match || (response_write_gray == (response_write ^ (response_write >> 1))
    && request_read_gray == (request_read ^ (request_read >> 1))
    && response_read_gray == (response_read ^ (response_read >> 1))
    && request_write_gray == (request_write ^ (request_write >> 1)));
  assign core_up_match = !core_up || pointers_match;
  assign ring_up_match = !ring_up || pointers_match;
  assign core_up_fresh = !core_up || &core_view_fresh;
  assign ring_up_fresh = !ring_up || &ring_view_fresh;
  assign response_order = !pointers_match || response_ordered(response_read, response_read, response_write, 1);
  assign request_order = !pointers_match || request_ordered(request_read, request_read, request_write, 4);
  assign ack_core_zero = !(pointers_match && ring_ack) || core_pointers_zero;
  assign sees_down_zero = !(pointers_match && ring_sees_core_down && !core_down) || core_pointers_zero;

  // synchronizer stages against the pointers they sample
  logic [1:0] core_response_view;
  logic [1:0] core_request_view;
  logic [1:0] ring_response_view;
  logic [1:0] ring_request_view;
  logic [1:0] core_response_match;
  logic [1:0] core_request_match;
  logic [1:0] ring_response_match;
  logic [1:0] ring_request_match;
  logic [1:0] core_stage_down;
  logic [1:0] core_stage_ack;
  logic [1:0] ring_stage_down;
  logic [1:0] ring_stage_ack;

  assign core_response_view[0] = !core_view_fresh[0]
    || response_ordered(response_position(response_read_seen[0]), response_read, response_read, 1);
  assign core_response_view[1] = !core_view_fresh[1]
    || (response_ordered(response_position(response_read_seen[1]), response_read, response_read, 1)
    && (!core_view_fresh[0] || response_ordered(response_position(response_read_seen[1]),
      response_position(response_read_seen[0]), response_read, 1)));
  assign core_request_view[0] = !core_view_fresh[0]
    || request_ordered(request_position(request_write_seen[0]), request_write, request_write, 4);
  assign core_request_view[1] = !core_view_fresh[1]
    || (request_ordered(request_position(request_write_seen[1]), request_write, request_write, 4)
    && (!core_view_fresh[0] || request_ordered(request_position(request_write_seen[1]),
      request_position(request_write_seen[0]), request_write, 4)));
  assign ring_response_view[0] = !ring_view_fresh[0]
    || response_ordered(response_position(response_write_seen[0]), response_write, response_write, 1);
  assign ring_response_view[1] = !ring_view_fresh[1]
    || (response_ordered(response_position(response_write_seen[1]), response_write, response_write, 1)
    && (!ring_view_fresh[0] || response_ordered(response_position(response_write_seen[1]),
      response_position(response_write_seen[0]), response_write, 1)));
  assign ring_request_view[0] = !ring_view_fresh[0]
    || request_ordered(request_position(request_read_seen[0]), request_read, request_read, 4);
  assign ring_request_view[1] = !ring_view_fresh[1]
    || (request_ordered(request_position(request_read_seen[1]), request_read, request_read, 4)
    && (!ring_view_fresh[0] || request_ordered(request_position(request_read_seen[1]),
      request_position(request_read_seen[0]), request_read, 4)));

  assign core_response_match[0] = !(pointers_match && core_view_fresh[0])
    || response_ordered(response_position(response_read_seen[0]), response_read, response_write, 1);
  assign core_response_match[1] = !(pointers_match && core_view_fresh[1])
    || (response_ordered(response_position(response_read_seen[1]), response_read, response_write, 1)
    && (!core_view_fresh[0] || response_ordered(response_position(response_read_seen[1]),
      response_position(response_read_seen[0]), response_read, 1)));
  assign core_request_match[0] = !(pointers_match && core_view_fresh[0])
    || request_ordered(request_read, request_position(request_write_seen[0]), request_write, 4);
  assign core_request_match[1] = !(pointers_match && core_view_fresh[1])
    || (request_ordered(request_read, request_position(request_write_seen[1]), request_write, 4)
    && (!core_view_fresh[0] || request_ordered(request_position(request_write_seen[1]),
      request_position(request_write_seen[0]), request_write, 4)));
  assign ring_response_match[0] = !(pointers_match && ring_view_fresh[0])
    || response_ordered(response_read, response_position(response_write_seen[0]), response_write, 1);
  assign ring_response_match[1] = !(pointers_match && ring_view_fresh[1])
    || (response_ordered(response_read, response_position(response_write_seen[1]), response_write, 1)
    && (!ring_view_fresh[0] || response_ordered(response_position(response_write_seen[1]),
      response_position(response_write_seen[0]), response_write, 1)));
  assign ring_request_match[0] = !(pointers_match && ring_view_fresh[0])
    || request_ordered(request_position(request_read_seen[0]), request_read, request_write, 4);
  assign ring_request_match[1] = !(pointers_match && ring_view_fresh[1])
    || (request_ordered(request_position(request_read_seen[1]), request_read, request_write, 4)
    && (!ring_view_fresh[0] || request_ordered(request_position(request_read_seen[1]),
      request_position(request_read_seen[0]), request_read, 4)));

  // A stage that sampled the other side stopped, in its current reset or
  // acknowledge, holds exactly that side's pointers.
  for (genvar s = 0; s < 2; s++) begin : stage_gen
    logic core_down_sample;
    logic core_ack_sample;
    logic ring_down_sample;
    logic ring_ack_sample;

    assign core_down_sample = s == 0 ? core_first_stage[1] : core_sees_ring_down;
    assign core_ack_sample = s == 0 ? core_first_stage[0] : core_sees_ring_ack;
    assign ring_down_sample = s == 0 ? ring_first_stage[1] : ring_sees_core_down;
    assign ring_ack_sample = s == 0 ? ring_first_stage[0] : ring_sees_core_ack;

    assign core_stage_down[s] = !(core_down_sample && ring_down && core_sample_current[s] && core_view_fresh[s])
      || (request_write_seen[s] == request_write_gray && response_read_seen[s] == response_read_gray);
    assign core_stage_ack[s] = !(core_ack_sample && ring_ack && core_sample_current[s] && core_view_fresh[s])
      || (request_write_seen[s] == request_write_gray && response_read_seen[s] == response_read_gray);
    assign ring_stage_down[s] = !(ring_down_sample && core_down && ring_sample_current[s] && ring_view_fresh[s])
      || (response_write_seen[s] == response_write_gray && request_read_seen[s] == request_read_gray);
    assign ring_stage_ack[s] = !(ring_ack_sample && core_ack && ring_sample_current[s] && ring_view_fresh[s])
      || (response_write_seen[s] == response_write_gray && request_read_seen[s] == request_read_gray);
  end

  // read tokens
  logic tokens_one;
  logic tokens_pending;
  logic tokens_core_down;
  logic quiet_no_read;
  logic quiet_no_tokens;
  logic live_read_up;
  logic taken_ring_side;
  logic [1:0] read_seen;
  logic live_read_seen;

  assign tokens_one = !pointers_match || tokens <= 3'd1;
  assign tokens_pending = !(pointers_match && ring_up && !core_down) || tokens == 3'(u_ring.read_pending);
  assign tokens_core_down = !(pointers_match && ring_up) || tokens <= 3'(u_ring.read_pending);
  assign quiet_no_read = !ring_quiet || (!live_read && !u_ring.read_pending && !u_ring.holding_full);
  assign quiet_no_tokens = !(ring_quiet && pointers_match) || tokens == 3'd0;
  assign live_read_up = !live_read || (!core_down && !core_ack);
  assign taken_ring_side = !u_ring.read_taken || (!ring_ack && !ring_sees_core_down && !ring_first_stage[1]);

  // A core stage that shows a read word was sampled after the ring side
  // popped the response before it, so it already holds the final read pointer.
  assign read_seen[0] = !(pointers_match && core_view_fresh[0] && read_in_view[0])
    || response_read_seen[0] == response_read_gray;
  assign read_seen[1] = !(pointers_match && core_view_fresh[1] && read_in_view[1])
    || response_read_seen[1] == response_read_gray;
  assign live_read_seen = !(pointers_match && &core_view_fresh && live_read && !core_sees_ring_down)
    || (response_read_seen[0] == response_read_gray && response_read_seen[1] == response_read_gray);

  assign helpers_hold = state_valid && read_taken_state && read_states && stale_taken && core_down_idle
    && index_range && queue_index && queue_pending && queue_one && give_queue && give_pending
    && down_idle && ack_idle
    && core_gray && ring_gray && match_gray && core_up_match && ring_up_match && core_up_fresh
    && ring_up_fresh && response_order && request_order && ack_core_zero && sees_down_zero
    && &core_response_view && &core_request_view && &ring_response_view && &ring_request_view
    && &core_response_match && &core_request_match && &ring_response_match && &ring_request_match
    && &core_stage_down && &core_stage_ack && &ring_stage_down && &ring_stage_ack
    && tokens_one && tokens_pending && tokens_core_down && quiet_no_read && quiet_no_tokens
    && live_read_up && taken_ring_side && &read_seen && live_read_seen;

endmodule
