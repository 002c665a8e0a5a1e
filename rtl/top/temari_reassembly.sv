module temari_reassembly (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic [3:0]    up_valid,
  output logic [3:0]    up_ready,
  input  logic [1:0]    up_beat [4],
  input  logic [7:0]    up_seq [4],
  input  logic [7:0]    up_profile [4],
  input  logic [63:0]   up_bitmap [4],
  input  logic [511:0]  up_data [4],
  input  logic [3:0]    up_last,
  input  logic [3:0]    up_err,
  input  logic [7:0]    seen_next [4],
  input  logic [3:0]    seen_valid,
  input  logic          restart,
  input  logic [15:0]   head_timeout,

  input  logic          map_access_valid,
  input  logic          map_access_write,
  input  logic [7:0]    map_access_index,
  input  logic [63:0]   map_access_write_data,
  output logic          map_access_done,
  output logic [63:0]   map_access_read_data,
  output logic          init_done,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [2047:0] out_data,
  output logic [63:0]   out_bitmap,
  output logic [7:0]    out_profile,
  output logic          out_err,

  output logic [7:0]    head,
  output logic          event_vector_out,
  output logic          event_vector_lost,
  output logic          event_beat_late
);

  // the restart pulse is taken into one flop here, so the reassembly empties
  // one cycle after it; its fanout then starts at a register
  logic       restart_held;
  logic [7:0] read_seq;
  logic       go;
  logic       expired;
  logic       expired_next;
  logic       leave;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      restart_held <= 1'b0;
    end else begin
      restart_held <= restart;
    end
  end

  // up stations
  logic         late_allowed;
  logic [3:0]   station_late;
  logic [7:0]   own_target [4];
  logic [5:0]   own_address [4];
  logic [255:0] own_data [4];
  logic [3:0]   own_win;
  logic [7:0]   cross_target [4];
  logic [5:0]   cross_address [4];
  logic [255:0] cross_data [4];
  logic [3:0]   cross_taken;
  logic [3:0]   cross_done;
  logic [3:0]   message_valid;
  logic [3:0]   message_completion;
  logic [7:0]   message_seq [4];
  logic [7:0]   message_profile [4];
  logic [63:0]  message_bitmap [4];
  logic [3:0]   message_err;
  logic [3:0]   message_credit;

  for (genvar p = 0; p < 4; p++) begin : g_station
    // egress state seen by this station's epoch check, one cycle late; each
    // station has its own copy, so that no one register is pulled between
    // the four ports
    logic [7:0] read_copy;
    logic [7:0] head_copy;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        read_copy <= 8'd0;
        head_copy <= 8'd0;
      end else begin
        read_copy <= read_seq;
        head_copy <= head;
      end
    end

    temari_up_station #(
      .WEST(p < 2)
    ) u_station (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .restart(restart_held),
      .up_valid(up_valid[p]),
      .up_ready(up_ready[p]),
      .up_beat(up_beat[p]),
      .up_seq(up_seq[p]),
      .up_profile(up_profile[p]),
      .up_bitmap(up_bitmap[p]),
      .up_data(up_data[p]),
      .up_last(up_last[p]),
      .up_err(up_err[p]),
      .read_seq(read_copy),
      .head(head_copy),
      .late_allowed(late_allowed),
      .beat_late(station_late[p]),
      .own_target(own_target[p]),
      .own_address(own_address[p]),
      .own_data(own_data[p]),
      .own_win(own_win[p]),
      .cross_target(cross_target[p]),
      .cross_address(cross_address[p]),
      .cross_data(cross_data[p]),
      .cross_taken(cross_taken[p]),
      .cross_done(cross_done[p]),
      .message_valid(message_valid[p]),
      .message_completion(message_completion[p]),
      .message_seq(message_seq[p]),
      .message_profile(message_profile[p]),
      .message_bitmap(message_bitmap[p]),
      .message_err(message_err[p]),
      .message_credit(message_credit[p])
    );
  end

  // Each half's hub (g_hub) stands between its two stations. It holds the
  // write arbiter of the half's pairs with a copy of the egress read, the
  // arrival queue for words from the other half, and the merge of its own
  // stations' words bound for the other half. Words crossing the die and the
  // credits coming back pass registers in the middle (g_relay, g_return).
  logic [7:0]   bus_target [2];
  logic [5:0]   bus_address [2];
  logic [255:0] bus_data [2];
  logic [2:0]   grant [2];
  logic [2:0]   macro_select [2][8];
  logic [1:0]   read_bank [2];
  logic [5:0]   read_address [2];
  logic [1:0]   read_bank_if_leave;
  logic [1:0]   read_bank_if_stay;
  logic [5:0]   read_address_next;

  // indexed by the half that the words are bound for
  logic         launch [2];
  logic         launch_source [2];
  logic [7:0]   launch_target [2];
  logic [5:0]   launch_address [2];
  logic [255:0] launch_data [2];
  logic         arrive [2];
  logic         arrive_source [2];
  logic [7:0]   arrive_target [2];
  logic [5:0]   arrive_address [2];
  logic [255:0] arrive_data [2];
  logic         credit_return [2];
  logic [1:0]   done_return [2];
  logic         credit_relayed [2];
  logic [1:0]   done_relayed [2];

  for (genvar h = 0; h < 2; h++) begin : g_hub
    localparam int LOCAL = 2 * h;
    localparam int OTHER = 1 - h;

    // copies of the egress read and of the writers' turn, loaded like the
    // originals. The read's two outcomes are registered here and picked by a
    // registered copy of leave, so out_ready reaches the hub through one gate
    logic [1:0] read_if_leave;
    logic [1:0] read_if_stay;
    logic       leave_copy;
    logic [1:0] hub_read_bank;
    logic [5:0] hub_read_address;
    logic       second_first;

    always_ff @(posedge core_clk) begin
      if (core_rst || restart_held) begin
        read_if_leave <= 2'b00;
        read_if_stay <= 2'b00;
        leave_copy <= 1'b0;
        hub_read_address <= 6'd0;
      end else begin
        read_if_leave <= read_bank_if_leave;
        read_if_stay <= read_bank_if_stay;
        leave_copy <= leave;
        hub_read_address <= read_address_next;
      end
    end

    assign hub_read_bank = leave_copy ? read_if_leave : read_if_stay;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        second_first <= 1'b0;
      end else begin
        second_first <= !second_first;
      end
    end

    assign read_bank[h] = hub_read_bank;
    assign read_address[h] = hub_read_address;

    assert property (@(posedge core_clk) disable iff (core_rst) hub_read_bank == {go && read_seq[0], go && !read_seq[0]});

    // words of this half's stations bound for the other half
    logic [7:0]   source_target [2];
    logic [5:0]   source_address [2];
    logic [255:0] source_data [2];

    for (genvar i = 0; i < 2; i++) begin : g_source
      assign source_target[i] = cross_target[LOCAL + i];
      assign source_address[i] = cross_address[LOCAL + i];
      assign source_data[i] = cross_data[LOCAL + i];
    end

    temari_reassembly_cross u_cross (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .restart(restart_held),
      .source_target(source_target),
      .source_address(source_address),
      .source_data(source_data),
      .source_taken(cross_taken[LOCAL +: 2]),
      .source_done(cross_done[LOCAL +: 2]),
      .launch(launch[OTHER]),
      .launch_source(launch_source[OTHER]),
      .launch_target(launch_target[OTHER]),
      .launch_address(launch_address[OTHER]),
      .launch_data(launch_data[OTHER]),
      .credit_return(credit_relayed[OTHER]),
      .done_return(done_relayed[OTHER])
    );

    // words from the other half, and the writes into this half's pairs
    logic [7:0] request_target [3];
    logic [2:0] select [8];

    temari_reassembly_arrival u_arrival (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .restart(restart_held),
      .arrive(arrive[h]),
      .arrive_source(arrive_source[h]),
      .arrive_target(arrive_target[h]),
      .arrive_address(arrive_address[h]),
      .arrive_data(arrive_data[h]),
      .word_target(bus_target[h]),
      .word_address(bus_address[h]),
      .word_data(bus_data[h]),
      .word_win(grant[h][0]),
      .credit_return(credit_return[h]),
      .done_return(done_return[h])
    );

    assign request_target[0] = bus_target[h];
    assign request_target[1] = own_target[LOCAL];
    assign request_target[2] = own_target[LOCAL + 1];

    temari_reassembly_arbiter u_arbiter (
      .request_target(request_target),
      .read_bank(hub_read_bank),
      .second_first(second_first),
      .grant(grant[h]),
      .macro_select(select)
    );

    assign own_win[LOCAL] = grant[h][1];
    assign own_win[LOCAL + 1] = grant[h][2];

    for (genvar m = 0; m < 8; m++) begin : g_macro
      assign macro_select[h][m] = select[m];
    end
  end

  // relay in the middle for the words bound for half h
  for (genvar h = 0; h < 2; h++) begin : g_relay
    logic         valid;
    logic         source;
    logic [7:0]   target;
    logic [5:0]   address;
    logic [255:0] data;
    logic         gated_clk;

    temari_clock_gate u_gate (
      .clk(core_clk),
      .enable(launch[h]),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      source <= launch_source[h];
      target <= launch_target[h];
      address <= launch_address[h];
      data <= launch_data[h];
    end

    always_ff @(posedge core_clk) begin
      if (core_rst || restart_held) begin
        valid <= 1'b0;
      end else begin
        valid <= launch[h];
      end
    end

    assign arrive[h] = valid;
    assign arrive_source[h] = source;
    assign arrive_target[h] = target;
    assign arrive_address[h] = address;
    assign arrive_data[h] = data;
  end

  // credits and completions from half h's arrival queue, registered in the
  // middle on their way back to the sender
  for (genvar h = 0; h < 2; h++) begin : g_return
    logic       credit;
    logic [1:0] done;

    always_ff @(posedge core_clk) begin
      if (core_rst || restart_held) begin
        credit <= 1'b0;
        done <= 2'b00;
      end else begin
        credit <= credit_return[h];
        done <= done_return[h];
      end
    end

    assign credit_relayed[h] = credit;
    assign done_relayed[h] = done;
  end

  // reassembly macros; entry e lives in bank e[0] at word e[6:1]. Every
  // macro input is registered beside its pair (near_*), so the writes and the
  // egress read both reach the macro a cycle after they are chosen, in the
  // order in which they were chosen
  logic [255:0] read_data [2][8];

  for (genvar k = 0; k < 8; k++) begin : g_pair
    localparam int HALF = k / 4;
    localparam int LOCAL = 2 * HALF;
    localparam int PAIR = k % 4;

    logic         enable [2];
    logic         write [2];
    logic [5:0]   address [2];
    logic [255:0] write_data [2];

    for (genvar b = 0; b < 2; b++) begin : g_port
      logic [2:0]   select;
      logic         chosen;
      logic [5:0]   chosen_address;
      logic [255:0] chosen_data;
      logic         near_enable;
      logic         near_write;
      logic [5:0]   near_address;
      logic [255:0] near_data;

      assign select = macro_select[HALF][4 * b + PAIR];
      assign chosen = (select != 3'b000);
      assign chosen_address = read_bank[HALF][b] ? read_address[HALF]
        : (({6{select[0]}} & bus_address[HALF])
        | ({6{select[1]}} & own_address[LOCAL])
        | ({6{select[2]}} & own_address[LOCAL + 1]));
      assign chosen_data = ({256{select[0]}} & bus_data[HALF])
        | ({256{select[1]}} & own_data[LOCAL])
        | ({256{select[2]}} & own_data[LOCAL + 1]);

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          near_enable <= 1'b0;
          near_write <= 1'b0;
        end else begin
          near_enable <= read_bank[HALF][b] || chosen;
          near_write <= chosen;
        end
      end

      // the kit's flops have an inverted output only, so the word register
      // holds the complement and drives the macro's pins without an inverter
      always_ff @(posedge core_clk) begin
        near_address <= chosen_address;
        if (chosen) begin
          near_data <= ~chosen_data;
        end
      end

      assign enable[b] = near_enable;
      assign write[b] = near_write;
      assign address[b] = near_address;
      assign write_data[b] = ~near_data;
    end

    // the egress read of go reaches every macro of its bank in the next
    // cycle, so its words are on the outputs only in the cycle after that
    assert property (@(posedge core_clk) disable iff (core_rst)
      (go && !read_seq[0]) |=> (enable[0] && !write[0] && (address[0] == $past(read_seq[6:1]))));
    assert property (@(posedge core_clk) disable iff (core_rst)
      (go && read_seq[0]) |=> (enable[1] && !write[1] && (address[1] == $past(read_seq[6:1]))));

    temari_ram_64x256 u_bank0 (
      .clk(core_clk),
      .enable(enable[0]),
      .write(write[0]),
      .address(address[0]),
      .write_data(write_data[0]),
      .read_data(read_data[0][k])
    );

    temari_ram_64x256 u_bank1 (
      .clk(core_clk),
      .enable(enable[1]),
      .write(write[1]),
      .address(address[1]),
      .write_data(write_data[1]),
      .read_data(read_data[1][k])
    );
  end

  // entries
  logic        candidate_read;
  logic [6:0]  candidate;
  logic [7:0]  candidate_profile;
  logic        complete_current;
  logic        complete_next;
  logic [7:0]  profile_current;
  logic [7:0]  profile_next;
  logic        error_current;
  logic [63:0] stored_bitmap;

  temari_entry_control u_entry_control (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .restart(restart_held),
    .message_valid(message_valid),
    .message_completion(message_completion),
    .message_seq(message_seq),
    .message_profile(message_profile),
    .message_bitmap(message_bitmap),
    .message_err(message_err),
    .message_credit(message_credit),
    .station_late(station_late),
    .late_allowed(late_allowed),
    .event_beat_late(event_beat_late),
    .read_seq(read_seq),
    .go(go),
    .expired(expired),
    .expired_next(expired_next),
    .candidate_read(candidate_read),
    .candidate(candidate),
    .complete_current(complete_current),
    .complete_next(complete_next),
    .profile_current(profile_current),
    .profile_next(profile_next),
    .error_current(error_current),
    .stored_bitmap(stored_bitmap)
  );

  // receive default map
  logic        map_busy;
  logic [63:0] default_bitmap;

  temari_reassembly_default_map u_default_map (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .map_access_valid(map_access_valid),
    .map_access_write(map_access_write),
    .map_access_index(map_access_index),
    .map_access_write_data(map_access_write_data),
    .map_access_done(map_access_done),
    .map_access_read_data(map_access_read_data),
    .init_done(init_done),
    .egress_read(candidate_read),
    .egress_profile(candidate_profile),
    .busy(map_busy),
    .default_bitmap(default_bitmap)
  );

  // egress
  temari_egress_control u_egress_control (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .restart(restart_held),
    .complete_current(complete_current),
    .complete_next(complete_next),
    .profile_current(profile_current),
    .profile_next(profile_next),
    .map_busy(map_busy),
    .leave(leave),
    .seen_next(seen_next),
    .seen_valid(seen_valid),
    .head_timeout(head_timeout),
    .read_seq(read_seq),
    .go(go),
    .read_bank_if_leave(read_bank_if_leave),
    .read_bank_if_stay(read_bank_if_stay),
    .read_address_next(read_address_next),
    .expired(expired),
    .expired_next(expired_next),
    .candidate_read(candidate_read),
    .candidate(candidate),
    .candidate_profile(candidate_profile),
    .head(head)
  );

  temari_egress u_egress (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .go(go),
    .bank(read_seq[0]),
    .complete(complete_current),
    .error(error_current),
    .profile(profile_current),
    .stored_bitmap(stored_bitmap),
    .default_bitmap(default_bitmap),
    .read_data(read_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bitmap(out_bitmap),
    .out_profile(out_profile),
    .out_err(out_err),
    .leave(leave),
    .event_vector_out(event_vector_out),
    .event_vector_lost(event_vector_lost)
  );

endmodule
