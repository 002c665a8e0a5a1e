module temari_steering #(
  parameter int B = 8
) (
  input  logic       core_clk,
  input  logic       core_rst,

  input  logic       in_valid,
  output logic       in_ready,
  output logic       accept,
  output logic [1:0] choice,

  input  logic       map_ready,
  input  logic       map_slot_next,
  input  logic       restart,
  input  logic [7:0] outstanding,

  input  logic [3:0] port_ready,
  input  logic [3:0] beat_return,
  input  logic [3:0] slot_return [4],

  input  logic       charge_valid,
  input  logic [1:0] charge_port,
  input  logic [4:0] charge_count [4]
);

  localparam int SLOTS = 32;
  localparam int CREDITS = 4 * temari_pkg::input_vectors(B);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int MAX_FLITS = temari_pkg::MAX_FLITS;

  logic       ready_flop;
  logic [5:0] free [4];
  logic [CREDIT_BITS-1:0] credit [4];
  logic [1:0] trunk_wait [2];
  logic [1:0] last;
  logic [3:0] stale;

  assign in_ready = ready_flop && !core_rst;
  assign accept = in_valid && in_ready;

  // a restart waits for every port to show the flush before it counts as ready again
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stale <= '0;
    end else if (restart) begin
      stale <= '1;
    end else begin
      stale <= stale & port_ready;
    end
  end

  // flits of the charged vector from its per-beat container counts
  logic [3:0]  start_extra;
  logic [5:0]  rest;
  logic [10:1] over;
  logic [MAX_FLITS:1] flits_is;

  always_comb begin
    start_extra = (charge_count[0] > 5'd4) ? 4'(charge_count[0] - 5'd4) : 4'd0;
    rest = 6'(start_extra) + 6'(charge_count[1]) + 6'(charge_count[2]) + 6'(charge_count[3]);
    for (int k = 1; k <= 10; k++) begin
      over[k] = (rest > 6'(6 * (k - 1)));
    end
    flits_is[1] = !over[1];
    for (int k = 2; k < MAX_FLITS; k++) begin
      flits_is[k] = over[k-1] && !over[k];
    end
    flits_is[MAX_FLITS] = over[10];
  end

  // free flit slots and beat credits; the slots returned in a charge cycle
  // are held for a cycle, so the charge needs no adder behind the flit count
  for (genvar p = 0; p < 4; p++) begin : g_count
    logic [3:0] held;
    logic [5:0] refill;
    logic [5:0] charged;
    logic       charge_here;
    logic [CREDIT_BITS-1:0] credit_refill;

    assign charge_here = charge_valid && (charge_port == 2'(p));
    assign refill = free[p] + 6'(slot_return[p]) + 6'(held);
    assign credit_refill = credit[p] + CREDIT_BITS'(beat_return[p]);

    always_comb begin
      charged = '0;
      for (int k = 1; k <= MAX_FLITS; k++) begin
        charged = charged | ({6{flits_is[k]}} & (free[p] - 6'(k)));
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        free[p] <= 6'(SLOTS);
        held <= '0;
        credit[p] <= CREDIT_BITS'(CREDITS);
      end else begin
        free[p] <= charge_here ? charged : refill;
        held <= charge_here ? slot_return[p] : 4'd0;
        credit[p] <= (accept && (choice == 2'(p))) ? credit_refill - CREDIT_BITS'(4) : credit_refill;
      end
    end

    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) (7'(free[p]) + 7'(held)) <= 7'(SLOTS));
    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) credit[p] <= CREDIT_BITS'(CREDITS));
    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) (accept && (choice == 2'(p))) |-> (credit_refill >= CREDIT_BITS'(4)));
    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) charge_here |-> (charged < free[p]));
    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) charge_here |-> (held == 4'd0));
  end

  // down trunks: a vector holds its half's trunk for four cycles
  for (genvar h = 0; h < 2; h++) begin : g_trunk
    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        trunk_wait[h] <= '0;
      end else if (accept && (choice[1] == 1'(h))) begin
        trunk_wait[h] <= 2'd3;
      end else if (trunk_wait[h] != 2'd0) begin
        trunk_wait[h] <= trunk_wait[h] - 2'd1;
      end
    end
  end

  // choice for the edge after next, worked out both for an acceptance at the
  // next edge and for none; in_valid only picks between the two at the end
  logic [3:0] able;
  logic [3:0] eligible_idle;
  logic [3:0] eligible_taken;
  logic       ahead [4][4];
  logic       level [4][4];

  // a beat credit that arrives at the next edge counts already, because an
  // acceptance at the edge after it can use it
  for (genvar p = 0; p < 4; p++) begin : g_able
    logic credit_ahead;
    assign credit_ahead = (credit[p] >= CREDIT_BITS'(4)) || ((credit[p] == CREDIT_BITS'(3)) && beat_return[p]);
    assign able[p] = port_ready[p] && !stale[p] && credit_ahead && (free[p] >= 6'(MAX_FLITS));
    assign eligible_idle[p] = able[p] && (trunk_wait[p/2] <= 2'd1);
    assign eligible_taken[p] = eligible_idle[p] && (choice[1] != 1'(p/2));
    for (genvar q = 0; q < 4; q++) begin : g_pair
      assign ahead[p][q] = (free[p] > free[q]);
      assign level[p][q] = (free[p] == free[q]);
    end
  end

  logic [3:0] win_idle;
  logic [3:0] win_taken;
  logic [1:0] choice_idle;
  logic [1:0] choice_taken;

  logic [1:0] rank_idle [4];
  logic [1:0] rank_taken [4];

  // most free slots wins; a tie goes to the port first after the last one chosen
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rank_idle[p] = 2'(p) - last - 2'd1;
      rank_taken[p] = 2'(p) - choice - 2'd1;
    end
    for (int p = 0; p < 4; p++) begin
      win_idle[p] = eligible_idle[p];
      win_taken[p] = eligible_taken[p];
      for (int q = 0; q < 4; q++) begin
        if (q != p) begin
          if (eligible_idle[q] && !(ahead[p][q] || (level[p][q] && (rank_idle[p] < rank_idle[q])))) begin
            win_idle[p] = 1'b0;
          end
          if (eligible_taken[q] && !(ahead[p][q] || (level[p][q] && (rank_taken[p] < rank_taken[q])))) begin
            win_taken[p] = 1'b0;
          end
        end
      end
    end
    choice_idle = {win_idle[3] || win_idle[2], win_idle[3] || win_idle[1]};
    choice_taken = {win_taken[3] || win_taken[2], win_taken[3] || win_taken[1]};
  end

  logic open;
  logic ready_idle;
  logic ready_taken;

  assign open = map_ready && !map_slot_next && !restart;
  assign ready_idle = open && (eligible_idle != 4'd0) && (outstanding < 8'd128);
  assign ready_taken = open && (eligible_taken != 4'd0) && (outstanding < 8'd127);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_flop <= 1'b0;
      choice <= '0;
      last <= 2'd3;
    end else if (accept) begin
      ready_flop <= ready_taken;
      choice <= (eligible_taken != 4'd0) ? choice_taken : choice;
      last <= choice;
    end else begin
      ready_flop <= ready_idle;
      choice <= (eligible_idle != 4'd0) ? choice_idle : choice;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) $onehot0(win_idle) && $onehot0(win_taken));
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) (eligible_idle != 4'd0) == (win_idle != 4'd0));

endmodule
