  // unknown bytes inside frames on ring_out_*, which the frame monitor keeps as zero
  int ring_unknown_bytes = 0;

  always @(posedge ring_clk)
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) ring_unknown_bytes++;

  // counters that must read 0, with an unknown value taken as a failure
  task automatic counters_read_zero(int ports [$], int address, string name, string why);
    int unknown_before;
    string list = "";
    foreach (ports[i]) list = {list, (i == 0) ? "" : " ", $sformatf("%0d", ports[i])};
    ring_settle();
    unknown_before = ring_unknown_bytes;
    foreach (ports[i])
      register_check(1 + ports[i], address, 64'hFFFF_FFFF, 64'd0, $sformatf("%s of port %0d %s", name, ports[i], why));
    ring_settle();
    if (ring_unknown_bytes != unknown_before)
      board_error($sformatf("%s of ports %s %s reads unknown (%0d unknown bytes)", name, list, why,
                            ring_unknown_bytes - unknown_before));
  endtask

  // core_rst_n alone, with ring_rst_n and every other reset high
  task automatic core_reset_alone(real low_ns);
    core_rst_n = 1'b0;
    board_core_reset_assert($realtime);
    head_timeout_value = 1024;
    head_timeout_ns = 1024.0 * core_period;
    #(low_ns);
    core_rst_n = 1'b1;
    board_core_reset_release($realtime);
    init_edges_left = 258;
  endtask

  // the edge at which node 0 samples byte 0 of a frame posted for it, with the ring idle before it
  task automatic ring_idle_edge(output real edge_zero);
    ring_settle();
    @(posedge ring_clk);
    edge_zero = $realtime + 8.0;
  endtask

  task automatic settle_after_core_reset(string why);
    wait_links(1500.0, why);
    while (init_edges_left > 0) @(posedge core_clk);
    #(50.0);
  endtask

  // Ring frames during core_rst_n alone, 40 ns low. A read for node 3 is taken and answered by node 3 (status 1,
  // or 3 when not done in time) wherever the reset falls against the frame, and never passed on as if no node 3
  // existed. A write for node 1 whose byte 0 reaches node 2 at edge 32, in the reset, with the release 1 to 8
  // ring cycles later and before byte 11 reaches node 2, may be made by node 1 alone. After each case every
  // node answers.
  task automatic ring_core_cases();
    int asserts [3] = '{40, 56, 60};
    wait_links(700.0, "the last disturbance");
    while (init_edges_left > 0) @(posedge core_clk);
    foreach (asserts[i]) ring_core_read_case(asserts[i]);
    for (int k = 1; k <= 8; k++) ring_core_write_case(k);
  endtask

  task automatic run_ring_core_reset();
    bring_up();
    ring_core_cases();
  endtask

  // reads of HEAD_TIMEOUT and of every port's LINK_CONTROL, posted 30 ns after the release
  function automatic int post_node_reads();
    int first = ring_post(0, 0, 16'h0200, 64'd0, 0.0);
    for (int p = 0; p < 4; p++) void'(ring_post(1 + p, 0, 16'h0000, 64'd0, 0.0));
    return first;
  endfunction

  // every node answers them; port 0's LINK_CONTROL may read 0 after a write meant for it
  task automatic every_node_answers(int first, bit port0_written, string why);
    bit [7:0] status;
    bit [63:0] value;
    for (int n = 0; n < 5; n++) begin
      ring_wait(first + n, status, value);
      if (status != 8'd1) begin
        board_error($sformatf("node %0d answered a read with status %0d (data %h) after the %s", n, status, value, why));
        continue;
      end
      if (n == 0 && value[15:0] != 16'd1024) board_error($sformatf("HEAD_TIMEOUT reads %0d after the %s", value[15:0], why));
      if (n >= 1 && value[0] != 1'b1) begin
        if (n > 1 || !port0_written)
          board_error($sformatf("LINK_CONTROL of port %0d reads %h after the %s: a write for another node was made there",
                                n - 1, value, why));
        register_write(n, 16'h0000, 64'd1);
      end
    end
    wait_links(1500.0, why);
  endtask

  // core_rst_n falls at edge a of the frame (node 3 samples byte 0 at edge 48 and sends it on at edge 64)
  task automatic ring_core_read_case(int a);
    real edge_zero;
    int id;
    int first;
    bit [7:0] status;
    bit [63:0] value;
    string what = $sformatf("read of LINK_STATUS at node 3 with core_rst_n low from edge %0d of the frame", a);
    ring_idle_edge(edge_zero);
    id = ring_post(3, 0, 16'h0001, 64'd0, edge_zero - 4.1);
    #(edge_zero + 4.0 * real'(a) - 3.7 - $realtime);
    core_reset_alone(40.0);
    #(30.0);
    first = post_node_reads();
    ring_wait(id, status, value);
    $display("note %0.3f ns: %s: status %0d, data %h", $realtime, what, status, value);
    if (status != 8'd1 && status != 8'd3)
      board_error($sformatf("%s returned status %0d, expected 1 or 3", what, status));
    every_node_answers(first, 1'b0, what);
  endtask

  task automatic ring_core_write_case(int k);
    real edge_zero;
    real release_time;
    int id;
    int first;
    bit [7:0] status;
    bit [63:0] value;
    string what = $sformatf("write of LINK_CONTROL = 0 for node 1 with core_rst_n released %0d ring cycles after its byte 0 reached node 2",
                            k);
    ring_idle_edge(edge_zero);
    id = ring_post(1, 1, 16'h0000, 64'd0, edge_zero - 4.1);
    release_time = edge_zero + 4.0 * real'(32 + k) + ((k % 2 == 1) ? 0.3 : 2.3);
    #(release_time - 40.0 - $realtime);
    core_reset_alone(40.0);
    #(30.0);
    first = post_node_reads();
    ring_wait(id, status, value);
    $display("note %0.3f ns: %s: status %0d", $realtime, what, status);
    if (status != 8'd1 && status != 8'd3)
      board_error($sformatf("%s returned status %0d, expected 1 or 3", what, status));
    every_node_answers(first, 1'b1, what);
  endtask

  // The sibling stops taking flits from its receive buffer on link P, so that 32 vector flits of this die stand
  // unfinished and the credit is used up; then rxP_rst_n is pulsed with every clock running. The sibling must
  // never hold more than 32 unfinished vector flits, and no finished count stamped while READY may go back.
  task automatic credit_rx_cases();
    real lengths [6] = '{3.4, 4.1, 5.0, 5.9, 6.8, 8.0};
    real phases [6] = '{0.050, 0.330, 0.610, 0.170, 0.450, 0.730};
    sibling.strict_counts = 1'b1;
    foreach (lengths[i]) begin
      int p = i % 4;
      int held = 0;
      real start;
      string what = $sformatf("rx%0d_rst_n low for %0.1f ns with the credit used up", p, lengths[i]);
      // the drain is held once vector flits flow on the link again and the window is less than half full, so
      // the lost vectors of the last round have timed out, because a held drain also holds the sibling's head
      // timer
      start = $realtime;
      while (($realtime - sib_last_framed[p] > 10.0 || ours_open_count() > 48) && $realtime - start < 1500.0) #(2.0);
      sib_pause_drain[p] = 1'b1;
      start = $realtime;
      while (!(sibling.receive_buffer[p].size() == 32 && $realtime - sib_last_framed[p] > 30.0) &&
             $realtime - start < 1000.0)
        #(2.0);
      if (sibling.receive_buffer[p].size() != 32) begin
        board_error($sformatf("port %0d stopped with %0d vector flits in the sibling's receive buffer, not 32", p,
                              sibling.receive_buffer[p].size()));
        sib_pause_drain[p] = 1'b0;
        continue;
      end
      @(posedge rx_fclk[p]);
      #(phases[i]);
      set_rx_reset(p, 1'b0);
      board_disturb($realtime, $sformatf("rx%0d_rst_n asserted", p));
      #(lengths[i]);
      set_rx_reset(p, 1'b1);
      board_disturb($realtime, $sformatf("rx%0d_rst_n released", p));
      // the buffer is held until the sibling sees the link leave READY
      start = $realtime;
      while (sibling.link_state[p] == LINK_READY && $realtime - start < 200.0) begin
        if (sibling.receive_buffer[p].size() > held) held = sibling.receive_buffer[p].size();
        #(0.5);
      end
      if (sibling.link_state[p] == LINK_READY)
        board_error($sformatf("link %0d still READY at the sibling 200 ns after %s", p, what));
      else $display("note %0.3f ns: %s, the sibling held up to %0d vector flits until the link left READY", $realtime,
                    what, held);
      sib_pause_drain[p] = 1'b0;
      wait_links(900.0, what);
    end
    sibling.strict_counts = 1'b0;
  endtask

  task automatic run_credit_rx_reset();
    bring_up();
    set_head_timeout(250);
    sib_timeout_ticks = 250;
    ingress_mode = 1;
    wait_links(700.0, "reset");
    #(100.0);
    credit_rx_cases();
    drain(900.0);
  endtask

  task automatic port_counters_zero(string why);
    counters_read_zero('{0, 1, 2, 3}, 16'h0002, "FLITS_SENT", why);
    counters_read_zero('{0, 1, 2, 3}, 16'h0003, "FLITS_RECEIVED", why);
    counters_read_zero('{0, 1, 2, 3}, 16'h0004, "CRC_ERRORS", why);
  endtask

  // Traffic both ways, 1 us with no vector flit, core_rst_n low alone, then 1 us with no vector flit again: the
  // port counters read 0.
  task automatic counter_core_cases();
    real lengths [2] = '{10.0, 100.0};
    foreach (lengths[i]) begin
      start_traffic();
      #(300.0);
      drain(900.0);
      #(1000.0);
      @(posedge core_clk);
      #(0.1 + 0.2 * real'(i));
      core_reset_alone(lengths[i]);
      #(1000.0);
      wait_links(500.0, "core reset");
      port_counters_zero($sformatf("1 us after core_rst_n was low for %0.0f ns with no vector flit", lengths[i]));
    end
  endtask

  task automatic run_counters_core_reset();
    bring_up();
    start_traffic();
    wait_links(700.0, "reset");
    counter_core_cases();
  endtask

  // Power-up with tx_clk and tx_clk90 standing still and tx_rst_n held, and with the sibling's forwarded clock
  // of ports 0 and 1 standing still and their receive resets held: no vector flit has been sent and no flit
  // checked, so FLITS_SENT and CRC_ERRORS read 0. Then every clock runs and the counts follow the traffic.
  task automatic idle_clock_bring_up();
    tx_clock_held = 1'b1;
    sib_outage[0] = 1'b1;
    sib_outage[1] = 1'b1;
    board_start();
    crc_self_check();
    #(20.0);
    ring_rst_n = 1'b1;
    #(4.6);
    rx2_rst_n = 1'b1;
    rx3_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    init_edges_left = 256;
    #(400.0);
    counters_read_zero('{0, 1, 2, 3}, 16'h0002, "FLITS_SENT", "with tx_clk idle from power-up");
    counters_read_zero('{0, 1}, 16'h0004, "CRC_ERRORS", "with rx_fclk idle from power-up");
    counters_read_zero('{2, 3}, 16'h0004, "CRC_ERRORS", "with the transmit side idle from power-up");

    // every clock runs, and the resets follow once their clocks have run
    tx_clock_held = 1'b0;
    sib_outage[0] = 1'b0;
    sib_outage[1] = 1'b0;
    #(20.0);
    tx_rst_n = 1'b1;
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    wait_links(900.0, "the clocks started");
  endtask

  task automatic run_counters_idle_clocks();
    idle_clock_bring_up();
    start_traffic();
    #(400.0);
    drain(700.0);
    flit_counter_checks();
    for (int p = 0; p < 4; p++)
      register_check(1 + p, 16'h0004, 64'hFFFF_FFFF, 64'd0, $sformatf("CRC_ERRORS of port %0d after the clocks started", p));
    ring_settle();
  endtask

  // Transmit resets in traffic: FLITS_SENT of each port counts every vector flit that the sibling frames with
  // a good crc, and at most one more for each transmit reset, whose forwarded clock can stop up to two bit times
  // ahead of the last bit time of a flit that was launched whole.
  task automatic run_counters_tx_reset();
    real phases [5] = '{0.010, 0.170, 0.290, 0.390, 0.530};
    bring_up();
    set_head_timeout(250);
    sib_timeout_ticks = 250;
    start_traffic();
    wait_links(700.0, "reset");
    #(150.0);
    foreach (phases[i]) begin
      @(posedge tx_clk);
      #(phases[i]);
      tx_rst_n = 1'b0;
      board_disturb($realtime, "tx_rst_n asserted");
      #(7.9);
      @(posedge tx_clk);
      #(0.130);
      tx_rst_n = 1'b1;
      board_disturb($realtime, "tx_rst_n released");
      wait_links(900.0, "tx reset");
      #(150.0);
    end
    drain(900.0);
    flits_sent_check();
  endtask

  // transmit resets asserted in the run, for the bound on cut flits
  int tx_resets = 0;
  always @(negedge tx_rst_n) if ($realtime > 0.0) tx_resets++;

  task automatic flits_sent_check();
    int resets = tx_resets;
    for (int p = 0; p < 4; p++) begin
      bit [63:0] value;
      string name = $sformatf("FLITS_SENT of port %0d after %0d tx resets in traffic", p, resets);
      register_read(1 + p, 16'h0002, value);
      if (value < 64'(sib_flits_framed[p]) || value > 64'(sib_flits_framed[p] + resets))
        board_error($sformatf("%s reads %0h, expected %0h to %0h: the vector flits framed whole, and at most one cut flit a reset (%0d cut short)",
                              name, value, sib_flits_framed[p], sib_flits_framed[p] + resets, sibling.cut_vector_flits[p]));
      else
        $display("note %0.3f ns: %s reads %0h, %0d over the vector flits framed whole", $realtime, name, value,
                 value - 64'(sib_flits_framed[p]));
    end
    ring_settle();
  endtask

  // The sibling's transmit side stops the forwarded clock and lanes of link P for 300 ns, and they return one
  // bit time later in the flit. Aligned (LINK_STATUS bit 4) reads 0 once 32 core cycles pass without the
  // clock; the flits after the return fail no crc, so CRC_ERRORS stays 0, and the link returns to READY.
  task automatic run_alignment_stop();
    int ports [2] = '{0, 2};
    bring_up();
    set_head_timeout(250);
    sib_timeout_ticks = 250;
    start_traffic();
    wait_links(700.0, "reset");
    #(100.0);
    foreach (ports[i]) alignment_stop_case(ports[i]);
    drain(900.0);
  endtask

  task automatic alignment_stop_case(int p);
    real edge_zero;
    real read_edge;
    real stop;
    real last_change;
    logic level;
    int ids [2];
    bit [7:0] status;
    bit [63:0] value;
    int node = 1 + p;
    bit [63:0] errors_before;
    register_read(node, 16'h0004, errors_before);
    register_expect(node, 16'h0001, 64'h13, 64'h13, $sformatf("LINK_STATUS aligned and state of port %0d before the stop", p));

    // two reads of LINK_STATUS, the first made some 47 core cycles after the clock stops
    ring_idle_edge(edge_zero);
    read_edge = edge_zero + 4.0 * real'(16 * node + 3);
    ids[0] = ring_post(node, 0, 16'h0001, 64'd0, edge_zero - 4.1);
    ids[1] = ring_post(node, 0, 16'h0001, 64'd0, edge_zero + 150.0 - 4.1);
    #(read_edge - 34.0 - sibling.skew_out[p] - $realtime);
    sib_outage[p] = 1'b1;
    level = rx_fclk[p];
    last_change = $realtime;
    while ($realtime - last_change < 5.0) begin
      #(0.05);
      if (rx_fclk[p] !== level) begin
        level = rx_fclk[p];
        last_change = $realtime;
      end
    end
    stop = last_change;
    $display("note %0.3f ns: forwarded clock of port %0d stopped at %0.3f ns, %0.1f core cycles before the first read",
             $realtime, p, stop, (read_edge - stop) / core_period);
    // the clock returns one bit time later in the flit
    #(stop + 300.0 - $realtime);
    sib_slip[p] = 1'b1;
    sib_outage[p] = 1'b0;
    for (int n = 0; n < 2; n++) begin
      ring_wait(ids[n], status, value);
      if (status != 8'd1)
        board_error($sformatf("read of LINK_STATUS of port %0d with its forwarded clock stopped returned status %0d", p,
                              status));
      else if (n == 0 && read_edge - stop < 32.0 * core_period + 4.0)
        $display("note %0.3f ns: first read of port %0d only %0.1f core cycles after the stop, not judged", $realtime,
                 p, (read_edge - stop) / core_period);
      else if (value[4] != 1'b0 || value[1:0] == 2'd3)
        board_error($sformatf("LINK_STATUS of port %0d reads %h %0.0f ns after its forwarded clock stopped: aligned %0d, state %0d",
                              p, value[15:0], read_edge + 150.0 * n - stop, value[4], value[1:0]));
    end
    wait_link(p, 900.0, $sformatf("the stop of port %0d's forwarded clock", p));
    #(100.0);
    register_check(node, 16'h0004, 64'hFFFF_FFFF, errors_before,
                   $sformatf("CRC_ERRORS of port %0d after its forwarded clock returned at a new flit phase", p));
    register_check(node, 16'h0001, 64'h13, 64'h13, $sformatf("LINK_STATUS aligned and state of port %0d after the return", p));
    ring_settle();
  endtask
