module temari_egress (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,
  input  logic          restart,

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
  // registers beside the pairs, so it meets its containers in the second
  // stage; each container takes its bank's word only if the stored bitmap
  // marks it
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
  vector_t stage;
  vector_t chosen;

  always_comb begin
    chosen.err = !complete || error;
    chosen.bank = {8{bank}};
    chosen.kept = (!complete || error) ? 64'd0 : stored_bitmap;
    chosen.bitmap = (!complete || error) ? 64'd0 : (stored_bitmap | default_bitmap);
    chosen.profile = profile;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (go) begin
      stage <= chosen;
    end
  end

  // A vector whose read is done waits in the meet queue with its words
  // still in the macro's output register, which holds them until the next
  // read of that bank. That read is for the vector two places later, and it
  // lands at the edge at which that vector enters the queue, so a queue of
  // two never loses a word. go keeps at most four vectors between the read
  // and the pins, so no vector reaches a full queue that cannot move.
  vector_t    meet [2];
  logic [1:0] meet_valid;
  logic       meet_pop;
  logic       meet_shift;
  logic       meet_fill_first;
  logic       meet_fill_second;

  // the queue moves only into a free skid slot, so out_ready does not reach it
  logic skid_valid;

  assign meet_pop = meet_valid[0] && !skid_valid;
  assign meet_shift = meet_pop && meet_valid[1];
  assign meet_fill_first = stage_valid && (meet_pop ? !meet_valid[1] : !meet_valid[0]);
  assign meet_fill_second = stage_valid && (meet_pop ? meet_valid[1] : meet_valid[0]);

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      meet_valid <= 2'b00;
    end else begin
      meet_valid[0] <= meet_shift || meet_fill_first || (meet_valid[0] && !meet_pop);
      meet_valid[1] <= meet_fill_second || (meet_valid[1] && !meet_pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (meet_shift) begin
      meet[0] <= meet[1];
    end else if (meet_fill_first) begin
      meet[0] <= stage;
    end
    if (meet_fill_second) begin
      meet[1] <= stage;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) !(stage_valid && meet_valid[1] && !meet_pop));

  // output register and one skid slot. The skid slot takes the head of the
  // queue whenever it is free, and out_ready reaches only the output
  // register's clock gates and the valid flags
  logic out_free;

  assign out_free = !out_valid || out_ready;
  assign leave = out_valid && out_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || meet_valid[0];
      end
      skid_valid <= !out_free && (skid_valid || meet_valid[0]);
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) skid_valid |-> out_valid);

  // Lane k holds the containers and bitmap bits 8k to 8k+7 under their
  // pins, and lane 8 the profile and error. Each lane keeps its own copies
  // of the valid flags, so that out_ready is the only signal that reaches
  // every lane in the cycle.
  logic [63:0]  bank0_mask;
  logic [63:0]  bank1_mask;
  logic [263:0] lane_incoming [9];
  logic [263:0] lane_out [9];

  for (genvar k = 0; k < 8; k++) begin : g_container_lane
    assign bank0_mask[8*k +: 8] = meet[0].bank[k] ? 8'd0 : meet[0].kept[8*k +: 8];
    assign bank1_mask[8*k +: 8] = meet[0].bank[k] ? meet[0].kept[8*k +: 8] : 8'd0;

    for (genvar j = 0; j < 8; j++) begin : g_container
      assign lane_incoming[k][32*j +: 32] = ({32{bank0_mask[8*k+j]}} & read_data[0][k][32*j +: 32])
        | ({32{bank1_mask[8*k+j]}} & read_data[1][k][32*j +: 32]);
    end

    assign lane_incoming[k][263:256] = meet[0].bitmap[8*k +: 8];
  end

  assign lane_incoming[8] = {255'd0, meet[0].profile, meet[0].err};

  for (genvar k = 0; k < 9; k++) begin : g_lane
    localparam int WIDTH = (k == 8) ? 9 : 264;

    logic             skid_here;
    logic             meet_here;
    logic             out_here;
    logic             offered;
    logic             free;
    logic             out_clk;
    logic             skid_clk;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] skid;

    assign offered = skid_here || meet_here;
    assign free = !out_here || out_ready;

    always_ff @(posedge core_clk) begin
      if (core_rst || restart) begin
        skid_here <= 1'b0;
        meet_here <= 1'b0;
        out_here <= 1'b0;
      end else begin
        skid_here <= !free && offered;
        meet_here <= meet_shift || meet_fill_first || (meet_valid[0] && !meet_pop);
        if (free) begin
          out_here <= offered;
        end
      end
    end

    assert property (@(posedge core_clk) disable iff (core_rst) {skid_here, meet_here, out_here} == {skid_valid, meet_valid[0], out_valid});

    temari_clock_gate u_out_gate (
      .clk(core_clk),
      .enable(free && offered),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    temari_clock_gate u_skid_gate (
      .clk(core_clk),
      .enable(meet_here && !skid_here),
      .test_enable(scan_en),
      .gated_clk(skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid <= lane_incoming[k][WIDTH-1:0];
    end

    // the kit's flops have an inverted output only, so the output register
    // holds the complement and its flops drive the pins without an inverter
    always_ff @(posedge out_clk) begin
      held <= ~(skid_here ? skid : lane_incoming[k][WIDTH-1:0]);
    end

    assign lane_out[k] = 264'(~held);
  end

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
