module temari_entry_control (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        restart,

  input  logic [3:0]  message_valid,
  input  logic [3:0]  message_completion,
  input  logic [7:0]  message_seq [4],
  input  logic [7:0]  message_profile [4],
  input  logic [63:0] message_bitmap [4],
  input  logic [3:0]  message_err,
  output logic [3:0]  message_credit,

  input  logic [3:0]  station_late,
  output logic        late_allowed,
  output logic        event_beat_late,

  input  logic [7:0]  read_seq,
  input  logic        go,
  input  logic        expired,
  input  logic        expired_next,
  input  logic        candidate_read,
  input  logic [6:0]  candidate,
  output logic        complete_current,
  output logic        complete_next,
  output logic [7:0]  profile_current,
  output logic [7:0]  profile_next,
  output logic        error_current,
  output logic [63:0] stored_bitmap
);

  typedef struct packed {
    logic        completion;
    logic [7:0]  seq;
    logic [7:0]  profile;
    logic [63:0] bitmap;
    logic        err;
  } message_t;

  typedef struct packed {
    logic [1:0]  source;
    logic [7:0]  seq;
    logic [7:0]  profile;
    logic [63:0] bitmap;
  } header_t;

  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] grant;
    logic [1:0] index;
    logic       found;
    grant = 4'b0000;
    found = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      index = last + 2'(i);
      if (request[index] && !found) begin
        grant[index] = 1'b1;
        found = 1'b1;
      end
    end
    return grant;
  endfunction

  function automatic logic [1:0] grant_index(input logic [3:0] grant);
    logic [1:0] index;
    index = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (grant[i]) begin
        index = 2'(i);
      end
    end
    return index;
  endfunction

  // entry state
  logic [127:0] read_onehot;
  logic [127:0] complete;
  logic [127:0] profile_valid;
  logic [127:0] error;
  logic [127:0] epoch;
  logic [7:0]   profile [128];

  // message queues, one per station, head in slot 0
  message_t   head_message [4];
  logic [3:0] head_valid;
  logic [3:0] pop;

  for (genvar s = 0; s < 4; s++) begin : g_queue
    message_t   arriving;
    message_t   current;
    message_t   second;
    logic [1:0] count;
    logic       load_current;
    logic       load_second;
    logic       second_clk;

    always_comb begin
      arriving.completion = message_completion[s];
      arriving.seq = message_seq[s];
      arriving.profile = message_profile[s];
      arriving.bitmap = message_bitmap[s];
      arriving.err = message_err[s];
    end

    // the head slot follows the pop, so it keeps an enable rather than a
    // clock gate; the second slot may take a message that the head takes too
    assign load_current = (pop[s] && (count == 2'd2))
      || (message_valid[s] && ((count == 2'd0) || ((count == 2'd1) && pop[s])));
    assign load_second = message_valid[s] && (count != 2'd0);

    temari_clock_gate u_second_gate (
      .clk(core_clk),
      .enable(load_second),
      .test_enable(scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge core_clk) begin
      if (load_current) begin
        current <= (count == 2'd2) ? second : arriving;
      end
    end

    always_ff @(posedge second_clk) begin
      second <= arriving;
    end

    always_ff @(posedge core_clk) begin
      if (core_rst || restart) begin
        count <= 2'd0;
        message_credit[s] <= 1'b0;
      end else begin
        count <= count + 2'(message_valid[s]) - 2'(pop[s]);
        message_credit[s] <= pop[s];
      end
    end

    assign head_message[s] = current;
    assign head_valid[s] = (count != 2'd0);

    // a queue is sized by its station's credit
    assert property (@(posedge core_clk) disable iff (core_rst) !(message_valid[s] && (count == 2'd2)));
  end

  // read entry in the next cycle, for checks that are registered ahead
  logic [6:0] read_entry_next;

  assign read_entry_next = read_seq[6:0] + 7'(go);

  // selection: one header of each parity into its commit slot, and every
  // completion whose header has left the commit slots
  header_t    even_header;
  header_t    odd_header;
  logic       even_valid;
  logic       even_accepted;
  logic       even_late;
  logic       even_write;
  logic       even_stored;
  logic       odd_late;
  logic       odd_write;
  logic       ram_read;
  logic [3:0] completion_apply;
  logic [3:0] completion_late;
  logic       odd_valid;
  logic       even_done;
  logic       odd_done;
  logic [1:0] even_last;
  logic [1:0] odd_last;
  logic [3:0] even_request;
  logic [3:0] odd_request;
  logic [3:0] even_grant;
  logic [3:0] odd_grant;
  logic [3:0] header_pending;
  logic [3:0] completion_move;

  for (genvar s = 0; s < 4; s++) begin : g_select
    assign header_pending[s] = (even_valid && (even_header.source == 2'(s)))
      || (odd_valid && (odd_header.source == 2'(s)));
    assign even_request[s] = head_valid[s] && !head_message[s].completion && !head_message[s].seq[0];
    assign odd_request[s] = head_valid[s] && !head_message[s].completion && head_message[s].seq[0];
    assign completion_move[s] = late_allowed && head_valid[s] && head_message[s].completion && !header_pending[s];
    assign pop[s] = even_grant[s] || odd_grant[s] || completion_move[s];
  end

  assign even_grant = (late_allowed && !even_valid) ? round_robin(even_request, even_last) : 4'b0000;
  assign odd_grant = (late_allowed && !odd_valid) ? round_robin(odd_request, odd_last) : 4'b0000;

  header_t even_chosen;
  header_t odd_chosen;

  always_comb begin
    even_chosen.source = grant_index(even_grant);
    even_chosen.seq = head_message[grant_index(even_grant)].seq;
    even_chosen.profile = head_message[grant_index(even_grant)].profile;
    even_chosen.bitmap = head_message[grant_index(even_grant)].bitmap;
    odd_chosen.source = grant_index(odd_grant);
    odd_chosen.seq = head_message[grant_index(odd_grant)].seq;
    odd_chosen.profile = head_message[grant_index(odd_grant)].profile;
    odd_chosen.bitmap = head_message[grant_index(odd_grant)].bitmap;
  end

  // a header in a commit slot is behind the window or at the head as seen
  // from the next cycle's read position; both flags follow read_seq while
  // the header waits
  logic even_behind;
  logic even_at_head;
  logic even_at_next;
  logic odd_behind;
  logic odd_at_head;
  logic odd_at_next;

  // the flags of every queue head and of both slots are found side by side,
  // and the grants pick among them
  logic [5:0] behind_next;
  logic [5:0] at_head_next;
  logic [5:0] at_next_next;
  logic [7:0] check_seq [6];

  for (genvar s = 0; s < 4; s++) begin : g_check_head
    assign check_seq[s] = head_message[s].seq;
  end

  assign check_seq[4] = even_header.seq;
  assign check_seq[5] = odd_header.seq;

  for (genvar i = 0; i < 6; i++) begin : g_check
    logic [7:0] distance;

    assign distance = check_seq[i] - read_seq;
    assign behind_next[i] = go ? ((distance == 8'd0) || (distance > 8'd128)) : (distance >= 8'd128);
    assign at_head_next[i] = go ? (distance == 8'd1) : (distance == 8'd0);
    assign at_next_next[i] = go ? (distance == 8'd2) : (distance == 8'd1);
  end

  always_ff @(posedge core_clk) begin
    even_behind <= (|(even_grant & behind_next[3:0])) || ((even_grant == 4'b0000) && behind_next[4]);
    even_at_head <= (|(even_grant & at_head_next[3:0])) || ((even_grant == 4'b0000) && at_head_next[4]);
    odd_behind <= (|(odd_grant & behind_next[3:0])) || ((odd_grant == 4'b0000) && behind_next[5]);
    odd_at_head <= (|(odd_grant & at_head_next[3:0])) || ((odd_grant == 4'b0000) && at_head_next[5]);
    even_at_next <= (|(even_grant & at_next_next[3:0])) || ((even_grant == 4'b0000) && at_next_next[4]);
    odd_at_next <= (|(odd_grant & at_next_next[3:0])) || ((odd_grant == 4'b0000) && at_next_next[5]);
  end

  logic even_clk;
  logic odd_clk;

  temari_clock_gate u_even_gate (
    .clk(core_clk),
    .enable(even_grant != 4'b0000),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  temari_clock_gate u_odd_gate (
    .clk(core_clk),
    .enable(odd_grant != 4'b0000),
    .test_enable(scan_en),
    .gated_clk(odd_clk)
  );

  always_ff @(posedge even_clk) begin
    even_header <= even_chosen;
  end

  always_ff @(posedge odd_clk) begin
    odd_header <= odd_chosen;
  end

  logic [3:0] commit_valid;
  logic [7:0] commit_seq [4];
  logic [3:0] commit_err;
  logic [3:0] commit_found;
  logic [3:0] commit_at_head;
  logic [3:0] commit_at_next;
  logic [3:0] select_found;

  // a completion must find its own header still in the entry; the lookup
  // is taken at selection, together with a release in that cycle
  for (genvar s = 0; s < 4; s++) begin : g_found
    logic [6:0] entry;

    assign entry = head_message[s].seq[6:0];
    assign select_found[s] = profile_valid[entry]
      && (epoch[entry] == head_message[s].seq[7])
      && !(go && read_onehot[entry]);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      even_valid <= 1'b0;
      even_accepted <= 1'b0;
      odd_valid <= 1'b0;
      even_last <= 2'd3;
      odd_last <= 2'd3;
      commit_valid <= 4'b0000;
    end else begin
      even_valid <= (even_grant != 4'b0000) || (even_valid && !even_done);
      even_accepted <= (even_grant == 4'b0000) && even_valid && !even_done && (even_accepted || even_write);
      odd_valid <= (odd_grant != 4'b0000) || (odd_valid && !odd_done);
      if (even_grant != 4'b0000) begin
        even_last <= grant_index(even_grant);
      end
      if (odd_grant != 4'b0000) begin
        odd_last <= grant_index(odd_grant);
      end
      commit_valid <= completion_move;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_commit_data
    always_ff @(posedge core_clk) begin
      if (completion_move[s]) begin
        commit_seq[s] <= head_message[s].seq;
        commit_err[s] <= head_message[s].err;
        commit_found[s] <= select_found[s];
        commit_at_head[s] <= (head_message[s].seq[6:0] == read_entry_next);
        commit_at_next[s] <= (head_message[s].seq[6:0] == 7'(read_entry_next + 7'd1));
      end
    end
  end

  // commit with the epoch check: a header must lie in the window, a
  // completion must have found its header, and an expired entry at read_seq
  // or just after it takes neither. An expired entry may be read for release
  // in the next cycle, and the lookups behind that read are a cycle old, so
  // the check covers both entries; expired stays high through the cycle of
  // the release.

  assign ram_read = candidate_read && !candidate[0];
  assign even_late = even_behind || (even_at_head && expired) || (even_at_next && expired_next);
  assign odd_late = odd_behind || (odd_at_head && expired) || (odd_at_next && expired_next);
  // an even header takes its entry flags in its first cycle here; its
  // bitmap may wait for a cycle in which the egress does not read the macro,
  // and its station's completion waits with it
  assign even_write = even_valid && !even_accepted && !even_late;
  assign even_stored = even_valid && (even_accepted || !even_late) && !ram_read;
  assign even_done = even_valid && ((!even_accepted && even_late) || !ram_read);
  assign odd_done = odd_valid;
  assign odd_write = odd_valid && !odd_late;

  for (genvar s = 0; s < 4; s++) begin : g_completion
    logic found;

    assign found = commit_found[s]
      && !(expired && commit_at_head[s])
      && !(expired_next && commit_at_next[s]);
    assign completion_apply[s] = commit_valid[s] && found;
    assign completion_late[s] = commit_valid[s] && !found;
  end

  // entry flags
  logic [127:0] header_hit;
  logic [127:0] completion_hit;
  logic [127:0] completion_error;
  logic [127:0] release_hit;

  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic [7:0] header_seq;
    logic [7:0] header_profile;

    assign header_seq = (e % 2 == 0) ? even_header.seq : odd_header.seq;
    assign header_profile = (e % 2 == 0) ? even_header.profile : odd_header.profile;
    assign header_hit[e] = ((e % 2 == 0) ? even_write : odd_write) && (header_seq[6:0] == 7'(e));
    assign release_hit[e] = go && read_onehot[e];

    always_comb begin
      completion_hit[e] = 1'b0;
      completion_error[e] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (completion_apply[s] && (commit_seq[s][6:0] == 7'(e))) begin
          completion_hit[e] = 1'b1;
          completion_error[e] = commit_err[s];
        end
      end
    end

    always_ff @(posedge core_clk) begin
      if (header_hit[e]) begin
        profile[e] <= header_profile;
        epoch[e] <= header_seq[7];
        error[e] <= 1'b0;
      end else if (completion_hit[e]) begin
        error[e] <= completion_error[e];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      complete <= '0;
      profile_valid <= '0;
    end else begin
      complete <= (complete & ~release_hit & ~header_hit) | completion_hit;
      profile_valid <= (profile_valid & ~release_hit) | header_hit;
    end
  end

  // lookups for the entry that the egress faces next cycle, and the one
  // after, through a one-hot copy of read_seq[6:0] that go has already moved
  logic [127:0] onehot [2];
  logic [127:0] next_onehot;
  logic [1:0]   complete_at;
  logic [7:0]   profile_at [2];
  logic         error_at;

  assign onehot[0] = read_onehot;
  assign onehot[1] = {read_onehot[126:0], read_onehot[127]};
  assign next_onehot = go ? onehot[1] : onehot[0];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      logic [127:0] position;
      position = (i == 0) ? next_onehot : {next_onehot[126:0], next_onehot[127]};
      complete_at[i] = |(complete & position);
      profile_at[i] = 8'd0;
      for (int e = 0; e < 128; e++) begin
        profile_at[i] = profile_at[i] | (profile[e] & {8{position[e] && profile_valid[e]}});
      end
    end
    error_at = |(error & next_onehot);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      read_onehot <= 128'd1;
      complete_current <= 1'b0;
      complete_next <= 1'b0;
      profile_current <= 8'd0;
      profile_next <= 8'd0;
      error_current <= 1'b0;
    end else begin
      read_onehot <= next_onehot;
      complete_current <= complete_at[0];
      complete_next <= complete_at[1];
      profile_current <= profile_at[0];
      profile_next <= profile_at[1];
      error_current <= error_at;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) read_onehot == (128'd1 << read_seq[6:0]));

  // even bitmaps in the macro, whose port the egress read takes first
  logic [63:0] ram_bitmap;

  temari_ram_128x64 u_bitmap (
    .clk(core_clk),
    .enable(ram_read || even_stored),
    .write(even_stored),
    .address(ram_read ? candidate : even_header.seq[6:0]),
    .write_data(even_header.bitmap),
    .read_data(ram_bitmap)
  );

  // odd bitmaps in flops; an odd candidate always shares read_seq[6:1]
  logic [63:0] odd_store [64];
  logic [63:0] odd_hold;

  for (genvar i = 0; i < 64; i++) begin : g_odd
    logic        gated_clk;
    logic [63:0] stored;

    temari_clock_gate u_gate (
      .clk(core_clk),
      .enable(odd_write && (odd_header.seq[6:1] == 6'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= odd_header.bitmap;
    end

    assign odd_store[i] = stored;
  end

  // the odd bitmap of next cycle's read_seq[6:1] is looked up a cycle ahead;
  // a complete candidate's bitmap was written at least two cycles earlier
  logic [63:0]  odd_lookup;
  logic [63:0]  odd_ahead;

  always_comb begin
    odd_lookup = 64'd0;
    for (int i = 0; i < 64; i++) begin
      odd_lookup = odd_lookup | (odd_store[i] & {64{next_onehot[2*i] || next_onehot[2*i+1]}});
    end
  end

  always_ff @(posedge core_clk) begin
    odd_ahead <= odd_lookup;
    if (candidate_read && candidate[0]) begin
      odd_hold <= odd_ahead;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) (candidate_read && candidate[0]) |-> (candidate[6:1] == read_seq[6:1]));

  // the macro's word is valid only in the cycle after the read, so it is
  // kept in flops while the candidate waits for go
  logic        ram_fresh;
  logic [63:0] ram_hold;
  logic [63:0] even_bitmap;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ram_fresh <= 1'b0;
    end else begin
      ram_fresh <= ram_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ram_fresh) begin
      ram_hold <= ram_bitmap;
    end
  end

  assign even_bitmap = ram_fresh ? ram_bitmap : ram_hold;
  assign stored_bitmap = read_seq[0] ? odd_hold : even_bitmap;

  // late beats, one event per cycle; new work waits while the backlog is long
  logic [9:0] late_events;
  logic [3:0] late_count;
  logic [3:0] late_new;
  logic [5:0] late_pending;

  always_comb begin
    late_count = 4'd0;
    for (int i = 0; i < 10; i++) begin
      late_count = late_count + 4'(late_events[i]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      late_events <= 10'd0;
      late_new <= 4'd0;
      late_pending <= 6'd0;
      late_allowed <= 1'b0;
      event_beat_late <= 1'b0;
    end else begin
      late_events <= {station_late, completion_late, even_valid && !even_accepted && even_late, odd_valid && odd_late};
      late_new <= late_count;
      late_pending <= late_pending + 6'(late_new) - 6'(late_pending != 6'd0);
      late_allowed <= (late_pending + 6'(late_new)) < 6'd16;
      event_beat_late <= (late_pending != 6'd0);
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) late_pending < 6'd56);

endmodule
