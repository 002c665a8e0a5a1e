module temari_port_expand (
  input  logic         clk,
  input  logic         rst,

  input  logic         link_open,

  input  logic         command_valid,
  input  logic [1:0]   command_kind,
  input  logic [191:0] command_slots,
  input  logic [7:0]   command_seq,
  input  logic [7:0]   command_profile,
  input  logic [383:0] command_hits,
  input  logic [3:0]   command_covers,
  input  logic [3:0]   command_beyond,
  output logic         command_take,

  output logic         beat_valid,
  output logic [511:0] beat_data,
  output logic [63:0]  beat_bitmap,
  output logic [7:0]   beat_seq,
  output logic [7:0]   beat_profile,
  output logic [1:0]   beat_number,
  output logic         beat_last,
  output logic         beat_err,
  input  logic         beat_ready
);

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_DATA = 2'd1;
  localparam logic [1:0] COMMAND_ABORT = 2'd2;

  logic         vector_active;
  logic [1:0]   current_beat;
  logic [3:0]   covered;
  logic [63:0]  vector_bitmap;
  logic [7:0]   vector_seq;
  logic [7:0]   vector_profile;
  logic [15:0]  filled;
  logic [31:0]  assembly [16];

  logic         is_start;
  logic         is_data;
  logic         is_abort;
  logic         placing;
  logic         zeroing;
  logic [1:0]   beat_index;
  logic [95:0]  beat_hits;
  logic [5:0]   hit [16];
  logic [15:0]  place;
  logic [31:0]  placed [16];
  logic         beat_complete;
  logic         push;
  logic         stall;

  assign is_start = command_valid && (command_kind == COMMAND_START) && !vector_active;
  assign is_data = command_valid && (command_kind == COMMAND_DATA) && vector_active;
  assign is_abort = command_valid && (command_kind == COMMAND_ABORT) && vector_active;
  assign placing = is_start || is_data;
  assign zeroing = is_abort && !covered[current_beat];
  assign beat_index = is_start ? 2'd0 : current_beat;
  assign beat_hits = command_hits[96*beat_index +: 96];

  // expansion: each position takes the slot that carries its rank
  for (genvar x = 0; x < 16; x++) begin : g_position
    assign hit[x] = placing ? beat_hits[6*x +: 6] : 6'd0;
    assign place[x] = |hit[x];
    always_comb begin
      placed[x] = '0;
      for (int k = 0; k < 6; k++) begin
        placed[x] = placed[x] | ({32{hit[x][k]}} & command_slots[32*k +: 32]);
      end
    end
  end

  // a beat leaves once every rank below its end is in; an aborted vector
  // first sends the beats that are already complete, then the rest empty
  assign beat_complete = zeroing
    || (vector_active && covered[beat_index])
    || (placing && command_covers[beat_index]);
  assign push = beat_complete && beat_ready;
  assign stall = beat_complete && !beat_ready;

  always_comb begin
    command_take = 1'b0;
    if (is_start) begin
      command_take = !stall;
    end else if (is_data) begin
      command_take = !stall && !(beat_complete && command_beyond[beat_index]);
    end else if (is_abort) begin
      command_take = push && (beat_index == 2'd3);
    end
  end

  assign beat_valid = push;
  assign beat_bitmap = zeroing ? '0 : (is_start ? command_slots[63:0] : vector_bitmap);
  assign beat_seq = is_start ? command_seq : vector_seq;
  assign beat_profile = is_start ? command_profile : vector_profile;
  assign beat_number = beat_index;
  assign beat_last = (beat_index == 2'd3);
  assign beat_err = zeroing && (beat_index == 2'd3);

  for (genvar x = 0; x < 16; x++) begin : g_beat
    always_comb begin
      if (zeroing) begin
        beat_data[32*x +: 32] = '0;
      end else if (place[x]) begin
        beat_data[32*x +: 32] = placed[x];
      end else if (filled[x]) begin
        beat_data[32*x +: 32] = assembly[x];
      end else begin
        beat_data[32*x +: 32] = '0;
      end
    end
  end

  // assembly of the current beat; a placement into a beat that leaves at
  // once, or waits, is written too and is harmless, because a beat that
  // leaves clears the filled flags and one that waits is placed again
  for (genvar x = 0; x < 16; x++) begin : g_assembly
    always_ff @(posedge clk) begin
      if (place[x]) begin
        assembly[x] <= placed[x];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !link_open) begin
      filled <= '0;
    end else if (push) begin
      filled <= '0;
    end else begin
      filled <= filled | place;
    end
  end

  // vector and beat state; a vector still open when the link leaves open is
  // dropped, and the up stage drops what it has not passed on
  always_ff @(posedge clk) begin
    if (rst || !link_open) begin
      vector_active <= 1'b0;
      current_beat <= '0;
      covered <= '0;
    end else if (!stall) begin
      if (is_start) begin
        vector_active <= 1'b1;
        covered <= command_covers;
      end else if (is_data && command_take) begin
        covered <= covered | command_covers;
      end
      if (push) begin
        current_beat <= beat_index + 2'd1;
        if (beat_index == 2'd3) begin
          vector_active <= 1'b0;
        end
      end else if (is_start) begin
        current_beat <= 2'd0;
      end
    end
  end

  // held while a vector is open, loaded from whatever waits otherwise
  always_ff @(posedge clk) begin
    if (!vector_active) begin
      vector_bitmap <= command_slots[63:0];
      vector_seq <= command_seq;
      vector_profile <= command_profile;
    end
  end

endmodule
