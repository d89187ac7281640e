// Gray-pointer FIFO between two asynchronous clocks.
// The assertions disable on the resets, which the linter takes for a synchronous use.
// verilator lint_off SYNCASYNCNET
module kd_async_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4  // power of two
) (
  input  logic             write_clock,
  input  logic             write_rst_n,
  input  logic             write_clear,  // synchronous, write side pointers
  input  logic             push,
  input  logic [WIDTH-1:0] write_data,
  output logic             full,

  input  logic             read_clock,
  input  logic             read_rst_n,
  input  logic             read_clear,   // synchronous, read side pointers
  input  logic             pop,
  output logic [WIDTH-1:0] read_data,
  output logic             empty
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam logic [POINTER_BITS-1:0] WRAP_BITS = POINTER_BITS'(3) << (POINTER_BITS - 2);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] write_gray_seen;  // in the read domain
  logic [POINTER_BITS-1:0] read_gray_seen;   // in the write domain

  // Pointers and words have no asynchronous reset on purpose. Either side's
  // reset arrives while the other side may still be running, so a reset here
  // would move a pointer under a live reader or writer. The owner clears them
  // with write_clear and read_clear once the other side has stopped.

  // WRITE SIDE
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clock) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  kd_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk   (write_clock),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // Full when the Gray pointers differ in their top two bits alone
  assign full = (write_gray ^ read_gray_seen) == WRAP_BITS;

  // READ SIDE
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clock) begin
    if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (pop) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  kd_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk   (read_clock),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign empty = read_gray == write_gray_seen;
  assign read_data = storage[read_binary[ADDRESS_BITS-1:0]];

  // ASSERTIONS
  push_not_full : assert property (
    @(posedge write_clock) disable iff (!write_rst_n)
    push |-> !full
  );

  pop_not_empty : assert property (
    @(posedge read_clock) disable iff (!read_rst_n)
    pop |-> !empty
  );

  write_gray_one_bit : assert property (
    @(posedge write_clock) disable iff (!write_rst_n)
    (write_gray != $past(write_gray)) && !$past(write_clear) |-> $onehot(write_gray ^ $past(write_gray))
  );

  read_gray_one_bit : assert property (
    @(posedge read_clock) disable iff (!read_rst_n)
    (read_gray != $past(read_gray)) && !$past(read_clear) |-> $onehot(read_gray ^ $past(read_gray))
  );

endmodule
