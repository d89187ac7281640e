// March C- memory BIST controller broadcasting to the collars of every SRAM.
module kd_mbist_ctrl
  import kd_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_enable,
  input  logic       start,
  output logic       mbist_enable,
  output logic       mbist_clock,
  output mbist_bus_t bus,
  output logic       done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [1:0] LAST_DRAIN = 2'd3;  // collar pins, SRAM, read register, compare

  logic start_level;
  logic start_settled;
  logic start_armed;
  logic start_rise;
  logic clock_enable;

  logic       second_pass;
  logic [2:0] element;
  logic       second_op;      // write half of a read-write element
  logic [8:0] address_count;
  logic       draining;
  logic [1:0] drain_count;

  logic marching;
  logic paired;
  logic writing;
  logic descending;
  logic data;

  // START REQUEST
  // A constant 1 travels beside start through the synchronizer and marks when
  // its stages hold real samples. Only a low level seen after that arms the
  // start, so a start still set in the TAP when rst_n is released does not
  // begin a run.
  kd_sync #(
    .WIDTH  (2),
    .STAGES (2)
  ) u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({1'b1, start}),
    .q     ({start_settled, start_level})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_armed <= 1'b0;
    end else begin
      start_armed <= start_settled && !start_level;
    end
  end

  assign start_rise = start_level && start_armed;

  // CLOCK GATE
  assign clock_enable = mbist_enable || start_rise;

  kd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clock (mbist_clock)
  );

  // MARCH STEP DECODE
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0. The pass with an all-ones background runs first, with 0 and 1
  // swapped, so that a run leaves every table at zero.
  assign marching = mbist_enable && !draining;
  assign paired = element != 3'd0 && element != LAST_ELEMENT;
  assign writing = element == 3'd0 || second_op;
  assign descending = element == 3'd3 || element == 3'd4;
  assign data = !second_pass ^ second_op ^ (element == 3'd2 || element == 3'd4);

  // SEQUENCER
  always_ff @(posedge mbist_clock or negedge rst_n) begin
    if (!rst_n) begin
      mbist_enable <= 1'b0;
      done <= 1'b0;
      second_pass <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      address_count <= 9'd0;
      draining <= 1'b0;
      drain_count <= 2'd0;
    end else if (start_rise && !mbist_enable) begin
      mbist_enable <= 1'b1;
      done <= 1'b0;
    end else if (marching) begin
      if (paired && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        address_count <= address_count + 9'd1;
        if (&address_count) begin
          if (element == LAST_ELEMENT) begin
            element <= 3'd0;
            second_pass <= !second_pass;
            draining <= second_pass;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end else if (draining) begin
      drain_count <= drain_count + 2'd1;
      if (drain_count == LAST_DRAIN) begin
        draining <= 1'b0;
        mbist_enable <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // BROADCAST BUS
  always_ff @(posedge mbist_clock or negedge rst_n) begin
    if (!rst_n) begin
      bus.op <= MBIST_IDLE;
      bus.address <= 9'd0;
      bus.data <= 1'b0;
      bus.compare <= 1'b0;
    end else begin
      if (!marching) begin
        bus.op <= MBIST_IDLE;
      end else if (writing) begin
        bus.op <= MBIST_WRITE;
      end else begin
        bus.op <= MBIST_READ;
      end
      bus.address <= descending ? ~address_count : address_count;
      bus.data <= data;
      bus.compare <= marching && !writing;
    end
  end

endmodule
