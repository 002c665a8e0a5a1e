module temari_port_prefix #(
  parameter int WIDTH = 16,
  parameter int COUNT_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]            bits,
  output logic [COUNT_BITS*WIDTH-1:0] below
);

  localparam int LEVELS = $clog2(WIDTH);

  // counts up to each position over doubling spans, so that every count is
  // LEVELS narrow additions deep and the spans are shared
  logic [COUNT_BITS:0] span [LEVELS+1][WIDTH];

  always_comb begin
    for (int x = 0; x < WIDTH; x++) begin
      span[0][x] = (COUNT_BITS+1)'(bits[x]);
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int x = 0; x < WIDTH; x++) begin
        if (((x >> l) & 1) == 1) begin
          span[l+1][x] = span[l][x] + span[l][((x >> (l + 1)) << (l + 1)) + (1 << l) - 1];
        end else begin
          span[l+1][x] = span[l][x];
        end
      end
    end
    below[COUNT_BITS-1:0] = '0;
    for (int x = 1; x < WIDTH; x++) begin
      below[COUNT_BITS*x +: COUNT_BITS] = span[LEVELS][x-1][COUNT_BITS-1:0];
    end
  end

endmodule
