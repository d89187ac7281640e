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
