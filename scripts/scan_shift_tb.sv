// Shifts a pattern through every scan chain of the layout netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 256;       // bits compared at each scan output
  localparam real HALF_PERIOD = 20.0; // 25 MHz shift clock

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  wire         rpt_ready;
  wire         map_valid;
  wire  [63:0] map_data;
  wire         map_last;
  wire  [7:0]  ring_out;
  wire         ring_out_frame;
  wire         tdo;
  wire         tdo_en;

  kolyma_dba dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .rpt_valid      (1'b0),
    .rpt_data       (64'd0),
    .rpt_ready      (rpt_ready),
    .frame_sync     (1'b0),
    .map_valid      (map_valid),
    .map_data       (map_data),
    .map_last       (map_last),
    .map_ready      (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .tck            (tck),
    .trst_n         (1'b0),
    .tms            (1'b0),
    .tdi            (1'b0),
    .tdo            (tdo),
    .tdo_en         (tdo_en),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // CHAIN LENGTHS
  // The flow lists the lengths by band, not by port, so they are given as a
  // set and each output is matched against all of them.
  int lengths[$];

  function automatic void read_lengths(string text);
    int value = -1;
    for (int i = 0; i <= text.len(); i++) begin
      if (i < text.len() && text[i] inside {["0":"9"]}) begin
        value = (value < 0) ? 0 : 10 * value;
        value += int'(text[i] - "0");
      end else if (i == text.len() || text[i] == ",") begin
        if (value < 1)
          $fatal(1, "scan shift: bad chain length in '%s'", text);
        lengths.push_back(value);
        value = -1;
      end else begin
        $fatal(1, "scan shift: cannot read chain lengths '%s'", text);
      end
    end
    if (lengths.size() != CHAINS)
      $fatal(1, "scan shift: %0d chain lengths in '%s' for %0d chains", lengths.size(), text, CHAINS);
  endfunction

  // PATTERN SOURCE
  // One xorshift generator a chain, so that neighbouring chains never carry
  // the same bits and a swapped pair of chains shows.
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    logic [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  // SHIFT
  bit sent [CHAINS][$];
  bit seen [CHAINS][$];

  function automatic bit repeats(int chain, int delay, int cycles, bit invert);
    for (int k = delay; k < cycles; k++) begin
      if (seen[chain][k] != (sent[chain][k - delay] ^ invert))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    string text;
    int    longest;
    int    cycles;
    int    failures = 0;
    int    found [$];
    int    expected [$];

    if (!$value$plusargs("chain_lengths=%s", text))
      $fatal(1, "scan shift: no +chain_lengths given");
    read_lengths(text);
    longest = 0;
    foreach (lengths[i])
      longest = (lengths[i] > longest) ? lengths[i] : longest;
    cycles = longest + PATTERN;

    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9E37_79B9 * (chain + 1);

    // Inputs change on the falling edge and scan_out is read just before the
    // next one, so bit k is what the chains show after rising edge k.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle > 0)
          seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = next_bit(chain);
        sent[chain].push_back(scan_in[chain]);
      end
    end
    @(negedge clk);
    for (int chain = 0; chain < CHAINS; chain++)
      seen[chain].push_back(scan_out[chain]);

    // CHECK
    // A chain of L flops shows at sample k the bit sent at k - L + 1. Each
    // output must match one of the stated lengths over PATTERN bits or more,
    // and the lengths found must be those stated.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int match;
      match = -1;
      foreach (lengths[i]) begin
        if (repeats(chain, lengths[i] - 1, cycles, 1'b0))
          match = lengths[i];
      end
      if (match >= 0) begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, match, cycles - match + 1);
        found.push_back(match);
        continue;
      end
      failures++;
      $display("chain %0d: FAIL, scan_out[%0d] does not repeat scan_in[%0d] after any stated length",
               chain, chain, chain);
      for (int delay = 0; delay + PATTERN <= cycles; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (repeats(chain, delay, cycles, invert[0]))
            $display("chain %0d: repeats it%s after %0d flops", chain, invert ? " inverted" : "", delay + 1);
        end
      end
    end

    expected = lengths;
    expected.sort();
    found.sort();
    if (failures == 0 && found != expected) begin
      $display("FAIL: lengths found %p, stated %p", found, expected);
      failures++;
    end

    if (failures != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1.0e9);
    $fatal(1, "scan shift: watchdog");
  end

endmodule
