module temari_down_trunk (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          load,
  input  logic [1535:0] in_rest,

  input  logic          start,
  input  logic          start_port,
  input  logic [7:0]    start_seq,
  input  logic [7:0]    start_profile,
  input  logic [63:0]   start_bitmap,
  input  logic [511:0]  start_data,

  output logic          trunk_valid,
  output logic          trunk_port,
  output logic [1:0]    trunk_beat,
  output logic [7:0]    trunk_seq,
  output logic [7:0]    trunk_profile,
  output logic [63:0]   trunk_bitmap,
  output logic [511:0]  trunk_data
);

  // staging line: beats 1 to 3 wait here while beat 0 leaves
  logic          stage_clk;
  logic [1535:0] stage;

  temari_clock_gate u_stage_gate (
    .clk(core_clk),
    .enable(load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= in_rest;
  end

  // beat sequence
  logic       sending;
  logic [1:0] send_beat;
  logic       send_port;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sending <= 1'b0;
      send_beat <= '0;
      send_port <= 1'b0;
    end else if (start) begin
      sending <= 1'b1;
      send_beat <= 2'd1;
      send_port <= start_port;
    end else if (sending) begin
      sending <= (send_beat != 2'd3);
      send_beat <= send_beat + 2'd1;
    end
  end

  // the trunk itself is wire from here to the two down stations, which
  // register every beat; the vector's fields ride with beat 0 only and the
  // stations hold them for the other beats
  assign trunk_valid = start || sending;
  assign trunk_port = start ? start_port : send_port;
  assign trunk_beat = start ? 2'd0 : send_beat;
  assign trunk_seq = start_seq;
  assign trunk_profile = start_profile;
  assign trunk_bitmap = start_bitmap;

  always_comb begin
    case (trunk_beat)
      2'd0: trunk_data = start_data;
      2'd1: trunk_data = stage[511:0];
      2'd2: trunk_data = stage[1023:512];
      default: trunk_data = stage[1535:1024];
    endcase
  end

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(start && sending));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(load && (start || (sending && (send_beat != 2'd3)))));

endmodule
