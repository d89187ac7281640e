diff -ruN a/rtl/kd_async_fifo.sv b/rtl/kd_async_fifo.sv
--- a/rtl/kd_async_fifo.sv
+++ b/rtl/kd_async_fifo.sv
@@ -97,22 +97,22 @@
 
   // ASSERTIONS
   push_not_full : assert property (
-    @(posedge write_clock) disable iff (!write_rst_n)
+    @(posedge write_clock) disable iff (write_rst_n !== 1'b1)
     push |-> !full
   );
 
   pop_not_empty : assert property (
-    @(posedge read_clock) disable iff (!read_rst_n)
+    @(posedge read_clock) disable iff (read_rst_n !== 1'b1)
     pop |-> !empty
   );
 
   write_gray_one_bit : assert property (
-    @(posedge write_clock) disable iff (!write_rst_n)
+    @(posedge write_clock) disable iff (write_rst_n !== 1'b1)
     (write_gray != $past(write_gray)) && !$past(write_clear) |-> $onehot(write_gray ^ $past(write_gray))
   );
 
   read_gray_one_bit : assert property (
-    @(posedge read_clock) disable iff (!read_rst_n)
+    @(posedge read_clock) disable iff (read_rst_n !== 1'b1)
     (read_gray != $past(read_gray)) && !$past(read_clear) |-> $onehot(read_gray ^ $past(read_gray))
   );
 
diff -ruN a/rtl/kd_map_builder.sv b/rtl/kd_map_builder.sv
--- a/rtl/kd_map_builder.sv
+++ b/rtl/kd_map_builder.sv
@@ -239,10 +239,12 @@
 
   // ASSERTIONS
   // The checks sample rst_n only to disable themselves, which the linter
-  // reports as a reset used both ways.
+  // reports as a reset used both ways. An unknown reset disables them too,
+  // because the core reset is unknown until its synchronizer has seen two
+  // clk edges.
   /* verilator lint_off SYNCASYNCNET */
   no_swap_while_streaming: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     swap |-> !streaming
   );
   /* verilator lint_on SYNCASYNCNET */
diff -ruN a/rtl/kd_merge_arbiter.sv b/rtl/kd_merge_arbiter.sv
--- a/rtl/kd_merge_arbiter.sv
+++ b/rtl/kd_merge_arbiter.sv
@@ -502,7 +502,9 @@
 
   // ASSERTIONS
   // The checks sample rst_n only to disable themselves, which the linter
-  // reports as a reset used both ways.
+  // reports as a reset used both ways. An unknown reset disables them too,
+  // because the core reset is unknown until its synchronizer has seen two
+  // clk edges.
   /* verilator lint_off SYNCASYNCNET */
   // The re-offer check looks back from the sixth cycle after the outcome.
   logic reoffer_needed [TENANTS];
@@ -518,12 +520,12 @@
 
   for (genvar t = 0; t < TENANTS; t++) begin : check_gen
     head_never_loaded_full: assert property (
-      @(posedge clk) disable iff (!rst_n)
+      @(posedge clk) disable iff (rst_n !== 1'b1)
       load[t] |-> queued[t] != QUEUE_FULL
     );
 
     reoffer_within_six: assert property (
-      @(posedge clk) disable iff (!rst_n)
+      @(posedge clk) disable iff (rst_n !== 1'b1)
       $past(reoffer_needed[t], 7)
       |-> reoffer_answered[t] || $past(reoffer_answered[t], 1) || $past(reoffer_answered[t], 2)
           || $past(reoffer_answered[t], 3) || $past(reoffer_answered[t], 4)
diff -ruN a/rtl/kd_overhead_stage.sv b/rtl/kd_overhead_stage.sv
--- a/rtl/kd_overhead_stage.sv
+++ b/rtl/kd_overhead_stage.sv
@@ -17,6 +17,7 @@
 
   input  logic                       candidate_valid [TENANTS],
   input  candidate_t                 candidate [TENANTS],
+  input  logic                       candidate_follow [TENANTS],
   output logic                       candidate_credit [TENANTS],
 
   output logic                       head_valid,
@@ -126,11 +127,15 @@
     // arbiter places offers in about lookup order, so it then finds the next
     // offer of the burst in the head queue. A run that has emptied a whole
     // buffer waits up to REFILL_WAIT cycles in all for the next candidates,
-    // because an offer of another tenant in between would end the burst.
+    // because an offer of another tenant in between would end the burst. It
+    // waits only while the context says that its next candidate may still
+    // be of the same ONU, and while the tenant has room in its head queue,
+    // since a full queue behind a rejected offer cannot take the refill.
     same_next = oldest[rotate_last].onu == rotate_onu;
     refill_stay = refill_allowed && requesting[rotate_last] && same_next;
     refill_hold = refill_allowed && refill_run >= 8'(CANDIDATE_CREDITS) && filled[rotate_last] == '0
-                  && refill_wait != REFILL_WAIT;
+                  && (head_credit[rotate_last] != '0 || head_pop[rotate_last])
+                  && candidate_follow[rotate_last] && refill_wait != REFILL_WAIT;
     if (refill_stay) begin
       granted = rotate_last;
     end else if (found_after) begin
@@ -300,11 +305,13 @@
 
   // ASSERTIONS
   // The checks sample rst_n only to disable themselves, which the linter
-  // reports as a reset used both ways.
+  // reports as a reset used both ways. An unknown reset disables them too,
+  // because the core reset is unknown until its synchronizer has seen two
+  // clk edges.
   /* verilator lint_off SYNCASYNCNET */
   for (genvar t = 0; t < TENANTS; t++) begin : check_gen
     buffer_never_written_full: assert property (
-      @(posedge clk) disable iff (!rst_n)
+      @(posedge clk) disable iff (rst_n !== 1'b1)
       write[t] |-> filled[t] != BUFFER_FULL
     );
   end
diff -ruN a/rtl/kd_report_ingest.sv b/rtl/kd_report_ingest.sv
--- a/rtl/kd_report_ingest.sv
+++ b/rtl/kd_report_ingest.sv
@@ -142,7 +142,7 @@
   /* verilator lint_off SYNCASYNCNET */
   for (genvar t = 0; t < TENANTS; t++) begin : check_gen
     queue_no_overflow: assert property (
-      @(posedge clk) disable iff (!rst_n)
+      @(posedge clk) disable iff (rst_n !== 1'b1)
       push[t] |-> !filled_after_pop[t][DEPTH-1]
     );
   end
diff -ruN a/rtl/kd_reset_sync.sv b/rtl/kd_reset_sync.sv
--- a/rtl/kd_reset_sync.sv
+++ b/rtl/kd_reset_sync.sv
@@ -1,5 +1,9 @@
-// Reset synchronizer with asynchronous assertion and a two-flop release.
-module kd_reset_sync (
+// Reset synchronizer. With ASSERT_SYNC 0 the reset is asserted at once and
+// released through two flops; with ASSERT_SYNC 1 both edges pass the two
+// flops, so the domain enters and leaves reset just after a rising edge.
+module kd_reset_sync #(
+  parameter bit ASSERT_SYNC = 1'b0
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic test_mode,
@@ -8,14 +12,22 @@
 
   logic release_stage [2];
 
-  always_ff @(posedge clk or negedge rst_n_in) begin
-    if (!rst_n_in) begin
-      release_stage[0] <= 1'b0;
-      release_stage[1] <= 1'b0;
-    end else begin
-      release_stage[0] <= 1'b1;
+  if (ASSERT_SYNC) begin : sync_assert
+    // Two flops on both edges: no clear reaches the domain between edges.
+    always_ff @(posedge clk) begin
+      release_stage[0] <= rst_n_in;
       release_stage[1] <= release_stage[0];
     end
+  end else begin : async_assert
+    always_ff @(posedge clk or negedge rst_n_in) begin
+      if (!rst_n_in) begin
+        release_stage[0] <= 1'b0;
+        release_stage[1] <= 1'b0;
+      end else begin
+        release_stage[0] <= 1'b1;
+        release_stage[1] <= release_stage[0];
+      end
+    end
   end
 
   // Scan drives the reset pin directly in test mode
diff -ruN a/rtl/kd_sram_256x32.sv b/rtl/kd_sram_256x32.sv
--- a/rtl/kd_sram_256x32.sv
+++ b/rtl/kd_sram_256x32.sv
@@ -43,10 +43,13 @@
 
   // MACRO
   // A_CLK and A_BIST_CLK share the free clk net, so the macro's own clock
-  // select never switches between two clocks.
+  // select never switches between two clocks. The core reset holds both
+  // enables low as data from the edge on which it enters. The flops ahead of
+  // the macro are cleared through their asynchronous clears up to a cycle
+  // later, and the macro takes no access while they change.
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (select),
+    .A_MEN       (select && rst_n),
     .A_WEN       (write),
     .A_REN       (!write),  // no write-through, read_data holds over a write
     .A_ADDR      (address),
@@ -56,7 +59,7 @@
     .A_BM        (write_mask),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (mbist_enable),
-    .A_BIST_MEN  (bist_select),
+    .A_BIST_MEN  (bist_select && rst_n),
     .A_BIST_WEN  (bist_write),
     .A_BIST_REN  (bist_read),
     .A_BIST_ADDR (bist_address),
diff -ruN a/rtl/kd_sram_256x64.sv b/rtl/kd_sram_256x64.sv
--- a/rtl/kd_sram_256x64.sv
+++ b/rtl/kd_sram_256x64.sv
@@ -43,10 +43,13 @@
 
   // MACRO
   // A_CLK and A_BIST_CLK share the free clk net, so the macro's own clock
-  // select never switches between two clocks.
+  // select never switches between two clocks. The core reset holds both
+  // enables low as data from the edge on which it enters. The flops ahead of
+  // the macro are cleared through their asynchronous clears up to a cycle
+  // later, and the macro takes no access while they change.
   RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (select),
+    .A_MEN       (select && rst_n),
     .A_WEN       (write),
     .A_REN       (!write),  // no write-through, read_data holds over a write
     .A_ADDR      (address),
@@ -56,7 +59,7 @@
     .A_BM        (write_mask),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (mbist_enable),
-    .A_BIST_MEN  (bist_select),
+    .A_BIST_MEN  (bist_select && rst_n),
     .A_BIST_WEN  (bist_write),
     .A_BIST_REN  (bist_read),
     .A_BIST_ADDR (bist_address),
diff -ruN a/rtl/kd_sram_512x64.sv b/rtl/kd_sram_512x64.sv
--- a/rtl/kd_sram_512x64.sv
+++ b/rtl/kd_sram_512x64.sv
@@ -43,10 +43,13 @@
 
   // MACRO
   // A_CLK and A_BIST_CLK share the free clk net, so the macro's own clock
-  // select never switches between two clocks.
+  // select never switches between two clocks. The core reset holds both
+  // enables low as data from the edge on which it enters. The flops ahead of
+  // the macro are cleared through their asynchronous clears up to a cycle
+  // later, and the macro takes no access while they change.
   RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
-    .A_MEN       (select),
+    .A_MEN       (select && rst_n),
     .A_WEN       (write),
     .A_REN       (!write),  // no write-through, read_data holds over a write
     .A_ADDR      (address),
@@ -56,7 +59,7 @@
     .A_BM        (write_mask),
     .A_BIST_CLK  (clk),
     .A_BIST_EN   (mbist_enable),
-    .A_BIST_MEN  (bist_select),
+    .A_BIST_MEN  (bist_select && rst_n),
     .A_BIST_WEN  (bist_write),
     .A_BIST_REN  (bist_read),
     .A_BIST_ADDR (bist_address),
diff -ruN a/rtl/kd_tenant_context.sv b/rtl/kd_tenant_context.sv
--- a/rtl/kd_tenant_context.sv
+++ b/rtl/kd_tenant_context.sv
@@ -34,6 +34,7 @@
 
   output logic           candidate_valid,
   output candidate_t     candidate,
+  output logic           candidate_follow,  // next candidate may have the last one's ONU
   input  logic           candidate_credit,
 
   input  logic           outcome_valid,
@@ -143,6 +144,7 @@
   logic [15:0]         c3_limit;         // min(occupancy, peak)
   logic                c3_skip;
   logic                c3_poll;
+  logic                c3_idle;          // skipped, or empty outside a poll
   logic                c4_valid;
   logic [7:0]          c4_index;
   logic [7:0]          c4_onu;
@@ -329,6 +331,7 @@
       c3_limit <= '0;
       c3_skip <= 1'b0;
       c3_poll <= 1'b0;
+      c3_idle <= 1'b0;
     end else begin
       c3_valid <= c2_valid && !walk_flush && !map_close;
       c3_index <= c2_index;
@@ -343,6 +346,7 @@
       end
       c3_skip <= contract_read.peak == 16'd0;
       c3_poll <= poll_walk && report_read.occupancy == 16'd0;
+      c3_idle <= contract_read.peak == 16'd0 || (!poll_walk && report_read.occupancy == 16'd0);
     end
   end
 
@@ -403,6 +407,65 @@
     walk_resolve = c4_valid && !walk_flush;
   end
 
+  // FOLLOW-ON
+  // The overhead stage waits for a burst refill only while the next
+  // candidate may still have the ONU of the last one. The first index behind
+  // the last candidate that may give a candidate decides it, when C3 holds
+  // it or when C4 flushes on it (the walk then reads it again). An index that
+  // gives no candidate, or one that C3 already knows will give none (a
+  // skipped Alloc-ID, or an empty one outside a poll), is passed over, and
+  // the decision is made afresh when C4 passes over an index. While no index
+  // decides it, the level stays set as long as the walk has indices left,
+  // because a clear level would end a run that an idle index interrupts. A
+  // candidate on its way is compared with the one before.
+  logic follow_known;
+  logic follow_same;
+  logic follow_known_next;
+  logic follow_same_next;
+  logic follow_next;
+  logic c3_decides;
+  logic c3_same;
+  logic c4_same;
+  logic follow_more;
+  logic follow_pass;
+
+  // Every term but grant_wanted and grant_possible comes from registers, and
+  // those two late signals only select among them, to keep the C4 grant path
+  // short.
+  always_comb begin
+    c3_decides = c3_valid && !c3_idle;
+    c3_same = c3_onu == candidate.onu;
+    c4_same = c4_onu == candidate.onu;
+    follow_more = c2_valid || c1_valid || (walk_state == WALK_RUN && !walk_offset[8]);
+    follow_pass = c4_valid || !follow_known;
+
+    if (grant_wanted) begin
+      follow_known_next = !grant_possible || c3_decides;
+      follow_same_next = grant_possible ? c3_onu == c4_onu : c4_same;
+      follow_next = c4_same;
+    end else if (follow_pass) begin
+      follow_known_next = c3_decides;
+      follow_same_next = c3_same;
+      follow_next = c3_decides ? c3_same : follow_more;
+    end else begin
+      follow_known_next = 1'b1;
+      follow_same_next = follow_same;
+      follow_next = follow_same;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      follow_known <= 1'b0;
+      follow_same <= 1'b0;
+      candidate_follow <= 1'b0;
+    end else begin
+      follow_known <= follow_known_next && !map_close;
+      follow_same <= follow_same_next;
+      candidate_follow <= follow_next && !map_close;
+    end
+  end
+
   // CANDIDATE OUTPUT
   // A candidate that finds no credit or no free slot is not held: the walk
   // drops everything behind it and reads again from its index, which keeps
@@ -755,28 +818,30 @@
 
   // ASSERTIONS
   // The checks sample rst_n only to disable themselves, which the linter
-  // reports as a reset used both ways.
+  // reports as a reset used both ways. An unknown reset disables them too,
+  // because the core reset is unknown until its synchronizer has seen two
+  // clk edges.
   /* verilator lint_off SYNCASYNCNET */
   // A first reject is answered by a re-offer or a drop three cycles later,
   // inside the 6 allowed, unless the map closes first.
   reoffer_in_time: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     $past(outcome_valid && !outcome.accepted && !slot_reoffered[outcome.tag] && !map_close, 3)
     && !$past(map_close, 2) && !$past(map_close, 1)
     |-> reoffer_valid || reoffer_drop
   );
 
   outcome_for_open_slot: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     outcome_valid |-> slot_busy[outcome.tag] && !slot_resolved[outcome.tag]
   );
 
   credits_bounded: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     credits <= 3'(CANDIDATE_CREDITS)
   );
   ring_request_current: assert property (
-    @(posedge clk) disable iff (!rst_n)
+    @(posedge clk) disable iff (rst_n !== 1'b1)
     table_valid |-> ring_request == table_request && ring_select == table_select
   );
 
diff -ruN a/rtl/kolyma_dba.sv b/rtl/kolyma_dba.sv
--- a/rtl/kolyma_dba.sv
+++ b/rtl/kolyma_dba.sv
@@ -54,7 +54,12 @@
     .clk_out (ring_clock)
   );
 
-  kd_reset_sync u_core_reset_sync (
+  // The core reset passes the synchronizer on both edges, so that the core
+  // enters reset just after a rising clk edge and the SRAM enables, which it
+  // holds low as data, fall on that edge.
+  kd_reset_sync #(
+    .ASSERT_SYNC (1'b1)
+  ) u_core_reset_sync (
     .clk       (clk),
     .rst_n_in  (rst_n),
     .test_mode (test_mode),
@@ -238,6 +243,7 @@
   logic       walk_idle [TENANTS];
   logic       candidate_valid [TENANTS];
   candidate_t candidate [TENANTS];
+  logic       candidate_follow [TENANTS];
   logic       candidate_credit [TENANTS];
   logic       outcome_valid [TENANTS];
   outcome_t   outcome;
@@ -273,6 +279,7 @@
       .walk_idle        (walk_idle[t]),
       .candidate_valid  (candidate_valid[t]),
       .candidate        (candidate[t]),
+      .candidate_follow (candidate_follow[t]),
       .candidate_credit (candidate_credit[t]),
       .outcome_valid    (outcome_valid[t]),
       .outcome          (outcome),
@@ -305,6 +312,7 @@
     .burst_limit      (burst_limit),
     .candidate_valid  (candidate_valid),
     .candidate        (candidate),
+    .candidate_follow (candidate_follow),
     .candidate_credit (candidate_credit),
     .head_valid       (head_valid),
     .head_tenant      (head_tenant),
