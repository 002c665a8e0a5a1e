module temari_reassembly_cross #(
  parameter int CREDITS = 5
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,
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

  typedef struct packed {
    logic         source;
    logic [5:0]   address;
    logic [255:0] data;
  } word_t;

  // two-slot buffer with its head in slot 0; a word is taken only while a
  // slot is free at the start of the cycle
  word_t      incoming;
  word_t      current;
  word_t      second;
  logic [7:0] current_target;
  logic [7:0] second_target;
  logic [1:0] count;
  logic [1:0] source_valid;
  logic       last_source;
  logic       take;
  logic       chosen;
  logic       pop;
  logic       load_current;
  logic       load_second;

  assign source_valid[0] = (source_target[0] != 8'd0);
  assign source_valid[1] = (source_target[1] != 8'd0);

  // alternate between the two stations when both offer a word
  assign take = (count != 2'd2) && (source_valid != 2'b00);
  assign chosen = (source_valid == 2'b11) ? !last_source : source_valid[1];
  assign source_taken[0] = take && !chosen;
  assign source_taken[1] = take && chosen;

  // the head leaves for the other half's arrival queue while a credit is
  // left; a credit comes back for each word that queue writes to its macro
  logic [2:0] credit;

  assign launch = (count != 2'd0) && (credit != 3'd0);
  assign pop = launch;

  always_comb begin
    incoming.source = chosen;
    incoming.address = source_address[chosen];
    incoming.data = source_data[chosen];
  end

  // the head slot follows the launch, so it keeps an enable rather than a
  // clock gate; the second slot may take a word that the head takes too
  assign load_current = (pop && (count == 2'd2)) || (take && ((count == 2'd0) || ((count == 2'd1) && pop)));
  assign load_second = take && (count != 2'd0);

  logic second_clk;

  temari_clock_gate u_second_gate (
    .clk(core_clk),
    .enable(load_second),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge core_clk) begin
    if (load_current) begin
      current <= (count == 2'd2) ? second : incoming;
    end
  end

  always_ff @(posedge second_clk) begin
    second <= incoming;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      count <= 2'd0;
      current_target <= 8'd0;
      second_target <= 8'd0;
      last_source <= 1'b0;
      credit <= 3'(CREDITS);
      source_done <= 2'b00;
    end else begin
      count <= count + 2'(take) - 2'(pop);
      if (load_current) begin
        current_target <= (count == 2'd2) ? second_target : source_target[chosen];
      end
      if (take && (count == 2'd1) && !pop) begin
        second_target <= source_target[chosen];
      end
      if (take) begin
        last_source <= chosen;
      end
      credit <= credit - 3'(launch) + 3'(credit_return);
      source_done <= done_return;
    end
  end

  assign launch_source = current.source;
  assign launch_target = current_target;
  assign launch_address = current.address;
  assign launch_data = current.data;

  assert property (@(posedge core_clk) disable iff (core_rst) credit <= 3'(CREDITS));

endmodule
