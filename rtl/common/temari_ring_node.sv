module temari_ring_node #(
  parameter int DELAY = 16
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [3:0]  node_id,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [63:0] access_write_data,
  input  logic        access_done,
  input  logic [63:0] access_read_data,
  input  logic        access_error
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd2;
  localparam logic [1:0] STATUS_LATE = 2'd3;

  // input side frame decode
  logic        in_aligned;
  logic        in_valid;
  logic [3:0]  in_byte;
  logic        in_mine;
  logic        in_write;
  logic [15:0] in_address;
  logic [63:0] in_data;
  logic        in_issued;
  logic        in_tag;
  logic [2:0]  settle_count;
  logic        settled;

  // delay line: byte, valid, issued tag
  logic [7:0]  line_data [DELAY];
  logic        line_valid [DELAY];
  logic        line_issued [DELAY];
  logic        line_tag [DELAY];

  // access engine and results; a frame's bytes carry the tag of its access,
  // so a result is only ever matched with the frame that asked for it
  logic        busy;
  logic        busy_tag;
  logic        orphan;
  logic        issue;
  logic        issue_tag;
  logic        request_write;
  logic [15:0] request_address;
  logic [63:0] request_data;
  logic [1:0]  result_count;
  logic        result_tag [2];
  logic [63:0] result_data [2];
  logic        result_error [2];
  logic        frame_end;
  logic        frame_leaving;
  logic        acknowledged;
  logic        result_kept;

  // crossing
  logic        request_toggle;
  logic        ack_toggle_at_ring;
  logic        ack_toggle_seen;
  logic [1:0]  ring_state;
  logic        ring_hold;
  logic        ring_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        ring_enter_hold;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]  core_state;
  logic        core_hold;
  logic        core_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        core_enter_hold;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        request_toggle_at_core;
  logic        request_toggle_seen;
  logic        ack_toggle;
  logic [63:0] core_read_data;
  logic        core_error;

  // output side
  logic [3:0]  out_byte;
  logic        out_mine;
  logic        out_read;
  logic        out_late;
  logic        out_result_ready;
  logic [7:0]  line_tail;
  logic        access_pending;

  // a frame already running when the reset ends is dropped, since the rest of
  // it would pass on as a short frame whose first byte reads as a header
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_aligned <= !ring_in_valid;
    end else if (!ring_in_valid) begin
      in_aligned <= 1'b1;
    end
  end

  assign in_valid = ring_in_valid && in_aligned;

  // no access starts in the first seven cycles after the reset. The crossing
  // runs again after four cycles, or five when the last request left its
  // toggle set, and a fixed wait gives an early read one outcome whatever
  // came before
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = (settle_count == 3'd7);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_byte <= '0;
      in_mine <= 1'b0;
      in_write <= 1'b0;
      in_address <= '0;
      in_data <= '0;
    end else if (in_valid) begin
      in_byte <= (in_byte == 4'd11) ? 4'd0 : in_byte + 4'd1;
      case (in_byte)
        4'd0: begin
          in_mine <= (ring_in_data[3:0] == node_id) && (ring_in_data[5:4] <= 2'd1);
          in_write <= ring_in_data[4];
        end
        4'd1: in_address[15:8] <= ring_in_data;
        4'd2: in_address[7:0] <= ring_in_data;
        default: begin
          if (in_byte <= 4'd10) begin
            in_data <= {ring_in_data, in_data[63:8]};
          end
        end
      endcase
    end else begin
      in_byte <= '0;
    end
  end

  // a read starts once the address is in, a write once its data is in
  assign issue = in_valid && in_mine && !busy && (result_count != 2'd2) && !ring_hold && !ring_rst && settled
    && (((in_byte == 4'd3) && !in_write) || ((in_byte == 4'd11) && in_write));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_issued <= 1'b0;
      in_tag <= 1'b0;
    end else if (!in_valid || (in_byte == 4'd11)) begin
      in_issued <= 1'b0;
    end else if (issue) begin
      in_issued <= 1'b1;
      in_tag <= issue_tag;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      for (int i = 0; i < DELAY; i++) begin
        line_valid[i] <= 1'b0;
        line_data[i] <= '0;
        line_issued[i] <= 1'b0;
        line_tag[i] <= 1'b0;
      end
    end else begin
      line_valid[0] <= in_valid;
      line_data[0] <= ring_in_data;
      line_issued[0] <= issue || in_issued;
      line_tag[0] <= issue ? issue_tag : in_tag;
      for (int i = 1; i < DELAY; i++) begin
        line_valid[i] <= line_valid[i-1];
        line_data[i] <= line_data[i-1];
        line_issued[i] <= line_issued[i-1];
        line_tag[i] <= line_tag[i-1];
      end
    end
  end

  assign line_tail = line_data[DELAY-1];

  // output side frame decode
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_byte <= '0;
      out_mine <= 1'b0;
      out_read <= 1'b0;
      out_late <= 1'b0;
    end else if (line_valid[DELAY-1]) begin
      out_byte <= (out_byte == 4'd11) ? 4'd0 : out_byte + 4'd1;
      if (out_byte == 4'd0) begin
        out_mine <= (line_tail[3:0] == node_id) && (line_tail[5:4] <= 2'd1);
        out_read <= (line_tail[5:4] == 2'd0);
        out_late <= 1'b0;
      end else if (out_read && (out_byte >= 4'd3) && (out_byte <= 4'd10) && !out_result_ready) begin
        out_late <= 1'b1;
      end
    end else begin
      out_byte <= '0;
    end
  end

  assign out_result_ready = line_issued[DELAY-1] && (result_count != 2'd0)
    && (result_tag[0] == line_tag[DELAY-1]);

  always_comb begin
    ring_out_valid = line_valid[DELAY-1];
    ring_out_data = line_tail;
    if (line_valid[DELAY-1] && out_mine && (out_byte != 4'd0)) begin
      if (out_byte == 4'd11) begin
        if (out_result_ready && !out_late) begin
          ring_out_data = {6'd0, result_error[0] ? STATUS_NO_REGISTER : STATUS_DONE};
        end else begin
          ring_out_data = {6'd0, STATUS_LATE};
        end
      end else if (out_read && (out_byte >= 4'd3)) begin
        if (out_result_ready) begin
          ring_out_data = result_data[0][8*(out_byte-4'd3) +: 8];
        end else begin
          ring_out_data = '0;
        end
      end
    end
  end

  // access engine
  assign issue_tag = ~busy_tag;
  assign acknowledged = busy && (ack_toggle_at_ring != ack_toggle_seen);
  assign frame_end = line_valid[DELAY-1] && out_mine && (out_byte == 4'd11) && line_issued[DELAY-1];
  assign frame_leaving = frame_end && busy && (busy_tag == line_tag[DELAY-1]);

  // a result that arrives in the cycle its frame leaves is dropped too, or it
  // would stay at the head of the buffer with no frame to release it
  assign result_kept = acknowledged && !orphan && !frame_leaving;

  always_ff @(posedge ring_clk) begin
    if (ring_clear) begin
      busy <= 1'b0;
      busy_tag <= 1'b0;
      orphan <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      request_toggle <= 1'b0;
      ack_toggle_seen <= 1'b0;
      result_count <= '0;
      for (int i = 0; i < 2; i++) begin
        result_tag[i] <= 1'b0;
        result_data[i] <= '0;
        result_error[i] <= 1'b0;
      end
    end else if (ring_rst || ring_hold) begin
      busy <= 1'b0;
      orphan <= 1'b0;
      result_count <= '0;
    end else begin
      if (issue) begin
        busy <= 1'b1;
        busy_tag <= issue_tag;
        request_write <= in_write;
        request_address <= in_address;
        request_data <= in_data;
        request_toggle <= ~request_toggle;
      end else if (acknowledged) begin
        busy <= 1'b0;
        ack_toggle_seen <= ack_toggle_at_ring;
      end

      // a frame that leaves before its result arrives drops the result
      if (frame_leaving && !acknowledged) begin
        orphan <= 1'b1;
      end else if (acknowledged) begin
        orphan <= 1'b0;
      end

      // result buffer: the head is released by its frame's last byte
      if (frame_end && out_result_ready) begin
        result_tag[0] <= result_tag[1];
        result_data[0] <= result_data[1];
        result_error[0] <= result_error[1];
        if (result_kept) begin
          if (result_count == 2'd2) begin
            result_tag[1] <= busy_tag;
            result_data[1] <= core_read_data;
            result_error[1] <= core_error;
          end else begin
            result_tag[0] <= busy_tag;
            result_data[0] <= core_read_data;
            result_error[0] <= core_error;
          end
        end else begin
          result_count <= result_count - 2'd1;
        end
      end else if (result_kept) begin
        result_count <= result_count + 2'd1;
        if (result_count == 2'd0) begin
          result_tag[0] <= busy_tag;
          result_data[0] <= core_read_data;
          result_error[0] <= core_error;
        end else begin
          result_tag[1] <= busy_tag;
          result_data[1] <= core_read_data;
          result_error[1] <= core_error;
        end
      end
    end
  end

  // request and acknowledge crossing; each side clears its toggle only after
  // the other has stopped, so a reset on one side never looks like a request
  temari_fifo_reset u_ring_reset (
    .clk(ring_clk),
    .rst(ring_rst),
    .peer_state(core_state),
    .peer_pointer_zero(!ack_toggle_at_ring),
    .state(ring_state),
    .hold(ring_hold),
    .clear(ring_clear),
    .enter_hold(ring_enter_hold)
  );

  temari_fifo_reset u_core_reset (
    .clk(core_clk),
    .rst(core_rst),
    .peer_state(ring_state),
    .peer_pointer_zero(!request_toggle_at_core),
    .state(core_state),
    .hold(core_hold),
    .clear(core_clear),
    .enter_hold(core_enter_hold)
  );

  temari_sync u_sync_ack (
    .clk(ring_clk),
    .rst(1'b0),
    .d(ack_toggle),
    .q(ack_toggle_at_ring)
  );

  temari_sync u_sync_request (
    .clk(core_clk),
    .rst(1'b0),
    .d(request_toggle),
    .q(request_toggle_at_core)
  );

  // core side: request fields are stable while the toggles differ
  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_toggle_seen <= 1'b0;
      ack_toggle <= 1'b0;
      access_pending <= 1'b0;
      core_read_data <= '0;
      core_error <= 1'b0;
    end else if (!core_hold) begin
      if (access_pending) begin
        if (access_done) begin
          access_pending <= 1'b0;
          core_read_data <= access_read_data;
          core_error <= access_error;
          ack_toggle <= ~ack_toggle;
        end
      end else if (request_toggle_at_core != request_toggle_seen) begin
        request_toggle_seen <= request_toggle_at_core;
        access_pending <= 1'b1;
      end
    end
  end

  assign access_valid = access_pending && !core_hold;
  assign access_write = request_write;
  assign access_address = request_address;
  assign access_write_data = request_data;

endmodule
