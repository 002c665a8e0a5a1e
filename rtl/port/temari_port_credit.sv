module temari_port_credit #(
  parameter int PLAN_BITS = 20
) (
  input  logic                 clk,
  input  logic                 rst,

  input  logic                 beat_taken,
  input  logic                 beat_dropped,
  input  logic                 vector_dropped,
  input  logic [PLAN_BITS-1:0] dropped_plan,
  input  logic [5:0]           flits_freed,
  input  logic                 flit_lost,

  output logic                 cr_beat_ret,
  output logic [3:0]           cr_slot_ret
);

  logic                 taken;
  logic                 dropped;
  logic [3:0]           beat_pending;
  logic [4:0]           beat_total;

  logic                 drop_counted;
  logic [PLAN_BITS-1:0] drop_plan;
  logic                 drop_halved;
  logic                 drop_summed;
  logic                 drop_ready;
  logic [3:0]           drop_flits;
  logic [6:0]           drop_half [2];
  logic [6:0]           drop_lower;
  logic [6:0]           drop_upper;
  logic [6:0]           drop_rest;
  logic [3:0]           drop_data_flits;

  logic [5:0]           freed;
  logic                 lost;
  logic [6:0]           slot_pending;
  logic [7:0]           drop_add;
  logic [7:0]           slot_total;
  logic [6:0]           slot_over;

  // beat credits: a take and a drop can meet in one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
      dropped <= 1'b0;
    end else begin
      taken <= beat_taken;
      dropped <= beat_dropped;
    end
  end

  assign beat_total = {1'b0, beat_pending} + 5'(taken) + 5'(dropped);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_pending <= '0;
      cr_beat_ret <= 1'b0;
    end else begin
      cr_beat_ret <= (beat_total != '0);
      beat_pending <= 4'((beat_total != '0) ? beat_total - 5'd1 : 5'd0);
    end
  end

  // flit count of a dropped vector from its packing plan: the plan, the
  // sums of its two halves, the sum of its data containers, then the flits;
  // the beats of one vector keep drops four cycles apart
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_counted <= 1'b0;
      drop_halved <= 1'b0;
      drop_summed <= 1'b0;
      drop_ready <= 1'b0;
    end else begin
      drop_counted <= vector_dropped;
      drop_halved <= drop_counted;
      drop_summed <= drop_halved;
      drop_ready <= drop_summed;
    end
  end

  always_ff @(posedge clk) begin
    if (vector_dropped) begin
      drop_plan <= dropped_plan;
    end
  end

  always_comb begin
    drop_lower = '0;
    drop_upper = '0;
    for (int j = 0; j < PLAN_BITS / 10; j++) begin
      drop_lower = drop_lower + 7'(drop_plan[5*j +: 5]);
      drop_upper = drop_upper + 7'(drop_plan[PLAN_BITS/2 + 5*j +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    if (drop_counted) begin
      drop_half[0] <= drop_lower;
      drop_half[1] <= drop_upper;
    end
  end

  always_ff @(posedge clk) begin
    if (drop_halved) begin
      drop_rest <= drop_half[0] + drop_half[1];
    end
  end

  always_comb begin
    drop_data_flits = '0;
    for (int t = 1; t <= 10; t++) begin
      if (drop_rest > 7'(6 * (t - 1))) begin
        drop_data_flits = 4'(t);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drop_summed) begin
      drop_flits <= 4'd1 + drop_data_flits;
    end
  end

  // slot returns: more than fifteen in a cycle wait for the next cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      freed <= '0;
      lost <= 1'b0;
    end else begin
      freed <= flits_freed;
      lost <= flit_lost;
    end
  end

  // the remainder after fifteen is summed beside the total, so the
  // comparison only picks it
  assign drop_add = drop_ready ? 8'(drop_flits) : 8'd0;
  assign slot_total = {1'b0, slot_pending} + 8'(freed) + 8'(lost) + drop_add;
  assign slot_over = 7'({1'b0, slot_pending} - 8'd15 + 8'(freed) + 8'(lost) + drop_add);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pending <= '0;
      cr_slot_ret <= '0;
    end else if (slot_total[7:4] != 4'd0) begin
      slot_pending <= slot_over;
      cr_slot_ret <= 4'd15;
    end else begin
      slot_pending <= '0;
      cr_slot_ret <= slot_total[3:0];
    end
  end

endmodule
