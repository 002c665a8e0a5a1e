module temari_reassembly_arrival #(
  parameter int DEPTH = 5
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
  input  logic         restart,

  input  logic         arrive,
  input  logic         arrive_source,
  input  logic [7:0]   arrive_target,
  input  logic [5:0]   arrive_address,
  input  logic [255:0] arrive_data,

  output logic [7:0]   word_target,
  output logic [5:0]   word_address,
  output logic [255:0] word_data,
  input  logic         word_win,

  output logic         credit_return,
  output logic [1:0]   done_return
);

  localparam int STORE = DEPTH - 2;
  localparam int POINTER_BITS = $clog2(STORE);

  typedef struct packed {
    logic         source;
    logic [5:0]   address;
    logic [255:0] data;
  } word_t;

  // Words from the other half wait here for the write arbiter. The sender
  // holds one credit for each place, so the queue never overflows. A credit
  // takes five cycles from a launch to its return to the sender (relay,
  // queue, this register and the one in the middle), so five places keep the
  // cross bus at a word per cycle. The oldest two words are offered as a
  // station offers its own, and the grant comes back through a flop there,
  // so the arbiter reaches no wide enable here; the others wait in the store.
  word_t                   incoming;
  word_t                   entry [STORE];
  logic [7:0]              entry_target [STORE];
  logic [POINTER_BITS:0]   stored;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    room;
  logic                    from_store;
  logic                    from_arrival;
  logic                    store_push;
  logic                    offer_push;
  word_t                   offer_word;
  logic [7:0]              offer_target;
  logic                    offer_source;

  assign incoming = {arrive_source, arrive_address, arrive_data};
  assign from_store = room && (stored != '0);
  assign from_arrival = room && (stored == '0) && arrive;
  assign store_push = arrive && !from_arrival;
  assign offer_push = from_store || from_arrival;
  assign offer_word = from_store ? entry[read_pointer] : incoming;
  assign offer_target = from_store ? entry_target[read_pointer] : arrive_target;

  for (genvar i = 0; i < STORE; i++) begin : g_entry
    logic  gated_clk;
    word_t word;

    temari_clock_gate u_gate (
      .clk(core_clk),
      .enable(store_push && (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= incoming;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge core_clk) begin
    if (store_push) begin
      entry_target[write_pointer] <= arrive_target;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
      done_return <= 2'b00;
    end else begin
      stored <= stored + (POINTER_BITS + 1)'(store_push) - (POINTER_BITS + 1)'(from_store);
      if (store_push) begin
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (from_store) begin
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      credit_return <= word_win;
      done_return[0] <= word_win && !offer_source;
      done_return[1] <= word_win && offer_source;
    end
  end

  // the word's source station rides in the offer beside its address
  /* verilator lint_off PINCONNECTEMPTY */
  temari_up_offer #(
    .ADDRESS_BITS(7)
  ) u_offer (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .scan_en(scan_en),
    .restart(restart),
    .push(offer_push),
    .push_target(offer_target),
    .push_address({offer_word.source, offer_word.address}),
    .push_data(offer_word.data),
    .room(room),
    .held_next(),
    .offer_target(word_target),
    .offer_address({offer_source, word_address}),
    .offer_data(word_data),
    .taken(word_win),
    .granted()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assert property (@(posedge core_clk) disable iff (core_rst) store_push |-> (stored != (POINTER_BITS + 1)'(STORE)));

endmodule
