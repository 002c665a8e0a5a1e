module temari_port_prefix #(
  parameter int WIDTH = 16,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]            bits,
  output logic [COUNT_BITS*WIDTH-1:0] below
);

  // each count is an adder tree of its own, so no count waits for the one
  // before it
  for (genvar i = 0; i < WIDTH; i++) begin : g_position
    always_comb begin
      below[COUNT_BITS*i +: COUNT_BITS] = '0;
      for (int j = 0; j < i; j++) begin
        below[COUNT_BITS*i +: COUNT_BITS] = below[COUNT_BITS*i +: COUNT_BITS] + COUNT_BITS'(bits[j]);
      end
    end
  end

endmodule
