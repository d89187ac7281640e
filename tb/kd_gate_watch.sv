module kd_gate_watch (
  input logic gated_clock
);

  initial kolyma_dba_tb.gate_cells++;

  always @(posedge gated_clock) begin
    kolyma_dba_tb.gate_edge($sformatf("%m"));
  end

endmodule

// One watch on every clock gate cell of the block
bind sg13g2_slgcp_1 kd_gate_watch u_gate_watch (.gated_clock (GCLK));
