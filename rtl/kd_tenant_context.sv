// Allocation walk, candidate table and table ports of one tenant.
module kd_tenant_context
  import kd_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           test_enable,

  input  logic           mbist_clock,
  input  logic           mbist_enable,
  input  mbist_bus_t     mbist_bus,
  output logic           report_fail,
  output logic           contract_fail,

  output logic           clearing,
  input  logic           queue_valid,
  input  report_write_t  queue_data,
  output logic           queue_pop,

  input  logic           table_valid,
  input  table_select_t  table_select,
  input  table_request_t table_request,
  output logic           table_ready,
  output logic           table_rvalid,
  output logic [63:0]    table_rdata,

  input  logic [15:0]    surplus,
  input  logic [15:0]    min_grant,

  input  logic           map_start,
  input  logic           poll_map,
  input  logic           map_close,
  output logic           walk_idle,

  output logic           candidate_valid,
  output candidate_t     candidate,
  input  logic           candidate_credit,

  input  logic           outcome_valid,
  input  outcome_t       outcome,
  output logic           reoffer_valid,
  output offer_t         reoffer,
  output logic           reoffer_drop
);

  localparam int SLOTS = 2 ** TAG_BITS;
  localparam int DRAIN_LIMIT = 8;  // depth of the ingest queue

  typedef enum logic [1:0] {
    WALK_IDLE  = 2'd0,
    WALK_DRAIN = 2'd1,
    WALK_RUN   = 2'd2
  } walk_state_t;

  // SRAM PORT SIGNALS
  logic            report_select;
  logic            report_write;
  logic [7:0]      report_address;
  logic [31:0]     report_write_data;
  logic [31:0]     report_write_mask;
  logic [31:0]     report_read_data;
  report_entry_t   report_read;

  logic            contract_select;
  logic            contract_write;
  logic [7:0]      contract_address;
  logic [63:0]     contract_write_data;
  logic [63:0]     contract_write_mask;
  logic [63:0]     contract_read_data;
  contract_entry_t contract_read;

  assign report_read = report_entry_t'(report_read_data);
  assign contract_read = contract_entry_t'(contract_read_data);

  // TABLE SRAMS
  kd_sram_256x32 u_rpt_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .select       (report_select),
    .write        (report_write),
    .address      (report_address),
    .write_data   (report_write_data),
    .write_mask   (report_write_mask),
    .read_data    (report_read_data),
    .mbist_clock  (mbist_clock),
    .mbist_enable (mbist_enable),
    .mbist_bus    (mbist_bus),
    .fail         (report_fail)
  );

  kd_sram_256x64 u_ctr_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .select       (contract_select),
    .write        (contract_write),
    .address      (contract_address),
    .write_data   (contract_write_data),
    .write_mask   (contract_write_mask),
    .read_data    (contract_read_data),
    .mbist_clock  (mbist_clock),
    .mbist_enable (mbist_enable),
    .mbist_bus    (mbist_bus),
    .fail         (contract_fail)
  );

  // POST-RESET CLEAR
  logic [7:0] clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // WALK AND TABLE STATE
  walk_state_t         walk_state;
  logic                walk_issue;
  logic [7:0]          walk_index;     // next index to read
  logic [8:0]          walk_offset;    // its distance from the start index
  logic [8:0]          walk_handled;   // indices finished at C4
  logic [7:0]          start_index;
  logic                poll_walk;
  logic [3:0]          drain_count;
  logic                settling;
  logic [2:0]          credits;

  logic                c1_valid;
  logic [7:0]          c1_index;
  logic                c2_valid;
  logic [7:0]          c2_index;
  logic                c3_valid;
  logic [7:0]          c3_index;
  logic [7:0]          c3_onu;
  logic [15:0]         c3_low_product;   // bits 23:8 of weight[7:0] * surplus
  logic [23:0]         c3_high_product;  // weight[15:8] * surplus
  logic [16:0]         c3_base;          // assured + deficit
  logic [15:0]         c3_limit;         // min(occupancy, peak)
  logic                c3_skip;
  logic                c3_poll;
  logic                c4_valid;
  logic [7:0]          c4_index;
  logic [7:0]          c4_onu;
  logic [15:0]         c4_share;
  logic [15:0]         c4_base;          // low bits of assured + deficit
  logic [15:0]         c4_limit;
  logic [16:0]         c4_limit_gap;     // limit - base, bit 16 set when negative
  logic [16:0]         c4_floor_gap;     // min_grant - base, bit 16 set when negative
  logic                c4_limit_low;
  logic                c4_skip;
  logic                c4_poll;
  logic [15:0]         surplus_operand;
  logic [15:0]         min_grant_operand;

  logic [15:0]         entitled;
  logic [15:0]         grant;
  logic                grant_wanted;
  logic                grant_possible;
  logic                walk_flush;
  logic                walk_emit;
  logic                walk_resolve;

  logic [7:0]          slot_index [SLOTS];
  logic [7:0]          slot_onu [SLOTS];
  logic [15:0]         slot_size [SLOTS];  // first grant, then the deficit to write back
  logic [SLOTS-1:0]    slot_busy;
  logic [SLOTS-1:0]    slot_poll;
  logic [SLOTS-1:0]    slot_reoffered;
  logic [SLOTS-1:0]    slot_resolved;
  logic [SLOTS-1:0]    slot_write;
  logic [TAG_BITS:0]   alloc_pointer;
  logic [TAG_BITS:0]   pending_pointer;    // oldest slot without an outcome
  logic [TAG_BITS:0]   retire_pointer;
  logic                table_full;
  logic                table_empty;
  logic                table_unresolved;
  logic                settle_done;
  logic                writeback_request;
  logic                writeback_take;
  logic                retire;

  logic                first_valid;
  logic                first_live;
  logic [TAG_BITS-1:0] first_tag;
  logic                first_accepted;
  logic [15:0]         first_placed;
  logic [15:0]         first_room;
  logic [8:0]          first_overhead;
  logic [1:0]          first_profile;
  logic                second_valid;
  logic                second_live;
  logic                second_final;       // accepted, or a rejected re-offer
  logic [TAG_BITS-1:0] second_tag;
  logic [15:0]         second_size;        // deficit when final, else the reduced offer
  logic [8:0]          second_overhead;
  logic [1:0]          second_profile;
  logic                second_offer;
  logic                second_drop;

  // CANDIDATE CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'(CANDIDATE_CREDITS);
    end else if (map_close) begin
      credits <= 3'(CANDIDATE_CREDITS);
    end else begin
      credits <= credits + 3'(candidate_credit) - 3'(walk_emit);
    end
  end

  // MAP AND WALK CONTROL
  // The walk waits for the report entries queued before frame_sync, for the
  // settling of the last map's outcomes and for every deficit write-back of
  // that map, so it never reads a stale report or deficit.
  logic drain_done;
  logic walk_ready;

  always_comb begin
    drain_done = !queue_valid || drain_count == 4'(DRAIN_LIMIT);
    walk_ready = drain_done && !settling && table_empty && !clearing;
    walk_issue = walk_state == WALK_RUN && !walk_offset[8] && credits != 3'd0 && !table_full && !clearing
                 && !writeback_request;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_index <= '0;
      walk_offset <= '0;
      walk_handled <= '0;
      start_index <= '0;
      poll_walk <= 1'b0;
      drain_count <= '0;
    end else begin
      if (map_close) begin
        walk_state <= WALK_IDLE;
        walk_handled <= '0;
        start_index <= start_index + walk_handled[7:0];
      end else if (walk_state == WALK_DRAIN && walk_ready) begin
        walk_state <= WALK_RUN;
        walk_index <= start_index;
        walk_offset <= '0;
      end else if (walk_flush) begin
        walk_index <= c4_index;
        walk_offset <= walk_handled;
      end else if (walk_issue) begin
        walk_index <= walk_index + 8'd1;
        walk_offset <= walk_offset + 9'd1;
      end

      if (walk_resolve && !map_close) begin
        walk_handled <= walk_handled + 9'd1;
      end

      if (walk_state == WALK_DRAIN && queue_pop && drain_count != 4'(DRAIN_LIMIT)) begin
        drain_count <= drain_count + 4'd1;
      end

      // A first unresolved candidate found at the settle comes before the
      // point where the walk stopped, so it overrides the start index.
      if (settle_done && pending_pointer != alloc_pointer) begin
        start_index <= slot_index[pending_pointer[TAG_BITS-1:0]];
      end

      if (map_start) begin
        walk_state <= WALK_DRAIN;
        walk_handled <= '0;
        poll_walk <= poll_map;
        drain_count <= '0;
      end
    end
  end

  // WALK PIPELINE CLOCK
  logic walk_clock;
  logic walk_clock_enable;

  assign walk_clock_enable = walk_issue || c1_valid || c2_valid || c3_valid || c4_valid || candidate_valid;

  kd_clock_gate u_walk_gate (
    .clk         (clk),
    .enable      (walk_clock_enable),
    .test_enable (test_enable),
    .gated_clock (walk_clock)
  );

  // MIN_GRANT COPY
  // The register sits across the die from most tenants, so each keeps a copy
  // next to its pipeline. A ring write reaches it one cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      min_grant_operand <= 16'd16;
    end else begin
      min_grant_operand <= min_grant;
    end
  end

  // C0 TO C2, READS
  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      c1_valid <= 1'b0;
      c1_index <= '0;
      c2_valid <= 1'b0;
      c2_index <= '0;
      surplus_operand <= '0;
    end else begin
      c1_valid <= walk_issue && !walk_flush && !map_close;
      c1_index <= walk_index;
      c2_valid <= c1_valid && !walk_flush && !map_close;
      c2_index <= c1_index;
      surplus_operand <= surplus;
    end
  end

  // C2, FIRST MULTIPLIER STAGE AND LIMITS
  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_index <= '0;
      c3_onu <= '0;
      c3_low_product <= '0;
      c3_high_product <= '0;
      c3_base <= '0;
      c3_limit <= '0;
      c3_skip <= 1'b0;
      c3_poll <= 1'b0;
    end else begin
      c3_valid <= c2_valid && !walk_flush && !map_close;
      c3_index <= c2_index;
      c3_onu <= report_read.onu;
      c3_low_product <= 16'((24'(contract_read.weight[7:0]) * 24'(surplus_operand)) >> 8);
      c3_high_product <= 24'(contract_read.weight[15:8]) * 24'(surplus_operand);
      c3_base <= 17'(contract_read.assured) + 17'(contract_read.deficit);
      if (report_read.occupancy < contract_read.peak) begin
        c3_limit <= report_read.occupancy;
      end else begin
        c3_limit <= contract_read.peak;
      end
      c3_skip <= contract_read.peak == 16'd0;
      c3_poll <= poll_walk && report_read.occupancy == 16'd0;
    end
  end

  // C3, SECOND MULTIPLIER STAGE AND GAPS
  // The gaps let C4 compare the share alone, so C4 holds one adder and one
  // comparator in parallel instead of an add followed by two compares.
  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c4_index <= '0;
      c4_onu <= '0;
      c4_share <= '0;
      c4_base <= '0;
      c4_limit <= '0;
      c4_limit_gap <= '0;
      c4_floor_gap <= '0;
      c4_limit_low <= 1'b0;
      c4_skip <= 1'b0;
      c4_poll <= 1'b0;
    end else begin
      c4_valid <= c3_valid && !walk_flush && !map_close;
      c4_index <= c3_index;
      c4_onu <= c3_onu;
      c4_share <= 16'((c3_high_product + 24'(c3_low_product)) >> 8);
      c4_base <= c3_base[15:0];
      c4_limit <= c3_limit;
      c4_limit_gap <= 17'(c3_limit) - c3_base;
      c4_floor_gap <= 17'(min_grant_operand) - c3_base;
      c4_limit_low <= c3_limit < min_grant_operand;
      c4_skip <= c3_skip;
      c4_poll <= c3_poll;
    end
  end

  // C4, GRANT
  // The entitlement is used only when it is below the limit, so its low 16
  // bits are the whole sum whenever it is chosen.
  logic below_limit;
  logic below_floor;

  always_comb begin
    entitled = c4_base + c4_share;
    below_limit = !c4_limit_gap[16] && c4_share < c4_limit_gap[15:0];
    below_floor = !c4_floor_gap[16] && c4_share < c4_floor_gap[15:0];

    if (c4_poll) begin
      grant = min_grant_operand;
    end else if (below_limit) begin
      grant = entitled[15:0];
    end else begin
      grant = c4_limit;
    end

    grant_wanted = c4_valid && !c4_skip && (c4_poll || !(c4_limit_low || below_floor));
    grant_possible = credits != 3'd0 && !table_full;
    walk_flush = grant_wanted && !grant_possible;
    walk_emit = grant_wanted && grant_possible && !map_close;
    walk_resolve = c4_valid && !walk_flush;
  end

  // CANDIDATE OUTPUT
  // A candidate that finds no credit or no free slot is not held: the walk
  // drops everything behind it and reads again from its index, which keeps
  // the SRAM read pipeline free of stalls.
  always_ff @(posedge walk_clock or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
      candidate <= '0;
    end else begin
      candidate_valid <= walk_emit;
      if (walk_emit) begin
        candidate.tag <= alloc_pointer[TAG_BITS-1:0];
        candidate.index <= c4_index;
        candidate.onu <= c4_onu;
        candidate.size <= grant;
      end
    end
  end

  // OUTCOME, FIRST STAGE
  logic [15:0] first_slot_size;

  assign first_slot_size = slot_size[first_tag];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_live <= 1'b0;
      first_tag <= '0;
      first_accepted <= 1'b0;
      first_placed <= '0;
      first_room <= '0;
      first_overhead <= '0;
      first_profile <= '0;
    end else begin
      first_valid <= outcome_valid;
      first_live <= outcome_valid && !map_close;
      if (outcome_valid) begin
        first_tag <= outcome.tag;
        first_accepted <= outcome.accepted;
        first_placed <= outcome.placed;
        first_room <= outcome.room;
        first_overhead <= outcome.overhead;
        first_profile <= outcome.profile;
      end
    end
  end

  // OUTCOME, SECOND STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      second_live <= 1'b0;
      second_final <= 1'b0;
      second_tag <= '0;
      second_size <= '0;
      second_overhead <= '0;
      second_profile <= '0;
    end else begin
      second_valid <= first_valid;
      second_live <= first_live && !map_close;
      if (first_valid) begin
        second_final <= first_accepted || slot_reoffered[first_tag];
        second_tag <= first_tag;
        second_overhead <= first_overhead;
        second_profile <= first_profile;
        if (first_accepted) begin
          second_size <= first_slot_size - first_placed;
        end else if (slot_reoffered[first_tag] || first_slot_size < first_room) begin
          second_size <= first_slot_size;
        end else begin
          second_size <= first_room;
        end
      end
    end
  end

  // RE-OFFER AND DROP
  // A first reject whose reduced offer is too small is dropped here. Its
  // deficit is still written after a close, as for any other outcome seen in
  // the close cycle, but the arbiter hears nothing of it then.
  assign second_offer = second_valid && !second_final && second_size >= min_grant_operand;
  assign second_drop = second_valid && !second_final && second_size < min_grant_operand;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reoffer_valid <= 1'b0;
      reoffer_drop <= 1'b0;
      reoffer <= '0;
    end else begin
      reoffer_valid <= second_offer && second_live && !map_close;
      reoffer_drop <= second_drop && second_live && !map_close;
      if (second_offer) begin
        reoffer.candidate.tag <= second_tag;
        reoffer.candidate.index <= slot_index[second_tag];
        reoffer.candidate.onu <= slot_onu[second_tag];
        reoffer.candidate.size <= second_size;
        reoffer.overhead <= second_overhead;
        reoffer.profile <= second_profile;
      end
    end
  end

  // CANDIDATE TABLE
  // Slots are taken and retired in walk order. Outcomes of one tenant come
  // back in that order too, so the oldest unresolved slot gives the next
  // start index when a map closes early.
  logic [TAG_BITS-1:0] alloc_slot;
  logic [TAG_BITS-1:0] pending_slot;
  logic [TAG_BITS-1:0] retire_slot;

  always_comb begin
    alloc_slot = alloc_pointer[TAG_BITS-1:0];
    pending_slot = pending_pointer[TAG_BITS-1:0];
    retire_slot = retire_pointer[TAG_BITS-1:0];
    table_empty = alloc_pointer == retire_pointer;
    table_full = alloc_slot == retire_slot && alloc_pointer[TAG_BITS] != retire_pointer[TAG_BITS];
    table_unresolved = |(slot_busy & ~slot_resolved);
    settle_done = settling && !first_valid && !second_valid
                  && (pending_pointer == alloc_pointer || !slot_resolved[pending_slot]);
    writeback_request = slot_busy[retire_slot] && slot_resolved[retire_slot] && slot_write[retire_slot];
    writeback_take = writeback_request;
    retire = slot_busy[retire_slot] && slot_resolved[retire_slot] && (!slot_write[retire_slot] || writeback_take);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      pending_pointer <= '0;
      retire_pointer <= '0;
      settling <= 1'b0;
    end else begin
      if (walk_emit) begin
        alloc_pointer <= alloc_pointer + 1'b1;
      end

      if (settle_done) begin
        pending_pointer <= alloc_pointer;
      end else if (pending_pointer != alloc_pointer && slot_resolved[pending_slot]) begin
        pending_pointer <= pending_pointer + 1'b1;
      end

      if (retire) begin
        retire_pointer <= retire_pointer + 1'b1;
      end

      if (map_close) begin
        settling <= 1'b1;
      end else if (settle_done) begin
        settling <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_index[slot] <= '0;
        slot_onu[slot] <= '0;
        slot_size[slot] <= '0;
      end
      slot_busy <= '0;
      slot_poll <= '0;
      slot_reoffered <= '0;
      slot_resolved <= '0;
      slot_write <= '0;
    end else begin
      // New candidate
      if (walk_emit) begin
        slot_index[alloc_slot] <= c4_index;
        slot_onu[alloc_slot] <= c4_onu;
        slot_size[alloc_slot] <= grant;
        slot_busy[alloc_slot] <= 1'b1;
        slot_poll[alloc_slot] <= c4_poll;
        slot_reoffered[alloc_slot] <= 1'b0;
        slot_resolved[alloc_slot] <= 1'b0;
        slot_write[alloc_slot] <= 1'b0;
      end

      // Outcome
      if (second_valid && second_final) begin
        slot_size[second_tag] <= second_size;
        slot_resolved[second_tag] <= 1'b1;
        slot_write[second_tag] <= !slot_poll[second_tag];
      end
      if (second_offer && second_live && !map_close) begin
        slot_reoffered[second_tag] <= 1'b1;
      end
      if (second_drop) begin
        slot_resolved[second_tag] <= 1'b1;
        slot_write[second_tag] <= !slot_poll[second_tag];
      end

      // Candidates left without an outcome by the close
      if (settle_done) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (slot_busy[slot] && !slot_resolved[slot]) begin
            slot_resolved[slot] <= 1'b1;
            slot_write[slot] <= 1'b0;
          end
        end
      end

      if (retire) begin
        slot_busy[retire_slot] <= 1'b0;
      end
    end
  end

  // WALK IDLE
  logic walk_idle_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_idle_state <= 1'b1;
    end else begin
      walk_idle_state <= (walk_state == WALK_IDLE || (walk_state == WALK_RUN && walk_handled[8]))
                         && !table_unresolved && !first_valid && !second_valid && !map_start;
    end
  end

  // Low in the map_start cycle as well, so the arbiter never sees a walk of
  // the last map as the end of this one.
  assign walk_idle = walk_idle_state && !map_start;

  // RING REQUEST COPY
  // The request bus reaches every tenant from the configuration registers
  // across the die. It is loaded one cycle ahead of table_valid, so each
  // tenant works from its own copy, placed in its quarter.
  table_select_t  ring_select;
  table_request_t ring_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_select <= TABLE_CONTRACT;
      ring_request <= '0;
    end else begin
      ring_select <= table_select;
      ring_request <= table_request;
    end
  end

  // REPORT TABLE PORT
  // Priority: clear, walk read, ring access that waited last cycle, report
  // write, ring access. The walk is bounded by 256 reads and its replays, and
  // a waiting ring access alternates with report writes.
  logic ring_report_request;
  logic ring_report_take;
  logic ring_report_waited;
  logic report_take;

  always_comb begin
    ring_report_request = table_valid && ring_select == TABLE_REPORT_ONU;
    report_take = !clearing && !walk_issue && queue_valid && !(ring_report_waited && ring_report_request);
    ring_report_take = !clearing && !walk_issue && ring_report_request && !report_take;
    queue_pop = report_take;

    report_select = clearing || walk_issue || report_take || ring_report_take;
    report_write = clearing || report_take || (ring_report_take && ring_request.write);
    // The clear keeps the ONU field, which the ring loads with the contracts.
    report_write_mask = ring_report_take ? 32'h0000_00FF : (clearing ? 32'hFFFF_FF00 : 32'hFFFF_FFFF);
    if (clearing) begin
      report_address = clear_address;
      report_write_data = '0;
    end else if (walk_issue) begin
      report_address = walk_index;
      report_write_data = '0;
    end else if (report_take) begin
      report_address = queue_data.index;
      report_write_data = queue_data.entry;
    end else begin
      report_address = ring_request.index;
      report_write_data = {24'd0, ring_request.data[7:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_report_waited <= 1'b0;
    end else begin
      ring_report_waited <= ring_report_request && !ring_report_take;
    end
  end

  // CONTRACT TABLE PORT
  // Priority: deficit write-back, walk read, ring access. A waiting
  // write-back goes ahead of the walk, because a walk that keeps the port
  // fills the candidate table, then flushes and reads its last indices again
  // for every slot that a write-back frees. The ring waits at most for one
  // walk and its write-backs.
  logic ring_contract_request;
  logic ring_contract_take;

  always_comb begin
    ring_contract_request = table_valid && ring_select == TABLE_CONTRACT;
    ring_contract_take = !walk_issue && !writeback_request && ring_contract_request;

    contract_select = walk_issue || writeback_take || ring_contract_take;
    contract_write = writeback_take || (ring_contract_take && ring_request.write);
    if (walk_issue) begin
      contract_address = walk_index;
      contract_write_data = ring_request.data;
      contract_write_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    end else if (writeback_request) begin
      contract_address = slot_index[retire_slot];
      contract_write_data = {48'd0, slot_size[retire_slot]};
      contract_write_mask = 64'h0000_0000_0000_FFFF;
    end else begin
      contract_address = ring_request.index;
      contract_write_data = ring_request.data;
      contract_write_mask = 64'hFFFF_FFFF_FFFF_FFFF;
    end
  end

  // RING READ RETURN
  logic ring_read_first;
  logic ring_read_contract_first;
  logic ring_read_contract;

  assign table_ready = ring_report_take || ring_contract_take;

  logic ring_read_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_read_first <= 1'b0;
      ring_read_contract_first <= 1'b0;
      ring_read_data <= 1'b0;
      ring_read_contract <= 1'b0;
    end else begin
      ring_read_first <= table_ready && !ring_request.write;
      ring_read_contract_first <= ring_contract_take;
      ring_read_data <= ring_read_first;
      ring_read_contract <= ring_read_contract_first;
    end
  end

  // Read data is registered here, next to the SRAMs, and is zero outside its
  // valid cycle, so the registers can OR the buses of all tenants across the
  // die with a whole cycle for the wire and no select of their own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_rvalid <= 1'b0;
      table_rdata <= 64'd0;
    end else begin
      table_rvalid <= ring_read_data;
      table_rdata <= !ring_read_data ? 64'd0 : (ring_read_contract ? contract_read : {32'd0, report_read});
    end
  end

  // ASSERTIONS
  // The checks sample rst_n only to disable themselves, which the linter
  // reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */
  // A first reject is answered by a re-offer or a drop three cycles later,
  // inside the 6 allowed, unless the map closes first.
  reoffer_in_time: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(outcome_valid && !outcome.accepted && !slot_reoffered[outcome.tag] && !map_close, 3)
    && !$past(map_close, 2) && !$past(map_close, 1)
    |-> reoffer_valid || reoffer_drop
  );

  outcome_for_open_slot: assert property (
    @(posedge clk) disable iff (!rst_n)
    outcome_valid |-> slot_busy[outcome.tag] && !slot_resolved[outcome.tag]
  );

  credits_bounded: assert property (
    @(posedge clk) disable iff (!rst_n)
    credits <= 3'(CANDIDATE_CREDITS)
  );
  ring_request_current: assert property (
    @(posedge clk) disable iff (!rst_n)
    table_valid |-> ring_request == table_request && ring_select == table_select
  );

  /* verilator lint_on SYNCASYNCNET */

endmodule
