// Map builder: writes each grant with its HEC to one of two map SRAMs and streams the closed map.
module kd_map_builder
  import kd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_clock,
  input  logic        mbist_enable,
  input  mbist_bus_t  mbist_bus,
  output logic [1:0]  map_fail,

  input  logic        grant_valid,
  input  grant_t      grant,
  input  logic        map_close,
  output logic        builder_hold,

  output logic        map_valid,
  output logic [63:0] map_data,
  output logic        map_last,
  input  logic        map_ready
);

  localparam logic [11:0] HEC_POLYNOMIAL = 12'h539;  // x^10 + x^8 + x^5 + x^4 + x^3 + 1
  localparam int SKID_DEPTH = 3;
  localparam int SKID_BITS = $clog2(SKID_DEPTH + 1);

  // GRANT INPUT
  // Grants are registered on arrival, so the close is delayed to match and
  // the grant of the close cycle still lands in the closing map.
  logic   grant_taken;
  grant_t taken_grant;
  logic   closing;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_taken <= 1'b0;
      taken_grant <= '0;
      closing <= 1'b0;
    end else begin
      grant_taken <= grant_valid;
      if (grant_valid) begin
        taken_grant <= grant;
      end
      closing <= map_close;
    end
  end

  // HEC
  // BCH(63,12) remainder of the 51 header bits, bit 63 first, then even parity.
  logic [11:0] remainder;
  logic        feedback;
  logic [63:0] entry;

  always_comb begin
    remainder = 12'd0;
    for (int i = $bits(grant_t) - 1; i >= 0; i--) begin
      feedback = taken_grant[i] ^ remainder[11];
      remainder = {remainder[10:0], 1'b0};
      if (feedback) begin
        remainder = remainder ^ HEC_POLYNOMIAL;
      end
    end
    entry = {taken_grant, remainder, 1'b0};
    entry[0] = ^entry[63:1];
  end

  // BANK STATE
  logic       write_bank;
  logic [9:0] written;
  logic [9:0] map_size;
  logic       swap;
  logic       close_with_entries;
  logic       stream_done;
  logic       streaming;
  logic       swap_pending;
  logic [9:0] pending_size;
  logic [9:0] unread;
  logic [8:0] read_address;
  logic       issue;
  logic       read_pending [2];
  logic       read_last [2];
  logic [SKID_BITS-1:0] skid_count;
  logic [2:0] occupancy;

  always_comb begin
    map_size = written + {9'd0, grant_taken};
    close_with_entries = closing && map_size != 10'd0;
    stream_done = map_valid && map_ready && map_last;

    // A map that closes while the map before it still streams keeps its bank
    // until that stream has ended. The arbiter holds the next map meanwhile,
    // since its entries would land in that bank.
    swap = (swap_pending || close_with_entries) && !streaming;
    occupancy = {2'd0, map_valid} + {1'b0, skid_count} + {2'd0, read_pending[0]}
                + {2'd0, read_pending[1]};
    issue = unread != 10'd0 && occupancy < 3'd4;
  end

  // MAP SRAMS
  logic        bank_select [2];
  logic        bank_write [2];
  logic [8:0]  bank_address [2];
  logic [63:0] bank_read_data [2];

  for (genvar b = 0; b < 2; b++) begin : u_map_ram_gen
    always_comb begin
      if (write_bank == 1'(b)) begin
        bank_select[b] = grant_taken;
        bank_write[b] = 1'b1;
        bank_address[b] = written[8:0];
      end else begin
        bank_select[b] = issue;
        bank_write[b] = 1'b0;
        bank_address[b] = read_address;
      end
    end

    kd_sram_512x64 u_map_ram (
      .clk          (clk),
      .rst_n        (rst_n),
      .select       (bank_select[b]),
      .write        (bank_write[b]),
      .address      (bank_address[b]),
      .write_data   (entry),
      .write_mask   (64'hFFFF_FFFF_FFFF_FFFF),
      .read_data    (bank_read_data[b]),
      .mbist_clock  (mbist_clock),
      .mbist_enable (mbist_enable),
      .mbist_bus    (mbist_bus),
      .fail         (map_fail[b])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      written <= 10'd0;
      unread <= 10'd0;
      read_address <= 9'd0;
      builder_hold <= 1'b0;
      streaming <= 1'b0;
      swap_pending <= 1'b0;
      pending_size <= 10'd0;
      for (int s = 0; s < 2; s++) begin
        read_pending[s] <= 1'b0;
        read_last[s] <= 1'b0;
      end
    end else begin
      if (closing) begin
        written <= 10'd0;
      end else if (grant_taken) begin
        written <= written + 10'd1;
      end

      // Swap and start the stream
      if (swap) begin
        write_bank <= !write_bank;
        unread <= swap_pending ? pending_size : map_size;
        read_address <= 9'd0;
      end else if (issue) begin
        unread <= unread - 10'd1;
        read_address <= read_address + 9'd1;
      end

      read_pending[0] <= issue;
      read_last[0] <= issue && unread == 10'd1;
      read_pending[1] <= read_pending[0];
      read_last[1] <= read_last[0];

      if (swap) begin
        streaming <= 1'b1;
      end else if (stream_done) begin
        streaming <= 1'b0;
      end

      if (swap) begin
        swap_pending <= 1'b0;
      end else if (close_with_entries) begin
        swap_pending <= 1'b1;
        pending_size <= map_size;
      end

      builder_hold <= !swap && (swap_pending || close_with_entries);
    end
  end

  // OUTPUT AND SKID BUFFER
  // Up to four entries are read ahead of the framer, so map_ready reaches no
  // SRAM pin and every map_* output comes straight from a register.
  logic [64:0] skid [SKID_DEPTH];
  logic [64:0] arriving;
  logic        advance;
  logic        arrival_to_output;

  always_comb begin
    arriving = {read_last[1], write_bank ? bank_read_data[0] : bank_read_data[1]};
    advance = !map_valid || map_ready;
    arrival_to_output = advance && skid_count == '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_data <= 64'd0;
      map_last <= 1'b0;
      skid_count <= '0;
      for (int s = 0; s < SKID_DEPTH; s++) begin
        skid[s] <= '0;
      end
    end else begin
      if (advance) begin
        if (skid_count != '0) begin
          map_valid <= 1'b1;
          {map_last, map_data} <= skid[0];
        end else begin
          map_valid <= read_pending[1];
          if (read_pending[1]) begin
            {map_last, map_data} <= arriving;
          end
        end
      end

      // Shift out the oldest, then append what the output did not take
      if (advance && skid_count != '0) begin
        for (int s = 0; s < SKID_DEPTH - 1; s++) begin
          skid[s] <= skid[s + 1];
        end
        if (read_pending[1]) begin
          skid[skid_count - 1'b1] <= arriving;
        end else begin
          skid_count <= skid_count - 1'b1;
        end
      end else if (read_pending[1] && !arrival_to_output) begin
        skid[skid_count] <= arriving;
        skid_count <= skid_count + 1'b1;
      end
    end
  end

  // ASSERTIONS
  // The checks sample rst_n only to disable themselves, which the linter
  // reports as a reset used both ways.
  /* verilator lint_off SYNCASYNCNET */
  no_swap_while_streaming: assert property (
    @(posedge clk) disable iff (!rst_n)
    swap |-> !streaming
  );
  /* verilator lint_on SYNCASYNCNET */

endmodule
