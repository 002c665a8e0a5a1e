module temari_d2d #(
  // the ports are built apart at their own B, which this must match
  parameter int B = 8
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          tx_clk,
  input  logic          tx_clk90,
  input  logic          tx_rst_n,
  input  logic          ring_clk,
  input  logic          ring_rst_n,

  input  logic          in_valid,
  output logic          in_ready,
  input  logic [2047:0] in_data,
  input  logic [63:0]   in_bitmap,
  input  logic [7:0]    in_profile,

  output logic          out_valid,
  input  logic          out_ready,
  output logic [2047:0] out_data,
  output logic [63:0]   out_bitmap,
  output logic [7:0]    out_profile,
  output logic          out_err,

  input  logic [7:0]    ring_in_data,
  input  logic          ring_in_valid,
  output logic [7:0]    ring_out_data,
  output logic          ring_out_valid,

  output logic [63:0]   tx0_lane,
  output logic          tx0_fclk,
  output logic [63:0]   tx1_lane,
  output logic          tx1_fclk,
  output logic [63:0]   tx2_lane,
  output logic          tx2_fclk,
  output logic [63:0]   tx3_lane,
  output logic          tx3_fclk,
  input  logic [63:0]   rx0_lane,
  input  logic          rx0_fclk,
  input  logic          rx0_rst_n,
  input  logic [63:0]   rx1_lane,
  input  logic          rx1_fclk,
  input  logic          rx1_rst_n,
  input  logic [63:0]   rx2_lane,
  input  logic          rx2_fclk,
  input  logic          rx2_rst_n,
  input  logic [63:0]   rx3_lane,
  input  logic          rx3_fclk,
  input  logic          rx3_rst_n,

  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]   scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;

  temari_reset_sync u_sync_core_rst (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst)
  );

  temari_reset_sync u_sync_ring_rst (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[7:0] = '0;

  // lanes by port
  logic [63:0] rx_lane [4];
  logic        rx_fclk [4];
  logic        rx_rst_n [4];
  logic [63:0] tx_lane [4];
  logic        tx_fclk [4];

  assign rx_lane[0] = rx0_lane;
  assign rx_lane[1] = rx1_lane;
  assign rx_lane[2] = rx2_lane;
  assign rx_lane[3] = rx3_lane;
  assign rx_fclk[0] = rx0_fclk;
  assign rx_fclk[1] = rx1_fclk;
  assign rx_fclk[2] = rx2_fclk;
  assign rx_fclk[3] = rx3_fclk;
  assign rx_rst_n[0] = rx0_rst_n;
  assign rx_rst_n[1] = rx1_rst_n;
  assign rx_rst_n[2] = rx2_rst_n;
  assign rx_rst_n[3] = rx3_rst_n;
  assign tx0_lane = tx_lane[0];
  assign tx1_lane = tx_lane[1];
  assign tx2_lane = tx_lane[2];
  assign tx3_lane = tx_lane[3];
  assign tx0_fclk = tx_fclk[0];
  assign tx1_fclk = tx_fclk[1];
  assign tx2_fclk = tx_fclk[2];
  assign tx3_fclk = tx_fclk[3];

  // port boundary, both directions
  logic         dn_valid [4];
  logic [1:0]   dn_beat [4];
  logic [7:0]   dn_seq [4];
  logic [7:0]   dn_profile [4];
  logic [63:0]  dn_bitmap [4];
  logic [511:0] dn_data [4];
  logic [3:0]   dn_ready;

  logic [3:0]   up_valid;
  logic [3:0]   up_ready;
  logic [1:0]   up_beat [4];
  logic [7:0]   up_seq [4];
  logic [7:0]   up_profile [4];
  logic [63:0]  up_bitmap [4];
  logic [511:0] up_data [4];
  logic [3:0]   up_last;
  logic [3:0]   up_err;

  logic [3:0]   cr_beat_ret;
  logic [3:0]   cr_slot_ret [4];
  logic [3:0]   cr_peer_valid;
  logic [3:0]   cr_peer_rnum [4];
  logic [3:0]   cr_peer_prop;
  logic [7:0]   cr_peer_release [4];
  logic [7:0]   cr_seen_next [4];
  logic [3:0]   cr_report_valid;

  logic [7:0]   cr_release [4];
  logic [7:0]   cr_next_seq [4];
  logic [3:0]   cr_rnum [4];
  logic [3:0]   cr_prop;
  logic [3:0]   cr_flush;

  logic [7:0]   ring_data [5];
  logic         ring_valid [5];

  temari_port u_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_rst_n(tx_rst_n),
    .rx_fclk(rx_fclk[0]),
    .rx_rst_n(rx_rst_n[0]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cr_port_id(2'd0),

    .dn_valid(dn_valid[0]),
    .dn_beat(dn_beat[0]),
    .dn_seq(dn_seq[0]),
    .dn_profile(dn_profile[0]),
    .dn_bitmap(dn_bitmap[0]),
    .dn_data(dn_data[0]),
    .dn_ready(dn_ready[0]),

    .up_valid(up_valid[0]),
    .up_ready(up_ready[0]),
    .up_beat(up_beat[0]),
    .up_seq(up_seq[0]),
    .up_profile(up_profile[0]),
    .up_bitmap(up_bitmap[0]),
    .up_data(up_data[0]),
    .up_last(up_last[0]),
    .up_err(up_err[0]),

    .cr_beat_ret(cr_beat_ret[0]),
    .cr_slot_ret(cr_slot_ret[0]),
    .cr_release(cr_release[0]),
    .cr_next_seq(cr_next_seq[0]),
    .cr_rnum(cr_rnum[0]),
    .cr_prop(cr_prop[0]),
    .cr_flush(cr_flush[0]),
    .cr_peer_valid(cr_peer_valid[0]),
    .cr_peer_rnum(cr_peer_rnum[0]),
    .cr_peer_prop(cr_peer_prop[0]),
    .cr_peer_release(cr_peer_release[0]),
    .cr_seen_next(cr_seen_next[0]),
    .cr_report_valid(cr_report_valid[0]),

    .tx_lane(tx_lane[0]),
    .tx_fclk(tx_fclk[0]),
    .rx_lane(rx_lane[0]),

    .ring_in_data(ring_data[0]),
    .ring_in_valid(ring_valid[0]),
    .ring_out_data(ring_data[1]),
    .ring_out_valid(ring_valid[1]),

    .scan_en(scan_en),
    .scan_in(scan_in[8 +: 8]),
    .scan_out(scan_out[8 +: 8])
  );

  temari_port u_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_rst_n(tx_rst_n),
    .rx_fclk(rx_fclk[1]),
    .rx_rst_n(rx_rst_n[1]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cr_port_id(2'd1),

    .dn_valid(dn_valid[1]),
    .dn_beat(dn_beat[1]),
    .dn_seq(dn_seq[1]),
    .dn_profile(dn_profile[1]),
    .dn_bitmap(dn_bitmap[1]),
    .dn_data(dn_data[1]),
    .dn_ready(dn_ready[1]),

    .up_valid(up_valid[1]),
    .up_ready(up_ready[1]),
    .up_beat(up_beat[1]),
    .up_seq(up_seq[1]),
    .up_profile(up_profile[1]),
    .up_bitmap(up_bitmap[1]),
    .up_data(up_data[1]),
    .up_last(up_last[1]),
    .up_err(up_err[1]),

    .cr_beat_ret(cr_beat_ret[1]),
    .cr_slot_ret(cr_slot_ret[1]),
    .cr_release(cr_release[1]),
    .cr_next_seq(cr_next_seq[1]),
    .cr_rnum(cr_rnum[1]),
    .cr_prop(cr_prop[1]),
    .cr_flush(cr_flush[1]),
    .cr_peer_valid(cr_peer_valid[1]),
    .cr_peer_rnum(cr_peer_rnum[1]),
    .cr_peer_prop(cr_peer_prop[1]),
    .cr_peer_release(cr_peer_release[1]),
    .cr_seen_next(cr_seen_next[1]),
    .cr_report_valid(cr_report_valid[1]),

    .tx_lane(tx_lane[1]),
    .tx_fclk(tx_fclk[1]),
    .rx_lane(rx_lane[1]),

    .ring_in_data(ring_data[1]),
    .ring_in_valid(ring_valid[1]),
    .ring_out_data(ring_data[2]),
    .ring_out_valid(ring_valid[2]),

    .scan_en(scan_en),
    .scan_in(scan_in[16 +: 8]),
    .scan_out(scan_out[16 +: 8])
  );

  temari_port u_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_rst_n(tx_rst_n),
    .rx_fclk(rx_fclk[2]),
    .rx_rst_n(rx_rst_n[2]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cr_port_id(2'd2),

    .dn_valid(dn_valid[2]),
    .dn_beat(dn_beat[2]),
    .dn_seq(dn_seq[2]),
    .dn_profile(dn_profile[2]),
    .dn_bitmap(dn_bitmap[2]),
    .dn_data(dn_data[2]),
    .dn_ready(dn_ready[2]),

    .up_valid(up_valid[2]),
    .up_ready(up_ready[2]),
    .up_beat(up_beat[2]),
    .up_seq(up_seq[2]),
    .up_profile(up_profile[2]),
    .up_bitmap(up_bitmap[2]),
    .up_data(up_data[2]),
    .up_last(up_last[2]),
    .up_err(up_err[2]),

    .cr_beat_ret(cr_beat_ret[2]),
    .cr_slot_ret(cr_slot_ret[2]),
    .cr_release(cr_release[2]),
    .cr_next_seq(cr_next_seq[2]),
    .cr_rnum(cr_rnum[2]),
    .cr_prop(cr_prop[2]),
    .cr_flush(cr_flush[2]),
    .cr_peer_valid(cr_peer_valid[2]),
    .cr_peer_rnum(cr_peer_rnum[2]),
    .cr_peer_prop(cr_peer_prop[2]),
    .cr_peer_release(cr_peer_release[2]),
    .cr_seen_next(cr_seen_next[2]),
    .cr_report_valid(cr_report_valid[2]),

    .tx_lane(tx_lane[2]),
    .tx_fclk(tx_fclk[2]),
    .rx_lane(rx_lane[2]),

    .ring_in_data(ring_data[2]),
    .ring_in_valid(ring_valid[2]),
    .ring_out_data(ring_data[3]),
    .ring_out_valid(ring_valid[3]),

    .scan_en(scan_en),
    .scan_in(scan_in[24 +: 8]),
    .scan_out(scan_out[24 +: 8])
  );

  temari_port u_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .tx_clk(tx_clk),
    .tx_clk90(tx_clk90),
    .tx_rst_n(tx_rst_n),
    .rx_fclk(rx_fclk[3]),
    .rx_rst_n(rx_rst_n[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cr_port_id(2'd3),

    .dn_valid(dn_valid[3]),
    .dn_beat(dn_beat[3]),
    .dn_seq(dn_seq[3]),
    .dn_profile(dn_profile[3]),
    .dn_bitmap(dn_bitmap[3]),
    .dn_data(dn_data[3]),
    .dn_ready(dn_ready[3]),

    .up_valid(up_valid[3]),
    .up_ready(up_ready[3]),
    .up_beat(up_beat[3]),
    .up_seq(up_seq[3]),
    .up_profile(up_profile[3]),
    .up_bitmap(up_bitmap[3]),
    .up_data(up_data[3]),
    .up_last(up_last[3]),
    .up_err(up_err[3]),

    .cr_beat_ret(cr_beat_ret[3]),
    .cr_slot_ret(cr_slot_ret[3]),
    .cr_release(cr_release[3]),
    .cr_next_seq(cr_next_seq[3]),
    .cr_rnum(cr_rnum[3]),
    .cr_prop(cr_prop[3]),
    .cr_flush(cr_flush[3]),
    .cr_peer_valid(cr_peer_valid[3]),
    .cr_peer_rnum(cr_peer_rnum[3]),
    .cr_peer_prop(cr_peer_prop[3]),
    .cr_peer_release(cr_peer_release[3]),
    .cr_seen_next(cr_seen_next[3]),
    .cr_report_valid(cr_report_valid[3]),

    .tx_lane(tx_lane[3]),
    .tx_fclk(tx_fclk[3]),
    .rx_lane(rx_lane[3]),

    .ring_in_data(ring_data[3]),
    .ring_in_valid(ring_valid[3]),
    .ring_out_data(ring_data[4]),
    .ring_out_valid(ring_valid[4]),

    .scan_en(scan_en),
    .scan_in(scan_in[32 +: 8]),
    .scan_out(scan_out[32 +: 8])
  );

  // port reports in two stages. Each port's first stage (g_near_port) is
  // placed beside the port and the second (g_report) beside the readers in
  // the middle, so that the hop between them is a bare wire; credits and
  // reports only arrive a cycle later for it
  logic [3:0] port_ready;
  logic [3:0] beat_return;
  logic [3:0] slot_return [4];
  logic [3:0] peer_valid;
  logic [3:0] peer_rnum [4];
  logic [3:0] peer_prop;
  logic [7:0] release_report [4];
  logic [7:0] seen_report [4];
  logic [3:0] report_valid;

  logic [3:0] near_ready;
  logic [3:0] near_beat;
  logic [3:0] near_slots [4];
  logic [3:0] near_training;
  logic [3:0] near_number [4];
  logic [3:0] near_proposal;
  logic [7:0] near_release [4];
  logic [7:0] near_seen [4];
  logic [3:0] near_counts_valid;

  for (genvar p = 0; p < 4; p++) begin : g_near_port
    logic       ready;
    logic       beat;
    logic [3:0] slots;
    logic       training;
    logic [3:0] number;
    logic       proposal;
    logic [7:0] release_count;
    logic [7:0] seen;
    logic       counts_valid;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ready <= 1'b0;
        beat <= 1'b0;
        slots <= '0;
        training <= 1'b0;
        number <= '0;
        proposal <= 1'b0;
        release_count <= '0;
        seen <= '0;
        counts_valid <= 1'b0;
      end else begin
        ready <= dn_ready[p];
        beat <= cr_beat_ret[p];
        slots <= cr_slot_ret[p];
        training <= cr_peer_valid[p];
        number <= cr_peer_rnum[p];
        proposal <= cr_peer_prop[p];
        release_count <= cr_peer_release[p];
        seen <= cr_seen_next[p];
        counts_valid <= cr_report_valid[p];
      end
    end

    assign near_ready[p] = ready;
    assign near_beat[p] = beat;
    assign near_slots[p] = slots;
    assign near_training[p] = training;
    assign near_number[p] = number;
    assign near_proposal[p] = proposal;
    assign near_release[p] = release_count;
    assign near_seen[p] = seen;
    assign near_counts_valid[p] = counts_valid;
  end

  for (genvar p = 0; p < 4; p++) begin : g_report
    logic       ready;
    logic       beat;
    logic [3:0] slots;
    logic       training;
    logic [3:0] number;
    logic       proposal;
    logic [7:0] release_count;
    logic [7:0] seen;
    logic       counts_valid;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        ready <= 1'b0;
        beat <= 1'b0;
        slots <= '0;
        training <= 1'b0;
        number <= '0;
        proposal <= 1'b0;
        release_count <= '0;
        seen <= '0;
        counts_valid <= 1'b0;
      end else begin
        ready <= near_ready[p];
        beat <= near_beat[p];
        slots <= near_slots[p];
        training <= near_training[p];
        number <= near_number[p];
        proposal <= near_proposal[p];
        release_count <= near_release[p];
        seen <= near_seen[p];
        counts_valid <= near_counts_valid[p];
      end
    end

    assign port_ready[p] = ready;
    assign beat_return[p] = beat;
    assign slot_return[p] = slots;
    assign peer_valid[p] = training;
    assign peer_rnum[p] = number;
    assign peer_prop[p] = proposal;
    assign release_report[p] = release_count;
    assign seen_report[p] = seen;
    assign report_valid[p] = counts_valid;
  end

  // restart rules
  logic [3:0] rnum;
  logic       propose;
  logic       flush;
  logic       restart;

  temari_restart u_restart (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .peer_valid(peer_valid),
    .peer_rnum(peer_rnum),
    .peer_prop(peer_prop),
    .rnum(rnum),
    .propose(propose),
    .flush(flush),
    .restart(restart)
  );

  // a restart clears every port's reports: they count again once the port
  // has shown the flush with report_valid low. A link that opens just before
  // the flush reaches it can still report the old window, so a low value
  // counts only after the hold, which outlasts the flush's trip to the port
  // and back
  logic [4:0] report_hold;
  logic [3:0] report_stale;
  logic [3:0] report_usable;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      report_hold <= 5'd0;
      report_stale <= '0;
    end else if (restart) begin
      report_hold <= 5'd16;
      report_stale <= '1;
    end else begin
      if (report_hold != 5'd0) begin
        report_hold <= report_hold - 5'd1;
      end
      report_stale <= report_stale & (report_valid | {4{report_hold != 5'd0}});
    end
  end

  assign report_usable = report_valid & ~report_stale;

  // steering and window
  logic       accept;
  logic [1:0] choice;
  logic       map_ready;
  logic       map_slot_next;
  logic       init_done;
  logic       charge_valid;
  logic [1:0] charge_port;
  logic [4:0] charge_count [4];
  logic [7:0] next_seq;
  logic [7:0] peer_released;
  logic [7:0] outstanding;

  temari_steering #(
    .B(B)
  ) u_steering (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .accept(accept),
    .choice(choice),
    .map_ready(map_ready && init_done),
    .map_slot_next(map_slot_next),
    .restart(restart),
    .outstanding(outstanding),
    .port_ready(port_ready),
    .beat_return(beat_return),
    .slot_return(slot_return),
    .charge_valid(charge_valid),
    .charge_port(charge_port),
    .charge_count(charge_count)
  );

  temari_window u_window (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .restart(restart),
    .accept(accept),
    .release_report(release_report),
    .report_valid(report_usable),
    .next_seq(next_seq),
    .peer_released(peer_released),
    .outstanding(outstanding)
  );

  // ingress and mask map
  logic         mask_request;
  logic         mask_write;
  logic [7:0]   mask_index;
  logic [63:0]  mask_write_data;
  logic         mask_done;
  logic [63:0]  mask_read_data;
  logic         vector_valid;
  logic [1:0]   vector_port;
  logic [7:0]   vector_seq;
  logic [7:0]   vector_profile;
  logic [63:0]  vector_bitmap;
  logic [511:0] vector_first;

  temari_ingress u_ingress (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .offer(in_ready),
    .in_first(in_data[511:0]),
    .in_bitmap(in_bitmap),
    .in_profile(in_profile),
    .accept(accept),
    .choice(choice),
    .next_seq(next_seq),
    .map_request(mask_request),
    .map_write(mask_write),
    .map_index(mask_index),
    .map_write_data(mask_write_data),
    .map_done(mask_done),
    .map_read_data(mask_read_data),
    .map_slot_next(map_slot_next),
    .map_ready(map_ready),
    .vector_valid(vector_valid),
    .vector_port(vector_port),
    .vector_seq(vector_seq),
    .vector_profile(vector_profile),
    .vector_bitmap(vector_bitmap),
    .vector_first(vector_first),
    .charge_valid(charge_valid),
    .charge_port(charge_port),
    .charge_count(charge_count)
  );

  // staging, trunks and down stations; west takes ports 0 and 1. A half's
  // staging line loads whenever in_ready offers it the next vector, taken or
  // not; steering offers a half only when its last beat leaves by that edge,
  // so in_valid reaches no wide enable
  logic         trunk_valid [2];
  logic         trunk_port [2];
  logic [1:0]   trunk_beat [2];
  logic [7:0]   trunk_seq [2];
  logic [7:0]   trunk_profile [2];
  logic [63:0]  trunk_bitmap [2];
  logic [511:0] trunk_data [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    temari_down_trunk u_trunk (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .load(in_ready && (choice[1] == 1'(h))),
      .in_rest(in_data[2047:512]),
      .start(vector_valid && (vector_port[1] == 1'(h))),
      .start_port(vector_port[0]),
      .start_seq(vector_seq),
      .start_profile(vector_profile),
      .start_bitmap(vector_bitmap),
      .start_data(vector_first),
      .trunk_valid(trunk_valid[h]),
      .trunk_port(trunk_port[h]),
      .trunk_beat(trunk_beat[h]),
      .trunk_seq(trunk_seq[h]),
      .trunk_profile(trunk_profile[h]),
      .trunk_bitmap(trunk_bitmap[h]),
      .trunk_data(trunk_data[h])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : g_station
    temari_down_station #(
      .SIDE(1'(p % 2))
    ) u_station (
      .core_clk(core_clk),
      .core_rst(core_rst),
      .scan_en(scan_en),
      .trunk_valid(trunk_valid[p/2]),
      .trunk_port(trunk_port[p/2]),
      .trunk_beat(trunk_beat[p/2]),
      .trunk_seq(trunk_seq[p/2]),
      .trunk_profile(trunk_profile[p/2]),
      .trunk_bitmap(trunk_bitmap[p/2]),
      .trunk_data(trunk_data[p/2]),
      .dn_valid(dn_valid[p]),
      .dn_beat(dn_beat[p]),
      .dn_seq(dn_seq[p]),
      .dn_profile(dn_profile[p]),
      .dn_bitmap(dn_bitmap[p]),
      .dn_data(dn_data[p])
    );
  end

  // receive half
  logic        map_access_valid;
  logic        map_access_write;
  logic [7:0]  map_access_index;
  logic [63:0] map_access_write_data;
  logic        map_access_done;
  logic [63:0] map_access_read_data;
  logic [15:0] head_timeout;
  logic [7:0]  head;
  logic        event_vector_out;
  logic        event_vector_lost;
  logic        event_beat_late;

  temari_reassembly u_reassembly (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_beat(up_beat),
    .up_seq(up_seq),
    .up_profile(up_profile),
    .up_bitmap(up_bitmap),
    .up_data(up_data),
    .up_last(up_last),
    .up_err(up_err),
    .seen_next(seen_report),
    .seen_valid(report_usable),
    .restart(restart),
    .head_timeout(head_timeout),
    .map_access_valid(map_access_valid),
    .map_access_write(map_access_write),
    .map_access_index(map_access_index),
    .map_access_write_data(map_access_write_data),
    .map_access_done(map_access_done),
    .map_access_read_data(map_access_read_data),
    .init_done(init_done),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_bitmap(out_bitmap),
    .out_profile(out_profile),
    .out_err(out_err),
    .head(head),
    .event_vector_out(event_vector_out),
    .event_vector_lost(event_vector_lost),
    .event_beat_late(event_beat_late)
  );

  // die state to every port in two stages, one in the middle (g_state) and
  // one beside the port (g_to_port); the port sees each change two cycles
  // after it, which only delays the counts it stamps and the flush
  logic [7:0] state_release [4];
  logic [7:0] state_next_seq [4];
  logic [3:0] state_number [4];
  logic [3:0] state_proposal;
  logic [3:0] state_flush;

  for (genvar p = 0; p < 4; p++) begin : g_state
    logic [7:0] release_count;
    logic [7:0] next_sequence;
    logic [3:0] number;
    logic       proposal;
    logic       flush_pulse;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        release_count <= '0;
        next_sequence <= '0;
        number <= '0;
        proposal <= 1'b0;
        flush_pulse <= 1'b0;
      end else begin
        release_count <= head;
        next_sequence <= next_seq;
        number <= rnum;
        proposal <= propose;
        flush_pulse <= flush;
      end
    end

    assign state_release[p] = release_count;
    assign state_next_seq[p] = next_sequence;
    assign state_number[p] = number;
    assign state_proposal[p] = proposal;
    assign state_flush[p] = flush_pulse;
  end

  for (genvar p = 0; p < 4; p++) begin : g_to_port
    logic [7:0] release_count;
    logic [7:0] next_sequence;
    logic [3:0] number;
    logic       proposal;
    logic       flush_pulse;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        release_count <= '0;
        next_sequence <= '0;
        number <= '0;
        proposal <= 1'b0;
        flush_pulse <= 1'b0;
      end else begin
        release_count <= state_release[p];
        next_sequence <= state_next_seq[p];
        number <= state_number[p];
        proposal <= state_proposal[p];
        flush_pulse <= state_flush[p];
      end
    end

    assign cr_release[p] = release_count;
    assign cr_next_seq[p] = next_sequence;
    assign cr_rnum[p] = number;
    assign cr_prop[p] = proposal;
    assign cr_flush[p] = flush_pulse;
  end

  // ring: node 0, the four ports, then one register to ring_out
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_address;
  logic [63:0] access_write_data;
  logic        access_done;
  logic [63:0] access_read_data;
  logic        access_error;

  temari_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .node_id(4'd0),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_data[0]),
    .ring_out_valid(ring_valid[0]),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_data <= '0;
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_data <= ring_data[4];
      ring_out_valid <= ring_valid[4];
    end
  end

  temari_top_registers u_registers (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .mask_request(mask_request),
    .mask_write(mask_write),
    .mask_index(mask_index),
    .mask_write_data(mask_write_data),
    .mask_done(mask_done),
    .mask_read_data(mask_read_data),
    .map_access_valid(map_access_valid),
    .map_access_write(map_access_write),
    .map_access_index(map_access_index),
    .map_access_write_data(map_access_write_data),
    .map_access_done(map_access_done),
    .map_access_read_data(map_access_read_data),
    .head_timeout(head_timeout),
    .next_seq(next_seq),
    .peer_released(peer_released),
    .head(head),
    .rnum(rnum),
    .propose(propose),
    .port_ready(port_ready),
    .event_vector_in(vector_valid),
    .event_vector_out(event_vector_out),
    .event_vector_lost(event_vector_lost),
    .event_beat_late(event_beat_late),
    .event_restart(restart)
  );

endmodule
