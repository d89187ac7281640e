// Single-port SRAM of 512 words by 64 bits, with its read register and MBIST collar.
module kd_sram_512x64
  import kd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,  // 1 writes the bit
  output logic [63:0] read_data,
  input  logic        mbist_clock,
  input  logic        mbist_enable,
  input  mbist_bus_t  mbist_bus,
  output logic        fail
);

  logic [63:0]  macro_data;
  logic         bist_select;
  logic         bist_write;
  logic         bist_read;
  logic [8:0]   bist_address;
  logic [63:0]  bist_data;

  // MBIST COLLAR
  kd_mbist_collar #(
    .ADDRESS_BITS (9),
    .DATA_BITS    (64)
  ) u_collar (
    .mbist_clock  (mbist_clock),
    .rst_n        (rst_n),
    .mbist_enable (mbist_enable),
    .mbist_bus    (mbist_bus),
    .read_data    (read_data),
    .bist_select  (bist_select),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .fail         (fail)
  );

  // MACRO
  // A_CLK and A_BIST_CLK share the free clk net, so the macro's own clock
  // select never switches between two clocks.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (!write),  // no write-through, read_data holds over a write
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (mbist_enable),
    .A_BIST_MEN  (bist_select),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_data),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  // A_DOUT goes straight into this register with no logic ahead of it,
  // because the macro gives its data 6.5 ns after the clock at the slow corner.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
