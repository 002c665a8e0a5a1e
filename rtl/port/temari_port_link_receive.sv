module temari_port_link_receive (
  input  logic         clk,
  input  logic         rst,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  header,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   training_payload,
  input  logic         check_valid,
  input  logic         check_good,
  input  logic         aligned,
  input  logic         clock_lost,
  input  logic [1:0]   offset,
  input  logic         link_open,

  // receive fifo write side, and the flits that left the receive buffer
  output logic         write_valid,
  input  logic         write_ready,
  input  logic [5:0]   left_gray,

  // counts for the serializer
  output logic [5:0]   finished_total,
  output logic [5:0]   returned_total,

  // peer report
  output logic         report_valid,
  output logic [27:0]  report_data,
  input  logic         report_ready,

  // status
  output logic [1:0]   received_count,
  output logic [1:0]   error_count,
  output logic         receive_up,
  output logic         heartbeat
);

  localparam logic [1:0] KIND_IDLE = temari_pkg::KIND_IDLE;
  localparam logic [1:0] KIND_TRAINING = temari_pkg::KIND_TRAINING;

  logic [1:0] kind;
  logic [7:0] sequence_field;
  logic [5:0] finished_field;
  logic [7:0] release_field;
  logic       considered;
  logic       good;
  logic       failed;
  logic       good_training;
  logic       good_idle;
  logic       good_vector;

  logic       counting;
  logic       starting;
  logic       counting_next;
  logic [5:0] finished_add;
  logic [5:0] last_finished;
  logic [5:0] left_total;
  logic [5:0] left_seen;
  logic [5:0] left_step;

  logic [3:0] peer_restart;
  logic       peer_propose;
  logic [1:0] peer_state;
  logic       peer_live;
  logic [7:0] peer_release;
  logic [7:0] peer_seen_next;
  logic       peer_counts_valid;
  logic       training_new;
  logic       report_pending;
  logic       report_change;
  logic       link_open_last;
  logic       lost;

  logic [2:0] up_count;
  logic [2:0] beat;

  // header decode
  assign kind = header[temari_pkg::HDR_KIND_LSB +: 2];
  assign sequence_field = header[temari_pkg::HDR_SEQ_LSB +: 8];
  assign finished_field = header[temari_pkg::HDR_FINISHED_LSB +: 6];
  assign release_field = header[temari_pkg::HDR_RELEASE_LSB +: 8];

  // when a stopped clock returns, the lost flag arrives on its second edge
  // while the framer still shows the old alignment, and the flit checked
  // then was put together across the stop, so it is not considered
  assign considered = check_valid && aligned && !clock_lost;
  assign good = considered && check_good;
  assign failed = considered && !check_good;
  assign good_training = good && (kind == KIND_TRAINING);
  assign good_idle = good && (kind == KIND_IDLE);
  assign good_vector = good && kind[1];

  // fifo write: good start and data flits while open; the framer's flit
  // register still holds the flit in this cycle
  assign write_valid = good_vector && link_open;

  // vector flits that left the receive buffer since the last cycle
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      left_total[i] = ^(left_gray >> i);
    end
  end

  assign left_step = left_total - left_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      left_seen <= '0;
    end else begin
      left_seen <= left_total;
    end
  end

  // finished count: kept running and rebased by the serializer at each
  // link open; it starts at the first good idle or vector flit after open
  assign starting = link_open && !counting && (good_idle || good_vector);
  assign counting_next = link_open && (counting || starting);

  always_comb begin
    finished_add = '0;
    if (counting_next && (good_idle || (failed && counting))) begin
      finished_add = finished_add + 6'd1;
    end
    if (counting && write_valid && !write_ready) begin
      finished_add = finished_add + 6'd1;
    end
    if (counting) begin
      finished_add = finished_add + left_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counting <= 1'b0;
      finished_total <= '0;
    end else begin
      counting <= counting_next;
      finished_total <= finished_total + finished_add;
    end
  end

  // finished counts heard from the sibling, added up across its restarts; a
  // train or sync training flit means its count starts again from zero
  always_ff @(posedge clk) begin
    if (rst) begin
      last_finished <= '0;
      returned_total <= '0;
    end else if (!aligned) begin
      last_finished <= '0;
    end else if (good_training) begin
      if (training_payload[6:5] != temari_pkg::LINK_OPEN) begin
        last_finished <= '0;
      end
    end else if (good) begin
      last_finished <= finished_field;
      returned_total <= returned_total + (finished_field - last_finished);
    end
  end

  // sibling's training payload and newest counts
  assign lost = check_valid && !aligned;

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_restart <= '0;
      peer_propose <= 1'b0;
      peer_state <= temari_pkg::LINK_TRAIN;
      peer_live <= 1'b0;
    end else if (lost) begin
      peer_live <= 1'b0;
    end else if (good_training) begin
      peer_restart <= training_payload[3:0];
      peer_propose <= training_payload[4];
      peer_state <= training_payload[6:5];
      peer_live <= 1'b0;
    end else if (good) begin
      peer_live <= 1'b1;
    end
  end

  // release count and next sequence number, only from flits that arrive
  // while the link is open or ready
  always_ff @(posedge clk) begin
    if (rst || lost || !link_open) begin
      peer_release <= '0;
      peer_seen_next <= '0;
      peer_counts_valid <= 1'b0;
    end else if (good && (kind != KIND_TRAINING)) begin
      peer_counts_valid <= 1'b1;
      peer_release <= release_field;
      if (kind == KIND_IDLE) begin
        peer_seen_next <= sequence_field;
      end else begin
        peer_seen_next <= sequence_field + 8'd1;
      end
    end
  end

  // report to the core side: the newest values, whenever something changed
  // and the crossing is free; flits seen while hunting carry the offset
  assign report_change = lost || good || (link_open != link_open_last);
  assign report_valid = report_pending || training_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      report_pending <= 1'b0;
      training_new <= 1'b0;
      link_open_last <= 1'b0;
    end else begin
      link_open_last <= link_open;
      report_pending <= report_change || (report_pending && !report_ready);
      training_new <= good_training || (training_new && !report_ready);
    end
  end

  assign report_data = {training_new, peer_restart, peer_propose, peer_state, peer_live,
    peer_counts_valid, peer_release, peer_seen_next, offset};

  // event counts for the core side
  always_ff @(posedge clk) begin
    if (rst) begin
      received_count <= '0;
      error_count <= '0;
    end else begin
      received_count <= received_count + 2'(good_vector);
      error_count <= error_count + 2'(failed);
    end
  end

  // out of reset, and a heartbeat that the core side watches for a stopped
  // clock
  always_ff @(posedge clk) begin
    if (rst) begin
      up_count <= '0;
      receive_up <= 1'b0;
      beat <= '0;
    end else begin
      if (up_count != 3'd7) begin
        up_count <= up_count + 3'd1;
      end
      receive_up <= (up_count == 3'd7);
      beat <= beat + 3'd1;
    end
  end

  assign heartbeat = beat[2];

endmodule
