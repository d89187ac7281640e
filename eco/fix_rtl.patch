diff --git a/rtl/kd_overhead_stage.sv b/rtl/kd_overhead_stage.sv
index b8c5c69..5f7b100 100644
--- a/rtl/kd_overhead_stage.sv
+++ b/rtl/kd_overhead_stage.sv
@@ -44,10 +44,15 @@ module kd_overhead_stage
 
   // The walk of a tenant that waited with a full buffer starts again on the
   // first credit back, and its next candidate reaches the buffer four cycles
-  // after a lookup run has emptied it. A run keeps at most that many wait
+  // after a lookup run has emptied it. A tenant keeps at most that many wait
   // cycles in hand.
   localparam logic [2:0] REFILL_WAIT = 3'd4;
 
+  // A run holds the port only within its first eight lookups, the longest
+  // run that is kept in one burst. Longer runs hold no more, so that a tenant
+  // with one long run cannot spend a wait on each of its candidates.
+  localparam logic [7:0] HOLD_RUN = 8'd8;
+
   typedef logic [TENANT_BITS-1:0] tenant_t;
 
   // MAP WINDOW
@@ -100,7 +105,7 @@ module kd_overhead_stage
   logic [7:0] rotate_onu;      // ONU of the last lookup
   logic [7:0] refill_run;      // lookups in a row for rotate_last and its ONU
   logic       refill_allowed;  // refill_run below BURST_LIMIT
-  logic [2:0] refill_wait;     // wait cycles earned by the run's lookups
+  logic [2:0] refill_wait [TENANTS];      // wait cycles earned by the tenant's lookups
   logic       refill_rejected [TENANTS];  // offer of the tenant rejected in this map
   logic       same_next;
   logic       refill_stay;
@@ -129,20 +134,24 @@ module kd_overhead_stage
     // The lookup stays on the tenant it served last while that tenant's next
     // candidate has the same ONU, up to BURST_LIMIT lookups in a row. The
     // arbiter places offers in about lookup order, so it then finds the next
-    // offer of the burst in the head queue. A run that has emptied a whole
-    // buffer holds the port for the next candidate, because an offer of
-    // another tenant in between would end the burst. Each lookup of the run
-    // earns one wait cycle, up to REFILL_WAIT in hand, and each cycle held
-    // spends one, so a map never waits more cycles than it looks up. The run
-    // waits only while the context says that its next candidate may still
-    // be of the same ONU, while the tenant has room in its head queue, since
-    // a full queue behind a rejected offer cannot take the refill, and until
+    // offer of the burst in the head queue. A run that has emptied its
+    // tenant's buffer holds the port for the next candidate from its first
+    // lookup on, because an offer of another tenant in between would end the
+    // burst. Each lookup of a tenant earns it one wait cycle, up to
+    // REFILL_WAIT in hand, and each cycle held spends one, so a map never
+    // waits more cycles than it looks up. The cycles are kept from run to
+    // run, since a run that starts behind other candidates of its tenant
+    // finds its buffer dry after fewer lookups of its own. The run waits
+    // only while the context says that its next candidate may still be of
+    // the same ONU, while the tenant has room in its head queue, since a
+    // full queue behind a rejected offer cannot take the refill, and until
     // the arbiter first rejects an offer of the tenant in the map.
     same_next = oldest[rotate_last].onu == rotate_onu;
     refill_stay = refill_allowed && requesting[rotate_last] && same_next;
