Idle watch of release 1.5, applied to the release 1.5 copy after
eco/idle_tb.patch.

tb/kd_idle_watch.sv is bound into kolyma_dba and into each tenant context.
It keeps each tenant's wait cycles in hand from the lookups, held cycles, gap
flags and closes that it sees. A lookup earns one cycle, a gap flag earns two
and a held cycle spends one. At most four are kept, and the close clears
them. The net change of a cycle is added before the cap, as the stage does.
The stage's refill_wait must equal this count in every cycle, and every held
cycle is judged against the hold rule, in both directions. Each context's
watch works out the gap flag from its own C4 events and compares it with
candidate_gap, which must also be low in the cycle after map_close.

A gap flagged while the port is held adds its two cycles to that wait, so a
wait can last longer than four cycles. The burst_continuation run has about
a hundred waits of five cycles, each with a gap flagged during it. The watch
therefore allows four held cycles in a row plus two for each gap flagged in
them, and prints the longest wait and the number of waits above four as
figures.

The watch reaches inside the block, so sign-off's bench cannot carry it. The
simulator reads it after the testbench files.

--- /dev/null
+++ b/tb/kd_idle_watch.sv
@@ -0,0 +1,270 @@
+package kd_idle_watch_pkg;
+
+  int faults;
+  int gaps;
+
+  function automatic void fault(string message);
+    faults++;
+    if (faults <= 10) begin
+      $error("idle watch: at %0t, %s", $time, message);
+    end
+  endfunction
+
+endpackage
+
+module kd_idle_gap_watch (
+  input logic clk,
+  input logic rst_n,
+  input logic map_close,
+  input logic c4_valid,
+  input logic grant_wanted,
+  input logic walk_flush,
+  input logic candidate_gap
+);
+
+  import kd_idle_watch_pkg::*;
+
+  string where;
+  bit    after_candidate;  // last index finished at C4 gave a candidate
+  bit    gap_due;          // flag owed in this cycle
+  bit    after_close;
+
+  initial begin
+    where = $sformatf("%m");
+    after_candidate = 0;
+    gap_due = 0;
+    after_close = 0;
+  end
+
+  // A flushed index is read again, so it ends neither a candidate nor a gap.
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      after_candidate = 0;
+      gap_due = 0;
+      after_close = 0;
+    end else begin
+      if (after_close && candidate_gap === 1'b1) begin
+        fault($sformatf("%s flagged a gap in the cycle after map_close", where));
+      end else if (candidate_gap !== gap_due) begin
+        fault($sformatf("%s drove candidate_gap %b where its C4 events give %0b", where, candidate_gap, gap_due));
+      end
+      if (gap_due) begin
+        gaps++;
+      end
+
+      gap_due = 0;
+      if (map_close === 1'b1) begin
+        after_candidate = 0;
+      end else if (c4_valid === 1'b1 && walk_flush !== 1'b1) begin
+        gap_due = grant_wanted !== 1'b1 && after_candidate;
+        after_candidate = grant_wanted === 1'b1;
+      end
+      after_close = map_close === 1'b1;
+    end
+  end
+
+endmodule
+
+module kd_idle_watch #(
+  parameter int TENANTS = 8
+) (
+  input logic       clk,
+  input logic       rst_n,
+  input logic       map_close,
+  input logic [7:0] burst_limit,
+  input logic       lookup,
+  input logic [7:0] granted,
+  input logic [7:0] lookup_onu,
+  input logic       hold,
+  input logic [2:0] filled [TENANTS],
+  input logic [2:0] head_credit [TENANTS],
+  input logic       head_pop [TENANTS],
+  input logic       follow [TENANTS],
+  input logic       gap [TENANTS],
+  input logic [2:0] design_wait [TENANTS],
+  input logic       outcome_valid [TENANTS],
+  input logic       outcome_accepted
+);
+
+  import kd_idle_watch_pkg::*;
+
+  localparam int REFILL_WAIT = 4;
+  localparam int GAP_WAIT = 2;
+  localparam int HOLD_RUN = 8;
+
+  // RULE STATE
+  int run_tenant;
+  int run_onu;
+  int run_length;          // lookups in a row for run_tenant and run_onu
+  int in_hand [TENANTS];
+  bit rejected [TENANTS];
+  int held_in_row;
+  int gaps_in_hold;        // gaps of run_tenant flagged in the held cycles so far
+  int longest_hold;
+  int long_holds;          // held runs above REFILL_WAIT cycles
+  bit allowed;
+  int change;
+  int lookups;
+  int holds;
+
+  initial begin
+    lookups = 0;
+    holds = 0;
+    longest_hold = 0;
+    long_holds = 0;
+    run_length = 0;
+    held_in_row = 0;
+    gaps_in_hold = 0;
+    foreach (in_hand[t]) begin
+      in_hand[t] = 0;
+      rejected[t] = 0;
+    end
+  end
+
+  // Each edge is judged from the values the stage had before it.
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      run_length = 0;
+      held_in_row = 0;
+      gaps_in_hold = 0;
+      foreach (in_hand[t]) begin
+        in_hand[t] = 0;
+        rejected[t] = 0;
+      end
+    end else begin
+      // counts in hand
+      for (int t = 0; t < TENANTS; t++) begin
+        if (design_wait[t] !== 3'(in_hand[t])) begin
+          fault($sformatf("tenant %0d has %0d wait cycles in hand in the stage and %0d by the rule", t, design_wait[t],
+                          in_hand[t]));
+        end
+      end
+
+      // hold
+      allowed = run_length > 0 && run_length < HOLD_RUN && run_length < burst_limit && in_hand[run_tenant] > 0
+                && filled[run_tenant] == 0 && (head_credit[run_tenant] != 0 || head_pop[run_tenant] === 1'b1)
+                && follow[run_tenant] === 1'b1 && !rejected[run_tenant];
+      if (hold === 1'b1) begin
+        holds++;
+        held_in_row++;
+        longest_hold = (held_in_row > longest_hold) ? held_in_row : longest_hold;
+        if (run_length == 0) begin
+          fault("the port was held before the first lookup of the map");
+        end else if (in_hand[run_tenant] == 0) begin
+          fault($sformatf("tenant %0d held the port with no wait cycle in hand", run_tenant));
+        end else if (!allowed) begin
+          fault($sformatf({"tenant %0d held the port after %0d lookups at BURST_LIMIT %0d, rejected %0b, buffer %0d, ",
+                           "head credits %0d, pop %b, follow %b"}, run_tenant, run_length, burst_limit, rejected[run_tenant],
+                          filled[run_tenant], head_credit[run_tenant], head_pop[run_tenant], follow[run_tenant]));
+        end
+        // A gap flagged while the port is held adds its two cycles to the
+        // same wait, so a wait may pass REFILL_WAIT by GAP_WAIT a gap.
+        if (held_in_row == REFILL_WAIT + 1) begin
+          long_holds++;
+        end
+        if (held_in_row == REFILL_WAIT + GAP_WAIT * gaps_in_hold + 1) begin
+          fault($sformatf("tenant %0d held the port for %0d cycles in a row with %0d gaps flagged in them", run_tenant,
+                          held_in_row, gaps_in_hold));
+        end
+        if (run_length > 0 && gap[run_tenant] === 1'b1) begin
+          gaps_in_hold++;
+        end
+        if (lookup === 1'b1) begin
+          fault("a lookup was made in a held cycle");
+        end
+      end else begin
+        held_in_row = 0;
+        gaps_in_hold = 0;
+        if (allowed) begin
+          fault($sformatf("tenant %0d did not hold the port after %0d lookups with %0d wait cycles in hand", run_tenant,
+                          run_length, in_hand[run_tenant]));
+        end
+      end
+
+      // earned and spent
+      for (int t = 0; t < TENANTS; t++) begin
+        change = 0;
+        if (lookup === 1'b1 && granted == t) begin
+          change++;
+        end
+        if (gap[t] === 1'b1) begin
+          change += GAP_WAIT;
+        end
+        if (hold === 1'b1 && run_length > 0 && run_tenant == t) begin
+          change--;
+        end
+        // The cycle's net change is added before the cap, as the stage does,
+        // so a gap flagged in a held cycle with four in hand leaves four.
+        if (map_close === 1'b1) begin
+          in_hand[t] = 0;
+        end else begin
+          in_hand[t] += change;
+          in_hand[t] = (in_hand[t] > REFILL_WAIT) ? REFILL_WAIT : (in_hand[t] < 0) ? 0 : in_hand[t];
+        end
+      end
+
+      // runs
+      if (map_close === 1'b1) begin
+        run_length = 0;
+      end else if (lookup === 1'b1) begin
+        lookups++;
+        if (run_length > 0 && granted == run_tenant && lookup_onu == run_onu && run_length < burst_limit) begin
+          run_length++;
+        end else begin
+          run_tenant = granted;
+          run_onu = lookup_onu;
+          run_length = 1;
+        end
+      end
+
+      // rejections
+      for (int t = 0; t < TENANTS; t++) begin
+        if (map_close === 1'b1) begin
+          rejected[t] = 0;
+        end else if (outcome_valid[t] === 1'b1 && outcome_accepted === 1'b0) begin
+          rejected[t] = 1;
+        end
+      end
+    end
+  end
+
+  final begin
+    $display("IDLE WATCH %s: %0d lookups, %0d held cycles and %0d gaps judged, %0d faults", (faults == 0) ? "PASS" : "FAIL",
+             lookups, holds, gaps, faults);
+    $display("IDLE WATCH FIGURE longest_hold %0d", longest_hold);
+    $display("IDLE WATCH FIGURE holds_above_%0d %0d", REFILL_WAIT, long_holds);
+  end
+
+endmodule
+
+// The lookup's ONU is the burst table address in a lookup cycle.
+bind kolyma_dba kd_idle_watch #(
+  .TENANTS (TENANTS)
+) u_idle_watch (
+  .clk              (clk),
+  .rst_n            (u_overhead.rst_n),
+  .map_close        (u_overhead.map_close),
+  .burst_limit      (u_overhead.burst_limit),
+  .lookup           (u_overhead.lookup),
+  .granted          (8'(u_overhead.granted)),
+  .lookup_onu       (u_overhead.ram_address),
+  .hold             (u_overhead.refill_hold),
+  .filled           (u_overhead.filled),
+  .head_credit      (u_overhead.head_credit),
+  .head_pop         (u_overhead.head_pop),
+  .follow           (u_overhead.candidate_follow),
+  .gap              (u_overhead.candidate_gap),
+  .design_wait      (u_overhead.refill_wait),
+  .outcome_valid    (outcome_valid),
+  .outcome_accepted (outcome.accepted)
+);
+
+bind kd_tenant_context kd_idle_gap_watch u_idle_gap_watch (
+  .clk           (clk),
+  .rst_n         (rst_n),
+  .map_close     (map_close),
+  .c4_valid      (c4_valid),
+  .grant_wanted  (grant_wanted),
+  .walk_flush    (walk_flush),
+  .candidate_gap (candidate_gap)
+);
