module mbist_clean_top (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         start,
  input         select,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  input  [63:0] write_mask,
  input  [7:0]  watch,
  input  [5:0]  watch_bit,
  input         other_bit,
  input  [63:0] other_data
);

  wire start_reset;
  wire check_read;
  wire mismatch;
  wire read_from_bist;
  wire read_from_watch;
  wire [21:0] march_invariant;

  mbist_clean_node u_node (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .start           (start),
    .select          (select),
    .write           (write),
    .address         (address),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .watch           (watch),
    .watch_bit       (watch_bit),
    .other_bit       (other_bit),
    .other_data      (other_data),
    .start_reset     (start_reset),
    .check_read      (check_read),
    .mismatch        (mismatch),
    .read_from_bist  (read_from_bist),
    .read_from_watch (read_from_watch),
    .march_invariant (march_invariant)
  );

  // clk toggles at every step of the solver, and inputs may change at any
  // step, except the watched address and bit, which stay as they start
  reg       last_clk = 1'b0;
  reg [7:0] last_watch;
  reg [5:0] last_watch_bit;
  reg       watch_held = 1'b0;

  always @($global_clock) begin
    last_clk <= clk;
    last_watch <= watch;
    last_watch_bit <= watch_bit;
    watch_held <= 1'b1;
  end

`ifdef STUCK_CELL
  // The fault run needs one trace only, so its stimulus is fixed: reset at
  // power-up, a start after a few cycles, and the first bit of word 0 watched.
  reg [3:0] steps = 4'd0;

  always @($global_clock) begin
    if (steps != 4'd15) steps <= steps + 4'd1;
  end

  always @* begin
    if (!$initstate) assume (rst_n);
    assume (start == (steps == 4'd15));
    assume (!scan_en && !select && watch == 8'd0 && watch_bit == 6'd0);
  end
`endif

  always @* begin
    assume (clk != last_clk);
    if (watch_held) assume (watch == last_watch && watch_bit == last_watch_bit);
    // Power-up: reset asserted, the macro's read register not yet loaded by BIST
    if ($initstate) assume (start_reset);
    // Every compare is of a word that a BIST read gave, and the watched bit
    // of the watched word never differs. Address and bit are free, so this
    // covers every bit of every word.
    assert (!check_read || read_from_bist);
    assert (!check_read || !read_from_watch || !mismatch);
`ifdef INVARIANT
    assert (&march_invariant);
`endif
  end
endmodule
