module temari_port_lane_launch (
  input  logic clk,
  input  logic rst,
  input  logic rise_data,
  input  logic fall_data,
  output logic lane
);

  logic rise_q;
  logic fall_q;

  // each flop stores its bit xor the other flop, so the output xor shows the
  // bit of the latest edge and nothing but the two flops sits before it
  always_ff @(posedge clk) begin
    if (rst) begin
      rise_q <= 1'b0;
    end else begin
      rise_q <= rise_data ^ fall_q;
    end
  end

  always_ff @(negedge clk) begin
    if (rst) begin
      fall_q <= 1'b0;
    end else begin
      fall_q <= fall_data ^ rise_q;
    end
  end

  assign lane = rise_q ^ fall_q;

endmodule
