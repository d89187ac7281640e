Bench change for an idle index inside a run, applied to the release 1.4 copy
after eco/fix_tb.patch.

The burst_continuation run ends with 31 more layouts after the busy runs. In
each of the first 28, one tenant walks runs of candidates up to index 200,
each run to its own ONU of 0 to 7 in turn, and every run holds one idle index
after one of its first seven candidates. The idle index is either
unprovisioned with traffic reported, or provisioned and reported empty, and
both kinds occur in every layout. Its report names the run's ONU or one of
ONUs 8 to 15. Other tenants walk candidates over the same indices in runs of
one to three, each to one of ONUs 8 to 15. MIN_GRANT is 1, and slices and the
frame leave room for every candidate, so no offer is rejected. Each layout is
built at BURST_LIMIT 8, 16 and 255. Every run must come out as consecutive
entries, the idle index left out, with the first opening its burst (for the
tenant with the long runs) and the others with StartTime 16'hFFFF. Each map
must also close within two cycles a candidate plus six a tenant and twenty.

In the first 16 layouts the runs are two to eight candidates long, and every
other tenant walks 40 or more candidates. A run is at risk at its idle index
when the write-backs of the tenant's previous run still share the contract
port and another tenant has an offer waiting. That needs few other runs
between two long runs, which these layouts seldom give, and release 1.4
splits a run in only about one layout in ten. The next 12 layouts therefore
give traffic only to the two tenants after the long-run tenant in round-robin
order, with 100 to 120 candidates each. The long-run tenant walks 160
candidates in runs of six to eight, with the idle index after the fourth to
seventh. With seed 1, release 1.4 splits 134 runs, and an RTL copy in which
the gap earns one wait cycle instead of two splits 31, nearly all of them in
these 12 layouts.

The last three layouts keep tenant 0 as the long-run tenant, with runs of
seven or eight candidates and an empty index of another ONU after the fifth or
sixth. Tenants 1 to 5 walk single candidates at their first indices, each to a
new ONU of 8 to 15, up to about 500 candidates a map. Each run of tenant 0
then waits for one lookup of each of them, and its walk has no credit left
when its first lookup comes. While write-backs share the contract port, the
index behind the sixth candidate is read three cycles after it, and the buffer
is empty when that index leaves C3, so the run keeps the port only while the
follow-on level stays set over the empty index. The run shapes are drawn at
random from five, because a fixed sequence settles into the same timing in
every run, and each layout is built at one BURST_LIMIT of 16, 255 and 8 in
turn. With seed 1, an RTL copy whose context 0 takes an empty index for one
that may give a candidate, and an index with traffic for an empty one, in the
follow-on decision alone, splits 9 runs in these layouts, and release 1.4
splits 19.

The new layouts take burst_continuation to about 4.8 ms of simulated time,
so its watchdog is raised from 4 to 6 ms. Every other run keeps 4 ms.

The reset_alone run sweeps rst_n over the deficit write-backs of a map at
offsets 12 to 56 after frame_sync, up from 44. In that map every tenant's two
candidates are followed by empty indices, and the gap behind each run now
earns two more wait cycles, so the last write-back lands at offset 53.

--- a/tb/kolyma_dba_tb.sv
+++ b/tb/kolyma_dba_tb.sv
@@ -1878,7 +1878,7 @@
     // release edges of rst_n
     release_edges(2, 0);
     release_edges(3, 1);
-    writeback_resets(12, 44);
+    writeback_resets(12, 56);
     reset_during_wait(60);
   endtask
 
@@ -3999,6 +3999,7 @@
     follow_on_of_each_tenant();
     worst_wait_map();
     busy_run_maps();
+    idle_run_maps();
   endtask
 
   // Every index of every tenant is busy, four consecutive indices to an ONU, and slices of 600
@@ -4617,6 +4618,348 @@
     $display("FIGURE busy_run_map_cycles %0d", longest);
   endtask
 
