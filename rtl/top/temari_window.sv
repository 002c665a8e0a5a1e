module temari_window (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       restart,
  input  logic       accept,

  input  logic [7:0] release_report [4],
  input  logic [3:0] report_valid,

  output logic [7:0] next_seq,
  output logic [7:0] peer_released,
  output logic [7:0] outstanding
);

  // one port's report is weighed every other cycle: a look cycle registers
  // it, and the weigh cycle compares it with peer_released, which moves
  // only at the end of the look cycle that follows; any report taken is a
  // true release count, so the lag only makes the window look fuller
  logic       phase;
  logic [1:0] look;
  logic [7:0] held_report;
  logic       held_valid;
  logic [7:0] distance;
  logic       take;
  logic [7:0] take_report;
  logic [7:0] take_step;

  assign distance = held_report - peer_released;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      phase <= 1'b0;
      look <= '0;
      held_report <= '0;
      held_valid <= 1'b0;
      take <= 1'b0;
      take_report <= '0;
      take_step <= '0;
    end else if (!phase) begin
      phase <= 1'b1;
      held_report <= release_report[look];
      held_valid <= report_valid[look];
      take <= 1'b0;
    end else begin
      phase <= 1'b0;
      look <= look + 2'd1;
      take <= held_valid && (distance != 8'd0) && (distance <= outstanding);
      take_report <= held_report;
      take_step <= distance;
    end
  end

  // sequence numbers and outstanding count; both outcomes of an acceptance
  // are formed from registers, and accept picks one at the end
  logic [7:0] remaining;
  logic [7:0] remaining_plus_one;

  assign remaining = take ? outstanding - take_step : outstanding;
  assign remaining_plus_one = remaining + 8'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst || restart) begin
      next_seq <= '0;
      peer_released <= '0;
      outstanding <= '0;
    end else begin
      if (accept) begin
        next_seq <= next_seq + 8'd1;
      end
      if (take) begin
        peer_released <= take_report;
      end
      outstanding <= accept ? remaining_plus_one : remaining;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) outstanding <= 8'd128);
  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) outstanding == 8'(next_seq - peer_released));

endmodule
