module temari_port_compact #(
  parameter int WIDTH = 16,
  parameter int ELEMENT_BITS = 32,
  parameter int STAGES = $clog2(WIDTH)
) (
  input  logic [WIDTH*ELEMENT_BITS-1:0] data_in,
  input  logic [STAGES*WIDTH-1:0]       select,
  output logic [WIDTH*ELEMENT_BITS-1:0] data_out
);

  logic [WIDTH*ELEMENT_BITS-1:0] stage [STAGES+1];

  assign stage[0] = data_in;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    for (genvar p = 0; p < WIDTH; p++) begin : g_position
      if (p + (1 << k) < WIDTH) begin : g_move
        assign stage[k+1][p*ELEMENT_BITS +: ELEMENT_BITS] = select[k*WIDTH + p]
          ? stage[k][(p + (1 << k))*ELEMENT_BITS +: ELEMENT_BITS]
          : stage[k][p*ELEMENT_BITS +: ELEMENT_BITS];
      end else begin : g_keep
        assign stage[k+1][p*ELEMENT_BITS +: ELEMENT_BITS] = stage[k][p*ELEMENT_BITS +: ELEMENT_BITS];
      end
    end
  end

  assign data_out = stage[STAGES];

endmodule
