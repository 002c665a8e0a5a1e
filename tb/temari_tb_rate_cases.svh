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

  // Port 0 alone, vectors of one shape offered without a gap. The bound is the lower of B / 64 vectors per
  // cycle and what the link carries, a flit per 1.6 ns, for the vectors taken in the window.
  task automatic port_rate_case(string name, bit [63:0] region, int fewest, int most, int fewest_flits,
                                int most_flits);
    int accepted = 0;
    int cycles = 0;
    longint flits = 0;
    longint link_all;
    longint link_vector;
    real start;
    real rate;
    real mean_flits;
    real link_rate;
    real bound;
    fill_min = fewest;
    fill_max = most;
    offer_region = region;
    ingress_mode = 1;
    #(500.0);

    // window
    start = $realtime;
    util_from = start;
    util_to = start + 2000.0;
    link_all = util_tx_all[0];
    link_vector = util_tx_vector[0];
    while ($realtime - start < 2000.0) begin
      @(posedge core_clk);
      cycles++;
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        int count = flit_count(in_bitmap & mask_value[in_profile]);
        accepted++;
        flits += count;
        if (count < fewest_flits || count > most_flits)
          board_error($sformatf("shape %s offered a vector of %0d flits (bitmap %h)", name, count, in_bitmap));
      end
    end

    // flits launched in the window are still being captured
    #(20.0);
    if (sibling.link_state[0] != LINK_READY) board_error($sformatf("link 0 left READY in shape %s", name));
    for (int p = 1; p < 4; p++)
      if (sibling.link_state[p] == LINK_READY || sib_last_received[p] >= start)
        board_error($sformatf("link %0d, disabled, was READY or carried vector flits in shape %s", p, name));

    // bound
    if (util_tx_all[0] == link_all) begin
      board_error($sformatf("no flit times of link 0 were counted in shape %s", name));
      return;
    end
    rate = real'(accepted) / real'(cycles);
    mean_flits = (accepted > 0) ? real'(flits) / real'(accepted) : 1.0;
    link_rate = core_period / (2.0 * TX_PERIOD * mean_flits);
    bound = real'(PORT_B) / 64.0;
    if (link_rate < bound) bound = link_rate;
    $display("note: shape %s, %0d vectors in %0d cycles, %0.3f flits each, link 0 sent vector flits in %0.1f%% of %0d flit times",
             name, accepted, cycles, mean_flits, 100.0 * real'(util_tx_vector[0] - link_vector) /
             real'(util_tx_all[0] - link_all), util_tx_all[0] - link_all);
    $display("FIGURE port_rate_%s %0.4f", name, rate);
    $display("FIGURE port_rate_%s_bound %0.4f", name, bound);
    if (rate < 0.96 * bound)
      board_error($sformatf("one port at B = %0d took %0.4f vectors per cycle of shape %s, below 0.96 of %0.4f (%0.3f flits a vector)",
                            PORT_B, rate, name, bound, mean_flits));
  endtask

  // shapes by the flits that they take: one start flit, a start and a data flit, three flits, and a mix
  task automatic run_port_rate();
    bring_up();
    wait_links(700.0, "reset");
    link_enables(1'b0);
    profile_count = 1;
    extra_bits = 0;
    #(150.0);
    port_rate_case("a", 64'h0000_0000_0000_FFFF, 0, 4, 1, 1);
    port_rate_case("b", 64'hFFFF_FFFF_FFFF_0000, 1, 6, 2, 2);
    port_rate_case("c", 64'hFFFF_FFFF_FFFF_0000, 7, 12, 3, 3);
    port_rate_case("d", 64'hFFFF_FFFF_FFFF_FFFF, 0, 6, 1, 2);
    drain(600.0);
    link_enables(1'b1);
  endtask
