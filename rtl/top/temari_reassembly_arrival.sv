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

  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef struct packed {
    logic         source;
    logic [7:0]   target;
    logic [5:0]   address;
    logic [255:0] data;
  } word_t;

  // words from the other half wait here for the write arbiter; the sender
  // holds one credit for each entry, so the queue never overflows. A credit
  // takes five cycles from a launch to its return to the sender (relay,
  // queue, this register and the one in the middle), so five entries keep
  // the cross bus at a word per cycle
  word_t                   entry [DEPTH];
  word_t                   head;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic  gated_clk;
    word_t stored;

    temari_clock_gate u_gate (
      .clk(core_clk),
      .enable(arrive && (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= {arrive_source, arrive_target, arrive_address, arrive_data};
    end

    assign entry[i] = stored;
  end

  assign head = entry[read_pointer];
  assign word_target = (count != '0) ? head.target : 8'd0;
  assign word_address = head.address;
  assign word_data = head.data;


  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
      done_return <= 2'b00;
    end else begin
      count <= count + (POINTER_BITS + 1)'(arrive) - (POINTER_BITS + 1)'(word_win);
      if (arrive) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (word_win) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + POINTER_BITS'(1);
      end
      credit_return <= word_win;
      done_return[0] <= word_win && !head.source;
      done_return[1] <= word_win && head.source;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) arrive |-> (count != (POINTER_BITS + 1)'(DEPTH)));
  assert property (@(posedge core_clk) disable iff (core_rst) word_win |-> (count != '0));

endmodule
