module temari_reassembly_cross #(
  parameter int CREDITS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         restart,

  input  logic [7:0]   source_target [2],
  input  logic [5:0]   source_address [2],
  input  logic [255:0] source_data [2],
  output logic [1:0]   source_taken,
  output logic [1:0]   source_done,

  output logic         launch,
  output logic         launch_source,
  output logic [7:0]   launch_target,
  output logic [5:0]   launch_address,
  output logic [255:0] launch_data,
  input  logic         credit_return,
  input  logic [1:0]   done_return
);

  // Each station's cross register holds its word until it is launched, so
  // the words need no buffer of their own here. A word leaves for the relay
  // while a credit is left, and a credit comes back for each word that the
  // other half's arrival queue writes to its macro. The two stations take
  // turns when both offer a word.
  logic [1:0] source_valid;
  logic       last_source;
  logic       chosen;
  logic [2:0] credit;

  assign source_valid[0] = (source_target[0] != 8'd0);
  assign source_valid[1] = (source_target[1] != 8'd0);
  assign chosen = (source_valid == 2'b11) ? !last_source : source_valid[1];
  assign launch = (source_valid != 2'b00) && (credit != 3'd0);
  assign source_taken[0] = launch && !chosen;
  assign source_taken[1] = launch && chosen;

  assign launch_source = chosen;
  assign launch_target = source_target[chosen];
  assign launch_address = source_address[chosen];
  assign launch_data = source_data[chosen];

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      last_source <= 1'b0;
      credit <= 3'(CREDITS);
      source_done <= 2'b00;
    end else begin
      if (launch) begin
        last_source <= chosen;
      end
      credit <= credit - 3'(launch) + 3'(credit_return);
      source_done <= done_return;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst) credit <= 3'(CREDITS));

endmodule
