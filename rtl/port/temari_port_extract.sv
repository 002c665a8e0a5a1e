module temari_port_extract (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         link_open,

  input  logic         fifo_valid,
  input  logic [209:0] fifo_data,
  output logic         fifo_take,
  output logic [5:0]   left_gray,
  output logic         rxbuf_empty,

  output logic         command_valid,
  output logic [1:0]   command_kind,
  output logic [191:0] command_slots,
  output logic [7:0]   command_seq,
  output logic [7:0]   command_profile,
  output logic [383:0] command_hits,
  output logic [3:0]   command_covers,
  output logic [3:0]   command_beyond,
  input  logic         command_take,

  output logic         flit_discarded
);

  localparam logic [1:0] COMMAND_START = 2'd0;
  localparam logic [1:0] COMMAND_DATA = 2'd1;
  localparam logic [1:0] COMMAND_ABORT = 2'd2;
  localparam int BUFFER_DEPTH = 24;

  // receive buffer
  logic [4:0]   buffer_count;
  logic [4:0]   write_index;
  logic [4:0]   read_index;
  logic [BUFFER_DEPTH-1:0][209:0] buffer_word;
  logic [209:0] buffer_head;
  logic         rxbuf_valid;
  logic [255:0] rxbuf_data;
  logic         rxbuf_take;
  logic [5:0]   left_count;
  logic [5:0]   left_next;

  // flit register
  logic         flit_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         flit_consume;
  logic         flit_load;
  logic         flit_fresh;
  logic [3:0]   half_count [8];
  logic [3:0]   flit_halves [8];
  logic         hits_start;
  logic [7:0]   flit_seq;
  logic [7:0]   flit_info;
  logic [63:0]  flit_bitmap;
  logic [63:0]  count_bitmap;
  logic         is_start;
  logic         is_data;
  logic         follows;
  logic         command_free;

  // new command and skid register
  logic         issue;
  logic         command_load;
  logic [1:0]   issue_kind;
  logic [191:0] issue_slots;
  logic [383:0] issue_hits;
  logic [3:0]   issue_covers;
  logic [3:0]   issue_beyond;
  logic         skid_valid;
  logic [1:0]   skid_kind;
  logic [191:0] skid_slots;
  logic [7:0]   skid_seq;
  logic [7:0]   skid_profile;
  logic [383:0] skid_hits;
  logic [3:0]   skid_covers;
  logic [3:0]   skid_beyond;

  // current vector
  logic         active;
  logic [7:0]   current_seq;
  logic [3:0]   next_index;
  logic [6:0]   next_rank;
  logic [5:0]   remaining;
  logic [6:0]   beat_base [5];
  logic [7:0]   rank_offset [4];
  logic [63:0]  vector_bitmap;
  logic [3:0]   vector_ranks [64];
  logic [3:0]   bitmap_ranks [64];

  logic         issue_start;
  logic         issue_data;
  logic         issue_abort;

  // start flit figures
  logic [4:0]   beat_count [4];
  logic [2:0]   start_count;
  logic         start_more;
  logic [3:0]   start_rank_hot [16];
  logic         figures_pending;
  logic [4:0]   vector_beat_count [4];
  logic [2:0]   vector_start_count;
  logic [6:0]   count_base [5];
  logic [3:0]   start_covers;
  logic [3:0]   start_place [16];
  logic [383:0] start_hits;

  // data flit figures
  logic [2:0]   data_count;
  logic [6:0]   data_end;
  logic [383:0] data_hits;
  logic [3:0]   data_covers;
  logic [3:0]   data_beyond;

  // receive buffer; a flit's credit returns when the extractor takes it.
  // With the fifo's eight entries it holds the 32 flits of credit, so the
  // fifo never refuses a flit that the credit admitted
  assign fifo_take = fifo_valid && (buffer_count != 5'(BUFFER_DEPTH));
  assign rxbuf_valid = (buffer_count != 5'd0);

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [209:0] word;

    temari_clock_gate u_gate (
      .clk(clk),
      .enable(fifo_take && (write_index == 5'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= fifo_data;
    end

    assign buffer_word[entry] = word;
  end

  // the fifo carries the header's kind, sequence and profile or index fields
  // and slots 1 to 6; the count fields and the crc stay on rx_fclk
  assign buffer_head = buffer_word[read_index];
  assign rxbuf_data = {32'd0, buffer_head[209:18], 14'd0, buffer_head[17:0]};

  // gray-coded count of the flits that left, for the receive side's
  // finished count; it steps at most once a cycle
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      left_count[i] = ^(left_gray >> i);
    end
    left_next = left_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      write_index <= '0;
      read_index <= '0;
      left_gray <= '0;
    end else begin
      buffer_count <= buffer_count + 5'(fifo_take) - 5'(rxbuf_take);
      if (fifo_take) begin
        write_index <= (write_index == 5'(BUFFER_DEPTH - 1)) ? 5'd0 : write_index + 5'd1;
      end
      if (rxbuf_take) begin
        read_index <= (read_index == 5'(BUFFER_DEPTH - 1)) ? 5'd0 : read_index + 5'd1;
        left_gray <= left_next ^ (left_next >> 1);
      end
    end
  end

  // a skid register behind the command register lets a command issue in
  // every cycle; the issue waits only on the skid register's own flag, so the
  // expansion's take reaches the command register's enable and no further
  assign command_free = !skid_valid;
  assign flit_load = !flit_valid || flit_consume;
  assign rxbuf_take = rxbuf_valid && flit_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      flit_valid <= 1'b0;
      flit_fresh <= 1'b0;
    end else begin
      if (flit_load) begin
        flit_valid <= rxbuf_valid;
      end
      flit_fresh <= rxbuf_take;
    end
  end

  // the kind is decoded as the flit loads, with a copy of its own for the
  // wide choice of the command fields; slots 1 and 2 are read only from the
  // bitmap register, which serves the counts and ranks as well, to keep one
  // load off those bits of the buffer's read multiplexer
  always_ff @(posedge clk) begin
    if (flit_load) begin
      flit <= rxbuf_data;
      is_start <= (rxbuf_data[1:0] == temari_pkg::KIND_START);
      is_data <= (rxbuf_data[1:0] == temari_pkg::KIND_DATA);
      hits_start <= (rxbuf_data[1:0] == temari_pkg::KIND_START);
      count_bitmap <= rxbuf_data[95:32];
    end
  end

  // counts of each half beat of the flit register, a cycle behind it; a
  // start flit waits a cycle after it loads, while they are stale
  always_comb begin
    for (int h = 0; h < 8; h++) begin
      half_count[h] = '0;
      for (int i = 0; i < 8; i++) begin
        half_count[h] = half_count[h] + 4'(count_bitmap[8*h + i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    flit_halves <= half_count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rxbuf_empty <= 1'b1;
    end else begin
      rxbuf_empty <= !fifo_valid && !rxbuf_valid && !flit_valid;
    end
  end

  assign flit_seq = flit[9:2];
  assign flit_info = flit[17:10];
  assign flit_bitmap = count_bitmap;
  assign follows = active && (flit_seq == current_seq) && (flit_info == {4'd0, next_index});

  // extractor rules; a start flit that meets an incomplete vector first ends
  // it and is taken in the next cycle. out of open the buffer drains and the
  // current vector is dropped without a command
  always_comb begin
    issue_start = 1'b0;
    issue_data = 1'b0;
    issue_abort = 1'b0;
    flit_consume = 1'b0;
    flit_discarded = 1'b0;
    if (!link_open) begin
      flit_consume = 1'b1;
    end else if (flit_valid) begin
      if (is_start) begin
        issue_abort = active && command_free;
        issue_start = !active && command_free && !flit_fresh;
        flit_consume = issue_start;
      end else if (is_data) begin
        if (follows) begin
          issue_data = command_free && !figures_pending;
          flit_consume = issue_data;
        end else begin
          issue_abort = active && command_free && !figures_pending;
          flit_consume = !active || (command_free && !figures_pending);
          flit_discarded = flit_consume;
        end
      end else begin
        flit_consume = 1'b1;
      end
    end
  end

  // figures of a start flit; the vector has data flits when beat 0 holds
  // more than four containers or a later beat holds any
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      beat_count[b] = 5'(flit_halves[2*b]) + 5'(flit_halves[2*b+1]);
    end
    start_count = (beat_count[0] > 5'd4) ? 3'd4 : beat_count[0][2:0];
    start_more = (beat_count[0] > 5'd4) || (count_bitmap[63:16] != 48'd0);
  end

  // beat bases from the counts registered with the start flit, each its own sum
  for (genvar b = 0; b <= 4; b++) begin : g_count_base
    always_comb begin
      count_base[b] = '0;
      for (int c = 0; c < b; c++) begin
        count_base[b] = count_base[b] + 7'(vector_beat_count[c]);
      end
    end
  end

  // ranks of each position within its beat: beat 0 of the start flit for
  // its own slots, and every beat of the vector a cycle later for the data
  // flits. The start slots need only the first four ranks, so beat 0 counts
  // in saturating thermometer codes (bit j: more than j valid containers),
  // joined over doubling spans
  function automatic logic [3:0] code_join(input logic [3:0] lower, input logic [3:0] upper);
    logic [4:0] low_code;
    logic [4:0] high_code;
    logic [3:0] joined;
    low_code = {lower, 1'b1};
    high_code = {upper, 1'b1};
    for (int j = 1; j <= 4; j++) begin
      joined[j-1] = 1'b0;
      for (int m = 0; m <= j; m++) begin
        joined[j-1] = joined[j-1] | (low_code[m] & high_code[j-m]);
      end
    end
    return joined;
  endfunction

  logic [3:0] start_code [5][16];

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      start_code[0][x] = {3'd0, count_bitmap[x]};
    end
    for (int l = 0; l < 4; l++) begin
      for (int x = 0; x < 16; x++) begin
        if (((x >> l) & 1) == 1) begin
          start_code[l+1][x] = code_join(start_code[l][((x >> (l + 1)) << (l + 1)) + (1 << l) - 1], start_code[l][x]);
        end else begin
          start_code[l+1][x] = start_code[l][x];
        end
      end
    end
    start_rank_hot[0] = 4'b0001;
    for (int x = 1; x < 16; x++) begin
      start_rank_hot[x] = {start_code[4][x-1][2:0], 1'b1} & ~start_code[4][x-1];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_beat_ranks
    logic [63:0] below;
    temari_port_prefix #(.WIDTH(16), .COUNT_BITS(4)) u_ranks (
      .bits(vector_bitmap[16*b +: 16]),
      .below(below)
    );
    for (genvar x = 0; x < 16; x++) begin : g_position
      assign bitmap_ranks[16*b + x] = below[4*x +: 4];
    end
  end

  // beat b is complete with the start flit alone when beats 1 to b are empty
  for (genvar b = 0; b < 4; b++) begin : g_start_covers
    localparam logic [63:0] LATER_BEATS = ((64'd1 << (16 * b + 16)) - 64'd1) & ~64'hFFFF;
    assign start_covers[b] = (beat_count[0] <= 5'd4) && ((count_bitmap & LATER_BEATS) == 64'd0);
  end

  // start containers of beat 0 sit in slots 3 to 6 by rank, found a cycle
  // behind the flit register like the counts
  always_ff @(posedge clk) begin
    for (int x = 0; x < 16; x++) begin
      for (int k = 0; k < 4; k++) begin
        start_place[x][k] <= count_bitmap[x] && start_rank_hot[x][k];
      end
    end
  end

  always_comb begin
    start_hits = '0;
    for (int x = 0; x < 16; x++) begin
      for (int k = 2; k < 6; k++) begin
        start_hits[6*x + k] = start_place[x][k-2];
      end
    end
  end

  // figures of a data flit: slot k + 1 carries rank next_rank + k, which is
  // local rank rank_offset + k in beat b
  always_comb begin
    data_count = (remaining > 6'd6) ? 3'd6 : remaining[2:0];
    data_end = next_rank + 7'(data_count);
    for (int b = 0; b < 4; b++) begin
      for (int x = 0; x < 16; x++) begin
        for (int k = 0; k < 6; k++) begin
          data_hits[96*b + 6*x + k] = vector_bitmap[16*b + x] && (3'(k) < data_count)
            && (rank_offset[b] + 8'(k) == {4'd0, vector_ranks[16*b + x]});
        end
      end
      data_covers[b] = (data_end >= beat_base[b+1]);
      data_beyond[b] = (data_end > beat_base[b+1]);
    end
  end

  // current vector; the figures of a new vector settle in the cycle after
  // its start flit, in which a data flit waits whether it follows or not, to
  // keep the sequence compare off the buffer's take
  always_ff @(posedge clk) begin
    if (rst || !link_open) begin
      active <= 1'b0;
      figures_pending <= 1'b0;
    end else begin
      figures_pending <= issue_start;
      if (issue_abort) begin
        active <= 1'b0;
      end else if (issue_start) begin
        active <= start_more;
      end else if (issue_data) begin
        active <= (remaining > 6'd6);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_start) begin
      current_seq <= flit_seq;
      next_index <= 4'd1;
      vector_beat_count <= beat_count;
      vector_start_count <= start_count;
      vector_bitmap <= flit_bitmap;
    end else if (figures_pending) begin
      vector_ranks <= bitmap_ranks;
      next_rank <= 7'(vector_start_count);
      remaining <= 6'(7'(vector_beat_count[0]) + 7'(vector_beat_count[1]) + 7'(vector_beat_count[2])
        + 7'(vector_beat_count[3]) - 7'(vector_start_count));
      beat_base <= count_base;
      for (int b = 0; b < 4; b++) begin
        rank_offset[b] <= 8'(vector_start_count) - {1'b0, count_base[b]};
      end
    end else if (issue_data) begin
      next_index <= next_index + 4'd1;
      next_rank <= next_rank + 7'd6;
      remaining <= remaining - 6'(data_count);
      for (int b = 0; b < 4; b++) begin
        rank_offset[b] <= rank_offset[b] + 8'd6;
      end
    end
  end

  // fields of a new command
  assign issue = issue_start || issue_data || issue_abort;
  assign issue_slots = {flit[223:96], count_bitmap};

  always_comb begin
    if (issue_abort) begin
      issue_kind = COMMAND_ABORT;
    end else if (is_start) begin
      issue_kind = COMMAND_START;
    end else begin
      issue_kind = COMMAND_DATA;
    end
    if (hits_start) begin
      issue_hits = start_hits;
      issue_covers = start_covers;
      issue_beyond = '0;
    end else begin
      issue_hits = data_hits;
      issue_covers = data_covers;
      issue_beyond = data_beyond;
    end
  end

  // the command register loads as it empties or is taken, from the skid
  // register first; commands not yet taken are dropped with the vector
  assign command_load = !command_valid || command_take;

  always_ff @(posedge clk) begin
    if (rst || !link_open) begin
      command_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (command_load) begin
      command_valid <= skid_valid || issue;
      skid_valid <= 1'b0;
    end else if (issue) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      if (skid_valid) begin
        command_kind <= skid_kind;
        command_slots <= skid_slots;
        command_seq <= skid_seq;
        command_profile <= skid_profile;
        command_hits <= skid_hits;
        command_covers <= skid_covers;
        command_beyond <= skid_beyond;
      end else begin
        command_kind <= issue_kind;
        command_slots <= issue_slots;
        command_seq <= flit_seq;
        command_profile <= flit_info;
        command_hits <= issue_hits;
        command_covers <= issue_covers;
        command_beyond <= issue_beyond;
      end
    end
  end

  // the skid fields load whenever it is empty, so the late issue decision
  // sets only the valid flag and the kind
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_kind <= issue_kind;
      skid_slots <= issue_slots;
      skid_seq <= flit_seq;
      skid_profile <= flit_info;
      skid_hits <= issue_hits;
      skid_covers <= issue_covers;
      skid_beyond <= issue_beyond;
    end
  end

  assert property (@(posedge clk) disable iff (rst) issue |-> command_free);
  assert property (@(posedge clk) disable iff (rst) command_take |-> command_valid);
  assert property (@(posedge clk) disable iff (rst) figures_pending |-> !issue_data);

endmodule
