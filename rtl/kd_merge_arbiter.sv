// Merge arbiter: places one tenant offer a cycle on the upstream timeline.
module kd_merge_arbiter
  import kd_pkg::*;
#(
  parameter int TENANTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       frame_sync,
  input  logic                       report_hold,
  input  logic [15:0]                frame_words,
  input  logic [15:0]                min_grant,
  input  logic [7:0]                 burst_limit,
  input  logic [15:0]                cycle_budget,
  input  logic [7:0]                 poll_interval,
  input  logic [15:0]                slice_words [TENANTS],
  input  logic [13:0]                alloc_base [TENANTS],

  output logic                       map_start,
  output logic                       poll_map,
  output logic                       map_close,
  input  logic                       walk_idle [TENANTS],

  input  logic                       head_valid,
  input  logic [$clog2(TENANTS)-1:0] head_tenant,
  input  offer_t                     head,
  output logic                       head_pop [TENANTS],
  input  logic                       reoffer_valid [TENANTS],
  input  offer_t                     reoffer [TENANTS],
  input  logic                       reoffer_drop [TENANTS],
  output logic                       outcome_valid [TENANTS],
  output outcome_t                   outcome,

  output logic                       grant_valid,
  output grant_t                     grant,
  input  logic                       builder_hold,

  output logic                       missed_frame,
  output logic                       overrun,
  output logic                       map_closed,
  output logic [15:0]                map_cycles,
  output logic [15:0]                map_entries
);

  localparam int TENANT_BITS = $clog2(TENANTS);
  localparam int COUNT_BITS = $clog2(HEAD_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] QUEUE_FULL = COUNT_BITS'(HEAD_DEPTH);
  localparam logic [9:0] MAP_ENTRY_LIMIT = 10'd512;

  typedef logic [TENANT_BITS-1:0] tenant_t;

  typedef struct packed {
    offer_t      offer;
    logic [16:0] opening_cost;  // size plus overhead, formed at load
  } head_entry_t;

  // INPUT REGISTERS
  logic frame_sync_q;
  logic report_hold_q;
  logic [TENANTS-1:0] walk_idle_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_q <= 1'b0;
      report_hold_q <= 1'b1;
      for (int t = 0; t < TENANTS; t++) begin
        walk_idle_q[t] <= 1'b0;
      end
    end else begin
      frame_sync_q <= frame_sync;
      report_hold_q <= report_hold;
      for (int t = 0; t < TENANTS; t++) begin
        walk_idle_q[t] <= walk_idle[t];
      end
    end
  end

  // MAP LIFE CYCLE
  logic        map_open;
  logic        start_pending;
  logic [7:0]  poll_phase;
  logic [1:0]  settle_count;
  logic [15:0] elapsed;       // cycles since frame_sync, one ahead
  logic [15:0] remaining;     // FRAME_WORDS - timeline
  logic [15:0] frame_total;   // FRAME_WORDS taken at map start
  logic [9:0]  entries;
  logic        sync_accepted;
  logic        sync_waiting;
  logic        start_now;
  logic        walks_done;
  logic        close_now;
  logic        placing;

  // The registered walk_idle copies can still show the last map in the first
  // open cycles, so the walks count as done only from the fourth.
  always_comb begin
    sync_accepted = frame_sync_q && !report_hold_q;
    sync_waiting = sync_accepted || start_pending;
    start_now = sync_waiting && !map_open && !map_start;
    walks_done = settle_count == 2'd3;
    for (int t = 0; t < TENANTS; t++) begin
      walks_done = walks_done && walk_idle_q[t];
    end
    close_now = map_open && (sync_waiting || walks_done || entries == MAP_ENTRY_LIMIT
                             || remaining < min_grant || elapsed >= cycle_budget);
    placing = map_open && !close_now && !builder_hold;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_start <= 1'b0;
      map_close <= 1'b0;
      map_open <= 1'b0;
      start_pending <= 1'b0;
      poll_map <= 1'b0;
      poll_phase <= 8'd0;
      settle_count <= 2'd0;
      elapsed <= 16'd0;
    end else begin
      map_start <= start_now;
      map_close <= close_now;
      start_pending <= sync_waiting && !start_now;

      if (map_start) begin
        map_open <= 1'b1;
      end else if (close_now) begin
        map_open <= 1'b0;
      end

      // Poll phase counts maps started since reset
      if (start_now) begin
        poll_map <= poll_interval != 8'd0 && poll_phase == 8'd0;
        if ({1'b0, poll_phase} + 9'd1 >= {1'b0, poll_interval}) begin
          poll_phase <= 8'd0;
        end else begin
          poll_phase <= poll_phase + 8'd1;
        end
      end

      if (map_start) begin
        settle_count <= 2'd0;
      end else if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end

      // The registered sync is one cycle late, and the count leads by one
      if (sync_accepted) begin
        elapsed <= 16'd3;
      end else if (elapsed != 16'hFFFF) begin
        elapsed <= elapsed + 16'd1;
      end
    end
  end

  // TENANT STATE
  head_entry_t           queue [TENANTS][HEAD_DEPTH];
  logic [COUNT_BITS-1:0] queued [TENANTS];
  logic [15:0]           credit [TENANTS];
  logic [TENANTS-1:0]    waiting;              // rejected, re-offer or drop to come
  logic [TENANTS-1:0]    reoffered;            // queue[t][0] holds the re-offer

  // LAST PLACED GRANT
  logic [7:0] last_onu;
  logic       last_valid;
  tenant_t    last_tenant;
  logic [7:0] run_length;
  logic       stay_allowed;
  tenant_t    rotate_last;

  // COST AND FIT PER TENANT
  // Every tenant forms both cost forms against its credit and the frame
  // before the pick, so the pick only selects and no adder follows it.
  head_entry_t front [TENANTS];
  logic        same_onu [TENANTS];
  logic [17:0] credit_open_left [TENANTS];
  logic [16:0] credit_join_left [TENANTS];
  logic [17:0] remaining_open_left [TENANTS];
  logic [16:0] remaining_join_left [TENANTS];
  logic        fits [TENANTS];
  logic [15:0] credit_left [TENANTS];
  logic [15:0] remaining_left [TENANTS];
  logic        ready [TENANTS];

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      front[t] = queue[t][0];
      same_onu[t] = last_valid && front[t].offer.candidate.onu == last_onu;
      credit_open_left[t] = {2'b00, credit[t]} - {1'b0, front[t].opening_cost};
      credit_join_left[t] = {1'b0, credit[t]} - {1'b0, front[t].offer.candidate.size};
      remaining_open_left[t] = {2'b00, remaining} - {1'b0, front[t].opening_cost};
      remaining_join_left[t] = {1'b0, remaining} - {1'b0, front[t].offer.candidate.size};
      if (same_onu[t]) begin
        fits[t] = !credit_join_left[t][16] && !remaining_join_left[t][16];
        credit_left[t] = credit_join_left[t][15:0];
        remaining_left[t] = remaining_join_left[t][15:0];
      end else begin
        fits[t] = !credit_open_left[t][17] && !remaining_open_left[t][17];
        credit_left[t] = credit_open_left[t][15:0];
        remaining_left[t] = remaining_open_left[t][15:0];
      end
      ready[t] = queued[t] != '0 && !waiting[t];
    end
  end

  // PICK
  logic    found_after;
  logic    found_before;
  tenant_t pick_after;
  tenant_t pick_before;
  logic    stay;
  tenant_t pick;
  logic    decide;
  logic    accept;
  logic    continuing;
  logic    longer_allowed;

  always_comb begin
    found_after = 1'b0;
    found_before = 1'b0;
    pick_after = '0;
    pick_before = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (ready[t] && !found_after && tenant_t'(t) > rotate_last) begin
        found_after = 1'b1;
        pick_after = tenant_t'(t);
      end
      if (ready[t] && !found_before && tenant_t'(t) <= rotate_last) begin
        found_before = 1'b1;
        pick_before = tenant_t'(t);
      end
    end

    stay = stay_allowed && ready[last_tenant] && same_onu[last_tenant];
    if (stay) begin
      pick = last_tenant;
    end else if (found_after) begin
      pick = pick_after;
    end else begin
      pick = pick_before;
    end

    decide = placing && (found_after || found_before);
    accept = decide && fits[pick];
    continuing = last_valid && pick == last_tenant;
    longer_allowed = {1'b0, run_length} + 9'd1 < {1'b0, burst_limit};
  end

  // DECISION REGISTERS
  logic        decided;
  tenant_t     decided_tenant;
  logic        decided_accept;
  logic        decided_reoffer;
  logic        decided_opening;  // new ONU with a non-zero overhead
  offer_t      decided_offer;
  logic [15:0] decided_credit;
  logic [15:0] decided_remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd0;
      frame_total <= 16'd0;
      entries <= 10'd0;
      last_onu <= 8'd0;
      last_valid <= 1'b0;
      last_tenant <= '0;
      run_length <= 8'd0;
      stay_allowed <= 1'b0;
      rotate_last <= '0;
      decided <= 1'b0;
      decided_tenant <= '0;
      decided_accept <= 1'b0;
      decided_reoffer <= 1'b0;
      decided_opening <= 1'b0;
      decided_offer <= '0;
      decided_credit <= 16'd0;
      decided_remaining <= 16'd0;
    end else begin
      if (map_start) begin
        remaining <= frame_words;
        frame_total <= frame_words;
        entries <= 10'd0;
        last_valid <= 1'b0;
        run_length <= 8'd0;
        stay_allowed <= 1'b0;
      end else if (accept) begin
        remaining <= remaining_left[pick];
        entries <= entries + 10'd1;
        last_onu <= front[pick].offer.candidate.onu;
        last_valid <= 1'b1;
        last_tenant <= pick;
        if (continuing) begin
          if (run_length != 8'hFF) begin
            run_length <= run_length + 8'd1;
          end
          stay_allowed <= longer_allowed;
        end else begin
          run_length <= 8'd1;
          stay_allowed <= burst_limit > 8'd1;
        end
      end

      if (decide) begin
        rotate_last <= pick;
      end

      decided <= decide;
      if (decide) begin
        decided_tenant <= pick;
        decided_accept <= accept;
        decided_reoffer <= reoffered[pick];
        decided_opening <= !same_onu[pick] && front[pick].offer.overhead != 9'd0;
        decided_offer <= front[pick].offer;
        decided_credit <= credit[pick];
        decided_remaining <= remaining;
      end
    end
  end

  // OUTCOME AND GRANT
  logic [15:0] timeline;
  logic [15:0] start_time;
  logic [15:0] room_limit;
  logic [15:0] room;
  logic        final_reject;
  logic [13:0] alloc_id;

  always_comb begin
    timeline = frame_total - decided_remaining;
    if (decided_opening) begin
      start_time = timeline + {7'd0, decided_offer.overhead};
    end else begin
      start_time = 16'hFFFF;
    end

    if (decided_credit < decided_remaining) begin
      room_limit = decided_credit;
    end else begin
      room_limit = decided_remaining;
    end
    if (decided_reoffer || room_limit <= {7'd0, decided_offer.overhead}) begin
      room = 16'd0;
    end else begin
      room = room_limit - {7'd0, decided_offer.overhead};
    end

    // A rejected re-offer is dropped by the context with no answer, while a
    // first reject is always answered by a re-offer or a drop.
    final_reject = decided && !decided_accept && decided_reoffer;
    alloc_id = alloc_base[decided_tenant] + {6'd0, decided_offer.candidate.index};
  end

  // HEAD QUEUES
  // A rejected offer keeps its queue slot, and its head credit, until its
  // re-offer overwrites the slot or the candidate is dropped.
  head_entry_t incoming;
  head_entry_t revised [TENANTS];
  logic        load [TENANTS];
  logic        revise [TENANTS];
  logic        drop [TENANTS];
  logic        pop [TENANTS];
  head_entry_t queue_next [TENANTS][HEAD_DEPTH];

  always_comb begin
    incoming.offer = head;
    incoming.opening_cost = {1'b0, head.candidate.size} + {8'd0, head.overhead};
    for (int t = 0; t < TENANTS; t++) begin
      revised[t].offer = reoffer[t];
      revised[t].opening_cost = {1'b0, reoffer[t].candidate.size} + {8'd0, reoffer[t].overhead};
      load[t] = map_open && head_valid && head_tenant == tenant_t'(t);
      revise[t] = map_open && reoffer_valid[t];
      drop[t] = map_open && reoffer_drop[t];
      pop[t] = (accept && pick == tenant_t'(t))
               || (final_reject && decided_tenant == tenant_t'(t))
               || drop[t];
      for (int i = 0; i < HEAD_DEPTH; i++) begin
        queue_next[t][i] = queue[t][i];
        if (pop[t] && i + 1 < HEAD_DEPTH) begin
          queue_next[t][i] = queue[t][i + 1];
        end
        if (load[t] && COUNT_BITS'(i) == queued[t] - COUNT_BITS'(pop[t])) begin
          queue_next[t][i] = incoming;
        end
      end
      if (revise[t]) begin
        queue_next[t][0] = revised[t];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
          queue[t][i] <= '0;
        end
        queued[t] <= '0;
        credit[t] <= 16'd0;
        waiting[t] <= 1'b0;
        reoffered[t] <= 1'b0;
      end
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        for (int i = 0; i < HEAD_DEPTH; i++) begin
          queue[t][i] <= queue_next[t][i];
        end

        // Flush at the close
        if (map_close) begin
          queued[t] <= '0;
          waiting[t] <= 1'b0;
          reoffered[t] <= 1'b0;
        end else begin
          queued[t] <= queued[t] + COUNT_BITS'(load[t]) - COUNT_BITS'(pop[t]);
          if (decide && !accept && pick == tenant_t'(t)) begin
            waiting[t] <= 1'b1;
          end else if (pop[t] || revise[t]) begin
            waiting[t] <= 1'b0;
          end
          if (revise[t]) begin
            reoffered[t] <= 1'b1;
          end else if (pop[t]) begin
            reoffered[t] <= 1'b0;
          end
        end

        if (map_start) begin
          credit[t] <= slice_words[t];
        end else if (accept && pick == tenant_t'(t)) begin
          credit[t] <= credit_left[t];
        end
      end
    end
  end

  // OUTPUT REGISTERS
  logic [13:0] granted_alloc_id;
  logic [15:0] granted_start;
  logic [15:0] granted_size;
  logic [1:0]  granted_profile;

  assign grant = '{
    alloc_id:   granted_alloc_id,
    dbru:       1'b1,
    ploamu:     1'b0,
    start_time: granted_start,
    grant_size: granted_size,
    fwi:        1'b0,
    profile:    granted_profile
  };

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        outcome_valid[t] <= 1'b0;
        head_pop[t] <= 1'b0;
      end
      outcome <= '0;
      grant_valid <= 1'b0;
      granted_alloc_id <= 14'd0;
      granted_start <= 16'd0;
      granted_size <= 16'd0;
      granted_profile <= 2'd0;
      missed_frame <= 1'b0;
      overrun <= 1'b0;
      map_closed <= 1'b0;
      map_cycles <= 16'd0;
      map_entries <= 16'd0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        outcome_valid[t] <= decided && decided_tenant == tenant_t'(t);
        head_pop[t] <= pop[t];
      end

      if (decided) begin
        outcome.tag <= decided_offer.candidate.tag;
        outcome.accepted <= decided_accept;
        outcome.placed <= decided_accept ? decided_offer.candidate.size : 16'd0;
        outcome.room <= decided_accept ? 16'd0 : room;
        outcome.overhead <= decided_offer.overhead;
        outcome.profile <= decided_offer.profile;
      end

      grant_valid <= decided && decided_accept;
      if (decided && decided_accept) begin
        granted_alloc_id <= alloc_id;
        granted_start <= start_time;
        granted_size <= decided_offer.candidate.size;
        granted_profile <= decided_offer.profile;
      end

      // Status pulses
      missed_frame <= frame_sync_q && report_hold_q;
      overrun <= close_now && sync_waiting;
      map_closed <= close_now;
      if (close_now) begin
        map_cycles <= elapsed;
        map_entries <= {6'd0, entries};
      end
    end
  end

  // ASSERTIONS
  // The checks sample rst_n only to disable themselves, which the linter
  // reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */
  // The re-offer check looks back from the sixth cycle after the outcome.
  logic reoffer_needed [TENANTS];
  logic reoffer_answered [TENANTS];

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      reoffer_needed[t] = decided && !decided_accept && !decided_reoffer
                          && decided_tenant == tenant_t'(t);
      reoffer_answered[t] = reoffer_valid[t] || reoffer_drop[t] || map_close;
    end
  end

  for (genvar t = 0; t < TENANTS; t++) begin : check_gen
    head_never_loaded_full: assert property (
      @(posedge clk) disable iff (!rst_n)
      load[t] |-> queued[t] != QUEUE_FULL
    );

    reoffer_within_six: assert property (
      @(posedge clk) disable iff (!rst_n)
      $past(reoffer_needed[t], 7)
      |-> reoffer_answered[t] || $past(reoffer_answered[t], 1) || $past(reoffer_answered[t], 2)
          || $past(reoffer_answered[t], 3) || $past(reoffer_answered[t], 4)
          || $past(reoffer_answered[t], 5) || $past(reoffer_answered[t], 6)
    );
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
