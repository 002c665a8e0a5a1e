module temari_port_packer #(
  parameter int B = 16,
  parameter int CHUNKS = (B >= 16) ? 1 : 2,
  parameter int STAGES = $clog2(B),
  parameter int INPUT_ENTRY_BITS = $clog2(4 * temari_pkg::input_vectors(B))
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  head_valid,
  input  logic [1:0]            head_beat,
  input  logic [INPUT_ENTRY_BITS-1:0] head_entry,
  input  logic [63:0]           head_bitmap,
  input  logic [7:0]            head_seq,
  input  logic [1:0]            head_open_count,
  input  logic [4*CHUNKS*5-1:0] head_plan,
  input  logic [2:0]            head_first_low,
  input  logic [2:0]            head_second_low,
  input  logic [STAGES*B-1:0]   head_first_gaps,
  output logic                  head_take,

  output logic [INPUT_ENTRY_BITS-1:0] read_entry,
  input  logic [511:0]          read_data,

  input  logic                  builder_idle,
  output logic                  start_valid,

  output logic                  data_valid,
  output logic [191:0]          data_slots,
  output logic [7:0]            data_seq,
  output logic [3:0]            data_index,
  output logic [1:0]            data_open_count
);

  localparam int CHUNK_COUNT = 4 * CHUNKS;
  localparam int CHUNK_BITS = $clog2(CHUNK_COUNT);
  localparam int SECOND_WIDTH = 16 - B;

  // the accumulator holds whole data flits of six containers: enough for a
  // full chunk behind a flit that still misses one container, and two more
  // flits to cover the five cycles from a take to the space it frees
  localparam int ENTRIES = (B + 10) / 6 + 2;
  localparam int POSITIONS = 6 * ENTRIES;
  localparam int POSITION_BITS = $clog2(POSITIONS);
  localparam int ENTRY_BITS = $clog2(ENTRIES);

  function automatic logic [B-1:0] chunk_slice(input logic [63:0] bitmap, input int chunk);
    int part;
    int offset;
    int width;
    logic [B-1:0] slice;
    part = chunk % CHUNKS;
    offset = 16 * (chunk / CHUNKS) + part * B;
    width = (part == 0) ? B : SECOND_WIDTH;
    slice = '0;
    for (int i = 0; i < B; i++) begin
      if (i < width) begin
        slice[i] = bitmap[offset + i];
      end
    end
    return slice;
  endfunction

  // accumulator entry that follows a vector's data flits, by table
  function automatic logic [ENTRY_BITS-1:0] entry_after(input logic [ENTRY_BITS-1:0] base, input logic [3:0] count);
    logic [ENTRY_BITS-1:0] entry;
    entry = '0;
    for (int b = 0; b < ENTRIES; b++) begin
      for (int c = 0; c < 16; c++) begin
        if ((base == ENTRY_BITS'(b)) && (count == 4'(c))) begin
          entry = ENTRY_BITS'((b + c) % ENTRIES);
        end
      end
    end
    return entry;
  endfunction

  // vector and chunk sequencing
  logic                     active;
  logic [CHUNK_BITS-1:0]    chunk;
  logic                     engine_done;
  logic                     vector_start;
  logic                     start_due;
  logic                     start_behind;
  logic                     flits_leaving;
  logic                     room;
  logic                     chunk_accept;
  logic                     accept;
  logic [CHUNK_BITS-1:0]    accept_chunk;
  logic                     accept_part;
  logic [63:0]              vector_bitmap;
  logic [7:0]               vector_seq;
  logic [1:0]               vector_open_count;
  logic [4:0]               plan [CHUNK_COUNT];
  logic [2:0]               second_low;
  logic [4:0]               next_count;
  logic [4:0]               following_count;

  logic [1:0]               totals_wait;
  logic                     totals_own;
  logic [5:0]               head_half_sum [2];
  logic [5:0]               half_sum [2];
  logic [5:0]               plan_sum;
  logic [5:0]               data_sum;
  logic [3:0]               entry_sum;
  logic                     totals_ready;
  logic [5:0]               data_total;
  logic [3:0]               entry_total;
  logic [2:0]               last_fill;
  logic                     due_ready;
  logic [5:0]               due_total;
  logic [3:0]               due_entries;
  logic [2:0]               due_fill;
  logic [2:0]               pad;
  logic                     base_step;
  logic [ENTRY_BITS-1:0]    next_base;

  logic [5:0]               space;
  logic [5:0]               space_start;
  logic [5:0]               space_taken;
  logic [5:0]               space_taken_emitted;
  logic [5:0]               space_emitted;
  logic [POSITION_BITS-1:0] write_position;
  logic [POSITION_BITS-1:0] first_position;
  logic [POSITION_BITS-1:0] end_position;
  logic [2:0]               later_low;
  logic [4:0]               chunk_count;
  logic [2:0]               chunk_low;
  logic [B-1:0]             chunk_valid;
  logic [STAGES*B-1:0]      chunk_gaps;
  logic [B-1:0]             later_bits;
  logic [STAGES*B-1:0]      later_gaps;
  logic [B-1:0]             second_bits;
  logic [STAGES*B-1:0]      second_gaps;
  logic [B-1:0]             next_bits;
  logic [STAGES*B-1:0]      next_gaps;
  logic [POSITION_BITS-1:0] chunk_amount;
  logic                     vector_tag;
  logic                     chunk_tag;
  logic                     emit_tag;

  // chunk pipeline: take, buffer read and selects, compaction, rotation
  logic                     take_valid;
  logic                     take_tag;
  logic [INPUT_ENTRY_BITS-1:0] take_entry;
  logic [B-1:0]             take_bits;
  logic [STAGES*B-1:0]      take_gaps;
  logic [POSITION_BITS-1:0] take_amount;
  logic [2:0]               take_low;
  logic [4:0]               take_count;
  logic [STAGES*B-1:0]      take_select;
  logic [B*32-1:0]          take_data;

  logic                     select_valid;
  logic                     select_tag;
  logic [B*32-1:0]          select_data;
  logic [STAGES*B-1:0]      select_pattern;
  logic [POSITION_BITS-1:0] select_amount;
  logic [2:0]               select_low;
  logic [4:0]               select_count;
  logic [B*32-1:0]          compacted;

  logic                     pack_valid;
  logic                     pack_tag;
  logic [B*32-1:0]          pack_data;
  logic [B-1:0]             pack_window;
  logic [POSITION_BITS-1:0] pack_amount;
  logic [4:0]               pack_count;
  logic [POSITIONS*32-1:0]  spread;
  logic [POSITIONS*32-1:0]  rotated;
  logic [POSITIONS-1:0]     write_enable;

  // accumulator and emitter
  logic [31:0]              accumulator [POSITIONS];
  logic [ENTRY_BITS-1:0]    head_slot;
  logic [3:0]               emitted;
  logic [5:0]               written;
  logic [5:0]               written_ahead;
  logic                     pack_own;
  logic [6:0]               threshold;
  logic                     emit;
  logic [2:0]               last_fill_next;
  logic [5:0]               slot_keep;

  // the emitting vector's data flits have all gone; the flag lags a cycle,
  // in which the builder still holds the last flit
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_done <= 1'b0;
    end else begin
      engine_done <= totals_ready && (emitted == entry_total) && !start_valid;
    end
  end

  // a new vector's chunks go in behind the tail of the last one, from the
  // next whole flit of the accumulator, while its start flit waits for the
  // last data flit to leave. The start flit's fields stay in the input
  // buffer, which can rewrite them from the third cycle after the head has
  // left the vector. So the last chunk goes ahead of its start flit only
  // when every flit before that start flit has left by the end of the cycle,
  // and the start flit follows within two cycles. The next vector can start
  // meanwhile. The room test allows for the last vector's unfilled flit,
  // which is charged at the take
  assign flits_leaving = !start_behind && totals_ready
    && ((emitted == entry_total) || ((emitted + 4'd1 == entry_total) && (written == data_total)));
  assign room = (space >= 6'(B + 5));
  assign vector_start = head_valid && !active && !start_behind && room;
  assign chunk_accept = active && head_valid && ({1'b0, next_count} <= space)
    && !(start_due && !flits_leaving && (chunk == CHUNK_BITS'(CHUNK_COUNT - 1)));
  assign accept = vector_start || chunk_accept;
  assign accept_chunk = vector_start ? '0 : chunk;
  assign accept_part = (CHUNKS == 2) ? accept_chunk[0] : 1'b0;
  assign head_take = accept && ((CHUNKS == 1) || accept_part);
  assign start_valid = (vector_start || start_due) && engine_done && builder_idle;

  // start flits due: the oldest vector's, and one behind it
  always_ff @(posedge clk) begin
    if (rst) begin
      start_due <= 1'b0;
      start_behind <= 1'b0;
      vector_tag <= 1'b0;
      emit_tag <= 1'b0;
    end else begin
      if (start_valid) begin
        start_due <= start_behind || (start_due && vector_start);
        start_behind <= 1'b0;
      end else begin
        start_due <= start_due || vector_start;
        start_behind <= start_behind || (start_due && vector_start);
      end
      if (vector_start) begin
        vector_tag <= !vector_tag;
      end
      if (start_valid) begin
        emit_tag <= !emit_tag;
      end
    end
  end

  // each chunk carries its vector's tag down the pipeline
  assign chunk_tag = vector_start ? !vector_tag : vector_tag;

  // the first chunk of a new vector comes with its gap counts from the input
  // buffer; the gaps of each later chunk are counted a cycle ahead, those of
  // the second while the head waits and the rest from the vector's own copy
  // of the bitmap
  assign second_bits = chunk_slice(head_bitmap, 1);

  temari_port_prefix #(.WIDTH(B), .COUNT_BITS(STAGES)) u_second_gaps (
    .bits(~second_bits),
    .below(second_gaps)
  );

  always_comb begin
    later_bits = '0;
    for (int j = 1; j < CHUNK_COUNT - 1; j++) begin
      if (chunk == CHUNK_BITS'(j)) begin
        later_bits = chunk_slice(vector_bitmap, j + 1);
      end
    end
  end

  temari_port_prefix #(.WIDTH(B), .COUNT_BITS(STAGES)) u_later_gaps (
    .bits(~later_bits),
    .below(later_gaps)
  );

  // the take decision reaches only the clock gate, not the gap counts
  logic next_clk;

  temari_clock_gate u_next_gate (
    .clk(clk),
    .enable(!active || chunk_accept),
    .test_enable(test_enable),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_bits <= active ? later_bits : second_bits;
    next_gaps <= active ? later_gaps : second_gaps;
  end

  always_comb begin
    if (vector_start) begin
      chunk_count = head_plan[4:0];
      chunk_low = head_first_low;
      chunk_valid = chunk_slice(head_bitmap, 0);
      chunk_gaps = head_first_gaps;
    end else begin
      chunk_count = next_count;
      chunk_low = later_low;
      chunk_valid = next_bits;
      chunk_gaps = next_gaps;
    end
  end

  // start containers stay in the compacted chunk and are masked off at the
  // write, so the chunk is rotated to land its first data container at base.
  // Rotation and end position are formed for a new vector and for a later
  // chunk alike, and the take picks one
  function automatic logic [POSITION_BITS-1:0] position_less(input logic [POSITION_BITS-1:0] base,
                                                             input logic [2:0] low);
    if (base >= POSITION_BITS'(low)) begin
      return base - POSITION_BITS'(low);
    end
    return base + POSITION_BITS'(POSITIONS) - POSITION_BITS'(low);
  endfunction

  function automatic logic [POSITION_BITS-1:0] position_plus(input logic [POSITION_BITS-1:0] base,
                                                             input logic [4:0] count);
    logic [POSITION_BITS:0] sum;
    sum = {1'b0, base} + (POSITION_BITS+1)'(count);
    if (sum >= (POSITION_BITS+1)'(POSITIONS)) begin
      sum = sum - (POSITION_BITS+1)'(POSITIONS);
    end
    return POSITION_BITS'(sum);
  endfunction

  assign later_low = ((CHUNKS == 2) && (chunk == CHUNK_BITS'(1))) ? second_low : 3'd0;
  assign first_position = POSITION_BITS'(6 * next_base);
  assign chunk_amount = vector_start ? position_less(first_position, head_first_low)
                                     : position_less(write_position, later_low);
  assign end_position = vector_start ? position_plus(first_position, head_plan[4:0])
                                     : position_plus(write_position, next_count);

  always_comb begin
    following_count = '0;
    for (int j = 0; j < CHUNK_COUNT - 1; j++) begin
      if (accept_chunk == CHUNK_BITS'(j)) begin
        following_count = vector_start ? head_plan[5*(j+1) +: 5] : plan[j+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      chunk <= '0;
      write_position <= '0;
      next_count <= '0;
    end else if (accept) begin
      active <= (accept_chunk != CHUNK_BITS'(CHUNK_COUNT - 1));
      chunk <= accept_chunk + 1'b1;
      next_count <= following_count;
      write_position <= end_position;
    end
  end

  // the vector's data containers are summed by halves as it is taken
  always_comb begin
    head_half_sum[0] = '0;
    head_half_sum[1] = '0;
    for (int j = 0; j < CHUNK_COUNT; j++) begin
      head_half_sum[j / (CHUNK_COUNT / 2)] = head_half_sum[j / (CHUNK_COUNT / 2)] + 6'(head_plan[5*j +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    if (vector_start) begin
      vector_bitmap <= head_bitmap;
      second_low <= head_second_low;
      for (int j = 0; j < CHUNK_COUNT; j++) begin
        plan[j] <= head_plan[5*j +: 5];
      end
      half_sum <= head_half_sum;
    end
  end

  // the input buffer shows the fields of the vector whose start flit goes now
  always_ff @(posedge clk) begin
    if (start_valid) begin
      vector_seq <= head_seq;
      vector_open_count <= head_open_count;
    end
  end

  // flit totals: the sum a cycle after the take, the flit count a cycle
  // later into a holding register, and from there to the emitter once the
  // vector's start flit has gone
  assign plan_sum = half_sum[0] + half_sum[1];

  // data flits of the vector and the fill of its last one, by table
  function automatic logic [6:0] data_shape(input logic [5:0] total);
    logic [6:0] shape;
    shape = {4'd0, 3'd6};
    for (int v = 1; v < 64; v++) begin
      if (total == 6'(v)) begin
        shape = {4'((v + 5) / 6), 3'(v - 6 * ((v - 1) / 6))};
      end
    end
    return shape;
  endfunction

  assign {entry_sum, last_fill_next} = data_shape(data_sum);
  assign totals_own = due_ready && (!start_due || start_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      totals_wait <= '0;
      totals_ready <= 1'b1;
      entry_total <= '0;
      due_ready <= 1'b0;
      pad <= '0;
      base_step <= 1'b0;
      next_base <= '0;
    end else begin
      if (vector_start) begin
        totals_wait <= 2'd2;
      end else if (totals_wait != 2'd0) begin
        totals_wait <= totals_wait - 2'd1;
      end
      if (totals_wait == 2'd1) begin
        due_ready <= 1'b1;
        pad <= 3'd6 - last_fill_next;
      end else if (totals_own) begin
        due_ready <= 1'b0;
      end
      if (totals_own) begin
        totals_ready <= 1'b1;
        entry_total <= due_entries;
      end else if (start_valid) begin
        totals_ready <= 1'b0;
      end
      base_step <= (totals_wait == 2'd1);
      if (base_step) begin
        next_base <= entry_after(next_base, due_entries);
      end
    end
  end

  // the figures load only with the flags above, so they need no reset
  always_ff @(posedge clk) begin
    if (totals_wait == 2'd2) begin
      data_sum <= plan_sum;
    end
    if (totals_wait == 2'd1) begin
      due_total <= data_sum;
      due_entries <= entry_sum;
      due_fill <= last_fill_next;
    end
    if (totals_own) begin
      data_total <= due_total;
      last_fill <= due_fill;
    end
  end

  // room in the accumulator, counted ahead at the take; the sums are formed
  // from registers and picked by the late take and emit decisions. A new
  // vector also charges the unfilled part of the last vector's last flit
  assign space_start = space - 6'(pad) - 6'(head_plan[4:0]);
  assign space_taken = space - 6'(next_count);
  assign space_taken_emitted = space_taken + 6'd6;
  assign space_emitted = space + 6'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 6'(POSITIONS);
    end else if (vector_start) begin
      space <= emit ? space_start + 6'd6 : space_start;
    end else if (chunk_accept) begin
      space <= emit ? space_taken_emitted : space_taken;
    end else if (emit) begin
      space <= space_emitted;
    end
  end

  // take stage
  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid <= 1'b0;
      select_valid <= 1'b0;
      pack_valid <= 1'b0;
    end else begin
      take_valid <= accept;
      select_valid <= take_valid;
      pack_valid <= select_valid;
    end
  end

  // pipeline registers load every cycle; the valid bits qualify them
  always_ff @(posedge clk) begin
    take_tag <= chunk_tag;
    take_entry <= head_entry;
    take_bits <= chunk_valid;
    take_gaps <= chunk_gaps;
    take_amount <= chunk_amount;
    take_low <= chunk_low;
    take_count <= chunk_count;
  end

  // select stage: the taken beat is read from the buffer a cycle after the take
  assign read_entry = take_entry;

  temari_port_compact_select #(.WIDTH(B)) u_compact_select (
    .valid(take_bits),
    .gaps(take_gaps),
    .select(take_select)
  );

  if (CHUNKS == 2) begin : g_two_chunks
    logic take_part;
    always_ff @(posedge clk) begin
      take_part <= accept_part;
    end
    always_comb begin
      take_data = '0;
      if (take_part) begin
        take_data[SECOND_WIDTH*32-1:0] = read_data[B*32 +: SECOND_WIDTH*32];
      end else begin
        take_data = read_data[B*32-1:0];
      end
    end
  end else begin : g_one_chunk
    assign take_data = read_data[B*32-1:0];
  end

  always_ff @(posedge clk) begin
    select_tag <= take_tag;
    select_data <= take_data;
    select_pattern <= take_select;
    select_amount <= take_amount;
    select_low <= take_low;
    select_count <= take_count;
  end

  // compaction stage
  temari_port_compact #(.WIDTH(B)) u_compact (
    .data_in(select_data),
    .select(select_pattern),
    .data_out(compacted)
  );

  always_ff @(posedge clk) begin
    pack_tag <= select_tag;
    pack_data <= compacted;
    pack_amount <= select_amount;
    pack_count <= select_count;
    for (int i = 0; i < B; i++) begin
      pack_window[i] <= (5'(i) >= 5'(select_low)) && (5'(i) < 5'(select_low) + select_count);
    end
  end

  // rotation onto the accumulator positions
  always_comb begin
    spread = '0;
    spread[B*32-1:0] = pack_data;
  end

  temari_port_rotate #(.POSITIONS(POSITIONS), .ELEMENT_BITS(32)) u_rotate_data (
    .data_in(spread),
    .amount(pack_amount),
    .data_out(rotated)
  );

  temari_port_rotate #(.POSITIONS(POSITIONS), .ELEMENT_BITS(1)) u_rotate_window (
    .data_in(POSITIONS'(pack_window)),
    .amount(pack_amount),
    .data_out(write_enable)
  );

  for (genvar p = 0; p < POSITIONS; p++) begin : g_position
    always_ff @(posedge clk) begin
      if (pack_valid && write_enable[p]) begin
        accumulator[p] <= rotated[p*32 +: 32];
      end
    end
  end

  // emitter: one data flit per cycle once its six containers are in, or the
  // vector's last containers
  assign emit = totals_ready && (emitted != entry_total)
    && ((7'(written) >= threshold) || (written == data_total));
  // slots of the next data flit that carry containers: the last flit keeps
  // its last_fill slots and every other flit all six; the mask settles
  // from registers ahead of the accumulator read that it gates

  function automatic logic [5:0] fill_mask(input logic [2:0] fill);
    logic [5:0] mask;
    for (int j = 0; j < 6; j++) begin
      mask[j] = (3'(j) < fill);
    end
    return mask;
  endfunction

  assign slot_keep = (emitted + 4'd1 == entry_total) ? fill_mask(last_fill) : '1;

  always_comb begin
    for (int j = 0; j < 6; j++) begin
      if (slot_keep[j]) begin
        data_slots[32*j +: 32] = accumulator[6 * int'(head_slot) + j];
      end else begin
        data_slots[32*j +: 32] = '0;
      end
    end
  end

  assign data_valid = emit;
  assign data_seq = vector_seq;
  assign data_index = emitted + 4'd1;
  assign data_open_count = vector_open_count;

  // containers written for the emitting vector, and those written ahead of
  // its start flit for the vector behind it
  assign pack_own = pack_valid && ((pack_tag != emit_tag) == start_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      emitted <= '0;
      threshold <= 7'd6;
      written <= '0;
      written_ahead <= '0;
    end else begin
      if (start_valid) begin
        emitted <= '0;
        threshold <= 7'd6;
      end else if (emit) begin
        emitted <= emitted + 4'd1;
        threshold <= threshold + 7'd6;
      end
      if (emit) begin
        head_slot <= (head_slot == ENTRY_BITS'(ENTRIES - 1)) ? '0 : head_slot + 1'b1;
      end
      written <= (start_valid ? written_ahead : written) + (pack_own ? 6'(pack_count) : 6'd0);
      if (start_valid) begin
        written_ahead <= '0;
      end else if (pack_valid && !pack_own) begin
        written_ahead <= written_ahead + 6'(pack_count);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) accept |-> (head_beat == 2'(accept_chunk / CHUNK_BITS'(CHUNKS))));
  assert property (@(posedge clk) disable iff (rst) !(start_valid && emit));
  // a chunk in the take stage with the emitting vector's tag can also be the
  // first of the vector behind the one whose start flit goes now
  assert property (@(posedge clk) disable iff (rst) start_valid |-> !(take_valid && take_tag == emit_tag && take_count != '0 && !start_behind)
    && !(select_valid && select_tag == emit_tag && select_count != '0)
    && !(pack_valid && pack_tag == emit_tag && pack_count != '0));
  assert property (@(posedge clk) disable iff (rst) vector_start |-> (totals_wait == 2'd0) && !base_step && (!due_ready || start_due));
  assert property (@(posedge clk) disable iff (rst) emit |-> !totals_own && !start_valid);
  assert property (@(posedge clk) disable iff (rst) (totals_wait == 2'd1) |-> !due_ready);
  assert property (@(posedge clk) disable iff (rst) vector_start && engine_done && !start_due |-> (next_base == head_slot));
  assert property (@(posedge clk) disable iff (rst) start_behind |-> start_due && active);
  assert property (@(posedge clk) disable iff (rst) start_due && !active |-> totals_ready && (emitted == entry_total));
  assert property (@(posedge clk) disable iff (rst) start_due && !active && !start_valid |=> start_valid);
  assert property (@(posedge clk) disable iff (rst) start_behind |-> !(pack_valid && (pack_tag == emit_tag)));
  assert property (@(posedge clk) disable iff (rst) vector_start |-> ({1'b0, space} >= 7'(pad) + 7'(head_plan[4:0])));
  assert property (@(posedge clk) disable iff (rst) !(written_ahead != '0 && !start_due));

endmodule
