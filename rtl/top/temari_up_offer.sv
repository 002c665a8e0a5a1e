module temari_up_offer #(
  parameter int ADDRESS_BITS = 6
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         push,
  input  logic [7:0]   push_target,
  input  logic [ADDRESS_BITS-1:0] push_address,
  input  logic [255:0] push_data,
  output logic         room,
  output logic [1:0]   held_next,

  output logic [7:0]   offer_target,
  output logic [ADDRESS_BITS-1:0] offer_address,
  output logic [255:0] offer_data,
  input  logic         taken,
  output logic         granted
);

  typedef struct packed {
    logic [ADDRESS_BITS-1:0] address;
    logic [255:0]            data;
  } word_t;

  // Two entries in order. The taker's decision comes back through a flop,
  // so a word taken in one cycle is still the head in the next, and the
  // second entry is offered meanwhile. The offered target is a flop, and the
  // offer's entry is chosen a cycle ahead, so the address and data leave
  // through one multiplexer. The select is kept in six equal copies, one for
  // the targets, one for the address and one for each quarter of the data,
  // and the targets are kept apart from the words, so that the taker's
  // decision reaches only small registers beside it.
  word_t      entry [2];
  logic [7:0] entry_target [2];
  logic [1:0] count;
  logic       write_pointer;
  logic [5:0] offer_select;
  logic [5:0] select_next;
  logic       valid_next;
  logic [7:0] target_next;

  assign room = (count != 2'd2) || granted;
  assign held_next = count + 2'(push) - 2'(granted);
  assign select_next = offer_select ^ {6{taken}};
  assign valid_next = taken ? (held_next == 2'd2) : (held_next != 2'd0);
  assign target_next = (push && (write_pointer == select_next[0])) ? push_target : entry_target[select_next[0]];
  assign offer_address = entry[offer_select[1]].address;

  for (genvar q = 0; q < 4; q++) begin : g_quarter
    assign offer_data[64*q +: 64] = entry[offer_select[q + 2]].data[64*q +: 64];
  end

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic  gated_clk;
    word_t stored;

    temari_clock_gate u_gate (
      .clk(core_clk),
      .enable(push && (write_pointer == 1'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {push_address, push_data};
    end

    always_ff @(posedge core_clk) begin
      if (push && (write_pointer == 1'(i))) begin
        entry_target[i] <= push_target;
      end
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      granted <= 1'b0;
      offer_select <= '0;
      offer_target <= 8'd0;
    end else begin
      count <= held_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      granted <= taken;
      offer_select <= select_next;
      offer_target <= valid_next ? target_next : 8'd0;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) taken |-> (offer_target != 8'd0));
  assert property (@(posedge core_clk) disable iff (core_rst) push |-> room);
  assert property (@(posedge core_clk) disable iff (core_rst) (offer_target != 8'd0) == (granted ? (count == 2'd2) : (count != 2'd0)));
  assert property (@(posedge core_clk) disable iff (core_rst) (offer_target == 8'd0) || (offer_target == entry_target[offer_select[0]]));
  assert property (@(posedge core_clk) disable iff (core_rst) (offer_select == 6'b000000) || (offer_select == 6'b111111));

endmodule
