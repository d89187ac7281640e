diff --git a/rtl/kd_overhead_stage.sv b/rtl/kd_overhead_stage.sv
index 49599f5..b8c5c69 100644
--- a/rtl/kd_overhead_stage.sv
+++ b/rtl/kd_overhead_stage.sv
@@ -19,6 +19,8 @@ module kd_overhead_stage
   input  candidate_t                 candidate [TENANTS],
   input  logic                       candidate_follow [TENANTS],
   output logic                       candidate_credit [TENANTS],
+  input  logic                       outcome_valid [TENANTS],
+  input  logic                       outcome_accepted,
 
   output logic                       head_valid,
   output logic [$clog2(TENANTS)-1:0] head_tenant,
@@ -42,7 +44,8 @@ module kd_overhead_stage
 
   // The walk of a tenant that waited with a full buffer starts again on the
   // first credit back, and its next candidate reaches the buffer four cycles
-  // after a lookup run has emptied it.
+  // after a lookup run has emptied it. A run keeps at most that many wait
+  // cycles in hand.
   localparam logic [2:0] REFILL_WAIT = 3'd4;
 
   typedef logic [TENANT_BITS-1:0] tenant_t;
@@ -97,7 +100,8 @@ module kd_overhead_stage
   logic [7:0] rotate_onu;      // ONU of the last lookup
   logic [7:0] refill_run;      // lookups in a row for rotate_last and its ONU
   logic       refill_allowed;  // refill_run below BURST_LIMIT
-  logic [2:0] refill_wait;     // cycles waited in this run
+  logic [2:0] refill_wait;     // wait cycles earned by the run's lookups
+  logic       refill_rejected [TENANTS];  // offer of the tenant rejected in this map
   logic       same_next;
   logic       refill_stay;
   logic       refill_hold;
@@ -126,16 +130,19 @@ module kd_overhead_stage
     // candidate has the same ONU, up to BURST_LIMIT lookups in a row. The
     // arbiter places offers in about lookup order, so it then finds the next
     // offer of the burst in the head queue. A run that has emptied a whole
-    // buffer waits up to REFILL_WAIT cycles in all for the next candidates,
-    // because an offer of another tenant in between would end the burst. It
+    // buffer holds the port for the next candidate, because an offer of
+    // another tenant in between would end the burst. Each lookup of the run
+    // earns one wait cycle, up to REFILL_WAIT in hand, and each cycle held
+    // spends one, so a map never waits more cycles than it looks up. The run
     // waits only while the context says that its next candidate may still
