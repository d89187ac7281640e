Release 1.4 bench changes, applied to the release 1.3 copy after eco/fix_rtl.patch.

The fairness_poll run builds ten maps of one candidate right after its memory
BIST, so that every other contract has peak 0. The candidate's assured rate,
share and deficit add up to between 65,535 and 144,414 words, with MIN_GRANT
16 or 100 and occupancy or peak the smallest term. Each map must hold the
one entry that min(occupancy, peak, entitlement) gives, with the deficit
written back as grant - placed, or no entry where that grant is below
MIN_GRANT, with the deficit kept. In the last two maps the slice rejects the
grant and a re-offer is placed, and the second map starts from the deficit
that the first wrote back. Then index 5 of every tenant in turn takes two
maps whose entitlement, 15 and 16 words, is the smallest term at MIN_GRANT
16: the first gives no entry and keeps its deficit, the second an entry of
16. The maps are judged once MAPS has counted the close, so that a missing
entry fails the map and not a time-out.

The burst_continuation run ends with four layouts in which one tenant walks
runs of two to eight consecutive candidates, each run to its own ONU, while
every other tenant walks runs of one to three over the same indices. Slices
and the frame leave room for every candidate, so no offer is rejected. Each
layout is built at BURST_LIMIT 8 and 255, and every run must come out as
consecutive entries, the first opening its burst (for the tenant with the
long runs) and the others with StartTime 16'hFFFF. Each map must also close
within two cycles a candidate plus six a tenant and twenty.

The reference model already forms the entitlement in 18 bits, so it is
unchanged.

The reset_alone run sweeps rst_n over the deficit write-backs of a map at
offsets 12 to 44 after frame_sync. The write-back and the walk take the
contract port in turn, and the last write-back lands at offset 41.

The ring monitor expects ring_out and ring_out_frame low from the ring
reset's entry edge, the second rising ring_clk edge after ring_rst_n falls
or the third when the fall coincides with the first, and at once in test
mode. Before that edge the node works as usual.

--- a/tb/kolyma_dba_tb.sv
+++ b/tb/kolyma_dba_tb.sv
@@ -621,20 +621,37 @@
   int           ring_latency;       // cycles from driving byte 0 to seeing it on ring_out
   real          reset_times [$];    // assertions of rst_n or ring_rst_n
 
+  // The ring domain enters reset on edge 2 after ring_rst_n falls, or on edge 3 when the fall
+  // shares the time step of edge 1, and the node works as usual before that edge. In test mode
+  // the reset acts at once.
+  int ring_fall_edges;   // rising ring_clk edges since ring_rst_n fell, edge 1 first
+  bit ring_fall_on_edge;
+
   initial begin : ring_monitor
     ring_current = new();
     ring_latency = -1;
+    ring_fall_edges = 0;
+    ring_fall_on_edge = 0;
     forever begin
       @(posedge ring_clk);
       #1;
