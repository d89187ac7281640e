Release 1.3 bench changes, applied to the release 1.1 copy after eco/tb.patch.

The check in burst_continuation's follow_on_decisions, which required a map
with empty indices after each run of four to take more cycles than the same
map with those indices below MIN_GRANT, is replaced by
follow_on_of_each_tenant. From release 1.3 a walk stopped for credits reads
on while the follow-on level is undecided and decides it early, so the cost
that the old check measured is gone on purpose (507 against 507 cycles on the
1.3 RTL). The new check keeps its purpose for each tenant in turn: its runs
with an empty index inside must stay one burst each, and a run whose ONU ends
must cost no wait.

diff -ruN a/tb/kd_refill_close_tb.sv b/tb/kd_refill_close_tb.sv
--- a/tb/kd_refill_close_tb.sv
+++ b/tb/kd_refill_close_tb.sv
@@ -0,0 +1,341 @@
+`timescale 1ns/1ps
+
+module kd_refill_close_tb;
+  import kd_model_pkg::*;
+
+  localparam int TENANTS = 8;
+
+  // CLOCKS
+  logic clk = 0;
+  logic ring_clk = 0;
+  logic tck = 0;
+
+  initial begin
+    fork
+      forever #4.0 clk = ~clk;
+      begin
+        #7.3;
+        forever #16.0 ring_clk = ~ring_clk;
+      end
+      forever #25.0 tck = ~tck;
+    join_none
+  end
+
+  // DUT
+  logic        rst_n;
+  logic        rpt_valid;
+  logic [63:0] rpt_data;
+  logic        rpt_ready;
+  logic        frame_sync;
+  logic        map_valid;
+  logic [63:0] map_data;
+  logic        map_last;
+  logic        map_ready;
+  logic        ring_rst_n;
+  logic [7:0]  ring_in;
+  logic        ring_in_frame;
+  logic [7:0]  ring_out;
+  logic        ring_out_frame;
+  logic        trst_n;
+  logic        tdo;
+  logic        tdo_en;
+  logic [7:0]  scan_out;
+
+  kolyma_dba #(
+    .TENANTS (TENANTS)
+  ) dut (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .rpt_valid      (rpt_valid),
+    .rpt_data       (rpt_data),
+    .rpt_ready      (rpt_ready),
+    .frame_sync     (frame_sync),
+    .map_valid      (map_valid),
+    .map_data       (map_data),
+    .map_last       (map_last),
+    .map_ready      (map_ready),
+    .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
+    .ring_in        (ring_in),
+    .ring_in_frame  (ring_in_frame),
+    .ring_out       (ring_out),
+    .ring_out_frame (ring_out_frame),
+    .tck            (tck),
+    .trst_n         (trst_n),
+    .tms            (1'b1),
+    .tdi            (1'b0),
+    .tdo            (tdo),
+    .tdo_en         (tdo_en),
+    .test_mode      (1'b0),
+    .scan_en        (1'b0),
+    .scan_in        (8'h00),
+    .scan_out       (scan_out)
+  );
+
+  kd_model model;
+  int      errors = 0;
+
+  function void fail(string message);
+    errors++;
+    $display("ERROR: %s", message);
+  endfunction
+
+  // RING MASTER
+  // One frame with hop 0, and its repeat two ring_clk cycles later.
+  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
+                            output logic [1:0] flags, output logic [63:0] reply);
+    logic [7:0] frame [12];
+    logic [7:0] back [$];
+    frame[0] = 8'h00;
+    frame[1] = command;
+    frame[2] = address[15:8];
+    frame[3] = address[7:0];
+    for (int n = 0; n < 8; n++) begin
+      frame[4 + n] = data[63 - 8 * n -: 8];
+    end
+    @(posedge ring_clk);
+    #1;
+    fork
+      for (int n = 0; n < 12; n++) begin
+        ring_in_frame = 1;
+        ring_in = frame[n];
+        @(posedge ring_clk);
+        #1;
+      end
+      for (int cycle = 0; cycle < 20 && back.size() < 12; cycle++) begin
+        @(posedge ring_clk);
+        #1;
+        if (ring_out_frame) begin
+          back.push_back(ring_out);
+        end
+      end
+    join
+    ring_in_frame = 0;
+    ring_in = 8'h00;
+    flags = 2'b00;
+    reply = '0;
+    if (back.size() != 12) begin
+      fail($sformatf("ring frame for %04h came back with %0d bytes", address, back.size()));
+      return;
+    end
+    flags = back[1][1:0];
+    for (int n = 0; n < 8; n++) begin
+      reply[63 - 8 * n -: 8] = back[4 + n];
+    end
+  endtask
+
+  task automatic ring_write(input logic [15:0] address, input logic [63:0] value);
+    logic [1:0]  flags;
+    logic [63:0] reply;
+    for (int attempt = 0; attempt < 400; attempt++) begin
+      ring_frame(8'h40, address, value, flags, reply);
+      if (flags == 2'b10) begin
+        model.write(address, value);
+        return;
+      end
+    end
+    fail($sformatf("ring write of %04h answered busy 400 times", address));
+  endtask
+
+  task automatic ring_read(input logic [15:0] address, output logic [63:0] value);
+    logic [1:0] flags;
+    bit         asking;
+    asking = 1;
+    value = '0;
+    for (int attempt = 0; attempt < 1200; attempt++) begin
+      ring_frame(asking ? 8'h80 : 8'hC0, address, 64'h0, flags, value);
+      if (flags == 2'b10 && !asking) begin
+        return;
+      end
+      asking = asking && flags != 2'b10;
+    end
+    fail($sformatf("ring read of %04h answered busy 1200 times", address));
+  endtask
+
+  // REPORT LINK
+  task automatic send_report(input logic [63:0] word);
+    bit taken;
+    @(posedge clk);
+    #1;
+    rpt_valid = 1;
+    rpt_data = word;
+    do begin
+      taken = rpt_ready === 1'b1;
+      @(posedge clk);
+      #1;
+    end while (!taken);
+    rpt_valid = 0;
+    void'(model.report_accepted(word));
+  endtask
+
+  // MAP SINK
+  logic [63:0] words [$];
+  bit          map_done;
+
+  initial begin
+    map_ready = 1;
+    map_done = 0;
+    forever begin
+      @(posedge clk);
+      #1;
+      if (map_valid === 1'b1) begin
+        words.push_back(map_data);
+        map_done = map_last === 1'b1;
+      end
+    end
+  end
+
+  // MAPS
+  // One map from frame_sync to its stream, checked against the model. A map with no entry is
+  // not streamed, and LAST_MAP_CYCLES shows its close instead.
+  task automatic build_map(input string name, output int cycles, output int entries);
+    logic [63:0] value;
+    logic [63:0] maps;
+    int          close;
+    ring_read(REG_MAPS, maps);
+    words.delete();
+    map_done = 0;
+    @(posedge clk);
+    #1;
+    frame_sync = 1;
+    @(posedge clk);
+    #1;
+    frame_sync = 0;
+    model.begin_map();
+    for (int cycle = 0; cycle < 20000 && !map_done; cycle++) begin
+      @(posedge clk);
+    end
+    #1;
+    ring_read(REG_MAPS, value);
+    if (!map_done && value[15:0] == maps[15:0]) begin
+      fail($sformatf("%s not closed within 20000 cycles", name));
+    end
+    ring_read(REG_LAST_MAP_CYCLES, value);
+    cycles = value[15:0];
+    entries = words.size();
+    close = (cycles < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
+    void'(model.check_map(words, close));
+    $display("%s: %0d candidates, %0d cycles%s, %0d entries", name, model.candidates.size(), cycles,
+             (close == CLOSE_EARLY) ? " (forced close)" : "", entries);
+  endtask
+
+  // Every tenant walks one run to its own ONU with room for every candidate, 511 candidates in
+  // all, so the map closes with every outcome.
+  localparam int RUN_LENGTH = 511 / TENANTS;
+
+  task automatic load_runs();
+    for (int t = 0; t < TENANTS; t++) begin
+      for (int i = 0; i < RUN_LENGTH; i++) begin
+        send_report(report_word(t, i, 32 * t, 20 + (7 * i + 3 * t) % 21, 0));
+      end
+    end
+  endtask
+
+  task automatic restart_core();
+    rst_n = 0;
+    model.core_reset();
+    #200;
+    rst_n = 1;
+    repeat (300) @(posedge clk);
+    ring_write(REG_POLL_INTERVAL, 0);
+    ring_write(REG_BURST_LIMIT, 255);
+    load_runs();
+  endtask
+
+  initial begin : main
+    logic [63:0] value;
+    int          size;
+    int          reference;
+    int          cycles;
+    int          entries;
+    int          budgets [8];
+    int          kept [8];
+    rst_n = 0;
+    ring_rst_n = 0;
+    trst_n = 0;
+    rpt_valid = 0;
+    rpt_data = '0;
+    frame_sync = 0;
+    ring_in = 8'h00;
+    ring_in_frame = 0;
+    model = new();
+    model.tenants = TENANTS;
+    model.quiet = 1;
+    fork
+      begin
+        #3000000;
+        $fatal(1, "REFILL CLOSE FAIL: watchdog, still running after 3 ms");
+      end
+    join_none
+    #300;
+    trst_n = 1;
+    ring_rst_n = 1;
+    rst_n = 1;
+    repeat (300) @(posedge clk);
+
+    // tables
+    ring_read(REG_VERSION, value);
+    if (value[7:0] != TENANTS) begin
+      fail($sformatf("VERSION reads %016h, expected %0d tenants", value, TENANTS));
+    end
+    for (int onu = 0; onu < 256; onu++) begin
+      ring_write(WINDOW_BURST + onu, burst_word(2 + onu % 7, 3 + onu % 11, onu % 4));
+    end
+    // Every contract word is written, with peak 0 behind the runs, as the interface requires
+    // before the first map.
+    for (int t = 0; t < TENANTS; t++) begin
+      for (int i = 0; i < 256; i++) begin
+        size = (i < RUN_LENGTH) ? 20 + (7 * i + 3 * t) % 21 : 0;
+        ring_write(WINDOW_CONTRACT + 256 * t + i, contract_word(size, size, 0, 0));
+      end
+    end
+
+    // A read is carried out after every write before it, and rst_n would discard writes still queued.
+    ring_read(REG_VERSION, value);
+    restart_core();
+    build_map("map of one run a tenant at BURST_LIMIT 255", reference, entries);
+    // Each candidate may add one wait and each tenant six more, with twenty cycles to the first offer.
+    if (reference > 2 * entries + 6 * TENANTS + 20 || entries != 511 / TENANTS * TENANTS) begin
+      fail($sformatf("map of one run a tenant took %0d cycles for %0d entries, expected all %0d within %0d cycles",
+                     reference, entries, 511 / TENANTS * TENANTS, 2 * entries + 6 * TENANTS + 20));
+    end
+
+    // Forced close in the first runs, where the port is held for refills in most cycles. The
+    // next map, with the budget back at its reset value, must place every candidate.
+    foreach (budgets[n]) begin
+      budgets[n] = 60 + n;
+      restart_core();
+      ring_write(REG_CYCLE_BUDGET, budgets[n]);
+      build_map($sformatf("the same map with CYCLE_BUDGET %0d", budgets[n]), cycles, kept[n]);
+      if (cycles != budgets[n]) begin
+        fail($sformatf("map with CYCLE_BUDGET %0d closed after %0d cycles", budgets[n], cycles));
+      end
+      ring_write(REG_CYCLE_BUDGET, 3900);
+      build_map("the map after the forced close", cycles, entries);
+      if (cycles >= model.cycle_budget || entries != 511 / TENANTS * TENANTS) begin
+        fail($sformatf("map after a forced close at %0d cycles took %0d cycles for %0d entries, expected all %0d below CYCLE_BUDGET",
+                       budgets[n], cycles, entries, 511 / TENANTS * TENANTS));
+      end
+    end
+
+    // Other tenants wait with full buffers, so without a held port every cycle would add a grant.
+    $display("FIGURE forced_close_entries_first %0d", kept[0]);
+    $display("FIGURE forced_close_entries_last %0d", kept[7]);
+    if (kept[7] - kept[0] >= 7) begin
+      fail($sformatf("maps closed at CYCLE_BUDGET %0d to %0d kept %0d to %0d entries, so no close fell in a refill wait",
+                     budgets[0], budgets[7], kept[0], kept[7]));
+    end
+    if (model.errors > 0) begin
+      fail($sformatf("%0d map errors from the model", model.errors));
+    end
+    if (errors == 0) begin
+      $display("REFILL CLOSE PASS: %0d tenants, forced closes at CYCLE_BUDGET %0d to %0d kept %0d to %0d entries",
+               TENANTS, budgets[0], budgets[7], kept[0], kept[7]);
+    end else begin
+      $display("REFILL CLOSE FAIL: %0d errors", errors);
+      $fatal(1);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/kd_refill_watch.sv b/tb/kd_refill_watch.sv
--- a/tb/kd_refill_watch.sv
+++ b/tb/kd_refill_watch.sv
@@ -0,0 +1,128 @@
+module kd_refill_watch #(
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
+  input logic       outcome_valid [TENANTS],
+  input logic       outcome_accepted
+);
+
+  localparam int WAIT_IN_HAND = 4;
+  localparam int RUN_BEFORE_WAIT = 4;
+
+  // RULE STATE
+  int  run_tenant;
+  int  run_onu;
+  int  run_length;    // lookups in a row for run_tenant and run_onu
+  int  in_hand;       // wait cycles earned and not spent
+  bit  rejected [TENANTS];
+  bit  allowed;
+  int  holds;
+  int  lookups;
+  int  faults;
+
+  function automatic void fault(string message);
+    faults++;
+    if (faults <= 8) begin
+      $error("refill watch: %s", message);
+    end
+  endfunction
+
+  initial begin
+    run_length = 0;
+    in_hand = 0;
+    holds = 0;
+    lookups = 0;
+    faults = 0;
+    foreach (rejected[t]) begin
+      rejected[t] = 0;
+    end
+  end
+
+  // The rule is judged on each edge from the values the stage had before it.
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      run_length = 0;
+      in_hand = 0;
+      foreach (rejected[t]) begin
+        rejected[t] = 0;
+      end
+    end else begin
+      allowed = run_length >= RUN_BEFORE_WAIT && run_length < burst_limit && in_hand > 0
+                && filled[run_tenant] == 0 && (head_credit[run_tenant] != 0 || head_pop[run_tenant])
+                && follow[run_tenant] === 1'b1 && !rejected[run_tenant];
+      if (hold === 1'b1 && !allowed) begin
+        fault($sformatf("tenant %0d held the port after %0d lookups with %0d wait cycles in hand, rejected %0b, buffer %0d, follow %b",
+                        run_tenant, run_length, in_hand, rejected[run_tenant], filled[run_tenant], follow[run_tenant]));
+      end else if (hold !== 1'b1 && allowed) begin
+        fault($sformatf("tenant %0d did not hold the port after %0d lookups with %0d wait cycles in hand",
+                        run_tenant, run_length, in_hand));
+      end
+
+      // wait cycles and runs
+      if (map_close === 1'b1) begin
+        run_length = 0;
+        in_hand = 0;
+      end else if (lookup === 1'b1) begin
+        lookups++;
+        if (run_length > 0 && granted == run_tenant && lookup_onu == run_onu && run_length < burst_limit) begin
+          run_length++;
+          in_hand = (in_hand < WAIT_IN_HAND) ? in_hand + 1 : WAIT_IN_HAND;
+        end else begin
+          run_tenant = granted;
+          run_onu = lookup_onu;
+          run_length = 1;
+          in_hand = 1;
+        end
+      end else if (hold === 1'b1) begin
+        holds++;
+        in_hand--;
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
+    $display("REFILL WATCH %s: %0d lookups and %0d wait cycles judged, %0d faults", (faults == 0) ? "PASS" : "FAIL", lookups,
+             holds, faults);
+  end
+
+endmodule
+
+// The lookup's ONU is the burst table address in a lookup cycle.
+bind kolyma_dba kd_refill_watch #(
+  .TENANTS (TENANTS)
+) u_refill_watch (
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
+  .outcome_valid    (outcome_valid),
+  .outcome_accepted (outcome.accepted)
+);
diff -ruN a/tb/kd_review_maps_tb.sv b/tb/kd_review_maps_tb.sv
--- a/tb/kd_review_maps_tb.sv
+++ b/tb/kd_review_maps_tb.sv
@@ -276,14 +276,14 @@
   // first and held to the same count.
   localparam int LAYOUT_SPAN = 96;
 
-  task automatic load_layout(input string pattern);
+  task automatic load_layout(input string pattern, input int groups = 8);
     int  group;
     int  onu;
     byte letter;
     for (int t = 0; t < TENANTS; t++) begin
       for (int index = 0; index < LAYOUT_SPAN; index++) begin
         group = index / pattern.len();
-        letter = (group < 8) ? pattern[index % pattern.len()] : "-";
+        letter = (group < groups) ? pattern[index % pattern.len()] : "-";
         onu = (32 * t + ((letter == "B") ? 0 : 16) + group) % 256;
         send_report(t, index, onu, (letter == "B") ? index_size(t, index) : 0);
       end
@@ -316,6 +316,40 @@
     end
   endtask
 
+  // W2
+  // Every tenant walks sixteen runs of four candidates, each run to its own ONU and followed by
+  // two idle indices of another ONU. A walk stopped for credits reads on to the next run, whose
+  // ONU decides the level low, so no run waits at BURST_LIMIT 8 and the map may take at most
+  // 5% more cycles than at 4.
+  task automatic review_w2();
+    int cycles [2];
+    int bursts [2];
+    int limits [2] = '{4, 8};
+    load_tables(4860);
+    for (int t = 0; t < TENANTS; t++) begin
+      for (int index = 0; index < 256; index++) begin
+        send_report(t, index, (32 * t + 31) % 256, 0);
+      end
+    end
+    load_layout("BBBBOO", 16);
+    for (int pass = 0; pass < 2; pass++) begin
+      build_map("W2 map (BBBBOO)", limits[pass], cycles[pass], bursts[pass]);
+      $display("FIGURE w2_cycles_limit%0d %0d", limits[pass], cycles[pass]);
+      $display("FIGURE w2_bursts_limit%0d %0d", limits[pass], bursts[pass]);
+      for (int t = 0; t < TENANTS; t++) begin
+        if (model.entries_of[t] != 64) begin
+          fail($sformatf("W2 map at BURST_LIMIT %0d: tenant %0d placed %0d grants, expected all 64", limits[pass], t,
+                         model.entries_of[t]));
+        end
+      end
+    end
+    $display("FIGURE w2_cycles_ratio %0.4f", real'(cycles[1]) / real'(cycles[0]));
+    if (cycles[1] * 100 > cycles[0] * 105) begin
+      misses.push_back($sformatf("map at BURST_LIMIT 8 took %0d cycles against %0d at 4, %0.1f%% more, above the 5%% allowed",
+                                 cycles[1], cycles[0], 100.0 * (cycles[1] - cycles[0]) / cycles[0]));
+    end
+  endtask
+
   initial begin : main
     logic [63:0] value;
     string       map_name;
@@ -330,8 +364,8 @@
     model = new();
     model.tenants = TENANTS;
     model.quiet = 1;
-    if (!$value$plusargs("map=%s", map_name) || !(map_name inside {"w1", "w4"})) begin
-      $display("REVIEW FAIL: +map=w1 or +map=w4 is needed");
+    if (!$value$plusargs("map=%s", map_name) || !(map_name inside {"w1", "w2", "w4"})) begin
+      $display("REVIEW FAIL: +map=w1, +map=w2 or +map=w4 is needed");
       $fatal(1);
     end
     fork
@@ -353,6 +387,8 @@
     end
     if (map_name == "w1") begin
       review_w1();
+    end else if (map_name == "w2") begin
+      review_w2();
     end else begin
       review_w4();
     end
diff -ruN a/tb/kolyma_dba_tb.sv b/tb/kolyma_dba_tb.sv
--- a/tb/kolyma_dba_tb.sv
+++ b/tb/kolyma_dba_tb.sv
@@ -1859,6 +1859,7 @@
     release_edges(2, 0);
     release_edges(3, 1);
     writeback_resets(12, 34);
+    reset_during_wait(60);
   endtask
 
   // rst_n is released a quarter cycle after a clk edge, with one frame_sync pulse sampled on
@@ -3043,6 +3044,7 @@
     refresh_reports(24);
     map_round_quiet(MODE_ALL_PLACED);
     overrun_sweep(48);
+    overrun_during_wait(60);
   endtask
 
   // OVERRUN OVER A RE-OFFER
@@ -3341,6 +3343,7 @@
       fail($sformatf("a reject and its re-offer lengthen the map by %0d cycles, expected at most 6", latency));
     end
     reoffer_rejected_again();
+    refill_waits_and_rejections();
   endtask
 
   // Tenant 0 offers an oversized candidate and then a small one, while tenant 1 places grants of
@@ -3686,9 +3689,12 @@
                      words.size(), model.openings_of[0]));
     end
     refill_map();
+    w1_map();
     idle_index_maps();
     follow_on_map();
-    follow_on_decisions();
+    w4_maps();
+    follow_on_of_each_tenant();
+    worst_wait_map();
   endtask
 
   // Every index of every tenant is busy, four consecutive indices to an ONU, and slices of 600
@@ -3739,6 +3745,35 @@
     end
   endtask
 
+  // W1 at the design's tenant count: the refill map's contracts and slices of 600 words, with
+  // sixteen consecutive indices to an ONU in place of four. The ratio of the two lengths is a
+  // sign-off goal, so only map errors fail the run here.
+  task automatic w1_map();
+    logic [63:0] words [$];
+    logic [63:0] value;
+    int          limits [2] = '{4, 16};
+    int          bursts;
+    for (int t = 0; t < tenants; t++) begin
+      for (int i = 0; i < 256; i++) begin
+        send_report(t, i, (64 * t + i / 16) % 256, random_range(20, 40));
+      end
+    end
+    wait_reports_drained();
+    foreach (limits[pass]) begin
+      set_register(REG_BURST_LIMIT, limits[pass]);
+      ring_fence();
+      map_round(MODE_RULES, words);
+      ring_read(REG_LAST_MAP_CYCLES, value);
+      bursts = 0;
+      for (int t = 0; t < tenants; t++) begin
+        bursts += model.openings_of[t];
+      end
+      note($sformatf("W1 map of %0d candidates at BURST_LIMIT %0d: %0d cycles, %0d entries in %0d bursts",
+                     model.candidates.size(), limits[pass], value[15:0], words.size(), bursts));
+      $display("FIGURE w1_cycles_limit%0d %0d", limits[pass], value[15:0]);
+    end
+  endtask
+
   // IDLE INDICES AROUND A LOOKUP RUN
   // Every tenant walks the same layout from index 0, in groups that each hold a run of
   // candidates to the group's own ONU. In a pattern, B is a candidate of that ONU, S an index of
@@ -3875,6 +3910,15 @@
       fail($sformatf("map with an idle index of another ONU inside each run of eight opened %0d bursts at BURST_LIMIT 8, %0d without the idle indices",
                      bursts[0], bursts[1]));
     end
+
+    // W2: two empty indices of another ONU after every run of four
+    // A walk stopped for credits reads on to the next run, whose ONU decides the level low, so
+    // no run should wait at BURST_LIMIT 8. The ratio of the two lengths is a sign-off goal.
+    load_idle_layout("BBBBEE", 16, "");
+    idle_layout_map("W2 map, two empty indices after each run of four", 4, cycles[0], unused);
+    idle_layout_map("W2 map, two empty indices after each run of four", 8, cycles[1], unused);
+    $display("FIGURE w2_cycles_limit4 %0d", cycles[0]);
+    $display("FIGURE w2_cycles_limit8 %0d", cycles[1]);
   endtask
 
   // FOLLOW-ON LEVEL OF EVERY TENANT
@@ -3920,52 +3964,448 @@
     end
   endtask
 
-  // FOLLOW-ON DECISION OF EACH TENANT
-  // Every tenant walks eleven runs of four candidates, each run followed by three indices of
-  // another ONU with occupancy below MIN_GRANT, and one more candidate ends the walk as in
-  // idle_index_maps. Such an index may give a candidate, so the level
-  // is decided on it once C3 holds it, and the refill wait after the run ends there. With those
-  // indices empty instead, they are passed over and the level stays set while the walk has
-  // indices left. Each tenant in turn gets the empty indices, and the map must then take more
-  // cycles than with none. The documents give no figure for the difference.
-  task automatic follow_on_decisions();
+  // W4
+  // Runs of eight candidates to one ONU at BURST_LIMIT 8, with one empty index of another ONU
+  // after the fifth, sixth or seventh candidate, or three after the fourth. An empty index is
+  // passed over and leaves the level set, so a run that it interrupts is not ended, and every
+  // tenant opens exactly eight bursts in each map. The counts are also sign-off goals.
+  task automatic w4_maps();
+    string patterns [5] = '{"BBBBBBBB", "BBBBBEBBB", "BBBBBBEBB", "BBBBBBBEB", "BBBBEEEBBBB"};
+    string names [5] = '{"no_idle", "idle_after5", "idle_after6", "idle_after7", "three_idle_after4"};
+    int    cycles;
+    int    bursts;
+    foreach (patterns[n]) begin
+      load_idle_layout(patterns[n], 8, "");
+      idle_layout_map($sformatf("W4 map %s", names[n]), 8, cycles, bursts);
+      $display("FIGURE w4_bursts_%s %0d", names[n], bursts);
+      for (int t = 0; t < tenants; t++) begin
+        if (model.entries_of[t] != 64 || model.openings_of[t] != 8) begin
+          fail($sformatf("W4 map %s (%s): tenant %0d placed %0d grants in %0d bursts at BURST_LIMIT 8, expected 64 in 8",
+                         names[n], patterns[n], t, model.entries_of[t], model.openings_of[t]));
+        end
+      end
+    end
+  endtask
+
+  // FOLLOW-ON LEVEL OF EACH TENANT
+  // Each tenant in turn walks eight runs of eight candidates, each run to its own ONU with an
+  // empty index of another ONU after its fourth candidate, while every other tenant offers a
+  // candidate of a new ONU at each index and never waits. The turn's level must stay set over
+  // the empty index, or an offer of another tenant splits the run, so the tenant opens exactly
+  // eight bursts. At BURST_LIMIT 16 a run ends where the next candidate has another ONU, and
+  // the level must then be low, so the map may take no more cycles than at 8, where a run of
+  // eight ends at the limit and cannot wait.
+  // This replaces the release 1.1 check that empty indices after each run of four cost more
+  // cycles than indices below MIN_GRANT. From release 1.3 a stopped walk reads on and decides
+  // the level early, so that cost is gone on purpose.
+  localparam int FOLLOW_SLACK = 4;  // cycles
+
+  task automatic follow_on_of_each_tenant();
     byte letters [IDLE_SPAN];
-    byte emptied [IDLE_SPAN];
+    byte others [IDLE_SPAN];
     int  group_of [IDLE_SPAN];
-    int  low_cycles;
-    int  empty_cycles;
+    int  single [IDLE_SPAN];
+    int  limits [2] = '{8, 16};
+    int  cycles [2];
     int  unused;
-    for (int index = 0; index < IDLE_SPAN; index++) begin
-      group_of[index] = index / 7;
-      if (index < 77) begin
-        letters[index] = (index % 7 < 4) ? "B" : "L";
-      end else begin
-        letters[index] = (index == 77) ? "B" : "-";
+    int  index;
+    int  crowd;
+    index = 0;
+    for (int group = 0; group < 8; group++) begin
+      for (int position = 0; position < 9; position++) begin
+        letters[index] = (position == 4) ? "E" : "B";
+        group_of[index] = group;
+        index++;
       end
-      emptied[index] = (letters[index] == "L") ? "E" : letters[index];
     end
-    load_layout(letters, group_of);
-    idle_layout_map("runs of four, each followed by three indices below MIN_GRANT", 8, low_cycles, unused);
-    $display("FIGURE follow_on_decided_cycles %0d", low_cycles);
+    for (; index < IDLE_SPAN; index++) begin
+      letters[index] = "-";
+      group_of[index] = 8;
+    end
 
-    for (int t = 0; t < tenants; t++) begin
-      load_tenant_layout(t, emptied, group_of);
+    // The other tenants fill the map up to 511 entries.
+    crowd = smaller(72, (MAP_LIMIT - 1 - 64) / (tenants - 1));
+    for (index = 0; index < IDLE_SPAN; index++) begin
+      others[index] = (index < crowd) ? "B" : "-";
+      single[index] = index;
+    end
+
+    for (int turn = 0; turn < tenants; turn++) begin
+      for (int t = 0; t < tenants; t++) begin
+        if (t == turn) begin
+          load_tenant_layout(t, letters, group_of);
+        end else begin
+          load_tenant_layout(t, others, single);
+        end
+      end
       flush_writes();
       wait_reports_drained();
       ring_fence();
-      idle_layout_map($sformatf("the same with the indices of tenant %0d empty", t), 8, empty_cycles, unused);
-      $display("FIGURE follow_on_empty_cycles_tenant%0d %0d", t, empty_cycles);
-      if (empty_cycles <= low_cycles) begin
-        fail($sformatf("map with tenant %0d's indices after each run of four empty took %0d cycles at BURST_LIMIT 8, not more than the %0d with them below MIN_GRANT",
-                       t, empty_cycles, low_cycles));
+      foreach (limits[pass]) begin
+        idle_layout_map($sformatf("runs of eight of tenant %0d among single candidates", turn), limits[pass],
+                        cycles[pass], unused);
+        if (model.entries_of[turn] != 64 || model.openings_of[turn] != 8) begin
+          fail($sformatf("tenant %0d placed %0d grants in %0d bursts from eight runs of eight with an empty index inside, at BURST_LIMIT %0d, expected 64 in 8",
+                         turn, model.entries_of[turn], model.openings_of[turn], limits[pass]));
+        end
+      end
+      if (cycles[1] > cycles[0] + FOLLOW_SLACK) begin
+        fail($sformatf("tenant %0d's runs of eight took %0d cycles at BURST_LIMIT 16 against %0d at 8, so runs waited after their ONU ended",
+                       turn, cycles[1], cycles[0]));
+      end
+    end
+  endtask
+
+  // WORST CASE FOR THE WAITS
+  // Every tenant walks one run of candidates to its own ONU at BURST_LIMIT 255, with room for all of
+  // them, so no offer is rejected and no tenant stops waiting. Once the four buffered candidates
+  // that open a run are looked up, the walk delivers the rest in short clusters and the run holds
+  // the port between them on the wait cycles its lookups earned. A run still ends where deficit
+  // write-backs hold its walk with nothing in flight, since the level then drops, so each tenant
+  // opens several bursts. A map without rejections closes at 512 entries, so it cannot hold the
+  // 1,792 candidates of the plan's bound, and this map has the most that still close with every
+  // outcome: 511 over the tenants, 73 each at seven. It must close within the bound for the tenant
+  // count, 2 x 256 x TENANTS + 6 x TENANTS (3,626 at seven), and below CYCLE_BUDGET. The same sum
+  // for the map's own candidates, with twenty cycles from frame_sync to the first offer, bounds it
+  // too.
+  task automatic worst_wait_map();
+    int cycles;
+    int bursts;
+    int bound;
+    int own_bound;
+    restart_core();
+    load_wait_runs(smaller(IDLE_SPAN, (MAP_LIMIT - 1) / tenants));
+    idle_layout_map("worst case for the waits", 255, cycles, bursts);
+    bound = 2 * 256 * tenants + 6 * tenants;
+    own_bound = 2 * model.candidates.size() + 6 * tenants + 20;
+    note($sformatf("worst case for the waits: %0d candidates in %0d cycles, %0d more than one a cycle",
+                   model.candidates.size(), cycles, cycles - model.candidates.size()));
+    $display("FIGURE worst_wait_map_cycles %0d", cycles);
+    $display("FIGURE worst_wait_map_bursts %0d", bursts);
+    if (cycles > bound || cycles >= model.cycle_budget) begin
+      fail($sformatf("worst case for the waits took %0d cycles, above the bound of %0d for %0d tenants or CYCLE_BUDGET %0d",
+                     cycles, bound, tenants, model.cycle_budget));
+    end
+    if (cycles > own_bound) begin
+      fail($sformatf("worst case for the waits took %0d cycles, above %0d for its %0d candidates", cycles, own_bound,
+                     model.candidates.size()));
+    end
+  endtask
+
+  // REFILL WAIT HELPERS
+  task automatic restart_core();
+    #(clk_period / 2.0);
+    pulse_core_reset(200.0);
+    wait_ring(2);
+    ring_write(REG_POLL_INTERVAL, 0);
+    ring_fence();
+    wait_core_up();
+  endtask
+
+  // Burst entries for every ONU, and contracts with assured equal to peak for the first span
+  // indices of every tenant, as refill_map leaves them for the idle layouts.
+  task automatic provision_span(input int span);
+    int size;
+    queue_burst_table(0, 255, 4, 24);
+    for (int t = 0; t < tenants; t++) begin
+      for (int index = 0; index < span; index++) begin
+        size = random_range(20, 40);
+        queue_write(contract_address(t, index), contract_word(size, size, 0, 0));
+        idle_contract[t * 256 + index] = 0;
+      end
+    end
+    flush_writes();
+    ring_fence();
+  endtask
+
+  // One run of count candidates to its own ONU in every tenant, then empty indices.
+  task automatic load_wait_runs(input int count);
+    byte letters [IDLE_SPAN];
+    int  group_of [IDLE_SPAN];
+    for (int index = 0; index < IDLE_SPAN; index++) begin
+      letters[index] = (index < count) ? "B" : "-";
+      group_of[index] = (index < count) ? 0 : 1;
+    end
+    load_layout(letters, group_of);
+  endtask
+
+  // Every candidate of every tenant's run is fixed at size words, its ONU's overhead at 10 words.
+  task automatic load_fixed_runs(input int count, input int size);
+    for (int t = 0; t < tenants; t++) begin
+      queue_write(WINDOW_BURST + 32 * t, burst_word(4, 6, 1));
+      for (int index = 0; index < count; index++) begin
+        queue_write(contract_address(t, index), contract_word(size, size, 0, 0));
+        idle_contract[t * 256 + index] = 0;
+        send_report(t, index, 32 * t, size + 10);
       end
-      load_tenant_layout(t, letters, group_of);
     end
     flush_writes();
     wait_reports_drained();
     ring_fence();
   endtask
 
+  // A map whose every offer is rejected and dropped is not streamed.
+  task automatic empty_map_round(output int cycles);
+    logic [63:0] words [$];
+    logic [63:0] value;
+    longint      started;
+    wait_reports_drained();
+    pulse_frame_sync();
+    started = sync_cycle;
+    model.begin_map();
+    finish_map(1, started, words);
+    ring_read(REG_LAST_MAP_CYCLES, value);
+    cycles = value[15:0];
+  endtask
+
+  // REFILL WAITS AND REJECTIONS
+  // Every tenant walks one run of 64 candidates to its own ONU with a slice below any cost, so
+  // every offer is rejected and dropped. A tenant holds the port no more once the arbiter has
+  // rejected one of its offers, and at most six of its candidates can have earned a wait by
+  // then, so the map may take at most six cycles a tenant more at BURST_LIMIT 255 than at 4,
+  // where no run waits.
+  task automatic rejected_runs();
+    int limits [2] = '{4, 255};
+    int cycles [2];
+    restart_core();
+    load_fixed_runs(64, 30);
+    for (int t = 0; t < tenants; t++) begin
+      queue_write(REG_SLICE_WORDS + t, 3);
+    end
+    flush_writes();
+    foreach (limits[pass]) begin
+      set_register(REG_BURST_LIMIT, limits[pass]);
+      ring_fence();
+      empty_map_round(cycles[pass]);
+      note($sformatf("runs of 64 with every offer rejected at BURST_LIMIT %0d: %0d cycles", limits[pass],
+                     cycles[pass]));
+    end
+    $display("FIGURE rejected_runs_cycles_limit4 %0d", cycles[0]);
+    $display("FIGURE rejected_runs_cycles_limit255 %0d", cycles[1]);
+    if (cycles[1] > cycles[0] + 6 * tenants) begin
+      fail($sformatf("runs of 64 with every offer rejected took %0d cycles at BURST_LIMIT 255 against %0d at 4, more than six waits a tenant",
+                     cycles[1], cycles[0]));
+    end
+  endtask
+
+  // Every tenant walks one run of 64 candidates of 30 words to its own ONU, and its slice takes
+  // about the first 20 whole. The next is rejected with no room for a re-offer, and so is every
+  // candidate after it. Before the rejection the run may wait once for each lookup, and after it
+  // the tenant holds the port no more, so the map may take at most 20 + 6 cycles a tenant more
+  // at BURST_LIMIT 255 than at 4.
+  task automatic rejection_inside_runs();
+    logic [63:0] words [$];
+    logic [63:0] value;
+    int          limits [2] = '{4, 255};
+    int          cycles [2];
+    int          longest;
+    restart_core();
+    load_fixed_runs(64, 30);
+    for (int t = 0; t < tenants; t++) begin
+      queue_write(REG_SLICE_WORDS + t, 10 + 20 * 30 + 10);
+    end
+    flush_writes();
+    foreach (limits[pass]) begin
+      set_register(REG_BURST_LIMIT, limits[pass]);
+      ring_fence();
+      map_round(MODE_RULES, words);
+      ring_read(REG_LAST_MAP_CYCLES, value);
+      cycles[pass] = value[15:0];
+      longest = 0;
+      for (int t = 0; t < tenants; t++) begin
+        longest = (tenant_run_check(words, t) > longest) ? tenant_run_check(words, t) : longest;
+      end
+      note($sformatf("runs of 64 rejected after about 20 grants at BURST_LIMIT %0d: %0d cycles, %0d entries, longest burst %0d",
+                     limits[pass], cycles[pass], words.size(), longest));
+    end
+    $display("FIGURE rejected_inside_cycles_limit4 %0d", cycles[0]);
+    $display("FIGURE rejected_inside_cycles_limit255 %0d", cycles[1]);
+    if (cycles[1] > cycles[0] + 26 * tenants) begin
+      fail($sformatf("runs rejected after about 20 grants took %0d cycles at BURST_LIMIT 255 against %0d at 4, more than the waits before the rejection allow",
+                     cycles[1], cycles[0]));
+    end
+  endtask
+
+  // Tenant 0 walks four candidates of 16 words to ONU 250, whose guard and preamble take 200
+  // words, then one of 300 words and 30 more of 16, all to ONU 250. Its slice leaves 210 words
+  // after the first four, so the 300-word candidate is rejected and dropped, its room of 10
+  // words being below MIN_GRANT, while each later one of 16 words would still fit if the burst
+  // went on. The other tenants offer a candidate of a new ONU at each index. Once the rejection
+  // is known the stage holds the port for tenant 0 no more, an offer of another tenant ends
+  // the burst, and a new burst of 216 words does not fit. Only offers already on their way, at
+  // most six, can still continue it.
+  task automatic rejection_with_credit_left();
+    logic [63:0] words [$];
+    int          size;
+    int          crowd;
+    int          index;
+    int          first_missing;
+    int          placed_after;
+    bit          placed [35];
+    crowd = smaller(60, (MAP_LIMIT - 1 - 35) / (tenants - 1));
+    restart_core();
+    queue_write(WINDOW_BURST + 250, burst_word(100, 100, 2));
+    for (int i = 0; i < 35; i++) begin
+      size = (i == 4) ? 300 : 16;
+      queue_write(contract_address(0, i), contract_word(size, size, 0, 0));
+      idle_contract[i] = 0;
+      send_report(0, i, 250, size);
+    end
+    for (int t = 1; t < tenants; t++) begin
+      for (int i = 0; i < crowd; i++) begin
+        send_report(t, i, 32 * t + i % 16, random_range(20, 40));
+      end
+    end
+    queue_write(REG_SLICE_WORDS, 200 + 4 * 16 + 210);
+    flush_writes();
+    set_register(REG_BURST_LIMIT, 255);
+    ring_fence();
+    map_round(MODE_RULES, words);
+    foreach (placed[i]) begin
+      placed[i] = 0;
+    end
+    foreach (words[n]) begin
+      index = (words[n][63:50] - model.alloc_base[0] + 16384) % 16384;
+      if (index < 35) begin
+        placed[index] = 1;
+      end
+    end
+    first_missing = 35;
+    placed_after = 0;
+    foreach (placed[i]) begin
+      if (!placed[i] && first_missing == 35) begin
+        first_missing = i;
+      end else if (placed[i] && first_missing < 35) begin
+        placed_after++;
+      end
+    end
+    note($sformatf("tenant 0 with credit left after a rejection: first dropped index %0d, %0d grants after it, %0d bursts",
+                   first_missing, placed_after, model.openings_of[0]));
+    $display("FIGURE rejection_credit_left_grants_after %0d", placed_after);
+    if (first_missing == 35 || placed_after > 6) begin
+      fail($sformatf("tenant 0 placed %0d grants after its first dropped candidate (index %0d) at BURST_LIMIT 255, expected at most six",
+                     placed_after, first_missing));
+    end
+    set_register(REG_SLICE_WORDS, 4860);
+  endtask
+
+  // The refill wait maps of the reoffer run. The worst case for the waits is built first after
+  // a reset and again after the maps with rejections, with no reset between. A rejection stops
+  // the tenant's waits only for the rest of its own map, so the two must take the same cycles.
+  localparam int REPEAT_SLACK = 8;  // cycles
+
+  task automatic refill_waits_and_rejections();
+    int count;
+    int reference;
+    int cycles;
+    int unused;
+    count = smaller(IDLE_SPAN, (MAP_LIMIT - 1) / tenants);
+    restart_core();
+    provision_span(IDLE_SPAN);
+    load_wait_runs(count);
+    idle_layout_map("worst case for the waits after a reset", 255, reference, unused);
+    rejected_runs();
+    rejection_inside_runs();
+    rejection_with_credit_left();
+    load_wait_runs(count);
+    idle_layout_map("worst case for the waits after maps with rejections", 255, cycles, unused);
+    $display("FIGURE wait_map_after_rejections_cycles %0d", cycles);
+    if (cycles > reference + REPEAT_SLACK || cycles < reference - REPEAT_SLACK) begin
+      fail($sformatf("worst case for the waits took %0d cycles after maps with rejections, %0d after a reset",
+                     cycles, reference));
+    end
+  endtask
+
+  // FRAME SYNC DURING A REFILL WAIT
+  // The worst case for the waits is cut by a second frame_sync at eight consecutive offsets inside
+  // the first runs, where the port is held for refills in most cycles. rst_n before each offset puts
+  // the walks back at index 0. Each cut map keeps what it had placed, and the map that the overrun
+  // starts places every candidate.
+  int wait_offsets [8];
+  int wait_entries [8];
+
+  task automatic overrun_during_wait(input int first_offset);
+    kd_map_record record;
+    int           count;
+    count = smaller(IDLE_SPAN, (MAP_LIMIT - 1) / tenants);
+    provision_span(IDLE_SPAN);
+    foreach (wait_offsets[n]) begin
+      wait_offsets[n] = first_offset + n;
+      restart_core();
+      set_register(REG_BURST_LIMIT, 255);
+      ring_fence();
+      load_wait_runs(count);
+      pulse_frame_sync();
+      model.begin_map();
+      if (model.mode != MODE_ALL_PLACED) begin
+        fail($sformatf("overrun at offset %0d: the map before it is not predicted all placed", wait_offsets[n]));
+      end
+      wait_clk(wait_offsets[n] - 1);
+      pulse_frame_sync();
+      model.overruns++;
+      wait_map_received(8000, record);
+      if (record == null) begin
+        return;
+      end
+      void'(model.check_map(record.words, CLOSE_EARLY));
+      wait_entries[n] = record.words.size();
+      model.begin_map();
+      wait_map_received(8000, record);
+      if (record == null) begin
+        return;
+      end
+      void'(model.check_map(record.words, CLOSE_IN_BUDGET));
+      check_read(REG_OVERRUNS, $sformatf("(overrun at offset %0d of a refill wait)", wait_offsets[n]));
+    end
+    note($sformatf("overruns at offsets %0d to %0d kept %0d to %0d entries", wait_offsets[0], wait_offsets[7],
+                   wait_entries[0], wait_entries[7]));
+
+    // Other tenants wait with full buffers, so without a held port every offset would add a grant.
+    if (wait_entries[7] - wait_entries[0] >= 7) begin
+      fail($sformatf("overruns at offsets %0d to %0d kept %0d to %0d entries, so the sweep did not cut a refill wait",
+                     wait_offsets[0], wait_offsets[7], wait_entries[0], wait_entries[7]));
+    end
+  endtask
+
+  // RESET DURING A REFILL WAIT
+  // rst_n at the same offsets of the same map. Each time the map built after the reset must
+  // place every candidate in as many cycles as the same map from a clean reset.
+  task automatic reset_during_wait(input int first_offset);
+    logic [63:0] value;
+    int          count;
+    int          reference;
+    int          cycles;
+    int          unused;
+    count = smaller(IDLE_SPAN, (MAP_LIMIT - 1) / tenants);
+    provision_span(IDLE_SPAN);
+    restart_core();
+    load_wait_runs(count);
+    idle_layout_map("worst case for the waits after a clean reset", 255, reference, unused);
+    for (int offset = first_offset; offset < first_offset + 8; offset++) begin
+      restart_core();
+      set_register(REG_BURST_LIMIT, 255);
+      ring_fence();
+      load_wait_runs(count);
+      pulse_frame_sync();
+      model.begin_map();
+      wait_clk(offset - 1);
+      pulse_core_reset(clk_period * 20);
+      wait_ring(2);
+      ring_write(REG_POLL_INTERVAL, 0);
+      ring_fence();
+      wait_core_up();
+      load_wait_runs(count);
+      idle_layout_map($sformatf("worst case for the waits after rst_n at offset %0d", offset), 255, cycles, unused);
+      if (cycles != reference) begin
+        fail($sformatf("map after rst_n at offset %0d of a refill wait took %0d cycles, %0d after a clean reset",
+                       offset, cycles, reference));
+      end
+      for (int t = 0; t < tenants; t++) begin
+        check_read(contract_address(t, count - 1), $sformatf("(after rst_n at offset %0d of a refill wait)", offset));
+      end
+    end
+  endtask
+
   // WATCHDOG AND RUN
   bit runs_go = 0;
 
