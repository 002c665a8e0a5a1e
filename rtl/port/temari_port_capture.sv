module temari_port_capture (
  input  logic        clk,
  input  logic [63:0] lane,
  output logic [63:0] rise_sample,
  output logic [63:0] fall_sample
);

  // no reset, so that nothing sits between the lane pins and the flops
  always_ff @(posedge clk) begin
    rise_sample <= lane;
  end

  always_ff @(negedge clk) begin
    fall_sample <= lane;
  end

endmodule
