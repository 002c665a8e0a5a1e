module temari_port_link (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         tx_clk90,
  input  logic         tx90_rst,
  input  logic         rx_fclk,
  input  logic         rx_rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0]  tx_lane,
  output logic         tx_fclk,
  input  logic [63:0]  rx_lane,

  // transmit buffer read side
  input  logic         txbuf_valid,
  input  logic [257:0] txbuf_data,
  output logic         txbuf_take,
  input  logic         txbuf_hold,

  // receive fifo write side, and the flits that left the receive buffer
  output logic         rxfifo_write_valid,
  output logic [209:0] rxfifo_write_data,
  input  logic         rxfifo_write_ready,
  input  logic [5:0]   left_gray,

  // core side
  output logic         link_ready,
  output logic         link_open,
  output logic [1:0]   open_count,
  input  logic         rxbuf_empty,
  input  logic         link_enable,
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
  output logic [1:0]   status_state,
  output logic [1:0]   status_offset,
  output logic         status_aligned,
  output logic [3:0]   status_peer_rnum,
  output logic         event_flit_sent,
  output logic         event_flit_received,
  output logic         event_crc_error,
  output logic         event_retrain
);

  // core side
  logic        aligned_at_core;
  logic        heartbeat_at_core;
  logic        receive_lost;
  logic        transmit_up_at_core;
  logic        receive_up_at_core;
  logic [1:0]  train_echo_at_core;
  logic [1:0]  open_echo_at_core;
  logic [1:0]  sent_at_core;
  logic [1:0]  received_at_core;
  logic [1:0]  errors_at_core;
  logic        report_valid_at_core;
  logic [27:0] report_data_at_core;
  logic        payload_valid;
  logic [4:0]  payload_data;
  logic        payload_ready;
  logic        payload_hold;
  logic [5:0]  left_count;
  logic [1:0]  link_code;
  logic        train_toggle;
  logic        open_toggle;
  logic [1:0]  open_count_gray;
  logic [7:0]  release_gray;
  logic [7:0]  next_sequence_gray;

  // transmit side
  logic [1:0]  link_code_at_tx;
  logic        train_toggle_at_tx;
  logic        open_toggle_at_tx;
  logic [1:0]  open_count_gray_at_tx;
  logic [7:0]  release_gray_at_tx;
  logic [7:0]  next_sequence_gray_at_tx;
  logic        payload_valid_at_tx;
  logic [4:0]  payload_at_tx;
  logic        train_epoch;
  logic        train_done;
  logic        open_epoch;
  logic        open_done;
  logic        transmit_up;
  logic [1:0]  sent_count;
  logic [5:0]  finished_at_tx;
  logic [5:0]  returned_at_tx;
  logic        receive_up_at_tx;
  logic [63:0] rise_data;
  logic [63:0] fall_data;

  // receive side
  logic [63:0]  rise_sample;
  logic [63:0]  fall_sample;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] flit;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         check_valid;
  logic         check_good;
  logic         aligned;
  logic [1:0]   offset;
  logic         link_open_at_rx;
  logic [5:0]   left_at_rx;
  logic         receive_lost_at_rx;
  logic [5:0]   left_gray_at_rx;
  logic [5:0]   finished_total;
  logic [5:0]   returned_total;
  logic         report_valid;
  logic [27:0]  report_data;
  logic         report_ready;
  logic [1:0]   received_count;
  logic [1:0]   error_count;
  logic         receive_up;
  logic         heartbeat;

  // link controller
  temari_port_link_control u_control (
    .clk(core_clk),
    .rst(core_rst),
    .aligned(aligned_at_core),
    .heartbeat(heartbeat_at_core),
    .receive_lost(receive_lost),
    .transmit_up(transmit_up_at_core),
    .receive_up(receive_up_at_core),
    .train_epoch(train_echo_at_core[1]),
    .train_done(train_echo_at_core[0]),
    .open_epoch(open_echo_at_core[1]),
    .open_done(open_echo_at_core[0]),
    .sent_count(sent_at_core),
    .received_count(received_at_core),
    .error_count(errors_at_core),
    .report_valid(report_valid_at_core),
    .report_data(report_data_at_core),
    .payload_valid(payload_valid),
    .payload_data(payload_data),
    .payload_ready(payload_ready),
    .payload_hold(payload_hold),
    .link_code(link_code),
    .train_toggle(train_toggle),
    .open_toggle(open_toggle),
    .open_count_gray(open_count_gray),
    .release_gray(release_gray),
    .next_sequence_gray(next_sequence_gray),
    .link_ready(link_ready),
    .link_open(link_open),
    .open_count(open_count),
    .rxbuf_empty(rxbuf_empty),
    .link_enable(link_enable),
    .cr_release(cr_release),
    .cr_next_seq(cr_next_seq),
    .cr_rnum(cr_rnum),
    .cr_prop(cr_prop),
    .cr_flush(cr_flush),
    .cr_peer_valid(cr_peer_valid),
    .cr_peer_rnum(cr_peer_rnum),
    .cr_peer_prop(cr_peer_prop),
    .cr_peer_release(cr_peer_release),
    .cr_seen_next(cr_seen_next),
    .cr_report_valid(cr_report_valid),
    .status_state(status_state),
    .status_offset(status_offset),
    .status_aligned(status_aligned),
    .status_peer_rnum(status_peer_rnum),
    .event_flit_sent(event_flit_sent),
    .event_flit_received(event_flit_received),
    .event_crc_error(event_crc_error),
    .event_retrain(event_retrain)
  );

  // core to transmit
  temari_sync #(.WIDTH(2)) u_sync_link_code (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(link_code),
    .q(link_code_at_tx)
  );

  temari_sync u_sync_train_toggle (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(train_toggle),
    .q(train_toggle_at_tx)
  );

  temari_sync u_sync_open_toggle (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(open_toggle),
    .q(open_toggle_at_tx)
  );

  temari_sync #(.WIDTH(2)) u_sync_open_count (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(open_count_gray),
    .q(open_count_gray_at_tx)
  );

  temari_sync #(.WIDTH(8)) u_sync_release (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(release_gray),
    .q(release_gray_at_tx)
  );

  temari_sync #(.WIDTH(8)) u_sync_next_sequence (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(next_sequence_gray),
    .q(next_sequence_gray_at_tx)
  );

  temari_port_link_handshake #(.WIDTH(5)) u_payload (
    .source_clk(core_clk),
    .source_rst(core_rst),
    .source_valid(payload_valid),
    .source_data(payload_data),
    .source_ready(payload_ready),
    .source_hold(payload_hold),
    .destination_clk(tx_clk),
    .destination_rst(tx_rst),
    .destination_valid(payload_valid_at_tx),
    .destination_data(payload_at_tx)
  );

  // transmit to core
  temari_sync u_sync_transmit_up (
    .clk(core_clk),
    .rst(core_rst),
    .d(transmit_up),
    .q(transmit_up_at_core)
  );

  temari_sync #(.WIDTH(2)) u_sync_train_echo (
    .clk(core_clk),
    .rst(core_rst),
    .d({train_epoch, train_done}),
    .q(train_echo_at_core)
  );

  temari_sync #(.WIDTH(2)) u_sync_open_echo (
    .clk(core_clk),
    .rst(core_rst),
    .d({open_epoch, open_done}),
    .q(open_echo_at_core)
  );

  temari_port_link_count_cross #(.WIDTH(2)) u_cross_sent (
    .source_clk(tx_clk),
    .source_rst(tx_rst),
    .source_count(sent_count),
    .destination_clk(core_clk),
    .destination_rst(core_rst),
    .destination_count(sent_at_core)
  );

  // receive to core
  temari_sync u_sync_aligned (
    .clk(core_clk),
    .rst(core_rst),
    .d(aligned),
    .q(aligned_at_core)
  );

  temari_sync u_sync_heartbeat (
    .clk(core_clk),
    .rst(core_rst),
    .d(heartbeat),
    .q(heartbeat_at_core)
  );

  temari_sync u_sync_receive_up (
    .clk(core_clk),
    .rst(core_rst),
    .d(receive_up),
    .q(receive_up_at_core)
  );

  temari_port_link_handshake #(.WIDTH(28)) u_report (
    .source_clk(rx_fclk),
    .source_rst(rx_rst),
    .source_valid(report_valid),
    .source_data(report_data),
    .source_ready(report_ready),
    /* verilator lint_off PINCONNECTEMPTY */
    .source_hold(),
    /* verilator lint_on PINCONNECTEMPTY */
    .destination_clk(core_clk),
    .destination_rst(core_rst),
    .destination_valid(report_valid_at_core),
    .destination_data(report_data_at_core)
  );

  temari_port_link_count_cross #(.WIDTH(2)) u_cross_received (
    .source_clk(rx_fclk),
    .source_rst(rx_rst),
    .source_count(received_count),
    .destination_clk(core_clk),
    .destination_rst(core_rst),
    .destination_count(received_at_core)
  );

  temari_port_link_count_cross #(.WIDTH(2)) u_cross_errors (
    .source_clk(rx_fclk),
    .source_rst(rx_rst),
    .source_count(error_count),
    .destination_clk(core_clk),
    .destination_rst(core_rst),
    .destination_count(errors_at_core)
  );

  // core to receive
  temari_sync u_sync_link_open (
    .clk(rx_fclk),
    .rst(rx_rst),
    .d(link_open),
    .q(link_open_at_rx)
  );

  temari_sync u_sync_receive_lost (
    .clk(rx_fclk),
    .rst(rx_rst),
    .d(receive_lost),
    .q(receive_lost_at_rx)
  );

  // the extractor's gray count is taken back to binary, so that a core
  // reset reaches the receive side through the crossing's handshake
  always_comb begin
    left_count[5] = left_gray[5];
    for (int i = 4; i >= 0; i--) begin
      left_count[i] = left_count[i+1] ^ left_gray[i];
    end
  end

  temari_port_link_count_cross #(.WIDTH(6)) u_cross_left (
    .source_clk(core_clk),
    .source_rst(core_rst),
    .source_count(left_count),
    .destination_clk(rx_fclk),
    .destination_rst(rx_rst),
    .destination_count(left_at_rx)
  );

  assign left_gray_at_rx = left_at_rx ^ (left_at_rx >> 1);

  // receive to transmit
  temari_port_link_count_cross #(.WIDTH(6)) u_cross_finished (
    .source_clk(rx_fclk),
    .source_rst(rx_rst),
    .source_count(finished_total),
    .destination_clk(tx_clk),
    .destination_rst(tx_rst),
    .destination_count(finished_at_tx)
  );

  temari_port_link_count_cross #(.WIDTH(6)) u_cross_returned (
    .source_clk(rx_fclk),
    .source_rst(rx_rst),
    .source_count(returned_total),
    .destination_clk(tx_clk),
    .destination_rst(tx_rst),
    .destination_count(returned_at_tx)
  );

  temari_sync u_sync_receive_up_at_tx (
    .clk(tx_clk),
    .rst(tx_rst),
    .d(receive_up),
    .q(receive_up_at_tx)
  );

  // transmit path
  temari_port_serializer u_serializer (
    .clk(tx_clk),
    .rst(tx_rst),
    .txbuf_valid(txbuf_valid),
    .txbuf_data(txbuf_data),
    .txbuf_take(txbuf_take),
    .txbuf_hold(txbuf_hold),
    .link_code(link_code_at_tx),
    .train_toggle(train_toggle_at_tx),
    .open_toggle(open_toggle_at_tx),
    .open_count_gray(open_count_gray_at_tx),
    .release_gray(release_gray_at_tx),
    .next_sequence_gray(next_sequence_gray_at_tx),
    .payload_valid(payload_valid_at_tx),
    .restart_number(payload_at_tx[4:1]),
    .propose(payload_at_tx[0]),
    .train_epoch(train_epoch),
    .train_done(train_done),
    .open_epoch(open_epoch),
    .open_done(open_done),
    .transmit_up(transmit_up),
    .sent_count(sent_count),
    .finished_total(finished_at_tx),
    .returned_total(returned_at_tx),
    .receive_up(receive_up_at_tx),
    .rise_data(rise_data),
    .fall_data(fall_data)
  );

  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    temari_port_lane_launch u_launch (
      .clk(tx_clk),
      .rst(tx_rst),
      .rise_data(rise_data[lane]),
      .fall_data(fall_data[lane]),
      .lane(tx_lane[lane])
    );
  end

  // the forwarded clock is a lane that sends one on rising and zero on
  // falling edges of the quarter-cycle clock
  temari_port_lane_launch u_launch_fclk (
    .clk(tx_clk90),
    .rst(tx90_rst),
    .rise_data(1'b1),
    .fall_data(1'b0),
    .lane(tx_fclk)
  );

  // receive path
  temari_port_capture u_capture (
    .clk(rx_fclk),
    .lane(rx_lane),
    .rise_sample(rise_sample),
    .fall_sample(fall_sample)
  );

  temari_port_framer u_framer (
    .clk(rx_fclk),
    .rst(rx_rst),
    .test_enable(scan_en),
    .clock_lost(receive_lost_at_rx),
    .rise_sample(rise_sample),
    .fall_sample(fall_sample),
    .flit(flit),
    .check_valid(check_valid),
    .check_good(check_good),
    .aligned(aligned),
    .offset(offset)
  );

  temari_port_link_receive u_receive (
    .clk(rx_fclk),
    .rst(rx_rst),
    .header(flit[31:0]),
    .training_payload(flit[38:32]),
    .check_valid(check_valid),
    .check_good(check_good),
    .aligned(aligned),
    .clock_lost(receive_lost_at_rx),
    .offset(offset),
    .link_open(link_open_at_rx),
    .write_valid(rxfifo_write_valid),
    .write_ready(rxfifo_write_ready),
    .left_gray(left_gray_at_rx),
    .finished_total(finished_total),
    .returned_total(returned_total),
    .report_valid(report_valid),
    .report_data(report_data),
    .report_ready(report_ready),
    .received_count(received_count),
    .error_count(error_count),
    .receive_up(receive_up),
    .heartbeat(heartbeat)
  );

  assign rxfifo_write_data = {flit[223:32], flit[17:0]};

endmodule
