module temari_egress (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          go,
  input  logic          bank,
  input  logic          complete,
  input  logic          error,
  input  logic [7:0]    profile,
  input  logic [63:0]   stored_bitmap,
  input  logic [63:0]   default_bitmap,
  input  logic [255:0]  read_data [2][8],

  output logic          out_valid,
  input  logic          out_ready,
  output logic [2047:0] out_data,
  output logic [63:0]   out_bitmap,
  output logic [7:0]    out_profile,
  output logic          out_err,

  output logic          leave,
  output logic          event_vector_out,
  output logic          event_vector_lost
);

  // vector read by go. Its read reaches the macros a cycle later, from the
  // registers beside the pairs, so its words are on the macros' outputs in
  // the second cycle after go, and only then (landing). Each container takes
  // its bank's word only if the stored bitmap marks it.
  // the bank is kept once for each lane, so that no one flop drives the
  // container selects across the die
  typedef struct packed {
    logic        err;
    logic [7:0]  bank;
    logic [63:0] kept;
    logic [63:0] bitmap;
    logic [7:0]  profile;
  } vector_t;

  logic    stage_valid;
  logic    landing_valid;
  vector_t stage;
  vector_t landing;
  vector_t chosen;

  always_comb begin
    chosen.err = !complete || error;
    chosen.bank = {8{bank}};
    chosen.kept = (!complete || error) ? 64'd0 : stored_bitmap;
    chosen.bitmap = (!complete || error) ? 64'd0 : (stored_bitmap | default_bitmap);
    chosen.profile = profile;
  end

  // a restart leaves these alone: a vector that go has read leaves with
  // the usual handshake
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stage_valid <= 1'b0;
      landing_valid <= 1'b0;
    end else begin
      stage_valid <= go;
      landing_valid <= stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (go) begin
      stage <= chosen;
    end
    if (stage_valid) begin
      landing <= stage;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) landing_valid == $past(go, 2));
  assert property (@(posedge core_clk) disable iff (core_rst) landing_valid |-> (landing.bank == {8{$past(bank, 2)}}));

  // Output register and a queue of three. A landing vector goes straight
  // into the output register when that is free and the queue empty, and
  // into the queue otherwise; the output register takes the queue's head
  // whenever it is free. go keeps at most four vectors between the read and
  // the pins, so a landing vector always finds a free register.
  logic       output_valid;
  logic       out_free;
  logic [1:0] queue_count;
  logic       queue_empty;
  logic       queue_pop;
  logic       queue_push;

  assign out_free = !output_valid || out_ready;
  assign leave = output_valid && out_ready;
  assign queue_empty = (queue_count == 2'd0);
  assign queue_pop = out_free && !queue_empty;
  assign queue_push = landing_valid && !(out_free && queue_empty);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      output_valid <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      if (out_free) begin
        output_valid <= !queue_empty || landing_valid;
      end
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

  // the pin has a flop of its own that holds the complement, so that its
  // inverted output drives out_valid with no gate between
  logic out_invalid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_invalid <= 1'b1;
    end else if (out_free) begin
      out_invalid <= queue_empty && !landing_valid;
    end
  end

  assign out_valid = !out_invalid;

  assert property (@(posedge core_clk) disable iff (core_rst) out_valid == output_valid);

  assert property (@(posedge core_clk) disable iff (core_rst) !(queue_push && !queue_pop && (queue_count == 2'd3)));

  // Lane k holds the containers and bitmap bits 8k to 8k+7 under their
  // pins, and lane 8 the profile and error. Each lane keeps its own copies
  // of the queue state, so that out_ready is the only signal that reaches
  // every lane in the cycle.
  logic [63:0]  bank0_mask;
  logic [63:0]  bank1_mask;
  logic [263:0] lane_incoming [9];
  logic [263:0] lane_out [9];

  for (genvar k = 0; k < 8; k++) begin : g_container_lane
    assign bank0_mask[8*k +: 8] = landing.bank[k] ? 8'd0 : landing.kept[8*k +: 8];
    assign bank1_mask[8*k +: 8] = landing.bank[k] ? landing.kept[8*k +: 8] : 8'd0;

    for (genvar j = 0; j < 8; j++) begin : g_container
      assign lane_incoming[k][32*j +: 32] = ({32{bank0_mask[8*k+j]}} & read_data[0][k][32*j +: 32])
        | ({32{bank1_mask[8*k+j]}} & read_data[1][k][32*j +: 32]);
    end

    assign lane_incoming[k][263:256] = landing.bitmap[8*k +: 8];
  end

  assign lane_incoming[8] = {255'd0, landing.profile, landing.err};

  // whole vectors for the checks below
  logic [2120:0] incoming_all;
  logic [2120:0] out_all;
  logic [2120:0] queue_all [3];
  logic [1:0]    queue_read;
  logic [1:0]    queue_write;

  for (genvar k = 0; k < 9; k++) begin : g_lane
    localparam int WIDTH = (k == 8) ? 9 : 264;
    localparam int LOW = 264 * k;

    logic             landing_here;
    logic             out_here;
    logic [1:0]       count;
    logic [1:0]       read_slot;
    logic [1:0]       write_slot;
    logic             empty;
    logic             free;
    logic             pop;
    logic             push;
    logic             out_clk;
    logic [WIDTH-1:0] incoming;
    logic [WIDTH-1:0] slot [3];
    logic [WIDTH-1:0] head_slot;
    logic [WIDTH-1:0] held;

    assign incoming = lane_incoming[k][WIDTH-1:0];
    assign empty = (count == 2'd0);
    assign free = !out_here || out_ready;
    assign pop = free && !empty;
    assign push = landing_here && !(free && empty);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        landing_here <= 1'b0;
        out_here <= 1'b0;
        count <= 2'd0;
        read_slot <= 2'd0;
        write_slot <= 2'd0;
      end else begin
        landing_here <= stage_valid;
        if (free) begin
          out_here <= !empty || landing_here;
        end
        count <= count + 2'(push) - 2'(pop);
        if (pop) begin
          read_slot <= (read_slot == 2'd2) ? 2'd0 : (read_slot + 2'd1);
        end
        if (push) begin
          write_slot <= (write_slot == 2'd2) ? 2'd0 : (write_slot + 2'd1);
        end
      end
    end

    assert property (@(posedge core_clk) disable iff (core_rst)
      {landing_here, out_here, count, read_slot, write_slot}
        == {landing_valid, output_valid, queue_count, queue_read, queue_write});

    // queue slots take only the landing words, each on its own clock gate
    for (genvar i = 0; i < 3; i++) begin : g_slot
      logic             slot_clk;
      logic [WIDTH-1:0] stored;

      temari_clock_gate u_gate (
        .clk(core_clk),
        .enable(push && (write_slot == 2'(i))),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        stored <= incoming;
      end

      assign slot[i] = stored;
    end

    assign head_slot = slot[read_slot];

    temari_clock_gate u_out_gate (
      .clk(core_clk),
      .enable(free && (!empty || landing_here)),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    // the kit's flops have an inverted output only, so the output register
    // holds the complement and its flops drive the pins without an inverter
    always_ff @(posedge out_clk) begin
      held <= ~(empty ? incoming : head_slot);
    end

    assign lane_out[k] = 264'(~held);

    for (genvar i = 0; i < 3; i++) begin : g_check_slot
      assign queue_all[i][LOW +: WIDTH] = slot[i];
    end

    assign incoming_all[LOW +: WIDTH] = incoming;
    assign out_all[LOW +: WIDTH] = lane_out[k][WIDTH-1:0];
  end

  assign queue_read = g_lane[8].read_slot;
  assign queue_write = g_lane[8].write_slot;

  // A vector leaves with the words that its landing put on the macros'
  // outputs: each register takes exactly its source, a queue slot holds its
  // vector until the output register takes it, and the output register
  // holds its vector until the handshake.
  // these checks stay outside the lane loop, because the simulator that runs
  // the testbench shares one sampled value among loop instances
  assert property (@(posedge core_clk) disable iff (core_rst)
    (out_free && queue_empty && landing_valid) |=> (out_all == $past(incoming_all)));
  assert property (@(posedge core_clk) disable iff (core_rst)
    queue_pop |=> (out_all == $past(queue_all[queue_read])));
  assert property (@(posedge core_clk) disable iff (core_rst)
    (out_valid && !out_ready) |=> (out_valid && $stable(out_all)));

  logic [2:0] queue_held;
  logic [2:0] queue_written;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      queue_held[i] = (((3 + i - int'(queue_read)) % 3) < int'(queue_count));
      queue_written[i] = queue_push && (queue_write == 2'(i));
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) queue_written[0] |=> (queue_all[0] == $past(incoming_all)));
  assert property (@(posedge core_clk) disable iff (core_rst) queue_written[1] |=> (queue_all[1] == $past(incoming_all)));
  assert property (@(posedge core_clk) disable iff (core_rst) queue_written[2] |=> (queue_all[2] == $past(incoming_all)));
  assert property (@(posedge core_clk) disable iff (core_rst) (queue_held[0] && !queue_written[0]) |=> $stable(queue_all[0]));
  assert property (@(posedge core_clk) disable iff (core_rst) (queue_held[1] && !queue_written[1]) |=> $stable(queue_all[1]));
  assert property (@(posedge core_clk) disable iff (core_rst) (queue_held[2] && !queue_written[2]) |=> $stable(queue_all[2]));

  for (genvar k = 0; k < 8; k++) begin : g_out
    assign out_data[256*k +: 256] = lane_out[k][255:0];
    assign out_bitmap[8*k +: 8] = lane_out[k][263:256];
  end

  assign out_profile = lane_out[8][8:1];
  assign out_err = lane_out[8][0];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_vector_out <= 1'b0;
      event_vector_lost <= 1'b0;
    end else begin
      event_vector_out <= leave;
      event_vector_lost <= leave && out_err;
    end
  end

endmodule
