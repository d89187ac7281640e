// BIST controller, clock gate and one contract SRAM with its collar, the macro
// keeping one watched bit.
module mbist_clean_node
  import kd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic [7:0]  watch,
  input  logic [5:0]  watch_bit,
  input  logic        other_bit,
  input  logic [63:0] other_data,
  output logic        start_reset,
  output logic        check_read,
  output logic        mismatch,      // in the watched bit
  output logic        read_from_bist,
  output logic        read_from_watch,
  output logic [21:0] march_invariant
);

  logic       mbist_enable;
  logic       mbist_clock;
  mbist_bus_t mbist_bus;
  logic       done;
  logic [63:0] read_data;
  logic       fail;

  kd_mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (scan_en),
    .start        (start),
    .mbist_enable (mbist_enable),
    .mbist_clock  (mbist_clock),
    .bus          (mbist_bus),
    .done         (done)
  );

  kd_sram_256x64 u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .select       (select),
    .write        (write),
    .address      (address),
    .write_data   (write_data),
    .write_mask   (write_mask),
    .read_data    (read_data),
    .mbist_clock  (mbist_clock),
    .mbist_enable (mbist_enable),
    .mbist_bus    (mbist_bus),
    .fail         (fail)
  );

  // READ REGISTER SOURCE
  // Follows the wrapper's read register, which loads the macro output on every clk edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_from_bist <= 1'b0;
      read_from_watch <= 1'b0;
    end else begin
      read_from_bist <= u_ram.u_macro.from_bist;
      read_from_watch <= u_ram.u_macro.from_watch;
    end
  end

  // MARCH INVARIANT
  // The watched bit as it stands once every op already issued to the BIST bus
  // has reached the macro, from the sequencer's place in the March. It is
  // known from the first write of the run onwards.
  logic       enable;
  logic       pass;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] count;
  logic [8:0] watch_count;  // count at which the element addresses the watched word
  logic       passed;       // both ops of the watched word issued in this element
  logic       known;
  logic       issued_bit;
  logic       pins_write;
  logic       pins_read;
  logic       bus_write;
  logic       bus_read;
  logic       after_pins;
  logic       after_bus;

  assign enable = u_mbist.mbist_enable;
  assign pass = u_mbist.second_pass;
  assign element = u_mbist.element;
  assign second_op = u_mbist.second_op;
  assign count = u_mbist.address_count;
  assign watch_count = element == 3'd3 || element == 3'd4 ? ~{1'b0, watch} : {1'b0, watch};
  assign passed = count > watch_count;
  assign known = enable && (u_mbist.draining || pass || element != 3'd0 || passed);

  always_comb begin
    unique case (element)
      3'd0:    issued_bit = u_mbist.draining ? 1'b0 : passed ? !pass : 1'b1;
      3'd1:    issued_bit = passed ? pass : !pass;
      3'd2:    issued_bit = passed ? !pass : pass;
      3'd3:    issued_bit = passed ? pass : !pass;
      3'd4:    issued_bit = passed ? !pass : pass;
      default: issued_bit = !pass;
    endcase
  end

  assign pins_write = u_ram.u_collar.bist_select && u_ram.u_collar.bist_write && u_ram.u_collar.bist_address == watch;
  assign pins_read = u_ram.u_collar.bist_select && u_ram.u_collar.bist_read && u_ram.u_collar.bist_address == watch;
  assign bus_write = u_mbist.bus.op == MBIST_WRITE && u_mbist.bus.address == {1'b0, watch};
  assign bus_read = u_mbist.bus.op == MBIST_READ && u_mbist.bus.address == {1'b0, watch};
  assign after_pins = pins_write ? u_ram.u_collar.data_bit : u_ram.u_macro.word;
  assign after_bus = bus_write ? u_mbist.bus.data : after_pins;

  assign march_invariant = {
    // sequencer
    element <= 3'd5,
    !second_op || (element != 3'd0 && element != 3'd5),
    enable || (count == 9'd0 && element == 3'd0 && !pass && !second_op && !u_mbist.draining),
    !u_mbist.draining || (enable && count == 9'd0 && element == 3'd0 && !pass && !second_op),
    u_mbist.draining || u_mbist.drain_count == 2'd0,
    !enable || u_mbist.u_clock_gate.u_cell.enable_latch,

    // bus and collar pins
    u_mbist.bus.compare == (u_mbist.bus.op == MBIST_READ),
    u_mbist.bus.op == MBIST_IDLE || enable,
    u_ram.u_collar.check_pins == (u_ram.u_collar.bist_select && u_ram.u_collar.bist_read),
    !u_ram.u_collar.bist_select || (u_ram.u_collar.bist_write != u_ram.u_collar.bist_read),
    !u_ram.u_collar.bist_select || enable,

    // drain
    !u_mbist.draining || u_mbist.drain_count == 2'd0 || u_mbist.bus.op == MBIST_IDLE,
    !u_mbist.draining || u_mbist.drain_count < 2'd2 || !u_ram.u_collar.bist_select,
    !u_mbist.draining || u_mbist.drain_count < 2'd3 || !u_ram.u_collar.check_sram,

    // watched bit
    !known || after_bus == issued_bit,
    known || (u_mbist.bus.op != MBIST_READ && !u_ram.u_collar.check_pins
              && !u_ram.u_collar.check_sram && !u_ram.u_collar.check_read),
    !bus_read || u_mbist.bus.data == after_pins,
    !pins_read || u_ram.u_collar.data_bit == u_ram.u_macro.word,

    // compare stages
    !u_ram.u_collar.check_sram || u_ram.u_macro.from_bist,
    !u_ram.u_collar.check_sram || !u_ram.u_macro.from_watch
      || u_ram.u_macro.read_bit == u_ram.u_collar.expected_sram,
    !u_ram.u_collar.check_read || read_from_bist,
    !u_ram.u_collar.check_read || !read_from_watch
      || u_ram.read_data[watch_bit] == u_ram.u_collar.expected_read
  };


  assign start_reset = !rst_n && !u_ram.u_macro.from_bist && !u_ram.u_macro.from_watch;
  assign check_read = u_ram.u_collar.check_read;
  assign mismatch = u_ram.read_data[watch_bit] != u_ram.u_collar.expected_read;

endmodule
