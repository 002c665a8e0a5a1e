module temari_port_compact_select #(
  parameter int WIDTH = 16,
  parameter int STAGES = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]        valid,
  input  logic [STAGES*WIDTH-1:0] gaps,
  output logic [STAGES*WIDTH-1:0] select
);

  // element i moves down by gaps[i], the number of invalid elements below
  // it; the moves go by bit of that distance, lowest first, which never
  // collides
  for (genvar k = 0; k < STAGES; k++) begin : g_level
    logic [WIDTH-1:0]        level_valid;
    logic [STAGES*WIDTH-1:0] level_shift;
  end

  assign g_level[0].level_valid = valid;
  assign g_level[0].level_shift = gaps;

  for (genvar k = 0; k < STAGES; k++) begin : g_stage
    localparam int STEP = 1 << k;
    for (genvar p = 0; p < WIDTH; p++) begin : g_position
      logic take_upper;
      if (p + STEP < WIDTH) begin : g_upper
        assign take_upper = g_level[k].level_valid[p + STEP] && g_level[k].level_shift[STAGES*(p + STEP) + k];
      end else begin : g_top
        assign take_upper = 1'b0;
      end
      assign select[k*WIDTH + p] = take_upper;
      if (k + 1 < STAGES) begin : g_next
        logic keep;
        assign keep = g_level[k].level_valid[p] && !g_level[k].level_shift[STAGES*p + k];
        assign g_level[k+1].level_valid[p] = take_upper || keep;
        if (p + STEP < WIDTH) begin : g_move
          assign g_level[k+1].level_shift[STAGES*p +: STAGES] = take_upper
            ? g_level[k].level_shift[STAGES*(p + STEP) +: STAGES]
            : g_level[k].level_shift[STAGES*p +: STAGES];
        end else begin : g_stay
          assign g_level[k+1].level_shift[STAGES*p +: STAGES] = g_level[k].level_shift[STAGES*p +: STAGES];
        end
      end
    end
  end

endmodule
