// Flip-flop chain that brings a level into the clk domain.
module kd_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_stage [STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        sync_stage[s] <= '0;
      end
    end else begin
      sync_stage[0] <= d;
      for (int s = 1; s < STAGES; s++) begin
        sync_stage[s] <= sync_stage[s-1];
      end
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