+      if (ring_rst_n === 1'b0 && (ring_fall_edges > 0 || ring_reset_fall <= ring_rise + 0.01)) begin
+        ring_fall_edges++;
+        if (ring_fall_edges == 1) begin
+          ring_fall_on_edge = ring_reset_fall >= ring_rise - 0.01;
+        end
+      end else if (ring_rst_n !== 1'b0) begin
+        ring_fall_edges = 0;
+      end
+
       // Read half a nanosecond later, as for rst_n in the core monitor.
-      if (ring_rst_n === 1'b0) begin
+      if (ring_rst_n === 1'b0 && (test_mode === 1'b1 || ring_fall_edges >= (ring_fall_on_edge ? 3 : 2))) begin
         fork
           begin
             #0.5;
             if (ring_out_frame !== 1'b0 || ring_out !== 8'h00) begin
-              fail($sformatf("ring_out_frame %b ring_out %h while ring_rst_n is held, expected both low",
-                             ring_out_frame, ring_out));
+              fail($sformatf("ring_out_frame %b ring_out %h on edge %0d after ring_rst_n fell, expected both low from the entry",
+                             ring_out_frame, ring_out, ring_fall_edges));
             end
           end
         join_none
@@ -1861,7 +1878,7 @@
     // release edges of rst_n
     release_edges(2, 0);
     release_edges(3, 1);
-    writeback_resets(12, 34);
+    writeback_resets(12, 44);
     reset_during_wait(60);
   endtask
 
@@ -3561,6 +3578,8 @@
     ring_write(REG_POLL_INTERVAL, 0);
     ring_fence();
     wait_core_up();
+    large_entitlement_maps();
+    restart_core();
     queue_burst_table(0, 31, 4, 16);
     for (int t = 0; t < tenants; t++) begin
       queue_write(REG_SLICE_WORDS + t, 6000);
@@ -3651,6 +3670,144 @@
     check_read(contract_address(tenants - 1, 79), "(deficit kept by polls)");
   endtask
 
+  // LARGE ENTITLEMENTS
+  // Tenant 0 index 5 on ONU 0, after memory BIST has left every other contract with peak 0.
+  // The entitlement, assured + share + deficit, is formed in 18 bits and limits the grant only
+  // where it is the smallest term. In each map the one candidate must give the entry that
+  // min(occupancy, peak, entitlement) gives, or none below MIN_GRANT, and its deficit must be
+  // written back as grant - placed. The last two maps take a slice that rejects the grant and
+  // places a re-offer, and the second starts from the deficit that the first wrote back. Then
+  // each tenant's index 5 takes two small entitlements with occupancy and peak far above them:
+  // 15 words, one under MIN_GRANT, give no entry and keep their deficit, and 16 give an entry
+  // of 16.
+  localparam int LARGE_CASES = 10;
+
+  // A map judged once MAPS has counted its close, so that a missing entry fails the map's check
+  // rather than a time-out.
+  task automatic counted_map_round(output logic [63:0] words [$]);
+    logic [63:0] value;
+    longint      started;
+    int          close;
+    words.delete();
+    wait_reports_drained();
+    pulse_frame_sync();
+    started = sync_cycle;
+    model.begin_map();
+    value = model.maps_closed;
+    for (int poll = 0; poll < 100 && value[15:0] != model.maps_closed + 1; poll++) begin
+      wait_clk(50);
+      ring_read(REG_MAPS, value);
+    end
+    if (value[15:0] != model.maps_closed + 1) begin
+      fail($sformatf("map %0d never closed: MAPS reads %0d", model.map_count, value[15:0]));
+    end
+    for (int cycle = 0; cycle < 2000 && (map_valid === 1'b1 || map_current.words.size() > 0); cycle++) begin
+      wait_clk(1);
+    end
+    if (maps_received.size() > 1) begin
+      fail($sformatf("map %0d came as %0d streams", model.map_count, maps_received.size()));
+    end
+    if (maps_received.size() > 0) begin
+      words = maps_received.pop_front().words;
+    end
+    maps_received.delete();
+    ring_read(REG_LAST_MAP_CYCLES, value);
+    close = (value[15:0] < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
+    void'(model.check_map(words, close));
+    gates_close_after(started);
+  endtask
+
+  task automatic large_entitlement_maps();
+    int          assured [LARGE_CASES]   = '{30000, 65535, 65535, 60000, 60000, 65535, 65535, 60000, 65535, 65535};
+    int          peak [LARGE_CASES]      = '{65535, 65535, 65535, 65535, 65535, 65535,   500, 65535, 65535, 65535};
+    int          weight [LARGE_CASES]    = '{    0,     0, 65535,     0,     0, 65535,     0,     0,     0,     0};
+    int          deficit [LARGE_CASES]   = '{40000,  1000, 65535,  5630,  5640, 65535, 20000,  5640,     0,    -1};
+    int          surplus [LARGE_CASES]   = '{    0,     0,     4,     0,     0, 13345,     0,     0,     0,     0};
+    int          min_grant [LARGE_CASES] = '{   16,    16,    16,   100,   100,    16,    16,   100,    16,    16};
+    int          slice [LARGE_CASES]     = '{65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 30020, 30020};
+    int          occupancy [LARGE_CASES] = '{ 1000,  1000,  1000,  1000,  1000, 62957,  1000,    60, 62957, 62957};
+    int          placed [LARGE_CASES]    = '{ 1000,  1000,  1000,  1000,  1000, 62957,   500,     0, 30000, 30000};
+    int          kept [LARGE_CASES]      = '{    0,     0,     0,     0,     0,     0,     0,  5640, 32957, 32957};
+    logic [63:0] words [$];
+    logic [63:0] value;
+    logic [63:0] contract;
+    int          entitled;
+    int          alloc_id;
+    string       name;
+    sink_always_ready();
+    queue_write(REG_FRAME_WORDS, 65534);
+    queue_write(WINDOW_BURST + 0, burst_word(10, 10, 1));
+    flush_writes();
+    alloc_id = model.alloc_base[0] + 5;
+    for (int n = 0; n < LARGE_CASES; n++) begin
+      if (deficit[n] >= 0) begin
+        queue_write(contract_address(0, 5), contract_word(assured[n], peak[n], weight[n], deficit[n]));
+      end
+      queue_write(REG_MIN_GRANT, min_grant[n]);
+      queue_write(REG_SURPLUS, surplus[n]);
+      queue_write(REG_SLICE_WORDS, slice[n]);
+      flush_writes();
+      contract = model.contract[5];
+      entitled = contract[63:48] + ((contract[31:16] * longint'(surplus[n])) >> 16) + contract[15:0];
+      name = $sformatf("entitlement %0d (assured %0d, weight %0d, SURPLUS %0d, deficit %0d), peak %0d, occupancy %0d, MIN_GRANT %0d, slice %0d",
+                       entitled, contract[63:48], contract[31:16], surplus[n], contract[15:0], contract[47:32], occupancy[n],
+                       min_grant[n], slice[n]);
+      send_report(0, 5, 0, occupancy[n]);
+      wait_reports_drained();
+      ring_fence();
+      counted_map_round(words);
+
+      // the entry and the deficit written back
+      if (placed[n] == 0 && words.size() != 0) begin
+        fail($sformatf("%s: %0d entries, expected none below MIN_GRANT", name, words.size()));
+      end else if (placed[n] > 0 && words.size() != 1) begin
+        fail($sformatf("%s: %0d entries, expected Alloc-ID %0d StartTime 20 GrantSize %0d", name, words.size(), alloc_id,
+                       placed[n]));
+      end else if (placed[n] > 0 && (words[0][63:50] != alloc_id || words[0][47:32] != 20 || words[0][31:16] != placed[n])) begin
+        fail($sformatf("%s: entry of Alloc-ID %0d StartTime %0d GrantSize %0d, expected %0d, 20 and %0d", name,
+                       words[0][63:50], words[0][47:32], words[0][31:16], alloc_id, placed[n]));
+      end
+      ring_read(contract_address(0, 5), value);
+      if (value[15:0] != kept[n]) begin
+        fail($sformatf("%s: deficit %0d after the map, expected %0d", name, value[15:0], kept[n]));
+      end
+      check_read(contract_address(0, 5), "(deficit after a large entitlement)");
+      note($sformatf("%s: %0d entries, deficit %0d after the map", name, words.size(), value[15:0]));
+    end
+
+    // small entitlements, in every tenant
+    for (int t = 0; t < tenants; t++) begin
+      alloc_id = model.alloc_base[t] + 5;
+      for (int deficit_words = 5; deficit_words <= 6; deficit_words++) begin
+        queue_write(contract_address(t, 5), contract_word(10, 65535, 0, deficit_words));
+        queue_write(REG_MIN_GRANT, 16);
+        queue_write(REG_SURPLUS, 0);
+        queue_write(REG_SLICE_WORDS, 65535);
+        flush_writes();
+        name = $sformatf("entitlement %0d (assured 10, weight 0, SURPLUS 0, deficit %0d), peak 65535, occupancy 1000, MIN_GRANT 16, slice 65535, tenant %0d",
+                         10 + deficit_words, deficit_words, t);
+        send_report(t, 5, 0, 1000);
+        wait_reports_drained();
+        ring_fence();
+        counted_map_round(words);
+        if (deficit_words == 5 && words.size() != 0) begin
+          fail($sformatf("%s: %0d entries, expected none below MIN_GRANT", name, words.size()));
+        end else if (deficit_words == 6 && (words.size() != 1 || words[0][63:50] != alloc_id || words[0][47:32] != 20
+                                            || words[0][31:16] != 16)) begin
+          fail($sformatf("%s: %0d entries, expected Alloc-ID %0d StartTime 20 GrantSize 16", name, words.size(), alloc_id));
+        end
+        ring_read(contract_address(t, 5), value);
+        if (value[15:0] != (deficit_words == 5 ? 5 : 0)) begin
+          fail($sformatf("%s: deficit %0d after the map, expected %0d", name, value[15:0], deficit_words == 5 ? 5 : 0));
+        end
+        check_read(contract_address(t, 5), "(deficit after a small entitlement)");
+        note($sformatf("%s: %0d entries, deficit %0d after the map", name, words.size(), value[15:0]));
+      end
+      queue_write(contract_address(t, 5), contract_word(0, 0, 0, 0));
+      flush_writes();
+    end
+  endtask
+
   // REPORTS AND RING WRITES BETWEEN WALKS
   // Entries 24 to 31 of each tenant are idle until a contract arrives for them in a window.
   int fresh_entries [$];
@@ -3841,6 +3998,7 @@
     w4_maps();
     follow_on_of_each_tenant();
     worst_wait_map();
+    busy_run_maps();
   endtask
 
   // Every index of every tenant is busy, four consecutive indices to an ONU, and slices of 600
@@ -4238,6 +4396,227 @@
     end
   endtask
 
+  // RUNS AMONG BUSY TENANTS
+  // One tenant walks runs of two to eight consecutive candidates up to index 200, each run to
+  // its own ONU of 0 to 7 in turn and sometimes with an unprovisioned index between runs. Every
+  // other tenant walks 40 or more candidates over the same indices, in runs of one to three,
+  // each to one of ONUs 8 to 15. Slices and the frame leave room for every candidate, so no
+  // offer is rejected, and every run must come out as one burst: consecutive entries, the
+  // first opening it and the others with StartTime 16'hFFFF. A run of another tenant may also
+  // continue a burst of its ONU. Each layout is built at BURST_LIMIT 8 and 255, and the tenant
+  // with the long runs changes from layout to layout.
+  localparam int BUSY_LAYOUTS = 4;
+  localparam int BUSY_SPAN = 200;
+  localparam int BUSY_CANDIDATES = 460;
+
+  int busy_onu [MAX_TENANTS*256];      // ONU of a candidate, -1 for an empty index
+  bit busy_gap [MAX_TENANTS*256];      // unprovisioned index with traffic
+  int busy_run_tenant [$];
+  int busy_run_first [$];
+  int busy_run_length [$];
+
+  function void busy_run(int t, int first, int length, int onu);
+    for (int k = 0; k < length; k++) begin
+      busy_onu[t * 256 + first + k] = onu;
+    end
+    busy_run_tenant.push_back(t);
+    busy_run_first.push_back(first);
+    busy_run_length.push_back(length);
+  endfunction
+
+  // The runs of the long-run tenant own, then those of every other tenant.
+  function void busy_layout(int own);
+    int count [MAX_TENANTS];
+    int most;
+    int total;
+    int index;
+    int length;
+    int onu;
+    int run;
+    int span;
+    int left;
+    busy_run_tenant.delete();
+    busy_run_first.delete();
+    busy_run_length.delete();
+    for (int key = 0; key < MAX_TENANTS * 256; key++) begin
+      busy_onu[key] = -1;
+      busy_gap[key] = 0;
+    end
+    most = smaller(120, (BUSY_CANDIDATES - 100) / (tenants - 1));
+    total = 0;
+    for (int t = 0; t < tenants; t++) begin
+      count[t] = (t == own) ? 0 : random_range(smaller(40, most), most);
+      total += count[t];
+    end
+
+    // long runs
+    index = 0;
+    run = 0;
+    left = BUSY_CANDIDATES - total;
+    while (left >= 2 && index + 2 <= BUSY_SPAN) begin
+      length = smaller(random_range(2, 8), smaller(left, BUSY_SPAN - index));
+      busy_run(own, index, length, run % 8);
+      index += length;
+      left -= length;
+      run++;
+      if (index < BUSY_SPAN && $urandom_range(2) == 0) begin
+        busy_gap[own * 256 + index] = 1;
+        index++;
+      end
+    end
+    span = index;
+
+    // short runs spread over the same indices
+    for (int t = 0; t < tenants; t++) begin
+      index = 0;
+      onu = -1;
+      left = count[t];
+      while (left > 0) begin
+        length = smaller(random_range(1, 3), left);
+        onu = (onu < 0) ? random_range(8, 15) : 8 + (onu - 8 + random_range(1, 7)) % 8;
+        busy_run(t, index, length, onu);
+        index += length;
+        left -= length;
+        if (left > 0 && span - index > left) begin
+          index += $urandom_range(smaller(span - index - left, 4 * (span - index - left) / left));
+        end
+      end
+    end
+  endfunction
+
+  // Runs that did not come out as one burst. The first few are described.
+  function automatic int busy_splits(logic [63:0] words [$], int own, string name, output int own_splits);
+    int    position [int];
+    int    splits;
+    int    parts;
+    bit    opened;
+    int    alloc_id;
+    int    last;
+    string places;
+    foreach (words[n]) begin
+      position[int'(words[n][63:50])] = n;
+    end
+    splits = 0;
+    own_splits = 0;
+    foreach (busy_run_first[r]) begin
+      parts = 0;
+      opened = 1;
+      last = -2;
+      places = "";
+      for (int k = 0; k < busy_run_length[r]; k++) begin
+        alloc_id = (model.alloc_base[busy_run_tenant[r]] + busy_run_first[r] + k) % 16384;
+        if (!position.exists(alloc_id)) begin
+          places = {places, " -"};
+          last = -2;
+          continue;
+        end
+        if (k == 0) begin
+          opened = busy_run_tenant[r] != own || words[position[alloc_id]][47:32] != 16'hFFFF;
+        end
+        if (position[alloc_id] != last + 1 || (k > 0 && words[position[alloc_id]][47:32] != 16'hFFFF)) begin
+          parts++;
+        end
+        last = position[alloc_id];
+        places = {places, $sformatf(" %0d", last)};
+      end
+      if (parts != 1 || !opened) begin
+        splits++;
+        own_splits += (busy_run_tenant[r] == own);
+        if (splits <= 4) begin
+          fail($sformatf("%s: run of %0d from index %0d of tenant %0d came out in %0d parts%s, at map entries%s", name,
+                         busy_run_length[r], busy_run_first[r], busy_run_tenant[r], parts,
+                         opened ? string'("") : string'(" and opened no burst"), places));
+        end
+      end
+    end
+    return splits;
+  endfunction
+
+  function automatic logic [63:0] busy_contract(bit gap);
+    return contract_word(200, gap ? 0 : 200, 0, 0);
+  endfunction
+
+  task automatic busy_run_maps();
+    logic [63:0] words [$];
+    logic [63:0] value;
+    int          limits [2] = '{8, 255};
+    int          own;
+    int          key;
+    int          splits;
+    int          own_splits;
+    int          own_runs;
+    int          all_splits;
+    int          longest;
+    int          bound;
+    string       name;
+    restart_core();
+    queue_write(REG_MIN_GRANT, 1);
+    queue_write(REG_FRAME_WORDS, 65534);
+    for (int t = 0; t < tenants; t++) begin
+      queue_write(REG_SLICE_WORDS + t, 65535);
+    end
+    for (int onu = 0; onu < 16; onu++) begin
+      queue_write(WINDOW_BURST + onu, burst_word(random_range(1, 40), random_range(1, 40), $urandom_range(3)));
+    end
+    flush_writes();
+    all_splits = 0;
+    longest = 0;
+    for (int layout = 0; layout < BUSY_LAYOUTS; layout++) begin
+      own = (tenants - 1 + 3 * layout) % tenants;
+      busy_layout(own);
+
+      // contracts that differ from the layout's
+      for (int t = 0; t < tenants; t++) begin
+        for (int index = 0; index < 256; index++) begin
+          key = t * 256 + index;
+          if ((busy_onu[key] >= 0 || busy_gap[key]) &&
+              (!model.contract_known[key] || !model.deficit_known[key] || model.contract[key] != busy_contract(busy_gap[key]))) begin
+            queue_write(contract_address(t, index), busy_contract(busy_gap[key]));
+          end
+        end
+      end
+      flush_writes();
+      own_runs = 0;
+      foreach (busy_run_tenant[r]) begin
+        own_runs += (busy_run_tenant[r] == own);
+      end
+      foreach (limits[pass]) begin
+        set_register(REG_BURST_LIMIT, limits[pass]);
+        for (int index = 0; index < 256; index++) begin
+          for (int t = 0; t < tenants; t++) begin
+            key = t * 256 + index;
+            if (busy_onu[key] >= 0 || busy_gap[key]) begin
+              send_report(t, index, busy_gap[key] ? 0 : busy_onu[key], random_range(20, 120));
+            end else if (model.report[key][31:16] != 0) begin
+              send_report(t, index, 16, 0);
+            end
+          end
+        end
+        wait_reports_drained();
+        ring_fence();
+        name = $sformatf("layout %0d at BURST_LIMIT %0d", layout, limits[pass]);
+        map_round(MODE_ALL_PLACED, words);
+        splits = busy_splits(words, own, name, own_splits);
+        all_splits += splits;
+        ring_read(REG_LAST_MAP_CYCLES, value);
+        longest = (value[15:0] > longest) ? value[15:0] : longest;
+        bound = 2 * model.candidates.size() + 6 * tenants + 20;
+        note($sformatf("%s: tenant %0d with %0d runs of 2 to 8 among %0d other runs, %0d candidates in %0d cycles, timeline %0d, %0d runs split (%0d of tenant %0d)",
+                       name, own, own_runs, busy_run_first.size() - own_runs, model.candidates.size(), value[15:0],
+                       model.last_timeline, splits, own_splits, own));
+        if (splits > 4) begin
+          fail($sformatf("%s: %0d runs split in all, %0d of them of tenant %0d", name, splits, own_splits, own));
+        end
+        if (value[15:0] > bound) begin
+          fail($sformatf("%s: map took %0d cycles, above %0d for its %0d candidates", name, value[15:0], bound,
+                         model.candidates.size()));
+        end
+      end
+    end
+    $display("FIGURE busy_run_splits %0d", all_splits);
+    $display("FIGURE busy_run_map_cycles %0d", longest);
+  endtask
+
   // REFILL WAIT HELPERS
   task automatic restart_core();
     #(clk_period / 2.0);
