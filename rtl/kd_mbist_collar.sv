// Memory BIST collar that drives one SRAM's BIST port and checks its reads.
module kd_mbist_collar
  import kd_pkg::*;
#(
  parameter int ADDRESS_BITS = 8,
  parameter int DATA_BITS = 32
) (
  input  logic                    mbist_clock,
  input  logic                    rst_n,
  input  logic                    mbist_enable,
  input  mbist_bus_t              mbist_bus,
  input  logic [DATA_BITS-1:0]    read_data,  // read register of the wrapper
  output logic                    bist_select,
  output logic                    bist_write,
  output logic                    bist_read,
  output logic [ADDRESS_BITS-1:0] bist_address,
  output logic [DATA_BITS-1:0]    bist_data,
  output logic                    fail
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  logic in_range;
  logic data_bit;
  logic check_pins;
  logic check_sram;
  logic check_read;
  logic expected_sram;
  logic expected_read;
  logic mismatch;
  logic armed;

  // BUS DECODE
  // Bus addresses beyond this macro's depth are skipped, so a smaller macro
  // sees the same March elements as the largest one.
  assign in_range = int'(mbist_bus.address) < DEPTH;

  // BIST PORT REGISTERS
  always_ff @(posedge mbist_clock or negedge rst_n) begin
    if (!rst_n) begin
      bist_select <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_address <= '0;
      data_bit <= 1'b0;
      check_pins <= 1'b0;
    end else begin
      bist_select <= in_range && mbist_bus.op != MBIST_IDLE;
      bist_write <= mbist_bus.op == MBIST_WRITE;
      bist_read <= mbist_bus.op == MBIST_READ;
      bist_address <= mbist_bus.address[ADDRESS_BITS-1:0];
      data_bit <= mbist_bus.data;
      check_pins <= in_range && mbist_bus.compare;
    end
  end

  assign bist_data = {DATA_BITS{data_bit}};

  // COMPARE PIPELINE
  // The read register loads one cycle after the SRAM cycle, so the check
  // flag and the expected bit wait two stages to line up with it.
  always_ff @(posedge mbist_clock or negedge rst_n) begin
    if (!rst_n) begin
      check_sram <= 1'b0;
      check_read <= 1'b0;
      expected_sram <= 1'b0;
      expected_read <= 1'b0;
    end else begin
      check_sram <= check_pins;
      check_read <= check_sram;
      expected_sram <= data_bit;
      expected_read <= expected_sram;
    end
  end

  assign mismatch = |(read_data ^ {DATA_BITS{expected_read}});

  // STICKY FAIL
  // The first clock of a run sees mbist_enable high while armed is still
  // low, and clears the result of the run before.
  always_ff @(posedge mbist_clock or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      fail <= 1'b0;
    end else begin
      armed <= mbist_enable;
      if (mbist_enable && !armed) begin
        fail <= 1'b0;
      end else if (check_read && mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
