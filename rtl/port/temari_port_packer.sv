module temari_port_packer #(
  parameter int B = 16,
  parameter int CHUNKS = (B >= 16) ? 1 : 2,
  parameter int STAGES = $clog2(B)
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  head_valid,
  input  logic [1:0]            head_beat,
  input  logic [2:0]            head_entry,
  input  logic [63:0]           head_bitmap,
  input  logic [7:0]            head_seq,
  input  logic [1:0]            head_open_count,
  input  logic [4*CHUNKS*5-1:0] head_plan,
  input  logic [2:0]            head_first_low,
  input  logic [2:0]            head_second_low,
  input  logic [STAGES*B-1:0]   head_first_gaps,
  output logic                  head_take,

  output logic [2:0]            read_entry,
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

  // vector and chunk sequencing
  logic                     active;
  logic [CHUNK_BITS-1:0]    chunk;
  logic                     engine_done;
  logic                     vector_start;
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
  logic [6:0]               plan_sum;
  logic [6:0]               data_sum;
  logic [5:0]               data_total;
  logic [3:0]               entry_total;
  logic [2:0]               last_fill;
  logic [3:0]               entry_sum;

  logic [5:0]               space;
  logic [5:0]               space_start;
  logic [5:0]               space_taken;
  logic [5:0]               space_taken_emitted;
  logic [5:0]               space_emitted;
  logic [POSITION_BITS-1:0] write_position;
  logic [POSITION_BITS-1:0] base_position;
  logic [POSITION_BITS:0]   position_sum;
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

  // chunk pipeline: take, buffer read and selects, compaction, rotation
  logic                     take_valid;
  logic [2:0]               take_entry;
  logic [B-1:0]             take_bits;
  logic [STAGES*B-1:0]      take_gaps;
  logic [POSITION_BITS-1:0] take_amount;
  logic [2:0]               take_low;
  logic [4:0]               take_count;
  logic [STAGES*B-1:0]      take_select;
  logic [B*32-1:0]          take_data;

  logic                     select_valid;
  logic [B*32-1:0]          select_data;
  logic [STAGES*B-1:0]      select_pattern;
  logic [POSITION_BITS-1:0] select_amount;
  logic [2:0]               select_low;
  logic [4:0]               select_count;
  logic [B*32-1:0]          compacted;

  logic                     pack_valid;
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
  logic [6:0]               threshold;
  logic                     emit;
  logic [2:0]               last_fill_next;
  logic [5:0]               last_keep;
  logic [5:0]               slot_keep;

  // a new vector waits until every data flit of the last one has gone, so
  // its start flit follows them and the accumulator holds one vector; the
  // flag lags a cycle, in which the builder still holds the last flit
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_done <= 1'b0;
    end else begin
      engine_done <= (totals_wait == 2'd0) && (emitted == entry_total) && !vector_start;
    end
  end

  assign vector_start = head_valid && !active && engine_done && builder_idle;
  assign chunk_accept = active && head_valid && ({1'b0, next_count} <= space);
  assign accept = vector_start || chunk_accept;
  assign accept_chunk = vector_start ? '0 : chunk;
  assign accept_part = (CHUNKS == 2) ? accept_chunk[0] : 1'b0;
  assign head_take = accept && ((CHUNKS == 1) || accept_part);
  assign start_valid = vector_start;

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

  always_ff @(posedge clk) begin
    if (!active) begin
      next_bits <= second_bits;
      next_gaps <= second_gaps;
    end else if (chunk_accept) begin
      next_bits <= later_bits;
      next_gaps <= later_gaps;
    end
  end

  always_comb begin
    if (vector_start) begin
      chunk_count = head_plan[4:0];
      chunk_low = head_first_low;
      chunk_valid = chunk_slice(head_bitmap, 0);
      chunk_gaps = head_first_gaps;
      base_position = POSITION_BITS'(6 * head_slot);
    end else begin
      chunk_count = next_count;
      chunk_low = ((CHUNKS == 2) && (chunk == CHUNK_BITS'(1))) ? second_low : 3'd0;
      chunk_valid = next_bits;
      chunk_gaps = next_gaps;
      base_position = write_position;
    end
  end

  // start containers stay in the compacted chunk and are masked off at the
  // write, so the chunk is rotated to land its first data container at base
  assign chunk_amount = (base_position >= POSITION_BITS'(chunk_low))
    ? base_position - POSITION_BITS'(chunk_low)
    : base_position + POSITION_BITS'(POSITIONS) - POSITION_BITS'(chunk_low);
  assign position_sum = {1'b0, base_position} + (POSITION_BITS+1)'(chunk_count);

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
      if (position_sum >= (POSITION_BITS+1)'(POSITIONS)) begin
        write_position <= POSITION_BITS'(position_sum - (POSITION_BITS+1)'(POSITIONS));
      end else begin
        write_position <= POSITION_BITS'(position_sum);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vector_start) begin
      vector_bitmap <= head_bitmap;
      vector_seq <= head_seq;
      vector_open_count <= head_open_count;
      second_low <= head_second_low;
      for (int j = 0; j < CHUNK_COUNT; j++) begin
        plan[j] <= head_plan[5*j +: 5];
      end
    end
  end

  // flit totals: the sum a cycle after the take, the flit count a cycle later
  always_comb begin
    plan_sum = '0;
    for (int j = 0; j < CHUNK_COUNT; j++) begin
      plan_sum = plan_sum + 7'(plan[j]);
    end
    entry_sum = '0;
    for (int t = 1; t <= 10; t++) begin
      if (data_sum > 7'(6 * (t - 1))) begin
        entry_sum = 4'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      totals_wait <= '0;
      data_sum <= '0;
      data_total <= '0;
      entry_total <= '0;
      last_fill <= '0;
    end else begin
      if (vector_start) begin
        totals_wait <= 2'd2;
      end else if (totals_wait != 2'd0) begin
        totals_wait <= totals_wait - 2'd1;
      end
      if (totals_wait == 2'd2) begin
        data_sum <= plan_sum;
      end
      if (totals_wait == 2'd1) begin
        data_total <= data_sum[5:0];
        entry_total <= entry_sum;
        last_fill <= last_fill_next;
      end
    end
  end

  // room in the accumulator, counted ahead at the take; the sums are formed
  // from registers and picked by the late take and emit decisions
  assign space_start = 6'(POSITIONS) - 6'(head_plan[4:0]);
  assign space_taken = space - 6'(next_count);
  assign space_taken_emitted = space_taken + 6'd6;
  assign space_emitted = space + 6'd6;

  always_ff @(posedge clk) begin
    if (rst) begin
      space <= 6'(POSITIONS);
    end else if (vector_start) begin
      space <= space_start;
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
  assign emit = (totals_wait == 2'd0) && (emitted != entry_total)
    && ((7'(written) >= threshold) || (written == data_total));
  // slots of the next data flit that carry containers, a register so that
  // the flit count stays out of the path to the crc: the last flit keeps
  // its last_fill slots and every other flit all six
  assign last_fill_next = 3'(data_sum - 7'd6 * 7'(entry_sum) + 7'd6);

  function automatic logic [5:0] fill_mask(input logic [2:0] fill);
    logic [5:0] mask;
    for (int j = 0; j < 6; j++) begin
      mask[j] = (3'(j) < fill);
    end
    return mask;
  endfunction

  assign last_keep = fill_mask((totals_wait == 2'd1) ? last_fill_next : last_fill);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_keep <= '1;
    end else if (totals_wait == 2'd1) begin
      slot_keep <= (entry_sum == 4'd1) ? last_keep : '1;
    end else if (emit) begin
      slot_keep <= (emitted + 4'd2 == entry_total) ? last_keep : '1;
    end
  end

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

  always_ff @(posedge clk) begin
    if (rst) begin
      head_slot <= '0;
      emitted <= '0;
      threshold <= 7'd6;
      written <= '0;
    end else begin
      if (vector_start) begin
        emitted <= '0;
        threshold <= 7'd6;
      end else if (emit) begin
        emitted <= emitted + 4'd1;
        threshold <= threshold + 7'd6;
      end
      if (emit) begin
        head_slot <= (head_slot == ENTRY_BITS'(ENTRIES - 1)) ? '0 : head_slot + 1'b1;
      end
      written <= (vector_start ? 6'd0 : written) + (pack_valid ? 6'(pack_count) : 6'd0);
    end
  end

  assert property (@(posedge clk) disable iff (rst) accept |-> (head_beat == 2'(accept_chunk / CHUNK_BITS'(CHUNKS))));
  assert property (@(posedge clk) disable iff (rst) !(vector_start && emit));
  assert property (@(posedge clk) disable iff (rst) emit
    |-> (slot_keep == ((emitted == entry_total - 4'd1) ? fill_mask(last_fill) : 6'h3F)));
  assert property (@(posedge clk) disable iff (rst) vector_start |-> (!take_valid || take_count == '0)
    && (!select_valid || select_count == '0) && (!pack_valid || pack_count == '0));

endmodule
