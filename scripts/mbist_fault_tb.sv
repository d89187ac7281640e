// Memory BIST through the TAP, fault-free and with a stuck-at bit in one SRAM of each size.
`timescale 1ns / 1ps

module mbist_fault_tb;

  localparam int  TENANTS = 7;
  localparam int  SRAMS = 2 * TENANTS + 3;
  localparam int  STATUS_BITS = SRAMS + 2;
  localparam real CLK_HALF = 4.0;    // 125 MHz
  localparam real RING_HALF = 16.0;  // 31.25 MHz
  localparam real TCK_HALF = 25.0;   // 20 MHz
  localparam real RESET_NS = 200.0;
  localparam int  POLL_GAP = 40;     // tck cycles in Run-Test/Idle between status reads
  localparam int  POLLS = 100;       // about 300 us, against 82 us for a run

  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        trst_n = 1'b0;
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

  kolyma_dba #(
    .TENANTS (TENANTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .rpt_valid      (1'b0),
    .rpt_data       (64'd0),
    .rpt_ready      (rpt_ready),
    .frame_sync     (1'b0),
    .map_valid      (map_valid),
    .map_data       (map_data),
    .map_last       (map_last),
    .map_ready      (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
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

  // STUCK-AT FAULT
  // The kit model holds its array in a reg that cannot be forced bit by bit,
  // so the faulty bit is written again on every falling clk edge. That comes
  // after any write of the rising edge before it and ahead of the next read.
  int fault_sram = -1;  // fail bit index, -1 for none
  int fault_word;
  int fault_bit;
  bit fault_value;

  always @(negedge clk) begin
    case (fault_sram)
      2:  dut.u_ctx_gen[2].u_ctx.u_rpt_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      11: dut.u_ctx_gen[4].u_ctx.u_ctr_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      16: dut.u_map.u_map_ram_gen[1].u_map_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[fault_word][fault_bit] = fault_value;
      default: ;
    endcase
  end

  // RESULT
  int    findings;
  string first_reason;

  task automatic wrong(string reason);
    findings++;
    if (first_reason == "")
      first_reason = reason;
    $display("  wrong: %s", reason);
  endtask

  // TAP DRIVER
  // tms and tdi change just after a rising tck edge. tdo is launched on the
  // falling edge and read just after the next rising one.
  task automatic tap_clock(input logic mode, input logic data_in, output logic data_out);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    #1;
    data_out = tdo;
  endtask

  task automatic tap_idle(int clocks);
    logic out;
    repeat (clocks) tap_clock(1'b0, 1'b0, out);
  endtask

  // From Run-Test/Idle through one scan and back, LSB first.
  task automatic tap_scan(input bit instruction, input logic [63:0] data_in, input int length,
                          output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_clock(1'b1, 1'b0, out);                  // Select-DR
    if (instruction)
      tap_clock(1'b1, 1'b0, out);                // Select-IR
    tap_clock(1'b0, 1'b0, out);                  // Capture
    tap_clock(1'b0, 1'b0, out);                  // Shift
    for (int n = 0; n < length; n++) begin
      tap_clock(n == length - 1, data_in[n], out);
      data_out[n] = out;
    end
    tap_clock(1'b1, 1'b0, out);                  // Update
    tap_clock(1'b0, 1'b0, out);                  // Run-Test/Idle
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, {60'd0, code}, 4, captured);
    if (captured[3:0] != 4'b0001)
      wrong($sformatf("Capture-IR gave %04b, expected 0001", captured[3:0]));
  endtask

  // BIST RUN
  // The status is read until done has been seen low and then high, so that
  // a start that never took cannot pass on the result of the run before.
  task automatic run_bist(output logic [STATUS_BITS-1:0] status, output bit finished);
    logic [63:0] value;
    bit          running;
    tap_instruction(IR_MBIST_CTRL);
    tap_scan(1'b0, 64'd1, 1, value);
    tap_instruction(IR_MBIST_STAT);
    running = 1'b0;
    finished = 1'b0;
    status = '0;
    for (int poll = 0; poll < POLLS && !finished; poll++) begin
      tap_idle(POLL_GAP);
      tap_scan(1'b0, 64'd0, STATUS_BITS, value);
      status = value[STATUS_BITS-1:0];
      if (!status[0])
        running = 1'b1;
      else if (running)
        finished = 1'b1;
    end
  endtask

  task automatic check_run(input string name, input int sram, input int word, input int bit_index, input bit value);
    logic [STATUS_BITS-1:0] status;
    logic [STATUS_BITS-1:0] expected;
    bit                     finished;
    fault_word = word;
    fault_bit = bit_index;
    fault_value = value;
    fault_sram = sram;
    if (sram < 0)
      expected = STATUS_BITS'(3);
    else
      expected = (STATUS_BITS'(1) << (sram + 2)) | STATUS_BITS'(1);
    run_bist(status, finished);
    fault_sram = -1;
    $display("%s: MBIST_STAT 0x%05h, expected 0x%05h", name, status, expected);
    if (!finished)
      wrong($sformatf("%s: done not seen low and then high within %0d status reads", name, POLLS));
    else if (status != expected)
      wrong($sformatf("%s: MBIST_STAT 0x%05h, expected 0x%05h", name, status, expected));
  endtask

  // SEQUENCE
  initial begin
    logic out;
    #(RESET_NS);
    trst_n = 1'b1;
    #(30.0);
    ring_rst_n = 1'b1;
    #(41.0);
    rst_n = 1'b1;

    repeat (5) tap_clock(1'b1, 1'b0, out);       // Test-Logic-Reset
    tap_clock(1'b0, 1'b0, out);                  // Run-Test/Idle

    // The report tables are cleared after rst_n, and BIST starts only after that.
    for (int cycle = 0; cycle < 400 && rpt_ready !== 1'b1; cycle++)
      @(posedge clk);
    if (rpt_ready !== 1'b1) begin
      $display("MBIST FAULT FAIL: rpt_ready not high within 400 cycles of the release of rst_n");
      $fatal(1, "no clear");
    end

    // Fault-free, then one SRAM of each size
    $display("Memory BIST fault runs, %0d SRAMs", SRAMS);
    check_run("no fault", -1, 0, 0, 1'b0);
    check_run("SRAM 2 (256x32) word 77 bit 13 at 0", 2, 77, 13, 1'b0);
    check_run("SRAM 11 (256x64) word 200 bit 47 at 1", 11, 200, 47, 1'b1);
    check_run("SRAM 16 (512x64) word 300 bit 62 at 0", 16, 300, 62, 1'b0);

    if (findings != 0) begin
      $display("MBIST FAULT FAIL: %s", first_reason);
      $fatal(1, "%0d findings", findings);
    end
    $display("MBIST FAULT PASS: 4 runs, the fail bits show exactly the faulty SRAM");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    $display("MBIST FAULT FAIL: watchdog at %0.1f ns", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
