module temari_port_serializer (
  input  logic         clk,
  input  logic         rst,

  // transmit buffer read side
  input  logic         txbuf_valid,
  input  logic [257:0] txbuf_data,
  output logic         txbuf_take,
  input  logic         txbuf_hold,

  // link state from the core side, synchronized
  input  logic [1:0]   link_code,
  input  logic         train_toggle,
  input  logic         open_toggle,
  input  logic [1:0]   open_count_gray,
  input  logic [7:0]   release_gray,
  input  logic [7:0]   next_sequence_gray,
  input  logic         payload_valid,
  input  logic [3:0]   restart_number,
  input  logic         propose,
  output logic         train_epoch,
  output logic         train_done,
  output logic         open_epoch,
  output logic         open_done,
  output logic         transmit_up,
  output logic [1:0]   sent_count,

  // counts from the receive side, synchronized
  input  logic [5:0]   finished_total,
  input  logic [5:0]   returned_total,
  input  logic         receive_up,

  // lane launch
  output logic [63:0]  rise_data,
  output logic [63:0]  fall_data
);

  localparam logic [1:0] CODE_READY = 2'b10;
  localparam logic [1:0] CODE_OPEN = 2'b11;
  localparam logic [1:0] CODE_SYNC = 2'b01;
  localparam logic [31:0] FILL = temari_pkg::TRAINING_FILL;

  logic         phase;
  logic         decide;
  logic         ready_view;
  logic         ready_last;
  logic         open_view;
  logic         leaving;
  logic         open_start;
  logic [1:0]   training_state;
  logic [1:0]   open_count;
  logic [7:0]   release_count;
  logic [7:0]   next_sequence;

  logic [5:0]   finished_base;
  logic [5:0]   heard_base;
  logic         heard_valid;
  logic [5:0]   sent;
  logic [5:0]   outstanding;
  logic         credit_ok;

  logic [5:0]   finished_stamp;
  logic [7:0]   release_stamp;
  logic [5:0]   header_finished;
  logic [7:0]   header_release;
  logic [31:0]  counts_crc;

  logic [31:0]  idle_header;
  logic [31:0]  idle_crc;
  logic [31:0]  idle_crc_next;
  logic [31:0]  training_payload;
  logic [31:0]  training_crc;
  logic [31:0]  training_crc_next;

  logic         staged_valid;
  logic [257:0] staged;
  logic         staged_free;
  logic         head_current;
  logic         send_vector;
  logic         discard;
  logic [255:0] flit;
  logic [63:0]  fall_bits;
  logic [31:0]  count_fields;

  logic [1:0]   sending;
  logic         payload_known;
  logic [2:0]   train_sent;
  logic [1:0]   open_sent;
  logic [2:0]   up_count;

  function automatic logic [7:0] gray_to_binary8(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // slot timing: a flit every two cycles, chosen in phase 1
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign decide = phase;

  // link state as seen here; ready is taken only after open, so that a
  // ready code left over from before a reset of this domain is not used.
  // the code steps from open to train through sync, and that sync, seen
  // after open, is a leave and is sent as train. the open count is held
  // from the second cycle of ready on, because a core reset clears it in
  // the same edge as the code, and a synchronizer can show either one a
  // cycle before the other
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_view <= 1'b0;
      ready_last <= 1'b0;
      open_view <= 1'b0;
      leaving <= 1'b0;
      training_state <= temari_pkg::LINK_TRAIN;
      open_count <= '0;
      release_count <= '0;
      next_sequence <= '0;
    end else begin
      ready_view <= (link_code == CODE_READY) && (ready_view || open_view);
      ready_last <= ready_view;
      open_view <= link_code[1];
      leaving <= (link_code == CODE_SYNC) && (leaving || open_view);
      case (link_code)
        CODE_SYNC: training_state <= (leaving || open_view) ? temari_pkg::LINK_TRAIN : temari_pkg::LINK_SYNC;
        CODE_OPEN: training_state <= temari_pkg::LINK_OPEN;
        default: training_state <= temari_pkg::LINK_TRAIN;
      endcase
      if (!ready_last) begin
        open_count <= {open_count_gray[1], open_count_gray[1] ^ open_count_gray[0]};
      end
      release_count <= gray_to_binary8(release_gray);
      next_sequence <= gray_to_binary8(next_sequence_gray);
    end
  end

  // count restarts, done as rebases of the running receive-side totals:
  // finished at each open, sent and heard at each entry into ready; the
  // finished rebase is taken from the synchronized code so that it reaches
  // the header with the first open training flit
  assign open_start = link_code[1] && !open_view;

  always_ff @(posedge clk) begin
    if (rst) begin
      finished_base <= '0;
      heard_base <= '0;
      heard_valid <= 1'b0;
      sent <= '0;
    end else begin
      if (open_start) begin
        finished_base <= finished_total;
      end
      if (ready_view && !ready_last) begin
        heard_base <= returned_total;
        heard_valid <= receive_up;
        sent <= decide ? 6'd1 : 6'd0;
      end else begin
        if (!receive_up) begin
          heard_valid <= 1'b0;
        end
        if (decide && ready_view) begin
          sent <= sent + 6'd1;
        end
      end
    end
  end

  // credit, taken a cycle ahead of the slot; idle flits need none
  assign outstanding = sent - (returned_total - heard_base);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= ready_view && ready_last && heard_valid && (outstanding < 6'd32);
    end
  end

  // count fields and their crc term, staged so that they stay in step
  always_ff @(posedge clk) begin
    if (rst) begin
      finished_stamp <= '0;
      release_stamp <= '0;
      header_finished <= '0;
      header_release <= '0;
      counts_crc <= '0;
    end else begin
      finished_stamp <= open_start ? 6'd0 : finished_total - finished_base;
      release_stamp <= release_count;
      header_finished <= finished_stamp;
      header_release <= release_stamp;
      counts_crc <= temari_pkg::crc_counts(finished_stamp, release_stamp);
    end
  end

  assign count_fields = {header_release, header_finished, 18'd0};

  // idle and training flits with their crc at zero counts
  temari_port_link_crc u_idle_crc (
    .message({192'd0, 22'd0, next_sequence, temari_pkg::KIND_IDLE}),
    .crc(idle_crc_next)
  );

  temari_port_link_crc u_training_crc (
    .message({{5{FILL}}, 25'd0, training_state, propose, restart_number, 32'(temari_pkg::KIND_TRAINING)}),
    .crc(training_crc_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_header <= '0;
      idle_crc <= '0;
      training_payload <= '0;
      training_crc <= '0;
    end else begin
      idle_header <= {22'd0, next_sequence, temari_pkg::KIND_IDLE};
      idle_crc <= idle_crc_next;
      training_payload <= {25'd0, training_state, propose, restart_number};
      training_crc <= training_crc_next;
    end
  end

  // head flit, registered before its wide fan-out into the flit choice and
  // read only while ready; a reset of either buffer side empties it along
  // with the buffer
  assign staged_free = !staged_valid || send_vector || discard;
  assign txbuf_take = !rst && !txbuf_hold && ready_view && txbuf_valid && staged_free;

  always_ff @(posedge clk) begin
    if (rst || txbuf_hold) begin
      staged_valid <= 1'b0;
    end else if (staged_free) begin
      staged_valid <= ready_view && txbuf_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_free) begin
      staged <= txbuf_data;
    end
  end

  // flit choice; flits of an old open count are read out and dropped, but
  // only while ready, when the open count seen here is the current one
  assign head_current = (staged[257:256] == open_count);
  assign send_vector = decide && payload_known && ready_view && credit_ok && staged_valid && head_current;
  assign discard = ready_view && staged_valid && !head_current;

  // after a reset the lanes carry zeros, which fail the crc, until the core
  // side's restart number has arrived; a training flit with the reset value
  // would tell the sibling that this die was reset
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_known <= 1'b0;
    end else if (payload_valid) begin
      payload_known <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flit <= '0;
    end else if (decide) begin
      if (!payload_known) begin
        flit <= '0;
      end else if (!ready_view) begin
        flit <= {training_crc ^ counts_crc, {5{FILL}}, training_payload,
          count_fields | 32'(temari_pkg::KIND_TRAINING)};
      end else if (send_vector) begin
        flit <= {staged[255:224] ^ counts_crc, staged[223:32],
          staged[31:0] | count_fields};
      end else begin
        flit <= {idle_crc ^ counts_crc, 192'd0, idle_header | count_fields};
      end
    end
  end

  // lane data: bit times 0 and 2 go out on rising edges, 1 and 3 on the
  // falling edges that follow, so the falling half is held for half a cycle
  assign rise_data = phase ? flit[191:128] : flit[63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fall_bits <= '0;
    end else begin
      fall_bits <= phase ? flit[255:192] : flit[127:64];
    end
  end

  assign fall_data = fall_bits;

  // train and open training flits sent since the core side last entered
  // that state, echoed as the entry toggle seen here and a done flag. done
  // falls a cycle before a new toggle is taken, so the pair steps as a gray
  // code and the core side never sees a new toggle with an old done. a
  // train count is cleared by any other flit, so it counts only an unbroken
  // run
  always_ff @(posedge clk) begin
    if (rst) begin
      train_epoch <= 1'b0;
      train_sent <= '0;
      train_done <= 1'b0;
    end else if (train_toggle != train_epoch) begin
      train_done <= 1'b0;
      train_sent <= '0;
      if (!train_done) begin
        train_epoch <= train_toggle;
      end
    end else if (decide && payload_known) begin
      if (ready_view || (training_payload[6:5] != temari_pkg::LINK_TRAIN)) begin
        train_sent <= '0;
        train_done <= 1'b0;
      end else if (train_sent != 3'd4) begin
        train_sent <= train_sent + 3'd1;
        train_done <= (train_sent == 3'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_epoch <= 1'b0;
      open_sent <= '0;
      open_done <= 1'b0;
    end else if (open_toggle != open_epoch) begin
      open_done <= 1'b0;
      open_sent <= '0;
      if (!open_done) begin
        open_epoch <= open_toggle;
      end
    end else if (decide && payload_known && !ready_view && (training_payload[6:5] == temari_pkg::LINK_OPEN)
        && (open_sent != 2'd2)) begin
      open_sent <= open_sent + 2'd1;
      open_done <= (open_sent == 2'd1);
    end
  end

  // vector flits sent, and out of reset, for the core side. a flit is
  // counted two cycles after it is chosen and crosses a cycle later, after
  // its last bit time has been launched, so a reset that cuts the flit
  // short clears it before it is counted
  always_ff @(posedge clk) begin
    if (rst) begin
      sending <= '0;
      sent_count <= '0;
      up_count <= '0;
      transmit_up <= 1'b0;
    end else begin
      sending <= {sending[0], send_vector};
      sent_count <= sent_count + 2'(sending[1]);
      if (up_count != 3'd7) begin
        up_count <= up_count + 3'd1;
      end
      transmit_up <= (up_count == 3'd7);
    end
  end

endmodule
