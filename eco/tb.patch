diff -ruN a/tb/kd_refill_map_tb.sv b/tb/kd_refill_map_tb.sv
--- a/tb/kd_refill_map_tb.sv
+++ b/tb/kd_refill_map_tb.sv
@@ -0,0 +1,281 @@
+`timescale 1ns/1ps
+
+module kd_refill_map_tb;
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
+  // REFILL MAP
+  // Every index of every tenant is busy, four consecutive indices to an ONU, with slices of 600 words.
+  task automatic refill_map(input int limit, output int cycles);
+    logic [63:0] value;
+    int          close;
+    ring_write(REG_BURST_LIMIT, limit);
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
+    if (!map_done) begin
+      fail($sformatf("map at BURST_LIMIT %0d not streamed within 20000 cycles", limit));
+    end
+    ring_read(REG_LAST_MAP_CYCLES, value);
+    cycles = value[15:0];
+    close = (cycles < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
+    void'(model.check_map(words, close));
+    $display("FIGURE refill_map_cycles_limit%0d %0d", limit, cycles);
+  endtask
+
+  initial begin : main
+    logic [63:0] value;
+    int          size;
+    int          cycles [2];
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
+        #2000000;
+        $fatal(1, "REFILL MAP FAIL: watchdog, still running after 2 ms");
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
+    ring_write(REG_POLL_INTERVAL, 0);
+    for (int onu = 0; onu < 256; onu++) begin
+      ring_write(WINDOW_BURST + onu, burst_word(2 + onu % 7, 3 + onu % 11, onu % 4));
+    end
+    for (int t = 0; t < TENANTS; t++) begin
+      ring_write(REG_SLICE_WORDS + t, 600);
+      for (int i = 0; i < 256; i++) begin
+        size = 20 + (7 * i + 3 * t) % 21;
+        ring_write(WINDOW_CONTRACT + 256 * t + i, contract_word(size, size, 0, 0));
+        send_report(report_word(t, i, (64 * t + i / 4) % 256, size, 0));
+      end
+    end
+
+    // maps at BURST_LIMIT 4 and 8
+    refill_map(4, cycles[0]);
+    refill_map(8, cycles[1]);
+    if (model.errors > 0) begin
+      fail($sformatf("%0d map errors from the model", model.errors));
+    end
+    if (cycles[1] >= model.cycle_budget) begin
+      fail($sformatf("map at BURST_LIMIT 8 closed by CYCLE_BUDGET after %0d cycles (%0d at BURST_LIMIT 4)", cycles[1],
+                     cycles[0]));
+    end
+    if (errors == 0) begin
+      $display("REFILL MAP PASS: %0d tenants, BURST_LIMIT 8 map of %0d cycles, below CYCLE_BUDGET %0d (%0d at BURST_LIMIT 4)",
+               TENANTS, cycles[1], model.cycle_budget, cycles[0]);
+    end else begin
+      $fatal(1, "REFILL MAP FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff -ruN a/tb/kolyma_dba_tb.sv b/tb/kolyma_dba_tb.sv
--- a/tb/kolyma_dba_tb.sv
+++ b/tb/kolyma_dba_tb.sv
@@ -208,19 +208,6 @@
           end
         end
       end
-      // rst_n can fall in this sample's own time step, before its asynchronous clear has
-      // reached the outputs, so they are read half a nanosecond later.
-      if (core_down) begin
-        fork
-          begin
-            #0.5;
-            if (rpt_ready !== 1'b0 || map_valid !== 1'b0) begin
-              fail($sformatf("rpt_ready %b map_valid %b during reset or the report table clear, expected both low",
-                             rpt_ready, map_valid));
-            end
-          end
-        join_none
-      end
       if ($isunknown({rpt_ready, map_valid, map_last}) && clk_cycle > 2) begin
         fail($sformatf("unknown on rpt_ready %b map_valid %b map_last %b", rpt_ready, map_valid, map_last));
       end
@@ -230,6 +217,90 @@
     end
   end
 
+  // CORE RESET ENTRY
+  // The core enters reset on edge 2 after rst_n falls, or on edge 3 when the fall shares the time
+  // step of edge 1, and the ports work as usual before that edge. Outputs are read 1.5 ns after
+  // each edge, once the report driver and the map sink have set their inputs for the next one.
+  // An entry is judged when rpt_ready, or map_valid held against map_ready low, is high into
+  // edge 1 and nothing is transferred before the entry, so that only the reset can lower it.
+  int  fall_edges;        // rising clk edges since rst_n fell, edge 1 first
+  bit  fall_on_edge;
+  bit  ready_judged;
+  bit  map_judged;
+  int  entry_edge;
+  int  entries_judged;
+  int  entries_late;      // entries on edge 3
+
+  initial begin : entry_monitor
+    bit    ready_before;
+    bit    valid_before;
+    bit    map_before;
+    bit    taken_before;
+    bit    held;
+    int    last_entry;
+    string fall_place;
+    fall_edges = 0;
+    fall_on_edge = 0;
+    last_entry = 2;
+    entries_judged = 0;
+    entries_late = 0;
+    ready_before = 0;
+    valid_before = 0;
+    map_before = 0;
+    taken_before = 0;
+    forever begin
+      @(posedge clk);
+      #1.5;
+      if (rst_n === 1'b0 && test_mode === 1'b0 && (fall_edges > 0 || core_reset_fall <= clk_rise + 0.01)) begin
+        fall_edges++;
+        if (fall_edges == 1) begin
+          fall_on_edge = core_reset_fall >= clk_rise - 0.01;
+          fall_place = fall_on_edge ? "on a clk edge" : "between clk edges";
+          last_entry = fall_on_edge ? 3 : 2;
+          ready_judged = ready_before;
+          map_judged = map_before;
+          entry_edge = 0;
+        end
+        if (entry_edge == 0) begin
+          ready_judged &= !valid_before;
+          map_judged &= !taken_before;
+          if (ready_judged || map_judged) begin
+            if ((ready_judged && rpt_ready !== 1'b1) || (map_judged && map_valid !== 1'b1)) begin
+              entry_edge = fall_edges;
+              if (fall_edges < 2 || fall_edges > last_entry) begin
+                fail($sformatf("core entered reset on edge %0d after rst_n fell %s, expected edge 2%s", fall_edges,
+                               fall_place, fall_on_edge ? string'(" or 3") : string'("")));
+              end else if ((ready_judged && rpt_ready === 1'b1) || (map_judged && map_valid === 1'b1)) begin
+                fail($sformatf("on edge %0d after rst_n fell rpt_ready is %b and map_valid %b, expected both low at the entry",
+                               fall_edges, rpt_ready, map_valid));
+              end else begin
+                entries_judged++;
+                entries_late += (fall_edges == 3);
+              end
+            end else if (fall_edges >= last_entry) begin
+              entry_edge = fall_edges;
+              fail($sformatf("core not in reset on edge %0d after rst_n fell %s: rpt_ready %b map_valid %b",
+                             fall_edges, fall_place, rpt_ready, map_valid));
+            end
+          end
+        end
+      end else if (rst_n !== 1'b0) begin
+        fall_edges = 0;
+      end
+
+      // outputs held low from the entry to the end of the clear
+      held = (rst_n === 1'b0) ? (test_mode === 1'b1 || fall_edges >= last_entry) : core_down;
+      if (held && (rpt_ready !== 1'b0 || map_valid !== 1'b0)) begin
+        fail($sformatf("rpt_ready %b map_valid %b during reset or the report table clear, expected both low",
+                       rpt_ready, map_valid));
+      end
+      ready_before = rpt_ready === 1'b1;
+      valid_before = rpt_valid === 1'b1;
+      map_before = map_valid === 1'b1 && map_ready === 1'b0;
+      taken_before = map_valid === 1'b1 && map_ready === 1'b1;
+    end
+  end
+
   // PORT EDGES
   // Every output moves only on the edge that the interface gives it, or when a reset is
   // asserted. An output that follows an input within the cycle moves 1 ns after the edge.
@@ -278,8 +349,9 @@
     end
   end
 
+  // The core's reset acts on a clk edge too, except in test mode, where rst_n reaches it directly.
   always @(rpt_ready or map_valid or map_data or map_last or scan_out) begin
-    if ($realtime > 1.0 && $realtime != clk_rise && $realtime != core_reset_fall) begin
+    if ($realtime > 1.0 && $realtime != clk_rise && !($realtime == core_reset_fall && test_mode === 1'b1)) begin
       edge_fault("rpt_ready, map_valid, map_data, map_last or scan_out", "a rising clk edge");
     end
   end
@@ -1700,6 +1772,7 @@
     // release edges of rst_n
     release_edges(2, 0);
     release_edges(3, 1);
+    writeback_resets(12, 34);
   endtask
 
   // rst_n is released a quarter cycle after a clk edge, with one frame_sync pulse sampled on
@@ -1736,6 +1809,158 @@
     check_read(report_address(2, 7), "(report taken on edge 260)");
   endtask
 
+  // RESETS OVER DEFICIT WRITE-BACKS
+  // Indices 0 and 1 of every tenant are placed whole, so each write-back turns a loaded deficit
+  // into 0, and index 2 is provisioned but idle. rst_n falls once in each cycle of a window
+  // after frame_sync that spans every write-back of the map, at a random phase, and every
+  // fourth fall lands on the clk edge itself. rpt_ready is high at each fall, so the entry
+  // monitor judges every entry edge.
+  task automatic writeback_resets(input int first_offset, input int last_offset);
+    logic [63:0] loaded [MAX_TENANTS*3];
+    logic [63:0] value;
+    int          size;
+    int          key;
+    int          judged;
+    int          unjudged;
+    int          late;
+    int          earliest;
+    int          latest;
+    int          first_landed [MAX_TENANTS*2];
+    int          last_kept [MAX_TENANTS*2];
+    int          out_of_order;
+    real         phase;
+    for (key = 0; key < tenants * 2; key++) begin
+      first_landed[key] = -1;
+      last_kept[key] = -1;
+    end
+    out_of_order = 0;
+    unjudged = 0;
+    late = entries_late;
+    report_gap_percent = 0;
+    sink_always_ready();
+    #(clk_period / 2.0);
+    pulse_core_reset(clk_period * 20);
+    wait_core_up();
+    for (int offset = first_offset; offset <= last_offset; offset++) begin
+      queue_write(REG_POLL_INTERVAL, 0);
+      for (int t = 0; t < tenants; t++) begin
+        for (int i = 0; i < 3; i++) begin
+          size = random_range(20, 40);
+          loaded[t * 3 + i] = contract_word(size, size, $urandom_range(65535), random_range(1, 40));
+          queue_write(contract_address(t, i), loaded[t * 3 + i]);
+        end
+      end
+      flush_writes();
+      ring_fence();
+      for (int t = 0; t < tenants; t++) begin
+        for (int i = 0; i < 2; i++) begin
+          send_report(t, i, traffic_onu(t, i, 12), loaded[t * 3 + i][47:32]);
+        end
+      end
+      wait_reports_drained();
+      wait_clk(4);
+
+      // rst_n in cycle offset of the map
+      phase = (offset % 4 == 0) ? 0.0 : $urandom_range(5, int'(clk_period * 100.0) - 5) / 100.0;
+      pulse_frame_sync();
+      model.begin_map();
+      if (model.mode != MODE_ALL_PLACED || model.expected_entries() != 2 * tenants) begin
+        fail($sformatf("write-back reset at offset %0d: the map is not %0d candidates placed whole", offset,
+                       2 * tenants));
+      end
+      repeat (offset) @(posedge clk);
+      if (phase > 0.0) begin
+        #(phase);
+      end
+      judged = entries_judged;
+      pulse_core_reset(clk_period * 20);
+      wait_core_up();
+      unjudged += (entries_judged != judged + 1);
+
+      // every loaded word back, with the deficit before or after its write-back
+      for (int t = 0; t < tenants; t++) begin
+        for (int i = 0; i < 3; i++) begin
+          key = t * 3 + i;
+          ring_read(contract_address(t, i), value);
+          if (value[63:16] != loaded[key][63:16] || (value[15:0] != loaded[key][15:0] && (i == 2 || value[15:0] != 0))) begin
+            fail($sformatf("rst_n %0d cycles after frame_sync: contract of tenant %0d index %0d reads %016h, loaded %016h, deficit %0s",
+                           offset, t, i, value, loaded[key], (i == 2) ? string'("never written") : string'("written 0")));
+          end else if (i < 2) begin
+            if (value[15:0] == 0) begin
+              if (first_landed[t * 2 + i] < 0) begin
+                first_landed[t * 2 + i] = offset;
+              end
+            end else begin
+              if (first_landed[t * 2 + i] >= 0) begin
+                out_of_order++;
+              end
+              last_kept[t * 2 + i] = offset;
+            end
+          end
+          model.write(contract_address(t, i), value);
+        end
+      end
+    end
+
+    // the sweep spans every write-back, in order
+    earliest = last_offset;
+    latest = 0;
+    for (key = 0; key < tenants * 2; key++) begin
+      earliest = smaller(earliest, first_landed[key]);
+      latest = (first_landed[key] > latest) ? first_landed[key] : latest;
+      if (last_kept[key] < 0 || first_landed[key] < 0 || first_landed[key] < last_kept[key]) begin
+        fail($sformatf("write-back of tenant %0d index %0d: deficit last kept at offset %0d and first written at %0d of %0d to %0d",
+                       key / 2, key % 2, last_kept[key], first_landed[key], first_offset, last_offset));
+      end
+    end
+    if (out_of_order > 0) begin
+      fail($sformatf("%0d deficits kept by a later rst_n than one that let them be written", out_of_order));
+    end
+    note($sformatf("rst_n over %0d write-backs at offsets %0d to %0d: first deficits written at offsets %0d to %0d, %0d entries on edge 3",
+                   2 * tenants, first_offset, last_offset, earliest, latest, entries_late - late));
+    if (unjudged > 0) begin
+      fail($sformatf("%0d of %0d resets over write-backs left their entry edge unjudged", unjudged,
+                     last_offset - first_offset + 1));
+    end
+    ring_write(REG_POLL_INTERVAL, 0);
+    ring_fence();
+    map_round_quiet(MODE_ALL_PLACED);
+    for (int t = 0; t < tenants; t++) begin
+      for (int i = 0; i < 3; i++) begin
+        check_read(contract_address(t, i), "(after the write-back resets)");
+      end
+    end
+
+    // rst_n against a stream held by map_ready low
+    unjudged = 0;
+    for (int round = 0; round < 4; round++) begin
+      for (int t = 0; t < tenants; t++) begin
+        send_report(t, 0, traffic_onu(t, 0, 12), 30);
+      end
+      wait_reports_drained();
+      sink_random(0);
+      pulse_frame_sync();
+      model.begin_map();
+      for (int cycle = 0; cycle < 2000 && map_valid !== 1'b1; cycle++) begin
+        wait_clk(1);
+      end
+      wait_clk(random_range(2, 9));
+      if (round > 0) begin
+        #(round * clk_period / 4.0);
+      end
+      judged = entries_judged;
+      pulse_core_reset(clk_period * 20);
+      unjudged += (entries_judged != judged + 1);
+      sink_always_ready();
+      ring_write(REG_POLL_INTERVAL, 0);
+      ring_fence();
+      wait_core_up();
+    end
+    if (unjudged > 0) begin
+      fail($sformatf("%0d of 4 resets during a held stream left their entry edge unjudged", unjudged));
+    end
+  endtask
+
   // RESETS AT THEIR MINIMUM LENGTH
   bit traffic_on;
   bit flood_pause;
@@ -1793,13 +2018,14 @@
     join_none
   endtask
 
-  // Drives one reset pattern: 0 rst_n, 1 ring_rst_n, 2 both, at the minimum length.
+  // Drives one reset pattern: 0 rst_n, 1 ring_rst_n, 2 both, at the minimum length. The rst_n
+  // minimum is 136 ns from release 1.1, since its assertion is synchronized as well.
   task automatic minimum_reset(input int kind, output real later_release);
     real skew;
     skew = $urandom_range(2000) / 100.0;
     case (kind)
       0: begin
-        pulse_core_reset(128.0);
+        pulse_core_reset(136.0);
       end
       1: begin
         ring_rst_n = 0;
@@ -1808,7 +2034,7 @@
       end
       default: begin
         fork
-          pulse_core_reset(128.0);
+          pulse_core_reset(136.0);
           begin
             #(skew);
             ring_rst_n = 0;
@@ -2714,7 +2940,7 @@
 
     // again after a minimum rst_n in mid-run
     fork
-      pulse_core_reset(128.0);
+      pulse_core_reset(136.0);
       early_syncs_after_reset(pulses, exact);
       begin
         wait_ring(2);
@@ -3372,6 +3598,285 @@
       fail($sformatf("tenant 0 alone with 256 grants to one ONU: %0d entries in %0d bursts, expected 256 in 1",
                      words.size(), model.openings_of[0]));
     end
+    refill_map();
+    idle_index_maps();
+    follow_on_map();
+    follow_on_decisions();
+  endtask
+
+  // Every index of every tenant is busy, four consecutive indices to an ONU, and slices of 600
+  // words leave most candidates rejected. The same map is built at BURST_LIMIT 4 and 8, and at
+  // 8 it may take at most 5% more cycles, because no refill wait may follow a run of lookups
+  // whose ONU ends with it.
+  task automatic refill_map();
+    logic [63:0] words [$];
+    logic [63:0] value;
+    int          size;
+    int          cycles [2];
+    int          bursts [2];
+    #(clk_period / 2.0);
+    pulse_core_reset(200.0);
+    wait_ring(2);
+    ring_write(REG_POLL_INTERVAL, 0);
+    ring_fence();
+    wait_core_up();
+    queue_burst_table(0, 255, 4, 24);
+    for (int t = 0; t < tenants; t++) begin
+      queue_write(REG_SLICE_WORDS + t, 600);
+      for (int i = 0; i < 256; i++) begin
+        size = random_range(20, 40);
+        queue_write(contract_address(t, i), contract_word(size, size, 0, 0));
+        send_report(t, i, (64 * t + i / 4) % 256, size);
+      end
+    end
+    flush_writes();
+    wait_reports_drained();
+    ring_fence();
+    for (int pass = 0; pass < 2; pass++) begin
+      set_register(REG_BURST_LIMIT, 4 + 4 * pass);
+      ring_fence();
+      map_round(MODE_RULES, words);
+      ring_read(REG_LAST_MAP_CYCLES, value);
+      cycles[pass] = value[15:0];
+      bursts[pass] = 0;
+      for (int t = 0; t < tenants; t++) begin
+        bursts[pass] += model.openings_of[t];
+      end
+      note($sformatf("refill map of %0d candidates at BURST_LIMIT %0d: %0d cycles, %0d entries in %0d bursts",
+                     model.candidates.size(), 4 + 4 * pass, cycles[pass], words.size(), bursts[pass]));
+      $display("FIGURE refill_map_cycles_limit%0d %0d", 4 + 4 * pass, cycles[pass]);
+    end
+    if (cycles[1] * 100 > cycles[0] * 105) begin
+      fail($sformatf("refill map took %0d cycles at BURST_LIMIT 8 against %0d at 4, above the 5%% allowed",
+                     cycles[1], cycles[0]));
+    end
+  endtask
+
+  // IDLE INDICES AROUND A LOOKUP RUN
+  // Every tenant walks the same layout from index 0, in groups that each hold a run of
+  // candidates to the group's own ONU. In a pattern, B is a candidate of that ONU, S an index of
+  // that ONU and O an index of another ONU, both giving no candidate. Idle indices take turns at
+  // occupancy 0, occupancy below MIN_GRANT, peak 0 and peak below MIN_GRANT. E and L are indices
+  // of another ONU with occupancy 0 and below MIN_GRANT, without turns. The ending follows the
+  // last group, and the indices behind it are empty up to IDLE_SPAN.
+  localparam int IDLE_SPAN = 96;
+  bit idle_contract [MAX_TENANTS*256];  // peak written so that the index gives no candidate
+
+  task automatic load_idle_layout(input string pattern, input int groups, input string ending);
+    byte letters [IDLE_SPAN];
+    int  group_of [IDLE_SPAN];
+    for (int index = 0; index < IDLE_SPAN; index++) begin
+      group_of[index] = index / pattern.len();
+      if (group_of[index] < groups) begin
+        letters[index] = pattern[index % pattern.len()];
+      end else if (index - groups * pattern.len() < ending.len()) begin
+        letters[index] = ending[index - groups * pattern.len()];
+      end else begin
+        letters[index] = "-";
+      end
+    end
+    load_layout(letters, group_of);
+  endtask
+
+  // Writes the same layout of letters for every tenant, each index in the group given for it.
+  task automatic load_layout(input byte letters [IDLE_SPAN], input int group_of [IDLE_SPAN]);
+    for (int t = 0; t < tenants; t++) begin
+      load_tenant_layout(t, letters, group_of);
+    end
+    flush_writes();
+    wait_reports_drained();
+    ring_fence();
+  endtask
+
+  task automatic load_tenant_layout(input int t, input byte letters [IDLE_SPAN], input int group_of [IDLE_SPAN]);
+    int  group;
+    int  onu;
+    int  turn;
+    int  occupancy;
+    int  peak;
+    int  size;
+    int  key;
+    byte letter;
+    turn = 0;
+    for (int index = 0; index < IDLE_SPAN; index++) begin
+      group = group_of[index];
+      letter = letters[index];
+      onu = (32 * t + ((letter inside {"O", "E", "L"}) ? 16 : 0) + group % 16) % 256;
+      occupancy = random_range(20, 40);
+      peak = -1;
+      if (letter inside {"-", "E"}) begin
+        occupancy = 0;
+      end else if (letter == "L") begin
+        occupancy = random_range(1, model.min_grant - 1);
+      end else if (letter != "B") begin
+        case (turn % 4)
+          0: occupancy = 0;
+          1: occupancy = random_range(1, model.min_grant - 1);
+          2: peak = 0;
+          default: peak = random_range(1, model.min_grant - 1);
+        endcase
+        turn++;
+      end
+
+      // The refill map's contracts, with assured equal to peak, stay wherever no small peak is
+      // needed, so this must follow refill_map.
+      key = t * 256 + index;
+      if (peak >= 0) begin
+        queue_write(contract_address(t, index), contract_word(peak, peak, 0, 0));
+        idle_contract[key] = 1;
+      end else if (idle_contract[key]) begin
+        size = random_range(20, 40);
+        queue_write(contract_address(t, index), contract_word(size, size, 0, 0));
+        idle_contract[key] = 0;
+      end
+      send_report(t, index, onu, occupancy);
+    end
+  endtask
+
+  task automatic idle_layout_map(input string name, input int limit, output int cycles, output int bursts);
+    logic [63:0] words [$];
+    logic [63:0] value;
+    set_register(REG_BURST_LIMIT, limit);
+    ring_fence();
+    map_round(MODE_ALL_PLACED, words);
+    ring_read(REG_LAST_MAP_CYCLES, value);
+    cycles = value[15:0];
+    bursts = 0;
+    for (int t = 0; t < tenants; t++) begin
+      bursts += model.openings_of[t];
+    end
+    note($sformatf("%s at BURST_LIMIT %0d: %0d candidates, %0d cycles, %0d entries in %0d bursts", name, limit,
+                   model.candidates.size(), cycles, words.size(), bursts));
+  endtask
+
+  task automatic idle_index_maps();
+    int cycles [2];
+    int bursts [2];
+    int unused;
+    #(clk_period / 2.0);
+    pulse_core_reset(200.0);
+    wait_ring(2);
+    ring_write(REG_POLL_INTERVAL, 0);
+    ring_fence();
+    wait_core_up();
+
+    // Idle index of the run's ONU after every run of four
+    // No run waits at BURST_LIMIT 4. At 8 a candidate of another ONU comes next after every
+    // run, so no wait is due either, and the map may take at most 5% more cycles, as the
+    // refill map may. Each walk ends with one more candidate, because after the last run of
+    // four only empty indices would follow, and the stage may wait once for them.
+    load_idle_layout("BBBBS", 16, "B");
+    idle_layout_map("idle index after each run", 4, cycles[0], unused);
+    idle_layout_map("idle index after each run", 8, cycles[1], unused);
+    $display("FIGURE idle_after_run_cycles_limit4 %0d", cycles[0]);
+    $display("FIGURE idle_after_run_cycles_limit8 %0d", cycles[1]);
+    if (cycles[1] * 100 > cycles[0] * 105) begin
+      fail($sformatf("map with an idle index after each run of four took %0d cycles at BURST_LIMIT 8 against %0d at 4, above the 5%% allowed",
+                     cycles[1], cycles[0]));
+    end
+
+    // Idle index of another ONU inside every run of eight
+    // An index that gives no candidate gives the arbiter no offer, so the map must open as many
+    // bursts as the same map with the idle indices taken out.
+    load_idle_layout("BBBBOBBBB", 8, "");
+    idle_layout_map("idle index inside each run", 8, unused, bursts[0]);
+    load_idle_layout("BBBBBBBB", 8, "");
+    idle_layout_map("the same runs without idle indices", 8, unused, bursts[1]);
+    $display("FIGURE idle_inside_run_bursts %0d", bursts[0]);
+    $display("FIGURE idle_inside_run_bursts_removed %0d", bursts[1]);
+    if (bursts[0] != bursts[1]) begin
+      fail($sformatf("map with an idle index of another ONU inside each run of eight opened %0d bursts at BURST_LIMIT 8, %0d without the idle indices",
+                     bursts[0], bursts[1]));
+    end
+  endtask
+
+  // FOLLOW-ON LEVEL OF EVERY TENANT
+  // Every tenant walks eight runs of eight candidates, each run to its own ONU, and every
+  // second run has an idle index of another ONU after its fourth candidate, where the refill
+  // wait falls. At BURST_LIMIT 8 the arbiter keeps a run of one ONU together up to eight grants,
+  // and the stage waits for the refill after four lookups while the level is set, so each run
+  // is one burst and every tenant opens exactly eight. A context whose level compares its next
+  // index with a wrong last ONU splits runs of its own tenant.
+  task automatic follow_on_map();
+    byte letters [IDLE_SPAN];
+    int  group_of [IDLE_SPAN];
+    int  index;
+    int  cycles;
+    int  bursts;
+    int  most;
+    index = 0;
+    for (int group = 0; group < 8; group++) begin
+      for (int position = 0; position < 8 + group % 2; position++) begin
+        letters[index] = (group % 2 == 1 && position == 4) ? "O" : "B";
+        group_of[index] = group;
+        index++;
+      end
+    end
+    for (; index < IDLE_SPAN; index++) begin
+      letters[index] = "-";
+      group_of[index] = 8;
+    end
+    load_layout(letters, group_of);
+    idle_layout_map("runs of eight with an idle index in every second run", 8, cycles, bursts);
+    most = 0;
+    for (int t = 0; t < tenants; t++) begin
+      most = (model.openings_of[t] > most) ? model.openings_of[t] : most;
+    end
+    $display("FIGURE follow_on_bursts %0d", bursts);
+    $display("FIGURE follow_on_bursts_most %0d", most);
+
+    for (int t = 0; t < tenants; t++) begin
+      if (model.entries_of[t] != 64 || model.openings_of[t] != 8) begin
+        fail($sformatf("tenant %0d placed %0d grants in %0d bursts from eight runs of eight, each to one ONU, at BURST_LIMIT 8, expected 64 in 8",
+                       t, model.entries_of[t], model.openings_of[t]));
+      end
+    end
+  endtask
+
+  // FOLLOW-ON DECISION OF EACH TENANT
+  // Every tenant walks eleven runs of four candidates, each run followed by three indices of
+  // another ONU with occupancy below MIN_GRANT, and one more candidate ends the walk as in
+  // idle_index_maps. Such an index may give a candidate, so the level
+  // is decided on it once C3 holds it, and the refill wait after the run ends there. With those
+  // indices empty instead, they are passed over and the level stays set while the walk has
+  // indices left. Each tenant in turn gets the empty indices, and the map must then take more
+  // cycles than with none. The documents give no figure for the difference.
+  task automatic follow_on_decisions();
+    byte letters [IDLE_SPAN];
+    byte emptied [IDLE_SPAN];
+    int  group_of [IDLE_SPAN];
+    int  low_cycles;
+    int  empty_cycles;
+    int  unused;
+    for (int index = 0; index < IDLE_SPAN; index++) begin
+      group_of[index] = index / 7;
+      if (index < 77) begin
+        letters[index] = (index % 7 < 4) ? "B" : "L";
+      end else begin
+        letters[index] = (index == 77) ? "B" : "-";
+      end
+      emptied[index] = (letters[index] == "L") ? "E" : letters[index];
+    end
+    load_layout(letters, group_of);
+    idle_layout_map("runs of four, each followed by three indices below MIN_GRANT", 8, low_cycles, unused);
+    $display("FIGURE follow_on_decided_cycles %0d", low_cycles);
+
+    for (int t = 0; t < tenants; t++) begin
+      load_tenant_layout(t, emptied, group_of);
+      flush_writes();
+      wait_reports_drained();
+      ring_fence();
+      idle_layout_map($sformatf("the same with the indices of tenant %0d empty", t), 8, empty_cycles, unused);
+      $display("FIGURE follow_on_empty_cycles_tenant%0d %0d", t, empty_cycles);
+      if (empty_cycles <= low_cycles) begin
+        fail($sformatf("map with tenant %0d's indices after each run of four empty took %0d cycles at BURST_LIMIT 8, not more than the %0d with them below MIN_GRANT",
+                       t, empty_cycles, low_cycles));
+      end
+      load_tenant_layout(t, letters, group_of);
+    end
+    flush_writes();
+    wait_reports_drained();
+    ring_fence();
   endtask
 
   // WATCHDOG AND RUN
