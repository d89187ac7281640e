// Contract SRAM collar beside a copy whose armed flag reads as 0.
module mbist_armed_pair
  import kd_pkg::*;
(
  input  logic        mbist_clock,
  input  logic        rst_n,
  input  logic        mbist_enable,
  input  mbist_bus_t  mbist_bus,
  input  logic [63:0] read_data,
  output logic        start_reset,
  output logic        read_clean,
  output logic        outputs_equal,
  output logic        state_equal
);

  typedef struct packed {
    logic        bist_select;
    logic        bist_write;
    logic        bist_read;
    logic [7:0]  bist_address;
    logic [63:0] bist_data;
    logic        fail;
  } observed_t;

  observed_t observed [2];

  kd_mbist_collar #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (64)
  ) u_gold (
    .mbist_clock, .rst_n, .mbist_enable, .mbist_bus, .read_data,
    .bist_select  (observed[0].bist_select),
    .bist_write   (observed[0].bist_write),
    .bist_read    (observed[0].bist_read),
    .bist_address (observed[0].bist_address),
    .bist_data    (observed[0].bist_data),
    .fail         (observed[0].fail)
  );

  kd_mbist_collar_mutant #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (64)
  ) u_gate (
    .mbist_clock, .rst_n, .mbist_enable, .mbist_bus, .read_data,
    .bist_select  (observed[1].bist_select),
    .bist_write   (observed[1].bist_write),
    .bist_read    (observed[1].bist_read),
    .bist_address (observed[1].bist_address),
    .bist_data    (observed[1].bist_data),
    .fail         (observed[1].fail)
  );

  assign start_reset = !rst_n;

  // No compare in the original finds a difference, which mbist_clean proves
  // for a fault-free macro
  assign read_clean = !(u_gold.check_read && u_gold.mismatch);

  assign outputs_equal = observed[0] == observed[1];

  // INDUCTION
  // Every register but armed is the same in both copies, and neither has failed
  assign state_equal = !observed[0].fail && !observed[1].fail
    && u_gold.data_bit == u_gate.data_bit && u_gold.check_pins == u_gate.check_pins
    && u_gold.check_sram == u_gate.check_sram && u_gold.check_read == u_gate.check_read
    && u_gold.expected_sram == u_gate.expected_sram && u_gold.expected_read == u_gate.expected_read;

endmodule
