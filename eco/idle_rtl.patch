Release 1.5 RTL change, applied to the release 1.4 copy after eco/fix_tb.patch.

The first index after a candidate that gives no candidate earns its tenant
two wait cycles in the overhead stage, as each lookup earns one, up to the
four in hand. A run with one skipped or empty Alloc-ID inside it then keeps
its hold until its next candidate arrives, with the other tenants busy.

diff --git a/rtl/kd_overhead_stage.sv b/rtl/kd_overhead_stage.sv
--- a/rtl/kd_overhead_stage.sv
+++ b/rtl/kd_overhead_stage.sv
@@ -18,6 +18,7 @@
   input  logic                       candidate_valid [TENANTS],
   input  candidate_t                 candidate [TENANTS],
   input  logic                       candidate_follow [TENANTS],
+  input  logic                       candidate_gap [TENANTS],
   output logic                       candidate_credit [TENANTS],
   input  logic                       outcome_valid [TENANTS],
   input  logic                       outcome_accepted,
@@ -45,8 +46,11 @@
   // The walk of a tenant that waited with a full buffer starts again on the
   // first credit back, and its next candidate reaches the buffer four cycles
   // after a lookup run has emptied it. A tenant keeps at most that many wait
-  // cycles in hand.
+  // cycles in hand. An index that the walk passes over right after a
+  // candidate costs two walk cycles while write-backs share the contract
+  // port, and earns two.
   localparam logic [2:0] REFILL_WAIT = 3'd4;
+  localparam logic [2:0] GAP_WAIT = 3'd2;
 
   // A run holds the port only within its first eight lookups, the longest
   // run that is kept in one burst. Longer runs hold no more, so that a tenant
@@ -105,7 +109,8 @@
   logic [7:0] rotate_onu;      // ONU of the last lookup
   logic [7:0] refill_run;      // lookups in a row for rotate_last and its ONU
   logic       refill_allowed;  // refill_run below BURST_LIMIT
-  logic [2:0] refill_wait [TENANTS];      // wait cycles earned by the tenant's lookups
+  logic [2:0] refill_wait [TENANTS];      // wait cycles earned by the tenant's lookups and gaps
+  logic [2:0] wait_gap [TENANTS];         // the same with this cycle's gap, before the limit
   logic       refill_rejected [TENANTS];  // offer of the tenant rejected in this map
   logic       same_next;
   logic       refill_stay;
@@ -137,9 +142,10 @@
     // offer of the burst in the head queue. A run that has emptied its
     // tenant's buffer holds the port for the next candidate from its first
     // lookup on, because an offer of another tenant in between would end the
-    // burst. Each lookup of a tenant earns it one wait cycle, up to
-    // REFILL_WAIT in hand, and each cycle held spends one, so a map never
-    // waits more cycles than it looks up. The cycles are kept from run to
+    // burst. Each lookup of a tenant earns it one wait cycle, and each index
+    // that its walk passes over right after a candidate earns GAP_WAIT, up
+    // to REFILL_WAIT in hand. Each cycle held spends one, so a map waits at
+    // most one cycle a lookup and two a gap. The cycles are kept from run to
     // run, since a run that starts behind other candidates of its tenant
     // finds its buffer dry after fewer lookups of its own. The run waits
     // only while the context says that its next candidate may still be of
@@ -163,6 +169,10 @@
     table_ready = table_waited || !(found_after || found_before);
     table_take = table_valid && table_ready;
     lookup = (found_after || found_before) && !table_take && !refill_hold;
