package temari_scoreboard_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import temari_tb_pkg::*;

  // sibling settings, written by the run
  bit sib_traffic = 1'b0;
  int sib_fill_min = 32;
  int sib_fill_max = 32;
  int sib_profile_count = 8;
  int sib_gap_ticks = 0;
  bit sib_pause_release = 1'b0;
  bit sib_pause_drain [4] = '{default: 1'b0};
  bit sib_outage [4] = '{default: 1'b0};
  int sib_inject [4] = '{default: 0};
  int sib_timeout_ticks = 600;
  int sib_send_until = -1;
  bit sib_retrain [4] = '{default: 1'b0};
  bit sib_retrain_at_open [4] = '{default: 1'b0};
  bit sib_slip [4] = '{default: 1'b0};
  int sib_shape_percent = 0;
  bit sib_open_damage [4] = '{default: 1'b0};
  bit sib_train_damage [4] = '{default: 1'b0};
  bit sib_hold_sync [4] = '{default: 1'b0};
  int sib_release_damage [4] = '{default: 0};
  int sib_pause_at [4] = '{default: -1};
  bit sib_finish_check [4] = '{default: 1'b0};

  // the sibling's own core reset: 1 at its next tick, 2 when a flit of the design that carries the sibling's
  // proposed number is framed, 4 as soon as its first proposal has left on one link
  int sib_core_reset_when = 0;
  bit watch_design_proposal = 1'b0;
  bit design_proposal_framed = 1'b0;

  // figures gathered by the sibling
  real util_from = 0.0;
  real util_to = 0.0;
  longint util_vector_flits = 0;
  longint util_all_flits = 0;
  // per link: this die's lanes as framed by the sibling, and the sibling's lanes as launched
  longint util_tx_vector [4] = '{default: 0};
  longint util_tx_all [4] = '{default: 0};
  longint util_rx_vector [4] = '{default: 0};
  longint util_rx_all [4] = '{default: 0};
  bit latency_recording = 1'b0;
  real latency_max = 0.0;
  real latency_min = 1.0e9;
  int latency_count = 0;
  int sib_flits_sent [4] = '{default: 0};
  int sib_flits_received [4] = '{default: 0};
  int sib_flits_framed [4] = '{default: 0};
  real sib_last_framed [4] = '{default: 0.0};
  int sib_crc_injected [4] = '{default: 0};
  int sib_discard_expected [4] = '{default: 0};
  int sib_retrains [4] = '{default: 0};
  int sib_restarts = 0;
  int sib_core_resets = 0;
  int sib_late = 0;
  int sib_buffer_peak = 0;
  int lost_at_sibling = 0;
  int lost_at_dut = 0;
  real sib_last_received [4] = '{default: 0.0};
  real sib_last_sent [4] = '{default: 0.0};

  bit trace = 1'b0;

  // errors
  int error_count = 0;
  int error_limit = 20;
  real now_ns = 0.0;

  // disturbances: resets, lane errors, outages and retrains, each an interval of time
  real disturb_from [$];
  real disturb_to [$];

  // count histories, for the count fields in flit headers
  typedef struct {
    real t;
    int value;
  } history_t;

  history_t accepted_history [$];
  history_t out_history [$];

  function automatic int history_at(int which, real t);
    int size = (which == 0) ? accepted_history.size() : out_history.size();
    for (int i = size - 1; i >= 0; i--) begin
      history_t point = (which == 0) ? accepted_history[i] : out_history[i];
      if (point.t <= t) return point.value;
    end
    return 0;
  endfunction

  // map model
  typedef struct {
    int map;
    int profile;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit resolved;
    int grace;
    longint old_last;
    longint new_first;
  } map_write_t;

  bit [63:0] mask_value [256];
  bit [63:0] default_value [256];
  int mask_pending [256];
  int default_pending [256];
  map_write_t map_writes [$];
  longint ready_low_cycles [$];

  // vectors of this die, checked at the sibling
  typedef struct {
    bit [2047:0] data;
    bit [63:0] bitmap;
    bit [7:0] profile;
    bit [63:0] mask;
    int write_id;
    real t_accept;
    longint cycle;
    int state;
  } ours_t;

  ours_t ours [$];
  int ours_epoch_base [$];
  int ours_released [$];
  int ours_epoch = 0;
  int accepted_total = 0;
  int accepted_in_epoch = 0;
  int accepted_since_reset = 0;
  int ours_delivered = 0;
  int ours_last_port = -1;

  // vectors of the sibling, checked at out_*
  typedef struct {
    vector_t vector;
    int epoch;
    int index;
    int port;
    real t_sent;
    real t_last_launch;
    bit lossy;
    bit early;
    int lost_profile;
  } sibling_vector_t;

  sibling_vector_t sib_queue [$];
  int sib_epoch = 0;

  // the design's release count as the sibling last heard it when its window restarted, by the epoch that ended:
  // the design had read every vector below it into its egress, and each must still leave
  int sib_read_limit [int];
  int read_left_after_restart = 0;
  int read_missing = 0;
  int read_counted_lost = 0;
  int session_core_resets = 0;
  int out_total = 0;
  int out_in_epoch = 0;
  int out_errors = 0;
  int out_errors_in_epoch = 0;
  int out_since_reset = 0;
  int out_errors_since_reset = 0;
  int sib_sent_total = 0;
  real last_out_time = 0.0;
  real out_ready_low_time = 0.0;
  real head_timeout_ns = 726.0;
  real core_period_ns = 0.709;

  // head timer batches: the head that started one, and the bounds on the furthest report m it captured
  bit batch_valid = 1'b0;
  int batch_epoch = 0;
  int batch_index = 0;
  real batch_time = 0.0;
  real batch_head_moved = 0.0;
  int batch_reach = 0;
  int batch_sure = 0;
  real batch_sure_from = 0.0;

  // furthest next sequence carried by the sibling's intact idle and vector flits, by launch time
  typedef struct {
    real t;
    int epoch;
    int reach;
  } reach_point_t;

  reach_point_t reach_history [$];
  int reach_epoch = 0;
  int reach_furthest = 0;

  // core resets of this die
  int core_resets = 0;

  // with four links a stale proposal that arrives on two links can add a restart when both dies are reset
  // within a round trip
  int extra_restarts_allowed = 0;

  // the bodies sit in a class, so that the simulator builds each once instead of inlining it at every call
  class temari_scoreboard;

    static function void board_error(string text);
      error_count++;
      $display("ERROR %0.3f ns: %s", now_ns, text);
      if (error_count >= error_limit) begin
        $display("too many errors");
        $display("BENCH FAIL");
        $fatal(1, "bench stopped after %0d errors", error_count);
      end
    endfunction

    static function void board_disturb(real t, string why);
      disturb_from.push_back(t);
      disturb_to.push_back(t);
      $display("note %0.3f ns: %s", t, why);
    endfunction

    static function int board_disturb_begin(real t, string why);
      disturb_from.push_back(t);
      disturb_to.push_back(1.0e12);
      $display("note %0.3f ns: %s", t, why);
      return disturb_from.size() - 1;
    endfunction

    static function void board_disturb_end(int id, real t, string why);
      disturb_to[id] = t;
      $display("note %0.3f ns: %s", t, why);
    endfunction

    // whether a disturbance began or ended in the interval
    static function bit event_between(real t0, real t1);
      foreach (disturb_from[i])
        if ((disturb_from[i] >= t0 && disturb_from[i] <= t1) || (disturb_to[i] >= t0 && disturb_to[i] <= t1))
          return 1'b1;
      return 1'b0;
    endfunction

    static function bit disturbed_between(real t0, real t1);
      foreach (disturb_from[i])
        if (disturb_from[i] <= t1 && disturb_to[i] >= t0) return 1'b1;
      return 1'b0;
    endfunction

    static function void history_push(int which, real t, int value);
      history_t point;
      point.t = t;
      point.value = value;
      if (which == 0) begin
        accepted_history.push_back(point);
        if (accepted_history.size() > 8192) accepted_history = accepted_history[4096:$];
      end else begin
        out_history.push_back(point);
        if (out_history.size() > 8192) out_history = out_history[4096:$];
      end
    endfunction

    // whether value (mod 256) was the count, or up to ahead more, at some time in [t_low, t_high]
    static function bit history_holds(int which, int value, real t_low, real t_high, int ahead);
      int size = (which == 0) ? accepted_history.size() : out_history.size();
      for (int i = size - 1; i >= 0; i--) begin
        history_t point = (which == 0) ? accepted_history[i] : out_history[i];
        if (point.t > t_high) continue;
        for (int k = 0; k <= ahead; k++)
          if (((point.value + k) & 255) == (value & 255)) return 1'b1;
        if (point.t <= t_low) return 1'b0;
      end
      return (value & 255) <= ahead;
    endfunction

    static function void maps_reset();
      for (int i = 0; i < 256; i++) begin
        mask_value[i] = '1;
        default_value[i] = '0;
        mask_pending[i] = -1;
        default_pending[i] = -1;
      end
    endfunction

    static function bit mask_write_open();
      foreach (map_writes[i])
        if (map_writes[i].map == 0 && !map_writes[i].resolved) return 1'b1;
      return 1'b0;
    endfunction

    static function int map_write_issue(int map, int profile, bit [63:0] value);
      map_write_t record;
      record.map = map;
      record.profile = profile;
      record.old_value = (map == 0) ? mask_value[profile] : default_value[profile];
      record.new_value = value;
      record.resolved = 1'b0;
      record.grace = 0;
      record.old_last = -1;
      record.new_first = 64'h7FFF_FFFF_FFFF_FFFF;
      map_writes.push_back(record);
      if (map == 0) mask_pending[profile] = map_writes.size() - 1;
      else default_pending[profile] = map_writes.size() - 1;
      return map_writes.size() - 1;
    endfunction

    static function void map_write_check_order(int id);
      if (map_writes[id].old_last > map_writes[id].new_first)
        board_error($sformatf("%s map word of profile %0d went back to the old value (old at %0d, new at %0d)",
                              map_writes[id].map == 0 ? "mask" : "default", map_writes[id].profile,
                              map_writes[id].old_last, map_writes[id].new_first));
    endfunction

    // the value that the map holds once the access is over
    static function void map_write_resolve(int id, bit [63:0] value);
      int profile = map_writes[id].profile;
      bit abandoned = value != map_writes[id].new_value;
      map_writes[id].resolved = 1'b1;
      map_write_check_order(id);
      if (abandoned && map_writes[id].new_first != 64'h7FFF_FFFF_FFFF_FFFF)
        board_error($sformatf("a vector used the new word of profile %0d, which was never written", profile));
      if (map_writes[id].map == 0) begin
        mask_value[profile] = value;
        if (mask_pending[profile] == id) mask_pending[profile] = -1;
      end else begin
        default_value[profile] = value;
        // vectors already read into the egress skid buffer keep the old word
        map_writes[id].grace = abandoned ? 0 : 4;
        if (abandoned && default_pending[profile] == id) default_pending[profile] = -1;
      end
    endfunction

    // returns 0 when neither word explains what was seen
    static function bit map_write_use(int id, bit old_fits, bit new_fits, longint order);
      if (!old_fits && !new_fits) return 1'b0;
      if (old_fits && !new_fits) begin
        if (order > map_writes[id].old_last) map_writes[id].old_last = order;
      end
      if (new_fits && !old_fits) begin
        if (order < map_writes[id].new_first) map_writes[id].new_first = order;
      end
      map_write_check_order(id);
      return 1'b1;
    endfunction

    // every mask switch needs a cycle with in_ready low between the last old and the first new word
    static function void mask_switch_check();
      foreach (map_writes[i]) begin
        bit found = 1'b0;
        if (map_writes[i].map != 0) continue;
        if (map_writes[i].old_last < 0 || map_writes[i].new_first == 64'h7FFF_FFFF_FFFF_FFFF) continue;
        foreach (ready_low_cycles[c])
          if (ready_low_cycles[c] > map_writes[i].old_last && ready_low_cycles[c] < map_writes[i].new_first)
            found = 1'b1;
        if (!found)
          board_error($sformatf("mask write of profile %0d took effect with in_ready high (cycles %0d to %0d)",
                                map_writes[i].profile, map_writes[i].old_last, map_writes[i].new_first));
      end
    endfunction

    static function void board_start();
      maps_reset();
      ours_epoch_base.push_back(0);
      ours_released.push_back(0);
      history_push(0, 0.0, 0);
      history_push(1, 0.0, 0);
    endfunction

    static function void board_accept(bit [2047:0] data, bit [63:0] bitmap, bit [7:0] profile, real t,
                                         longint cycle);
      ours_t entry;
      entry.data = data;
      entry.bitmap = bitmap;
      entry.profile = profile;
      entry.mask = mask_value[profile];
      entry.write_id = mask_pending[profile];
      entry.t_accept = t;
      entry.cycle = cycle;
      entry.state = 0;
      ours.push_back(entry);
      accepted_total++;
      accepted_in_epoch++;
      accepted_since_reset++;
      history_push(0, t, accepted_in_epoch);
    endfunction

    static function int ours_position(int epoch, int index);
      int last;
      if (epoch >= ours_epoch_base.size()) return -1;
      last = (epoch + 1 < ours_epoch_base.size()) ? ours_epoch_base[epoch + 1] : ours.size();
      if (ours_epoch_base[epoch] + index >= last) return -1;
      return ours_epoch_base[epoch] + index;
    endfunction

    static function void board_ours_complete(int epoch, int index, vector_t got, int port, real t_launch);
      int position = ours_position(epoch, index);
      bit [63:0] expected;
      now_ns = t_launch;
      if (position < 0) begin
        board_error($sformatf("port %0d delivered sequence %0d (epoch %0d) that was never accepted",
                              port, index & 255, epoch));
        return;
      end
      if (ours[position].state != 0) begin
        board_error($sformatf("port %0d delivered sequence %0d (epoch %0d) a second time", port, index & 255,
                              epoch));
        return;
      end
      ours[position].state = 1;
      ours_delivered++;
      ours_last_port = port;
      if (got.profile != ours[position].profile)
        board_error($sformatf("sequence %0d: profile %0d, expected %0d", index & 255, got.profile,
                              ours[position].profile));
      if (ours[position].write_id < 0) begin
        expected = ours[position].bitmap & ours[position].mask;
        if (got.bitmap != expected)
          board_error($sformatf("sequence %0d: bitmap %h, expected %h (input %h, mask %h)", index & 255,
                                got.bitmap, expected, ours[position].bitmap, ours[position].mask));
      end else begin
        int id = ours[position].write_id;
        bit old_fits = got.bitmap == (ours[position].bitmap & map_writes[id].old_value);
        bit new_fits = got.bitmap == (ours[position].bitmap & map_writes[id].new_value);
        if (!map_write_use(id, old_fits, new_fits, ours[position].cycle))
          board_error($sformatf("sequence %0d: bitmap %h fits neither mask word (input %h, old %h, new %h)",
                                index & 255, got.bitmap, ours[position].bitmap, map_writes[id].old_value,
                                map_writes[id].new_value));
      end
      if (got.data != keep_marked(ours[position].data, got.bitmap)) begin
        for (int i = 0; i < 64; i++)
          if (got.bitmap[i] && got.data[32*i +: 32] != ours[position].data[32*i +: 32]) begin
            board_error($sformatf("sequence %0d: container %0d is %h, expected %h", index & 255, i,
                                  got.data[32*i +: 32], ours[position].data[32*i +: 32]));
            break;
          end
      end
      if (latency_recording) begin
        real latency = t_launch - ours[position].t_accept;
        if (latency > latency_max) latency_max = latency;
        if (latency < latency_min) latency_min = latency;
        latency_count++;
      end
    endfunction

    // the sibling ended a vector of ours with an error
    static function void board_ours_damaged(int port, int sequence_number, real t, string why);
      now_ns = t;
      if (!disturbed_between(t - 300.0, t))
        board_error($sformatf("port %0d: vector %0d arrived damaged at the sibling (%s)", port,
                              sequence_number, why));
    endfunction

    static function void board_ours_release(int epoch, int index, bit lost, real t);
      int position = ours_position(epoch, index);
      now_ns = t;
      if (epoch >= ours_released.size() || index != ours_released[epoch]) begin
        board_error($sformatf("sibling released index %0d of epoch %0d out of order", index, epoch));
        return;
      end
      ours_released[epoch]++;
      if (position < 0) begin
        board_error($sformatf("sibling released sequence %0d (epoch %0d) that was never accepted",
                              index & 255, epoch));
        return;
      end
      if (lost) begin
        lost_at_sibling++;
        if (ours[position].state == 1)
          board_error($sformatf("sequence %0d was delivered but released as lost", index & 255));
        else if (!disturbed_between(ours[position].t_accept - 200.0, t))
          board_error($sformatf("sequence %0d (accepted at %0.3f ns) was lost with no disturbance", index & 255,
                                ours[position].t_accept));
        ours[position].state = 3;
      end else begin
        if (ours[position].state != 1)
          board_error($sformatf("sequence %0d released before it was delivered", index & 255));
        ours[position].state = 2;
      end
    endfunction

    static function void board_sib_sent(int epoch, int index, vector_t vector, int port, real t);
      sibling_vector_t entry;
      entry.vector = vector;
      entry.epoch = epoch;
      entry.index = index;
      entry.port = port;
      entry.t_sent = t;
      entry.t_last_launch = -1.0;
      entry.lossy = 1'b0;
      entry.early = 1'b0;
      entry.lost_profile = -1;
      sib_queue.push_back(entry);
      sib_sent_total++;
    endfunction

    static function void board_sib_lossy(int epoch, int index, int lost_profile, bit early);
      for (int i = sib_queue.size() - 1; i >= 0; i--)
        if (sib_queue[i].epoch == epoch && sib_queue[i].index == index) begin
          sib_queue[i].lossy = 1'b1;
          sib_queue[i].early = early;
          if (lost_profile >= 0 || sib_queue[i].lost_profile < 0) sib_queue[i].lost_profile = lost_profile;
          return;
        end
    endfunction

    static function void reach_note(int epoch, int next_index, real t);
      reach_point_t point;
      if (epoch != reach_epoch) begin
        reach_epoch = epoch;
        reach_furthest = 0;
      end
      if (next_index <= reach_furthest) return;
      reach_furthest = next_index;
      point.t = t;
      point.epoch = epoch;
      point.reach = next_index;
      reach_history.push_back(point);
      if (reach_history.size() > 8192) reach_history = reach_history[4096:$];
    endfunction

    // the newest point at or before t, or -1
    static function int reach_point(int epoch, real t);
      for (int i = reach_history.size() - 1; i >= 0; i--) begin
        if (reach_history[i].t > t || reach_history[i].epoch > epoch) continue;
        return (reach_history[i].epoch == epoch) ? i : -1;
      end
      return -1;
    endfunction

    static function int reach_at(int epoch, real t);
      int i = reach_point(epoch, t);
      return (i < 0) ? 0 : reach_history[i].reach;
    endfunction

    static function void board_sib_idle_sent(int epoch, int next_index, real t);
      reach_note(epoch, next_index, t);
    endfunction

    static function void board_sib_flit_sent(int epoch, int index, bit intact, real t);
      for (int i = sib_queue.size() - 1; i >= 0; i--)
        if (sib_queue[i].epoch == epoch && sib_queue[i].index == index) begin
          sib_queue[i].t_last_launch = t;
          break;
        end
      if (intact) reach_note(epoch, index + 1, t);
    endfunction

    // a lost vector whose start flit arrived is released with its profile
    static function void board_sib_profile_known(int epoch, int index);
      for (int i = sib_queue.size() - 1; i >= 0; i--)
        if (sib_queue[i].epoch == epoch && sib_queue[i].index == index) begin
          sib_queue[i].lost_profile = sib_queue[i].vector.profile;
          return;
        end
    endfunction

    static function void board_out(bit [2047:0] data, bit [63:0] bitmap, bit [7:0] profile, bit error_flag,
                                      real t, longint order);
      sibling_vector_t entry;
      bit [63:0] expected_bitmap;
      now_ns = t;
      out_total++;
      out_since_reset++;
      for (int i = 0; i < 256; i++)
        if (default_pending[i] >= 0 && map_writes[default_pending[i]].resolved) begin
          if (map_writes[default_pending[i]].grace > 0) map_writes[default_pending[i]].grace--;
          else default_pending[i] = -1;
        end
      // vectors of an earlier session that the design had read before its window restart leave first; one
      // beyond the release count heard may also have been read
      while (sib_queue.size() > 0 && sib_queue[0].epoch < sib_epoch) begin
        bit read = sib_read_limit.exists(sib_queue[0].epoch) && sib_queue[0].index < sib_read_limit[sib_queue[0].epoch];
        if (sib_entry_fits(sib_queue[0], data, bitmap, profile, error_flag)) begin
          read_left_after_restart++;
          break;
        end
        if (read) begin
          read_missing++;
          $display("note %0.3f ns: sibling sequence %0d of epoch %0d, read before the window restart, did not leave",
                   t, sib_queue[0].index & 255, sib_queue[0].epoch);
        end
        void'(sib_queue.pop_front());
      end
      if (sib_queue.size() == 0) begin
        board_error($sformatf("a vector left that the sibling never sent (profile %0d, err %0d)", profile,
                              error_flag));
        return;
      end
      entry = sib_queue.pop_front();
      // a vector of an earlier session does not move the new window's head
      if (entry.epoch == sib_epoch) begin
        out_in_epoch++;
        history_push(1, t, out_in_epoch);
      end
      if (trace)
        $display("trace %0.3f ns: out sibling sequence %0d (port %0d, sent at %0.3f, lossy %0d), err %0d", t,
                 entry.index & 255, entry.port, entry.t_sent, entry.lossy, error_flag);
      if (error_flag) begin
        out_errors++;
        out_errors_in_epoch++;
        out_errors_since_reset++;
        // the receive buffer and the up path hold a vector for well under 200 ns after its last flit
        if (!entry.lossy &&
            !disturbed_between(entry.t_sent - 200.0, entry.t_last_launch < 0.0 ? t : entry.t_last_launch + 200.0))
          board_error($sformatf("sibling sequence %0d (port %0d) left with out_err, but every flit of it was sent intact with no disturbance near it",
                                entry.index & 255, entry.port));
        if (data != 0 || bitmap != 0)
          board_error($sformatf("lost sibling sequence %0d left with data or bitmap", entry.index & 255));
        if (entry.lost_profile >= 0) begin
          if (profile != 8'(entry.lost_profile))
            board_error($sformatf("lost sibling sequence %0d left with profile %0d, expected %0d",
                                  entry.index & 255, profile, entry.lost_profile));
        end else if (profile != 0 && profile != entry.vector.profile)
          board_error($sformatf("lost sibling sequence %0d left with profile %0d", entry.index & 255, profile));
        timeout_check(entry, t);
        last_out_time = t;
        return;
      end
      last_out_time = t;
      if (profile != entry.vector.profile)
        board_error($sformatf("sibling sequence %0d left with profile %0d, expected %0d", entry.index & 255,
                              profile, entry.vector.profile));
      if (default_pending[entry.vector.profile] < 0) begin
        expected_bitmap = entry.vector.bitmap | default_value[entry.vector.profile];
        if (bitmap != expected_bitmap)
          board_error($sformatf("sibling sequence %0d left with bitmap %h, expected %h", entry.index & 255,
                                bitmap, expected_bitmap));
      end else begin
        int id = default_pending[entry.vector.profile];
        bit old_fits = bitmap == (entry.vector.bitmap | map_writes[id].old_value);
        bit new_fits = bitmap == (entry.vector.bitmap | map_writes[id].new_value);
        if (!map_write_use(id, old_fits, new_fits, order))
          board_error($sformatf("sibling sequence %0d left with bitmap %h, which fits neither default word",
                                entry.index & 255, bitmap));
      end
      if (data != keep_marked(entry.vector.data, entry.vector.bitmap)) begin
        for (int i = 0; i < 64; i++)
          if (data[32*i +: 32] != (entry.vector.bitmap[i] ? entry.vector.data[32*i +: 32] : 32'h0)) begin
            board_error($sformatf("sibling sequence %0d: container %0d is %h, expected %h%s", entry.index & 255, i,
                                  data[32*i +: 32], entry.vector.bitmap[i] ? entry.vector.data[32*i +: 32] : 32'h0,
                                  entry.vector.bitmap[i] ? "" : " (not in the stored bitmap)"));
            break;
          end
      end
    endfunction

    // whether a vector at out_* is this sibling vector, intact or lost
    static function bit sib_entry_fits(sibling_vector_t entry, bit [2047:0] data, bit [63:0] bitmap,
                                       bit [7:0] profile, bit error_flag);
      if (error_flag) return data == 0 && bitmap == 0;
      return profile == entry.vector.profile && (bitmap & entry.vector.bitmap) == entry.vector.bitmap &&
             data == keep_marked(entry.vector.data, entry.vector.bitmap);
    endfunction

    // a timer that expires releases its head and every incomplete entry below the report m captured at its
    // start. Reports come only from flits, so m is at most what the sibling had launched intact one timeout
    // before the release, and at least what had surely arrived when the head moved.
    static function void timeout_check(sibling_vector_t entry, real t);
      real period = core_period_ns;
      bit settled = out_ready_low_time < last_out_time - 10.0;
      bit waited = !settled || t - last_out_time >= head_timeout_ns - 8.0 * period;
      int reach = reach_at(entry.epoch, t - head_timeout_ns + 2.0 * period);
      if (!batch_valid || entry.epoch != batch_epoch) begin
        batch_valid = 1'b0;
        batch_epoch = entry.epoch;
        batch_reach = 0;
      end
      if (trace)
        $display("trace %0.3f ns: timeout check of sibling sequence %0d: reach %0d, batch of %0d reaches %0d (surely %0d), %s",
                 t, entry.index & 255, reach & 255, batch_index & 255, batch_reach & 255, batch_sure & 255,
                 waited ? "waited" : "prompt");

      // an error vector leaves once complete, but one that sat a whole timeout at the head may have timed out
      if (entry.early) begin
        if (waited && reach > batch_reach) batch_begin(entry, t, reach);
        return;
      end

      if (entry.index >= reach) begin
        board_error($sformatf("sibling sequence %0d (port %0d, sent at %0.1f ns) left with out_err, but no intact flit launched one head timeout earlier reported it",
                              entry.index & 255, entry.port, entry.t_sent));
        return;
      end

      if (!waited) begin
        if (entry.index >= batch_reach)
          board_error($sformatf("sibling sequence %0d left with out_err %0.1f ns after the head moved, before the head timeout of %0.1f ns, and beyond any report that the timer of sequence %0d captured",
                                entry.index & 255, t - last_out_time, head_timeout_ns, batch_index & 255));
        return;
      end

      // a new timer, though the last one surely covered this vector
      if (batch_valid && entry.index < batch_sure && out_ready_low_time < batch_head_moved - 10.0 &&
          !event_between(batch_sure_from - 10.0, t))
        board_error($sformatf("lost sibling sequence %0d left %0.1f ns after the timeout of sequence %0d, not with it, though it was reported before that head timer started",
                              entry.index & 255, t - batch_time, batch_index & 255));
      batch_begin(entry, t, reach);
    endfunction

    // a flit launched 100 ns before the head moved had surely been reported, and its port's report stays at
    // least that far until a disturbance
    static function void batch_begin(sibling_vector_t entry, real t, int reach);
      int point;
      batch_valid = 1'b1;
      batch_epoch = entry.epoch;
      batch_index = entry.index;
      batch_time = t;
      batch_head_moved = last_out_time - 8.0 * core_period_ns;
      batch_reach = reach;
      point = reach_point(entry.epoch, batch_head_moved - 100.0);
      batch_sure = (point < 0) ? 0 : reach_history[point].reach;
      batch_sure_from = (point < 0) ? t : reach_history[point].t;
    endfunction

    static function void board_core_reset_assert(real t);
      core_resets++;
      sib_read_limit.delete();
      board_disturb(t, "core reset asserted");
    endfunction

    static function void board_core_reset_release(real t);
      foreach (map_writes[i]) map_writes[i].resolved = 1'b1;
      maps_reset();
      accepted_in_epoch = 0;
      out_in_epoch = 0;
      out_errors_in_epoch = 0;
      accepted_since_reset = 0;
      out_since_reset = 0;
      out_errors_since_reset = 0;
      history_push(0, t, 0);
      history_push(1, t, 0);
      board_disturb(t, "core reset released");
    endfunction

    // A session is the sibling's window epoch from the first link that leaves TRAIN in it. The design's own
    // window restart is not visible at its pins. It falls before that point, or a later session follows, and no
    // vector crosses in either direction before the point.
    static function void board_session(int epoch, real t);
      now_ns = t;
      while (ours_epoch_base.size() <= epoch) begin
        ours_epoch_base.push_back(ours.size());
        ours_released.push_back(0);
      end
      ours_epoch_base[epoch] = ours.size();
      ours_epoch = epoch;
      sib_epoch = epoch;
      session_core_resets = core_resets;
      accepted_in_epoch = 0;
      out_in_epoch = 0;
      out_errors_in_epoch = 0;
      history_push(0, t, 0);
      history_push(1, t, 0);
      $display("note %0.3f ns: the dies paired in session %0d", t, epoch);
    endfunction

    static function void board_sib_restart(int epoch, real t);
      now_ns = t;
      sib_restarts++;
      if (sib_restarts > core_resets + sib_core_resets + extra_restarts_allowed)
        board_error($sformatf("sibling restarted its window (epoch %0d) without a core reset of either die", epoch));
      board_disturb(t, "sibling restarted its window");
    endfunction

    static function void board_sib_core_reset(int epoch, real t);
      now_ns = t;
      sib_core_resets++;
      board_disturb(t, $sformatf("sibling core reset (epoch %0d)", epoch));
    endfunction

    // figures at the end of a run
    static function int ours_open_count();
      int count = 0;
      for (int i = ours_epoch_base[ours_epoch]; i < ours.size(); i++)
        if (ours[i].state < 2) count++;
      return count;
    endfunction

    static function int sib_open_count();
      int count = 0;
      foreach (sib_queue[i])
        if (sib_queue[i].epoch == sib_epoch) count++;
      return count;
    endfunction
  endclass

  function automatic void board_error(string text);
    temari_scoreboard::board_error(text);
  endfunction

  function automatic void board_disturb(real t, string why);
    temari_scoreboard::board_disturb(t, why);
  endfunction

  function automatic int board_disturb_begin(real t, string why);
    return temari_scoreboard::board_disturb_begin(t, why);
  endfunction

  function automatic void board_disturb_end(int id, real t, string why);
    temari_scoreboard::board_disturb_end(id, t, why);
  endfunction

  function automatic bit disturbed_between(real t0, real t1);
    return temari_scoreboard::disturbed_between(t0, t1);
  endfunction

  function automatic void history_push(int which, real t, int value);
    temari_scoreboard::history_push(which, t, value);
  endfunction

  function automatic bit history_holds(int which, int value, real t_low, real t_high, int ahead);
    return temari_scoreboard::history_holds(which, value, t_low, t_high, ahead);
  endfunction

  function automatic void maps_reset();
    temari_scoreboard::maps_reset();
  endfunction

  function automatic bit mask_write_open();
    return temari_scoreboard::mask_write_open();
  endfunction

  function automatic int map_write_issue(int map, int profile, bit [63:0] value);
    return temari_scoreboard::map_write_issue(map, profile, value);
  endfunction

  function automatic void map_write_check_order(int id);
    temari_scoreboard::map_write_check_order(id);
  endfunction

  function automatic void map_write_resolve(int id, bit [63:0] value);
    temari_scoreboard::map_write_resolve(id, value);
  endfunction

  function automatic bit map_write_use(int id, bit old_fits, bit new_fits, longint order);
    return temari_scoreboard::map_write_use(id, old_fits, new_fits, order);
  endfunction

  function automatic void mask_switch_check();
    temari_scoreboard::mask_switch_check();
  endfunction

  function automatic void board_start();
    temari_scoreboard::board_start();
  endfunction

  function automatic void board_accept(bit [2047:0] data, bit [63:0] bitmap, bit [7:0] profile, real t, longint cycle);
    temari_scoreboard::board_accept(data, bitmap, profile, t, cycle);
  endfunction

  function automatic int ours_position(int epoch, int index);
    return temari_scoreboard::ours_position(epoch, index);
  endfunction

  function automatic void board_ours_complete(int epoch, int index, vector_t got, int port, real t_launch);
    temari_scoreboard::board_ours_complete(epoch, index, got, port, t_launch);
  endfunction

  function automatic void board_ours_damaged(int port, int sequence_number, real t, string why);
    temari_scoreboard::board_ours_damaged(port, sequence_number, t, why);
  endfunction

  function automatic void board_ours_release(int epoch, int index, bit lost, real t);
    temari_scoreboard::board_ours_release(epoch, index, lost, t);
  endfunction

  function automatic void board_sib_sent(int epoch, int index, vector_t vector, int port, real t);
    temari_scoreboard::board_sib_sent(epoch, index, vector, port, t);
  endfunction

  function automatic void board_sib_lossy(int epoch, int index, int lost_profile, bit early);
    temari_scoreboard::board_sib_lossy(epoch, index, lost_profile, early);
  endfunction

  function automatic void board_sib_idle_sent(int epoch, int next_index, real t);
    temari_scoreboard::board_sib_idle_sent(epoch, next_index, t);
  endfunction

  function automatic void board_sib_flit_sent(int epoch, int index, bit intact, real t);
    temari_scoreboard::board_sib_flit_sent(epoch, index, intact, t);
  endfunction

  function automatic void board_sib_profile_known(int epoch, int index);
    temari_scoreboard::board_sib_profile_known(epoch, index);
  endfunction

  function automatic void board_out(bit [2047:0] data, bit [63:0] bitmap, bit [7:0] profile, bit error_flag, real t, longint order);
    temari_scoreboard::board_out(data, bitmap, profile, error_flag, t, order);
  endfunction

  function automatic void board_core_reset_assert(real t);
    temari_scoreboard::board_core_reset_assert(t);
  endfunction

  function automatic void board_core_reset_release(real t);
    temari_scoreboard::board_core_reset_release(t);
  endfunction

  function automatic void board_sib_restart(int epoch, real t);
    temari_scoreboard::board_sib_restart(epoch, t);
  endfunction

  function automatic void board_sib_core_reset(int epoch, real t);
    temari_scoreboard::board_sib_core_reset(epoch, t);
  endfunction

  function automatic void board_session(int epoch, real t);
    temari_scoreboard::board_session(epoch, t);
  endfunction

  function automatic int ours_open_count();
    return temari_scoreboard::ours_open_count();
  endfunction

  function automatic int sib_open_count();
    return temari_scoreboard::sib_open_count();
  endfunction
endpackage
