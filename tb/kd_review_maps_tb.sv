`timescale 1ns/1ps

module kd_review_maps_tb #(
  parameter int TENANTS = 7
);
  import kd_model_pkg::*;

  // CLOCKS
  logic clk = 0;
  logic ring_clk = 0;
  logic tck = 0;

  initial begin
    fork
      forever #4.0 clk = ~clk;
      begin
        #7.3;
        forever #16.0 ring_clk = ~ring_clk;
      end
      forever #25.0 tck = ~tck;
    join_none
  end

  // DUT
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
  logic        tdo;
  logic        tdo_en;
  logic [7:0]  scan_out;

  kolyma_dba #(
    .TENANTS (TENANTS)
  ) dut (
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
    .tms            (1'b1),
    .tdi            (1'b0),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  kd_model model;
  int      errors = 0;
  string   misses [$];  // pass conditions not met

  function void fail(string message);
    errors++;
    $display("ERROR: %s", message);
  endfunction

  // RING MASTER
  task automatic ring_frame(input logic [7:0] command, input logic [15:0] address, input logic [63:0] data,
                            output logic [1:0] flags, output logic [63:0] reply);
    logic [7:0] frame [12];
    logic [7:0] back [$];
    frame[0] = 8'h00;
    frame[1] = command;
    frame[2] = address[15:8];
    frame[3] = address[7:0];
    for (int n = 0; n < 8; n++) begin
      frame[4 + n] = data[63 - 8 * n -: 8];
    end
    @(posedge ring_clk);
    #1;
    fork
      for (int n = 0; n < 12; n++) begin
        ring_in_frame = 1;
        ring_in = frame[n];
        @(posedge ring_clk);
        #1;
      end
      for (int cycle = 0; cycle < 20 && back.size() < 12; cycle++) begin
        @(posedge ring_clk);
        #1;
        if (ring_out_frame) begin
          back.push_back(ring_out);
        end
      end
    join
    ring_in_frame = 0;
    ring_in = 8'h00;
    flags = 2'b00;
    reply = '0;
    if (back.size() != 12) begin
      fail($sformatf("ring frame for %04h came back with %0d bytes", address, back.size()));
      return;
    end
    flags = back[1][1:0];
    for (int n = 0; n < 8; n++) begin
      reply[63 - 8 * n -: 8] = back[4 + n];
    end
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [63:0] value);
    logic [1:0]  flags;
    logic [63:0] reply;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_frame(8'h40, address, value, flags, reply);
      if (flags == 2'b10) begin
        model.write(address, value);
        return;
      end
    end
    fail($sformatf("ring write of %04h answered busy 400 times", address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [63:0] value);
    logic [1:0] flags;
    bit         asking;
    asking = 1;
    value = '0;
    for (int attempt = 0; attempt < 1200; attempt++) begin
      ring_frame(asking ? 8'h80 : 8'hC0, address, 64'h0, flags, value);
      if (flags == 2'b10 && !asking) begin
        return;
      end
      asking = asking && flags != 2'b10;
    end
    fail($sformatf("ring read of %04h answered busy 1200 times", address));
  endtask

  // REPORT LINK
  task automatic send_report(input int tenant, input int index, input int onu, input int occupancy);
    logic [63:0] word;
    bit          taken;
    word = report_word(tenant, index, onu, occupancy, 0);
    @(posedge clk);
    #1;
    rpt_valid = 1;
    rpt_data = word;
    do begin
      taken = rpt_ready === 1'b1;
      @(posedge clk);
      #1;
    end while (!taken);
    rpt_valid = 0;
    void'(model.report_accepted(word));
  endtask

  // MAP SINK
  logic [63:0] words [$];
  bit          map_done;

  initial begin
    map_ready = 1;
    map_done = 0;
    forever begin
      @(posedge clk);
      #1;
      if (map_valid === 1'b1) begin
        words.push_back(map_data);
        map_done = map_last === 1'b1;
      end
    end
  end

  // TABLES
  // Every burst entry and every contract word is written, assured equal to peak, so a
  // candidate's grant is its occupancy whatever its deficit.
  function automatic int index_size(int t, int index);
    return 20 + (7 * index + 3 * t) % 21;
  endfunction

  task automatic load_tables(input int slice);
    ring_write(REG_POLL_INTERVAL, 0);
    for (int onu = 0; onu < 256; onu++) begin
      ring_write(WINDOW_BURST + onu, burst_word(2 + onu % 7, 3 + onu % 11, onu % 4));
    end
    for (int t = 0; t < TENANTS; t++) begin
      ring_write(REG_SLICE_WORDS + t, slice);
      for (int index = 0; index < 256; index++) begin
        ring_write(WINDOW_CONTRACT + 256 * t + index, contract_word(index_size(t, index), index_size(t, index), 0, 0));
      end
    end
  endtask

  // One map at a BURST_LIMIT, checked against the model, with its length and bursts.
  task automatic build_map(input string name, input int limit, output int cycles, output int bursts);
    logic [63:0] value;
    int          close;
    ring_write(REG_BURST_LIMIT, limit);
    words.delete();
    map_done = 0;
    @(posedge clk);
    #1;
    frame_sync = 1;
    @(posedge clk);
    #1;
    frame_sync = 0;
    model.begin_map();
    for (int cycle = 0; cycle < 20000 && !map_done; cycle++) begin
      @(posedge clk);
    end
    #1;
    if (!map_done) begin
      fail($sformatf("%s at BURST_LIMIT %0d not streamed within 20000 cycles", name, limit));
    end
    ring_read(REG_LAST_MAP_CYCLES, value);
    cycles = value[15:0];
    close = (cycles < model.cycle_budget) ? CLOSE_IN_BUDGET : CLOSE_EARLY;
    void'(model.check_map(words, close));
    bursts = 0;
    for (int t = 0; t < TENANTS; t++) begin
      bursts += model.openings_of[t];
    end
    $display("%s at BURST_LIMIT %0d: %0d candidates, %0d cycles%s, %0d entries in %0d bursts", name, limit,
             model.candidates.size(), cycles, (close == CLOSE_EARLY) ? " (forced close)" : "", words.size(), bursts);
  endtask

  // W1
  // The refill map with sixteen consecutive indices to an ONU in place of four. Every index of
  // every tenant is busy, tenants four apart share their ONUs, and slices of 600 words leave most
  // candidates rejected. The stage may wait only where a candidate of the burst
  // can follow, so the map at BURST_LIMIT 16 may take at most 5% more cycles than at 4, the bar
  // of the refill map.
  task automatic review_w1();
    int cycles [2];
    int bursts [2];
    int limits [2] = '{4, 16};
    load_tables(600);
    for (int t = 0; t < TENANTS; t++) begin
      for (int index = 0; index < 256; index++) begin
        send_report(t, index, (64 * t + index / 16) % 256, index_size(t, index));
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      build_map("W1 map", limits[pass], cycles[pass], bursts[pass]);
      $display("FIGURE w1_cycles_limit%0d %0d", limits[pass], cycles[pass]);
      $display("FIGURE w1_bursts_limit%0d %0d", limits[pass], bursts[pass]);
    end
    $display("FIGURE w1_cycles_ratio %0.4f", real'(cycles[1]) / real'(cycles[0]));
    if (cycles[1] * 100 > cycles[0] * 105) begin
      misses.push_back($sformatf("map at BURST_LIMIT 16 took %0d cycles against %0d at 4, %0.1f%% more, above the 5%% allowed",
                                 cycles[1], cycles[0], 100.0 * (cycles[1] - cycles[0]) / cycles[0]));
    end
  endtask

  // W4
  // Every tenant walks eight runs of eight candidates, each run to its own ONU, at BURST_LIMIT 8.
  // In a pattern, B is a candidate of the run's ONU and O an idle index of another ONU
  // (provisioned, occupancy 0). An idle index gives the arbiter no offer, so every tenant must
  // open exactly eight bursts wherever the idle indices fall. The pattern without them is run
  // first and held to the same count.
  localparam int LAYOUT_SPAN = 96;

  task automatic load_layout(input string pattern);
    int  group;
    int  onu;
    byte letter;
    for (int t = 0; t < TENANTS; t++) begin
      for (int index = 0; index < LAYOUT_SPAN; index++) begin
        group = index / pattern.len();
        letter = (group < 8) ? pattern[index % pattern.len()] : "-";
        onu = (32 * t + ((letter == "B") ? 0 : 16) + group) % 256;
        send_report(t, index, onu, (letter == "B") ? index_size(t, index) : 0);
      end
    end
  endtask

  task automatic review_w4();
    string patterns [5] = '{"BBBBBBBB", "BBBBBOBBB", "BBBBBBOBB", "BBBBBBBOB", "BBBBOOOBBBB"};
    string names [5] = '{"no_idle", "idle_after5", "idle_after6", "idle_after7", "three_idle_after4"};
    int    cycles;
    int    bursts;
    load_tables(4860);
    for (int t = 0; t < TENANTS; t++) begin
      for (int index = 0; index < 256; index++) begin
        send_report(t, index, (32 * t + 31) % 256, 0);
      end
    end
    foreach (patterns[n]) begin
      load_layout(patterns[n]);
      build_map($sformatf("W4 map %s (%s)", names[n], patterns[n]), 8, cycles, bursts);
      $display("FIGURE w4_bursts_%s %0d", names[n], bursts);
      for (int t = 0; t < TENANTS; t++) begin
        if (model.entries_of[t] != 64) begin
          fail($sformatf("W4 map %s: tenant %0d placed %0d grants, expected all 64", names[n], t, model.entries_of[t]));
        end
      end
      if (bursts != 8 * TENANTS) begin
        misses.push_back($sformatf("%s opened %0d bursts, expected %0d", names[n], bursts, 8 * TENANTS));
      end
    end
  endtask

  initial begin : main
    logic [63:0] value;
    string       map_name;
    rst_n = 0;
    ring_rst_n = 0;
    trst_n = 0;
    rpt_valid = 0;
    rpt_data = '0;
    frame_sync = 0;
    ring_in = 8'h00;
    ring_in_frame = 0;
    model = new();
    model.tenants = TENANTS;
    model.quiet = 1;
    if (!$value$plusargs("map=%s", map_name) || !(map_name inside {"w1", "w4"})) begin
      $display("REVIEW FAIL: +map=w1 or +map=w4 is needed");
      $fatal(1);
    end
    fork
      begin
        #5000000;
        $display("REVIEW %s FAIL: watchdog, still running after 5 ms", map_name);
        $fatal(1);
      end
    join_none
    #300;
    trst_n = 1;
    ring_rst_n = 1;
    rst_n = 1;
    repeat (300) @(posedge clk);

    ring_read(REG_VERSION, value);
    if (value[7:0] != TENANTS) begin
      fail($sformatf("VERSION reads %016h, expected %0d tenants", value, TENANTS));
    end
    if (map_name == "w1") begin
      review_w1();
    end else begin
      review_w4();
    end
    if (model.errors > 0) begin
      fail($sformatf("%0d map errors from the model", model.errors));
    end

    foreach (misses[n]) begin
      $display("REVIEW %s MISS: %s", map_name, misses[n]);
    end
    if (errors > 0 || misses.size() > 0) begin
      $display("REVIEW %s FAIL: %0d errors, %0d pass conditions missed at %0d tenants", map_name, errors, misses.size(),
               TENANTS);
      $fatal(1);
    end
    $display("REVIEW %s PASS at %0d tenants", map_name, TENANTS);
    $finish;
  end

endmodule
