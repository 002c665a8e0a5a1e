module temari_up_station #(
  parameter bit WEST = 1'b1,
  parameter int CREDITS = 2,
  parameter int FLUSH_CYCLES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         up_valid,
  output logic         up_ready,
  input  logic [1:0]   up_beat,
  input  logic [7:0]   up_seq,
  input  logic [7:0]   up_profile,
  input  logic [63:0]  up_bitmap,
  input  logic [511:0] up_data,
  input  logic         up_last,
  input  logic         up_err,

  input  logic [7:0]   read_seq,
  input  logic [7:0]   head,
  input  logic         late_allowed,
  output logic         beat_late,

  output logic [7:0]   own_target,
  output logic [5:0]   own_address,
  output logic [255:0] own_data,
  input  logic         own_win,

  output logic [7:0]   cross_target,
  output logic [5:0]   cross_address,
  output logic [255:0] cross_data,
  input  logic         cross_taken,
  input  logic         cross_done,

  output logic         message_valid,
  output logic         message_completion,
  output logic [7:0]   message_seq,
  output logic [7:0]   message_profile,
  output logic [63:0]  message_bitmap,
  output logic         message_err,
  input  logic         message_credit
);

  typedef struct packed {
    logic [1:0]   beat;
    logic [7:0]   seq;
    logic [7:0]   profile;
    logic [63:0]  bitmap;
    logic [511:0] data;
    logic         last;
    logic         err;
  } beat_t;

  // input buffer; its clock gates see only the push, so the arbitration
  // result reaches the read pointer alone
  beat_t      incoming;
  beat_t      slot [2];
  beat_t      current;
  logic [1:0] count;
  logic       write_pointer;
  logic       read_pointer;
  logic [4:0] flush_count;
  logic       push;
  logic       pop;

  assign push = up_valid && up_ready && (flush_count == 5'd0);

  always_comb begin
    incoming.beat = up_beat;
    incoming.seq = up_seq;
    incoming.profile = up_profile;
    incoming.bitmap = up_bitmap;
    incoming.data = up_data;
    incoming.last = up_last;
    incoming.err = up_err;
  end

  // The words that hold a valid container and the epoch check against the
  // next entry to read and the released head are found from the stored
  // beats, so that the port's pins reach the slots through wire alone. The
  // check follows the head while a beat waits; it only turns a beat late
  // whose entry has left meanwhile.
  logic [1:0] slot_words [2];
  logic [1:0] slot_late;
  logic [1:0] current_words;
  logic       current_late;

  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic  gated_clk;
    beat_t stored;

    temari_clock_gate u_gate (
      .clk(core_clk),
      .enable(push && (write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= incoming;
    end

    assign slot[i] = stored;
    assign slot_words[i][0] = |stored.bitmap[16*stored.beat +: 8];
    assign slot_words[i][1] = |stored.bitmap[16*stored.beat+8 +: 8];
    assign slot_late[i] = (8'(stored.seq - read_seq) >= 8'd128) || (8'(stored.seq - head) >= 8'd128);
  end

  assign current = slot[read_pointer];
  assign current_words = slot_words[read_pointer];
  assign current_late = slot_late[read_pointer];

  // word issue for the beat at the head
  logic [1:0]   done_words;
  logic         header_sent;
  logic         current_valid;
  logic [1:0]   open_words;
  logic         word_select;
  logic         own_path;
  logic         own_room;
  logic         own_granted;
  logic [1:0]   own_held_next;
  logic         cross_valid;
  logic         path_free;
  logic         issue;
  logic [1:0]   issued_words;
  logic         words_finished;
  logic         load_own;
  logic         load_cross;
  logic [7:0]   issue_target;

  assign current_valid = (count != 2'd0);
  assign open_words = current_words & ~done_words;
  assign word_select = !open_words[0];
  assign own_path = current.beat[1] ^ WEST;
  assign path_free = own_path ? own_room : (!cross_valid || cross_taken);
  assign issue = current_valid && !current_late && (open_words != 2'b00) && path_free;
  assign issued_words = issue ? (word_select ? 2'b10 : 2'b01) : 2'b00;
  assign words_finished = ((open_words & ~issued_words) == 2'b00);
  assign load_own = issue && own_path;
  assign load_cross = issue && !own_path;

  // macro 2b+w of bank seq[0]; target bit 4*bank + pair within the half
  assign issue_target = 8'd1 << {current.seq[0], current.beat[0], word_select};

  // entry messages and completion ordering
  logic       completion_valid;
  logic [7:0] completion_seq;
  logic       completion_err;
  logic [1:0] completion_own;
  logic [3:0] completion_cross;
  logic [1:0] credit;
  logic [3:0] outstanding;
  logic [3:0] outstanding_next;
  logic       needs_header;
  logic       needs_completion;
  logic       can_send;
  logic       completion_ready;
  logic       send_completion;
  logic       send_header;
  logic       pop_late;
  logic       pop_beat;

  assign outstanding_next = outstanding + 4'(load_cross) - 4'(cross_done);

  assign needs_header = current_valid && !current_late && (current.beat == 2'd0) && !header_sent;
  assign needs_completion = current.last && !current_late;
  assign can_send = (credit != 2'd0);
  assign completion_ready = completion_valid && (completion_own == 2'd0) && (completion_cross == 4'd0);
  assign send_completion = completion_ready && can_send;
  assign send_header = needs_header && can_send && !send_completion;

  assign pop_late = current_valid && current_late && late_allowed;
  assign pop_beat = current_valid && !current_late && words_finished
    && (!needs_header || send_header)
    && (!needs_completion || !completion_valid || send_completion);
  assign pop = pop_late || pop_beat;

  assign message_valid = send_completion || send_header;
  assign message_completion = send_completion;
  assign message_seq = send_completion ? completion_seq : current.seq;
  assign message_profile = current.profile;
  assign message_bitmap = current.bitmap;
  assign message_err = completion_err;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ready ignores this cycle's pop, so two slots cover the registered handshake
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      up_ready <= 1'b0;
    end else if (restart) begin
      up_ready <= 1'b1;
    end else begin
      up_ready <= ({1'b0, count} + 3'(push)) <= 3'd1;
    end
  end

  // beats still on the port's bus after a restart belong to the old window
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flush_count <= 5'd0;
    end else if (restart) begin
      flush_count <= 5'(FLUSH_CYCLES);
    end else if (flush_count != 5'd0) begin
      flush_count <= flush_count - 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart || pop) begin
      done_words <= 2'b00;
      header_sent <= 1'b0;
    end else begin
      done_words <= done_words | issued_words;
      header_sent <= header_sent || send_header;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      beat_late <= 1'b0;
    end else begin
      beat_late <= pop_late;
    end
  end

  // own half words; the write arbiter of this half stands at its hub, and
  // its grant returns through a flop in the queue
  temari_up_offer u_own_offer (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .restart(restart),
    .push(load_own),
    .push_target(issue_target),
    .push_address(current.seq[6:1]),
    .push_data(word_select ? current.data[511:256] : current.data[255:0]),
    .room(own_room),
    .held_next(own_held_next),
    .offer_target(own_target),
    .offer_address(own_address),
    .offer_data(own_data),
    .taken(own_win),
    .granted(own_granted)
  );

  // words for the other half
  logic cross_clk;

  temari_clock_gate u_cross_gate (
    .clk(core_clk),
    .enable(load_cross),
    .test_enable(scan_en),
    .gated_clk(cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_address <= current.seq[6:1];
    cross_data <= word_select ? current.data[511:256] : current.data[255:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      cross_valid <= 1'b0;
      cross_target <= 8'd0;
      outstanding <= 4'd0;
    end else begin
      cross_valid <= load_cross || (cross_valid && !cross_taken);
      if (load_cross) begin
        cross_target <= issue_target;
      end else if (cross_taken) begin
        cross_target <= 8'd0;
      end
      outstanding <= outstanding_next;
    end
  end

  // a completion waits until every earlier word is in its macro
  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      completion_valid <= 1'b0;
      completion_own <= 2'd0;
      completion_cross <= 4'd0;
    end else if (pop_beat && needs_completion) begin
      completion_valid <= 1'b1;
      completion_own <= own_held_next;
      completion_cross <= outstanding_next;
    end else if (send_completion) begin
      completion_valid <= 1'b0;
    end else begin
      if (own_granted && (completion_own != 2'd0)) begin
        completion_own <= completion_own - 2'd1;
      end
      if (cross_done && (completion_cross != 4'd0)) begin
        completion_cross <= completion_cross - 4'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop_beat && needs_completion) begin
      completion_seq <= current.seq;
      completion_err <= current.err;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      credit <= 2'(CREDITS);
    end else begin
      credit <= credit - 2'(message_valid) + 2'(message_credit);
    end
  end

endmodule
