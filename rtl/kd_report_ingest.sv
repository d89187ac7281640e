// Report word checks and the report queue of each tenant.
module kd_report_ingest
  import kd_pkg::*;
#(
  parameter int TENANTS = 8
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          rpt_valid,
  input  logic [63:0]   rpt_data,
  output logic          rpt_ready,
  input  logic          hold,

  output logic          queue_valid [TENANTS],
  output report_write_t queue_data [TENANTS],
  input  logic          queue_pop [TENANTS],
  output logic          report_dropped
);

  localparam int DEPTH = 8;

  // PORT REGISTER
  logic        word_valid;
  logic [63:0] word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word <= '0;
    end else begin
      word_valid <= rpt_valid && rpt_ready;
      word <= rpt_data;
    end
  end

  // CHECKS
  logic [7:0]    check;
  logic          word_good;
  logic [3:0]    word_tenant;
  report_write_t word_entry;

  always_comb begin
    check = word[63:56] ^ word[55:48] ^ word[47:40] ^ word[39:32] ^ word[31:24] ^ word[23:16] ^ word[15:8];
    word_tenant = word[59:56];
    word_good = word[63:60] == 4'h1 && word_tenant < 4'(TENANTS) && word[15:8] == 8'h00 && word[7:0] == check;
    word_entry.index = word[55:48];
    word_entry.entry.onu = word[47:40];
    word_entry.entry.occupancy = word[39:24];
    word_entry.entry.age = word[23:16];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_dropped <= 1'b0;
    end else begin
      report_dropped <= word_valid && !word_good;
    end
  end

  // QUEUES
  // Entry 0 is the head, so queue_data leaves the block straight from a
  // register. A pop shifts every entry down by one, and a push fills the
  // lowest free entry after that shift.
  logic [DEPTH-1:0] filled [TENANTS];
  logic [DEPTH-1:0] filled_after_pop [TENANTS];
  logic [DEPTH-1:0] filled_next [TENANTS];
  logic [DEPTH-1:0] load [TENANTS];
  logic             push [TENANTS];
  logic             pop [TENANTS];
  report_write_t    entries [TENANTS][DEPTH];
  report_write_t    shifted [TENANTS][DEPTH];

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      push[t] = word_valid && word_good && word_tenant == 4'(t);
      pop[t] = queue_pop[t] && filled[t][0];
      filled_after_pop[t] = pop[t] ? filled[t] >> 1 : filled[t];
      load[t] = push[t] ? {filled_after_pop[t][DEPTH-2:0], 1'b1} & ~filled_after_pop[t] : '0;
      filled_next[t] = filled_after_pop[t] | load[t];
      for (int i = 0; i < DEPTH - 1; i++) begin
        shifted[t][i] = entries[t][i + 1];
      end
      shifted[t][DEPTH-1] = entries[t][DEPTH-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        filled[t] <= '0;
        for (int i = 0; i < DEPTH; i++) begin
          entries[t][i] <= '0;
        end
      end
    end else begin
      for (int t = 0; t < TENANTS; t++) begin
        filled[t] <= filled_next[t];
        for (int i = 0; i < DEPTH; i++) begin
          if (load[t][i]) begin
            entries[t][i] <= word_entry;
          end else if (pop[t]) begin
            entries[t][i] <= shifted[t][i];
          end
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TENANTS; t++) begin
      queue_valid[t] = filled[t][0];
      queue_data[t] = entries[t][0];
    end
  end

  // READY
  // Two words can be on their way to a queue when rpt_ready is decided: the
  // one in the port register and the one taken in the next cycle. Ready
  // therefore needs at most DEPTH - 2 entries in every queue after this
  // cycle's push and pop.
  logic room;

  always_comb begin
    room = 1'b1;
    for (int t = 0; t < TENANTS; t++) begin
      room = room && !filled_next[t][DEPTH-2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_ready <= 1'b0;
    end else begin
      rpt_ready <= room && !hold;
    end
  end

  // ASSERTIONS
  // The check samples rst_n only to disable itself, which the linter reports
  // as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */
  for (genvar t = 0; t < TENANTS; t++) begin : check_gen
    queue_no_overflow: assert property (
      @(posedge clk) disable iff (!rst_n)
      push[t] |-> !filled_after_pop[t][DEPTH-1]
    );
  end
  /* verilator lint_on SYNCASYNCNET */

endmodule
