module temari_port #(
  parameter int B = 8
) (
  input  logic         dn_valid,
  input  logic [1:0]   dn_beat,
  input  logic [7:0]   dn_seq,
  input  logic [7:0]   dn_profile,
  input  logic [63:0]  dn_bitmap,
  input  logic [511:0] dn_data,
  output logic         dn_ready,

  output logic         up_valid,
  input  logic         up_ready,
  output logic [1:0]   up_beat,
  output logic [7:0]   up_seq,
  output logic [7:0]   up_profile,
  output logic [63:0]  up_bitmap,
  output logic [511:0] up_data,
  output logic         up_last,
  output logic         up_err,

  output logic         cr_beat_ret,
  output logic [3:0]   cr_slot_ret,
  input  logic [7:0]   cr_release,
  input  logic [7:0]   cr_next_seq,
  input  logic [3:0]   cr_rnum,
  input  logic         cr_prop,
  input  logic         cr_flush,
  output logic         cr_peer_valid,
  output logic [3:0]   cr_peer_rnum,
  output logic         cr_peer_prop,
  output logic [7:0]   cr_peer_release,
  output logic [7:0]   cr_seen_next,
  output logic         cr_report_valid,
  input  logic [1:0]   cr_port_id,

  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tx_clk,
  input  logic         tx_clk90,
  input  logic         tx_rst_n,
  input  logic         rx_fclk,
  input  logic         rx_rst_n,

  output logic [63:0]  tx_lane,
  output logic         tx_fclk,
  input  logic [63:0]  rx_lane,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         core_rst;
  logic         tx_rst;
  logic         tx90_rst;
  logic         rx_rst;
  logic         ring_rst;

  // settings and reports from the top
  logic [7:0]   release_count;
  logic [7:0]   next_seq;
  logic [3:0]   restart_number;
  logic         propose;
  logic         flush;
  logic [3:0]   node_id;

  // link layer
  logic         link_ready;
  logic         link_open;
  logic [1:0]   open_count;
  logic         link_enable;
  logic         peer_valid;
  logic [3:0]   peer_rnum;
  logic         peer_prop;
  logic [7:0]   peer_release;
  logic [7:0]   seen_next;
  logic         report_valid;
  logic [1:0]   status_state;
  logic [1:0]   status_offset;
  logic         status_aligned;
  logic [3:0]   status_peer_rnum;
  logic         event_flit_sent;
  logic         event_flit_received;
  logic         event_crc_error;
  logic         event_retrain;
  logic         dn_ready_flop;

  // transmit path
  localparam int CHUNKS = (B >= 16) ? 1 : 2;
  localparam int INPUT_ENTRY_BITS = $clog2(4 * temari_pkg::input_vectors(B));
  logic                  head_valid;
  logic [1:0]            head_beat;
  logic [INPUT_ENTRY_BITS-1:0] head_entry;
  logic [223:0]          head_start_slots;
  logic [63:0]           head_bitmap;
  logic [31:0]           head_start_crc;
  logic [1:0]            head_open_count;
  logic [4*CHUNKS*5-1:0] head_plan;
  logic [2:0]            head_first_low;
  logic [2:0]            head_second_low;
  logic [$clog2(B)*B-1:0] head_first_gaps;
  logic                  head_take;
  logic [INPUT_ENTRY_BITS-1:0] read_entry;
  logic [511:0]          read_data;
  logic                  beat_dropped;
  logic                  vector_dropped;
  logic [4*CHUNKS*5-1:0] dropped_plan;
  logic                  builder_idle;
  logic                  start_valid;
  logic                  data_valid;
  logic [191:0]          data_slots;
  logic [7:0]            data_seq;
  logic [3:0]            data_index;
  logic [1:0]            data_open_count;
  logic                  flit_valid;
  logic [257:0]          flit_data;
  logic                  txbuf_write_ready;
  logic [5:0]            txbuf_freed;
  logic                  txbuf_write_hold;
  logic                  txbuf_valid;
  logic [257:0]          txbuf_data;
  logic                  txbuf_take;
  logic         flit_lost;
  logic         txbuf_read_hold;
  logic         rxfifo_write_hold;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         rxfifo_read_hold;
  logic [3:0]   rxfifo_freed;
  /* verilator lint_on UNUSEDSIGNAL */

  // receive path
  logic         rxfifo_write_valid;
  logic [209:0] rxfifo_write_data;
  logic         rxfifo_write_ready;
  logic         rxfifo_valid;
  logic [209:0] rxfifo_data;
  logic         rxfifo_take;
  logic [5:0]   left_gray;
  logic         rxbuf_empty;
  logic         command_valid;
  logic [1:0]   command_kind;
  logic [191:0] command_slots;
  logic [7:0]   command_seq;
  logic [7:0]   command_profile;
  logic [383:0] command_hits;
  logic [3:0]   command_covers;
  logic [3:0]   command_beyond;
  logic         command_take;
  logic         flit_discarded;
  logic         beat_valid;
  logic [511:0] beat_data;
  logic [63:0]  beat_bitmap;
  logic [7:0]   beat_seq;
  logic [7:0]   beat_profile;
  logic [1:0]   beat_number;
  logic         beat_last;
  logic         beat_err;
  logic         beat_ready;

  // register access
  logic         access_valid;
  logic         access_write;
  logic [15:0]  access_address;
  logic [63:0]  access_write_data;
  logic         access_done;
  logic [63:0]  access_read_data;
  logic         access_error;

  // reset synchronizers
  temari_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst)
  );

  temari_reset_sync u_tx_reset (
    .clk(tx_clk),
    .rst_n_in(tx_rst_n),
    .rst(tx_rst)
  );

  temari_reset_sync u_tx90_reset (
    .clk(tx_clk90),
    .rst_n_in(tx_rst_n),
    .rst(tx90_rst)
  );

  temari_reset_sync u_rx_reset (
    .clk(rx_fclk),
    .rst_n_in(rx_rst_n),
    .rst(rx_rst)
  );

  temari_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  // credit and link inputs from the top
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      release_count <= '0;
      next_seq <= '0;
      restart_number <= '0;
      propose <= 1'b0;
      flush <= 1'b0;
    end else begin
      release_count <= cr_release;
      next_seq <= cr_next_seq;
      restart_number <= cr_rnum;
      propose <= cr_prop;
      flush <= cr_flush;
    end
  end

  // reports to the top
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cr_peer_valid <= 1'b0;
      cr_peer_rnum <= '0;
      cr_peer_prop <= 1'b0;
      cr_peer_release <= '0;
      cr_seen_next <= '0;
      cr_report_valid <= 1'b0;
      dn_ready_flop <= 1'b0;
    end else begin
      cr_peer_valid <= peer_valid;
      cr_peer_rnum <= peer_rnum;
      cr_peer_prop <= peer_prop;
      cr_peer_release <= peer_release;
      cr_seen_next <= seen_next;
      cr_report_valid <= report_valid;
      dn_ready_flop <= link_ready;
    end
  end

  // the flop can still be high in the first cycle of a core reset
  assign dn_ready = dn_ready_flop && !core_rst;

  // transmit path
  temari_port_input #(.B(B)) u_input (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .dn_valid(dn_valid),
    .dn_beat(dn_beat),
    .dn_seq(dn_seq),
    .dn_profile(dn_profile),
    .dn_bitmap(dn_bitmap),
    .dn_data(dn_data),
    .link_ready(link_ready),
    .open_count(open_count),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_entry(head_entry),
    .head_start_slots(head_start_slots),
    .head_bitmap(head_bitmap),
    .head_start_crc(head_start_crc),
    .head_open_count(head_open_count),
    .head_plan(head_plan),
    .head_first_low(head_first_low),
    .head_second_low(head_second_low),
    .head_first_gaps(head_first_gaps),
    .head_take(head_take),
    .start_sent(start_valid),
    .read_entry(read_entry),
    .read_data(read_data),
    .beat_dropped(beat_dropped),
    .vector_dropped(vector_dropped),
    .dropped_plan(dropped_plan)
  );

  temari_port_packer #(.B(B)) u_packer (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .head_valid(head_valid),
    .head_beat(head_beat),
    .head_entry(head_entry),
    .head_bitmap(head_bitmap),
    .head_seq(head_start_slots[9:2]),
    .head_open_count(head_open_count),
    .head_plan(head_plan),
    .head_first_low(head_first_low),
    .head_second_low(head_second_low),
    .head_first_gaps(head_first_gaps),
    .head_take(head_take),
    .read_entry(read_entry),
    .read_data(read_data),
    .builder_idle(builder_idle),
    .start_valid(start_valid),
    .data_valid(data_valid),
    .data_slots(data_slots),
    .data_seq(data_seq),
    .data_index(data_index),
    .data_open_count(data_open_count)
  );

  temari_port_builder u_builder (
    .clk(core_clk),
    .rst(core_rst),
    .start_valid(start_valid),
    .start_slots(head_start_slots),
    .start_crc(head_start_crc),
    .start_open_count(head_open_count),
    .data_valid(data_valid),
    .data_slots(data_slots),
    .data_seq(data_seq),
    .data_index(data_index),
    .data_open_count(data_open_count),
    .idle(builder_idle),
    .flit_valid(flit_valid),
    .flit_data(flit_data)
  );

  // the top charges exactly the flits built, so the buffer only refuses a
  // write while a reset empties it; such a flit is lost like the flushed
  // ones and its slot goes back at once
  assign flit_lost = flit_valid && !txbuf_write_ready;

  temari_fifo_async #(.WIDTH(258), .ADDRESS_BITS(5)) u_txbuf (
    .test_enable(scan_en),
    .write_clk(core_clk),
    .write_rst(core_rst),
    .write_valid(flit_valid),
    .write_data(flit_data),
    .write_ready(txbuf_write_ready),
    .write_freed(txbuf_freed),
    .write_hold(txbuf_write_hold),
    .read_clk(tx_clk),
    .read_rst(tx_rst),
    .read_valid(txbuf_valid),
    .read_data(txbuf_data),
    .read_take(txbuf_take),
    .read_hold(txbuf_read_hold)
  );

  temari_port_credit #(.PLAN_BITS(4*CHUNKS*5)) u_credit (
    .clk(core_clk),
    .rst(core_rst),
    .beat_taken(head_take),
    .beat_dropped(beat_dropped),
    .vector_dropped(vector_dropped),
    .dropped_plan(dropped_plan),
    .flits_freed(txbuf_freed),
    .flit_lost(flit_lost),
    .cr_beat_ret(cr_beat_ret),
    .cr_slot_ret(cr_slot_ret)
  );

  // link layer
  temari_port_link u_link (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .tx_clk(tx_clk),
    .tx_rst(tx_rst),
    .tx_clk90(tx_clk90),
    .tx90_rst(tx90_rst),
    .rx_fclk(rx_fclk),
    .rx_rst(rx_rst),
    .scan_en(scan_en),
    .tx_lane(tx_lane),
    .tx_fclk(tx_fclk),
    .rx_lane(rx_lane),
    .txbuf_valid(txbuf_valid),
    .txbuf_data(txbuf_data),
    .txbuf_take(txbuf_take),
    .txbuf_hold(txbuf_read_hold),
    .rxfifo_write_valid(rxfifo_write_valid),
    .rxfifo_write_data(rxfifo_write_data),
    .rxfifo_write_ready(rxfifo_write_ready),
    .left_gray(left_gray),
    .link_ready(link_ready),
    .link_open(link_open),
    .open_count(open_count),
    .rxbuf_empty(rxbuf_empty),
    .link_enable(link_enable),
    .cr_release(release_count),
    .cr_next_seq(next_seq),
    .cr_rnum(restart_number),
    .cr_prop(propose),
    .cr_flush(flush),
    .cr_peer_valid(peer_valid),
    .cr_peer_rnum(peer_rnum),
    .cr_peer_prop(peer_prop),
    .cr_peer_release(peer_release),
    .cr_seen_next(seen_next),
    .cr_report_valid(report_valid),
    .status_state(status_state),
    .status_offset(status_offset),
    .status_aligned(status_aligned),
    .status_peer_rnum(status_peer_rnum),
    .event_flit_sent(event_flit_sent),
    .event_flit_received(event_flit_received),
    .event_crc_error(event_crc_error),
    .event_retrain(event_retrain)
  );

  // receive path; the credit counts the flits that leave the extractor's
  // buffer, so the fifo's own count of freed entries is not used
  temari_fifo_async #(.WIDTH(210), .ADDRESS_BITS(3)) u_rxfifo (
    .test_enable(scan_en),
    .write_clk(rx_fclk),
    .write_rst(rx_rst),
    .write_valid(rxfifo_write_valid),
    .write_data(rxfifo_write_data),
    .write_ready(rxfifo_write_ready),
    .write_freed(rxfifo_freed),
    .write_hold(rxfifo_write_hold),
    .read_clk(core_clk),
    .read_rst(core_rst),
    .read_valid(rxfifo_valid),
    .read_data(rxfifo_data),
    .read_take(rxfifo_take),
    .read_hold(rxfifo_read_hold)
  );

  temari_port_extract u_extract (
    .clk(core_clk),
    .rst(core_rst),
    .test_enable(scan_en),
    .link_open(link_open),
    .fifo_valid(rxfifo_valid),
    .fifo_data(rxfifo_data),
    .fifo_take(rxfifo_take),
    .left_gray(left_gray),
    .rxbuf_empty(rxbuf_empty),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_slots(command_slots),
    .command_seq(command_seq),
    .command_profile(command_profile),
    .command_hits(command_hits),
    .command_covers(command_covers),
    .command_beyond(command_beyond),
    .command_take(command_take),
    .flit_discarded(flit_discarded)
  );

  temari_port_expand u_expand (
    .clk(core_clk),
    .rst(core_rst),
    .link_open(link_open),
    .command_valid(command_valid),
    .command_kind(command_kind),
    .command_slots(command_slots),
    .command_seq(command_seq),
    .command_profile(command_profile),
    .command_hits(command_hits),
    .command_covers(command_covers),
    .command_beyond(command_beyond),
    .command_take(command_take),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_bitmap(beat_bitmap),
    .beat_seq(beat_seq),
    .beat_profile(beat_profile),
    .beat_number(beat_number),
    .beat_last(beat_last),
    .beat_err(beat_err),
    .beat_ready(beat_ready)
  );

  temari_port_up u_up (
    .clk(core_clk),
    .rst(core_rst),
    .link_open(link_open),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_bitmap(beat_bitmap),
    .beat_seq(beat_seq),
    .beat_profile(beat_profile),
    .beat_number(beat_number),
    .beat_last(beat_last),
    .beat_err(beat_err),
    .beat_ready(beat_ready),
    .up_valid(up_valid),
    .up_ready(up_ready),
    .up_beat(up_beat),
    .up_seq(up_seq),
    .up_profile(up_profile),
    .up_bitmap(up_bitmap),
    .up_data(up_data),
    .up_last(up_last),
    .up_err(up_err)
  );

  // ring node and registers
  // the node number comes straight from the tied cr_port_id, with no core
  // register or synchronizer, so a core reset never changes it under a frame
  assign node_id = 4'd1 + {2'd0, cr_port_id};

  temari_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .node_id(node_id),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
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

  temari_port_registers u_registers (
    .clk(core_clk),
    .rst(core_rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_done(access_done),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .link_enable(link_enable),
    .status_state(status_state),
    .status_offset(status_offset),
    .status_aligned(status_aligned),
    .status_peer_rnum(status_peer_rnum),
    .open_count(open_count),
    .event_flit_sent(event_flit_sent),
    .event_flit_received(event_flit_received),
    .event_crc_error(event_crc_error),
    .event_retrain(event_retrain),
    .event_vector_dropped(vector_dropped),
    .event_flit_discarded(flit_discarded)
  );

  // scan chains are stitched after the floorplan
  assign scan_out = '0;

  assert property (@(posedge core_clk) disable iff (core_rst) flit_lost |-> txbuf_write_hold);
  assert property (@(posedge rx_fclk) disable iff (rx_rst) (rxfifo_write_valid && !rxfifo_write_ready) |-> rxfifo_write_hold);

endmodule
