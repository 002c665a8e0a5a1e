module temari_fifo_async #(
  parameter int WIDTH = 256,
  parameter int ADDRESS_BITS = 5
) (
  input  logic                    test_enable,

  input  logic                    write_clk,
  input  logic                    write_rst,
  input  logic                    write_valid,
  input  logic [WIDTH-1:0]        write_data,
  output logic                    write_ready,
  output logic [ADDRESS_BITS:0]   write_freed,
  output logic                    write_hold,

  input  logic                    read_clk,
  input  logic                    read_rst,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_data,
  input  logic                    read_take,
  output logic                    read_hold
);

  localparam int DEPTH = 1 << ADDRESS_BITS;
  localparam int POINTER_BITS = ADDRESS_BITS + 1;

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_at_write;
  logic [POINTER_BITS-1:0] write_gray_at_read;
  logic [POINTER_BITS-1:0] read_pointer_at_write;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] write_pointer_at_read;

  logic [1:0] write_state;
  logic [1:0] read_state;
  logic write_clear;
  logic write_enter_hold;
  logic read_clear;
  logic read_enter_hold;

  // reset handshake
  temari_fifo_reset u_write_reset (
    .clk(write_clk),
    .rst(write_rst),
    .peer_state(read_state),
    .peer_pointer_zero(read_gray_at_write == '0),
    .state(write_state),
    .hold(write_hold),
    .clear(write_clear),
    .enter_hold(write_enter_hold)
  );

  temari_fifo_reset u_read_reset (
    .clk(read_clk),
    .rst(read_rst),
    .peer_state(write_state),
    .peer_pointer_zero(write_gray_at_read == '0),
    .state(read_state),
    .hold(read_hold),
    .clear(read_clear),
    .enter_hold(read_enter_hold)
  );

  // write side
  temari_sync #(.WIDTH(POINTER_BITS)) u_sync_read_gray (
    .clk(write_clk),
    .rst(1'b0),
    .d(read_gray),
    .q(read_gray_at_write)
  );

  always_comb begin
    read_pointer_at_write[POINTER_BITS-1] = read_gray_at_write[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_pointer_at_write[i] = read_pointer_at_write[i+1] ^ read_gray_at_write[i];
    end
  end

  assign write_ready = !write_hold
    && ((write_pointer ^ read_pointer_seen) != {1'b1, {ADDRESS_BITS{1'b0}}});

  // one clock gate per entry, so the storage needs no load multiplexer
  logic [DEPTH-1:0] entry_clk;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    temari_clock_gate u_gate (
      .clk(write_clk),
      .enable(write_valid && write_ready && (write_pointer[ADDRESS_BITS-1:0] == ADDRESS_BITS'(entry))),
      .test_enable(test_enable),
      .gated_clk(entry_clk[entry])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[entry]) begin
      word <= write_data;
    end

    assign storage[entry] = word;
  end

  // entries freed by reads, and at a flush the entries still held, each
  // counted once; pointer moves seen while held are ignored
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_seen <= '0;
      write_freed <= '0;
    end else if (write_enter_hold) begin
      write_freed <= write_pointer - read_pointer_seen + POINTER_BITS'(write_valid && write_ready);
    end else if (write_hold) begin
      write_freed <= '0;
    end else begin
      write_freed <= read_pointer_at_write - read_pointer_seen;
      read_pointer_seen <= read_pointer_at_write;
      if (write_valid && write_ready) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
      end
    end
  end

  // read side
  temari_sync #(.WIDTH(POINTER_BITS)) u_sync_write_gray (
    .clk(read_clk),
    .rst(1'b0),
    .d(write_gray),
    .q(write_gray_at_read)
  );

  always_comb begin
    write_pointer_at_read[POINTER_BITS-1] = write_gray_at_read[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      write_pointer_at_read[i] = write_pointer_at_read[i+1] ^ write_gray_at_read[i];
    end
  end

  assign read_valid = !read_hold && (write_pointer_at_read != read_pointer);
  assign read_data = storage[read_pointer[ADDRESS_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_valid && read_take) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

endmodule
