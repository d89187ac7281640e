`timescale 1ns/1ps

module kolyma_dba_tb;
  import kd_model_pkg::*;

  // CLOCKS
  real  clk_period;
  real  ring_period;
  real  tck_period;
  logic clk;
  logic ring_clk;
  logic tck;

  // DUT PORTS
  logic        rst_n;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_ready;
  logic        frame_sync;
  logic        map_valid;
  logic [63:0] map_data;
  logic        map_last;
  logic        map_ready;
  logic        ring_rst_n;
  logic [7:0]  ring_in;
  logic        ring_in_frame;
  logic [7:0]  ring_out;
  logic        ring_out_frame;
  logic        trst_n;
  logic        tms;
  logic        tdi;
  logic        tdo;
  logic        tdo_en;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  kolyma_dba dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .frame_sync     (frame_sync),
    .map_valid      (map_valid),
    .map_data       (map_data),
    .map_last       (map_last),
    .map_ready      (map_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_in_frame  (ring_in_frame),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE
  string   test_name;
  int      bench_errors;
  kd_model model;
  int      tenants;
  longint  clk_cycle;
  longint  ring_cycle;
  real     run_start;

  function void fail(string message);
    bench_errors++;
    $error("%s", message);
  endfunction

  function void note(string message);
    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  task automatic wait_clk(int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
    #1;
  endtask

  task automatic wait_tck(int cycles);
    repeat (cycles) @(posedge tck);
    #1;
  endtask

  function automatic int random_range(int low, int high);
    return low + $urandom_range(high - low);
  endfunction

  // Clocks start at odd offsets from each other, so the crossings see a new phase in every run.
  initial begin : clocks
    int   seed;
    real  ring_phase;
    real  tck_phase;
    clk = 0;
    ring_clk = 0;
    tck = 0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.0;
    end
    ring_period = 32.0;
    tck_period = 50.0;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ring_phase = 1.13 + $urandom_range(2900) / 100.0;
    tck_phase = 2.71 + $urandom_range(4600) / 100.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(ring_phase);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(tck_phase);
        forever #(tck_period / 2.0) tck = ~tck;
      end
    join_none
  end

  // CORE MONITOR
  // core_down runs from the assertion of rst_n to the first cycle with rpt_ready high again.
  // Edges are counted from the first rising clk edge after rst_n rises, which is edge 1.
  bit     core_down;
  longint release_cycle;       // clk_cycle of edge 1
  longint ready_cycle;
  int     clear_cycles;        // edge after which rpt_ready was first high
  int     core_resets;         // assertions of rst_n by the bench
  bit     bist_running;
  bit     release_exact;       // rst_n rose clear of a clk edge, with test_mode low
  real    rise_time;

  initial begin : edge_counters
    clk_cycle = 0;
    ring_cycle = 0;
    fork
      forever @(posedge clk) clk_cycle++;
      forever @(posedge ring_clk) ring_cycle++;
    join_none
  end

  // rise_time is negative from each assertion of rst_n until rise_log sees the release.
  initial begin : rise_log
    rise_time = 0.0;
    forever begin
      @(negedge rst_n);
      rise_time = -1.0;
      @(posedge rst_n);
      rise_time = $realtime;
    end
  end

  function automatic longint release_edge_cycle();
    real edge_time;
    edge_time = $realtime - 1.0;

    // rst_n can rise in the time step of this sample, 1 ns after the edge, before rise_log
    // has run. Taking the old rise time then would count the edge before the release as edge 1.
    if (rise_time < 0.0) begin
      rise_time = $realtime;
    end
    release_exact = (test_mode === 1'b0) && (rise_time < edge_time - 0.01 || rise_time > edge_time + 0.01);
    return (rise_time > edge_time + 0.01) ? clk_cycle + 1 : clk_cycle;
  endfunction

  initial begin : core_monitor
    core_down = 1;
    release_cycle = -1;
    ready_cycle = -1;
    clear_cycles = 0;
    bist_running = 0;
    release_exact = 0;
    forever begin
      @(posedge clk);
      #1;
      if (!rst_n) begin
        core_down = 1;
        release_cycle = -1;
      end else if (core_down) begin
        if (release_cycle < 0) begin
          release_cycle = release_edge_cycle();
        end
        if (rpt_ready === 1'b1) begin
          core_down = 0;
          ready_cycle = clk_cycle;
          clear_cycles = clk_cycle - release_cycle + 1;
          if (release_exact && clear_cycles != 259) begin
            fail($sformatf("rpt_ready first high after edge %0d from the release of rst_n, expected after edge 259",
                           clear_cycles));
          end else if (!release_exact && (clear_cycles < 256 || clear_cycles > 260)) begin
            fail($sformatf("rpt_ready first high after edge %0d from the release of rst_n, expected the 256-cycle clear",
                           clear_cycles));
          end
        end
      end
      // rst_n can fall in this sample's own time step, before its asynchronous clear has
      // reached the outputs, so they are read half a nanosecond later.
      if (core_down) begin
        fork
          begin
            #0.5;
            if (rpt_ready !== 1'b0 || map_valid !== 1'b0) begin
              fail($sformatf("rpt_ready %b map_valid %b during reset or the report table clear, expected both low",
                             rpt_ready, map_valid));
            end
          end
        join_none
      end
      if ($isunknown({rpt_ready, map_valid, map_last}) && clk_cycle > 2) begin
        fail($sformatf("unknown on rpt_ready %b map_valid %b map_last %b", rpt_ready, map_valid, map_last));
      end
      if (test_mode === 1'b0 && scan_out !== 8'h00 && clk_cycle > 2) begin
        fail($sformatf("scan_out %h in functional use, expected 0", scan_out));
      end
    end
  end

  // PORT EDGES
  // Every output moves only on the edge that the interface gives it, or when a reset is
  // asserted. An output that follows an input within the cycle moves 1 ns after the edge.
  real clk_rise;
  real ring_rise;
  real tck_fall;
  real core_reset_fall;
  real ring_reset_fall;
  real tap_reset_fall;
  int  edge_faults;

  initial begin
    clk_rise = -1.0;
    ring_rise = -1.0;
    tck_fall = -1.0;
    core_reset_fall = -1.0;
    ring_reset_fall = -1.0;
    tap_reset_fall = -1.0;
    edge_faults = 0;
  end

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge ring_clk) ring_rise = $realtime;
  always @(negedge tck) tck_fall = $realtime;
  always @(negedge rst_n) core_reset_fall = $realtime;
  always @(negedge ring_rst_n) ring_reset_fall = $realtime;
  always @(negedge trst_n) tap_reset_fall = $realtime;

  function void edge_fault(string ports, string edge_name);
    edge_faults++;
    if (edge_faults <= 8) begin
      fail($sformatf("%s moved at %0.3f ns, off %s", ports, $realtime, edge_name));
    end
  endfunction

  always @(tdo or tdo_en) begin
    if ($realtime > 1.0 && $realtime != tck_fall && $realtime != tap_reset_fall) begin
      edge_fault("tdo or tdo_en", "a falling tck edge");
    end
  end

  always @(ring_out or ring_out_frame) begin
    if ($realtime > 1.0 && $realtime != ring_reset_fall
        && $realtime != ((test_mode === 1'b1) ? clk_rise : ring_rise)) begin
      edge_fault("ring_out or ring_out_frame", (test_mode === 1'b1) ? "a rising clk edge" : "a rising ring_clk edge");
    end
  end

  always @(rpt_ready or map_valid or map_data or map_last or scan_out) begin
    if ($realtime > 1.0 && $realtime != clk_rise && $realtime != core_reset_fall) begin
      edge_fault("rpt_ready, map_valid, map_data, map_last or scan_out", "a rising clk edge");
    end
  end

  task automatic wait_core_up();
    while (core_down) begin
      wait_clk(1);
    end
  endtask

  // REPORT DRIVER
  logic [63:0] report_queue [$];
  int          report_gap_percent;
  int          reports_accepted;
  int          reports_refused_cycles;
  int          ready_low_run;
  int          ready_low_longest;
  bit          offer_ready;
  longint      first_accept_cycle;   // set by the driver when -1

  initial begin : report_driver
    rpt_valid = 0;
    rpt_data = '0;
    report_gap_percent = 0;
    reports_accepted = 0;
    reports_refused_cycles = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
    offer_ready = 0;
    first_accept_cycle = 0;
    forever begin
      @(posedge clk);
      #1;
      if (rpt_valid && offer_ready && rst_n) begin
        void'(model.report_accepted(rpt_data));
        reports_accepted++;
        if (first_accept_cycle < 0) begin
          first_accept_cycle = clk_cycle;
        end
        if (report_queue.size() > 0 && report_queue[0] == rpt_data) begin
          void'(report_queue.pop_front());
        end
      end
      if (rpt_valid && !offer_ready && !core_down && !bist_running) begin
        reports_refused_cycles++;
        ready_low_run++;
        if (ready_low_run > ready_low_longest) begin
          ready_low_longest = ready_low_run;
        end
      end else begin
        ready_low_run = 0;
      end
      if (report_queue.size() > 0 && $urandom_range(99) >= report_gap_percent) begin
        rpt_valid = 1;
        rpt_data = report_queue[0];
      end else begin
        rpt_valid = 0;
        rpt_data = {$urandom, $urandom};
      end
      offer_ready = rpt_ready;
    end
  end

  task automatic wait_reports_drained();
    while (report_queue.size() > 0) begin
      wait_clk(1);
    end
  endtask

  function void clear_ready_figures();
    reports_refused_cycles = 0;
    ready_low_run = 0;
    ready_low_longest = 0;
  endfunction

  // FRAME SYNC
  longint sync_cycle;

  initial begin
    frame_sync = 0;
    sync_cycle = -1;
  end

  task automatic pulse_frame_sync();
    frame_sync = 1;
    sync_cycle = clk_cycle + 1;
    wait_clk(1);
    frame_sync = 0;
  endtask

  // MAP SINK
  class kd_map_record;
    logic [63:0] words [$];
    longint      start_cycle;
    longint      end_cycle;     // transfer of map_last
  endclass

  kd_map_record maps_received [$];
  kd_map_record map_current;
  int           streams_started;
  int           maps_cut;
  int           sink_mode;          // 0 ready, 1 random, 2 long stretches low
  int           sink_ready_percent;
  int           stretch_low_min;
  int           stretch_low_max;
  int           stretch_high_min;
  int           stretch_high_max;
  int           sink_stall_cycles;

  initial begin : map_sink
    bit          holding;
    logic [63:0] held_data;
    logic        held_last;
    int          stretch_left;
    bit          stretch_high;
    map_ready = 0;
    map_current = new();
    streams_started = 0;
    maps_cut = 0;
    sink_mode = 0;
    sink_ready_percent = 100;
    sink_stall_cycles = 0;
    holding = 0;
    held_data = '0;
    held_last = 0;
    stretch_left = 0;
    stretch_high = 1;
    forever begin
      @(posedge clk);
      #1;
      if (!rst_n) begin
        if (map_current.words.size() > 0) begin
          maps_cut++;
          map_current = new();
        end
        holding = 0;
        map_ready = 0;
        continue;
      end
      if (holding && (map_valid !== 1'b1 || map_data !== held_data || map_last !== held_last)) begin
        fail($sformatf("map_* changed while map_ready was low: valid %b data %016h last %b, held %016h last %b",
                       map_valid, map_data, map_last, held_data, held_last));
      end
      case (sink_mode)
        0: map_ready = 1;
        1: map_ready = ($urandom_range(99) < sink_ready_percent);
        default: begin
          if (stretch_left <= 0) begin
            stretch_high = !stretch_high;
            stretch_left = stretch_high ? random_range(stretch_high_min, stretch_high_max)
                                        : random_range(stretch_low_min, stretch_low_max);
          end
          stretch_left--;
          map_ready = stretch_high;
        end
      endcase
      if (map_valid === 1'b1 && map_current.words.size() == 0 && !holding) begin
        map_current.start_cycle = clk_cycle;
        streams_started++;
      end
      if (map_valid === 1'b1 && map_ready) begin
        map_current.words.push_back(map_data);
        if (map_last === 1'b1) begin
          map_current.end_cycle = clk_cycle;
          maps_received.push_back(map_current);
          map_current = new();
        end
      end
      if (map_valid === 1'b1 && !map_ready) begin
        sink_stall_cycles++;
      end
      holding = (map_valid === 1'b1) && !map_ready;
      held_data = map_data;
      held_last = map_last;
    end
  end

  function void sink_always_ready();
    sink_mode = 0;
  endfunction

  function void sink_random(int percent);
    sink_mode = 1;
    sink_ready_percent = percent;
  endfunction

  function void sink_stretches(int low_min, int low_max, int high_min, int high_max);
    sink_mode = 2;
    stretch_low_min = low_min;
    stretch_low_max = low_max;
    stretch_high_min = high_min;
    stretch_high_max = high_max;
  endfunction

  // CLOCK GATES
  // With +gate_watch, the watch of kd_gate_watch.sv reports each rising edge of a clock gate
  // cell's output to gate_edge. A walk gate opens only while its walk runs and the BIST gate
  // only for a BIST run, so from the end of a map until the next frame_sync, reset, BIST start
  // or scan_en, no gate may pass an edge. Sign-off's bench runs without the watch, because a
  // bench there may not reach inside the block.
  int     gate_cells = 0;
  bit     gate_watch;
  bit     gates_closed;
  longint gates_closed_cycles;
  longint gate_sync_cycle;     // last edge that sampled frame_sync high
  int     gate_edges;

  initial begin : gate_window
    gate_watch = $test$plusargs("gate_watch");
    gates_closed = 0;
    gates_closed_cycles = 0;
    gate_sync_cycle = -1;
    gate_edges = 0;
    forever begin
      @(posedge clk);
      #0.5;
      if (frame_sync === 1'b1) begin
        gate_sync_cycle = clk_cycle;
      end
      if (frame_sync !== 1'b0 || rst_n !== 1'b1 || scan_en !== 1'b0) begin
        gates_closed = 0;
      end else if (gates_closed) begin
        gates_closed_cycles++;
      end
    end
  end

  function void gate_edge(string gate);
    if (gates_closed && frame_sync === 1'b0 && rst_n === 1'b1 && scan_en === 1'b0) begin
      gate_edges++;
      if (gate_edges <= 4) begin
        fail($sformatf("clock gate %s passed a clk edge after the map closed, with no walk or BIST run", gate));
      end
    end
  endfunction

  // Called once the map begun at started has closed. The window opens only when no frame_sync
  // has been sampled since then.
  function void gates_close_after(longint started);
    if (gate_watch && gate_cells < tenants + 1) begin
      fail($sformatf("%0d clock gate cells watched, expected one a tenant and the BIST gate", gate_cells));
    end
    gates_closed = gate_sync_cycle <= started && rst_n === 1'b1 && scan_en === 1'b0;
  endfunction

  function void gate_summary();
    if (gate_watch && gate_cells < tenants + 1) begin
      fail($sformatf("%0d clock gate cells watched, expected one a tenant and the BIST gate", gate_cells));
    end
    if (gate_watch) begin
      note($sformatf("%0d clock gates closed over %0d cycles between maps, %0d edges passed", gate_cells,
                     gates_closed_cycles, gate_edges));
    end
  endfunction

  // RING MONITOR
  class kd_ring_frame;
    logic [7:0] bytes [$];
    real        arrival;
  endclass

  kd_ring_frame ring_frames [$];
  kd_ring_frame ring_current;
  int           ring_latency;       // cycles from driving byte 0 to seeing it on ring_out
  real          reset_times [$];    // assertions of rst_n or ring_rst_n

  initial begin : ring_monitor
    ring_current = new();
    ring_latency = -1;
    forever begin
      @(posedge ring_clk);
      #1;
      // Read half a nanosecond later, as for rst_n in the core monitor.
      if (ring_rst_n === 1'b0) begin
        fork
          begin
            #0.5;
            if (ring_out_frame !== 1'b0 || ring_out !== 8'h00) begin
              fail($sformatf("ring_out_frame %b ring_out %h while ring_rst_n is held, expected both low",
                             ring_out_frame, ring_out));
            end
          end
        join_none
      end
      if (ring_out_frame === 1'b1) begin
        if (ring_current.bytes.size() == 0) begin
          ring_current.arrival = $realtime;
        end
        ring_current.bytes.push_back(ring_out);
        if (ring_current.bytes.size() == 12) begin
          ring_frames.push_back(ring_current);
          ring_current = new();
        end
      end else if (ring_current.bytes.size() > 0) begin
        ring_frames.push_back(ring_current);
        ring_current = new();
      end
    end
  end

  initial begin : reset_log
    forever begin
      @(negedge rst_n or negedge ring_rst_n);
      reset_times.push_back($realtime);
    end
  end

  // RING MASTER
  typedef enum int {
    RING_ACK,
    RING_BUSY,
    RING_NONE,
    RING_LOST,
    RING_SHORT
  } ring_status_t;

  typedef logic [7:0] frame_t [12];

  localparam int RING_FRAME = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_READ = 2;
  localparam int RING_BURST = 3;

  class kd_ring_request;
    int           kind;
    frame_t       frame;
    int           length;
    bit           strict;
    logic [15:0]  address;
    logic [63:0]  value;
    logic [15:0]  addresses [$];
    logic [63:0]  values [$];
    ring_status_t status;
    logic [63:0]  data;
    int           reply_length;
    int           busy_count;
    real          sent;
    bit           started;
    bit           done;
  endclass

  kd_ring_request ring_requests [$];

  function automatic frame_t make_frame(logic [7:0] hop, logic [7:0] command, logic [15:0] address, logic [63:0] data);
    frame_t frame;
    frame[0] = hop;
    frame[1] = command;
    frame[2] = address[15:8];
    frame[3] = address[7:0];
    for (int n = 0; n < 8; n++) begin
      frame[4 + n] = data[63 - 8 * n -: 8];
    end
    return frame;
  endfunction

  function automatic logic [63:0] frame_data(frame_t frame);
    logic [63:0] data;
    for (int n = 0; n < 8; n++) begin
      data[63 - 8 * n -: 8] = frame[4 + n];
    end
    return data;
  endfunction

  // Checks the repeat of a frame and returns what the node did with it.
  function automatic ring_status_t judge_reply(frame_t frame, frame_t reply, int reply_length, real sent,
                                               real arrival, bit strict, output logic [63:0] data);
    int latency;
    logic [1:0] flags;
    data = frame_data(reply);
    if (reply_length == 0) begin
      if (strict) begin
        fail($sformatf("ring frame %02h %02h %02h%02h got no repeat on ring_out", frame[0], frame[1], frame[2], frame[3]));
      end
      return RING_LOST;
    end
    if (reply_length != 12) begin
      if (strict) begin
        fail($sformatf("ring frame %02h %02h %02h%02h came back with %0d bytes", frame[0], frame[1], frame[2], frame[3],
                       reply_length));
      end
      return RING_SHORT;
    end
    if (sent > 0.0) begin
      latency = $rtoi((arrival - sent) / ring_period + 0.5);
      if (ring_latency < 0) begin
        ring_latency = latency;
        if (latency != 2) begin
          fail($sformatf("ring frame repeated %0d ring_clk cycles after it was driven, expected 2", latency));
        end
      end else if (latency != ring_latency && strict) begin
        fail($sformatf("ring frame repeated after %0d ring_clk cycles, earlier frames after %0d", latency, ring_latency));
      end
    end
    if (frame[0] != 8'h00) begin
      if (reply[0] != frame[0] - 8'h01) begin
        fail($sformatf("frame with hop %0d left with hop %0d, expected %0d", frame[0], reply[0], frame[0] - 1));
      end
      for (int n = 1; n < 12; n++) begin
        if (reply[n] != frame[n]) begin
          fail($sformatf("frame for another node changed in byte %0d: %02h, sent %02h", n, reply[n], frame[n]));
        end
      end
      return RING_NONE;
    end
    if (reply[0] != 8'hFF) begin
      fail($sformatf("frame with hop 0 left with hop %02h, expected FF", reply[0]));
    end
    if (reply[2] != frame[2] || reply[3] != frame[3]) begin
      fail($sformatf("frame address changed from %02h%02h to %02h%02h", frame[2], frame[3], reply[2], reply[3]));
    end
    if (reply[1][7:6] != frame[1][7:6] || reply[1][5:2] != 4'h0) begin
      fail($sformatf("frame command changed from %02h to %02h", frame[1], reply[1]));
    end
    flags = reply[1][1:0];
    if (frame[1][7:6] == 2'b00) begin
      if (flags != 2'b00 || frame_data(reply) != frame_data(frame)) begin
        fail($sformatf("frame with command none changed: command %02h data %016h", reply[1], frame_data(reply)));
      end
      return RING_NONE;
    end
    if (flags == 2'b01) begin
      if (frame_data(reply) != frame_data(frame)) begin
        fail($sformatf("busy frame for %02h%02h changed its data", frame[2], frame[3]));
      end
      return RING_BUSY;
    end
    if (flags != 2'b10) begin
      fail($sformatf("frame for %02h%02h left with ack and busy %02b, expected one of them", frame[2], frame[3], flags));
      return RING_BUSY;
    end
    if (frame[1][7:6] != 2'b11 && frame_data(reply) != frame_data(frame)) begin
      fail($sformatf("acknowledged frame for %02h%02h changed its data", frame[2], frame[3]));
    end
    return RING_ACK;
  endfunction

  task automatic ring_drive(frame_t frame, int length);
    for (int n = 0; n < length; n++) begin
      ring_in_frame = 1;
      ring_in = frame[n];
      wait_ring(1);
    end
    ring_in_frame = 0;
    ring_in = 8'h00;
  endtask

  // One frame out and its repeat back, from a ring_clk step.
  task automatic ring_exchange(input frame_t frame, input int length, input bit strict, output ring_status_t status,
                               output logic [63:0] data, output int reply_length, output real sent);
    kd_ring_frame received;
    frame_t       reply;
    real          arrival;
    ring_frames.delete();
    sent = $realtime;
    ring_drive(frame, length);
    for (int wait_cycles = 0; wait_cycles < 8 && ring_frames.size() == 0; wait_cycles++) begin
      wait_ring(1);
    end
    reply_length = 0;
    arrival = 0.0;
    for (int n = 0; n < 12; n++) begin
      reply[n] = 8'h00;
    end
    if (ring_frames.size() > 0) begin
      received = ring_frames.pop_front();
      reply_length = received.bytes.size();
      arrival = received.arrival;
      for (int n = 0; n < reply_length; n++) begin
        reply[n] = received.bytes[n];
      end
    end
    if (ring_frames.size() > 0 && strict) begin
      fail($sformatf("%0d frames on ring_out that were never sent", ring_frames.size()));
    end
    status = judge_reply(frame, reply, reply_length, sent, arrival, strict, data);
  endtask

  task automatic serve_write(kd_ring_request request);
    ring_status_t status;
    logic [63:0]  data;
    int           reply_length;
    real          sent;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_exchange(make_frame(8'h00, 8'h40, request.address, request.value), 12, 1, status, data, reply_length, sent);
      if (status == RING_ACK) begin
        model.write(request.address, request.value);
        request.status = RING_ACK;
        return;
      end
      wait_ring(random_range(1, 6));
    end
    fail($sformatf("ring write of %04h answered busy 400 times", request.address));
  endtask

  task automatic serve_read(kd_ring_request request);
    ring_status_t status;
    logic [63:0]  data;
    int           reply_length;
    real          sent;
    bit           asking;
    asking = 1;
    for (int attempt = 0; attempt < 1200; attempt++) begin
      ring_exchange(make_frame(8'h00, asking ? 8'h80 : 8'hC0, request.address, 64'h0), 12, 1, status, data, reply_length,
                    sent);
      if (status == RING_ACK && !asking) begin
        request.data = data;
        request.status = RING_ACK;
        return;
      end
      if (status == RING_ACK) begin
        asking = 0;
      end else begin
        wait_ring(random_range(1, 4));
      end
    end
    fail($sformatf("ring read of %04h answered busy 1200 times", request.address));
  endtask

  // Back-to-back frames. Busy frames go again in a later pass.
  task automatic serve_burst(kd_ring_request request);
    int           pending [$];
    int           retry [$];
    frame_t       frame;
    frame_t       reply;
    kd_ring_frame received;
    ring_status_t status;
    logic [63:0]  data;
    request.busy_count = 0;
    foreach (request.addresses[n]) begin
      pending.push_back(n);
    end
    for (int pass = 0; pass < 50 && pending.size() > 0; pass++) begin
      ring_frames.delete();
      foreach (pending[k]) begin
        ring_drive(make_frame(8'h00, 8'h40, request.addresses[pending[k]], request.values[pending[k]]), 12);
      end
      for (int wait_cycles = 0; wait_cycles < 8 && ring_frames.size() < pending.size(); wait_cycles++) begin
        wait_ring(1);
      end
      if (ring_frames.size() != pending.size()) begin
        fail($sformatf("%0d back-to-back ring frames came back as %0d", pending.size(), ring_frames.size()));
        return;
      end
      retry.delete();
      foreach (pending[k]) begin
        received = ring_frames[k];
        frame = make_frame(8'h00, 8'h40, request.addresses[pending[k]], request.values[pending[k]]);
        for (int n = 0; n < 12; n++) begin
          reply[n] = (n < received.bytes.size()) ? received.bytes[n] : 8'h00;
        end
        status = judge_reply(frame, reply, received.bytes.size(), 0.0, 0.0, 1, data);
        if (status == RING_ACK) begin
          model.write(request.addresses[pending[k]], request.values[pending[k]]);
        end else begin
          request.busy_count++;
          retry.push_back(pending[k]);
        end
      end
      pending = retry;
      if (pending.size() > 0) begin
        wait_ring(random_range(4, 20));
      end
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d ring writes still busy after 50 passes", pending.size()));
    end
  endtask

  initial begin : ring_master
    kd_ring_request request;
    ring_status_t   status;
    logic [63:0]    data;
    int             reply_length;
    real            sent;
    ring_in = 8'h00;
    ring_in_frame = 0;
    forever begin
      wait_ring(1);
      if (ring_requests.size() == 0) begin
        continue;
      end
      request = ring_requests.pop_front();
      request.sent = $realtime;
      request.started = 1;
      case (request.kind)
        RING_FRAME: begin
          ring_exchange(request.frame, request.length, request.strict, status, data, reply_length, sent);
          request.status = status;
          request.data = data;
          request.reply_length = reply_length;
        end
        RING_WRITE: serve_write(request);
        RING_READ:  serve_read(request);
        default:    serve_burst(request);
      endcase
      request.done = 1;
    end
  end

  task automatic ring_call(kd_ring_request request);
    ring_requests.push_back(request);
    while (!request.done) begin
      wait_ring(1);
    end
  endtask

  task automatic ring_frame(input frame_t frame, input int length, input bit strict, output ring_status_t status,
                            output logic [63:0] data, output int reply_length);
    kd_ring_request request;
    request = new();
    request.kind = RING_FRAME;
    request.frame = frame;
    request.length = length;
    request.strict = strict;
    ring_call(request);
    status = request.status;
    data = request.data;
    reply_length = request.reply_length;
  endtask

  // One attempt with hop 0 and no retry. strict makes a missing or short repeat an error.
  task automatic ring_try(input logic [7:0] command, input logic [15:0] address, input logic [63:0] value, input bit strict,
                          output ring_status_t status, output logic [63:0] data);
    int reply_length;
    ring_frame(make_frame(8'h00, command, address, value), 12, strict, status, data, reply_length);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] value);
    kd_ring_request request;
    request = new();
    request.kind = RING_WRITE;
    request.address = address;
    request.value = value;
    ring_call(request);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [63:0] value);
    kd_ring_request request;
    request = new();
    request.kind = RING_READ;
    request.address = address;
    ring_call(request);
    value = request.data;
  endtask

  task automatic ring_write_burst(input logic [15:0] addresses [$], input logic [63:0] values [$], output int busy_count);
    kd_ring_request request;
    request = new();
    request.kind = RING_BURST;
    request.addresses = addresses;
    request.values = values;
    ring_call(request);
    busy_count = request.busy_count;
  endtask

  task automatic check_read(input logic [15:0] address, input string what = "");
    logic [63:0] value;
    logic [63:0] expect_value;
    logic [63:0] mask;
    ring_read(address, value);
    model.expected(address, expect_value, mask);
    if ((value & mask) != (expect_value & mask)) begin
      fail($sformatf("ring read of %04h %s gave %016h, expected %016h (mask %016h)", address, what, value, expect_value,
                     mask));
    end
  endtask

  logic [15:0] write_addresses [$];
  logic [63:0] write_values [$];

  function void queue_write(logic [15:0] address, logic [63:0] value);
    write_addresses.push_back(address);
    write_values.push_back(value);
  endfunction

  task automatic flush_writes();
    int busy_count;
    if (write_addresses.size() > 0) begin
      ring_write_burst(write_addresses, write_values, busy_count);
    end
    write_addresses.delete();
    write_values.delete();
  endtask

  // A read is carried out after every write queued before it, so it also fences them.
  task automatic ring_fence();
    check_read(REG_VERSION, "(VERSION)");
  endtask

  // Sends read requests for VERSION until one is taken, and collects it.
  task automatic ring_wait_up(output real up_time);
    ring_status_t status;
    logic [63:0]  data;
    up_time = 0.0;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_try(8'h80, REG_VERSION, 64'h0, 0, status, data);
      if (status == RING_ACK) begin
        up_time = $realtime;
        break;
      end
      wait_ring(1);
    end
    if (up_time == 0.0) begin
      fail("ring node still busy 200 frames after reset");
      return;
    end
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_try(8'hC0, REG_VERSION, 64'h0, 1, status, data);
      if (status == RING_ACK) begin
        if (data[31:8] != 24'h4B4401) begin
          fail($sformatf("VERSION reads %016h, expected 4B4401 in bits 31:8", data));
        end
        return;
      end
      wait_ring(1);
    end
    fail("VERSION read result never came");
  endtask

  // TAP DRIVER
  initial begin
    tms = 1;
    tdi = 0;
  end

  task automatic tap_clock(input bit mode, input bit data_in, output bit data_out, output bit enable);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    #1;
    data_out = tdo;
    enable = tdo_en;
  endtask

  task automatic tap_idle(int clocks);
    bit out;
    bit enable;
    repeat (clocks) begin
      tap_clock(0, 0, out, enable);
      if (enable !== 1'b0) begin
        fail("tdo_en high outside a shift state");
      end
    end
  endtask

  // TMS high for three clocks covers the trst_n release synchronizer, yet cannot by itself
  // bring the TAP from a shift state back to Test-Logic-Reset, which takes five.
  task automatic tap_after_reset();
    bit out;
    bit enable;
    repeat (3) begin
      tap_clock(1, 0, out, enable);
      if (enable !== 1'b0) begin
        fail("tdo_en high after trst_n");
      end
    end
    tap_idle(1);
  endtask

  task automatic tap_logic_reset();
    bit out;
    bit enable;
    repeat (5) tap_clock(1, 0, out, enable);
    tap_idle(1);
  endtask

  // Shift from Run-Test/Idle and back, LSB first.
  task automatic tap_scan(input bit instruction, input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    bit out;
    bit enable;
    data_out = '0;
    tap_clock(1, 0, out, enable);
    if (instruction) begin
      tap_clock(1, 0, out, enable);
    end
    tap_clock(0, 0, out, enable);
    tap_clock(0, 0, out, enable);
    for (int n = 0; n < length; n++) begin
      tap_clock(n == length - 1, data_in[n], out, enable);
      data_out[n] = out;
      if (enable !== 1'b1) begin
        fail($sformatf("tdo_en %b during bit %0d of a %s shift, expected 1", enable, n, instruction ? "IR" : "DR"));
      end
    end
    tap_clock(1, 0, out, enable);
    if (enable !== 1'b0) begin
      fail("tdo_en still high after the shift ended");
    end
    tap_clock(0, 0, out, enable);
  endtask

  // A scan that stops in Pause after pause_at bits and resumes through Exit2.
  task automatic tap_scan_paused(input bit instruction, input logic [63:0] data_in, input int length, input int pause_at,
                                 output logic [63:0] data_out);
    bit out;
    bit enable;
    data_out = '0;
    tap_clock(1, 0, out, enable);
    if (instruction) begin
      tap_clock(1, 0, out, enable);
    end
    tap_clock(0, 0, out, enable);
    tap_clock(0, 0, out, enable);
    for (int n = 0; n < length; n++) begin
      tap_clock(n == length - 1 || n == pause_at - 1, data_in[n], out, enable);
      data_out[n] = out;
      if (n == pause_at - 1) begin
        tap_clock(0, 0, out, enable);
        repeat (3) tap_clock(0, 0, out, enable);
        if (enable !== 1'b0) begin
          fail("tdo_en high in a Pause state");
        end
        tap_clock(1, 0, out, enable);
        tap_clock(0, 0, out, enable);
      end
    end
    tap_clock(1, 0, out, enable);
    tap_clock(0, 0, out, enable);
  endtask

  // Capture and straight out through Exit1, shifting nothing.
  task automatic tap_scan_empty(input bit instruction);
    bit out;
    bit enable;
    tap_clock(1, 0, out, enable);
    if (instruction) begin
      tap_clock(1, 0, out, enable);
    end
    tap_clock(0, 0, out, enable);
    tap_clock(1, 0, out, enable);
    tap_clock(1, 0, out, enable);
    tap_clock(0, 0, out, enable);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1, {60'h0, code}, 4, captured);
    if (captured[3:0] != 4'b0001) begin
      fail($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_check_idcode(input string when);
    logic [63:0] value;
    tap_scan(0, 64'h0, 32, value);
    if (value[31:0] != 32'h14B4_4001) begin
      fail($sformatf("IDCODE %s reads %08h, expected 14B44001", when, value[31:0]));
    end
  endtask

  function automatic int mbist_length();
    return 2 + 2 * tenants + 3;
  endfunction

  task automatic mbist_status(output logic [63:0] status);
    tap_instruction(4'b1001);
    tap_scan(0, 64'h0, mbist_length(), status);
  endtask

  task automatic mbist_start();
    logic [63:0] ignored;
    gates_closed = 0;
    tap_instruction(4'b1000);
    tap_scan(0, 64'h1, 1, ignored);
  endtask

  task automatic mbist_wait(output logic [63:0] status, output int cycles);
    longint started;
    started = clk_cycle;
    for (int poll = 0; poll < 200; poll++) begin
      wait_tck(40);
      mbist_status(status);
      if (status[0]) begin
        cycles = clk_cycle - started;
        return;
      end
    end
    cycles = clk_cycle - started;
    fail($sformatf("memory BIST not done after %0d clk cycles", cycles));
  endtask

  // Counts the cycles of the next stretch of rpt_ready low, which starts within 2000 cycles.
  task automatic mbist_hold_length(output int low_cycles);
    low_cycles = 0;
    for (int cycle = 0; cycle < 2000 && rpt_ready === 1'b1; cycle++) begin
      wait_clk(1);
    end
    while (rpt_ready !== 1'b1 && low_cycles < 2 * MBIST_RUN_CYCLES) begin
      wait_clk(1);
      low_cycles++;
    end
  endtask

  task automatic mbist_check_pass(input logic [63:0] status, input string when);
    logic [63:0] fail_bits;
    fail_bits = status >> 2;
    if (status[1:0] != 2'b11 || fail_bits != 0) begin
      fail($sformatf("memory BIST %s: done %0d pass %0d fail bits %0h, expected done, pass and no fail bit",
                     when, status[0], status[1], fail_bits));
    end
  endtask

  // RESETS
  bit config_ready;   // POLL_INTERVAL and the run's registers are set again after rst_n

  task automatic pulse_core_reset(real low_ns);
    rst_n = 0;
    release_cycle = -1;
    core_down = 1;
    config_ready = 0;
    core_resets++;
    model.core_reset();
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic power_up(bit quiet_polls = 1);
    real up_time;
    logic [63:0] version;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    #(300.0 + $urandom_range(50));
    trst_n = 1;
    #($urandom_range(40));
    ring_rst_n = 1;
    #($urandom_range(40));
    rst_n = 1;
    wait_ring(1);
    ring_wait_up(up_time);
    ring_read(REG_VERSION, version);
    tenants = version[7:0];
    if (version[31:16] != 16'h4B44 || version[15:8] != 8'h01 || tenants < 4 || tenants > 10) begin
      fail($sformatf("VERSION reads %08h, expected 4B44 01 and TENANTS from 4 to 10", version[31:0]));
      tenants = 8;
    end
    model.tenants = tenants;
    preset_contracts();
    if (quiet_polls) begin
      ring_write(REG_POLL_INTERVAL, 0);
      ring_fence();
    end
    wait_core_up();
    note($sformatf("up with %0d tenants, rpt_ready high after edge %0d of the release", tenants, clear_cycles));
  endtask

  // CONTRACTS BEFORE THE FIRST MAP
  // With +preset_contracts every contract word is written unprovisioned (all zero) once the
  // ring is up. The tests themselves load only the words they use, which a four-state SRAM
  // model then reads as unknown for the rest.
  bit contracts_preset = 0;

  task automatic preset_contracts();
    if (contracts_preset || !$test$plusargs("preset_contracts")) begin
      return;
    end
    for (int t = 0; t < tenants; t++) begin
      for (int index = 0; index < 256; index++) begin
        queue_write(contract_address(t, index), '0);
      end
      flush_writes();
    end
    ring_fence();
    contracts_preset = 1;
    note($sformatf("all %0d contract words written unprovisioned", tenants * 256));
  endtask

  // MAPS
  // Waits for the stream of the map begun last, or for MAPS to count it when it has no entry.
  task automatic finish_map(input bit expect_empty, input longint started, output logic [63:0] words [$]);
    kd_map_record record;
    logic [63:0] value;
    int close;
    int limit;
    words.delete();
    limit = model.cycle_budget + 6000;
    if (expect_empty) begin
      for (int poll = 0; poll < 100; poll++) begin
        ring_read(REG_MAPS, value);
        if (value == model.maps_closed + 1) begin
          break;
        end
        if (poll == 99) begin
          fail($sformatf("map %0d never closed: MAPS reads %0d", model.map_count, value));
        end
        wait_clk(100);
      end
      ring_read(REG_LAST_MAP_CYCLES, value);
      close = (value < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
      wait_clk(20);
      if (maps_received.size() > 0 || map_current.words.size() > 0) begin
        fail($sformatf("map %0d with no entry was streamed", model.map_count));
        maps_received.delete();
      end
      void'(model.check_map(words, close));
      gates_close_after(started);
      return;
    end
    for (int cycle = 0; cycle < limit && maps_received.size() == 0; cycle++) begin
      wait_clk(1);
    end
    if (maps_received.size() == 0) begin
      fail($sformatf("map %0d not streamed within %0d cycles of frame_sync", model.map_count, limit));
      return;
    end
    record = maps_received.pop_front();
    words = record.words;
    if (record.start_cycle - started < model.cycle_budget) begin
      close = CLOSE_IN_BUDGET;
    end else begin
      ring_read(REG_LAST_MAP_CYCLES, value);
      close = (value < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
    end
    void'(model.check_map(words, close));
    gates_close_after(started);
  endtask

  // One map from frame_sync to its check. want_mode < 0 takes whatever the stimulus gives.
  task automatic map_round(input int want_mode, output logic [63:0] words [$]);
    longint started;
    wait_reports_drained();
    pulse_frame_sync();
    started = sync_cycle;
    model.begin_map();
    if (want_mode >= 0 && int'(model.mode) != want_mode) begin
      fail($sformatf("map %0d: the stimulus gives a %s map, the test needs %s", model.map_count,
                     model.mode_name(model.mode), model.mode_name(map_mode_t'(want_mode))));
    end
    finish_map(model.predicts_empty(), started, words);
  endtask

  task automatic map_round_quiet(input int want_mode);
    logic [63:0] words [$];
    map_round(want_mode, words);
  endtask

  // STIMULUS HELPERS
  function automatic logic [63:0] any_report(int tenant, int index, int onu, int occupancy);
    return report_word(tenant, index, onu, occupancy, $urandom_range(255));
  endfunction

  function void send_report(int tenant, int index, int onu, int occupancy);
    report_queue.push_back(any_report(tenant, index, onu, occupancy));
  endfunction

  // Writes the burst entries of ONUs first to last with small random overheads.
  function void queue_burst_table(int first, int last, int overhead_low, int overhead_high);
    for (int onu = first; onu <= last; onu++) begin
      int overhead;
      int guard;
      overhead = random_range(overhead_low, overhead_high);
      guard = random_range(1, overhead - 1);
      queue_write(WINDOW_BURST + onu, burst_word(guard, overhead - guard, $urandom_range(3)));
    end
  endfunction

  function automatic logic [15:0] contract_address(int tenant, int index);
    return WINDOW_CONTRACT + 256 * tenant + index;
  endfunction

  function automatic logic [15:0] report_address(int tenant, int index);
    return WINDOW_REPORT + 256 * tenant + index;
  endfunction

  // Entries with peak 0 take reports without making candidates.
  function void queue_unprovisioned(int first, int last);
    for (int t = 0; t < tenants; t++) begin
      for (int index = first; index <= last; index++) begin
        queue_write(contract_address(t, index), contract_word($urandom_range(65535), 0, $urandom_range(65535),
                                                              $urandom_range(65535)));
      end
    end
  endfunction

  task automatic check_status(input logic [15:0] address, input string what);
    check_read(address, what);
  endtask

  // Traffic ONUs stay below 160. Burst entries 160 to 255 hold scratch values for the ring tests.
  function automatic int traffic_onu(int tenant, int index, int count);
    return (tenant * count + index) % 160;
  endfunction

  // Entries 0 to count-1 of every tenant get assured equal to peak, so the grant is
  // min(occupancy, peak) whatever the deficit. Entries 200 to 203 stay unprovisioned.
  task automatic provision_small(input int count);
    int peak;
    queue_burst_table(0, smaller(159, tenants * count - 1), 4, 24);
    for (int t = 0; t < tenants; t++) begin
      for (int index = 0; index < count; index++) begin
        peak = random_range(20, 60);
        queue_write(contract_address(t, index), contract_word(peak, peak, $urandom_range(65535), $urandom_range(40)));
      end
    end
    queue_unprovisioned(200, 203);
    flush_writes();
    refresh_reports(count);
  endtask

  task automatic refresh_reports(input int count);
    for (int t = 0; t < tenants; t++) begin
      for (int index = 0; index < count; index++) begin
        send_report(t, index, traffic_onu(t, index, count), random_range(20, 80));
      end
    end
    wait_reports_drained();
  endtask

  function void queue_flood(int tenant, int words);
    repeat (words) begin
      send_report(tenant, random_range(200, 203), $urandom_range(255), $urandom_range(65535));
    end
  endfunction

  task automatic wait_stream_start(input int count, input int limit);
    for (int cycle = 0; cycle < limit && streams_started < count; cycle++) begin
      wait_clk(1);
    end
    if (streams_started < count) begin
      fail($sformatf("stream of map %0d did not start within %0d cycles", model.map_count, limit));
    end
  endtask

  task automatic wait_map_received(input int limit, output kd_map_record record);
    record = null;
    for (int cycle = 0; cycle < limit && maps_received.size() == 0; cycle++) begin
      wait_clk(1);
    end
    if (maps_received.size() == 0) begin
      fail($sformatf("map %0d not received within %0d cycles", model.map_count, limit));
      return;
    end
    record = maps_received.pop_front();
  endtask

  task automatic set_register(input logic [15:0] address, input int value);
    ring_write(address, value);
  endtask

  // WORKLOAD
  task automatic test_workload();
    int           big_index [MAX_TENANTS];
    int           slice;
    int           peak;
    int           maps;
    int           close;
    int           index;
    longint       stream_delay;
    longint       started;
    longint       next_started;
    kd_map_record record;
    logic [63:0]  value;
    logic [63:0]  longest;
    int           grants;
    int           bursts;
    power_up();

    // tables
    queue_burst_table(0, 63, 4, 24);
    for (int t = 0; t < tenants; t++) begin
      slice = 3200 + 100 * t;
      queue_write(REG_SLICE_WORDS + t, slice);
      queue_write(REG_SURPLUS + t, $urandom_range(4095));
      // Candidates before this index cost at most 84 words each, so the slice still has
      // room for a re-offer when the walk reaches the oversized one.
      big_index[t] = (slice - 16 - 24) / 84 - 1;
    end
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 256; i++) begin
        peak = random_range(20, 60);
        if (i == big_index[t]) begin
          queue_write(contract_address(t, i), contract_word(30000, 30000, 0, 0));
        end else if ($urandom_range(1)) begin
          queue_write(contract_address(t, i), contract_word(peak, peak, $urandom_range(65535), $urandom_range(31)));
        end else begin
          queue_write(contract_address(t, i), contract_word(random_range(4, 15), peak, $urandom_range(65535),
                                                            $urandom_range(31)));
        end
      end
    end
    flush_writes();
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 256; i++) begin
        send_report(t, i, (t * 8 + i / 3) % 64, (i == big_index[t]) ? 30000 : random_range(20, 60));
      end
    end
    wait_reports_drained();
    ring_fence();

    // sustained maps
    sink_random(90);
    maps = 4;
    stream_delay = 0;
    grants = 0;
    bursts = 0;
    $display("FIGURE workload_start_ns %0d", $rtoi($realtime));
    pulse_frame_sync();
    started = sync_cycle;
    model.begin_map();
    for (int m = 0; m < maps; m++) begin
      wait_stream_start(m + 1, 8000);
      close = (map_current.start_cycle - started < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_UNKNOWN;
      note($sformatf("map %0d closed and streams %0d cycles after frame_sync", model.map_count,
                     map_current.start_cycle - started));
      if (map_current.start_cycle - started > stream_delay) begin
        stream_delay = map_current.start_cycle - started;
      end
      if (m < maps - 1) begin
        repeat (120) begin
          int t;
          t = $urandom_range(tenants - 1);
          index = $urandom_range(255);
          if (index != big_index[t]) begin
            send_report(t, index, (t * 8 + index / 3) % 64, random_range(20, 60));
          end
        end
        wait_reports_drained();
        if (maps_received.size() > 0) begin
          fail($sformatf("workload map %0d finished streaming before the next frame_sync, so the map SRAMs were not both busy",
                         model.map_count));
        end
        pulse_frame_sync();
        next_started = sync_cycle;
      end
      wait_map_received(8000, record);
      if (record == null) begin
        return;
      end
      if (close == CLOSE_UNKNOWN) begin
        close = CLOSE_EARLY;
      end
      void'(model.check_map(record.words, close));
      for (int t = 0; t < tenants; t++) begin
        grants += model.entries_of[t];
        bursts += model.openings_of[t];
      end
      for (int t = 0; t < tenants; t++) begin
        if (model.reoffers[t] == 0) begin
          fail($sformatf("workload map %0d: tenant %0d placed no re-offer", model.map_count, t));
        end
      end
      if (m < maps - 1) begin
        model.begin_map();
        started = next_started;
      end
    end
    $display("FIGURE workload_end_ns %0d", $rtoi($realtime));

    // figures over the ring
    ring_read(REG_MAX_MAP_CYCLES, longest);
    ring_read(REG_LAST_MAP_CYCLES, value);
    if (longest[15:0] < value[15:0] || longest[15:0] == 0 || longest[15:0] > stream_delay) begin
      fail($sformatf("MAX_MAP_CYCLES %0d against LAST_MAP_CYCLES %0d and streams starting at most %0d cycles after frame_sync",
                     longest[15:0], value[15:0], stream_delay));
    end
    note($sformatf("longest map %0d cycles (MAX_MAP_CYCLES), last %0d, %0d stall cycles on map_ready",
                   longest[15:0], value[15:0], sink_stall_cycles));
    $display("FIGURE map_cycles %0d", longest[15:0]);
    note($sformatf("%0d grants in %0d bursts over %0d maps", grants, bursts, maps));
    if (bursts == 0) begin
      fail("workload maps opened no burst");
    end else begin
      $display("FIGURE grants_per_burst %0.2f", real'(grants) / real'(bursts));
    end
    check_read(REG_MAPS, "(MAPS)");
  endtask

  // RESETS ALONE IN MID-TRAFFIC
  // Each reset is applied while a map streams, reports flow and ring frames are in flight.
  task automatic test_reset_alone();
    kd_map_record record;
    logic [63:0]  words [$];
    logic [63:0]  value;
    ring_status_t status;
    bit           reset_started;
    bit           streaming;
    bit           held;
    int           reply_length;
    int           cut_before;
    int           expected;
    int           resets_before;
    power_up();
    provision_small(12);
    for (int slot = 0; slot < 8; slot++) begin
      queue_write(WINDOW_BURST + 240 + slot, burst_word($urandom_range(255), $urandom_range(255), 0));
    end
    queue_write(REG_FRAME_WORDS, 30000);
    queue_write(REG_MIN_GRANT, 20);
    queue_write(REG_SLICE_WORDS + 1, 4000);
    queue_write(REG_SURPLUS + 2, 123);
    queue_write(REG_ALLOC_BASE + 3, 5000);
    flush_writes();
    ring_fence();
    report_gap_percent = 30;

    // rst_n
    ring_try(8'h80, contract_address(0, 0), 64'h0, 1, status, value);
    if (status != RING_ACK) begin
      fail("read request before rst_n not taken");
    end
    ring_write(WINDOW_BURST + 240, burst_word(11, 12, 1));
    sink_random(20);
    pulse_frame_sync();
    model.begin_map();
    expected = model.expected_entries();
    for (int cycle = 0; cycle < 6000 && map_current.words.size() < expected / 2; cycle++) begin
      wait_clk(1);
    end
    cut_before = maps_cut;
    queue_flood(4, 40);
    reset_started = 0;
    fork
      begin
        #(clk_period * random_range(0, 20) + $urandom_range(700) / 100.0);
        streaming = map_current.words.size() > 0;
        reset_started = 1;
        pulse_core_reset(clk_period * 150);
      end
    join_none
    ring_try(8'h40, WINDOW_BURST + 241, burst_word(13, 14, 2), 1, status, value);
    while (!reset_started) begin
      wait_ring(1);
    end
    report_queue.delete();
    send_report(1, 3, traffic_onu(1, 3, 12), 77);
    report_gap_percent = 0;
    first_accept_cycle = -1;
    held = !rst_n;
    ring_try(8'h40, WINDOW_BURST + 242, burst_word(15, 16, 3), 1, status, value);
    if (held && !rst_n && status != RING_BUSY) begin
      fail("ring write arriving while rst_n is held was not answered busy");
    end
    while (!rst_n) begin
      wait_ring(1);
    end
    wait_ring(9);
    ring_try(8'h40, WINDOW_BURST + 242, burst_word(15, 16, 3), 1, status, value);
    if (status != RING_ACK) begin
      fail("ring node still busy 9 ring_clk cycles after rst_n was released");
    end else begin
      model.write(WINDOW_BURST + 242, burst_word(15, 16, 3));
    end
    wait_core_up();
    wait_clk(2);
    if (first_accept_cycle != ready_cycle + 1) begin
      fail($sformatf("report waiting at the release taken in cycle %0d, rpt_ready rose in cycle %0d",
                     first_accept_cycle, ready_cycle));
    end
    if (!streaming) begin
      fail("the map had finished streaming before rst_n, so its loss was not tested");
    end else if (maps_cut != cut_before + 1 || maps_received.size() != 0) begin
      fail("the map streaming at rst_n was not dropped");
    end
    maps_received.delete();
    ring_try(8'hC0, contract_address(0, 0), 64'h0, 1, status, value);
    if (status != RING_BUSY) begin
      fail("read result collected across rst_n, expected it lost and the frame answered busy");
    end

    // what rst_n clears and keeps
    check_read(REG_FRAME_WORDS, "after rst_n");
    check_read(REG_MIN_GRANT, "after rst_n");
    check_read(REG_BURST_LIMIT, "after rst_n");
    check_read(REG_CYCLE_BUDGET, "after rst_n");
    check_read(REG_POLL_INTERVAL, "after rst_n");
    check_read(REG_SLICE_WORDS + 1, "after rst_n");
    check_read(REG_SURPLUS + 2, "after rst_n");
    check_read(REG_ALLOC_BASE + 3, "after rst_n");
    for (logic [15:0] address = REG_MISSED_FRAMES; address <= REG_LAST_MAP_ENTRIES; address++) begin
      ring_read(address, value);
      if (value != 0) begin
        fail($sformatf("status register %04h reads %0d after rst_n, expected 0", address, value));
      end
    end
    check_read(WINDOW_BURST + 240, "(taken before rst_n)");
    ring_read(WINDOW_BURST + 241, value);
    if (value[31:0] != burst_word(13, 14, 2) && value[31:0] != model.burst[241]) begin
      fail($sformatf("burst entry 241 written across rst_n reads %08h", value[31:0]));
    end
    model.write(WINDOW_BURST + 241, value);
    check_read(WINDOW_BURST + 242, "(retried after rst_n)");
    for (int slot = 243; slot < 248; slot++) begin
      check_read(WINDOW_BURST + slot, "(untouched)");
    end
    check_read(contract_address(2, 5), "(kept by rst_n)");
    check_read(contract_address(tenants - 1, 11), "(kept by rst_n)");
    check_read(report_address(0, 4), "(cleared by rst_n)");
    check_read(report_address(1, 3), "(report taken in the first ready cycle)");
    ring_write(REG_POLL_INTERVAL, 0);
    ring_fence();
    refresh_reports(12);
    map_round_quiet(MODE_ALL_PLACED);

    // ring_rst_n
    set_register(REG_SLICE_WORDS + 2, 4500);
    sink_random(30);
    resets_before = core_resets;
    pulse_frame_sync();
    model.begin_map();
    expected = model.expected_entries();
    for (int cycle = 0; cycle < 6000 && map_current.words.size() < expected / 3; cycle++) begin
      wait_clk(1);
    end
    ring_try(8'h80, REG_SLICE_WORDS + 2, 64'h0, 1, status, value);
    ring_write(WINDOW_BURST + 243, burst_word(21, 22, 1));
    reset_started = 0;
    fork
      begin
        #(ring_period * random_range(2, 12) + $urandom_range(3000) / 100.0);
        reset_started = 1;
        ring_rst_n = 0;
        #(ring_period * 40);
        ring_rst_n = 1;
      end
    join_none
    ring_try(8'h40, WINDOW_BURST + 244, burst_word(23, 24, 2), 0, status, value);
    while (!reset_started) begin
      wait_ring(1);
    end
    held = !ring_rst_n;
    ring_frame(make_frame(8'h00, 8'h40, WINDOW_BURST + 245, burst_word(25, 26, 3)), 12, 0, status, value, reply_length);
    if (held && !ring_rst_n && reply_length != 0) begin
      fail($sformatf("a frame arriving while ring_rst_n is held came back with %0d bytes, expected it dropped",
                     reply_length));
    end
    // The first frame meets the node while its reset synchronizer still holds it.
    while (!ring_rst_n) begin
      wait_ring(1);
    end
    ring_try(8'h40, WINDOW_BURST + 245, burst_word(25, 26, 3), 0, status, value);
    if (status != RING_ACK) begin
      ring_try(8'h40, WINDOW_BURST + 245, burst_word(25, 26, 3), 1, status, value);
      if (status != RING_ACK) begin
        fail("ring node still busy in the second frame after ring_rst_n was released");
      end
    end
    if (status == RING_ACK) begin
      model.write(WINDOW_BURST + 245, burst_word(25, 26, 3));
    end
    ring_try(8'hC0, REG_SLICE_WORDS + 2, 64'h0, 1, status, value);
    if (status == RING_ACK && value != 4500) begin
      fail($sformatf("read result across ring_rst_n gave %0d, expected 4500 or busy", value));
    end
    wait_map_received(8000, record);
    if (record != null) begin
      void'(model.check_map(record.words, CLOSE_IN_BUDGET));
    end
    if (core_resets != resets_before || core_down) begin
      fail("ring_rst_n disturbed the core side");
    end
    check_read(REG_SLICE_WORDS + 2, "(kept by ring_rst_n)");
    check_read(REG_MIN_GRANT, "(kept by ring_rst_n)");
    check_read(WINDOW_BURST + 243, "(taken before ring_rst_n)");
    ring_read(WINDOW_BURST + 244, value);
    if (value[31:0] != burst_word(23, 24, 2) && value[31:0] != model.burst[244]) begin
      fail($sformatf("burst entry 244 written across ring_rst_n reads %08h", value[31:0]));
    end
    model.write(WINDOW_BURST + 244, value);
    check_read(WINDOW_BURST + 245, "(retried after ring_rst_n)");
    check_read(WINDOW_BURST + 246, "(untouched)");

    // trst_n
    sink_random(50);
    pulse_frame_sync();
    model.begin_map();
    fork
      begin
        bit out;
        bit enable;
        wait_tck(1);
        tap_idle(1);
        tap_instruction(4'b1111);
        tap_clock(1, 0, out, enable);
        tap_clock(0, 0, out, enable);
        tap_clock(0, 0, out, enable);
        repeat (random_range(2, 9)) tap_clock(0, 1, out, enable);
        #($urandom_range(4000) / 100.0);
        trst_n = 0;
        repeat (3) begin
          @(posedge tck);
          #1;
          if (tdo_en !== 1'b0) begin
            fail("tdo_en high while trst_n is held");
          end
        end
        trst_n = 1;
        tap_after_reset();
        tap_check_idcode("in the first scan after trst_n");
      end
      begin
        ring_write(WINDOW_BURST + 247, burst_word(31, 32, 0));
        check_read(WINDOW_BURST + 247, "(written during trst_n)");
      end
    join
    wait_map_received(8000, record);
    if (record != null) begin
      void'(model.check_map(record.words, CLOSE_IN_BUDGET));
    end
    if (core_resets != resets_before) begin
      fail("trst_n disturbed the core side");
    end
    check_read(REG_SLICE_WORDS + 2, "(kept by trst_n)");

    // release edges of rst_n
    release_edges(2, 0);
    release_edges(3, 1);
  endtask

  // rst_n is released a quarter cycle after a clk edge, with one frame_sync pulse sampled on
  // sync_edge and a report waiting. Edge 1 is the first rising clk edge after the release.
  task automatic release_edges(input int sync_edge, input int missed);
    longint edge_one;
    @(posedge clk);
    #(clk_period / 4.0);
    report_queue.delete();
    report_gap_percent = 0;
    send_report(2, 7, traffic_onu(2, 7, 12), 55);
    first_accept_cycle = -1;
    pulse_core_reset(clk_period * 20);
    edge_one = -1;
    for (int edge_count = 1; edge_count <= 262; edge_count++) begin
      @(posedge clk);
      #1;
      if (edge_count == 1) begin
        edge_one = clk_cycle;
      end
      frame_sync = (edge_count == sync_edge - 1);
      if (edge_count <= 259 && rpt_ready !== (edge_count == 259)) begin
        fail($sformatf("rpt_ready %b after edge %0d from the release of rst_n, expected first high after edge 259",
                       rpt_ready, edge_count));
      end
    end
    if (first_accept_cycle != edge_one + 259) begin
      fail($sformatf("report waiting at the release of rst_n taken on edge %0d, expected edge 260",
                     first_accept_cycle - edge_one + 1));
    end
    model.missed_frames += missed;
    check_read(REG_MISSED_FRAMES, $sformatf("(frame_sync on edge %0d of the release)", sync_edge));
    check_read(REG_MAPS, $sformatf("(frame_sync on edge %0d of the release)", sync_edge));
    check_read(report_address(2, 7), "(report taken on edge 260)");
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  bit traffic_on;
  bit flood_pause;
  int traffic_maps;

  // Maps and reports in the background while the resets are swept.
  task automatic background_traffic();
    kd_map_record record;
    longint       started;
    int           resets_seen;
    int           close;
    fork
      while (traffic_on) begin
        if (report_queue.size() < 4 && !flood_pause) begin
          queue_flood($urandom_range(tenants - 1), 4);
        end
        wait_clk(random_range(1, 8));
      end
      while (traffic_on) begin
        wait_clk(random_range(100, 500));
        if (!traffic_on || core_down || !config_ready || !rst_n) begin
          continue;
        end
        // rst_n clears the report table, so the live entries are reported again before each map
        resets_seen = core_resets;
        flood_pause = 1;
        wait_reports_drained();
        refresh_reports(4);
        flood_pause = 0;
        if (core_resets != resets_seen || core_down || !config_ready) begin
          continue;
        end
        pulse_frame_sync();
        started = sync_cycle;
        if (core_resets != resets_seen) begin
          continue;
        end
        model.begin_map();
        for (int cycle = 0; cycle < 8000 && maps_received.size() == 0 && core_resets == resets_seen; cycle++) begin
          wait_clk(1);
        end
        if (core_resets != resets_seen) begin
          maps_received.delete();
          continue;
        end
        if (maps_received.size() == 0) begin
          fail($sformatf("background map %0d never streamed", model.map_count));
          continue;
        end
        record = maps_received.pop_front();
        close = (record.start_cycle - started < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
        void'(model.check_map(record.words, close));
        traffic_maps++;
      end
    join_none
  endtask

  // Drives one reset pattern: 0 rst_n, 1 ring_rst_n, 2 both, at the minimum length.
  task automatic minimum_reset(input int kind, output real later_release);
    real skew;
    skew = $urandom_range(2000) / 100.0;
    case (kind)
      0: begin
        pulse_core_reset(128.0);
      end
      1: begin
        ring_rst_n = 0;
        #(128.0);
        ring_rst_n = 1;
      end
      default: begin
        fork
          pulse_core_reset(128.0);
          begin
            #(skew);
            ring_rst_n = 0;
            #(128.0);
            ring_rst_n = 1;
          end
        join
      end
    endcase
    later_release = $realtime;
  endtask

  task automatic test_reset_minimum();
    kd_ring_request request;
    ring_status_t probe;
    bit           reset_done;
    int           busy_answers;
    real          last_byte;
    real          later_release;
    real          delay;
    ring_status_t status;
    logic [63:0]  data;
    logic [63:0]  value;
    logic [31:0]  old_value;
    logic [31:0]  new_value;
    int           slot;
    int           landed [3];
    int           dropped [3];
    int           iteration;
    string        kind_name [3];
    kind_name[0] = "rst_n";
    kind_name[1] = "ring_rst_n";
    kind_name[2] = "both";
    power_up();
    provision_small(4);
    for (int onu = 160; onu < 256; onu++) begin
      queue_write(WINDOW_BURST + onu, burst_word($urandom_range(255), $urandom_range(255), $urandom_range(3)));
    end
    flush_writes();
    ring_fence();
    config_ready = 1;
    flood_pause = 0;
    traffic_on = 1;
    traffic_maps = 0;
    sink_random(70);
    report_gap_percent = 50;
    background_traffic();

    // sweep over the crossing of one write
    iteration = 0;
    busy_answers = 0;
    for (int kind = 0; kind < 3; kind++) begin
      landed[kind] = 0;
      dropped[kind] = 0;
      for (int offset = -6; offset < 26; offset++) begin
        slot = 176 + (iteration % 80);
        iteration++;
        old_value = model.burst[slot];
        new_value = burst_word(iteration % 256, (iteration * 7) % 256, iteration % 4);
        wait_ring(random_range(0, 3));
        request = new();
        request.kind = RING_FRAME;
        request.frame = make_frame(8'h00, 8'h40, WINDOW_BURST + slot, new_value);
        request.length = 12;
        request.strict = 0;
        ring_requests.push_back(request);
        while (!request.started) begin
          wait_ring(1);
        end
        last_byte = request.sent + 12 * ring_period - 1.0;
        delay = last_byte + offset * clk_period + $urandom_range(int'(clk_period * 100.0) - 1) / 100.0 - $realtime;
        reset_done = 0;
        fork
          begin
            #(delay);
            minimum_reset(kind, later_release);
            reset_done = 1;
          end
        join_none
        while (!request.done || !reset_done) begin
          wait_ring(1);
        end
        status = request.status;

        // the crossing must be up 8 ring_clk cycles after the later release
        while ($realtime < later_release + 8.0 * ring_period) begin
          wait_ring(1);
        end
        if (status == RING_BUSY) begin
          busy_answers++;
        end
        ring_try(8'h80, REG_VERSION, 64'h0, 1, probe, data);
        if (probe != RING_ACK) begin
          fail($sformatf("%s at offset %0d: node still busy 8 ring_clk cycles after the release", kind_name[kind], offset));
        end else begin
          ring_try(8'hC0, REG_VERSION, 64'h0, 1, probe, data);
          for (int attempt = 0; attempt < 50 && probe != RING_ACK; attempt++) begin
            ring_try(8'hC0, REG_VERSION, 64'h0, 1, probe, data);
          end
          if (data[31:8] != 24'h4B4401) begin
            fail($sformatf("%s at offset %0d: VERSION read gave %016h", kind_name[kind], offset, data));
          end
        end

        // the write landed once or not at all
        ring_read(WINDOW_BURST + slot, value);
        if (value[31:0] == new_value) begin
          landed[kind]++;
        end else if (value[31:0] == old_value) begin
          dropped[kind]++;
        end else begin
          fail($sformatf("%s at offset %0d: burst entry %0d reads %08h, expected %08h or %08h", kind_name[kind], offset,
                         slot, value[31:0], old_value, new_value));
        end
        if (status == RING_BUSY && value[31:0] != old_value) begin
          fail($sformatf("%s at offset %0d: a write answered busy was carried out", kind_name[kind], offset));
        end
        model.write(WINDOW_BURST + slot, value);
        if (kind != 1) begin
          ring_write(REG_POLL_INTERVAL, 0);
          ring_fence();
          config_ready = 1;
        end
      end
      note($sformatf("%s swept over 32 clk cycles of a ring write: %0d landed, %0d discarded", kind_name[kind],
                     landed[kind], dropped[kind]));
    end

    // sweep over a read request and its result crossing back
    for (int kind = 0; kind < 3; kind++) begin
      int delivered;
      int lost;
      delivered = 0;
      lost = 0;
      for (int offset = -6; offset < 26; offset++) begin
        slot = 176 + $urandom_range(79);
        wait_ring(random_range(0, 3));
        request = new();
        request.kind = RING_FRAME;
        request.frame = make_frame(8'h00, 8'h80, WINDOW_BURST + slot, 64'h0);
        request.length = 12;
        request.strict = 0;
        ring_requests.push_back(request);
        while (!request.started) begin
          wait_ring(1);
        end
        last_byte = request.sent + 12 * ring_period - 1.0;
        delay = last_byte + offset * clk_period + $urandom_range(int'(clk_period * 100.0) - 1) / 100.0 - $realtime;
        reset_done = 0;
        fork
          begin
            #(delay);
            minimum_reset(kind, later_release);
            reset_done = 1;
          end
        join_none
        while (!request.done || !reset_done) begin
          wait_ring(1);
        end
        while ($realtime < later_release + 8.0 * ring_period) begin
          wait_ring(1);
        end

        // a held result is either lost or the entry itself
        probe = RING_BUSY;
        for (int attempt = 0; attempt < 6 && probe != RING_ACK; attempt++) begin
          ring_try(8'hC0, WINDOW_BURST + slot, 64'h0, 1, probe, data);
          if (probe != RING_ACK) begin
            wait_ring(8);
          end
        end
        if (probe == RING_ACK) begin
          delivered++;
          if (data[31:0] != model.burst[slot]) begin
            fail($sformatf("%s at offset %0d: read result across the reset gave %08h, burst entry %0d holds %08h",
                           kind_name[kind], offset, data[31:0], slot, model.burst[slot]));
          end
        end else begin
          lost++;
        end
        check_read(WINDOW_BURST + slot, "(read after a reset during a read)");
        if (kind != 1) begin
          ring_write(REG_POLL_INTERVAL, 0);
          ring_fence();
          config_ready = 1;
        end
      end
      note($sformatf("%s swept over 32 clk cycles of a ring read: %0d results delivered, %0d lost", kind_name[kind],
                     delivered, lost));
    end

    // trst_n at its minimum length, alone and with the others
    for (int round = 0; round < 6; round++) begin
      fork
        begin
          bit out;
          bit enable;
          wait_tck(1);
          tap_idle(1);
          tap_instruction(4'b1111);
          tap_clock(1, 0, out, enable);
          tap_clock(0, 0, out, enable);
          tap_clock(0, 0, out, enable);
          repeat (random_range(0, 5)) tap_clock(0, 1, out, enable);
          #($urandom_range(4900) / 100.0);
          trst_n = 0;
          #(100.0);
          if (tdo_en !== 1'b0) begin
            fail("tdo_en high at the end of a minimum trst_n pulse");
          end
          trst_n = 1;
          tap_after_reset();
          tap_check_idcode("after a minimum trst_n pulse");
        end
        begin
          if (round >= 3) begin
            #($urandom_range(6000) / 100.0);
            minimum_reset(round - 3, later_release);
          end
        end
      join
      if (round >= 3) begin
        ring_wait_up(later_release);
        if (round != 4) begin
          ring_write(REG_POLL_INTERVAL, 0);
          ring_fence();
          config_ready = 1;
        end
      end
    end

    // nothing replayed or invented later
    traffic_on = 0;
    wait_clk(600);
    for (int onu = 160; onu < 256; onu++) begin
      check_read(WINDOW_BURST + onu, "(scratch entry after the sweep)");
    end
    for (int t = 0; t < tenants; t++) begin
      check_read(contract_address(t, 1), "(after the sweep)");
    end
    note($sformatf("%0d background maps checked between resets", traffic_maps));
    if (traffic_maps < 5) begin
      fail($sformatf("only %0d background maps completed during the sweep", traffic_maps));
    end
  endtask

  // RING AND TABLES
  task automatic test_ring_tables();
    int           reply_length;
    ring_status_t status;
    logic [63:0]  data;
    logic [63:0]  value;
    int           busy_count;
    bit           sync_sent;
    logic [15:0]  addresses [$];
    logic [63:0]  values [$];
    logic [15:0]  unused [$];
    power_up();

    // registers and their widths
    for (int t = 0; t < tenants; t++) begin
      addresses.push_back(REG_SLICE_WORDS + t);
      addresses.push_back(REG_SURPLUS + t);
      addresses.push_back(REG_ALLOC_BASE + t);
    end
    addresses.push_back(REG_FRAME_WORDS);
    addresses.push_back(REG_MIN_GRANT);
    addresses.push_back(REG_BURST_LIMIT);
    addresses.push_back(REG_CYCLE_BUDGET);
    addresses.push_back(REG_POLL_INTERVAL);
    foreach (addresses[n]) begin
      ring_write(addresses[n], 64'hFFFF_FFFF_FFFF_FFFF);
      check_read(addresses[n], "(after writing all ones)");
      ring_write(addresses[n], {$urandom, $urandom});
      check_read(addresses[n], "(after a random write)");
    end
    ring_write(REG_VERSION, 64'h0);
    check_read(REG_VERSION, "(read only)");
    unused.push_back(16'h0006);
    unused.push_back(16'h000F);
    unused.push_back(REG_SLICE_WORDS + tenants);
    unused.push_back(16'h0047);
    unused.push_back(16'h0008);
    unused.push_back(REG_SURPLUS + tenants);
    unused.push_back(REG_ALLOC_BASE + tenants);
    unused.push_back(16'h003F);
    unused.push_back(16'h0050);
    unused.push_back(16'h0100);
    unused.push_back(WINDOW_CONTRACT + 256 * tenants);
    unused.push_back(16'h2100);
    unused.push_back(WINDOW_REPORT + 256 * tenants + 7);
    unused.push_back(16'h4000);
    unused.push_back(16'hFFFF);
    foreach (unused[n]) begin
      ring_write(unused[n], {$urandom, $urandom});
      check_read(unused[n], "(no register)");
    end
    for (int t = 0; t < tenants; t++) begin
      queue_write(REG_SLICE_WORDS + t, 4860);
      queue_write(REG_SURPLUS + t, $urandom_range(3000));
      queue_write(REG_ALLOC_BASE + t, 1024 + 256 * t);
    end
    queue_write(REG_FRAME_WORDS, 38880);
    queue_write(REG_MIN_GRANT, 16);
    queue_write(REG_BURST_LIMIT, 4);
    queue_write(REG_CYCLE_BUDGET, 3900);
    queue_write(REG_POLL_INTERVAL, 0);
    flush_writes();

    // frames the node must not act on
    ring_frame(make_frame(8'h03, 8'h40, REG_FRAME_WORDS, 64'd1234), 12, 1, status, data, reply_length);
    ring_frame(make_frame(8'h00, 8'h00, REG_FRAME_WORDS, 64'd1234), 12, 1, status, data, reply_length);
    ring_frame(make_frame(8'h00, 8'h40, REG_FRAME_WORDS, 64'd1234), 7, 0, status, data, reply_length);
    if (reply_length != 7) begin
      fail($sformatf("a 7-byte frame came back with %0d bytes", reply_length));
    end
    check_read(REG_FRAME_WORDS, "(after frames for another node, with no command and cut short)");

    // read holding register
    ring_try(8'hC0, REG_VERSION, 64'h0, 1, status, data);
    if (status != RING_BUSY) begin
      fail("read result with nothing held was not answered busy");
    end
    ring_try(8'h80, REG_MIN_GRANT, 64'h0, 1, status, data);
    if (status != RING_ACK) begin
      fail("read request not taken");
    end
    wait_ring(20);
    ring_try(8'h80, REG_BURST_LIMIT, 64'h0, 1, status, data);
    if (status != RING_BUSY) begin
      fail("second read request taken while the first result was not collected");
    end
    ring_try(8'hC0, REG_VERSION, 64'h0, 1, status, data);
    if (status != RING_ACK || data != 16) begin
      fail($sformatf("read result %0d (status %0d), expected MIN_GRANT 16", data, status));
    end
    check_read(REG_BURST_LIMIT, "(after the held result was collected)");

    // contract and burst tables
    for (int onu = 0; onu < 256; onu++) begin
      int guard;
      guard = random_range(1, 15);
      queue_write(WINDOW_BURST + onu, burst_word(guard, random_range(1, 15), $urandom_range(3)));
    end
    for (int i = 0; i < 256; i++) begin
      queue_write(contract_address(0, i), contract_word($urandom_range(100), random_range(20, 200), $urandom_range(65535),
                                                        $urandom_range(50)));
      queue_write(contract_address(tenants - 1, i), contract_word($urandom_range(100), random_range(20, 200),
                                                                  $urandom_range(65535), $urandom_range(50)));
    end
    for (int n = 0; n < 64; n++) begin
      queue_write(contract_address(random_range(1, tenants - 2), $urandom_range(255)),
                  contract_word($urandom_range(100), random_range(20, 200), $urandom_range(65535), $urandom_range(50)));
    end
    flush_writes();
    for (int n = 0; n < 24; n++) begin
      check_read(contract_address($urandom_range(tenants - 1), $urandom_range(255)), "(contract read-back)");
      check_read(WINDOW_BURST + $urandom_range(255), "(burst read-back)");
    end

    // report table ONU window, in every tenant
    for (int t = 1; t < tenants - 1; t++) begin
      for (int i = 0; i < 4; i++) begin
        queue_write(contract_address(t, 60 * i + t), contract_word(0, 0, 0, 0));
      end
    end
    flush_writes();
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 4; i++) begin
        send_report(t, 60 * i + t, 0, random_range(100, 300));
      end
    end
    wait_reports_drained();
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 4; i++) begin
        ring_write(report_address(t, 60 * i + t), {$urandom, $urandom});
        check_read(report_address(t, 60 * i + t), "(report entry after an ONU write)");
      end
    end

    // a map from the loaded tables
    for (int i = 0; i < 16; i++) begin
      send_report(tenants - 1, 16 * i + $urandom_range(15), $urandom_range(255), random_range(20, 300));
    end
    ring_fence();
    map_round_quiet(MODE_ALL_PLACED);

    // dropped report words
    report_queue.push_back(report_word(0, 1, 2, 3, 4) ^ 64'h1);
    report_queue.push_back(report_retyped(report_word(0, 1, 2, 3, 4), 4'h2));
    report_queue.push_back(report_word(tenants, 1, 2, 3, 4));
    report_queue.push_back(report_sealed(report_word(0, 1, 2, 3, 4) | 64'h0000_0000_0000_0100));
    wait_reports_drained();
    ring_read(REG_REPORTS_DROPPED, value);
    if (value != 4 || model.reports_dropped != 4) begin
      fail($sformatf("REPORTS_DROPPED %0d after four bad words", value));
    end
    ring_write(REG_REPORTS_DROPPED, 64'h55);
    check_read(REG_REPORTS_DROPPED, "(after a clearing write)");
    ring_write(REG_MAX_MAP_CYCLES, 64'h0);
    ring_read(REG_MAX_MAP_CYCLES, value);
    if (value != 0) begin
      fail($sformatf("MAX_MAP_CYCLES reads %0d after a write, expected 0", value));
    end

    // A full request queue: ONU writes wait behind the report table clear and the walk that follows.
    addresses.delete();
    values.delete();
    for (int i = 0; i < 12; i++) begin
      addresses.push_back(report_address(0, 20 + i));
      values.push_back(64'h40 + i);
    end
    sync_sent = 0;
    fork
      pulse_core_reset(200.0);
    join_none
    wait_ring(2);
    ring_write(REG_POLL_INTERVAL, 0);
    fork
      begin
        wait_core_up();
        pulse_frame_sync();
        model.begin_map();
        sync_sent = 1;
      end
    join_none
    ring_write_burst(addresses, values, busy_count);
    while (!sync_sent) begin
      wait_clk(1);
    end
    note($sformatf("%0d of 12 back-to-back writes answered busy on a full request queue", busy_count));
    if (busy_count == 0) begin
      fail("no busy answer from a full request queue");
    end
    finish_map(1, sync_cycle, values);
    foreach (addresses[n]) begin
      check_read(addresses[n], "(ONU written through a full queue)");
    end
    check_read(contract_address(0, 77), "(kept by rst_n)");
    ring_on_clk();
  endtask

  // RING IN TEST MODE
  // One frame driven on clk edges. Byte n is driven before edge n + 1 and must be on ring_out
  // after edge n + 2, with ring_out_frame low before and after the repeat.
  task automatic clk_ring_exchange(input frame_t frame, output ring_status_t status, output logic [63:0] data);
    frame_t reply;
    int     reply_length;
    bit     expect_frame;
    reply_length = 0;
    for (int n = 0; n < 12; n++) begin
      reply[n] = 8'h00;
    end
    for (int step = 0; step < 20; step++) begin
      ring_in_frame = step < 12;
      ring_in = (step < 12) ? frame[step] : 8'h00;
      wait_clk(1);
      expect_frame = step >= 1 && step <= 12;
      if (ring_out_frame !== expect_frame) begin
        fail($sformatf("in test mode ring_out_frame %b on edge %0d after byte 0 was driven, expected the repeat on edges 2 to 13",
                       ring_out_frame, step + 1));
      end
      if (ring_out_frame === 1'b1 && reply_length < 12) begin
        reply[reply_length] = ring_out;
        reply_length++;
      end
    end
    status = judge_reply(frame, reply, reply_length, 0.0, 0.0, 1, data);
  endtask

  task automatic clk_ring_command(input logic [7:0] command, input logic [15:0] address, input logic [63:0] value,
                                  output logic [63:0] data);
    ring_status_t status;
    status = RING_BUSY;
    for (int attempt = 0; attempt < 40 && status != RING_ACK; attempt++) begin
      clk_ring_exchange(make_frame(8'h00, command, address, value), status, data);
    end
    if (status != RING_ACK) begin
      fail($sformatf("in test mode ring command %02h for %04h answered busy 40 times", command, address));
    end
  endtask

  // test_mode high with scan_en low: the ring node and its side of the crossing run on clk
  // and the resets bypass their synchronizers. test_mode only changes while both resets are held.
  task automatic ring_on_clk();
    ring_status_t status;
    logic [63:0]  data;
    logic [63:0]  value;
    real          up_time;
    #(clk_period / 2.0);
    rst_n = 0;
    ring_rst_n = 0;
    core_down = 1;
    config_ready = 0;
    core_resets++;
    model.core_reset();
    wait_ring(5);
    test_mode = 1;
    wait_clk(20);
    ring_rst_n = 1;
    rst_n = 1;
    wait_clk(2);

    value = 64'd1000 + $urandom_range(3000);
    clk_ring_command(8'h40, REG_SLICE_WORDS + 1, value, data);
    model.write(REG_SLICE_WORDS + 1, value);
    clk_ring_exchange(make_frame(8'h05, 8'h80, REG_SLICE_WORDS + 1, 64'h0), status, data);
    clk_ring_command(8'h80, REG_SLICE_WORDS + 1, 64'h0, data);
    clk_ring_command(8'hC0, REG_SLICE_WORDS + 1, 64'h0, data);
    if (data != value) begin
      fail($sformatf("in test mode SLICE_WORDS[1] reads %0d over the ring, written %0d", data, value));
    end
    clk_ring_command(8'h80, REG_VERSION, 64'h0, data);
    clk_ring_command(8'hC0, REG_VERSION, 64'h0, data);
    if (data[31:8] != 24'h4B4401) begin
      fail($sformatf("in test mode VERSION reads %016h", data));
    end
    wait_core_up();

    // back to functional use
    #(clk_period / 2.0);
    rst_n = 0;
    ring_rst_n = 0;
    core_down = 1;
    core_resets++;
    model.core_reset();
    wait_clk(4);
    test_mode = 0;
    wait_ring(5);
    ring_rst_n = 1;
    rst_n = 1;
    ring_wait_up(up_time);
    check_read(REG_SLICE_WORDS + 1, "(reset after test mode)");
    wait_core_up();
  endtask

  // TAP AND MEMORY BIST
  task automatic test_tap_mbist();
    logic [63:0] value;
    logic [63:0] status;
    int          cycles;
    int          hold_cycles;
    bit          hold_measured;
    int          pulses;
    logic [63:0] words [$];
    power_up();
    wait_tck(1);

    // IDCODE, BYPASS and the instruction register
    tap_idle(1);
    tap_check_idcode("after trst_n");
    tap_instruction(4'b1111);
    begin
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      tap_scan(0, pattern, 40, value);
      if (value[39:0] != {pattern[38:0], 1'b0}) begin
        fail($sformatf("BYPASS gave %010h for %010h, expected one bit of delay after a captured 0", value[39:0],
                       pattern[39:0]));
      end
    end
    tap_instruction(4'b0110);
    tap_scan(0, 64'hA5, 8, value);
    if (value[7:0] != 8'h4A) begin
      fail($sformatf("code 0110 shifts %02h, expected BYPASS (4A)", value[7:0]));
    end
    tap_instruction(4'b0001);
    tap_check_idcode("selected by code 0001");
    tap_scan_empty(1);
    tap_scan_empty(0);
    tap_check_idcode("after scans that shift nothing");
    tap_scan_paused(0, 64'h0, 32, random_range(1, 31), value);
    if (value[31:0] != 32'h14B4_4001) begin
      fail($sformatf("IDCODE read with a pause reads %08h, expected 14B44001", value[31:0]));
    end
    tap_scan_paused(1, 64'hF, 4, 2, value);
    if (value[3:0] != 4'b0001) begin
      fail($sformatf("Capture-IR read with a pause gave %04b, expected 0001", value[3:0]));
    end
    begin
      logic [63:0] pattern;
      pattern = {$urandom, $urandom};
      tap_scan_paused(0, pattern, 24, random_range(1, 23), value);
      if (value[23:0] != {pattern[22:0], 1'b0}) begin
        fail($sformatf("BYPASS with a pause gave %06h for %06h", value[23:0], pattern[23:0]));
      end
    end
    tap_instruction(4'b0001);
    tap_instruction(4'b1111);
    tap_logic_reset();
    tap_check_idcode("after five TMS-high clocks");
    mbist_status(status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("MBIST_STAT done %0d pass %0d before any run, expected 0 0", status[0], status[1]));
    end

    // a run with frame_sync and trst_n during it
    ring_write(contract_address(0, 9), 64'h1234_5678_9ABC_DEF0);
    ring_write(WINDOW_BURST + 9, burst_word(9, 9, 1));
    send_report(1, 1, 1, 100);
    wait_reports_drained();
    mbist_start();
    wait_clk(20);
    bist_running = 1;
    send_report(1, 2, 2, 200);
    pulses = 0;
    fork
      begin
        repeat (3) begin
          wait_clk(random_range(300, 900));
          pulse_frame_sync();
          pulses++;
        end
      end
      begin
        wait_tck(random_range(5, 30));
        #($urandom_range(3000) / 100.0);
        trst_n = 0;
        #(120.0);
        trst_n = 1;
      end
    join
    for (int cycle = 0; cycle < 200; cycle++) begin
      wait_clk(1);
      if (rpt_ready !== 1'b0) begin
        fail("rpt_ready high while memory BIST runs");
      end
    end
    wait_tck(1);
    tap_idle(1);
    mbist_wait(status, cycles);
    bist_running = 0;
    model.missed_frames += pulses;
    mbist_check_pass(status, "after trst_n during the run");
    note($sformatf("memory BIST over %0d SRAMs done after about %0d clk cycles", mbist_length() - 2, cycles + 20));
    check_read(REG_MISSED_FRAMES, "(frame_sync during memory BIST)");

    // a second start clears done and pass, and rpt_ready shows the run length
    hold_measured = 0;
    fork
      begin
        mbist_hold_length(hold_cycles);
        hold_measured = 1;
      end
    join_none
    mbist_start();
    mbist_status(status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("MBIST_STAT done %0d pass %0d just after a new start, expected 0 0", status[0], status[1]));
    end
    mbist_wait(status, cycles);
    mbist_check_pass(status, "second run");
    while (!hold_measured) begin
      wait_clk(1);
    end
    note($sformatf("rpt_ready low for %0d cycles over a run with no report waiting", hold_cycles));
    if (hold_cycles < MBIST_RUN_CYCLES || hold_cycles > MBIST_RUN_CYCLES + 2) begin
      fail($sformatf("rpt_ready low for %0d cycles over a memory BIST run, expected the run's %0d and at most 2 more",
                     hold_cycles, MBIST_RUN_CYCLES));
    end

    // zeros after BIST, and rst_n before maps
    report_queue.delete();
    pulse_core_reset(200.0);
    model.bist_clear();
    wait_ring(2);
    ring_write(REG_POLL_INTERVAL, 2);
    ring_fence();
    wait_core_up();
    check_read(contract_address(0, 9), "(zero after memory BIST)");
    check_read(WINDOW_BURST + 9, "(zero after memory BIST)");
    check_read(report_address(1, 2), "(zero after memory BIST)");

    // polls of idle provisioned Alloc-IDs
    queue_burst_table(0, 4 * tenants - 1, 4, 20);
    for (int t = 0; t < tenants; t++) begin
      for (int k = 0; k < 4; k++) begin
        queue_write(contract_address(t, 50 * k + t), contract_word(40, 40, 0, 7));
      end
    end
    flush_writes();
    for (int t = 0; t < tenants; t++) begin
      for (int k = 0; k < 4; k++) begin
        send_report(t, 50 * k + t, 4 * t + k, (k < 2) ? random_range(20, 60) : 0);
      end
    end
    ring_fence();
    for (int m = 0; m < 3; m++) begin
      map_round(MODE_ALL_PLACED, words);
      if (model.last_polls != ((m % 2 == 0) ? 2 * tenants : 0)) begin
        fail($sformatf("map %0d placed %0d polls, expected %0d", model.map_count, model.last_polls,
                       (m % 2 == 0) ? 2 * tenants : 0));
      end
    end
    check_read(contract_address(0, 100), "(deficit kept by a poll)");
  endtask

  // BACK-PRESSURE ON BOTH LINKS
  task automatic test_backpressure();
    kd_map_record record;
    longint       started;
    longint       next_started;
    longint       third_started;
    longint       second_end;
    int           close;
    int           refused;
    logic [63:0]  value;
    logic [63:0]  words [$];
    power_up();
    provision_small(16);

    // map_ready low in long stretches, with the next map built behind the stream
    // Three maps go through both map SRAMs, and the third closes into the first SRAM while the
    // second still streams from the other one.
    sink_stretches(20, 80, 2, 8);
    pulse_frame_sync();
    started = sync_cycle;
    model.begin_map();
    wait_stream_start(1, 8000);
    close = (map_current.start_cycle - started < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
    pulse_frame_sync();
    next_started = sync_cycle;
    wait_map_received(20000, record);
    if (record == null) begin
      return;
    end
    void'(model.check_map(record.words, close));
    model.begin_map();
    wait_stream_start(2, 20000);
    pulse_frame_sync();
    third_started = sync_cycle;
    wait_map_received(20000, record);
    if (record == null) begin
      return;
    end
    close = (record.start_cycle - next_started < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
    void'(model.check_map(record.words, close));
    second_end = record.end_cycle;
    model.begin_map();
    wait_map_received(20000, record);
    if (record == null) begin
      return;
    end
    ring_read(REG_LAST_MAP_CYCLES, value);
    close = (value[15:0] < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
    void'(model.check_map(record.words, close));
    if (third_started + value[15:0] >= second_end) begin
      fail($sformatf("third map closed %0d cycles after its frame_sync, after the stream before it ended %0d cycles after that frame_sync, so it never waited",
                     value[15:0], second_end - third_started));
    end
    note($sformatf("%0d cycles of map_valid held against map_ready low, third map closed %0d cycles before the stream ahead of it ended",
                   sink_stall_cycles, second_end - third_started - value[15:0]));

    // report bursts during a walk, with dropped words aimed at live entries
    sink_random(60);
    pulse_frame_sync();
    started = sync_cycle;
    model.begin_map();
    clear_ready_figures();
    queue_flood(2, 150);
    report_queue.push_back(report_word(0, 1, 9, 999, 0) ^ 64'h80);
    report_queue.push_back(report_word(tenants, 1, 9, 999, 0));
    report_queue.push_back(report_retyped(report_word(1, 1, 9, 999, 0), 4'h3));
    report_queue.push_back(report_sealed(report_word(2, 1, 9, 999, 0) | 64'h0000_0000_0000_8000));
    queue_flood(2, 150);
    report_gap_percent = 0;
    wait_reports_drained();
    refused = reports_refused_cycles;
    report_gap_percent = 40;
    queue_flood(5, 200);
    wait_map_received(20000, record);
    if (record == null) begin
      return;
    end
    close = (record.start_cycle - started < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
    void'(model.check_map(record.words, close));
    wait_reports_drained();
    note($sformatf("rpt_ready low against rpt_valid for %0d cycles in a full-rate burst during a walk", refused));
    if (refused == 0) begin
      fail("a full-rate report burst during a walk never saw rpt_ready low");
    end
    ring_read(REG_REPORTS_DROPPED, value);
    if (value != 4 || model.reports_dropped != 4) begin
      fail($sformatf("REPORTS_DROPPED %0d after four bad words in a burst", value));
    end
    for (int i = 200; i <= 203; i++) begin
      check_read(report_address(2, i), "(last word of the burst)");
      check_read(report_address(5, i), "(last word of the burst)");
    end
    refresh_reports(16);
    sink_stretches(1, 30, 1, 3);
    map_round_quiet(MODE_ALL_PLACED);
  endtask

  // EARLY FRAME SYNC
  // The first pulse is sampled on edge 2 after the release, while the core is still held by
  // its reset synchronizer, so it is neither acted on nor counted. The later ones are counted.
  // Only a release that coincides with a clk edge leaves the count of the first one open.
  task automatic early_syncs_after_reset(output int pulses, output bit exact);
    pulses = 0;
    #0.1;
    wait (rst_n === 1'b1 && release_cycle >= 0);
    exact = release_exact;
    if (clk_cycle < release_cycle) begin
      wait_clk(1);
    end
    pulse_frame_sync();
    for (int k = 0; k < 3; k++) begin
      wait_clk(random_range(20, 70));
      if (core_down) begin
        pulse_frame_sync();
        pulses++;
      end
    end
    while (core_down) begin
      wait_clk(1);
    end
  endtask

  task automatic check_missed_frames(input string when, input bit exact);
    logic [63:0] value;
    ring_read(REG_MISSED_FRAMES, value);
    if (value == model.missed_frames + 1 && !exact) begin
      model.missed_frames++;
    end else if (value != model.missed_frames) begin
      fail($sformatf("MISSED_FRAMES %0d %s, expected the %0d pulses from edge 3 of the release to the end of the clear",
                     value, when, model.missed_frames));
    end
    note($sformatf("MISSED_FRAMES %0d %s", value, when));
  endtask

  task automatic test_early_sync();
    kd_map_record record;
    logic [63:0]  words [$];
    real          up_time;
    logic [63:0]  version;
    int           pulses;
    bit           exact;
    logic [63:0]  value;

    // frame_sync on edge 2 after rst_n and through the clear
    #(200.0 + $urandom_range(50));
    trst_n = 1;
    ring_rst_n = 1;
    #($urandom_range(30));
    rst_n = 1;
    fork
      early_syncs_after_reset(pulses, exact);
      begin
        ring_wait_up(up_time);
        ring_read(REG_VERSION, version);
        tenants = version[7:0];
        model.tenants = tenants;
        preset_contracts();
        ring_write(REG_POLL_INTERVAL, 0);
        ring_fence();
      end
    join
    pulse_frame_sync();
    model.missed_frames += pulses;
    model.begin_map();
    finish_map(1, sync_cycle, words);
    check_missed_frames("after power-up", exact);

    // a frame_sync while a map is open
    provision_small(24);
    ring_fence();
    pulse_frame_sync();
    model.begin_map();
    wait_clk(random_range(40, 90));
    pulse_frame_sync();
    model.overruns++;
    wait_map_received(8000, record);
    if (record == null) begin
      return;
    end
    void'(model.check_map(record.words, CLOSE_EARLY));
    note($sformatf("overrun map kept %0d entries", record.words.size()));
    model.begin_map();
    wait_map_received(8000, record);
    if (record == null) begin
      return;
    end
    if (model.mode != MODE_ALL_PLACED) begin
      fail("map after the overrun is not an all-placed map");
    end
    void'(model.check_map(record.words, CLOSE_IN_BUDGET));
    check_read(REG_OVERRUNS, "(one early frame_sync)");
    check_read(REG_MAPS, "(after the overrun)");
    check_read(REG_LAST_MAP_ENTRIES, "(after the overrun)");

    // every status register is cleared by a write of any value
    for (logic [15:0] address = REG_MISSED_FRAMES; address <= REG_LAST_MAP_ENTRIES; address++) begin
      ring_read(address, value);
      if (value == 0 && address != REG_REPORTS_DROPPED) begin
        fail($sformatf("status register %04h reads 0 before its clearing write, so the clear is not seen", address));
      end
      ring_write(address, {$urandom, $urandom});
      ring_read(address, value);
      if (value != 0) begin
        fail($sformatf("status register %04h reads %0d after a write, expected 0", address, value));
      end
    end

    // again after a minimum rst_n in mid-run
    fork
      pulse_core_reset(128.0);
      early_syncs_after_reset(pulses, exact);
      begin
        wait_ring(2);
        ring_write(REG_POLL_INTERVAL, 0);
        ring_fence();
      end
    join
    pulse_frame_sync();
    model.missed_frames += pulses;
    model.begin_map();
    finish_map(1, sync_cycle, words);
    check_missed_frames("after rst_n", exact);
    refresh_reports(24);
    map_round_quiet(MODE_ALL_PLACED);
    overrun_sweep(48);
  endtask

  // OVERRUN OVER A RE-OFFER
  // Tenants 0 and 1 each hold one candidate that is rejected on its slice and placed as a
  // re-offer. The overrun lands 1 to last_offset cycles after the frame_sync, which spans
  // the walk read, the reject, the re-offer and the deficit write-back. With one candidate
  // a tenant the map that the overrun starts is predicted exactly. rst_n before each offset
  // puts the walks back at index 0, so every offset meets the same sequence.
  task automatic overrun_sweep(input int last_offset);
    kd_map_record record;
    logic [63:0]  words [$];
    int           first_seen;
    int           last_missing;
    bit           reoffer_seen;
    first_seen = -1;
    last_missing = -1;
    for (int offset = 1; offset <= last_offset; offset++) begin
      #(clk_period / 2.0);
      pulse_core_reset(200.0);
      wait_ring(2);
      queue_write(REG_POLL_INTERVAL, 0);
      queue_write(REG_SLICE_WORDS, 150);
      queue_write(REG_SLICE_WORDS + 1, 120);
      if (offset == 1) begin
        queue_write(WINDOW_BURST + 210, burst_word(4, 6, 1));
        queue_write(WINDOW_BURST + 211, burst_word(3, 5, 2));
        queue_write(contract_address(0, 0), contract_word(300, 300, 0, 0));
        queue_write(contract_address(1, 0), contract_word(200, 200, 0, 0));
      end
      flush_writes();
      ring_fence();
      wait_core_up();
      send_report(0, 0, 210, 300);
      send_report(1, 0, 211, 200);
      wait_reports_drained();

      // map cut short
      pulse_frame_sync();
      model.begin_map();
      if (model.mode != MODE_PER_TENANT || model.expected_entries() != 2) begin
        fail($sformatf("overrun at offset %0d: the map before it is not two re-offers predicted per tenant", offset));
      end
      wait_clk(offset - 1);
      pulse_frame_sync();
      model.overruns++;
      wait_clk(150);
      words.delete();
      if (maps_received.size() > 0) begin
        record = maps_received.pop_front();
        words = record.words;
      end
      if (maps_received.size() > 0 || map_current.words.size() > 0) begin
        fail($sformatf("overrun at offset %0d: a second stream began within 150 cycles of the overrun", offset));
      end
      void'(model.check_map(words, CLOSE_EARLY));
      reoffer_seen = model.reoffers[0] > 0;
      if (reoffer_seen && first_seen < 0) begin
        first_seen = offset;
      end else if (!reoffer_seen) begin
        last_missing = offset;
      end

      // map started by the overrun
      model.begin_map();
      if (model.mode != MODE_PER_TENANT) begin
        fail($sformatf("overrun at offset %0d: the map after it is not predicted per tenant", offset));
      end
      wait_map_received(8000, record);
      if (record == null) begin
        return;
      end
      void'(model.check_map(record.words, CLOSE_IN_BUDGET));
      check_read(contract_address(0, 0), $sformatf("(deficit after an overrun at offset %0d)", offset));
      check_read(contract_address(1, 0), $sformatf("(deficit after an overrun at offset %0d)", offset));
      check_read(REG_OVERRUNS, $sformatf("(overrun at offset %0d)", offset));
      check_read(REG_MAPS, $sformatf("(overrun at offset %0d)", offset));
    end
    note($sformatf("overrun swept over offsets 1 to %0d: tenant 0's re-offer first in the cut map at offset %0d, last missing at %0d",
                   last_offset, first_seen, last_missing));
    if (first_seen <= 1 || last_missing >= last_offset - 8 || last_missing > first_seen) begin
      fail($sformatf("overrun sweep did not span the re-offer: first placed at offset %0d, last missing at %0d of 1 to %0d",
                     first_seen, last_missing, last_offset));
    end
  endtask

  // EVERY CANDIDATE REJECTED
  task automatic test_all_rejected();
    logic [63:0] value;
    logic [63:0] words [$];
    power_up();
    queue_burst_table(0, 12 * tenants - 1, 4, 24);
    for (int t = 0; t < tenants; t++) begin
      queue_write(REG_SURPLUS + t, $urandom_range(2000));
      for (int i = 0; i < 12; i++) begin
        queue_write(contract_address(t, 20 * i), contract_word(random_range(5, 30), 200, $urandom_range(65535), 0));
      end
    end
    flush_writes();
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 12; i++) begin
        send_report(t, 20 * i, 12 * t + i, random_range(50, 250));
      end
    end
    wait_reports_drained();

    // slices below any cost
    for (int t = 0; t < tenants; t++) begin
      set_register(REG_SLICE_WORDS + t, 3);
    end
    ring_fence();
    map_round(MODE_PER_TENANT, words);
    ring_read(REG_LAST_MAP_CYCLES, value);
    note($sformatf("map with every offer rejected took %0d cycles", value[15:0]));
    $display("FIGURE map_cycles %0d", value[15:0]);
    check_read(REG_LAST_MAP_ENTRIES, "(empty map)");
    check_read(REG_MAPS, "(empty map)");
    for (int t = 0; t < tenants; t++) begin
      check_read(contract_address(t, 20 * (t % 12)), "(deficit of a dropped candidate)");
    end

    // the deficits raise the next grants
    for (int t = 0; t < tenants; t++) begin
      set_register(REG_SLICE_WORDS + t, 4860);
    end
    ring_fence();
    map_round_quiet(MODE_ALL_PLACED);
    map_round_quiet(MODE_ALL_PLACED);
    check_read(contract_address(0, 20), "(deficit after a whole grant)");

    // one tenant at a time
    // rst_n falls half a cycle away from the edge at which the core monitor samples rpt_ready.
    #(clk_period / 2.0);
    pulse_core_reset(200.0);
    wait_ring(2);
    ring_write(REG_POLL_INTERVAL, 0);
    ring_fence();
    wait_core_up();
    for (int t = 0; t < tenants; t++) begin
      late_walk_map(t);
    end
    for (int t = 0; t < tenants; t++) begin
      frame_filled_map(t);
    end
  endtask

  // Drops slow the walk of tenant t down, so it ends well after the walks of the others, and
  // its last candidate comes after a long stretch with nothing open. That candidate is dropped
  // too, and its deficit shows that it had an outcome.
  task automatic late_walk_map(input int tenant);
    logic [63:0] words [$];
    int          late;
    late = 250;
    queue_write(REG_SLICE_WORDS + tenant, 200);
    for (int i = 0; i < 40; i++) begin
      queue_write(WINDOW_BURST + i, burst_word(random_range(2, 6), random_range(2, 6), $urandom_range(3)));
      queue_write(contract_address(tenant, i), contract_word(40, 40, $urandom_range(65535), 3));
    end
    queue_write(WINDOW_BURST + late, burst_word(3, 3, 1));
    queue_write(contract_address(tenant, late), contract_word(40, 40, $urandom_range(65535), 3));
    flush_writes();
    for (int i = 0; i < 40; i++) begin
      send_report(tenant, i, i, 40);
    end
    send_report(tenant, late, late, 40);
    wait_reports_drained();
    ring_fence();
    map_round(MODE_PER_TENANT, words);
    check_read(contract_address(tenant, late), "(deficit of the last candidate of a late walk)");
    check_read(contract_address(tenant, 39), "(deficit of a dropped candidate)");
    for (int i = 0; i < 40; i++) begin
      send_report(tenant, i, i, 0);
    end
    send_report(tenant, late, late, 0);
    set_register(REG_SLICE_WORDS + tenant, 4860);
    wait_reports_drained();
  endtask

  // The first placed candidate leaves less than MIN_GRANT of the frame, so the map closes with
  // its outcome still on the way back to the context. Its deficit must still be written.
  task automatic frame_filled_map(input int tenant);
    logic [63:0] words [$];
    for (int i = 100; i < 102; i++) begin
      queue_write(WINDOW_BURST + i, burst_word(4, 6, 2));
      queue_write(contract_address(tenant, i), contract_word(40, 40, $urandom_range(65535), 9));
    end
    queue_write(REG_FRAME_WORDS, 40 + 10 + model.min_grant - 1);
    flush_writes();
    send_report(tenant, 100, 100, 40);
    send_report(tenant, 101, 101, 40);
    wait_reports_drained();
    ring_fence();
    map_round(-1, words);
    if (words.size() != 1) begin
      fail($sformatf("tenant %0d: %0d entries in a frame with room for one, expected 1", tenant, words.size()));
    end
    check_read(contract_address(tenant, 100), "(deficit after a map closed on a full frame)");
    check_read(contract_address(tenant, 101), "(deficit after a map closed on a full frame)");
    send_report(tenant, 100, 100, 0);
    send_report(tenant, 101, 101, 0);
    set_register(REG_FRAME_WORDS, 38880);
    wait_reports_drained();
  endtask

  // RE-OFFERS
  task automatic test_reoffer();
    int          size [4];
    int          overhead [4];
    int          index [4];
    int          room;
    logic [63:0] value;
    int          base_cycles [2];
    int          reject_cycles;
    int          latency;
    logic [63:0] words [$];
    power_up();
    index[0] = 10;
    index[1] = 40;
    index[2] = 41;
    index[3] = 200;

    // per tenant: fits, rejected with room left, would fit the room, and a last one
    for (int t = 0; t < tenants; t++) begin
      size[0] = random_range(40, 120);
      size[1] = random_range(400, 500);
      size[2] = random_range(16, 30);
      size[3] = random_range(20, 60);
      for (int k = 0; k < 4; k++) begin
        int guard;
        overhead[k] = random_range(4, 20);
        guard = random_range(1, overhead[k] - 1);
        queue_write(WINDOW_BURST + 4 * t + k, burst_word(guard, overhead[k] - guard, k));
        queue_write(contract_address(t, index[k]), contract_word(size[k], size[k], $urandom_range(65535), $urandom_range(99)));
        send_report(t, index[k], 4 * t + k, size[k]);
      end
      // The third candidate costs at most 50 words, so it would fit this room if it went first.
      room = random_range(60, 150);
      queue_write(REG_SLICE_WORDS + t, size[0] + overhead[0] + room + overhead[1]);
    end
    flush_writes();
    wait_reports_drained();
    ring_fence();
    map_round(MODE_PER_TENANT, words);
    for (int t = 0; t < tenants; t++) begin
      if (model.reoffers[t] != 1 || model.entries_of[t] != 2) begin
        fail($sformatf("tenant %0d: %0d entries and %0d re-offers, expected the first whole and the second re-offered",
                       t, model.entries_of[t], model.reoffers[t]));
      end
    end
    for (int k = 0; k < 4; k++) begin
      check_read(contract_address(0, index[k]), "(deficit after a re-offer)");
      check_read(contract_address(tenants - 1, index[k]), "(deficit after a re-offer)");
    end

    // other rooms, some too small for a re-offer
    for (int t = 0; t < tenants; t++) begin
      queue_write(REG_SLICE_WORDS + t, random_range(60, 500));
    end
    flush_writes();
    ring_fence();
    map_round(MODE_PER_TENANT, words);

    // re-offer latency
    // The ports do not show the reject, so a map of one candidate at the end of the walk is
    // timed whole and then rejected. The difference in LAST_MAP_CYCLES is the time from the
    // reject to the re-offer's turn at the arbiter.
    for (int t = 0; t < tenants; t++) begin
      for (int k = 0; k < 4; k++) begin
        send_report(t, index[k], 4 * t + k, 0);
      end
    end
    queue_write(WINDOW_BURST + 60, burst_word(5, 7, 2));
    queue_write(contract_address(0, 255), contract_word(300, 300, 0, 0));
    queue_write(REG_SLICE_WORDS, 4860);
    flush_writes();
    send_report(0, 255, 60, 300);
    ring_fence();
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 1) begin
        set_register(REG_SLICE_WORDS, 150);
      end else begin
        set_register(REG_SLICE_WORDS, 4860);
      end
      ring_fence();
      map_round((pass == 1) ? MODE_PER_TENANT : MODE_ALL_PLACED, words);
      ring_read(REG_LAST_MAP_CYCLES, value);
      if (pass == 1) begin
        reject_cycles = value[15:0];
      end else begin
        base_cycles[pass / 2] = value[15:0];
      end
    end
    latency = reject_cycles - ((base_cycles[0] > base_cycles[1]) ? base_cycles[0] : base_cycles[1]);
    note($sformatf("map of one candidate: %0d and %0d cycles whole, %0d cycles with a reject and re-offer",
                   base_cycles[0], base_cycles[1], reject_cycles));
    if (latency > 6) begin
      fail($sformatf("a reject and its re-offer lengthen the map by %0d cycles, expected at most 6", latency));
    end
    reoffer_rejected_again();
  endtask

  // Tenant 0 offers an oversized candidate and then a small one, while tenant 1 places grants of
  // 50 words in a frame of 250. When a grant of tenant 1 lands between the reject and the
  // re-offer, the re-offer no longer fits and is dropped. Whatever the order, every candidate
  // gets its outcome and the map must close long before its cycle budget. The reset puts the
  // oversized candidate in the first slot of the context's candidate table.
  task automatic reoffer_rejected_again();
    logic [63:0] words [$];
    logic [63:0] value;
    #(clk_period / 2.0);
    pulse_core_reset(200.0);
    wait_ring(2);
    ring_write(REG_POLL_INTERVAL, 0);
    ring_fence();
    wait_core_up();
    for (int onu = 200; onu < 206; onu++) begin
      queue_write(WINDOW_BURST + onu, burst_word(4, 6, 1));
    end
    queue_write(contract_address(0, 0), contract_word(300, 300, 0, 0));
    queue_write(contract_address(0, 1), contract_word(20, 20, 0, 0));
    for (int i = 0; i < 4; i++) begin
      queue_write(contract_address(1, i), contract_word(40, 40, 0, 0));
    end
    queue_write(REG_SLICE_WORDS, 210);
    queue_write(REG_FRAME_WORDS, 250);
    flush_writes();
    send_report(0, 0, 200, 300);
    send_report(0, 1, 201, 20);
    for (int i = 0; i < 4; i++) begin
      send_report(1, i, 202 + i, 40);
    end
    wait_reports_drained();
    ring_fence();
    map_round(-1, words);
    ring_read(REG_LAST_MAP_CYCLES, value);
    note($sformatf("six candidates with a re-offer rejected: %0d entries, map of %0d cycles", words.size(),
                   value[15:0]));
    if (value[15:0] >= model.cycle_budget) begin
      fail($sformatf("map of six candidates ran for %0d cycles, into the cycle budget of %0d", value[15:0],
                     model.cycle_budget));
    end
    check_read(contract_address(0, 0), "(deficit after a rejected re-offer)");
    check_read(contract_address(0, 1), "(deficit of the candidate after a rejected re-offer)");
  endtask

  // FAIRNESS AND POLLS
  task automatic test_fairness_poll();
    logic [63:0] status;
    logic [63:0] words [$];
    int          cycles;
    int          first_map [MAX_TENANTS*256];
    int          alloc_id;
    int          covered;
    int          worst;
    int          polled [MAX_TENANTS*256];
    int          idle;
    power_up();

    // memory BIST clears every table, so the provisioned set is exactly what is written below
    wait_tck(1);
    tap_idle(1);
    mbist_start();
    mbist_wait(status, cycles);
    mbist_check_pass(status, "before the fairness maps");
    pulse_core_reset(200.0);
    model.bist_clear();
    wait_ring(2);
    ring_write(REG_POLL_INTERVAL, 0);
    ring_fence();
    wait_core_up();
    queue_burst_table(0, 31, 4, 16);
    for (int t = 0; t < tenants; t++) begin
      queue_write(REG_SLICE_WORDS + t, 6000);
      for (int i = 0; i < 80; i++) begin
        queue_write(contract_address(t, i), contract_word(40, 40, 0, 0));
      end
    end
    flush_writes();
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 80; i++) begin
        send_report(t, i, (7 * t + i / 2) % 32, random_range(20, 40));
        first_map[t * 256 + i] = 0;
      end
    end
    wait_reports_drained();
    ring_fence();

    // more busy Alloc-IDs than map entries
    worst = 0;
    for (int m = 1; m <= 4; m++) begin
      map_round(MODE_RULES, words);
      if (words.size() != MAP_LIMIT) begin
        fail($sformatf("map %0d has %0d entries, expected 512 with %0d busy Alloc-IDs", model.map_count, words.size(),
                       80 * tenants));
      end
      foreach (words[n]) begin
        alloc_id = words[n][63:50];
        for (int t = 0; t < tenants; t++) begin
          if (alloc_id >= model.alloc_base[t] && alloc_id < model.alloc_base[t] + 80 &&
              first_map[t * 256 + alloc_id - model.alloc_base[t]] == 0) begin
            first_map[t * 256 + alloc_id - model.alloc_base[t]] = m;
          end
        end
      end
    end
    covered = 0;
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 80; i++) begin
        if (first_map[t * 256 + i] == 0 || first_map[t * 256 + i] > 3) begin
          if (covered < 8) begin
            fail($sformatf("tenant %0d index %0d busy but first granted in map %0d, expected within 3 maps", t, i,
                           first_map[t * 256 + i]));
          end
          covered++;
        end else if (first_map[t * 256 + i] > worst) begin
          worst = first_map[t * 256 + i];
        end
      end
    end
    note($sformatf("every one of %0d busy Alloc-IDs granted within %0d maps of 512 entries", 80 * tenants, worst));

    // polls: maps 4 and 6 since reset are poll maps
    set_register(REG_POLL_INTERVAL, 2);
    for (int t = 0; t < tenants; t++) begin
      for (int i = 0; i < 80; i++) begin
        send_report(t, i, (7 * t + i / 2) % 32, (i < 2) ? 30 : 0);
        polled[t * 256 + i] = 0;
      end
    end
    wait_reports_drained();
    ring_fence();
    for (int m = 0; m < 3; m++) begin
      map_round((m == 1) ? MODE_ALL_PLACED : MODE_RULES, words);
      if (m == 1 && model.last_polls != 0) begin
        fail($sformatf("map %0d is no poll map but placed %0d polls", model.map_count, model.last_polls));
      end
      foreach (words[n]) begin
        alloc_id = words[n][63:50];
        for (int t = 0; t < tenants; t++) begin
          if (alloc_id >= model.alloc_base[t] + 2 && alloc_id < model.alloc_base[t] + 80) begin
            polled[t * 256 + alloc_id - model.alloc_base[t]]++;
          end
        end
      end
    end
    idle = 0;
    for (int t = 0; t < tenants; t++) begin
      for (int i = 2; i < 80; i++) begin
        if (polled[t * 256 + i] == 0) begin
          if (idle < 8) begin
            fail($sformatf("idle tenant %0d index %0d got no poll in two poll maps", t, i));
          end
          idle++;
        end
      end
    end
    check_read(contract_address(0, 40), "(deficit kept by polls)");
    check_read(contract_address(tenants - 1, 79), "(deficit kept by polls)");
  endtask

  // REPORTS AND RING WRITES BETWEEN WALKS
  // Entries 24 to 31 of each tenant are idle until a contract arrives for them in a window.
  int fresh_entries [$];

  task automatic between_walks_window(input int cycles, input string when);
    logic [15:0] written [$];
    int          peak;
    int          t;
    int          index;
    int          key;
    longint      window_end;
    clear_ready_figures();
    report_gap_percent = 0;
    window_end = clk_cycle + cycles;
    fork
      while (clk_cycle < window_end) begin
        if (report_queue.size() < 8) begin
          if (fresh_entries.size() > 0 && $urandom_range(3) == 0) begin
            key = fresh_entries[$urandom_range(fresh_entries.size() - 1)];
            t = key / 256;
            index = key % 256;
          end else begin
            t = $urandom_range(tenants - 1);
            index = $urandom_range(23);
          end
          send_report(t, index, traffic_onu(t, index, 24), random_range(20, 80));
        end
        wait_clk(1);
      end
      while (clk_cycle < window_end - 200) begin
        int write_tenant;
        int write_index;
        write_tenant = $urandom_range(tenants - 1);
        write_index = $urandom_range(1) ? $urandom_range(23) : random_range(24, 31);
        peak = random_range(20, 60);
        ring_write(contract_address(write_tenant, write_index),
                   contract_word(peak, peak, $urandom_range(65535), $urandom_range(40)));
        written.push_back(contract_address(write_tenant, write_index));
        if (write_index >= 24 && !(write_tenant * 256 + write_index inside {fresh_entries})) begin
          fresh_entries.push_back(write_tenant * 256 + write_index);
        end
      end
    join
    wait_reports_drained();
    note($sformatf("%s: rpt_ready low in %0d of %0d cycles at full report rate, longest %0d, %0d ring writes",
                   when, reports_refused_cycles, cycles, ready_low_longest, written.size()));
    if (ready_low_longest > 4 || reports_refused_cycles * 50 > cycles) begin
      fail($sformatf("%s: rpt_ready low for %0d cycles (longest %0d) between walks, expected at most 2%% and 4 in a row",
                     when, reports_refused_cycles, ready_low_longest));
    end
    ring_fence();
    foreach (written[n]) begin
      check_read(written[n], "(contract written between walks)");
    end
  endtask

  task automatic test_between_walks();
    kd_map_record record;
    longint       started;
    int           close;
    power_up();
    provision_small(24);
    ring_fence();
    fresh_entries.delete();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        sink_random(50);
      end
      pulse_frame_sync();
      started = sync_cycle;
      model.begin_map();
      wait_stream_start(model.map_count, 8000);
      close = (map_current.start_cycle - started < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
      between_walks_window(2500, $sformatf("after map %0d", model.map_count));
      wait_map_received(8000, record);
      if (record == null) begin
        return;
      end
      void'(model.check_map(record.words, close));
    end
    map_round_quiet(MODE_ALL_PLACED);
  endtask

  // BURST CONTINUATION
  function automatic int tenant_run_check(logic [63:0] words [$], int tenant);
    int run;
    int longest;
    int alloc_id;
    longest = 0;
    run = 0;
    foreach (words[n]) begin
      alloc_id = words[n][63:50];
      if (((alloc_id - model.alloc_base[tenant] + 16384) % 16384) < 256 && words[n][47:32] == 16'hFFFF) begin
        run++;
      end else if (((alloc_id - model.alloc_base[tenant] + 16384) % 16384) < 256) begin
        run = 1;
      end else begin
        run = 0;
      end
      if (run > longest) begin
        longest = run;
      end
    end
    return longest;
  endfunction

  task automatic test_burst_continuation();
    logic [63:0] words [$];
    int          longest;
    int          size;
    power_up();
    queue_write(REG_ALLOC_BASE, 16300);
    for (int t = 1; t < tenants; t++) begin
      queue_write(REG_ALLOC_BASE + t, 2000 + 300 * t);
    end
    queue_write(WINDOW_BURST + 9, burst_word(6, 10, 3));
    queue_burst_table(20, 20 + 20 * (tenants - 1) - 1, 6, 24);
    for (int i = 60; i < 100; i++) begin
      size = random_range(20, 40);
      queue_write(contract_address(0, i), contract_word(size, size, 0, 0));
      send_report(0, i, 9, size);
    end
    // the other tenants walk the same index range as tenant 0
    for (int t = 1; t < tenants; t++) begin
      for (int i = 0; i < 20; i++) begin
        size = random_range(20, 40);
        queue_write(contract_address(t, 60 + 2 * i), contract_word(size, size, 0, 0));
      end
    end
    flush_writes();
    for (int t = 0; t < tenants; t++) begin
      check_read(REG_ALLOC_BASE + t, "(programmed base)");
    end
    wait_reports_drained();
    ring_fence();

    // tenant 0 alone: one burst
    map_round(MODE_ALL_PLACED, words);
    if (model.openings_of[0] != 1) begin
      fail($sformatf("tenant 0 alone opened %0d bursts for 40 grants to one ONU, expected 1", model.openings_of[0]));
    end

    // every tenant busy
    for (int t = 1; t < tenants; t++) begin
      for (int i = 0; i < 20; i++) begin
        send_report(t, 60 + 2 * i, 20 + 20 * (t - 1) + i, random_range(20, 40));
      end
    end
    for (int limit = 4; limit <= 8; limit += 4) begin
      set_register(REG_BURST_LIMIT, limit);
      ring_fence();
      map_round(MODE_ALL_PLACED, words);
      longest = tenant_run_check(words, 0);
      note($sformatf("BURST_LIMIT %0d: tenant 0 opened %0d bursts for 40 grants, longest run %0d", limit,
                     model.openings_of[0], longest));
      // A tenant that stays busy on one ONU fills every burst up to BURST_LIMIT grants.
      if (model.entries_of[0] != 40 || model.openings_of[0] != (40 + limit - 1) / limit) begin
        fail($sformatf("tenant 0 opened %0d bursts for %0d grants to one ONU at BURST_LIMIT %0d with other tenants busy, expected %0d for 40",
                       model.openings_of[0], model.entries_of[0], limit, (40 + limit - 1) / limit));
      end
    end

    // every index of tenant 0 busy on one ONU, with no other tenant
    #(clk_period / 2.0);
    pulse_core_reset(200.0);
    wait_ring(2);
    ring_write(REG_POLL_INTERVAL, 0);
    ring_fence();
    wait_core_up();
    queue_write(REG_SLICE_WORDS, 16000);
    for (int i = 0; i < 256; i++) begin
      size = random_range(16, 20);
      queue_write(contract_address(0, i), contract_word(size, size, 0, 0));
      send_report(0, i, 9, size);
    end
    flush_writes();
    wait_reports_drained();
    ring_fence();
    map_round(MODE_ALL_PLACED, words);
    if (words.size() != 256 || model.openings_of[0] != 1) begin
      fail($sformatf("tenant 0 alone with 256 grants to one ONU: %0d entries in %0d bursts, expected 256 in 1",
                     words.size(), model.openings_of[0]));
    end
  endtask

  // WATCHDOG AND RUN
  bit runs_go = 0;

  // The resets fall at 1 ns, so that their asynchronous assertion acts before the first clock
  // edge whatever state the simulation starts from.
  initial begin : main
    real   limit_us;
    rst_n = 1;
    ring_rst_n = 1;
    trst_n = 1;
    #1;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 8'h00;
    bench_errors = 0;
    core_resets = 0;
    config_ready = 0;
    tenants = 8;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!(test_name inside {"workload", "reset_alone", "reset_minimum", "ring_tables", "tap_mbist", "backpressure",
                            "early_sync", "all_rejected", "reoffer", "fairness_poll", "between_walks",
                            "burst_continuation"})) begin
      fail($sformatf("no run named %s", test_name));
      $finish;
    end
    limit_us = 4000.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        $finish;
      end
    join_none
    run_start = $realtime;
    runs_go = 1;
  end

  task automatic end_run();
    wait_clk(10);
    gate_summary();
    note($sformatf("%0d maps checked, %0d reports taken, %0.1f us simulated, %0d errors", model.map_count,
                   reports_accepted, ($realtime - run_start) / 1000.0, bench_errors + model.errors));
    if (bench_errors + model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Each run has its own process, which keeps the simulator's generated code in pieces of a workable size.
  initial begin : run_workload
    wait (runs_go);
    if (test_name == "workload") begin
      test_workload();
      end_run();
    end
  end

  initial begin : run_reset_alone
    wait (runs_go);
    if (test_name == "reset_alone") begin
      test_reset_alone();
      end_run();
    end
  end

  initial begin : run_reset_minimum
    wait (runs_go);
    if (test_name == "reset_minimum") begin
      test_reset_minimum();
      end_run();
    end
  end

  initial begin : run_ring_tables
    wait (runs_go);
    if (test_name == "ring_tables") begin
      test_ring_tables();
      end_run();
    end
  end

  initial begin : run_tap_mbist
    wait (runs_go);
    if (test_name == "tap_mbist") begin
      test_tap_mbist();
      end_run();
    end
  end

  initial begin : run_backpressure
    wait (runs_go);
    if (test_name == "backpressure") begin
      test_backpressure();
      end_run();
    end
  end

  initial begin : run_early_sync
    wait (runs_go);
    if (test_name == "early_sync") begin
      test_early_sync();
      end_run();
    end
  end

  initial begin : run_all_rejected
    wait (runs_go);
    if (test_name == "all_rejected") begin
      test_all_rejected();
      end_run();
    end
  end

  initial begin : run_reoffer
    wait (runs_go);
    if (test_name == "reoffer") begin
      test_reoffer();
      end_run();
    end
  end

  initial begin : run_fairness_poll
    wait (runs_go);
    if (test_name == "fairness_poll") begin
      test_fairness_poll();
      end_run();
    end
  end

  initial begin : run_between_walks
    wait (runs_go);
    if (test_name == "between_walks") begin
      test_between_walks();
      end_run();
    end
  end

  initial begin : run_burst_continuation
    wait (runs_go);
    if (test_name == "burst_continuation") begin
      test_burst_continuation();
      end_run();
    end
  end

endmodule