+
+    for (int t = 0; t < TENANTS; t++) begin
+      wait_gap[t] = refill_wait[t] + (candidate_gap[t] ? GAP_WAIT : 3'd0);
+    end
   end
 
   // BURST TABLE
@@ -265,14 +275,17 @@
 
       // Wait cycles in hand and rejections
       for (int t = 0; t < TENANTS; t++) begin
+        // The lookup and the hold come late in the cycle, so they only
+        // select among counts formed from registers. A tenant holds only
+        // with a cycle in hand, so a hold never takes the count below zero.
         if (map_close) begin
           refill_wait[t] <= '0;
         end else if (lookup && granted == tenant_t'(t)) begin
-          if (refill_wait[t] != REFILL_WAIT) begin
-            refill_wait[t] <= refill_wait[t] + 3'd1;
-          end
+          refill_wait[t] <= wait_gap[t] >= REFILL_WAIT ? REFILL_WAIT : wait_gap[t] + 3'd1;
         end else if (refill_hold && rotate_last == tenant_t'(t)) begin
-          refill_wait[t] <= refill_wait[t] - 3'd1;
+          refill_wait[t] <= wait_gap[t] > REFILL_WAIT ? REFILL_WAIT : wait_gap[t] - 3'd1;
+        end else begin
+          refill_wait[t] <= wait_gap[t] > REFILL_WAIT ? REFILL_WAIT : wait_gap[t];
         end
 
         if (map_close) begin
diff --git a/rtl/kd_tenant_context.sv b/rtl/kd_tenant_context.sv
--- a/rtl/kd_tenant_context.sv
+++ b/rtl/kd_tenant_context.sv
@@ -35,6 +35,7 @@
   output logic           candidate_valid,
   output candidate_t     candidate,
   output logic           candidate_follow,  // next candidate may have the last one's ONU
+  output logic           candidate_gap,     // index after a candidate passed over
   input  logic           candidate_credit,
 
   input  logic           outcome_valid,
@@ -480,6 +481,29 @@
     end
   end
 
+  // GAP BEHIND A CANDIDATE
+  // The first index after a candidate that gives none is flagged to the
+  // overhead stage, which counts it toward the tenant's wait cycles. Its two
+  // walk cycles would otherwise leave a run's hold short when the walk is
+  // sharing the contract port with write-backs. Later indices of the same
+  // gap are not flagged, so that a walk over many empty indices cannot keep
+  // a hold going.
+  logic resolved_candidate;  // last index finished at C4 gave a candidate
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      resolved_candidate <= 1'b0;
+      candidate_gap <= 1'b0;
+    end else begin
+      if (map_close) begin
+        resolved_candidate <= 1'b0;
+      end else if (walk_resolve) begin
+        resolved_candidate <= grant_wanted;
+      end
+      candidate_gap <= walk_resolve && !grant_wanted && resolved_candidate && !map_close;
+    end
+  end
+
   // CANDIDATE OUTPUT
   // A candidate that finds no credit or no free slot is not held: the walk
   // drops everything behind it and reads again from its index, which keeps
diff --git a/rtl/kolyma_dba.sv b/rtl/kolyma_dba.sv
--- a/rtl/kolyma_dba.sv
+++ b/rtl/kolyma_dba.sv
@@ -248,6 +248,7 @@
   logic       candidate_valid [TENANTS];
   candidate_t candidate [TENANTS];
   logic       candidate_follow [TENANTS];
+  logic       candidate_gap [TENANTS];
   logic       candidate_credit [TENANTS];
   logic       outcome_valid [TENANTS];
   outcome_t   outcome;
@@ -284,6 +285,7 @@
       .candidate_valid  (candidate_valid[t]),
       .candidate        (candidate[t]),
       .candidate_follow (candidate_follow[t]),
+      .candidate_gap    (candidate_gap[t]),
       .candidate_credit (candidate_credit[t]),
       .outcome_valid    (outcome_valid[t]),
       .outcome          (outcome),
@@ -317,6 +319,7 @@
     .candidate_valid  (candidate_valid),
     .candidate        (candidate),
     .candidate_follow (candidate_follow),
+    .candidate_gap    (candidate_gap),
     .candidate_credit (candidate_credit),
     .outcome_valid    (outcome_valid),
     .outcome_accepted (outcome.accepted),
