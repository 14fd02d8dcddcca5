// Reset synchronizer
module rsp_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [STAGES-1:0] stage;

  // shift the raw level through the flop chain
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], reset_n};
  end

  assign reset = ~stage[STAGES-1];

endmodule
