module temari_port_link_count_cross #(
  parameter int WIDTH = 6,
  parameter int STAGES = 2
) (
  input  logic             source_clk,
  input  logic             source_rst,
  input  logic [WIDTH-1:0] source_count,

  input  logic             destination_clk,
  input  logic             destination_rst,
  output logic [WIDTH-1:0] destination_count
);

  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] step;
  logic [WIDTH-1:0] step_next;
  logic [WIDTH-1:0] gray;
  logic [WIDTH-1:0] gray_at_destination;
  logic [WIDTH-1:0] step_at_destination;
  logic [WIDTH-1:0] base;

  logic [1:0] source_state;
  logic       source_hold;
  logic       source_clear;
  logic [1:0] destination_state;
  logic       destination_hold;
  logic       destination_enter_hold;

  // reset handshake. a reset of either side stops both, and the gray code is
  // cleared only while the destination is not looking at it, so a reset
  // never shows the destination a jump of several bits
  temari_fifo_reset u_source_reset (
    .clk(source_clk),
    .rst(source_rst),
    .peer_state(destination_state),
    .peer_pointer_zero(1'b1),
    .state(source_state),
    .hold(source_hold),
    .clear(source_clear),
    /* verilator lint_off PINCONNECTEMPTY */
    .enter_hold()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  temari_fifo_reset u_destination_reset (
    .clk(destination_clk),
    .rst(destination_rst),
    .peer_state(source_state),
    .peer_pointer_zero(gray_at_destination == '0),
    .state(destination_state),
    .hold(destination_hold),
    /* verilator lint_off PINCONNECTEMPTY */
    .clear(),
    /* verilator lint_on PINCONNECTEMPTY */
    .enter_hold(destination_enter_hold)
  );

  // source side: the crossing moves one count per source cycle, so its gray
  // code changes in one bit at a time however far the source count jumps.
  // the source count is taken as it stands when the handshake clears, and
  // steps made while either side is stopped are not carried
  assign step_next = step + WIDTH'(1);

  always_ff @(posedge source_clk) begin
    if (source_clear) begin
      seen <= source_count;
      step <= '0;
      gray <= '0;
    end else if (!source_rst && !source_hold && (seen != source_count)) begin
      seen <= seen + WIDTH'(1);
      step <= step_next;
      gray <= step_next ^ (step_next >> 1);
    end
  end

  temari_sync #(.WIDTH(WIDTH), .STAGES(STAGES)) u_sync_gray (
    .clk(destination_clk),
    .rst(1'b0),
    .d(gray),
    .q(gray_at_destination)
  );

  // destination side: the count holds its value while stopped and runs on
  // from it, so it never steps back; a destination reset clears it
  always_comb begin
    step_at_destination[WIDTH-1] = gray_at_destination[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      step_at_destination[i] = step_at_destination[i+1] ^ gray_at_destination[i];
    end
  end

  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      base <= '0;
    end else if (destination_enter_hold) begin
      base <= destination_count;
    end
  end

  assign destination_count = destination_hold ? base : base + step_at_destination;

endmodule
