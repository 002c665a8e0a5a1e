module temari_port_input #(
  parameter int B = 16,
  parameter int CHUNKS = (B >= 16) ? 1 : 2,
  parameter int STAGES = $clog2(B),
  parameter int VECTORS = temari_pkg::input_vectors(B),
  parameter int ENTRY_BITS = $clog2(4 * VECTORS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  dn_valid,
  input  logic [1:0]            dn_beat,
  input  logic [7:0]            dn_seq,
  input  logic [7:0]            dn_profile,
  input  logic [63:0]           dn_bitmap,
  input  logic [511:0]          dn_data,

  input  logic                  link_ready,
  input  logic [1:0]            open_count,

  output logic                  head_valid,
  output logic [1:0]            head_beat,
  output logic [ENTRY_BITS-1:0] head_entry,
  output logic [223:0]          head_start_slots,
  output logic [63:0]           head_bitmap,
  output logic [31:0]           head_start_crc,
  output logic [1:0]            head_open_count,
  output logic [4*CHUNKS*5-1:0] head_plan,
  output logic [2:0]            head_first_low,
  output logic [2:0]            head_second_low,
  output logic [STAGES*B-1:0]   head_first_gaps,
  input  logic                  head_take,
  input  logic                  start_sent,

  input  logic [ENTRY_BITS-1:0] read_entry,
  output logic [511:0]          read_data,

  output logic                  beat_dropped,
  output logic                  vector_dropped,
  output logic [4*CHUNKS*5-1:0] dropped_plan
);

  logic                  pin_valid;
  logic [1:0]            pin_beat;
  logic [7:0]            pin_seq;
  logic [7:0]            pin_profile;
  logic [63:0]           pin_bitmap;
  logic [15:0]           pin_select_bits;
  logic [511:0]          pin_data;

  logic                  dropping;
  logic                  drop_now;
  logic                  accept;
  logic                  accept_vector;

  logic [223:0]          start_slots;
  logic [31:0]           start_crc;
  logic [4*CHUNKS*5-1:0] plan;
  logic [2:0]            first_low;
  logic [2:0]            second_low;
  logic [STAGES*B-1:0]   first_gaps;

  localparam int ENTRIES = 4 * VECTORS;
  localparam int VECTOR_BITS = ENTRY_BITS - 2;
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [511:0]          beat_data [ENTRIES];
  logic [223:0]          info_start_slots [VECTORS];
  logic [31:0]           info_start_crc [VECTORS];
  logic [1:0]            info_open_count [VECTORS];
  logic [4*CHUNKS*5-1:0] info_plan [VECTORS];
  logic [2:0]            info_first_low [VECTORS];
  logic [2:0]            info_second_low [VECTORS];
  logic [STAGES*B-1:0]   info_first_gaps [VECTORS];
  logic [ENTRY_BITS-1:0] write_pointer;
  logic [ENTRY_BITS-1:0] read_pointer;
  logic [ENTRY_BITS-1:0] write_next;
  logic [ENTRY_BITS-1:0] read_next;
  logic [COUNT_BITS-1:0] count;
  logic [VECTOR_BITS-1:0] read_vector;
  logic [VECTOR_BITS-1:0] start_side;
  logic [VECTOR_BITS-1:0] write_vector;
  logic [VECTORS-1:0]    start_owed;
  logic [ENTRIES-1:0]    beat_clk;
  logic [VECTORS-1:0]    info_clk;

  // pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= dn_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_beat <= dn_beat;
    pin_seq <= dn_seq;
    pin_profile <= dn_profile;
    pin_bitmap <= dn_bitmap;
    pin_select_bits <= dn_bitmap[15:0];
    pin_data <= dn_data;
  end

  // a vector is kept or dropped as a whole, by the link state at its beat 0
  assign drop_now = (pin_beat == 2'd0) ? !link_ready : dropping;
  assign accept = pin_valid && !drop_now;
  assign accept_vector = accept && (pin_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (pin_valid && (pin_beat == 2'd0)) begin
      dropping <= !link_ready;
    end
  end

  assign beat_dropped = pin_valid && drop_now;
  assign vector_dropped = pin_valid && (pin_beat == 2'd0) && !link_ready;

  // start flit and packing plan of each vector, straight from the pins; the
  // container choice has its own copy of beat 0's bitmap, because this path
  // sets the latency to the transmit buffer and the bitmap has a wide load
  temari_port_start u_start (
    .bitmap(pin_bitmap),
    .select_bits(pin_select_bits),
    .beat(pin_data),
    .seq(pin_seq),
    .profile(pin_profile),
    .slots(start_slots),
    .crc(start_crc)
  );

  temari_port_plan #(.B(B)) u_plan (
    .bitmap(pin_bitmap),
    .data_count(plan),
    .first_low(first_low),
    .second_low(second_low)
  );

  assign dropped_plan = plan;

  // invalid containers below each one in the vector's first chunk, for the
  // packing network, which takes that chunk in the first cycle it can
  temari_port_prefix #(.WIDTH(B), .COUNT_BITS(STAGES)) u_first_gaps (
    .bits(~pin_bitmap[B-1:0]),
    .below(first_gaps)
  );

  // beat buffer: vector v holds entries 4v to 4v+3 and info v, each on a
  // clock gate of its own instead of a load multiplexer
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_beat
    logic [511:0] stored;

    temari_clock_gate u_gate (
      .clk(clk),
      .enable(accept && (write_pointer == ENTRY_BITS'(entry))),
      .test_enable(test_enable),
      .gated_clk(beat_clk[entry])
    );

    always_ff @(posedge beat_clk[entry]) begin
      stored <= pin_data;
    end

    assign beat_data[entry] = stored;
  end

  for (genvar vector = 0; vector < VECTORS; vector++) begin : g_info
    logic [223:0]          stored_start_slots;
    logic [31:0]           stored_start_crc;
    logic [1:0]            stored_open_count;
    logic [4*CHUNKS*5-1:0] stored_plan;
    logic [2:0]            stored_first_low;
    logic [2:0]            stored_second_low;
    logic [STAGES*B-1:0]   stored_first_gaps;

    temari_clock_gate u_gate (
      .clk(clk),
      .enable(accept_vector && (write_pointer[ENTRY_BITS-1:2] == VECTOR_BITS'(vector))),
      .test_enable(test_enable),
      .gated_clk(info_clk[vector])
    );

    always_ff @(posedge info_clk[vector]) begin
      stored_start_slots <= start_slots;
      stored_start_crc <= start_crc;
      stored_open_count <= open_count;
      stored_plan <= plan;
      stored_first_low <= first_low;
      stored_second_low <= second_low;
      stored_first_gaps <= first_gaps;
    end

    assign info_start_slots[vector] = stored_start_slots;
    assign info_start_crc[vector] = stored_start_crc;
    assign info_open_count[vector] = stored_open_count;
    assign info_plan[vector] = stored_plan;
    assign info_first_low[vector] = stored_first_low;
    assign info_second_low[vector] = stored_second_low;
    assign info_first_gaps[vector] = stored_first_gaps;
  end

  assign write_next = (write_pointer == ENTRY_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
  assign read_next = (read_pointer == ENTRY_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_vector <= '0;
      start_side <= '0;
      count <= '0;
    end else begin
      if (accept) begin
        write_pointer <= write_next;
      end
      if (head_take) begin
        read_pointer <= read_next;
        read_vector <= read_next[ENTRY_BITS-1:2];
      end
      if (start_sent) begin
        start_side <= (start_side == VECTOR_BITS'(VECTORS - 1)) ? '0 : start_side + 1'b1;
      end
      count <= count + COUNT_BITS'(accept) - COUNT_BITS'(head_take);
    end
  end

  // head beat
  assign head_valid = (count != '0);
  assign head_beat = read_pointer[1:0];
  assign head_entry = read_pointer;

  // the start flit's fields are read at the vector slot of their own
  // pointer, which moves on as each start flit goes and so can be a vector
  // behind or ahead of the head
  assign head_start_slots = info_start_slots[start_side];
  assign head_start_crc = info_start_crc[start_side];
  assign head_open_count = info_open_count[start_side];

  // a copy of the head's vector slot selects the bitmap alone, which the
  // packer counts in the cycle it reads it
  assign head_bitmap = info_start_slots[read_vector][95:32];
  assign head_plan = info_plan[read_pointer[ENTRY_BITS-1:2]];
  assign head_first_low = info_first_low[read_pointer[ENTRY_BITS-1:2]];
  assign head_second_low = info_second_low[read_pointer[ENTRY_BITS-1:2]];
  assign head_first_gaps = info_first_gaps[read_pointer[ENTRY_BITS-1:2]];

  // the packer reads a taken beat a cycle later; its entry is written again
  // only after the credit has gone round the top, several cycles on
  assign read_data = beat_data[read_entry];

  // the top sends a vector's beats in order and only with beat credit
  assert property (@(posedge clk) disable iff (rst) accept |-> (pin_beat == write_pointer[1:0]));
  assert property (@(posedge clk) disable iff (rst) accept |-> (count != COUNT_BITS'(ENTRIES)) || head_take);
  assert property (@(posedge clk) disable iff (rst) head_take |-> head_valid);

  // a vector slot is written again only once its start flit has gone
  assign write_vector = write_pointer[ENTRY_BITS-1:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      start_owed <= '0;
    end else begin
      for (int v = 0; v < VECTORS; v++) begin
        if (accept_vector && (write_vector == VECTOR_BITS'(v))) begin
          start_owed[v] <= 1'b1;
        end else if (start_sent && (start_side == VECTOR_BITS'(v))) begin
          start_owed[v] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) start_sent |-> start_owed[start_side]);
  assert property (@(posedge clk) disable iff (rst) accept_vector
    |-> !start_owed[write_vector] || (start_sent && (start_side == write_vector)));

endmodule
