module temari_port_link_control (
  input  logic        clk,
  input  logic        rst,

  // from the transmit and receive domains, synchronized
  input  logic        aligned,
  input  logic        heartbeat,
  output logic        receive_lost,
  input  logic        transmit_up,
  input  logic        receive_up,
  input  logic        train_epoch,
  input  logic        train_done,
  input  logic        open_epoch,
  input  logic        open_done,
  input  logic [1:0]  sent_count,
  input  logic [1:0]  received_count,
  input  logic [1:0]  error_count,

  // peer reports from the receive domain
  input  logic        report_valid,
  input  logic [27:0] report_data,

  // training payload to the transmit domain
  output logic        payload_valid,
  output logic [4:0]  payload_data,
  input  logic        payload_ready,
  input  logic        payload_hold,

  // gray-coded state and counts to the transmit domain
  output logic [1:0]  link_code,
  output logic        train_toggle,
  output logic        open_toggle,
  output logic [1:0]  open_count_gray,
  output logic [7:0]  release_gray,
  output logic [7:0]  next_sequence_gray,

  // core side
  output logic        link_ready,
  output logic        link_open,
  output logic [1:0]  open_count,
  input  logic        rxbuf_empty,
  input  logic        link_enable,
  input  logic [7:0]  cr_release,
  input  logic [7:0]  cr_next_seq,
  input  logic [3:0]  cr_rnum,
  input  logic        cr_prop,
  input  logic        cr_flush,
  output logic        cr_peer_valid,
  output logic [3:0]  cr_peer_rnum,
  output logic        cr_peer_prop,
  output logic [7:0]  cr_peer_release,
  output logic [7:0]  cr_seen_next,
  output logic        cr_report_valid,
  output logic [1:0]  status_state,
  output logic [1:0]  status_offset,
  output logic        status_aligned,
  output logic [3:0]  status_peer_rnum,
  output logic        event_flit_sent,
  output logic        event_flit_received,
  output logic        event_crc_error,
  output logic        event_retrain
);

  typedef enum logic [1:0] {
    STATE_TRAIN = 2'd0,
    STATE_SYNC = 2'd1,
    STATE_OPEN = 2'd2,
    STATE_READY = 2'd3
  } state_t;

  // codes seen by the transmit domain, one bit apart along every transition
  localparam logic [1:0] CODE_TRAIN = 2'b00;
  localparam logic [1:0] CODE_SYNC = 2'b01;
  localparam logic [1:0] CODE_OPEN = 2'b11;
  localparam logic [1:0] CODE_READY = 2'b10;

  localparam int HOLD_CYCLES = 64;
  localparam int SILENT_CYCLES = 32;

  state_t      state;
  state_t      state_next;

  // report fields
  logic        report_training;
  logic [3:0]  report_restart;
  logic        report_propose;
  logic [1:0]  report_state;
  logic        report_live;
  logic        report_counts_valid;
  logic [7:0]  report_release;
  logic [7:0]  report_seen_next;
  logic [1:0]  report_offset;

  // sibling as last reported
  logic        peer_heard;
  logic [3:0]  peer_restart;
  logic [1:0]  peer_state;
  logic        peer_live;

  // link conditions
  logic        receive_alive;
  logic        receive_aligned;
  logic        usable;
  logic        restart_match;
  logic        payload_current;
  logic        train_confirmed;
  logic        open_confirmed;
  logic        sibling_back;
  logic        sibling_below_open;
  logic        sibling_sync_or_open;
  logic        sibling_open;
  logic        hold_done;
  logic        counts_in_step;
  logic        leave;
  logic        enter_sync;
  logic        enter_open;
  logic        enter_ready;

  logic [6:0]  hold_count;
  logic [5:0]  silent_count;
  logic        heartbeat_last;
  logic        train_seen;
  logic        open_seen;
  logic [1:0]  code_target;
  logic [4:0]  payload_sent;
  logic        payload_sent_valid;
  logic [1:0]  open_count_next;
  logic [7:0]  release_count;
  logic [7:0]  release_ahead;
  logic [7:0]  release_next;
  logic [7:0]  release_up;
  logic [7:0]  release_down;
  logic [7:0]  release_gray_next;
  logic [7:0]  next_sequence;
  logic [7:0]  next_sequence_ahead;
  logic [7:0]  next_sequence_next;
  logic [7:0]  next_sequence_up;
  logic [7:0]  next_sequence_down;
  logic [7:0]  next_sequence_gray_next;

  logic [1:0]  sent_seen;
  logic [1:0]  received_seen;
  logic [1:0]  error_seen;

  assign {report_training, report_restart, report_propose, report_state, report_live,
    report_counts_valid, report_release, report_seen_next, report_offset} = report_data;

  // sibling view; cleared at every leave so that each step of training waits
  // for a training flit heard after it
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_heard <= 1'b0;
      peer_restart <= '0;
      peer_state <= temari_pkg::LINK_TRAIN;
      peer_live <= 1'b0;
    end else begin
      if (report_valid) begin
        peer_restart <= report_restart;
        peer_state <= report_state;
        peer_live <= report_live;
      end
      if (leave) begin
        peer_heard <= 1'b0;
      end else if (report_valid && report_training) begin
        peer_heard <= 1'b1;
      end
    end
  end

  // receive clock watch
  always_ff @(posedge clk) begin
    if (rst) begin
      heartbeat_last <= 1'b0;
      silent_count <= '0;
      receive_lost <= 1'b0;
    end else begin
      heartbeat_last <= heartbeat;
      if (heartbeat != heartbeat_last) begin
        silent_count <= '0;
      end else if (silent_count != 6'(SILENT_CYCLES)) begin
        silent_count <= silent_count + 6'd1;
      end
      receive_lost <= !receive_alive || (receive_lost && aligned);
    end
  end

  assign receive_alive = (silent_count != 6'(SILENT_CYCLES));

  // a stopped clock counts as lost alignment. The framer has no clock to
  // drop its flag, so receive_lost holds until the clock is back and the
  // framer's cleared flag has come through
  assign receive_aligned = aligned && receive_alive && !receive_lost;

  // hold in train after each leave; this also keeps the link out of ready
  // for at least 64 cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_count <= '0;
    end else if (leave) begin
      hold_count <= '0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 7'd1;
    end
  end

  assign hold_done = (hold_count == 7'(HOLD_CYCLES));

  // training payload for the transmit domain; train does not end before
  // the serializer carries the die's current restart number
  assign payload_valid = !payload_sent_valid || (payload_sent != {cr_rnum, cr_prop});
  assign payload_data = {cr_rnum, cr_prop};
  assign payload_current = payload_sent_valid && payload_ready
    && (payload_sent[4:1] == cr_rnum);

  always_ff @(posedge clk) begin
    if (rst || payload_hold) begin
      payload_sent <= '0;
      payload_sent_valid <= 1'b0;
    end else if (payload_valid && payload_ready) begin
      payload_sent <= payload_data;
      payload_sent_valid <= 1'b1;
    end
  end

  // four train flits sent since entering train, and two open flits since
  // entering open, as echoed by the serializer; each must hold for two
  // cycles in a row, so that a transmit reset, which clears the echo, shows
  // first
  always_ff @(posedge clk) begin
    if (rst) begin
      train_seen <= 1'b0;
      open_seen <= 1'b0;
    end else begin
      train_seen <= train_done && (train_epoch == train_toggle);
      open_seen <= open_done && (open_epoch == open_toggle);
    end
  end

  assign train_confirmed = transmit_up && train_seen && train_done && (train_epoch == train_toggle);
  assign open_confirmed = transmit_up && open_seen && open_done && (open_epoch == open_toggle);

  // link conditions
  assign usable = link_enable && receive_aligned && receive_up && transmit_up;
  assign restart_match = peer_heard && (peer_restart == cr_rnum) && (cr_rnum != 4'd0);
  assign sibling_back = report_valid && report_training
    && (report_state == temari_pkg::LINK_TRAIN);
  assign sibling_below_open = report_valid && report_training
    && (report_state < temari_pkg::LINK_OPEN);
  assign sibling_sync_or_open = (peer_state == temari_pkg::LINK_SYNC)
    || (peer_state == temari_pkg::LINK_OPEN);
  assign sibling_open = (peer_state == temari_pkg::LINK_OPEN) || peer_live;

  // transitions
  always_comb begin
    leave = cr_flush || !usable;
    enter_sync = 1'b0;
    enter_open = 1'b0;
    enter_ready = 1'b0;
    case (state)
      STATE_TRAIN: begin
        enter_sync = hold_done && train_confirmed && restart_match && payload_current;
      end
      STATE_SYNC: begin
        leave = leave || !restart_match;
        enter_open = sibling_sync_or_open && rxbuf_empty;
      end
      STATE_OPEN: begin
        leave = leave || !restart_match || sibling_back;
        enter_ready = open_confirmed && sibling_open && counts_in_step;
      end
      default: begin
        leave = leave || !restart_match || sibling_below_open;
      end
    endcase
  end

  always_comb begin
    state_next = state;
    if (leave) begin
      state_next = STATE_TRAIN;
    end else if (enter_sync) begin
      state_next = STATE_SYNC;
    end else if (enter_open) begin
      state_next = STATE_OPEN;
    end else if (enter_ready) begin
      state_next = STATE_READY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_TRAIN;
    end else begin
      state <= state_next;
    end
  end

  // transmit code: follows the state a cycle later, one bit per cycle, and
  // never passes through ready on its way elsewhere
  always_comb begin
    case (state)
      STATE_TRAIN: code_target = CODE_TRAIN;
      STATE_SYNC: code_target = CODE_SYNC;
      STATE_OPEN: code_target = CODE_OPEN;
      default: code_target = CODE_READY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_code <= CODE_TRAIN;
    end else if ((link_code ^ code_target) == 2'b11) begin
      case (link_code)
        CODE_READY: link_code <= CODE_TRAIN;
        CODE_SYNC: link_code <= CODE_OPEN;
        default: link_code <= CODE_SYNC;
      endcase
    end else begin
      link_code <= code_target;
    end
  end

  // entry toggles for train and open, changed on the edge that enters the
  // state, a cycle before the code shows it
  always_ff @(posedge clk) begin
    if (rst) begin
      train_toggle <= 1'b0;
      open_toggle <= 1'b0;
    end else begin
      if ((state != STATE_TRAIN) && (state_next == STATE_TRAIN)) begin
        train_toggle <= ~train_toggle;
      end
      if ((state != STATE_OPEN) && (state_next == STATE_OPEN)) begin
        open_toggle <= ~open_toggle;
      end
    end
  end

  // open count, changed on the edge that enters ready, a cycle ahead of the
  // code
  assign open_count_next = open_count + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_count <= '0;
      open_count_gray <= '0;
    end else if ((state != STATE_READY) && (state_next == STATE_READY)) begin
      open_count <= open_count_next;
      open_count_gray <= open_count_next ^ (open_count_next >> 1);
    end
  end

  // release count and next sequence number follow the top in every state,
  // one step a cycle the short way round, so that the gray code seen by the
  // transmit domain never jumps; a window restart takes them back to zero in
  // at most 128 steps, and ready waits until they have caught up
  assign release_ahead = cr_release - release_count;
  assign next_sequence_ahead = cr_next_seq - next_sequence;

  always_comb begin
    release_next = release_count;
    release_gray_next = release_gray;
    if (release_ahead[7]) begin
      release_next = release_down;
      release_gray_next = release_down ^ (release_down >> 1);
    end else if (release_ahead != 8'd0) begin
      release_next = release_up;
      release_gray_next = release_up ^ (release_up >> 1);
    end
    next_sequence_next = next_sequence;
    next_sequence_gray_next = next_sequence_gray;
    if (next_sequence_ahead[7]) begin
      next_sequence_next = next_sequence_down;
      next_sequence_gray_next = next_sequence_down ^ (next_sequence_down >> 1);
    end else if (next_sequence_ahead != 8'd0) begin
      next_sequence_next = next_sequence_up;
      next_sequence_gray_next = next_sequence_up ^ (next_sequence_up >> 1);
    end
  end

  // both steps of each count and their codes are formed beside the
  // comparison, which then only picks one
  assign release_up = release_count + 8'd1;
  assign release_down = release_count - 8'd1;
  assign next_sequence_up = next_sequence + 8'd1;
  assign next_sequence_down = next_sequence - 8'd1;

  // registered, so the comparison stays out of the state decision; both
  // sides move a step a cycle at most, so the verdict holds a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      counts_in_step <= 1'b0;
    end else begin
      counts_in_step <= (release_ahead[7:1] == 7'd0) && (next_sequence_ahead[7:1] == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_count <= '0;
      release_gray <= '0;
      next_sequence <= '0;
      next_sequence_gray <= '0;
    end else begin
      release_count <= release_next;
      release_gray <= release_gray_next;
      next_sequence <= next_sequence_next;
      next_sequence_gray <= next_sequence_gray_next;
    end
  end

  // core side outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 1'b0;
      link_open <= 1'b0;
      status_state <= '0;
      status_offset <= '0;
      status_aligned <= 1'b0;
      status_peer_rnum <= '0;
      cr_peer_valid <= 1'b0;
      cr_peer_rnum <= '0;
      cr_peer_prop <= 1'b0;
      cr_peer_release <= '0;
      cr_seen_next <= '0;
      cr_report_valid <= 1'b0;
      event_retrain <= 1'b0;
    end else begin
      link_ready <= (state_next == STATE_READY);
      link_open <= (state_next == STATE_OPEN) || (state_next == STATE_READY);
      status_state <= state_next;
      status_aligned <= receive_aligned;
      if (report_valid) begin
        status_offset <= report_offset;
        status_peer_rnum <= report_restart;
      end
      cr_peer_valid <= report_valid && report_training;
      if (report_valid && report_training) begin
        cr_peer_rnum <= report_restart;
        cr_peer_prop <= report_propose;
      end
      if ((state_next != STATE_OPEN) && (state_next != STATE_READY)) begin
        cr_peer_release <= '0;
        cr_seen_next <= '0;
        cr_report_valid <= 1'b0;
      end else if (report_valid) begin
        cr_peer_release <= report_release;
        cr_seen_next <= report_seen_next;
        cr_report_valid <= report_counts_valid;
      end
      event_retrain <= (state == STATE_READY) && (state_next != STATE_READY);
    end
  end

  // events from the other domains; each count crossing holds its count
  // through a reset of either side, so every step is an event
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_seen <= '0;
      received_seen <= '0;
      error_seen <= '0;
      event_flit_sent <= 1'b0;
      event_flit_received <= 1'b0;
      event_crc_error <= 1'b0;
    end else begin
      sent_seen <= sent_count;
      received_seen <= received_count;
      error_seen <= error_count;
      event_flit_sent <= (sent_count != sent_seen);
      event_flit_received <= (received_count != received_seen);
      event_crc_error <= (error_count != error_seen);
    end
  end

endmodule
