module temari_egress_control #(
  parameter int CAPACITY = 4
) (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        restart,

  input  logic        complete_current,
  input  logic        complete_next,
  input  logic [7:0]  profile_current,
  input  logic [7:0]  profile_next,
  input  logic        map_busy,
  input  logic        leave,
  input  logic [7:0]  seen_next [4],
  input  logic [3:0]  seen_valid,
  input  logic [15:0] head_timeout,

  output logic [7:0]  read_seq,
  output logic        go,
  output logic [1:0]  read_bank_if_leave,
  output logic [1:0]  read_bank_if_stay,
  output logic [5:0]  read_address_next,
  output logic        expired,
  output logic        expired_next,
  output logic        candidate_read,
  output logic [6:0]  candidate,
  output logic [7:0]  candidate_profile,
  output logic [7:0]  head
);

  logic       holding;
  logic       holding_next;
  logic       candidate_ready;
  logic [2:0] in_flight;
  logic [2:0] in_flight_next;
  logic [2:0] stale;

  // the candidate is the entry that go will read next; its bitmap and
  // default word are read one cycle ahead and held until go takes them
  assign candidate = read_seq[6:0] + 7'(go);
  assign candidate_ready = go ? (complete_next || expired_next) : (complete_current || expired);
  assign candidate_profile = go ? profile_next : profile_current;
  assign candidate_read = candidate_ready && (go || !holding) && !map_busy;

  // a candidate that waits across a ring access to the default map is read
  // again, so that it takes the word that the ring wrote
  assign holding_next = candidate_read || (holding && !go && !map_busy);

  // vectors between go and the pins; out_ready reaches only these flops,
  // through the last gate before each of them
  logic       room_if_leave;
  logic       room_if_stay;
  logic       go_if_leave;
  logic       go_if_stay;
  logic       go_next;
  logic [7:0] read_seq_next;
  logic [7:0] head_plus_one;

  assign in_flight_next = in_flight + 3'(go) - 3'(leave);
  assign room_if_leave = (in_flight + 3'(go)) <= 3'(CAPACITY);
  assign room_if_stay = (in_flight + 3'(go)) < 3'(CAPACITY);
  assign go_if_leave = holding_next && room_if_leave;
  assign go_if_stay = holding_next && room_if_stay;
  assign go_next = leave ? go_if_leave : go_if_stay;
  assign read_seq_next = read_seq + 8'(go);
  assign head_plus_one = head + 8'd1;

  // both outcomes of the next read go to the copies beside each half's
  // writers, which pick one by a registered leave, so that out_ready reaches
  // them through one gate
  assign read_bank_if_leave[0] = go_if_leave && !read_seq_next[0];
  assign read_bank_if_leave[1] = go_if_leave && read_seq_next[0];
  assign read_bank_if_stay[0] = go_if_stay && !read_seq_next[0];
  assign read_bank_if_stay[1] = go_if_stay && read_seq_next[0];
  assign read_address_next = read_seq_next[6:1];

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      read_seq <= 8'd0;
      head <= 8'd0;
      holding <= 1'b0;
      go <= 1'b0;
    end else begin
      read_seq <= read_seq_next;
      if (leave && (stale == 3'd0)) begin
        head <= head_plus_one;
      end
      holding <= holding_next;
      go <= go_next;
    end
  end

  // A restart keeps the vectors already read, including one read in the
  // restart cycle, and they leave ahead of the new window. They are counted
  // as stale so that their leaving does not move the new window's head.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_flight <= 3'd0;
      stale <= 3'd0;
    end else begin
      in_flight <= in_flight_next;
      if (restart) begin
        stale <= in_flight_next;
      end else if (leave && (stale != 3'd0)) begin
        stale <= stale - 3'd1;
      end
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) stale <= in_flight);
  assert property (@(posedge core_clk) disable iff (core_rst) in_flight <= 3'(CAPACITY));

  // head timer: a valid report n counts when 1 <= (n - head) mod 256 <= 128.
  // The reports are registered, then weighed against the head, and a
  // weighing made in a cycle in which the head moves is dropped.
  logic [7:0] seen_held [4];
  logic [7:0] seen_distance [4];
  logic [3:0] seen_ok;
  logic       seen_later;
  logic [7:0] furthest;
  logic [7:0] furthest_distance;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      seen_ok <= 4'd0;
      for (int p = 0; p < 4; p++) begin
        seen_held[p] <= 8'd0;
        seen_distance[p] <= 8'd0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        logic [7:0] distance;
        distance = seen_next[p] - head;
        seen_held[p] <= seen_next[p];
        seen_distance[p] <= distance;
        seen_ok[p] <= seen_valid[p] && !leave && (distance != 8'd0) && (distance <= 8'd128);
      end
    end
  end

  assign seen_later = (seen_ok != 4'd0);

  always_comb begin
    furthest = head;
    furthest_distance = 8'd0;
    for (int p = 0; p < 4; p++) begin
      if (seen_ok[p] && (seen_distance[p] > furthest_distance)) begin
        furthest = seen_held[p];
        furthest_distance = seen_distance[p];
      end
    end
  end

  // elapsed counts the running cycles including the current one, so the
  // head expires in the cycle in which it reaches the timeout; the furthest
  // report is taken when the timer starts
  logic        running;
  logic        expire;
  logic [15:0] elapsed;
  logic [7:0]  limit;
  logic [7:0]  read_seq_plus_one;

  assign running = (head == read_seq) && !complete_current && !expired && seen_later;
  assign expire = running && (elapsed >= head_timeout);
  assign read_seq_plus_one = read_seq + 8'd1;

  // every entry from the head up to the one before limit leaves as lost
  // unless it is complete, one per cycle; expired marks the entry at
  // read_seq and expired_next the one after it. The timer only runs while
  // head equals read_seq, so clearing it when read_seq moves also clears it
  // for every move of the head.
  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      elapsed <= 16'd1;
      limit <= 8'd0;
      expired <= 1'b0;
    end else begin
      if (go) begin
        elapsed <= 16'd1;
      end else if (running && (elapsed != 16'hffff)) begin
        elapsed <= elapsed + 16'd1;
      end
      if (running && (elapsed == 16'd1)) begin
        limit <= furthest;
      end
      if (go) begin
        expired <= expired && (read_seq_plus_one != limit);
      end else if (expire) begin
        expired <= 1'b1;
      end
    end
  end

  assign expired_next = expired && (read_seq_plus_one != limit);

endmodule
