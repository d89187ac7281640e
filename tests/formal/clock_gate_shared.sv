// Gating cell that passes on one gated clock of the proof harness.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  // Every copy takes the clock named by GATE_SOURCE
  assign GCLK = `GATE_SOURCE.walk_clock;

endmodule
