// Two-input multiplexer, as the kit's cell behaves.
`timescale 1ns / 1ps

module sg13g2_mux2_2 (
  input  A0,
  input  A1,
  input  S,
  output X
);

  assign X = S ? A1 : A0;

endmodule
