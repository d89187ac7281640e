// Configuration and status registers, and ring access to the tables.
module kd_config_regs
  import kd_pkg::*;
#(
  parameter int TENANTS = 8
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            request_valid,
  input  config_request_t request,
  output logic            request_pop,
  output logic            response_valid,
  output logic [63:0]     response_data,
  input  logic            response_ready,

  output logic [15:0]     frame_words,
  output logic [15:0]     min_grant,
  output logic [7:0]      burst_limit,
  output logic [15:0]     cycle_budget,
  output logic [7:0]      poll_interval,
  output logic [15:0]     slice_words [TENANTS],
  output logic [15:0]     surplus [TENANTS],
  output logic [13:0]     alloc_base [TENANTS],

  input  logic            missed_frame,
  input  logic            overrun,
  input  logic            report_dropped,
  input  logic            map_closed,
  input  logic [15:0]     map_cycles,
  input  logic [15:0]     map_entries,

  output logic            context_table_valid [TENANTS],
  output table_select_t   context_table_select [TENANTS],
  output table_request_t  context_table_request [TENANTS],
  input  logic            context_table_ready [TENANTS],
  input  logic            context_table_rvalid [TENANTS],
  input  logic [63:0]     context_table_rdata [TENANTS],
  output logic            burst_table_valid,
  output table_request_t  burst_table_request,
  input  logic            burst_table_ready,
  input  logic            burst_table_rvalid,
  input  logic [63:0]     burst_table_rdata
);

  localparam int TENANT_BITS = $clog2(TENANTS);

  localparam logic [31:0] VERSION = {16'h4B44, 8'h01, 8'(TENANTS)};

  localparam logic [15:0] FRAME_WORDS_RESET = 16'd38880;
  localparam logic [15:0] MIN_GRANT_RESET = 16'd16;
  localparam logic [7:0]  BURST_LIMIT_RESET = 8'd4;
  localparam logic [15:0] CYCLE_BUDGET_RESET = 16'd3900;
  localparam logic [7:0]  POLL_INTERVAL_RESET = 8'd8;
  localparam logic [15:0] SLICE_WORDS_RESET = 16'd4860;

  localparam logic [3:0] WINDOW_REGISTERS = 4'h0;
  localparam logic [3:0] WINDOW_CONTRACT = 4'h1;
  localparam logic [3:0] WINDOW_BURST = 4'h2;
  localparam logic [3:0] WINDOW_REPORT = 4'h3;

  localparam logic [3:0] GROUP_SCALAR = 4'h0;
  localparam logic [3:0] GROUP_SLICE = 4'h1;
  localparam logic [3:0] GROUP_SURPLUS = 4'h2;
  localparam logic [3:0] GROUP_ALLOC_BASE = 4'h3;
  localparam logic [3:0] GROUP_STATUS = 4'h4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_TABLE,
    STATE_TABLE_DATA,
    STATE_RESPOND
  } state_t;

  state_t          state;
  config_request_t current;
  logic [63:0]     result;

  // ADDRESS DECODE
  logic [3:0]  window;
  logic [3:0]  group;
  logic [3:0]  slot;
  logic [3:0]  tenant_field;
  logic        tenant_valid;
  logic        register_space;
  logic        context_window;
  logic        burst_window;

  assign window = current.address[15:12];
  assign tenant_field = current.address[11:8];
  assign group = current.address[7:4];
  assign slot = current.address[3:0];
  assign register_space = window == WINDOW_REGISTERS && tenant_field == 4'h0;
  assign tenant_valid = 32'(tenant_field) < TENANTS;
  assign context_window = (window == WINDOW_CONTRACT || window == WINDOW_REPORT) && tenant_valid;
  assign burst_window = window == WINDOW_BURST && tenant_field == 4'h0;

  logic register_write;

  assign register_write = state == STATE_EXECUTE && register_space && current.write;

  // STATUS EVENTS
  // The events come from units across the die and are registered on arrival.
  logic        missed_frame_seen;
  logic        overrun_seen;
  logic        report_dropped_seen;
  logic        map_closed_seen;
  logic [15:0] map_cycles_seen;
  logic [15:0] map_entries_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_frame_seen <= 1'b0;
      overrun_seen <= 1'b0;
      report_dropped_seen <= 1'b0;
      map_closed_seen <= 1'b0;
      map_cycles_seen <= 16'h0000;
      map_entries_seen <= 16'h0000;
    end else begin
      missed_frame_seen <= missed_frame;
      overrun_seen <= overrun;
      report_dropped_seen <= report_dropped;
      map_closed_seen <= map_closed;
      if (map_closed) begin
        map_cycles_seen <= map_cycles;
        map_entries_seen <= map_entries;
      end
    end
  end

  // STATUS REGISTERS
  // A write clears a status register, and an event of the same cycle is then
  // counted into the cleared value.
  logic [15:0] missed_frames;
  logic [15:0] overruns;
  logic [15:0] reports_dropped;
  logic [15:0] last_map_cycles;
  logic [15:0] max_map_cycles;
  logic [15:0] maps;
  logic [15:0] last_map_entries;

  logic        status_clear [7];
  logic [15:0] max_map_base;

  always_comb begin
    for (int r = 0; r < 7; r++) begin
      status_clear[r] = register_write && group == GROUP_STATUS && slot == 4'(r);
    end
  end

  assign max_map_base = status_clear[4] ? 16'h0000 : max_map_cycles;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      missed_frames <= 16'h0000;
      overruns <= 16'h0000;
      reports_dropped <= 16'h0000;
      last_map_cycles <= 16'h0000;
      max_map_cycles <= 16'h0000;
      maps <= 16'h0000;
      last_map_entries <= 16'h0000;
    end else begin
      if (status_clear[0]) begin
        missed_frames <= {15'h0000, missed_frame_seen};
      end else if (missed_frame_seen && missed_frames != 16'hFFFF) begin
        missed_frames <= missed_frames + 16'd1;
      end

      if (status_clear[1]) begin
        overruns <= {15'h0000, overrun_seen};
      end else if (overrun_seen && overruns != 16'hFFFF) begin
        overruns <= overruns + 16'd1;
      end

      if (status_clear[2]) begin
        reports_dropped <= {15'h0000, report_dropped_seen};
      end else if (report_dropped_seen && reports_dropped != 16'hFFFF) begin
        reports_dropped <= reports_dropped + 16'd1;
      end

      if (map_closed_seen) begin
        last_map_cycles <= map_cycles_seen;
      end else if (status_clear[3]) begin
        last_map_cycles <= 16'h0000;
      end

      if (map_closed_seen && map_cycles_seen > max_map_base) begin
        max_map_cycles <= map_cycles_seen;
      end else if (status_clear[4]) begin
        max_map_cycles <= 16'h0000;
      end

      if (status_clear[5]) begin
        maps <= {15'h0000, map_closed_seen};
      end else if (map_closed_seen && maps != 16'hFFFF) begin
        maps <= maps + 16'd1;
      end

      if (map_closed_seen) begin
        last_map_entries <= map_entries_seen;
      end else if (status_clear[6]) begin
        last_map_entries <= 16'h0000;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_words <= FRAME_WORDS_RESET;
      min_grant <= MIN_GRANT_RESET;
      burst_limit <= BURST_LIMIT_RESET;
      cycle_budget <= CYCLE_BUDGET_RESET;
      poll_interval <= POLL_INTERVAL_RESET;
    end else if (register_write && group == GROUP_SCALAR) begin
      unique case (slot)
        4'h1:    frame_words <= current.data[15:0];
        4'h2:    min_grant <= current.data[15:0];
        4'h3:    burst_limit <= current.data[7:0];
        4'h4:    cycle_budget <= current.data[15:0];
        4'h5:    poll_interval <= current.data[7:0];
        default: ;
      endcase
    end
  end

  for (genvar t = 0; t < TENANTS; t++) begin : tenant_gen
    localparam logic [13:0] ALLOC_BASE_RESET = 14'(1024 + 256 * t);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slice_words[t] <= SLICE_WORDS_RESET;
        surplus[t] <= 16'h0000;
        alloc_base[t] <= ALLOC_BASE_RESET;
      end else if (register_write && slot == 4'(t)) begin
        if (group == GROUP_SLICE) begin
          slice_words[t] <= current.data[15:0];
        end
        if (group == GROUP_SURPLUS) begin
          surplus[t] <= current.data[15:0];
        end
        if (group == GROUP_ALLOC_BASE) begin
          alloc_base[t] <= current.data[13:0];
        end
      end
    end
  end

  // REGISTER READ
  logic [15:0] tenant_register [3];
  logic [63:0] register_value;

  always_comb begin
    tenant_register[0] = 16'h0000;
    tenant_register[1] = 16'h0000;
    tenant_register[2] = 16'h0000;
    for (int t = 0; t < TENANTS; t++) begin
      if (slot == 4'(t)) begin
        tenant_register[0] = slice_words[t];
        tenant_register[1] = surplus[t];
        tenant_register[2] = {2'b00, alloc_base[t]};
      end
    end
  end

  always_comb begin
    register_value = 64'h0;
    if (register_space) begin
      unique case (group)
        GROUP_SCALAR: begin
          unique case (slot)
            4'h0:    register_value = {32'h0, VERSION};
            4'h1:    register_value = {48'h0, frame_words};
            4'h2:    register_value = {48'h0, min_grant};
            4'h3:    register_value = {56'h0, burst_limit};
            4'h4:    register_value = {48'h0, cycle_budget};
            4'h5:    register_value = {56'h0, poll_interval};
            default: register_value = 64'h0;
          endcase
        end
        GROUP_SLICE:      register_value = {48'h0, tenant_register[0]};
        GROUP_SURPLUS:    register_value = {48'h0, tenant_register[1]};
        GROUP_ALLOC_BASE: register_value = {48'h0, tenant_register[2]};
        GROUP_STATUS: begin
          unique case (slot)
            4'h0:    register_value = {48'h0, missed_frames};
            4'h1:    register_value = {48'h0, overruns};
            4'h2:    register_value = {48'h0, reports_dropped};
            4'h3:    register_value = {48'h0, last_map_cycles};
            4'h4:    register_value = {48'h0, max_map_cycles};
            4'h5:    register_value = {48'h0, maps};
            4'h6:    register_value = {48'h0, last_map_entries};
            default: register_value = 64'h0;
          endcase
        end
        default: register_value = 64'h0;
      endcase
    end
  end

  // TABLE ACCESS
  logic                   table_accepted;
  logic                   table_data_valid;
  logic [63:0]            table_data;
  logic [TENANT_BITS-1:0] tenant;

  assign tenant = TENANT_BITS'(tenant_field);

  // The read data comes from every quarter of the die. Each tenant drives zero
  // outside its own valid cycle, so its bus is ORed in with no select, and only
  // the ready strobe takes the one-hot select set at decode.
  logic table_hot [TENANTS];
  logic burst_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        table_hot[t] <= 1'b0;
      end
      burst_hot <= 1'b0;
    end else if (state == STATE_EXECUTE) begin
      for (int t = 0; t < TENANTS; t++) begin
        table_hot[t] <= !burst_window && tenant == TENANT_BITS'(t);
      end
      burst_hot <= burst_window;
    end
  end

  always_comb begin
    table_accepted = burst_hot && burst_table_ready;
    table_data_valid = burst_hot && burst_table_rvalid;
    table_data = burst_hot ? burst_table_rdata : 64'h0;
    for (int t = 0; t < TENANTS; t++) begin
      table_accepted = table_accepted | (table_hot[t] && context_table_ready[t]);
      table_data_valid = table_data_valid | context_table_rvalid[t];
      table_data = table_data | context_table_rdata[t];
    end
  end

  // One request register is shared by every table port. It is loaded as the
  // request is taken, a cycle ahead of the valids, so that every table port
  // can register it once more beside its SRAMs.
  logic [3:0] request_window;
  logic       request_burst;

  assign request_window = request.address[15:12];
  assign request_burst = request_window == WINDOW_BURST && request.address[11:8] == 4'h0;

  logic           context_valid [TENANTS];
  table_select_t  table_select;
  table_request_t table_request;
  logic           burst_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TENANTS; t++) begin
        context_valid[t] <= 1'b0;
      end
      burst_valid <= 1'b0;
      table_select <= TABLE_CONTRACT;
      table_request <= '0;
    end else begin
      if (request_pop) begin
        table_select <= request_burst ? TABLE_BURST : (request_window == WINDOW_CONTRACT ? TABLE_CONTRACT : TABLE_REPORT_ONU);
        table_request.write <= request.write;
        table_request.index <= request.address[7:0];
        table_request.data <= request_window == WINDOW_CONTRACT ? request.data : {32'h0, request.data[31:0]};
      end

      if (state == STATE_EXECUTE) begin
        for (int t = 0; t < TENANTS; t++) begin
          context_valid[t] <= context_window && tenant == TENANT_BITS'(t);
        end
        burst_valid <= burst_window;
      end else if (state == STATE_TABLE && table_accepted) begin
        for (int t = 0; t < TENANTS; t++) begin
          context_valid[t] <= 1'b0;
        end
        burst_valid <= 1'b0;
      end
    end
  end

  for (genvar t = 0; t < TENANTS; t++) begin : port_gen
    assign context_table_valid[t] = context_valid[t];
    assign context_table_select[t] = table_select;
    assign context_table_request[t] = table_request;
  end

  assign burst_table_valid = burst_valid;
  assign burst_table_request = table_request;

  // REQUEST SEQUENCE
  assign request_pop = state == STATE_IDLE && request_valid;
  assign response_valid = state == STATE_RESPOND;
  assign response_data = result;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      current <= '0;
      result <= 64'h0;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (request_valid) begin
            current <= request;
            state <= STATE_EXECUTE;
          end
        end

        STATE_EXECUTE: begin
          result <= register_value;
          if (context_window || burst_window) begin
            state <= STATE_TABLE;
          end else if (current.write) begin
            state <= STATE_IDLE;
          end else begin
            state <= STATE_RESPOND;
          end
        end

        STATE_TABLE: begin
          if (table_accepted) begin
            if (current.write) begin
              state <= STATE_IDLE;
            end else if (table_data_valid) begin
              result <= table_data;
              state <= STATE_RESPOND;
            end else begin
              state <= STATE_TABLE_DATA;
            end
          end
        end

        STATE_TABLE_DATA: begin
          if (table_data_valid) begin
            result <= table_data;
            state <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (response_ready) begin
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
