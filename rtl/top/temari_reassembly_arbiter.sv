module temari_reassembly_arbiter (
  input  logic [7:0] request_target [3],
  input  logic [1:0] read_bank,
  input  logic       second_first,
  output logic [2:0] grant,
  output logic [2:0] macro_select [8]
);

  // requester 0 is the cross bus, 1 and 2 the stations of this half; target
  // bit 4*bank + pair is one macro, and a macro read by the egress takes no write
  logic [7:0] able [3];
  logic [7:0] win [3];
  logic [7:0] blocked;

  assign blocked = {{4{read_bank[1]}}, {4{read_bank[0]}}};

  for (genvar r = 0; r < 3; r++) begin : g_able
    assign able[r] = request_target[r] & ~blocked;
  end

  // the cross bus goes first because it serves two stations of the other half
  assign win[0] = able[0];
  assign win[1] = able[1] & ~able[0] & ~(able[2] & {8{second_first}});
  assign win[2] = able[2] & ~able[0] & ~(able[1] & {8{!second_first}});

  for (genvar r = 0; r < 3; r++) begin : g_grant
    assign grant[r] = (win[r] != 8'd0);
  end

  for (genvar m = 0; m < 8; m++) begin : g_macro
    assign macro_select[m] = {win[2][m], win[1][m], win[0][m]};
  end

endmodule
