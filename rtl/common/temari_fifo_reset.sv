module temari_fifo_reset (
  input  logic clk,
  input  logic rst,
  input  logic peer_hold,
  input  logic peer_clear,
  input  logic peer_done,
  input  logic peer_pointer_zero,
  output logic hold,
  output logic clear,
  output logic done,
  output logic enter_hold
);

  // each side of a crossing stops, clears its pointer once the other side has
  // stopped, and runs again only when both sides have cleared, so neither side
  // ever compares a fresh pointer with a stale one
  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_HOLD,
    STATE_CLEAR,
    STATE_DONE
  } state_t;

  state_t state;
  logic peer_hold_sync;
  logic peer_clear_sync;
  logic peer_done_sync;

  temari_sync #(.WIDTH(3), .RESET_VALUE(3'b111)) u_sync_peer (
    .clk(clk),
    .rst(1'b0),
    .d({peer_hold, peer_clear, peer_done}),
    .q({peer_hold_sync, peer_clear_sync, peer_done_sync})
  );

  always_ff @(posedge clk) begin
    if (rst && (state == STATE_RUN || state == STATE_DONE)) begin
      state <= STATE_HOLD;
    end else begin
      case (state)
        STATE_RUN: begin
          if (peer_hold_sync) begin
            state <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          if (peer_hold_sync) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (peer_clear_sync && peer_pointer_zero) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (!rst && (peer_done_sync || !peer_hold_sync)) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  assign hold = (state != STATE_RUN);
  assign clear = (state == STATE_CLEAR) || (state == STATE_DONE);
  assign done = (state == STATE_DONE);
  assign enter_hold = (state == STATE_RUN) && (rst || peer_hold_sync);

endmodule