+  // IDLE INDEX INSIDE A BUSY RUN
+  // The busy-run layouts again, with one idle index inside every run of the long-run tenant,
+  // after its first to seventh candidate. The idle index is either unprovisioned, with traffic
+  // reported, or provisioned and reported empty, and its report names the run's ONU or another.
+  // The run must still come out as one burst.
+  // A run is at risk when the write-backs of the tenant's last run still share the contract
+  // port while the idle index is walked. That happens when only a few short runs of other
+  // tenants come between two long runs, and one of them still has an offer at the idle index.
+  // The layouts with every tenant busy rarely meet it, so a second set is walked with only the
+  // two tenants after the long-run tenant busy, and with runs of six to eight candidates around
+  // an idle index after the fourth to seventh.
+  // A third set keeps tenant 0 as the long-run tenant, with an empty index of another ONU in each
+  // run, and gives five other tenants single candidates at their first indices, up to about 500
+  // candidates a map. Each run of tenant 0 then waits for one lookup of each, and its walk has no
+  // credit left when its first lookup comes.
+  // While write-backs share the contract port, the index behind the sixth candidate is then read
+  // three cycles after it, and the buffer is empty when that index leaves C3.
+  // The run shapes are drawn at random, because a fixed sequence settles into the same timing in
+  // every run.
+  // Every layout of the first two sets is built at BURST_LIMIT 8, 16 and 255, and each of the
+  // third at one of them.
+  localparam int IDLE_RUN_LAYOUTS = 16;
+  localparam int IDLE_TRIO_LAYOUTS = 12;
+  localparam int IDLE_TRIO_CANDIDATES = 160;  // of the long-run tenant
+  localparam int IDLE_CROWD_LAYOUTS = 3;
+  localparam int IDLE_CROWD_TENANTS = 5;
+
+  // Candidates ahead of the empty index, candidates behind it, idle indices behind the run
+  localparam int IDLE_CROWD_SHAPES [5][3] = '{'{5, 2, 1}, '{5, 3, 0}, '{6, 1, 1}, '{6, 1, 0}, '{6, 2, 0}};
+
+  int idle_run_onu [MAX_TENANTS*256];  // ONU reported at an idle index, -1 elsewhere
+  bit idle_run_empty [MAX_TENANTS*256];
+  int idle_run_skip [$];               // offset of the idle index from the first, -1 for none
+
+  // The runs of the long-run tenant own, then those of every other tenant. Runs go into the
+  // busy-run queues, with each run of own spanning its candidates and its idle index. With trio
+  // set, only the two tenants after own have short runs.
+  function void idle_run_layout(int own, bit trio);
+    int count [MAX_TENANTS];
+    int most;
+    int total;
+    int index;
+    int shortest;
+    int first_skip;
+    int length;
+    int skip;
+    int onu;
+    int run;
+    int span;
+    int left;
+    int key;
+    busy_run_tenant.delete();
+    busy_run_first.delete();
+    busy_run_length.delete();
+    idle_run_skip.delete();
+    for (key = 0; key < MAX_TENANTS * 256; key++) begin
+      busy_onu[key] = -1;
+      busy_gap[key] = 0;
+      idle_run_onu[key] = -1;
+      idle_run_empty[key] = 0;
+    end
+    most = smaller(120, (BUSY_CANDIDATES - 100) / (tenants - 1));
+    total = 0;
+    for (int t = 0; t < tenants; t++) begin
+      if (trio) begin
+        count[t] = ((t - own + tenants) % tenants inside {1, 2}) ? random_range(100, 120) : 0;
+      end else begin
+        count[t] = (t == own) ? 0 : random_range(smaller(40, most), most);
+      end
+      total += count[t];
+    end
+
+    // long runs with an idle index
+    // The first two runs take one kind of idle index each, so that both occur in every layout.
+    index = 0;
+    run = 0;
+    shortest = trio ? 6 : 2;
+    first_skip = trio ? 4 : 1;
+    left = trio ? IDLE_TRIO_CANDIDATES : BUSY_CANDIDATES - total;
+    while (left >= shortest && index + shortest + 1 <= BUSY_SPAN) begin
+      length = smaller(random_range(shortest, 8), smaller(left, BUSY_SPAN - index - 1));
+      skip = random_range(first_skip, length - 1);
+      onu = run % 8;
+      for (int k = 0; k <= length; k++) begin
+        key = own * 256 + index + k;
+        if (k != skip) begin
+          busy_onu[key] = onu;
+        end else begin
+          idle_run_onu[key] = ($urandom_range(1) == 1) ? onu : random_range(8, 15);
+          idle_run_empty[key] = (run < 2) ? (run == 1) : ($urandom_range(1) == 1);
+          busy_gap[key] = !idle_run_empty[key];
+        end
+      end
+      busy_run_tenant.push_back(own);
+      busy_run_first.push_back(index);
+      busy_run_length.push_back(length);
+      idle_run_skip.push_back(skip);
+      index += length + 1;
+      left -= length;
+      run++;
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
+        idle_run_skip.push_back(-1);
+        index += length;
+        left -= length;
+        if (left > 0 && span - index > left) begin
+          index += $urandom_range(smaller(span - index - left, 4 * (span - index - left) / left));
+        end
+      end
+    end
+  endfunction
+
+  // Runs of tenant 0 of seven or eight candidates, each to its own ONU of 0 to 7 in turn,
+  // then single candidates of the busy tenants, each to a new ONU of 8 to 15.
+  function void idle_crowd_layout();
+    int busy;
+    int count;
+    int index;
+    int shape;
+    int ahead;
+    int length;
+    int total;
+    int onu;
+    int run;
+    busy_run_tenant.delete();
+    busy_run_first.delete();
+    busy_run_length.delete();
+    idle_run_skip.delete();
+    for (int key = 0; key < MAX_TENANTS * 256; key++) begin
+      busy_onu[key] = -1;
+      busy_gap[key] = 0;
+      idle_run_onu[key] = -1;
+      idle_run_empty[key] = 0;
+    end
+
+    index = 0;
+    run = 0;
+    total = 0;
+    while (index + 10 <= BUSY_SPAN) begin
+      shape = $urandom_range(4);
+      ahead = IDLE_CROWD_SHAPES[shape][0];
+      length = ahead + IDLE_CROWD_SHAPES[shape][1];
+      for (int k = 0; k <= length; k++) begin
+        if (k == ahead) begin
+          idle_run_onu[index + k] = 8 + run % 8;
+          idle_run_empty[index + k] = 1;
+        end else begin
+          busy_onu[index + k] = run % 8;
+        end
+      end
+      busy_run_tenant.push_back(0);
+      busy_run_first.push_back(index);
+      busy_run_length.push_back(length);
+      idle_run_skip.push_back(ahead);
+      index += length + 1 + IDLE_CROWD_SHAPES[shape][2];
+      total += length;
+      run++;
+    end
+
+    busy = smaller(IDLE_CROWD_TENANTS, tenants - 1);
+    count = smaller(BUSY_SPAN, (MAP_LIMIT - 12 - total) / busy);
+    for (int t = 1; t <= busy; t++) begin
+      onu = random_range(8, 15);
+      for (index = 0; index < count; index++) begin
+        onu = 8 + (onu - 8 + random_range(1, 7)) % 8;
+        busy_run(t, index, 1, onu);
+        idle_run_skip.push_back(-1);
+      end
+    end
+  endfunction
+
+  // Every run that did not come out as one burst fails the map.
+  function automatic int idle_run_splits(logic [63:0] words [$], int own, string name);
+    int    position [int];
+    int    splits;
+    int    parts;
+    int    index;
+    int    idle;
+    bit    opened;
+    int    alloc_id;
+    int    last;
+    string places;
+    string span;
+    foreach (words[n]) begin
+      position[int'(words[n][63:50])] = n;
+    end
+    splits = 0;
+    foreach (busy_run_first[r]) begin
+      parts = 0;
+      opened = 1;
+      last = -2;
+      places = "";
+      idle = -1;
+      index = busy_run_first[r];
+      for (int k = 0; k < busy_run_length[r]; k++) begin
+        if (k == idle_run_skip[r]) begin
+          idle = index;
+          index++;
+        end
+        alloc_id = (model.alloc_base[busy_run_tenant[r]] + index) % 16384;
+        index++;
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
+        span = $sformatf("indices %0d to %0d", busy_run_first[r], index - 1);
+        if (idle >= 0) begin
+          span = {span, $sformatf(" with index %0d %s", idle,
+                                  idle_run_empty[busy_run_tenant[r] * 256 + idle] ? string'("empty") : string'("unprovisioned"))};
+        end
+        fail($sformatf("%s: run of %0d candidates of tenant %0d on ONU %0d at %s came out in %0d parts%s, at map entries%s",
+                       name, busy_run_length[r], busy_run_tenant[r],
+                       busy_onu[busy_run_tenant[r] * 256 + busy_run_first[r]], span, parts,
+                       opened ? string'("") : string'(" and opened no burst"), places));
+      end
+    end
+    return splits;
+  endfunction
+
+  task automatic idle_run_maps();
+    logic [63:0] words [$];
+    logic [63:0] value;
+    int          limits [3] = '{8, 16, 255};
+    int          own;
+    bit          trio;
+    bit          crowd;
+    int          key;
+    int          splits;
+    int          own_runs;
+    int          all_splits;
+    int          longest;
+    int          bound;
+    string       family;
+    string       name;
+    string       runs;
+    restart_core();
+    queue_write(REG_MIN_GRANT, 1);
+    queue_write(REG_FRAME_WORDS, 65534);
+    for (int t = 0; t < tenants; t++) begin
+      queue_write(REG_SLICE_WORDS + t, 65535);
+    end
+    for (int onu = 0; onu < 16; onu++) begin
+      queue_write(WINDOW_BURST + onu, burst_word(random_range(1, 40), random_range(0, 39), $urandom_range(3)));
+    end
+    flush_writes();
+    all_splits = 0;
+    longest = 0;
+    for (int layout = 0; layout < IDLE_RUN_LAYOUTS + IDLE_TRIO_LAYOUTS + IDLE_CROWD_LAYOUTS; layout++) begin
+      crowd = layout >= IDLE_RUN_LAYOUTS + IDLE_TRIO_LAYOUTS;
+      trio = !crowd && layout >= IDLE_RUN_LAYOUTS;
+      own = crowd ? 0 : (2 + 3 * layout) % tenants;
+      if (crowd) begin
+        idle_crowd_layout();
+      end else begin
+        idle_run_layout(own, trio);
+      end
+
+      // contracts that differ from the layout's
+      for (int t = 0; t < tenants; t++) begin
+        for (int index = 0; index < 256; index++) begin
+          key = t * 256 + index;
+          if ((busy_onu[key] >= 0 || idle_run_onu[key] >= 0) &&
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
+      if (crowd) begin
+        family = $sformatf(" (%0d busy tenants)", smaller(IDLE_CROWD_TENANTS, tenants - 1));
+        runs = $sformatf("runs of 7 or 8 around an empty index among %0d runs of tenants 1 to %0d",
+                         busy_run_first.size() - own_runs, smaller(IDLE_CROWD_TENANTS, tenants - 1));
+      end else if (trio) begin
+        family = " (three tenants)";
+        runs = $sformatf("runs of 6 to 8 around an idle index among %0d runs of tenants %0d and %0d",
+                         busy_run_first.size() - own_runs, (own + 1) % tenants, (own + 2) % tenants);
+      end else begin
+        family = "";
+        runs = $sformatf("runs of 2 to 8 around an idle index among %0d other runs", busy_run_first.size() - own_runs);
+      end
+      foreach (limits[pass]) begin
+        if (crowd && pass != layout % 3) begin
+          continue;
+        end
+        set_register(REG_BURST_LIMIT, limits[pass]);
+        for (int index = 0; index < 256; index++) begin
+          for (int t = 0; t < tenants; t++) begin
+            key = t * 256 + index;
+            if (busy_onu[key] >= 0 || busy_gap[key]) begin
+              send_report(t, index, (busy_onu[key] >= 0) ? busy_onu[key] : idle_run_onu[key], random_range(20, 120));
+            end else if (idle_run_empty[key] || model.report[key][31:16] != 0) begin
+              send_report(t, index, (idle_run_onu[key] >= 0) ? idle_run_onu[key] : 16, 0);
+            end
+          end
+        end
+        wait_reports_drained();
+        ring_fence();
+        name = $sformatf("idle-run layout %0d%s at BURST_LIMIT %0d", layout, family, limits[pass]);
+        map_round(MODE_ALL_PLACED, words);
+        splits = idle_run_splits(words, own, name);
+        all_splits += splits;
+        ring_read(REG_LAST_MAP_CYCLES, value);
+        longest = (value[15:0] > longest) ? value[15:0] : longest;
+        bound = 2 * model.candidates.size() + 6 * tenants + 20;
+        note($sformatf("%s: tenant %0d with %0d %s, %0d candidates in %0d cycles, timeline %0d, %0d runs split",
+                       name, own, own_runs, runs, model.candidates.size(), value[15:0], model.last_timeline, splits));
+        if (value[15:0] > bound) begin
+          fail($sformatf("%s: map took %0d cycles, above %0d for its %0d candidates", name, value[15:0], bound,
+                         model.candidates.size()));
+        end
+      end
+    end
+    $display("FIGURE idle_run_splits %0d", all_splits);
+    $display("FIGURE idle_run_map_cycles %0d", longest);
+  endtask
+
   // REFILL WAIT HELPERS
   task automatic restart_core();
     #(clk_period / 2.0);
@@ -4962,7 +5305,8 @@
       fail($sformatf("no run named %s", test_name));
       $finish;
     end
-    limit_us = 4000.0;
+    // The idle-run layouts take burst_continuation past 4 ms.
+    limit_us = (test_name == "burst_continuation") ? 6000.0 : 4000.0;
     fork
       begin
         #(limit_us * 1000.0);
