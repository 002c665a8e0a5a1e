module temari_port_rotate #(
  parameter int POSITIONS = 24,
  parameter int ELEMENT_BITS = 32,
  parameter int AMOUNT_BITS = $clog2(POSITIONS)
) (
  input  logic [POSITIONS*ELEMENT_BITS-1:0] data_in,
  input  logic [AMOUNT_BITS-1:0]            amount,
  output logic [POSITIONS*ELEMENT_BITS-1:0] data_out
);

  // stage k rotates up by 2^k modulo POSITIONS, so the stages add up to a
  // rotation by amount modulo POSITIONS for any position count
  logic [POSITIONS*ELEMENT_BITS-1:0] stage [AMOUNT_BITS+1];

  assign stage[0] = data_in;

  for (genvar k = 0; k < AMOUNT_BITS; k++) begin : g_stage
    localparam int STEP = (1 << k) % POSITIONS;
    for (genvar p = 0; p < POSITIONS; p++) begin : g_position
      localparam int SOURCE = (p + POSITIONS - STEP) % POSITIONS;
      assign stage[k+1][p*ELEMENT_BITS +: ELEMENT_BITS] = amount[k]
        ? stage[k][SOURCE*ELEMENT_BITS +: ELEMENT_BITS]
        : stage[k][p*ELEMENT_BITS +: ELEMENT_BITS];
    end
  end

  assign data_out = stage[AMOUNT_BITS];

endmodule
