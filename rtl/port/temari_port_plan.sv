module temari_port_plan #(
  parameter int B = 16,
  parameter int CHUNKS = (B >= 16) ? 1 : 2
) (
  input  logic [63:0]           bitmap,
  output logic [4*CHUNKS*5-1:0] data_count,
  output logic [2:0]            first_low,
  output logic [2:0]            second_low
);

  localparam int CHUNK_COUNT = 4 * CHUNKS;
  localparam int SECOND_WIDTH = 16 - B;

  logic [4:0] valid_count [CHUNK_COUNT];
  logic [4:0] beat_zero;
  logic [2:0] start_count;

  // valid containers per chunk
  for (genvar j = 0; j < CHUNK_COUNT; j++) begin : g_chunk
    localparam int PART = j % CHUNKS;
    localparam int OFFSET = 16 * (j / CHUNKS) + PART * B;
    localparam int WIDTH = (PART == 0) ? B : SECOND_WIDTH;
    always_comb begin
      valid_count[j] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        valid_count[j] = valid_count[j] + 5'(bitmap[OFFSET + i]);
      end
    end
  end

  // the first s valid containers of beat 0 go to the start flit
  assign beat_zero = (CHUNKS == 2) ? valid_count[0] + valid_count[CHUNKS-1] : valid_count[0];
  assign start_count = (beat_zero > 5'd4) ? 3'd4 : beat_zero[2:0];
  assign first_low = (valid_count[0] < 5'(start_count)) ? valid_count[0][2:0] : start_count;
  assign second_low = (CHUNKS == 2) ? start_count - first_low : 3'd0;

  always_comb begin
    for (int j = 0; j < CHUNK_COUNT; j++) begin
      if (j == 0) begin
        data_count[5*j +: 5] = valid_count[j] - 5'(first_low);
      end else if (j < CHUNKS) begin
        data_count[5*j +: 5] = valid_count[j] - 5'(second_low);
      end else begin
        data_count[5*j +: 5] = valid_count[j];
      end
    end
  end

endmodule
