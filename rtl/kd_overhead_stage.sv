// Burst table lookup that attaches guard and preamble words to each candidate.
module kd_overhead_stage
  import kd_pkg::*;
#(
  parameter int TENANTS = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       mbist_clock,
  input  logic                       mbist_enable,
  input  mbist_bus_t                 mbist_bus,
  output logic                       burst_fail,

  input  logic                       map_start,
  input  logic                       map_close,
  input  logic [7:0]                 burst_limit,

  input  logic                       candidate_valid [TENANTS],
  input  candidate_t                 candidate [TENANTS],
  output logic                       candidate_credit [TENANTS],

  output logic                       head_valid,
  output logic [$clog2(TENANTS)-1:0] head_tenant,
  output offer_t                     head,
  input  logic                       head_pop [TENANTS],

  input  logic                       table_valid,
  input  table_request_t             table_request,
  output logic                       table_ready,
  output logic                       table_rvalid,
  output logic [63:0]                table_rdata
);

  localparam int TENANT_BITS = $clog2(TENANTS);
  localparam int SLOT_BITS = $clog2(CANDIDATE_CREDITS);
  localparam int FILL_BITS = $clog2(CANDIDATE_CREDITS + 1);
  localparam int CREDIT_BITS = $clog2(HEAD_DEPTH + 1);
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(CANDIDATE_CREDITS - 1);
  localparam logic [FILL_BITS-1:0] BUFFER_FULL = FILL_BITS'(CANDIDATE_CREDITS);
  localparam logic [CREDIT_BITS-1:0] HEAD_CREDITS = CREDIT_BITS'(HEAD_DEPTH);

  // The walk of a tenant that waited with a full buffer starts again on the
  // first credit back, and its next candidate reaches the buffer four cycles
  // after a lookup run has emptied it.
  localparam logic [2:0] REFILL_WAIT = 3'd4;

  typedef logic [TENANT_BITS-1:0] tenant_t;

  // MAP WINDOW
  // Candidates are taken from the cycle after map_start up to the close cycle.
  logic accepting;
  logic taking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
    end else if (map_start) begin
      accepting <= 1'b1;
    end else if (map_close) begin
      accepting <= 1'b0;
    end
  end

  assign taking = accepting && !map_close;

  // CANDIDATE BUFFERS AND HEAD CREDITS
  candidate_t             buffer [TENANTS][CANDIDATE_CREDITS];
  logic [SLOT_BITS-1:0]   write_slot [TENANTS];
  logic [SLOT_BITS-1:0]   read_slot [TENANTS];
  logic [FILL_BITS-1:0]   filled [TENANTS];
  logic [CREDIT_BITS-1:0] head_credit [TENANTS];
  candidate_t             oldest [TENANTS];
  logic                   requesting [TENANTS];
  logic                   write [TENANTS];

  // A head slot freed in the last cycle is used at once, from the arbiter's
  // registered head_pop. Waiting for the count would add a cycle to the
  // refill loop, and four head slots would then no longer cover it.
  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      oldest[t] = buffer[t][read_slot[t]];
      requesting[t] = filled[t] != '0 && (head_credit[t] != '0 || head_pop[t]);
      write[t] = taking && candidate_valid[t];
    end
  end

  // PORT ARBITRATION
  // A ring access takes the port when no lookup asks for it, and has priority
  // in the cycle after it has waited, so lookups cannot starve it.
  logic       found_after;
  logic       found_before;
  tenant_t    pick_after;
  tenant_t    pick_before;
  tenant_t    granted;
  tenant_t    rotate_last;
  logic [7:0] rotate_onu;      // ONU of the last lookup
  logic [7:0] refill_run;      // lookups in a row for rotate_last and its ONU
  logic       refill_allowed;  // refill_run below BURST_LIMIT
  logic [2:0] refill_wait;     // cycles waited in this run
  logic       same_next;
  logic       refill_stay;
  logic       refill_hold;
  logic       table_waited;
  logic       table_take;
  logic       lookup;

  always_comb begin
    found_after = 1'b0;
    found_before = 1'b0;
    pick_after = '0;
    pick_before = '0;
    for (int t = 0; t < TENANTS; t++) begin
      if (requesting[t] && !found_after && tenant_t'(t) > rotate_last) begin
        found_after = 1'b1;
        pick_after = tenant_t'(t);
      end
      if (requesting[t] && !found_before && tenant_t'(t) <= rotate_last) begin
        found_before = 1'b1;
        pick_before = tenant_t'(t);
      end
    end

    // Burst refill
    // The lookup stays on the tenant it served last while that tenant's next
    // candidate has the same ONU, up to BURST_LIMIT lookups in a row. The
    // arbiter places offers in about lookup order, so it then finds the next
    // offer of the burst in the head queue. A run that has emptied a whole
    // buffer waits up to REFILL_WAIT cycles in all for the next candidates,
    // because an offer of another tenant in between would end the burst.
    same_next = oldest[rotate_last].onu == rotate_onu;
    refill_stay = refill_allowed && requesting[rotate_last] && same_next;
    refill_hold = refill_allowed && refill_run >= 8'(CANDIDATE_CREDITS) && filled[rotate_last] == '0
                  && refill_wait != REFILL_WAIT;
    if (refill_stay) begin
      granted = rotate_last;
    end else if (found_after) begin
      granted = pick_after;
    end else begin
      granted = pick_before;
    end

    table_ready = table_waited || !(found_after || found_before);
    table_take = table_valid && table_ready;
    lookup = (found_after || found_before) && !table_take && !refill_hold;
  end

  // BURST TABLE
  logic        ram_select;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_read_data;

  always_comb begin
    ram_select = lookup || table_take;
    ram_write = table_take && table_request.write;
    ram_address = table_take ? table_request.index : oldest[granted].onu;
  end

  kd_sram_256x32 u_burst_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .select       (ram_select),
    .write        (ram_write),
    .address      (ram_address),
    .write_data   (table_request.data[31:0]),
    .write_mask   (32'hFFFF_FFFF),
    .read_data    (ram_read_data),
    .mbist_clock  (mbist_clock),
    .mbist_enable (mbist_enable),
    .mbist_bus    (mbist_bus),
    .fail         (burst_fail)
  );

  // BUFFER AND CREDIT UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        for (int s = 0; s < CANDIDATE_CREDITS; s++) begin
          buffer[t][s] <= '0;
        end
        write_slot[t] <= '0;
        read_slot[t] <= '0;
        filled[t] <= '0;
        head_credit[t] <= HEAD_CREDITS;
        candidate_credit[t] <= 1'b0;
      end
      rotate_last <= '0;
      rotate_onu <= '0;
      refill_run <= '0;
      refill_allowed <= 1'b0;
      refill_wait <= '0;
      table_waited <= 1'b0;
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        if (write[t]) begin
          buffer[t][write_slot[t]] <= candidate[t];
        end

        // Flush at the close
        if (map_close) begin
          write_slot[t] <= '0;
          read_slot[t] <= '0;
          filled[t] <= '0;
          head_credit[t] <= HEAD_CREDITS;
        end else begin
          if (write[t]) begin
            write_slot[t] <= write_slot[t] == LAST_SLOT ? '0 : write_slot[t] + 1'b1;
          end
          if (lookup && granted == tenant_t'(t)) begin
            read_slot[t] <= read_slot[t] == LAST_SLOT ? '0 : read_slot[t] + 1'b1;
          end
          filled[t] <= filled[t] + FILL_BITS'(write[t])
                       - FILL_BITS'(lookup && granted == tenant_t'(t));
          head_credit[t] <= head_credit[t] + CREDIT_BITS'(head_pop[t])
                            - CREDIT_BITS'(lookup && granted == tenant_t'(t));
        end

        candidate_credit[t] <= lookup && granted == tenant_t'(t) && !map_close;
      end

      if (lookup) begin
        rotate_last <= granted;
        rotate_onu <= oldest[granted].onu;
      end

      // Lookup run, ended at BURST_LIMIT as the arbiter ends its run
      if (map_close) begin
        refill_run <= '0;
        refill_allowed <= 1'b0;
      end else if (lookup) begin
        if (refill_stay) begin
          refill_run <= refill_run + 8'd1;
          refill_allowed <= {1'b0, refill_run} + 9'd1 < {1'b0, burst_limit};
        end else begin
          refill_run <= 8'd1;
          refill_allowed <= burst_limit > 8'd1;
        end
      end

      // One wait a run, and a run that waits has four lookups or more
      if (lookup && !refill_stay) begin
        refill_wait <= '0;
      end else if (refill_hold) begin
        refill_wait <= refill_wait + 3'd1;
      end
      table_waited <= table_valid && !table_ready;
    end
  end

  // LOOKUP PIPELINE
  // Read data is valid two cycles after the read. The offer goes to the head
  // queues from the read register with only the overhead add in between, so
  // a freed head slot is loaded again three cycles after its pop.
  logic        lookup_valid [2];
  tenant_t     lookup_tenant [2];
  candidate_t  lookup_candidate [2];
  logic        table_read;
  logic        table_fetch;

  // Burst entry: profile [17:16], preamble [15:8], guard [7:0]
  always_comb begin
    head_valid = lookup_valid[1];
    head_tenant = lookup_tenant[1];
    head.candidate = lookup_candidate[1];
    head.overhead = {1'b0, ram_read_data[15:8]} + {1'b0, ram_read_data[7:0]};
    head.profile = ram_read_data[17:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 2; s++) begin
        lookup_valid[s] <= 1'b0;
        lookup_tenant[s] <= '0;
        lookup_candidate[s] <= '0;
      end
      table_read <= 1'b0;
      table_fetch <= 1'b0;
      table_rvalid <= 1'b0;
      table_rdata <= 64'd0;
    end else begin
      lookup_valid[0] <= lookup && !map_close;
      lookup_valid[1] <= lookup_valid[0] && !map_close;
      if (lookup) begin
        lookup_tenant[0] <= granted;
        lookup_candidate[0] <= oldest[granted];
      end
      if (lookup_valid[0]) begin
        lookup_tenant[1] <= lookup_tenant[0];
        lookup_candidate[1] <= lookup_candidate[0];
      end

      table_read <= table_take && !table_request.write;
      table_fetch <= table_read;
      table_rvalid <= table_fetch;
      if (table_fetch) begin
        table_rdata <= {32'd0, ram_read_data};
      end
    end
  end

  // ASSERTIONS
  // The checks sample rst_n only to disable themselves, which the linter
  // reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < TENANTS; t++) begin : check_gen
    buffer_never_written_full: assert property (
      @(posedge clk) disable iff (!rst_n)
      write[t] |-> filled[t] != BUFFER_FULL
    );
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
