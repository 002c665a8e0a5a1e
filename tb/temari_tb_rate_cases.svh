  // port build, B = 8 unless the compile defines another
`ifdef TEMARI_BENCH_B
  localparam int PORT_B = `TEMARI_BENCH_B;
  // the die's netlist carries no parameter into the hardened ports, so each
  // port takes B here as well as the top's beat credit
  defparam dut.B = PORT_B;
  defparam dut.u_port0.B = PORT_B;
  defparam dut.u_port1.B = PORT_B;
  defparam dut.u_port2.B = PORT_B;
  defparam dut.u_port3.B = PORT_B;
`else
  localparam int PORT_B = 8;
`endif

  localparam real LINK_UTIL_GOAL = 95.0;

  // vector flits per flit time on every link and in both directions; the
  // figure that sign-off reads is the lowest of the eight
  task automatic link_use_check();
    real least = 100.0;
    for (int direction = 0; direction < 2; direction++)
      for (int p = 0; p < 4; p++) begin
        longint all = (direction == 0) ? util_tx_all[p] : util_rx_all[p];
        longint vector = (direction == 0) ? util_tx_vector[p] : util_rx_vector[p];
        string name = (direction == 0) ? "transmit" : "receive";
        real use_pct;
        if (all == 0) begin
          board_error($sformatf("no flit times were counted for the link use of port %0d, %s", p, name));
          least = 0.0;
          continue;
        end
        use_pct = 100.0 * real'(vector) / real'(all);
        $display("note: link use of port %0d, %s: %0.2f%% of %0d flit times", p, name, use_pct, all);
        if (use_pct < least) least = use_pct;
        if (use_pct < LINK_UTIL_GOAL)
          board_error($sformatf("port %0d carries vector flits in %0.2f%% of the %s flit times, below %0.1f%%", p,
                                use_pct, name, LINK_UTIL_GOAL));
      end
    $display("FIGURE link_util_pct %0.2f", least);
  endtask

  // One link READY and the others held in TRAIN, so that steering sends every
  // vector to that port. Vectors of one flit, offered without a gap; the port
  // packs a beat a cycle at B = 16 and half a beat at B = 8.
  task automatic one_port_rate();
    int first;
    longint first_cycle;
    real rate;
    real start;
    real least = 0.96 * real'(PORT_B) / 64.0;
    link_enables(1'b0);
    sib_traffic = 1'b0;
    offer_containers = 4;
    valid_percent = 100;
    swap_percent = 0;
    ready_percent = 100;
    ingress_mode = 1;
    #(150.0);
    start = $realtime;
    first = accepted_run;
    first_cycle = core_cycle;
    repeat (800) @(posedge core_clk);
    rate = real'(accepted_run - first) / real'(core_cycle - first_cycle);
    if (sibling.link_state[0] != LINK_READY) board_error("link 0 left READY while it carried every vector");
    for (int p = 1; p < 4; p++)
      if (sibling.link_state[p] == LINK_READY || sib_last_received[p] >= start)
        board_error($sformatf("link %0d, disabled, was READY or carried vector flits", p));
    $display("FIGURE one_port_vectors_per_cycle %0.3f", rate);
    if (rate < least)
      board_error($sformatf("one port at B = %0d took %0.3f vectors per cycle, against one every %0d cycles", PORT_B,
                            rate, 64 / PORT_B));
    ingress_mode = 0;
    offer_containers = -1;
    drain(600.0);
    link_enables(1'b1);
  endtask

  // LINK_CONTROL of ports 1 to 3, the writes back to back on the ring
  task automatic link_enables(bit enable);
    int ids [3];
    for (int p = 1; p < 4; p++) ids[p - 1] = ring_post(1 + p, 1, 16'h0000, 64'(enable), 0.0);
    foreach (ids[k]) begin
      bit [7:0] status;
      bit [63:0] value;
      ring_wait(ids[k], status, value);
      if (status != 8'd1) board_error($sformatf("LINK_CONTROL write to port %0d returned status %0d", k + 1, status));
    end
  endtask
