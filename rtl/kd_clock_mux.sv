// Two-input clock multiplexer built from a kit cell.
module kd_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,  // 1 selects clk_b
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_a),
    .A1 (clk_b),
    .S  (select),
    .X  (clk_out)
  );

endmodule
