// IEEE 1149.1 test access port with IDCODE, BYPASS and the memory BIST registers.
module kd_tap #(
  parameter int SRAMS = 19
) (
  input  logic             tck,
  input  logic             trst_n,
  input  logic             tms,
  input  logic             tdi,
  output logic             tdo,
  output logic             tdo_en,
  output logic             mbist_start,
  input  logic             mbist_done,
  input  logic [SRAMS-1:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STAT = 4'b1001;
  localparam logic [31:0] DEVICE_ID = 32'h14B4_4001;
  localparam int STATUS_BITS = SRAMS + 2;
  localparam int DATA_BITS = STATUS_BITS > 32 ? STATUS_BITS : 32;

  tap_state_t state;
  tap_state_t state_next;
  logic [3:0] instruction;
  logic [3:0] instruction_shift;
  logic [DATA_BITS-1:0] data_shift;
  logic [DATA_BITS-1:0] data_capture;
  logic [DATA_BITS-1:0] data_shifted;
  logic done_level;
  logic [SRAMS-1:0] fail_seen;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      instruction_shift <= IR_CAPTURE;
    end else begin
      if (state == TEST_LOGIC_RESET) begin
        instruction <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= instruction_shift;
      end
      if (state == CAPTURE_IR) begin
        instruction_shift <= IR_CAPTURE;
      end else if (state == SHIFT_IR) begin
        instruction_shift <= {tdi, instruction_shift[3:1]};
      end
    end
  end

  // MBIST STATUS
  // Fail bits are held data from the clk domain. They are taken only while
  // the synchronized done is high, when they no longer change.
  kd_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_level)
  );

  assign fail_seen = done_level ? mbist_fail : '0;

  // DATA REGISTERS
  // One shift register serves every instruction. tdi enters at the top bit
  // of the selected register's length and tdo leaves from bit 0.
  always_comb begin
    data_capture = '0;
    data_shifted = data_shift >> 1;
    if (instruction == IR_IDCODE) begin
      data_capture[31:0] = DEVICE_ID;
      data_shifted[31] = tdi;
    end else if (instruction == IR_MBIST_STAT) begin
      data_capture[STATUS_BITS-1:0] = {fail_seen, done_level && !(|fail_seen), done_level};
      data_shifted[STATUS_BITS-1] = tdi;
    end else begin
      data_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      data_shift <= data_capture;
    end else if (state == SHIFT_DR) begin
      data_shift <= data_shifted;
    end
  end

  // MBIST START
  // The start level drops at every Capture-DR of MBIST_CTRL, so each
  // Update-DR with 1 gives the controller a new rising edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= 1'b0;
    end else if (instruction == IR_MBIST_CTRL && state == CAPTURE_DR) begin
      mbist_start <= 1'b0;
    end else if (instruction == IR_MBIST_CTRL && state == UPDATE_DR) begin
      mbist_start <= data_shift[0];
    end
  end

  // TEST DATA OUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= state == SHIFT_IR ? instruction_shift[0] : data_shift[0];
      tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    end
  end

endmodule
