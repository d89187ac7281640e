// Four-state run from power-up: no control output is unknown after a reset.
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CLK_HALF = 4.0;    // 125 MHz
  localparam real RING_HALF = 16.0;  // 31.25 MHz
  localparam real TCK_HALF = 25.0;   // 20 MHz
  localparam real RESET_NS = 200.0;  // above the 128 ns minimum of every reset
  localparam int  CLEAR_CYCLES = 256;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        rpt_valid = 1'b0;
  logic [63:0] rpt_data = '0;
  logic        frame_sync = 1'b0;
  logic        map_ready = 1'b1;
  logic [7:0]  ring_in = '0;
  logic        ring_in_frame = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         rpt_ready;
  wire         map_valid;
  wire  [63:0] map_data;
  wire         map_last;
  wire  [7:0]  ring_out;
  wire         ring_out_frame;
  wire         tdo;
  wire         tdo_en;
  wire  [7:0]  scan_out;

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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // Phases are staggered so that no two clocks share an edge.
  initial begin
    #1.3;
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #2.9;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  initial begin
    #5.7;
    forever #(TCK_HALF) tck = ~tck;
  end

  // WATCH WINDOWS
  // Each domain is watched from the second rising edge of its own clock
  // after its first release, and from then on without a break, through the
  // later resets of every domain.
  bit core_watch;
  bit ring_watch;
  bit tap_watch;
  int unknowns;
  int samples;

  task automatic expect_known(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20)
        $error("%s is unknown at %0.1f ns", name, $realtime);
    end
  endtask

  always @(negedge clk) begin
    if (core_watch) begin
      expect_known("rpt_ready", rpt_ready);
      expect_known("map_valid", map_valid);
      expect_known("map_last", map_last);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch)
      expect_known("ring_out_frame", ring_out_frame);
  end

  always @(posedge tck) begin
    if (tap_watch)
      expect_known("tdo_en", tdo_en);
  end

  task automatic watch_after_release(string name, ref logic reset, ref logic clock, ref bit watch);
    @(posedge reset);
    repeat (2) @(posedge clock);
    watch = 1'b1;
    $display("%s watched from %0.1f ns", name, $realtime);
  endtask

  initial begin
    fork
      watch_after_release("clk domain", rst_n, clk, core_watch);
      watch_after_release("ring_clk domain", ring_rst_n, ring_clk, ring_watch);
      watch_after_release("tck domain", trst_n, tck, tap_watch);
    join
  end

  // CORE STIMULUS
  // frame_sync comes in each of the first three cycles after the release,
  // which covers the synchronizer, and then every 37 cycles while the report
  // tables are cleared. None comes after the clear, because a map would read
  // contract tables that were never written and are unknown here.
  task automatic frame_syncs_through_clear();
    for (int cycle = 1; cycle < CLEAR_CYCLES - 16; cycle++) begin
      @(negedge clk);
      frame_sync = (cycle <= 3) || (cycle % 37 == 0);
    end
    @(negedge clk);
    frame_sync = 1'b0;
  endtask

  function automatic logic [63:0] report_word(logic [3:0] tenant, logic [7:0] index, logic [15:0] occupancy);
    logic [63:0] word;
    logic [7:0]  check;
    word = {4'h1, tenant, index, 8'd3, occupancy, 8'd1, 8'd0, 8'd0};
    check = '0;
    for (int b = 1; b < 8; b++)
      check ^= word[8 * b +: 8];
    word[7:0] = check;
    return word;
  endfunction

  bit traffic;

  initial begin
    forever begin
      @(negedge clk);
      if (traffic && (!rpt_valid || rpt_ready)) begin
        rpt_valid = ($urandom_range(3) != 0);
        rpt_data = report_word(4'($urandom_range(3)), 8'($urandom_range(255)), 16'($urandom_range(900)));
      end else if (!traffic) begin
        rpt_valid = 1'b0;
      end
    end
  end

  // RING STIMULUS
  // A read request of VERSION (address 0000) for this node.
  task automatic ring_read_version();
    logic [7:0] frame [12];
    frame = '{8'h00, 8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in = '0;
  endtask

  // TAP STIMULUS
  // Test-Logic-Reset, then BYPASS loaded through Shift-IR, so that tdo_en
  // rises and falls again.
  task automatic tap_step(logic tms_value, logic tdi_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
  endtask

  task automatic tap_shift_bypass();
    repeat (5) tap_step(1'b1, 1'b0);    // Test-Logic-Reset
    tap_step(1'b0, 1'b0);               // Run-Test/Idle
    tap_step(1'b1, 1'b0);               // Select-DR-Scan
    tap_step(1'b1, 1'b0);               // Select-IR-Scan
    tap_step(1'b0, 1'b0);               // Capture-IR
    tap_step(1'b0, 1'b0);               // Shift-IR
    repeat (3) tap_step(1'b0, 1'b1);
    tap_step(1'b1, 1'b1);               // last bit, to Exit1-IR
    tap_step(1'b1, 1'b0);               // Update-IR
    tap_step(1'b0, 1'b0);               // Run-Test/Idle
  endtask

  // RESET SEQUENCE
  task automatic pulse_reset(ref logic reset);
    reset = 1'b0;
    #(RESET_NS + $urandom_range(40));
    reset = 1'b1;
  endtask

  initial begin
    // Power-up: all three together, released at different times.
    #(RESET_NS);
    trst_n = 1'b1;
    #(30.0);
    ring_rst_n = 1'b1;
    #(41.0);
    rst_n = 1'b1;
    fork
      frame_syncs_through_clear();
      tap_shift_bypass();
    join
    repeat (40) @(negedge clk);
    traffic = 1'b1;
    ring_read_version();
    repeat (200) @(negedge clk);

    // rst_n alone, in mid-traffic.
    pulse_reset(rst_n);
    frame_syncs_through_clear();
    repeat (60) @(negedge clk);

    // ring_rst_n alone, with a frame after the crossing comes up.
    pulse_reset(ring_rst_n);
    repeat (12) @(negedge ring_clk);
    ring_read_version();
    repeat (100) @(negedge clk);

    // trst_n alone, then the TAP again.
    pulse_reset(trst_n);
    tap_shift_bypass();
    repeat (40) @(negedge clk);

    // All three together.
    fork
      pulse_reset(rst_n);
      pulse_reset(ring_rst_n);
      pulse_reset(trst_n);
    join
    frame_syncs_through_clear();
    repeat (60) @(negedge clk);

    traffic = 1'b0;
    if (!core_watch || !ring_watch || !tap_watch) begin
      $display("FOUR STATE FAIL: a watch window never opened (clk %0d, ring_clk %0d, tck %0d)",
               core_watch, ring_watch, tap_watch);
      $error("watch window");
    end else if (unknowns != 0) begin
      $display("FOUR STATE FAIL: %0d of %0d samples of control outputs unknown", unknowns, samples);
      $error("unknown control outputs");
    end else begin
      $display("FOUR STATE PASS: %0d samples of control outputs, none unknown", samples);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(200_000.0);
    $display("FOUR STATE FAIL: watchdog at %0.1f ns", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
