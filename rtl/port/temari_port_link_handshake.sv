module temari_port_link_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,
  output logic             source_hold,

  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic             request_toggle;
  logic [WIDTH-1:0] request_data;
  logic             ack_toggle;
  logic             ack_at_source;
  logic             request_at_destination;
  logic             take;

  logic [1:0] source_state;
  logic source_holding;
  logic source_clear;
  logic [1:0] destination_state;
  logic destination_stopped;
  logic destination_holding;
  logic destination_clear;

  // reset handshake, as in the ring node's crossing
  temari_fifo_reset u_source_reset (
    .clk(source_clk),
    .rst(source_rst),
    .peer_state(destination_state),
    .peer_pointer_zero(!ack_at_source),
    .state(source_state),
    .hold(source_holding),
    .clear(source_clear),
    /* verilator lint_off PINCONNECTEMPTY */
    .enter_hold()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  temari_fifo_reset u_destination_reset (
    .clk(destination_clk),
    .rst(destination_rst),
    .peer_state(source_state),
    .peer_pointer_zero(!request_at_destination),
    .state(destination_state),
    .hold(destination_holding),
    .clear(destination_clear),
    /* verilator lint_off PINCONNECTEMPTY */
    .enter_hold()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // source side: the data register holds still while the toggles differ
  temari_sync u_sync_ack (
    .clk(source_clk),
    .rst(1'b0),
    .d(ack_toggle),
    .q(ack_at_source)
  );

  // a side runs only when neither holding nor clearing
  assign source_hold = source_holding || source_clear;
  assign source_ready = !source_rst && !source_hold && (request_toggle == ack_at_source);

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      request_toggle <= 1'b0;
      request_data <= '0;
    end else if (source_valid && source_ready) begin
      request_toggle <= ~request_toggle;
      request_data <= source_data;
    end
  end

  // destination side
  temari_sync u_sync_request (
    .clk(destination_clk),
    .rst(1'b0),
    .d(request_toggle),
    .q(request_at_destination)
  );

  assign destination_stopped = destination_holding || destination_clear;
  assign take = !destination_rst && !destination_stopped && (request_at_destination != ack_toggle);

  always_ff @(posedge destination_clk) begin
    if (destination_clear) begin
      ack_toggle <= 1'b0;
    end else if (take) begin
      ack_toggle <= request_at_destination;
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      destination_valid <= 1'b0;
      destination_data <= '0;
    end else begin
      destination_valid <= take;
      if (take) begin
        destination_data <= request_data;
      end
    end
  end

endmodule
