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
