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
  logic        stage_valid;
  logic        stage_err;
  logic [63:0] stage_bank0;
  logic [63:0] stage_bank1;
  logic [63:0] stage_bitmap;
  logic [7:0]  stage_profile;
  logic [63:0] kept;

  assign kept = (!complete || error) ? 64'd0 : stored_bitmap;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= go;
    end
  end

  always_ff @(posedge core_clk) begin
    if (go) begin
      stage_err <= !complete || error;
      stage_bank0 <= bank ? 64'd0 : kept;
      stage_bank1 <= bank ? kept : 64'd0;
      stage_bitmap <= (!complete || error) ? 64'd0 : (stored_bitmap | default_bitmap);
      stage_profile <= profile;
    end
  end

  // the second stage waits while the output register and both skid slots
  // are full. The egress then has four vectors in flight and starts no read,
  // so the macros hold this vector's words
  logic        meet_valid;
  logic        meet_err;
  logic [63:0] meet_bank0;
  logic [63:0] meet_bank1;
  logic [63:0] meet_bitmap;
  logic [7:0]  meet_profile;
  logic        meet_move;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      meet_valid <= 1'b0;
    end else begin
      meet_valid <= stage_valid || (meet_valid && !meet_move);
    end
  end

  always_ff @(posedge core_clk) begin
    if (stage_valid) begin
      meet_err <= stage_err;
      meet_bank0 <= stage_bank0;
      meet_bank1 <= stage_bank1;
      meet_bitmap <= stage_bitmap;
      meet_profile <= stage_profile;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) stage_valid |-> (!meet_valid || meet_move));

  // output register and a two-slot skid buffer; the skid slots are written
  // without regard to out_ready, which reaches only the output register's
  // clock gates and the pointers
  logic       skid_write_pointer;
  logic       skid_read_pointer;
  logic [1:0] skid_count;
  logic       skid_any;
  logic       skid_room;
  logic       out_free;
  logic       load_out;
  logic       skid_push;
  logic       skid_pop;

  assign skid_any = (skid_count != 2'd0);
  assign skid_room = (skid_count != 2'd2);
  assign out_free = !out_valid || out_ready;
  assign load_out = out_free && (skid_any || meet_valid);
  assign skid_pop = out_free && skid_any;
  assign skid_push = meet_valid && skid_room && !(out_free && !skid_any);
  assign meet_move = meet_valid && (skid_room || (out_free && !skid_any));
  assign leave = out_valid && out_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      out_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_any || meet_valid;
      end
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_push) begin
        skid_write_pointer <= !skid_write_pointer;
      end
      if (skid_pop) begin
        skid_read_pointer <= !skid_read_pointer;
      end
    end
  end

  // lanes 0 to 7 carry the containers of pair k, lane 8 the bitmap, profile and error
  logic [255:0] lane_incoming [9];
  logic [255:0] lane_out [9];

  for (genvar k = 0; k < 8; k++) begin : g_container_lane
    for (genvar j = 0; j < 8; j++) begin : g_container
      assign lane_incoming[k][32*j +: 32] = ({32{meet_bank0[8*k+j]}} & read_data[0][k][32*j +: 32])
        | ({32{meet_bank1[8*k+j]}} & read_data[1][k][32*j +: 32]);
    end
  end

  assign lane_incoming[8] = {183'd0, meet_bitmap, meet_profile, meet_err};

  for (genvar k = 0; k < 9; k++) begin : g_lane
    localparam int WIDTH = (k == 8) ? 73 : 256;

    logic             out_clk;
    logic [WIDTH-1:0] held;
    logic [WIDTH-1:0] skid [2];

    temari_clock_gate u_out_gate (
      .clk(core_clk),
      .enable(load_out),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    for (genvar i = 0; i < 2; i++) begin : g_skid
      logic             skid_clk;
      logic [WIDTH-1:0] stored;

      temari_clock_gate u_skid_gate (
        .clk(core_clk),
        .enable(meet_valid && skid_room && (skid_write_pointer == 1'(i))),
        .test_enable(scan_en),
        .gated_clk(skid_clk)
      );

      always_ff @(posedge skid_clk) begin
        stored <= lane_incoming[k][WIDTH-1:0];
      end

      assign skid[i] = stored;
    end

    always_ff @(posedge out_clk) begin
      held <= skid_any ? skid[skid_read_pointer] : lane_incoming[k][WIDTH-1:0];
    end

    assign lane_out[k] = 256'(held);
  end

  for (genvar k = 0; k < 8; k++) begin : g_out
    assign out_data[256*k +: 256] = lane_out[k];
  end

  assign out_bitmap = lane_out[8][72:9];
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