-    // be of the same ONU, and while the tenant has room in its head queue,
-    // since a full queue behind a rejected offer cannot take the refill.
+    // be of the same ONU, while the tenant has room in its head queue, since
+    // a full queue behind a rejected offer cannot take the refill, and until
+    // the arbiter first rejects an offer of the tenant in the map.
     same_next = oldest[rotate_last].onu == rotate_onu;
     refill_stay = refill_allowed && requesting[rotate_last] && same_next;
     refill_hold = refill_allowed && refill_run >= 8'(CANDIDATE_CREDITS) && filled[rotate_last] == '0
                   && (head_credit[rotate_last] != '0 || head_pop[rotate_last])
-                  && candidate_follow[rotate_last] && refill_wait != REFILL_WAIT;
+                  && candidate_follow[rotate_last] && refill_wait != '0 && !refill_rejected[rotate_last];
     if (refill_stay) begin
       granted = rotate_last;
     end else if (found_after) begin
@@ -194,6 +201,9 @@ module kd_overhead_stage
       refill_run <= '0;
       refill_allowed <= 1'b0;
       refill_wait <= '0;
+      for (int t = 0; t < TENANTS; t++) begin
+        refill_rejected[t] <= 1'b0;
+      end
       table_waited <= 1'b0;
     end else begin
       for (int t = 0; t < TENANTS; t++) begin
@@ -242,13 +252,28 @@ module kd_overhead_stage
         end
       end
 
-      // One wait a run, and a run that waits has four lookups or more
-      if (lookup && !refill_stay) begin
+      // Wait cycles in hand
+      if (map_close) begin
         refill_wait <= '0;
+      end else if (lookup) begin
+        if (!refill_stay) begin
+          refill_wait <= 3'd1;
+        end else if (refill_wait != REFILL_WAIT) begin
+          refill_wait <= refill_wait + 3'd1;
+        end
       end else if (refill_hold) begin
-        refill_wait <= refill_wait + 3'd1;
+        refill_wait <= refill_wait - 3'd1;
       end
       table_waited <= table_valid && !table_ready;
+
+      // Rejections
+      for (int t = 0; t < TENANTS; t++) begin
+        if (map_close) begin
+          refill_rejected[t] <= 1'b0;
+        end else if (outcome_valid[t] && !outcome_accepted) begin
+          refill_rejected[t] <= 1'b1;
+        end
+      end
     end
   end
 
diff --git a/rtl/kd_tenant_context.sv b/rtl/kd_tenant_context.sv
index c833610..88ccafd 100644
--- a/rtl/kd_tenant_context.sv
+++ b/rtl/kd_tenant_context.sv
@@ -215,6 +215,10 @@ module kd_tenant_context
     end
   end
 
+  logic follow_known;      // follow-on level decided
+  logic walk_step;         // walk read with a credit and a free tag
+  logic walk_read_ahead;   // read of a stopped walk with the level undecided
+
   // MAP AND WALK CONTROL
   // The walk waits for the report entries queued before frame_sync, for the
   // settling of the last map's outcomes and for every deficit write-back of
@@ -225,8 +229,18 @@ module kd_tenant_context
   always_comb begin
     drain_done = !queue_valid || drain_count == 4'(DRAIN_LIMIT);
     walk_ready = drain_done && !settling && table_empty && !clearing;
-    walk_issue = walk_state == WALK_RUN && !walk_offset[8] && credits != 3'd0 && !table_full && !clearing
-                 && !writeback_request;
+
+    walk_step = walk_state == WALK_RUN && !walk_offset[8] && credits != 3'd0 && !table_full && !clearing
+                && !writeback_request;
+
+    // A walk stopped for credits or tags reads on while the follow-on level
+    // is undecided, so that the index that decides it has been read before
+    // the overhead stage empties the buffer. That index is flushed at C4 and
+    // read again with the next credit. The extra reads take only idle ports,
+    // so report writes and ring accesses see the port as before.
+    walk_read_ahead = walk_state == WALK_RUN && !walk_offset[8] && !follow_known && !clearing
+                      && !writeback_request && !queue_valid && !table_valid;
+    walk_issue = walk_step || walk_read_ahead;
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -418,7 +432,6 @@ module kd_tenant_context
   // decides it, the level stays set as long as the walk has indices left,
   // because a clear level would end a run that an idle index interrupts. A
   // candidate on its way is compared with the one before.
-  logic follow_known;
   logic follow_same;
   logic follow_known_next;
   logic follow_same_next;
@@ -454,6 +467,12 @@ module kd_tenant_context
     end
   end
 
+  // Deficit write-backs that hold a walk with nothing in flight delay the
+  // next candidate beyond any refill wait, so the level drops meanwhile.
+  logic write_back_stall;
+
+  assign write_back_stall = writeback_request && !c1_valid && !c2_valid && !c3_valid;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       follow_known <= 1'b0;
@@ -462,7 +481,7 @@ module kd_tenant_context
     end else begin
       follow_known <= follow_known_next && !map_close;
       follow_same <= follow_same_next;
-      candidate_follow <= follow_next && !map_close;
+      candidate_follow <= follow_next && !map_close && !write_back_stall;
     end
   end
 
@@ -719,8 +738,8 @@ module kd_tenant_context
 
   always_comb begin
     ring_report_request = table_valid && ring_select == TABLE_REPORT_ONU;
-    report_take = !clearing && !walk_issue && queue_valid && !(ring_report_waited && ring_report_request);
-    ring_report_take = !clearing && !walk_issue && ring_report_request && !report_take;
+    report_take = !clearing && !walk_step && queue_valid && !(ring_report_waited && ring_report_request);
+    ring_report_take = !clearing && !walk_step && ring_report_request && !report_take;
     queue_pop = report_take;
 
     report_select = clearing || walk_issue || report_take || ring_report_take;
@@ -761,7 +780,7 @@ module kd_tenant_context
 
   always_comb begin
     ring_contract_request = table_valid && ring_select == TABLE_CONTRACT;
-    ring_contract_take = !walk_issue && !writeback_request && ring_contract_request;
+    ring_contract_take = !walk_step && !writeback_request && ring_contract_request;
 
     contract_select = walk_issue || writeback_take || ring_contract_take;
     contract_write = writeback_take || (ring_contract_take && ring_request.write);
diff --git a/rtl/kolyma_dba.sv b/rtl/kolyma_dba.sv
index b5cd3ef..665e584 100644
--- a/rtl/kolyma_dba.sv
+++ b/rtl/kolyma_dba.sv
@@ -314,6 +314,8 @@ module kolyma_dba
     .candidate        (candidate),
     .candidate_follow (candidate_follow),
     .candidate_credit (candidate_credit),
+    .outcome_valid    (outcome_valid),
+    .outcome_accepted (outcome.accepted),
     .head_valid       (head_valid),
     .head_tenant      (head_tenant),
     .head             (head),
