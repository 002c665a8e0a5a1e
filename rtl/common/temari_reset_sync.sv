module temari_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // both edges of the reset are taken on the clock, so the domain enters and
  // leaves reset on one edge and no raw reset edge reaches running logic
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  assign rst = ~stage[STAGES-1];

endmodule