-    refill_hold = refill_allowed && refill_run >= 8'(CANDIDATE_CREDITS) && filled[rotate_last] == '0
+    refill_hold = refill_allowed && refill_run < HOLD_RUN && filled[rotate_last] == '0
                   && (head_credit[rotate_last] != '0 || head_pop[rotate_last])
-                  && candidate_follow[rotate_last] && refill_wait != '0 && !refill_rejected[rotate_last];
+                  && candidate_follow[rotate_last] && refill_wait[rotate_last] != '0
+                  && !refill_rejected[rotate_last];
     if (refill_stay) begin
       granted = rotate_last;
     end else if (found_after) begin
@@ -200,8 +209,8 @@ module kd_overhead_stage
       rotate_onu <= '0;
       refill_run <= '0;
       refill_allowed <= 1'b0;
-      refill_wait <= '0;
       for (int t = 0; t < TENANTS; t++) begin
+        refill_wait[t] <= '0;
         refill_rejected[t] <= 1'b0;
       end
       table_waited <= 1'b0;
@@ -252,22 +261,20 @@ module kd_overhead_stage
         end
       end
 
-      // Wait cycles in hand
-      if (map_close) begin
-        refill_wait <= '0;
-      end else if (lookup) begin
-        if (!refill_stay) begin
-          refill_wait <= 3'd1;
-        end else if (refill_wait != REFILL_WAIT) begin
-          refill_wait <= refill_wait + 3'd1;
-        end
-      end else if (refill_hold) begin
-        refill_wait <= refill_wait - 3'd1;
-      end
       table_waited <= table_valid && !table_ready;
 
-      // Rejections
+      // Wait cycles in hand and rejections
       for (int t = 0; t < TENANTS; t++) begin
+        if (map_close) begin
+          refill_wait[t] <= '0;
+        end else if (lookup && granted == tenant_t'(t)) begin
+          if (refill_wait[t] != REFILL_WAIT) begin
+            refill_wait[t] <= refill_wait[t] + 3'd1;
+          end
+        end else if (refill_hold && rotate_last == tenant_t'(t)) begin
+          refill_wait[t] <= refill_wait[t] - 3'd1;
+        end
+
         if (map_close) begin
           refill_rejected[t] <= 1'b0;
         end else if (outcome_valid[t] && !outcome_accepted) begin
diff --git a/rtl/kd_tenant_context.sv b/rtl/kd_tenant_context.sv
index 88ccafd..edadfa7 100644
--- a/rtl/kd_tenant_context.sv
+++ b/rtl/kd_tenant_context.sv
@@ -151,8 +151,8 @@ module kd_tenant_context
   logic [15:0]         c4_share;
   logic [15:0]         c4_base;          // low bits of assured + deficit
   logic [15:0]         c4_limit;
-  logic [16:0]         c4_limit_gap;     // limit - base, bit 16 set when negative
-  logic [16:0]         c4_floor_gap;     // min_grant - base, bit 16 set when negative
+  logic [17:0]         c4_limit_gap;     // limit - base, bit 17 set when negative
+  logic [17:0]         c4_floor_gap;     // min_grant - base, bit 17 set when negative
   logic                c4_limit_low;
   logic                c4_skip;
   logic                c4_poll;
@@ -231,7 +231,7 @@ module kd_tenant_context
     walk_ready = drain_done && !settling && table_empty && !clearing;
 
     walk_step = walk_state == WALK_RUN && !walk_offset[8] && credits != 3'd0 && !table_full && !clearing
-                && !writeback_request;
+                && (!writeback_request || !c1_valid);
 
     // A walk stopped for credits or tags reads on while the follow-on level
     // is undecided, so that the index that decides it has been read before
@@ -366,7 +366,8 @@ module kd_tenant_context
 
   // C3, SECOND MULTIPLIER STAGE AND GAPS
   // The gaps let C4 compare the share alone, so C4 holds one adder and one
-  // comparator in parallel instead of an add followed by two compares.
+  // comparator in parallel instead of an add followed by two compares. The
+  // base reaches 131,070, so each gap needs a sign bit above its 17 bits.
   always_ff @(posedge walk_clock or negedge rst_n) begin
     if (!rst_n) begin
       c4_valid <= 1'b0;
@@ -387,8 +388,8 @@ module kd_tenant_context
       c4_share <= 16'((c3_high_product + 24'(c3_low_product)) >> 8);
       c4_base <= c3_base[15:0];
       c4_limit <= c3_limit;
-      c4_limit_gap <= 17'(c3_limit) - c3_base;
-      c4_floor_gap <= 17'(min_grant_operand) - c3_base;
+      c4_limit_gap <= 18'(c3_limit) - 18'(c3_base);
+      c4_floor_gap <= 18'(min_grant_operand) - 18'(c3_base);
       c4_limit_low <= c3_limit < min_grant_operand;
       c4_skip <= c3_skip;
       c4_poll <= c3_poll;
@@ -403,8 +404,8 @@ module kd_tenant_context
 
   always_comb begin
     entitled = c4_base + c4_share;
-    below_limit = !c4_limit_gap[16] && c4_share < c4_limit_gap[15:0];
-    below_floor = !c4_floor_gap[16] && c4_share < c4_floor_gap[15:0];
+    below_limit = !c4_limit_gap[17] && c4_share < c4_limit_gap[15:0];
+    below_floor = !c4_floor_gap[17] && c4_share < c4_floor_gap[15:0];
 
     if (c4_poll) begin
       grant = min_grant_operand;
@@ -467,12 +468,6 @@ module kd_tenant_context
     end
   end
 
-  // Deficit write-backs that hold a walk with nothing in flight delay the
-  // next candidate beyond any refill wait, so the level drops meanwhile.
-  logic write_back_stall;
-
-  assign write_back_stall = writeback_request && !c1_valid && !c2_valid && !c3_valid;
-
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       follow_known <= 1'b0;
@@ -481,7 +476,7 @@ module kd_tenant_context
     end else begin
       follow_known <= follow_known_next && !map_close;
       follow_same <= follow_same_next;
-      candidate_follow <= follow_next && !map_close && !write_back_stall;
+      candidate_follow <= follow_next && !map_close;
     end
   end
 
@@ -606,7 +601,7 @@ module kd_tenant_context
     settle_done = settling && !first_valid && !second_valid
                   && (pending_pointer == alloc_pointer || !slot_resolved[pending_slot]);
     writeback_request = slot_busy[retire_slot] && slot_resolved[retire_slot] && slot_write[retire_slot];
-    writeback_take = writeback_request;
+    writeback_take = writeback_request && !walk_step;
     retire = slot_busy[retire_slot] && slot_resolved[retire_slot] && (!slot_write[retire_slot] || writeback_take);
   end
 
@@ -770,10 +765,13 @@ module kd_tenant_context
   end
 
   // CONTRACT TABLE PORT
-  // Priority: deficit write-back, walk read, ring access. A waiting
-  // write-back goes ahead of the walk, because a walk that keeps the port
-  // fills the candidate table, then flushes and reads its last indices again
-  // for every slot that a write-back frees. The ring waits at most for one
+  // Priority: walk read, deficit write-back, ring access. A waiting
+  // write-back yields only to a walk read that follows a cycle without one,
+  // so the two alternate. A walk that kept the port would fill the
+  // candidate table, then flush and read its last indices again for every
+  // slot that a write-back frees. A walk that restarts on a returned credit
+  // still reads at once, which keeps the refill of an emptied buffer within
+  // the overhead stage's four wait cycles. The ring waits at most for one
   // walk and its write-backs.
   logic ring_contract_request;
   logic ring_contract_take;
diff --git a/rtl/kolyma_dba.sv b/rtl/kolyma_dba.sv
index 665e584..610d3f4 100644
--- a/rtl/kolyma_dba.sv
+++ b/rtl/kolyma_dba.sv
@@ -66,7 +66,11 @@ module kolyma_dba
     .rst_n_out (core_rst_n)
   );
 
-  kd_reset_sync u_ring_reset_sync (
+  // The ring reset enters the same way, so that no clear reaches the flops
+  // ahead of the request FIFO between two ring_clock edges.
+  kd_reset_sync #(
+    .ASSERT_SYNC (1'b1)
+  ) u_ring_reset_sync (
     .clk       (ring_clock),
     .rst_n_in  (ring_rst_n),
     .test_mode (test_mode),
