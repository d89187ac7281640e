// Register ring node and its crossing to the core clock.
module kd_ring_node
  import kd_pkg::*;
(
  input  logic            ring_clock,
  input  logic            ring_rst_n,
  input  logic [7:0]      ring_in,
  input  logic            ring_in_frame,
  output logic [7:0]      ring_out,
  output logic            ring_out_frame,

  input  logic            clk,
  input  logic            rst_n,
  output logic            request_valid,
  output config_request_t request,
  input  logic            request_pop,
  input  logic            response_valid,
  input  logic [63:0]     response_data,
  output logic            response_ready
);

  localparam int REQUEST_BITS = $bits(config_request_t);
  localparam logic [3:0] LAST_BYTE = 4'd11;

  localparam logic [1:0] COMMAND_WRITE = 2'b01;
  localparam logic [1:0] COMMAND_READ = 2'b10;
  localparam logic [1:0] COMMAND_RESULT = 2'b11;

  // CROSSING HANDSHAKE
  // Each side raises down during its own reset and ack while it sees the other
  // side down. On seeing the other side down, a side stops, clears its own FIFO
  // pointers and acks. The side that was down clears its own pointers once it
  // sees that ack (or, after a reset of both sides, the other side down), and
  // lowers down a cycle later, which leaves room for a cleared pointer that
  // crosses a cycle behind the flag. A side pushes and pops only while it sees
  // no down and holds no ack. It does not wait for the other side's ack to
  // fall, since that ack only says the other side is stopped at zero.
  logic ring_down;
  logic ring_cleared;
  logic ring_ack;
  logic ring_sees_core_down;
  logic ring_sees_core_ack;
  logic ring_up;
  logic ring_clear;

  logic core_down;
  logic core_cleared;
  logic core_ack;
  logic core_sees_ring_down;
  logic core_sees_ring_ack;
  logic core_up;
  logic core_clear;

  kd_sync #(
    .WIDTH (2)
  ) u_ring_handshake_sync (
    .clk   (ring_clock),
    .rst_n (ring_rst_n),
    .d     ({core_down, core_ack}),
    .q     ({ring_sees_core_down, ring_sees_core_ack})
  );

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_down <= 1'b1;
      ring_cleared <= 1'b0;
      ring_ack <= 1'b0;
    end else begin
      ring_cleared <= ring_down & (ring_sees_core_ack | ring_sees_core_down);
      ring_down <= ring_down & ~ring_cleared;
      ring_ack <= ring_sees_core_down;
    end
  end

  assign ring_clear = ring_sees_core_down | (ring_down & ring_sees_core_ack);
  assign ring_up = ~(ring_down | ring_ack | ring_sees_core_down);

  kd_sync #(
    .WIDTH (2)
  ) u_core_handshake_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({ring_down, ring_ack}),
    .q     ({core_sees_ring_down, core_sees_ring_ack})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_down <= 1'b1;
      core_cleared <= 1'b0;
      core_ack <= 1'b0;
    end else begin
      core_cleared <= core_down & (core_sees_ring_ack | core_sees_ring_down);
      core_down <= core_down & ~core_cleared;
      core_ack <= core_sees_ring_down;
    end
  end

  assign core_clear = core_sees_ring_down | (core_down & core_sees_ring_ack);
  assign core_up = ~(core_down | core_ack | core_sees_ring_down);

  // REQUEST AND RESPONSE FIFOS
  logic                    request_push;
  logic [REQUEST_BITS-1:0] request_word;
  logic                    request_full;
  logic                    request_empty;
  logic [REQUEST_BITS-1:0] request_head;

  logic                    response_push;
  logic                    response_full;
  logic                    response_pop;
  logic                    response_empty;
  logic [63:0]             response_head;

  kd_async_fifo #(
    .WIDTH (REQUEST_BITS),
    .DEPTH (4)
  ) u_request_fifo (
    .write_clock (ring_clock),
    .write_rst_n (ring_rst_n),
    .write_clear (ring_clear),
    .push        (request_push),
    .write_data  (request_word),
    .full        (request_full),
    .read_clock  (clk),
    .read_rst_n  (rst_n),
    .read_clear  (core_clear),
    .pop         (request_pop & request_valid),
    .read_data   (request_head),
    .empty       (request_empty)
  );

  kd_async_fifo #(
    .WIDTH (64),
    .DEPTH (2)
  ) u_response_fifo (
    .write_clock (clk),
    .write_rst_n (rst_n),
    .write_clear (core_clear),
    .push        (response_push),
    .write_data  (response_data),
    .full        (response_full),
    .read_clock  (ring_clock),
    .read_rst_n  (ring_rst_n),
    .read_clear  (ring_clear),
    .pop         (response_pop),
    .read_data   (response_head),
    .empty       (response_empty)
  );

  // CORE SIDE
  logic read_taken;      // read popped, its response not yet given
  logic response_stale;  // response of a read that the ring side has lost

  assign request_valid = core_up & ~request_empty;
  assign request = config_request_t'(request_head);

  // A read taken before the ring side went down is still answered by the
  // registers. Its response is accepted here and dropped, so that it cannot
  // reach the ring side after the crossing is back up.
  assign response_ready = response_stale | (core_up & ~response_full);
  assign response_push = response_valid & ~response_stale & core_up & ~response_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= 1'b0;
      response_stale <= 1'b0;
    end else begin
      if (response_valid & response_ready) begin
        read_taken <= 1'b0;
      end else if (request_pop & request_valid & ~request.write) begin
        read_taken <= 1'b1;
      end

      if (response_valid & response_ready) begin
        response_stale <= 1'b0;
      end else if (core_sees_ring_down & read_taken) begin
        response_stale <= 1'b1;
      end
    end
  end

  // RING INPUT STAGE
  logic       in_sync;  // a gap has been seen since reset
  logic [7:0] in_byte;
  logic       in_frame;
  logic [3:0] in_index;

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_sync <= 1'b0;
      in_byte <= 8'h00;
      in_frame <= 1'b0;
      in_index <= 4'd0;
    end else begin
      in_sync <= in_sync | ~ring_in_frame;
      in_byte <= ring_in;
      in_frame <= ring_in_frame & in_sync;
      if (in_frame && in_index != LAST_BYTE) begin
        in_index <= in_index + 4'd1;
      end else begin
        in_index <= 4'd0;
      end
    end
  end

  // FRAME DECODE
  logic        at_hop;
  logic        at_command;
  logic        at_address;
  logic        at_data;
  logic        at_last;
  logic        addressed;     // hop was 0
  logic        queue_write;   // acknowledged write
  logic        queue_read;    // acknowledged read request
  logic        give_result;   // acknowledged read result
  logic        read_pending;  // read queued and not yet collected
  logic        command_busy;
  logic        command_ack;
  logic [15:0] frame_address;
  logic [55:0] frame_data;    // bytes 4 to 10
  logic [63:0] holding;
  logic        holding_full;

  assign at_hop = in_frame && in_index == 4'd0;
  assign at_command = in_frame && in_index == 4'd1;
  assign at_address = in_frame && (in_index == 4'd2 || in_index == 4'd3);
  assign at_data = in_frame && in_index >= 4'd4;
  assign at_last = in_frame && in_index == LAST_BYTE;

  always_comb begin
    command_busy = 1'b0;
    command_ack = 1'b0;
    if (addressed) begin
      unique case (in_byte[7:6])
        COMMAND_WRITE: begin
          command_busy = ~ring_up | request_full;
          command_ack = ~command_busy;
        end
        COMMAND_READ: begin
          command_busy = ~ring_up | request_full | read_pending;
          command_ack = ~command_busy;
        end
        COMMAND_RESULT: begin
          command_busy = ~ring_up | ~holding_full;
          command_ack = ~command_busy;
        end
        default: begin
          command_busy = 1'b0;
          command_ack = 1'b0;
        end
      endcase
    end
  end

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed <= 1'b0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      give_result <= 1'b0;
      frame_address <= 16'h0000;
      frame_data <= 56'h0;
    end else begin
      if (at_hop) begin
        addressed <= in_byte == 8'h00;
        queue_write <= 1'b0;
        queue_read <= 1'b0;
        give_result <= 1'b0;
      end

      // An acknowledged request is dropped if the crossing goes down before
      // the last byte, even when it is back up by then.
      if (at_command) begin
        queue_write <= command_ack && in_byte[7:6] == COMMAND_WRITE;
        queue_read <= command_ack && in_byte[7:6] == COMMAND_READ;
        give_result <= command_ack && in_byte[7:6] == COMMAND_RESULT;
      end else if (!ring_up) begin
        queue_write <= 1'b0;
        queue_read <= 1'b0;
      end

      if (at_address) begin
        frame_address <= {frame_address[7:0], in_byte};
      end

      if (at_data && !at_last) begin
        frame_data <= {frame_data[47:0], in_byte};
      end
    end
  end

  // REQUEST PUSH
  // A frame cut short never reaches its last byte, so it queues nothing.
  assign request_push = at_last & (queue_write | queue_read) & ring_up & ~request_full;
  assign request_word = {queue_write, frame_address, frame_data, in_byte};

  // READ HOLDING REGISTER
  logic collect;

  assign collect = at_last & give_result;
  assign response_pop = ring_up & ~response_empty & ~holding_full;

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      holding <= 64'h0;
      holding_full <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (response_pop) begin
        holding <= response_head;
      end

      if (ring_clear || collect) begin
        holding_full <= 1'b0;
      end else if (response_pop) begin
        holding_full <= 1'b1;
      end

      if (ring_clear || collect) begin
        read_pending <= 1'b0;
      end else if (request_push && queue_read) begin
        read_pending <= 1'b1;
      end
    end
  end

  // RING OUTPUT
  logic [7:0] out_byte;
  logic [7:0] holding_byte;

  always_comb begin
    unique case (in_index)
      4'd4:    holding_byte = holding[63:56];
      4'd5:    holding_byte = holding[55:48];
      4'd6:    holding_byte = holding[47:40];
      4'd7:    holding_byte = holding[39:32];
      4'd8:    holding_byte = holding[31:24];
      4'd9:    holding_byte = holding[23:16];
      4'd10:   holding_byte = holding[15:8];
      default: holding_byte = holding[7:0];
    endcase
  end

  always_comb begin
    out_byte = in_byte;
    if (at_hop) begin
      out_byte = in_byte - 8'd1;  // 0 becomes 8'hFF, consumed
    end else if (at_command) begin
      out_byte = in_byte | {6'b000000, command_ack, command_busy};
    end else if (at_data && give_result) begin
      out_byte = holding_byte;
    end
  end

  always_ff @(posedge ring_clock or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'h00;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out <= in_frame ? out_byte : 8'h00;
      ring_out_frame <= in_frame;
    end
  end

endmodule
