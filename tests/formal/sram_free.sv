// Table SRAMs whose outputs are taken from free inputs of the proof harness.
module kd_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data,
  input  logic        mbist_clock,
  input  logic        mbist_enable,
  input  kd_pkg::mbist_bus_t mbist_bus,
  output logic        fail
);

  // Every copy reads the same harness signals, named by SRAM_SOURCE
  assign read_data = `SRAM_SOURCE.report_read_data;
  assign fail = `SRAM_SOURCE.report_fail;

endmodule

module kd_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        mbist_clock,
  input  logic        mbist_enable,
  input  kd_pkg::mbist_bus_t mbist_bus,
  output logic        fail
);

  // Every copy reads the same harness signals, named by SRAM_SOURCE
  assign read_data = `SRAM_SOURCE.contract_read_data;
  assign fail = `SRAM_SOURCE.contract_fail;

endmodule

module kd_sram_256x32_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data,
  input  logic        mbist_clock,
  input  logic        mbist_enable,
  input  kd_pkg::mbist_bus_t mbist_bus,
  output logic        fail
);

  // Every copy reads the same harness signals, named by SRAM_SOURCE
  assign read_data = `SRAM_SOURCE.report_read_data;
  assign fail = `SRAM_SOURCE.report_fail;

endmodule

module kd_sram_256x64_mutant (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data,
  input  logic        mbist_clock,
  input  logic        mbist_enable,
  input  kd_pkg::mbist_bus_t mbist_bus,
  output logic        fail
);

  // Every copy reads the same harness signals, named by SRAM_SOURCE
  assign read_data = `SRAM_SOURCE.contract_read_data;
  assign fail = `SRAM_SOURCE.contract_fail;

endmodule
