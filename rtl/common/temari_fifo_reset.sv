module temari_fifo_reset (
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] peer_state,
  input  logic       peer_pointer_zero,
  output logic [1:0] state,
  output logic       hold,
  output logic       clear,
  output logic       enter_hold
);

  // each side of a crossing stops, clears its pointer once the other side has
  // stopped, and runs again only when both sides have cleared, so neither side
  // ever compares a fresh pointer with a stale one. the state is a gray code
  // (run, hold, clear, done) so that the other side never decodes a state
  // that was not visited, however fast this side moves
  localparam logic [1:0] STATE_RUN = 2'b00;
  localparam logic [1:0] STATE_HOLD = 2'b01;
  localparam logic [1:0] STATE_CLEAR = 2'b11;
  localparam logic [1:0] STATE_DONE = 2'b10;

  logic [1:0] peer;
  logic peer_stopping;
  logic peer_finishing;

  temari_sync #(.WIDTH(2), .RESET_VALUE(STATE_HOLD)) u_sync_peer (
    .clk(clk),
    .rst(1'b0),
    .d(peer_state),
    .q(peer)
  );

  assign peer_stopping = (peer == STATE_HOLD) || (peer == STATE_CLEAR);
  assign peer_finishing = (peer == STATE_CLEAR) || (peer == STATE_DONE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_HOLD;
    end else begin
      case (state)
        STATE_RUN: begin
          if (peer_stopping) begin
            state <= STATE_HOLD;
          end
        end
        STATE_HOLD: begin
          if (peer_stopping) begin
            state <= STATE_CLEAR;
          end
        end
        STATE_CLEAR: begin
          if (peer_finishing && peer_pointer_zero) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (peer == STATE_HOLD) begin
            state <= STATE_HOLD;
          end else if ((peer == STATE_DONE) || (peer == STATE_RUN)) begin
            state <= STATE_RUN;
          end
        end
      endcase
    end
  end

  assign hold = (state != STATE_RUN);
  assign clear = (state == STATE_CLEAR) || (state == STATE_DONE);
  assign enter_hold = (state == STATE_RUN) && (rst || peer_stopping);

endmodule
