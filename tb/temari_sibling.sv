module temari_sibling (
  input  logic [63:0] capture_lane [4],
  input  logic        capture_clock [4],
  output logic [63:0] launch_lane [4],
  output logic        launch_clock [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  import temari_tb_pkg::*;
  import temari_scoreboard_pkg::*;

  // the sibling's own clocks and pipeline delays
  localparam real TICK = 0.733;
  localparam real RECEIVE_PIPELINE = 3.5;
  localparam real FINISH_SYNC = 2.4;
  // A vector flit is taken 3.5 ns after its FIFO write (the pointer into
  // core_clk, the move and the take), one flit a tick, and its taken count
  // needs 3.2 ns more into rx_fclk before the finished count moves.
  localparam real DRAIN_DELAY = 3.5;
  localparam real TAKEN_SYNC = 3.2;
  localparam int BUFFER_DEPTH = 32;
  localparam int QUEUE_DEPTH = 32;
  localparam int HOLD_TICKS = 64;

  real half_period [4] = '{0.400, 0.399, 0.401, 0.398};
  real start_offset [4] = '{0.050, 0.170, 0.290, 0.330};

  // each link adds a delay of its own in each direction, fixed for the run by the seed and the run's name, so
  // that flits can arrive out of their sending order across links; one link of each direction has none and
  // another three tx_clk cycles, well below one link latency
  localparam real SKEW_CYCLE = 0.8;
  real skew_out [4];
  real skew_in [4];

  typedef struct {
    int what;
    flit_t flit;
    real t;
    real t_launch;
  } receive_event_t;

  typedef struct {
    flit_t flit;
    real t;
    real t_launch;
  } buffered_t;

  typedef struct {
    flit_t flit;
    int epoch;
    int index;
    bit corrupt;
  } queued_t;

  // one flit slot of a link, made at the serializer and put on the lanes after the link's delay
  localparam int SLOT_FLIT = 0;
  localparam int SLOT_SLIP = 1;
  localparam int SLOT_QUIET = 2;
  localparam int SENT_TRAINING = 0;
  localparam int SENT_VECTOR = 1;
  localparam int SENT_IDLE = 2;

  typedef struct {
    int what;
    flit_t flit;
    int sent;
    int epoch;
    int index;
    bit intact;
  } slot_t;

  slot_t slot_made [4];

  // restart numbers of the design taken after a later-sent one of another number
  real newest_training_launch = 0.0;
  bit [3:0] newest_training_number = 4'd0;
  int numbers_reordered = 0;

  localparam int EVENT_GOOD = 0;
  localparam int EVENT_FAILED = 1;
  localparam int EVENT_ALIGNMENT_LOST = 2;

  // per link
  receive_event_t receive_events [4][$];
  buffered_t receive_buffer [4][$];
  queued_t transmit_queue [4][$];
  real finish_due [4][$];

  int link_state [4];
  bit aligned [4];
  bit outage_active [4];
  bit peer_seen [4];
  int peer_state [4];
  bit [3:0] peer_number [4];
  bit peer_open_seen [4];
  int open_training_sent [4];
  int train_sent [4];
  int outage_record [4];
  int hold_ticks [4];
  bit counting [4];
  int finished_visible [4];
  int sent_count [4];
  bit [5:0] heard [4];
  longint heard_total [4];
  longint sent_total [4];
  bit report_valid [4];
  bit [7:0] release_report [4];
  bit seen_valid [4];
  bit [7:0] seen_report [4];

  // finished count of the design after a directed retrain, against the flits sent in READY
  bit finish_pending [4];
  bit [5:0] finish_expected [4];
  real finish_from [4];
  longint vector_sent_at [4];

  int release_damage_gap [4] = '{default: 0};
  int train_damage_count [4] = '{default: 0};

  int phase [4];
  int good_run [4];
  int fail_run [4];

  // extractor per link
  bit current_active [4];
  bit [7:0] current_sequence [4];
  bit [7:0] current_profile [4];
  bit [63:0] current_bitmap [4];
  bit [2047:0] current_data [4];
  int current_positions [4][64];
  int current_count [4];
  int current_taken [4];
  int current_total [4];
  int current_next [4];
  real current_launch [4];

  // die state
  bit [3:0] restart_number;
  bit propose;
  bit heard_number [4];
  int epoch;
  int paired_epoch;
  int next_sequence;
  bit [7:0] peer_released;
  int head;
  int head_timer;
  int timer_reach;
  int lost_until;
  int entry_state [256];
  vector_t entry_vector [256];
  int round_robin;
  int inject_kind;
  int gap_left;
  bit pending_valid;
  vector_t pending_vector;

  function automatic int mod256(int value);
    return value & 255;
  endfunction

  function automatic bit any_drain_paused();
    for (int p = 0; p < 4; p++)
      if (sib_pause_drain[p]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void model_error(string text);
    now_ns = $realtime;
    board_error(text);
  endfunction

  // reassembly of the design's vectors
  function automatic void entry_store(int p, bit [7:0] sequence_number, vector_t vector, bit damaged,
                                      real t_launch, string why);
    int offset = mod256(int'(sequence_number) - head);
    if (offset >= 128) begin
      sib_late++;
      model_error($sformatf("port %0d: vector %0d arrived outside the window (head %0d): stale or repeated",
                            p, sequence_number, mod256(head)));
      return;
    end
    if (entry_state[sequence_number] != 0) begin
      model_error($sformatf("port %0d: vector %0d arrived twice", p, sequence_number));
      return;
    end
    entry_state[sequence_number] = damaged ? 2 : 1;
    entry_vector[sequence_number] = vector;
    if (damaged) board_ours_damaged(p, sequence_number, $realtime, why);
    else board_ours_complete(epoch, head + offset, vector, p, t_launch);
  endfunction

  function automatic void release_head(bit lost);
    bit [7:0] slot = 8'(head);
    board_ours_release(epoch, head, lost, $realtime);
    entry_state[slot] = 0;
    head++;
    head_timer = 0;
  endfunction

  function automatic void end_current(int p, string why);
    vector_t vector;
    if (!current_active[p]) return;
    vector.data = 0;
    vector.bitmap = 0;
    vector.profile = current_profile[p];
    current_active[p] = 1'b0;
    entry_store(p, current_sequence[p], vector, 1'b1, current_launch[p], why);
  endfunction

  function automatic void complete_current(int p);
    vector_t vector;
    vector.data = current_data[p];
    vector.bitmap = current_bitmap[p];
    vector.profile = current_profile[p];
    current_active[p] = 1'b0;
    entry_store(p, current_sequence[p], vector, 1'b0, current_launch[p], "");
  endfunction

  function automatic void extract(int p, flit_t flit, real t_launch);
    int kind = flit_kind(flit);
    if (kind == KIND_START) begin
      int start_count;
      if (current_active[p]) end_current(p, "start flit while the vector was incomplete");
      current_active[p] = 1'b1;
      current_sequence[p] = flit_sequence(flit);
      current_profile[p] = flit_index(flit);
      current_bitmap[p] = flit[95:32];
      current_data[p] = 0;
      current_count[p] = 0;
      for (int i = 0; i < 64; i++)
        if (current_bitmap[p][i]) begin
          current_positions[p][current_count[p]] = i;
          current_count[p]++;
        end
      start_count = start_containers(current_bitmap[p]);
      current_taken[p] = 0;
      for (int s = 0; s < 4; s++) begin
        if (s < start_count) begin
          current_data[p][32*current_positions[p][current_taken[p]] +: 32] = flit[32*(3+s) +: 32];
          current_taken[p]++;
        end else if (flit[32*(3+s) +: 32] != 0)
          model_error($sformatf("port %0d: start flit of %0d has a nonzero unused slot %0d", p,
                                current_sequence[p], 3 + s));
      end
      current_total[p] = flit_count(current_bitmap[p]);
      current_next[p] = 1;
      current_launch[p] = t_launch;
      if (current_total[p] == 1) complete_current(p);
    end else if (kind == KIND_DATA) begin
      if (current_active[p] && flit_sequence(flit) == current_sequence[p] && int'(flit_index(flit)) == current_next[p]) begin
        for (int s = 1; s <= 6; s++) begin
          if (current_taken[p] < current_count[p]) begin
            current_data[p][32*current_positions[p][current_taken[p]] +: 32] = flit[32*s +: 32];
            current_taken[p]++;
          end else if (flit[32*s +: 32] != 0)
            model_error($sformatf("port %0d: data flit %0d of %0d has a nonzero unused slot %0d", p,
                                  current_next[p], current_sequence[p], s));
        end
        current_next[p]++;
        if (current_next[p] == current_total[p]) complete_current(p);
      end else if (current_active[p]) begin
        end_current(p, $sformatf("data flit %0d of vector %0d does not follow", flit_index(flit),
                                 flit_sequence(flit)));
      end else if (!disturbed_between($realtime - 300.0, $realtime))
        model_error($sformatf("port %0d: data flit %0d of vector %0d arrived with no vector open", p,
                              flit_index(flit), flit_sequence(flit)));
    end
  endfunction

  // link state
  function automatic void leave_to_train(int p, string why);
    if (trace) $display("trace %0.3f ns: sibling link %0d leaves state %0d: %s", $realtime, p, link_state[p], why);
    if (link_state[p] == LINK_READY) begin
      hold_ticks[p] = 0;
      sib_retrains[p]++;
      board_disturb($realtime, $sformatf("sibling link %0d left READY: %s", p, why));
    end
    link_state[p] = LINK_TRAIN;
    report_valid[p] = 1'b0;
    seen_valid[p] = 1'b0;
    peer_open_seen[p] = 1'b0;
    peer_seen[p] = 1'b0;
    peer_state[p] = LINK_TRAIN;
    // queued vectors of this link are dropped and will time out at the design
    while (transmit_queue[p].size() > 0) begin
      queued_t item = transmit_queue[p].pop_front();
      board_sib_lossy(item.epoch, item.index, -1, 1'b0);
    end
    current_active[p] = 1'b0;
    receive_buffer[p].delete();
    train_sent[p] = 0;
  endfunction

  function automatic void window_clear(string why);
    epoch++;
    propose = 1'b0;
    for (int p = 0; p < 4; p++) begin
      heard_number[p] = 1'b0;
      current_active[p] = 1'b0;
      if (link_state[p] != LINK_TRAIN) leave_to_train(p, why);
      transmit_queue[p].delete();
      receive_buffer[p].delete();
    end
    for (int i = 0; i < 256; i++) entry_state[i] = 0;
    next_sequence = 0;
    peer_released = 0;
    head = 0;
    head_timer = 0;
    lost_until = 0;
    pending_valid = 1'b0;
  endfunction

  function automatic void restart_window(bit [3:0] number);
    window_clear("window restart");
    restart_number = number;
    board_sib_restart(epoch, $realtime);
  endfunction

  // the sibling's core_clk reset: fresh, with every link back to four TRAIN flits; alignment is kept
  function automatic void core_reset_self();
    if (core_resets == session_core_resets)
      sib_read_limit[epoch] = next_sequence - mod256(next_sequence - int'(peer_released));
    window_clear("core reset");
    restart_number = 4'd0;
    for (int p = 0; p < 4; p++) begin
      train_sent[p] = 0;
      peer_seen[p] = 1'b0;
      peer_state[p] = LINK_TRAIN;
    end
    board_sib_core_reset(epoch, $realtime);
  endfunction

  // next() makes 2 to 15; 1 belongs to a fresh pair and is older than every other number
  function automatic bit [3:0] next_number(bit [3:0] number);
    return (number == 4'd15) ? 4'd2 : number + 4'd1;
  endfunction

  // restart table; numbers from 2 to 15 are compared in serial order
  function automatic bit number_newer(bit [3:0] number, bit [3:0] than);
    int distance = (int'(number) - int'(than) + 14) % 14;
    if (number == 0 || than == 0 || number == than) return 1'b0;
    if (number == 1) return 1'b0;
    if (than == 1) return 1'b1;
    return distance >= 1 && distance <= 6;
  endfunction

  function automatic void restart_rules(int p, bit [3:0] peer, bit peer_propose);
    if (restart_number == 0) begin
      if (peer == 0) begin
        restart_number = 4'd1;
        propose = 1'b1;
      end else if (peer_propose) begin
        restart_number = peer;
        propose = 1'b0;
        heard_number[p] = 1'b1;
      end
    end else if (peer == restart_number) begin
      heard_number[p] = 1'b1;
      propose = 1'b0;
    end else if (peer == 0) begin
      if (!propose && heard_number[p]) begin
        restart_window(next_number(restart_number));
        propose = 1'b1;
      end
    end else if (number_newer(peer, restart_number) && peer_propose) begin
      restart_window(peer);
      propose = 1'b1;
    end else if (number_newer(peer, restart_number) && propose) begin
      restart_window(next_number(peer));
      propose = 1'b1;
    end
  endfunction

  function automatic void finish_one(int p, real delay = FINISH_SYNC);
    finish_due[p].push_back($realtime + delay);
  endfunction

  function automatic void check_training(int p, flit_t flit);
    bit good = flit[17:2] == 0 && flit[63:39] == 0;
    for (int s = 2; s <= 6; s++)
      if (flit[32*s +: 32] != TRAIN_FILL) good = 1'b0;
    if (!good) model_error($sformatf("port %0d: malformed training flit %h", p, flit));
    if (flit[35:32] == 0 && flit[36]) model_error($sformatf("port %0d: a fresh design proposes", p));
  endfunction

  // finished counts checked against the sent count exactly, not only for a gross jump
  bit strict_counts = 1'b0;

  function automatic void take_counts(int p, flit_t flit, real t_launch);
    bit [5:0] finished = flit_finished(flit);
    int step = int'(6'(finished - heard[p]));
    if (link_state[p] == LINK_READY && strict_counts && step > int'(6'(6'(sent_count[p]) - heard[p])))
      model_error($sformatf("port %0d: finished count %0d in a flit while READY, after %0d, with %0d flits sent: it went back",
                            p, finished, heard[p], sent_count[p] & 63));
    if (link_state[p] == LINK_READY) begin
      if (step != 0) begin
        int outstanding = int'(6'(6'(sent_count[p]) - finished));
        if (outstanding > 50)
          model_error($sformatf("port %0d: finished count %0d is ahead of the %0d flits sent", p, finished,
                                sent_count[p] & 63));
      end
      heard_total[p] += step;
      heard[p] = finished;
    end
    release_report[p] = flit_release(flit);
    report_valid[p] = 1'b1;
    if (!history_holds(1, int'(flit_release(flit)), t_launch - 40.0, t_launch, 3))
      model_error($sformatf("port %0d: release count %0d in a flit, while %0d to %0d vectors had left", p,
                            flit_release(flit), history_at(1, t_launch - 40.0) & 255, history_at(1, t_launch) & 255));
  endfunction

  function automatic void process_event(int p, receive_event_t item);
    flit_t flit = item.flit;
    int kind;
    if (item.what == EVENT_ALIGNMENT_LOST) begin
      if (link_state[p] != LINK_TRAIN) leave_to_train(p, "alignment lost");
      return;
    end
    if (item.what == EVENT_FAILED) begin
      if ((link_state[p] == LINK_OPEN || link_state[p] == LINK_READY) && counting[p]) finish_one(p);
      return;
    end
    kind = flit_kind(flit);
    if (kind == KIND_TRAIN) begin
      int state = int'(flit[38:37]);
      check_training(p, flit);
      if (trace)
        $display("trace %0.3f ns: port %0d training flit state %0d number %0d propose %0d, sibling state %0d number %0d propose %0d",
                 $realtime, p, state, flit[35:32], flit[36], link_state[p], restart_number, propose);
      // every flit sent in READY was idle or had left the buffer, so the design has finished all of them
      if (finish_pending[p] && item.t_launch >= finish_from[p] && state == LINK_TRAIN) begin
        finish_pending[p] = 1'b0;
        if (flit_finished(flit) != finish_expected[p])
          model_error($sformatf("port %0d: finished count %0d in the design's TRAIN flit after the sibling's retrain, while the sibling sent %0d flits in READY",
                                p, flit_finished(flit), finish_expected[p]));
        else $display("note %0.3f ns: port %0d finished count %0d after the sibling's retrain", $realtime, p,
                      flit_finished(flit));
      end
      if (finish_pending[p] && item.t_launch >= finish_from[p] && state != LINK_TRAIN) begin
        finish_pending[p] = 1'b0;
        model_error($sformatf("port %0d: no TRAIN flit of the design after the sibling's retrain", p));
      end
      if (item.t_launch < newest_training_launch && flit[35:32] != newest_training_number) numbers_reordered++;
      else if (item.t_launch > newest_training_launch) begin
        newest_training_launch = item.t_launch;
        newest_training_number = flit[35:32];
      end
      peer_seen[p] = 1'b1;
      peer_state[p] = state;
      peer_number[p] = flit[35:32];
      restart_rules(p, flit[35:32], flit[36]);
      // held in SYNC, so the design's link waits in OPEN, then a retrain
      if (sib_retrain_at_open[p] && state == LINK_OPEN && link_state[p] == LINK_SYNC) begin
        sib_retrain_at_open[p] = 1'b0;
        leave_to_train(p, "directed retrain while the design is in OPEN");
        return;
      end
      if (link_state[p] == LINK_READY && state < LINK_OPEN)
        leave_to_train(p, $sformatf("training flit with state %0d", state));
      else if (link_state[p] == LINK_OPEN && state == LINK_TRAIN)
        leave_to_train(p, "training flit with state TRAIN");
      else if (link_state[p] != LINK_TRAIN && flit[35:32] != restart_number)
        leave_to_train(p, "training flit with another restart number");
      if (link_state[p] == LINK_OPEN && state == LINK_OPEN) peer_open_seen[p] = 1'b1;
      return;
    end
    // idle, start and data flits
    if (link_state[p] == LINK_OPEN) peer_open_seen[p] = 1'b1;
    if (link_state[p] != LINK_OPEN && link_state[p] != LINK_READY) return;
    counting[p] = 1'b1;
    take_counts(p, flit, item.t_launch);
    if (kind == KIND_IDLE) begin
      if (flit[17:10] != 0 || flit[223:32] != 0) model_error($sformatf("port %0d: malformed idle flit %h", p, flit));
      if (!history_holds(0, int'(flit_sequence(flit)), item.t_launch - 40.0, item.t_launch, 0))
        model_error($sformatf("port %0d: idle flit carries next sequence %0d, while %0d to %0d vectors were accepted",
                              p, flit_sequence(flit), history_at(0, item.t_launch - 40.0) & 255,
                              history_at(0, item.t_launch) & 255));
      seen_report[p] = flit_sequence(flit);
      seen_valid[p] = 1'b1;
      finish_one(p);
    end else begin
      buffered_t entry;
      entry.flit = flit;
      entry.t = $realtime;
      entry.t_launch = item.t_launch;
      receive_buffer[p].push_back(entry);
      if (receive_buffer[p].size() > BUFFER_DEPTH)
        model_error($sformatf("port %0d: %0d vector flits in the receive buffer, more than the credit allows", p,
                              receive_buffer[p].size()));
      if (receive_buffer[p].size() > sib_buffer_peak) sib_buffer_peak = receive_buffer[p].size();
    end
  endfunction

  function automatic void link_step(int p);
    int state_before = link_state[p];
    if (outage_active[p]) return;
    if (hold_ticks[p] < HOLD_TICKS) hold_ticks[p]++;
    case (link_state[p])
      LINK_TRAIN:
        if (aligned[p] && peer_seen[p] && peer_number[p] == restart_number && restart_number != 0 &&
            train_sent[p] >= 4) begin
          link_state[p] = LINK_SYNC;
          if (paired_epoch != epoch) begin
            paired_epoch = epoch;
            board_session(epoch, $realtime);
          end
        end
      LINK_SYNC:
        if (!aligned[p] || peer_number[p] != restart_number) link_state[p] = LINK_TRAIN;
        else if (peer_state[p] >= LINK_SYNC && receive_buffer[p].size() == 0 && !sib_retrain_at_open[p] &&
                 !sib_hold_sync[p]) begin
          link_state[p] = LINK_OPEN;
          counting[p] = 1'b0;
          finished_visible[p] = 0;
          finish_due[p].delete();
          open_training_sent[p] = 0;
          peer_open_seen[p] = 1'b0;
        end
      LINK_OPEN:
        if (open_training_sent[p] >= 2 && peer_open_seen[p] && hold_ticks[p] >= HOLD_TICKS && !sib_open_damage[p]) begin
          link_state[p] = LINK_READY;
          sent_count[p] = 0;
          heard[p] = 0;
          heard_total[p] = 0;
          sent_total[p] = 0;
          vector_sent_at[p] = 0;
        end
      default: ;
    endcase
    if (trace && link_state[p] != state_before)
      $display("trace %0.3f ns: sibling link %0d state %0d", $realtime, p, link_state[p]);
  endfunction

  // the sibling's own vectors
  function automatic vector_t make_vector();
    vector_t vector;
    int fill = random_range(sib_fill_min, sib_fill_max);
    for (int p = 0; p < 4; p++) begin
      if (sib_inject[p] == 3) fill = random_range(5, 12);
      if (sib_inject[p] == 4) fill = random_range(30, 40);
      if (sib_inject[p] == 1 || sib_inject[p] == 2) fill = random_range(20, 40);
    end
    vector.bitmap = random_bitmap('1, fill);
    // some vectors carry a whole beat, or are full
    if (sib_shape_percent > 0 && random_range(1, 100) <= sib_shape_percent) begin
      if (random_range(0, 3) == 0) vector.bitmap = '1;
      else vector.bitmap |= 64'hFFFF << (16 * random_range(0, 3));
    end
    vector.data = keep_marked(random_data(), vector.bitmap);
    vector.profile = 8'(random_range(0, sib_profile_count - 1));
    return vector;
  endfunction

  function automatic bit window_open();
    return mod256(next_sequence - int'(peer_released)) < 128 || next_sequence <= sib_send_until;
  endfunction

  function automatic int choose_port(int flits);
    int best = -1;
    int best_room = -1;
    for (int k = 1; k <= 4; k++) begin
      int p = (round_robin + k) % 4;
      int room = QUEUE_DEPTH - transmit_queue[p].size();
      if (link_state[p] != LINK_READY || outage_active[p] || room < flits) continue;
      if (sib_inject[p] != 0) room += 100;
      if (room > best_room) begin
        best = p;
        best_room = room;
      end
    end
    return best;
  endfunction

  function automatic void enqueue_vector(int p, vector_t vector);
    flit_list_t flits = vector_flits(8'(next_sequence), vector);
    int total = flits.size();
    int corrupt_first = total;
    int corrupt_last = -1;
    int lost_profile = -1;
    if (sib_inject[p] != 0) begin
      case (sib_inject[p])
        1: if (total >= 3) begin
             corrupt_first = 1;
             corrupt_last = 1;
             lost_profile = vector.profile;
             sib_discard_expected[p] += total - 2;
           end
        2: if (total >= 2) begin
             corrupt_first = 0;
             corrupt_last = 0;
             lost_profile = 0;
             sib_discard_expected[p] += total - 1;
           end
        3: if (total <= 3) begin
             corrupt_first = 0;
             corrupt_last = total - 1;
             lost_profile = 0;
           end
        4: if (total >= 5) begin
             corrupt_first = 0;
             corrupt_last = total - 1;
             lost_profile = 0;
           end
        default: ;
      endcase
      inject_kind = sib_inject[p];
      if (corrupt_last >= 0) begin
        $display("note %0.3f ns: lane error of kind %0d on port %0d, sibling sequence %0d, flits %0d to %0d of %0d",
                 $realtime, sib_inject[p], p, mod256(next_sequence), corrupt_first, corrupt_last, total);
        sib_inject[p] = 0;
      end
    end
    for (int f = 0; f < total; f++) begin
      queued_t item;
      item.flit = flits[f];
      item.epoch = epoch;
      item.index = next_sequence;
      item.corrupt = f >= corrupt_first && f <= corrupt_last;
      transmit_queue[p].push_back(item);
    end
    board_sib_sent(epoch, next_sequence, vector, p, $realtime);
    if (corrupt_last >= 0) board_sib_lossy(epoch, next_sequence, lost_profile, inject_kind == 1);
    next_sequence++;
    round_robin = p;
  endfunction

  function automatic void steer();
    int p;
    if (restart_number == 0 || !window_open()) return;
    if (!sib_traffic) return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    if (!pending_valid) begin
      pending_vector = make_vector();
      pending_valid = 1'b1;
    end
    p = choose_port(flit_count(pending_vector.bitmap));
    if (p < 0) return;
    enqueue_vector(p, pending_vector);
    pending_valid = 1'b0;
    gap_left = sib_gap_ticks;
  endfunction

  function automatic void merge_reports();
    int span = mod256(next_sequence - int'(peer_released));
    int best = 0;
    for (int p = 0; p < 4; p++) begin
      int ahead;
      if (!report_valid[p]) continue;
      ahead = mod256(int'(release_report[p]) - int'(peer_released));
      if (ahead <= span && ahead > best) best = ahead;
    end
    peer_released = 8'(int'(peer_released) + best);
  endfunction

  function automatic void head_step();
    bit [7:0] slot = 8'(head);
    int furthest = 0;
    if (entry_state[slot] != 0) begin
      if (!sib_pause_release) release_head(entry_state[slot] == 2);
      return;
    end
    if (lost_until > head) begin
      release_head(1'b1);
      return;
    end
    for (int p = 0; p < 4; p++) begin
      int ahead;
      if (!seen_valid[p]) continue;
      ahead = mod256(int'(seen_report[p]) - head);
      if (ahead >= 1 && ahead <= 128 && ahead > furthest) furthest = ahead;
    end
    if (furthest == 0 || any_drain_paused()) begin
      head_timer = 0;
      return;
    end
    if (head_timer == 0) timer_reach = head + furthest;
    head_timer++;
    if (head_timer >= sib_timeout_ticks) begin
      lost_until = timer_reach;
      release_head(1'b1);
    end
  endfunction

  function automatic void tick();
    if (sib_core_reset_when == 1) begin
      sib_core_reset_when = 0;
      core_reset_self();
    end
    for (int p = 0; p < 4; p++) begin
      if (sib_retrain[p]) begin
        sib_retrain[p] = 1'b0;
        if (sib_finish_check[p]) begin
          sib_finish_check[p] = 1'b0;
          if (link_state[p] != LINK_READY) model_error($sformatf("port %0d: finished-count check asked for while the link is not READY", p));
          else if (heard_total[p] < vector_sent_at[p])
            model_error($sformatf("port %0d: finished-count check asked for while vector flits are unfinished", p));
          else begin
            finish_pending[p] = 1'b1;
            finish_expected[p] = 6'(sent_count[p]);
            finish_from[p] = $realtime + 40.0;
          end
        end
        if (link_state[p] != LINK_TRAIN) leave_to_train(p, "directed retrain");
      end
      if (sib_outage[p] != outage_active[p]) begin
        outage_active[p] = sib_outage[p];
        if (outage_active[p]) begin
          outage_record[p] = board_disturb_begin($realtime, $sformatf("sibling port %0d stops", p));
          leave_to_train(p, "outage");
          aligned[p] = 1'b0;
          receive_events[p].delete();
          receive_buffer[p].delete();
          peer_seen[p] = 1'b0;
        end else board_disturb_end(outage_record[p], $realtime, $sformatf("sibling port %0d starts again", p));
      end
      while (receive_events[p].size() > 0 && receive_events[p][0].t + RECEIVE_PIPELINE + skew_in[p] <= $realtime)
        process_event(p, receive_events[p].pop_front());
      if (receive_buffer[p].size() > 0 && !sib_pause_drain[p] &&
          receive_buffer[p][0].t + DRAIN_DELAY <= $realtime) begin
        buffered_t entry = receive_buffer[p].pop_front();
        if (link_state[p] == LINK_OPEN || link_state[p] == LINK_READY) begin
          sib_flits_received[p]++;
          if (sib_flits_received[p] == sib_pause_at[p]) begin
            sib_pause_at[p] = -1;
            sib_pause_drain[p] = 1'b1;
          end
          sib_last_received[p] = $realtime;
          extract(p, entry.flit, entry.t_launch);
          seen_report[p] = 8'(flit_sequence(entry.flit) + 1);
          seen_valid[p] = 1'b1;
        end
        finish_one(p, TAKEN_SYNC + FINISH_SYNC);
      end
      link_step(p);
    end
    merge_reports();
    head_step();
    steer();
  endfunction

  // serializer
  function automatic flit_t next_flit(int p);
    flit_t flit;
    bit corrupt = 1'b0;
    bit damage_release = 1'b0;
    slot_made[p].sent = SENT_TRAINING;
    while (finish_due[p].size() > 0 && finish_due[p][0] <= $realtime) begin
      void'(finish_due[p].pop_front());
      finished_visible[p]++;
    end
    if (link_state[p] == LINK_READY) begin
      if (transmit_queue[p].size() > 0 && int'(6'(6'(sent_count[p]) - heard[p])) < 32) begin
        queued_t item = transmit_queue[p].pop_front();
        flit = item.flit;
        corrupt = item.corrupt;
        sib_flits_sent[p]++;
        vector_sent_at[p] = sent_total[p] + 1;
        slot_made[p].sent = SENT_VECTOR;
        slot_made[p].epoch = item.epoch;
        slot_made[p].index = item.index;
        slot_made[p].intact = !corrupt;
      end else begin
        flit = idle_flit(8'(next_sequence));
        slot_made[p].sent = SENT_IDLE;
        slot_made[p].epoch = epoch;
        slot_made[p].index = next_sequence;
        // damaged flits three apart, so that the alignment holds
        if (sib_release_damage[p] > 0 && release_damage_gap[p] == 0) begin
          damage_release = 1'b1;
          sib_release_damage[p]--;
          release_damage_gap[p] = 3;
        end else if (release_damage_gap[p] > 0) release_damage_gap[p]--;
      end
      sent_count[p]++;
      sent_total[p]++;
    end else begin
      flit = training_flit(restart_number, propose, link_state[p]);
      if (link_state[p] == LINK_OPEN) open_training_sent[p]++;
      // the design is in OPEN and has had no idle or vector flit yet, so this flit is not counted on either side
      if (link_state[p] == LINK_OPEN && sib_open_damage[p] && peer_state[p] == LINK_OPEN) begin
        sib_open_damage[p] = 1'b0;
        corrupt = 1'b1;
        board_disturb($realtime, $sformatf("sibling damages an OPEN training flit on link %0d", p));
      end
      if (link_state[p] == LINK_TRAIN && train_sent[p] < 4) train_sent[p]++;
      // every fourth training flit fails its crc, so no four in a row pass
      if (sib_train_damage[p]) begin
        train_damage_count[p] = (train_damage_count[p] + 1) % 4;
        if (train_damage_count[p] == 0) corrupt = 1'b1;
      end
      if (sib_core_reset_when == 4 && propose) begin
        sib_core_reset_when = 0;
        $display("note %0.3f ns: the sibling's proposal %0d leaves on link %0d alone; the sibling is reset", $realtime,
                 restart_number, p);
        core_reset_self();
      end
    end
    flit = stamp(flit, 6'(finished_visible[p]), 8'(head));
    if (corrupt) begin
      flit[45] = ~flit[45];
      flit[130] = ~flit[130];
      if (flit_kind(flit) != KIND_TRAIN) sib_crc_injected[p]++;
    end
    // an idle flit whose release count is damaged to a value ahead of the true one; it fails its crc
    if (damage_release) begin
      int k = 0;
      while (k < 6 && flit[24 + k]) k++;
      flit[24 + k] = ~flit[24 + k];
      board_disturb($realtime, $sformatf("sibling damages the release count of an idle flit on link %0d (%0d to %0d)",
                                         p, head & 255, flit_release(flit)));
    end
    return flit;
  endfunction

  // triggers for core resets in quick succession, taken as a training flit is framed, ahead of the pipeline
  function automatic void training_framed(flit_t flit);
    bit [3:0] number = flit[35:32];
    if (sib_core_reset_when == 2 && propose && restart_number != 0 && number == restart_number) begin
      sib_core_reset_when = 0;
      $display("note %0.3f ns: the design carries the sibling's proposal %0d back; the sibling is reset", $realtime,
               number);
      core_reset_self();
    end
    if (watch_design_proposal && flit[36] && number != 0) begin
      watch_design_proposal = 1'b0;
      design_proposal_framed = 1'b1;
      $display("note %0.3f ns: the design proposes %0d", $realtime, number);
    end
  endfunction

  // a vector flit cut short by a transmit reset is the first of a run of flits that fail their crc
  int cut_vector_flits [4] = '{default: 0};

  // framing of the design's lanes
  function automatic void framed(int p, flit_t flit, real t, real t_launch);
    bit good = crc_good(flit);
    receive_event_t item;
    item.flit = flit;
    item.t = t;
    item.t_launch = t_launch;
    if (!aligned[p]) begin
      if (good && flit_kind(flit) == KIND_TRAIN) begin
        good_run[p]++;
        if (good_run[p] >= 4) begin
          aligned[p] = 1'b1;
          fail_run[p] = 0;
          item.what = EVENT_GOOD;
          receive_events[p].push_back(item);
        end
      end else begin
        good_run[p] = 0;
        phase[p] = -1;
      end
      return;
    end
    if (t >= util_from && t < util_to) begin
      util_all_flits++;
      util_tx_all[p]++;
      if (good && flit_kind(flit) >= KIND_START) begin
        util_vector_flits++;
        util_tx_vector[p]++;
      end
    end
    if (good) begin
      fail_run[p] = 0;
      if (flit_kind(flit) >= KIND_START) begin
        sib_flits_framed[p]++;
        sib_last_framed[p] = t;
      end
      item.what = EVENT_GOOD;
      receive_events[p].push_back(item);
      if (flit_kind(flit) == KIND_TRAIN) training_framed(flit);
      return;
    end
    if (!disturbed_between(t - 300.0, t))
      model_error($sformatf("port %0d: flit failed its crc while aligned: %h", p, flit));
    if (fail_run[p] == 0 && flit_kind(flit) >= KIND_START) cut_vector_flits[p]++;
    fail_run[p]++;
    item.what = EVENT_FAILED;
    receive_events[p].push_back(item);
    if (fail_run[p] >= 4) begin
      aligned[p] = 1'b0;
      good_run[p] = 0;
      item.what = EVENT_ALIGNMENT_LOST;
      receive_events[p].push_back(item);
    end
  endfunction

  initial begin
    string run_name;
    int run_seed;
    bit [63:0] state;
    int order [4] = '{0, 1, 2, 3};
    if (!$value$plusargs("test=%s", run_name)) run_name = "workload";
    if (!$value$plusargs("seed=%d", run_seed)) run_seed = 1;
    state = 64'h2545_F491_4F6C_DD1D ^ (64'(run_seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int i = 0; i < run_name.len(); i++) state = (state ^ 64'(run_name[i])) * 64'h0000_0100_0000_01B3;
    for (int direction = 0; direction < 2; direction++) begin
      real skew [4];
      for (int i = 3; i > 0; i--) begin
        int j;
        int swap;
        state = state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
        j = int'(state[62:33] % 30'(i + 1));
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      skew[order[0]] = 0.0;
      skew[order[1]] = 3.0 * SKEW_CYCLE;
      for (int k = 2; k < 4; k++) begin
        state = state * 64'h5851_F42D_4C95_7F2D + 64'h1405_7B7E_F767_814F;
        skew[order[k]] = real'(state[62:33] % 30'd241) * 0.01;
      end
      for (int i = 0; i < 4; i++)
        if (direction == 0) skew_out[i] = skew[i];
        else skew_in[i] = skew[i];
    end
    $display("note: link delays of the sibling, out %0.2f %0.2f %0.2f %0.2f ns, in %0.2f %0.2f %0.2f %0.2f ns",
             skew_out[0], skew_out[1], skew_out[2], skew_out[3], skew_in[0], skew_in[1], skew_in[2], skew_in[3]);
    restart_number = 0;
    propose = 1'b0;
    epoch = 0;
    paired_epoch = -1;
    next_sequence = 0;
    peer_released = 0;
    head = 0;
    head_timer = 0;
    lost_until = 0;
    round_robin = 3;
    gap_left = 0;
    pending_valid = 1'b0;
    for (int i = 0; i < 256; i++) entry_state[i] = 0;
    for (int p = 0; p < 4; p++) begin
      link_state[p] = LINK_TRAIN;
      aligned[p] = 1'b0;
      phase[p] = 0;
      good_run[p] = 0;
      fail_run[p] = 0;
      outage_active[p] = 1'b0;
      peer_seen[p] = 1'b0;
      peer_state[p] = LINK_TRAIN;
      peer_number[p] = 0;
      peer_open_seen[p] = 1'b0;
      open_training_sent[p] = 0;
      hold_ticks[p] = HOLD_TICKS;
      train_sent[p] = 0;
      counting[p] = 1'b0;
      finished_visible[p] = 0;
      sent_count[p] = 0;
      heard[p] = 0;
      heard_total[p] = 0;
      sent_total[p] = 0;
      report_valid[p] = 1'b0;
      seen_valid[p] = 1'b0;
      heard_number[p] = 1'b0;
      current_active[p] = 1'b0;
      finish_pending[p] = 1'b0;
      vector_sent_at[p] = 0;
    end
    #(0.111);
    forever begin
      #(TICK);
      tick();
    end
  end

  for (genvar p = 0; p < 4; p++) begin : link
    logic [63:0] lane_out = '0;
    logic clock_out = 1'b0;
    wire [63:0] lane_in = capture_lane[p];
    wire clock_in = capture_clock[p];

    assign launch_lane[p] = lane_out;
    assign launch_clock[p] = clock_out;

    slot_t slots [$];

    // flit slots, made at the serializer's pace
    initial begin
      slot_t slot;
      #(start_offset[p]);
      forever begin
        slot.sent = SENT_TRAINING;
        if (outage_active[p] || sib_outage[p]) begin
          slot.what = SLOT_QUIET;
          slots.push_back(slot);
          #(4.0 * half_period[p]);
        end else if (sib_slip[p]) begin
          sib_slip[p] = 1'b0;
          board_disturb($realtime, $sformatf("sibling link %0d slips one bit time", p));
          slot.what = SLOT_SLIP;
          slots.push_back(slot);
          #(half_period[p]);
        end else begin
          slot.flit = next_flit(p);
          slot.what = SLOT_FLIT;
          slot.sent = slot_made[p].sent;
          slot.epoch = slot_made[p].epoch;
          slot.index = slot_made[p].index;
          slot.intact = slot_made[p].intact;
          slots.push_back(slot);
          #(4.0 * half_period[p]);
        end
      end
    end

    // the same slots on the lanes after the link's delay: lanes change at the sibling's clock edge, the
    // forwarded clock 200 ps later
    initial begin
      slot_t slot;
      #(start_offset[p]);
      #(skew_out[p] + 0.001);
      forever begin
        while (slots.size() == 0) #(0.001);
        slot = slots.pop_front();
        if (slot.what != SLOT_SLIP && $realtime >= util_from && $realtime < util_to) begin
          util_rx_all[p]++;
          if (slot.what == SLOT_FLIT && slot.sent == SENT_VECTOR) util_rx_vector[p]++;
        end
        if (slot.what == SLOT_QUIET) #(4.0 * half_period[p]);
        else if (slot.what == SLOT_SLIP) begin
          #(0.200);
          clock_out = ~clock_out;
          #(half_period[p] - 0.200);
        end else begin
          if (slot.sent == SENT_VECTOR) begin
            sib_last_sent[p] = $realtime;
            board_sib_flit_sent(slot.epoch, slot.index, slot.intact, $realtime);
          end else if (slot.sent == SENT_IDLE) board_sib_idle_sent(slot.epoch, slot.index, $realtime);
          for (int b = 0; b < 4; b++) begin
            lane_out = slot.flit[64*b +: 64];
            #(0.200);
            clock_out = ~clock_out;
            #(half_period[p] - 0.200);
          end
        end
      end
    end

    real last_change = -1.0;
    real last_edge = -1.0;
    flit_t shift = '0;
    real word_launch [4] = '{default: 0.0};

    always @(lane_in) last_change = $realtime;

    logic clock_before = 1'bx;

    always @(clock_in) begin
      real t;
      real launch;
      bit edge_seen;
      t = $realtime;
      edge_seen = (clock_before === 1'b0 || clock_before === 1'b1) && (clock_in === ~clock_before);
      clock_before = clock_in;
      if (edge_seen && !outage_active[p]) begin
        if (last_edge >= 0.0 && last_change > last_edge && t - last_change < 0.390) begin
          launch = last_change;
          if (t - last_change < 0.197 || t - last_change > 0.203)
            model_error($sformatf("port %0d: lanes changed %0.3f ns before the forwarded clock edge", p,
                                  t - last_change));
        end else launch = t - 0.200;
        if ($isunknown(lane_in) && aligned[p])
          model_error($sformatf("port %0d: unknown lane value", p));
        last_edge = t;
        shift = {lane_in, shift[255:64]};
        word_launch[0] = word_launch[1];
        word_launch[1] = word_launch[2];
        word_launch[2] = word_launch[3];
        word_launch[3] = launch;
        phase[p]++;
        if (phase[p] >= 4) begin
          phase[p] = 0;
          framed(p, shift, t, word_launch[0]);
        end
      end else if (outage_active[p]) begin
        phase[p] = 0;
        good_run[p] = 0;
        fail_run[p] = 0;
      end
    end
  end

endmodule
