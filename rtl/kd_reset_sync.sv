// Reset synchronizer with asynchronous assertion and a two-flop release.
module kd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic release_stage [2];

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage[0] <= 1'b0;
      release_stage[1] <= 1'b0;
    end else begin
      release_stage[0] <= 1'b1;
      release_stage[1] <= release_stage[0];
    end
  end

  // Scan drives the reset pin directly in test mode
  assign rst_n_out = test_mode ? rst_n_in : release_stage[1];

endmodule
