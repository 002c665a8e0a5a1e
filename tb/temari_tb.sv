module temari_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import temari_tb_pkg::*;
  import temari_scoreboard_pkg::*;

  localparam int RING_LATENCY = 81;
  localparam real TX_PERIOD = 0.8;

  // clocks and resets
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic tx_clk90 = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic rx0_rst_n = 1'b0;
  logic rx1_rst_n = 1'b0;
  logic rx2_rst_n = 1'b0;
  logic rx3_rst_n = 1'b0;

  // vector streams
  logic in_valid = 1'b0;
  logic in_ready;
  logic [2047:0] in_data = '0;
  logic [63:0] in_bitmap = '0;
  logic [7:0] in_profile = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [2047:0] out_data;
  logic [63:0] out_bitmap;
  logic [7:0] out_profile;
  logic out_err;

  // ring
  logic [7:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;

  // lanes
  logic [63:0] tx0_lane, tx1_lane, tx2_lane, tx3_lane;
  logic tx0_fclk, tx1_fclk, tx2_fclk, tx3_fclk;
  logic [63:0] rx_lane [4];
  logic rx_fclk [4];
  logic [63:0] tx_lane [4];
  logic tx_fclk [4];

  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  temari_d2d dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_clk90      (tx_clk90),
    .tx_rst_n      (tx_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_bitmap     (in_bitmap),
    .in_profile    (in_profile),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_bitmap    (out_bitmap),
    .out_profile   (out_profile),
    .out_err       (out_err),
    .ring_in_data  (ring_in_data),
    .ring_in_valid (ring_in_valid),
    .ring_out_data (ring_out_data),
    .ring_out_valid(ring_out_valid),
    .tx0_lane      (tx0_lane),
    .tx0_fclk      (tx0_fclk),
    .tx1_lane      (tx1_lane),
    .tx1_fclk      (tx1_fclk),
    .tx2_lane      (tx2_lane),
    .tx2_fclk      (tx2_fclk),
    .tx3_lane      (tx3_lane),
    .tx3_fclk      (tx3_fclk),
    .rx0_lane      (rx_lane[0]),
    .rx0_fclk      (rx_fclk[0]),
    .rx0_rst_n     (rx0_rst_n),
    .rx1_lane      (rx_lane[1]),
    .rx1_fclk      (rx_fclk[1]),
    .rx1_rst_n     (rx1_rst_n),
    .rx2_lane      (rx_lane[2]),
    .rx2_fclk      (rx_fclk[2]),
    .rx2_rst_n     (rx2_rst_n),
    .rx3_lane      (rx_lane[3]),
    .rx3_fclk      (rx_fclk[3]),
    .rx3_rst_n     (rx3_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign tx_lane[0] = tx0_lane;
  assign tx_lane[1] = tx1_lane;
  assign tx_lane[2] = tx2_lane;
  assign tx_lane[3] = tx3_lane;
  assign tx_fclk[0] = tx0_fclk;
  assign tx_fclk[1] = tx1_fclk;
  assign tx_fclk[2] = tx2_fclk;
  assign tx_fclk[3] = tx3_fclk;

  temari_sibling sibling (
    .capture_lane (tx_lane),
    .capture_clock(tx_fclk),
    .launch_lane  (rx_lane),
    .launch_clock (rx_fclk)
  );

  string test_name;
  real core_period = 0.709;
  real core_high;
  real core_low;
  real watchdog_ns = 6000.0;
  int seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("period_ns=%f", core_period) == 0) core_period = 0.709;
    if ($value$plusargs("seed=%d", seed) == 0) seed = 1;
    trace = $test$plusargs("trace");
    random_seed(seed);
    core_high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    core_low = core_period - core_high;
    core_period_ns = core_period;
    head_timeout_ns = 1024.0 * core_period;
  end

  // The design's assertions are disabled by reset, but the synchronizers
  // take two edges to assert it, and a gate-level run starts its flops at
  // random values; they are switched off until every reset has gone in.
  initial begin
    $assertoff;
    #(10.0);
    $asserton;
  end

  // clocks: core from +period_ns, tx_clk90 200 ps after tx_clk
  initial begin
    #(0.013);
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_low);
    end
  end

  // both transmit clocks stand still while tx_clock_held is set
  bit tx_clock_held = 1'b0;

  initial begin
    #(0.100);
    forever #(TX_PERIOD / 2.0) if (!tx_clock_held) tx_clk = ~tx_clk;
  end

  initial begin
    #(0.300);
    forever #(TX_PERIOD / 2.0) if (!tx_clock_held) tx_clk90 = ~tx_clk90;
  end

  initial begin
    #(0.700);
    forever #(2.000) ring_clk = ~ring_clk;
  end

  // a receive reset is released only once the sibling's forwarded clock has run four cycles under it
  logic rx_rst_n [4];
  assign rx_rst_n[0] = rx0_rst_n;
  assign rx_rst_n[1] = rx1_rst_n;
  assign rx_rst_n[2] = rx2_rst_n;
  assign rx_rst_n[3] = rx3_rst_n;

  for (genvar p = 0; p < 4; p++) begin : rx_reset_watch
    int cycles_in_reset = 0;

    always @(posedge rx_fclk[p])
      if (rx_rst_n[p] !== 1'b1) cycles_in_reset++;

    always @(posedge rx_rst_n[p]) begin
      if (cycles_in_reset < 4 || sibling.outage_active[p])
        board_error($sformatf("rx%0d_rst_n released after %0d cycles of the sibling's forwarded clock%s", p,
                              cycles_in_reset, sibling.outage_active[p] ? ", which is stopped" : ""));
      cycles_in_reset = 0;
    end
  end

  function automatic void set_rx_reset(int p, logic value);
    case (p)
      0: rx0_rst_n = value;
      1: rx1_rst_n = value;
      2: rx2_rst_n = value;
      default: rx3_rst_n = value;
    endcase
  endfunction

  // ingress driver
  int ingress_mode = 0;
  int fill_min = 32;
  int fill_max = 32;
  int profile_count = 8;
  int extra_bits = 6;
  int valid_percent = 100;
  int swap_percent = 0;
  bit lowfill_shapes = 1'b0;
  bit [63:0] offer_region = '1;
  bit offer_held = 1'b0;
  bit single_request = 1'b0;
  int offer_containers = -1;
  longint core_cycle = 0;
  real core_edge_ns = 0.0;
  int accepted_run = 0;
  int core_reset_edges = 0;
  int init_edges_left = 0;

  function automatic void make_offer();
    bit [7:0] profile = 8'(random_range(0, profile_count - 1));
    bit [63:0] mask = (mask_pending[profile] >= 0) ? map_writes[mask_pending[profile]].new_value : mask_value[profile];
    int fill = random_range(fill_min, fill_max);
    bit [63:0] masked;
    bit [63:0] extra;
    if (lowfill_shapes) begin
      case (random_range(0, 3))
        0: masked = random_bitmap(mask & 64'h0000_0000_0000_FFFF, fill);
        1: masked = random_bitmap(mask & 64'hFFFF_FFFF_FFFF_0000, fill);
        default: masked = random_bitmap(mask, fill);
      endcase
    end else masked = random_bitmap(mask & offer_region, fill);
    extra = random_bitmap(~mask, random_range(0, extra_bits));
    // a vector of a given flit count: its first containers, profile 0
    if (offer_containers >= 0) begin
      masked = (offer_containers >= 64) ? '1 : ((64'd1 << offer_containers) - 64'd1);
      extra = '0;
      profile = 8'd0;
    end
    in_data <= random_data();
    in_bitmap <= masked | extra;
    in_profile <= profile;
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    core_cycle++;
    core_edge_ns = $realtime;
    now_ns = $realtime;
    accepted = in_valid === 1'b1 && in_ready === 1'b1;
    if (core_rst_n === 1'b0) core_reset_edges++;
    else core_reset_edges = 0;
    if (init_edges_left > 0) init_edges_left--;
    if (accepted) begin
      if (core_reset_edges > 3)
        board_error("a vector was accepted while the core was in reset");
      if (init_edges_left > 0)
        board_error("a vector was accepted while the maps were being initialized");
      board_accept(in_data, in_bitmap, in_profile, $realtime, core_cycle);
      accepted_run++;
      offer_held = 1'b0;
    end
    if (in_ready !== 1'b1 && mask_write_open()) ready_low_cycles.push_back(core_cycle);
    if (core_rst_n === 1'b1 && core_cycle > 200 && $isunknown({in_ready, out_valid}))
      board_error("in_ready or out_valid is unknown");
    if (accepted && sibling.epoch == ours_epoch && accepted_in_epoch - sibling.head > 128)
      board_error($sformatf("%0d vectors outstanding at the sibling, more than the window of 128",
                            accepted_in_epoch - sibling.head));
    if (accepted) single_request = 1'b0;
    if (ingress_mode == 0) begin
      in_valid <= 1'b0;
    end else if (ingress_mode == 2) begin
      if (!offer_held) begin
        make_offer();
        offer_held = 1'b1;
      end
      in_valid <= single_request;
    end else begin
      if (!offer_held || (swap_percent > 0 && random_range(1, 100) <= swap_percent)) begin
        make_offer();
        offer_held = 1'b1;
      end
      in_valid <= (random_range(1, 100) <= valid_percent);
    end
  end

  // egress checker
  int ready_percent = 100;
  bit ready_hold_low = 1'b0;
  int out_run = 0;

  // a vector offered at out_* stays, unchanged, until it is taken
  logic held_valid = 1'b0;
  logic [2047:0] held_data;
  logic [63:0] held_bitmap;
  logic [7:0] held_profile;
  logic held_err;

  always @(posedge core_clk) begin
    if (held_valid && core_rst_n === 1'b1 && core_reset_edges == 0) begin
      if (out_valid !== 1'b1) board_error("out_valid fell without a handshake");
      else if (out_data !== held_data || out_bitmap !== held_bitmap || out_profile !== held_profile ||
               out_err !== held_err)
        board_error($sformatf("the vector at out_* changed while out_ready was low (bitmap %h to %h, err %b to %b)",
                              held_bitmap, out_bitmap, held_err, out_err));
    end
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1 && core_rst_n === 1'b1;
    held_data = out_data;
    held_bitmap = out_bitmap;
    held_profile = out_profile;
    held_err = out_err;
  end

  // out_* carry the flops' power-up values until the first core reset has
  // gone in through its synchronizer, three edges into the run
  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1 && core_cycle > 3) begin
      if (core_reset_edges > 3) board_error("a vector left while the core was in reset");
      board_out(out_data, out_bitmap, out_profile, out_err, $realtime, core_cycle);
      out_run++;
    end
    if (out_ready !== 1'b1) out_ready_low_time = $realtime;
    out_ready <= !ready_hold_low && (random_range(1, 100) <= ready_percent);
  end

  // ring driver and monitor
  typedef struct {
    int id;
    bit [7:0] bytes [12];
    real not_before;
  } frame_t;

  typedef struct {
    bit valid;
    bit [7:0] data;
    int id;
    int position;
  } ring_byte_t;

  frame_t ring_queue [$];
  ring_byte_t ring_sent [$];
  int ring_next_id = 0;
  bit [7:0] ring_status [int];
  bit [63:0] ring_data [int];
  bit ring_done [int];
  bit ring_lost [int];
  bit ring_expect_node [int];
  bit ring_is_write [int];
  frame_t ring_current;
  int ring_position = -1;
  bit ring_gap = 1'b0;
  int ring_quiet = 0;
  int ring_frames_checked = 0;
  bit ring_tolerant [int];
  bit ring_expect_lost [int];

  function automatic int ring_post(int node, int operation, int address, bit [63:0] value, real not_before);
    frame_t frame;
    frame.id = ring_next_id++;
    frame.bytes[0] = 8'(node) | (8'(operation) << 4);
    frame.bytes[1] = 8'(address >> 8);
    frame.bytes[2] = 8'(address);
    for (int i = 0; i < 8; i++) frame.bytes[3 + i] = value[8*i +: 8];
    frame.bytes[11] = 8'd0;
    frame.not_before = not_before;
    ring_done[frame.id] = 1'b0;
    ring_lost[frame.id] = 1'b0;
    ring_expect_node[frame.id] = node <= 4;
    ring_is_write[frame.id] = operation == 1;
    ring_tolerant[frame.id] = 1'b0;
    ring_queue.push_back(frame);
    return frame.id;
  endfunction

  // frames in flight at a ring reset are lost, and their slots come back empty
  function automatic void ring_lose_all();
    foreach (ring_sent[i]) begin
      if (ring_sent[i].valid && ring_sent[i].id >= 0) ring_lost[ring_sent[i].id] = 1'b1;
      ring_sent[i].valid = 1'b0;
      ring_sent[i].id = -1;
    end
    if (ring_position >= 0) ring_lost[ring_current.id] = 1'b1;
    ring_position = -1;
    ring_gap = 1'b0;
  endfunction

  int ring_tolerate_left = 0;

  always @(posedge ring_clk) begin
    ring_byte_t sent;
    ring_byte_t back;
    now_ns = $realtime;
    // monitor: every byte comes back exactly RING_LATENCY cycles after the design took it
    if (ring_sent.size() > RING_LATENCY) begin
      back = ring_sent.pop_front();
      if (back.valid && back.id >= 0 && ring_expect_lost.exists(back.id)) begin
        back.valid = 1'b0;
        if (back.position == 11) ring_lost[back.id] = 1'b1;
      end
      if (back.valid && back.id >= 0 && ring_tolerant[back.id] && back.position == 0) ring_tolerate_left = 14;
      if (ring_quiet > 0 || ring_tolerate_left > 0) begin
        if (back.valid && back.id >= 0 && back.position == 11) begin
          if (ring_out_valid === 1'b1) begin
            ring_status[back.id] = ring_out_data;
            ring_done[back.id] = 1'b1;
          end else ring_lost[back.id] = 1'b1;
        end
        if (back.valid && back.id >= 0 && back.position >= 3 && back.position <= 10)
          ring_data[back.id][8*(back.position - 3) +: 8] = ring_out_data;
      end else if (ring_out_valid !== back.valid) begin
        board_error($sformatf("ring_out_valid is %b, expected %b (frame %0d byte %0d)", ring_out_valid, back.valid,
                              back.id, back.position));
      end else if (back.valid) begin
        if (back.position <= 2 && ring_out_data !== back.data)
          board_error($sformatf("ring frame %0d byte %0d came back as %h, sent %h", back.id, back.position,
                                ring_out_data, back.data));
        if (back.position >= 3 && back.position <= 10) begin
          ring_data[back.id][8*(back.position - 3) +: 8] = ring_out_data;
          if ((!ring_expect_node[back.id] || ring_is_write[back.id]) && ring_out_data !== back.data)
            board_error($sformatf("data byte %0d of ring frame %0d (node %0d, %s) was changed", back.position,
                                  back.id, ring_expect_node[back.id] ? 0 : 9, ring_is_write[back.id] ? "write" : "read"));
        end
        if (back.position == 11) begin
          ring_status[back.id] = ring_out_data;
          ring_done[back.id] = 1'b1;
          ring_frames_checked++;
          if (!ring_expect_node[back.id] && ring_out_data !== 8'd0)
            board_error($sformatf("ring frame %0d for another node came back with status %h", back.id,
                                  ring_out_data));
        end
      end
    end
    if (ring_quiet > 0) ring_quiet--;
    if (ring_tolerate_left > 0) ring_tolerate_left--;

    // driver
    sent.valid = 1'b0;
    sent.data = 8'd0;
    sent.id = -1;
    sent.position = -1;
    if (ring_rst_n === 1'b1) begin
      if (ring_position < 0 && !ring_gap && ring_queue.size() > 0 && ring_queue[0].not_before <= $realtime) begin
        ring_current = ring_queue.pop_front();
        ring_position = 0;
      end
      if (ring_position >= 0) begin
        sent.valid = 1'b1;
        sent.data = ring_current.bytes[ring_position];
        sent.id = ring_current.id;
        sent.position = ring_position;
        ring_position++;
        if (ring_position == 12) begin
          ring_position = -1;
          ring_gap = 1'b1;
        end
      end else ring_gap = 1'b0;
    end
    ring_in_valid <= sent.valid;
    ring_in_data <= sent.valid ? sent.data : 8'(random32());
    ring_sent.push_back(sent);
  end

  task automatic ring_wait(int id, output bit [7:0] status, output bit [63:0] value);
    while (!ring_done[id] && !ring_lost[id]) @(posedge ring_clk);
    status = ring_lost[id] ? 8'hFF : ring_status[id];
    value = ring_data[id];
  endtask

  task automatic register_write(int node, int address, bit [63:0] value);
    bit [7:0] status;
    bit [63:0] back;
    int id = ring_post(node, 1, address, value, 0.0);
    ring_wait(id, status, back);
    if (status != 8'd1)
      board_error($sformatf("ring write to node %0d address %h returned status %0d", node, address, status));
  endtask

  task automatic register_read(int node, int address, output bit [63:0] value);
    bit [7:0] status;
    int id = ring_post(node, 0, address, 64'd0, 0.0);
    ring_wait(id, status, value);
    if (status != 8'd1)
      board_error($sformatf("ring read of node %0d address %h returned status %0d", node, address, status));
  endtask

  task automatic register_expect(int node, int address, bit [63:0] mask, bit [63:0] expected, string name);
    bit [63:0] value;
    register_read(node, address, value);
    if ((value & mask) != (expected & mask))
      board_error($sformatf("%s reads %0h, expected %0h", name, value & mask, expected & mask));
  endtask

  // a read whose value is checked when it comes back, so that reads follow each other on the ring
  task automatic register_check(int node, int address, bit [63:0] mask, bit [63:0] expected, string name);
    int id = ring_post(node, 0, address, 64'd0, 0.0);
    fork
      begin
        bit [7:0] status;
        bit [63:0] value;
        ring_wait(id, status, value);
        if (status != 8'd1) board_error($sformatf("%s: ring read returned status %0d", name, status));
        else if ((value & mask) != (expected & mask))
          board_error($sformatf("%s reads %0h, expected %0h", name, value & mask, expected & mask));
      end
    join_none
  endtask

  function automatic bit ring_busy();
    if (ring_queue.size() > 0 || ring_position >= 0) return 1'b1;
    foreach (ring_sent[i])
      if (ring_sent[i].valid) return 1'b1;
    return 1'b0;
  endfunction

  task automatic ring_settle();
    do @(posedge ring_clk); while (ring_busy());
    repeat (2) @(posedge ring_clk);
  endtask

  // map writes through the ring, with the model told before and after
  task automatic map_write(int map, int profile, bit [63:0] value, bit may_time_out, real not_before);
    bit [7:0] status;
    bit [63:0] back;
    int write_id = map_write_issue(map, profile, value);
    int id = ring_post(0, 1, (map << 8) | profile, value, not_before);
    ring_wait(id, status, back);
    if (status == 8'd1) begin
      map_write_resolve(write_id, value);
      return;
    end
    if (status != 8'd3 || !may_time_out)
      board_error($sformatf("write of map %0d, profile %0d returned status %0d", map, profile, status));
    // the word is read back, since a write that had started completes
    id = ring_post(0, 0, (map << 8) | profile, 64'd0, 0.0);
    ring_wait(id, status, back);
    if (status != 8'd1) board_error($sformatf("map read-back returned status %0d", status));
    if (back != value && back != map_writes[write_id].old_value)
      board_error($sformatf("map word of profile %0d reads %h after an abandoned write", profile, back));
    $display("note %0.3f ns: write of map %0d, profile %0d was not done in time, the word reads %s", $realtime,
             map, profile, back == value ? "new" : "old");
    map_write_resolve(write_id, back);
  endtask

  task automatic map_expect(int map, int profile);
    bit [63:0] value;
    register_read(0, (map << 8) | profile, value);
    if (map == 0 && mask_pending[profile] < 0 && value != mask_value[profile])
      board_error($sformatf("MASK_MAP of profile %0d reads %h, expected %h", profile, value, mask_value[profile]));
    if (map == 1 && default_pending[profile] < 0 && value != default_value[profile])
      board_error($sformatf("DEFAULT_MAP of profile %0d reads %h, expected %h", profile, value,
                            default_value[profile]));
  endtask

  // the sibling's crc against its bit-serial form and against values worked out separately from the formula
  task automatic crc_self_check();
    flit_t flit;
    for (int i = 0; i < 64; i++) begin
      bit [2047:0] noise = random_data();
      flit = noise[255:0];
      if (crc_flit(flit) != crc_flit_serial(flit)) board_error("crc table and bit-serial crc disagree");
    end
    flit = stamp(training_flit(4'd1, 1'b1, LINK_TRAIN), 6'd0, 8'd0);
    if (flit[255:224] != 32'h98B5_3A34) board_error($sformatf("crc of a training flit is %h", flit[255:224]));
    flit = stamp(idle_flit(8'h5A), 6'd3, 8'h81);
    if (flit[255:224] != 32'h4389_6A83) board_error($sformatf("crc of an idle flit is %h", flit[255:224]));
  endtask

  // run helpers
  function automatic bit links_ready();
    for (int p = 0; p < 4; p++)
      if (sibling.link_state[p] != LINK_READY) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_links(real limit_ns, string why);
    real start = $realtime;
    while (!links_ready()) begin
      #(5.0);
      if ($realtime - start > limit_ns) begin
        board_error($sformatf("links not READY %0.0f ns after %s", limit_ns, why));
        return;
      end
    end
  endtask

  task automatic drain(real limit_ns);
    real start = $realtime;
    ingress_mode = 0;
    sib_traffic = 1'b0;
    while ($realtime - start < limit_ns) begin
      #(10.0);
      if (ours_open_count() == 0 && sib_open_count() == 0 && out_run == out_total) break;
    end
    if (ours_open_count() != 0)
      board_error($sformatf("%0d vectors of this die not released by the sibling after the drain",
                            ours_open_count()));
    if (sib_open_count() != 0)
      board_error($sformatf("%0d sibling vectors did not leave on out_* after the drain", sib_open_count()));
  endtask

  task automatic start_traffic();
    ingress_mode = 1;
    sib_traffic = 1'b1;
  endtask

  // resets released one domain at a time
  task automatic bring_up();
    board_start();
    crc_self_check();
    #(20.0);
    ring_rst_n = 1'b1;
    #(2.3);
    tx_rst_n = 1'b1;
    #(1.9);
    rx0_rst_n = 1'b1;
    rx1_rst_n = 1'b1;
    #(0.7);
    rx2_rst_n = 1'b1;
    rx3_rst_n = 1'b1;
    #(3.1);
    core_rst_n = 1'b1;
    init_edges_left = 256;
  endtask

  task automatic setup_maps();
    fork
      map_write(0, 1, 64'hFFFF_0F0F_FFFF_00FF, 1'b0, 230.0);
      map_write(0, 2, 64'h00FF_FFFF_FFF0_FFFF, 1'b0, 230.0);
      map_write(1, 3, 64'h0000_00F0_0000_0003, 1'b0, 230.0);
      map_write(1, 5, 64'h8000_0000_0001_0000, 1'b0, 230.0);
    join
    map_expect(0, 4);
    map_expect(1, 4);
  endtask

  task automatic ring_side_checks();
    bit [7:0] status;
    bit [63:0] value;
    int id;
    id = ring_post(0, 0, 16'h0300, 64'd0, 0.0);
    ring_wait(id, status, value);
    if (status != 8'd2) board_error($sformatf("read of an unused top address returned status %0d", status));
    map_expect(0, 1);
    id = ring_post(0, 0, 16'h0207, 64'd0, 0.0);
    ring_wait(id, status, value);
    if (status != 8'd2) board_error($sformatf("read of an unused top address returned status %0d", status));
    map_expect(1, 3);
    id = ring_post(9, 1, 16'h0001, 64'h0123_4567_89AB_CDEF, 0.0);
    ring_wait(id, status, value);
    if (value != 64'h0123_4567_89AB_CDEF) board_error("frame for node 9 came back changed");
  endtask

  // a proposing die may restart once more when a later proposal crosses its own, so with core resets on both
  // dies the count lies between the two bounds
  task automatic final_checks();
    mask_switch_check();
    if (read_missing > read_counted_lost)
      board_error($sformatf("%0d sibling vectors that the design had read and released before a window restart neither left nor were counted as lost",
                            read_missing - read_counted_lost));
    if (sib_core_resets == 0 && sib_restarts != core_resets)
      board_error($sformatf("the sibling restarted %0d times for %0d core resets", sib_restarts, core_resets));
    if (sib_core_resets != 0 &&
        (sib_restarts < core_resets || sib_restarts > core_resets + sib_core_resets + extra_restarts_allowed))
      board_error($sformatf("the sibling restarted %0d times for %0d core resets here and %0d of its own",
                            sib_restarts, core_resets, sib_core_resets));
  endtask

  // vector flits each way on every port; only where no link was disturbed since the core reset
  task automatic flit_counter_checks();
    for (int p = 0; p < 4; p++) begin
      register_check(1 + p, 16'h0002, 64'hFFFF_FFFF, 64'(sib_flits_received[p]), $sformatf("FLITS_SENT of port %0d", p));
      register_check(1 + p, 16'h0003, 64'hFFFF_FFFF, 64'(sib_flits_sent[p] - sib_crc_injected[p]),
                     $sformatf("FLITS_RECEIVED of port %0d", p));
    end
    ring_settle();
  endtask

  task automatic counter_checks();
    bit [63:0] window;
    window[7:0] = 8'(accepted_in_epoch);
    window[15:8] = 8'(accepted_in_epoch);
    window[23:16] = 8'(out_in_epoch);
    window[27:24] = sibling.restart_number;
    window[28] = 1'b0;
    window[31:29] = 3'd0;
    window[35:32] = 4'hF;
    window[63:36] = '0;
    register_check(0, 16'h0202, 64'hFFFF_FFFF, 64'(accepted_since_reset), "VECTORS_IN");
    register_check(0, 16'h0203, 64'hFFFF_FFFF, 64'(out_since_reset), "VECTORS_OUT");
    register_check(0, 16'h0204, 64'hFFFF_FFFF, 64'(out_errors_since_reset), "VECTORS_LOST");
    register_check(0, 16'h0206, 64'hFFFF_FFFF, 64'd0, "RESTARTS");
    register_check(0, 16'h0201, 64'hF_1FFF_FFFF, window, "WINDOW_STATUS");
    ring_settle();
  endtask

  task automatic finish_run();
    final_checks();
    $display("note: %0d vectors accepted, %0d delivered to the sibling, %0d lost there; %0d sibling vectors sent, %0d left, %0d with out_err",
             accepted_total, ours_delivered, lost_at_sibling, sib_sent_total, out_total, out_errors);
    $display("note: %0d ring frames checked, sibling receive buffer peak %0d flits", ring_frames_checked,
             sib_buffer_peak);
    $display("FIGURE cycles %0d", core_cycle);
    if (error_count != 0) begin
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // progress lines for debugging, with +trace
  initial begin
    #(1.0);
    while (trace) begin
      #(50.0);
      $display("trace %0.3f ns: accepted %0d (window %0d, sibling head %0d timer %0d), out %0d (err %0d), sibling sent %0d released by us %0d, links %0d%0d%0d%0d, in_ready %b out_valid %b",
               $realtime, accepted_in_epoch, accepted_in_epoch - sibling.head, sibling.head, sibling.head_timer, out_in_epoch,
               out_errors, sibling.next_sequence, sibling.peer_released, sibling.link_state[0], sibling.link_state[1],
               sibling.link_state[2], sibling.link_state[3], in_ready, out_valid);
    end
  end

  // watchdog
  initial begin
    #(1.0);
    #(watchdog_ns);
    $display("ERROR: watchdog expired at %0.0f ns in run %s", $realtime, test_name);
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

  // per-port traffic after the last disturbance
  task automatic recovery_check(real since);
    for (int p = 0; p < 4; p++) begin
      if (sib_last_received[p] <= since)
        board_error($sformatf("port %0d carried no vector flit of this die after %0.0f ns", p, since));
      if (sib_last_sent[p] <= since)
        board_error($sformatf("port %0d carried no sibling vector flit after %0.0f ns", p, since));
    end
  endtask

  int head_timeout_value = 1024;
  // training after both dies' resets: eight exchanges (fresh numbers, a proposal, its echo, the two further
  // numbers that two resets may make, SYNC, OPEN, READY), each a credit round trip of 25 ns plus the sibling's
  // longest link delay both ways, and the 64 core cycles that a link stays out of READY
  real training_bound_ns = 8.0 * (25.0 + 2.0 * 3.0 * 0.8) + 64.0 * 0.709;

  task automatic set_head_timeout(int value);
    if (value < head_timeout_value) head_timeout_ns = real'(value) * core_period;
    register_write(0, 16'h0200, 64'(value));
    head_timeout_value = value;
    head_timeout_ns = real'(value) * core_period;
  endtask

  task automatic core_reset(real phase);
    // a transfer is pending when the reset falls
    do @(posedge core_clk); while (!(in_valid === 1'b1 && in_ready === 1'b1));
    #(phase);
    core_reset_pulse();
  endtask

  int reordered_in_cases = 0;

  task automatic core_reset_pulse();
    real release_time;
    int id_mask;
    int id_timeout;
    core_rst_n = 1'b0;
    board_core_reset_assert($realtime);
    head_timeout_value = 1024;
    head_timeout_ns = 700.0 * core_period;
    #(9.7);
    release_time = $realtime + 0.9;
    // the first ring cycle after the release carries a register write, the next frame a map write
    id_timeout = ring_post(0, 1, 16'h0200, 64'd700, release_time);
    id_mask = ring_post(0, 1, 16'h0006, 64'h0F0F_0F0F_0F0F_0F0F, release_time);
    #(0.9);
    core_rst_n = 1'b1;
    board_core_reset_release($realtime);
    void'(map_write_issue(0, 6, 64'h0F0F_0F0F_0F0F_0F0F));
    init_edges_left = 258;
    fork
      begin
        bit [7:0] status;
        bit [63:0] value;
        ring_wait(id_timeout, status, value);
        if (status != 8'd1)
          board_error($sformatf("HEAD_TIMEOUT write in the first ring cycle after a core reset returned status %0d",
                                status));
        else head_timeout_value = 700;
        ring_wait(id_mask, status, value);
        if (status != 8'd3)
          board_error($sformatf("mask write during map initialization returned status %0d, expected 3", status));
      end
    join_none
  endtask

  task automatic run_workload();
    real start;
    bring_up();
    fork
      begin
        setup_maps();
        ring_side_checks();
      end
    join_none
    start_traffic();
    wait_links(700.0, "reset");
    start = $realtime;
    util_from = start + 250.0;
    util_to = start + 1250.0;
    #(1300.0);
    drain(500.0);
    counter_checks();
    flit_counter_checks();
    link_use_check();
  endtask

  task automatic run_latency();
    int count = 0;
    real budget;
    bring_up();
    setup_maps();
    fill_min = 1;
    fill_max = 64;
    ingress_mode = 2;
    wait_links(700.0, "reset");
    #(50.0);
    latency_recording = 1'b1;
    // 61 core cycles move the acceptance edge by 49 ps against the flit slot of the links
    for (int k = 0; k < 34; k++) begin
      longint start = core_cycle;
      single_request = 1'b1;
      while (single_request) @(posedge core_clk);
      while (core_cycle < start + 60) @(posedge core_clk);
    end
    #(60.0);
    latency_recording = 1'b0;
    if (latency_count != 34)
      board_error($sformatf("%0d of 34 isolated vectors had their start flit seen", latency_count));
    $display("note: transmit latency from %0.0f to %0.0f ps", 1000.0 * latency_min, 1000.0 * latency_max);
    $display("FIGURE tx_latency_ps %0.0f", 1000.0 * latency_max);
    // six core cycles to the transmit buffer write and seven tx_clk cycles to the launch, in the worst phase
    budget = 6.0 * core_period + 7.0 * TX_PERIOD;
    if (latency_max > budget)
      board_error($sformatf("transmit latency of %0.0f ps is over the %0.0f ps that the latency budget gives before clock insertion and pins",
                            1000.0 * latency_max, 1000.0 * budget));
    drain(200.0);
  endtask

  task automatic run_lowfill();
    int first;
    longint first_cycle;
    real rate;
    real start;
    bring_up();
    setup_maps();
    fill_min = 0;
    fill_max = 6;
    extra_bits = 10;
    lowfill_shapes = 1'b1;
    sib_fill_min = 0;
    sib_fill_max = 8;
    start_traffic();
    wait_links(700.0, "reset");
    #(100.0);
    first = accepted_run;
    first_cycle = core_cycle;
    util_from = $realtime;
    util_to = $realtime + 500.0;
    #(500.0);
    rate = real'(accepted_run - first) / real'(core_cycle - first_cycle);
    $display("FIGURE lowfill_vectors_per_cycle %0.3f", rate);
    $display("note: at low fill %0.1f%% of the flit slots carried vector flits", 100.0 * real'(util_vector_flits) /
             real'(util_all_flits));
    if (rate < 0.45)
      board_error($sformatf("at low fill the ingress took %0.3f vectors per cycle, against one every two cycles",
                            rate));
    valid_percent = 70;
    swap_percent = 20;
    ready_percent = 80;
    #(400.0);

    // the next lap of a released entry
    ready_hold_low = 1'b1;
    start = $realtime;
    while (((sibling.next_sequence - int'(sibling.peer_released)) & 255) != 128 && $realtime - start < 600.0) #(2.0);
    if (((sibling.next_sequence - int'(sibling.peer_released)) & 255) != 128)
      board_error("the sibling's window did not fill while out_ready was low");
    next_lap_case();
    ready_hold_low = 1'b0;
    ready_percent = 100;
    drain(1200.0);
    register_check(0, 16'h0205, 64'hFFFF_FFFF, 64'd0, "BEATS_LATE after the next lap's vector");
    ring_settle();
    one_port_rate();
  endtask

  // restart number and propose flag of the design against the sibling's, once paired
  task automatic restart_state_check(string why);
    bit [63:0] expected = '0;
    expected[27:24] = sibling.restart_number;
    register_check(0, 16'h0201, 64'h1F00_0000, expected, $sformatf("restart number and propose after %s", why));
  endtask

  task automatic quick_reset_settle(string why);
    wait_links(1500.0, why);
    while (init_edges_left > 0) @(posedge core_clk);
    #(150.0);
    recovery_check($realtime - 140.0);
    restart_state_check(why);
  endtask

  // after its own core reset the design restarts at most once: for a proposal that it took or a later one
  // that crossed its own
  task automatic restarts_check(string why);
    bit [63:0] value;
    register_read(0, 16'h0206, value);
    if (value[31:0] > 32'd1) board_error($sformatf("RESTARTS reads %0d after %s", value[31:0], why));
    else $display("note %0.3f ns: %0d window restarts of the design after %s", $realtime, value[31:0], why);
    ring_settle();
  endtask

  // The sibling restarts for the design's reset and proposes, and is reset itself with the proposal on the wire.
  // With links 1 to 3 stopped and the sibling reset as its first proposal leaves, the design sees that proposal
  // once and then only the fresh sibling's 0, or its 1 with propose (the link-protocol model's counterexamples for
  // taking a proposal without setting heard, and for adopting one). A proposal repeated on every link would set
  // heard through the row for h = g, and the design keeps one report per port, so a single flit among four busy
  // links may never be weighed. Reset once the design's answer is framed, the design has taken many proposals.
  task automatic resets_design_then_sibling(int when, int only_link, string why);
    real start;
    sib_core_reset_when = when;
    if (only_link >= 0) begin
      foreach (sib_outage[p]) sib_outage[p] = p != only_link;
      #(100.0);
      core_reset_pulse();
      start = $realtime;
      while (sibling.link_state[only_link] != LINK_READY && $realtime - start < 600.0) #(1.0);
      one_link_traffic(only_link, why);
      foreach (sib_outage[p]) sib_outage[p] = 1'b0;
    end else core_reset(0.200);
    quick_reset_settle(why);
    if (sib_core_reset_when != 0) begin
      board_error("the design never carried the sibling's proposal back, so the sibling was not reset");
      sib_core_reset_when = 0;
    end
    restarts_check(why);
  endtask

  // more than a window of small vectors over one link, which the release counts of that link alone must open
  task automatic one_link_traffic(int link, string why);
    real start = $realtime;
    int fills [4] = '{fill_min, fill_max, sib_fill_min, sib_fill_max};
    fill_min = 0;
    fill_max = 4;
    sib_fill_min = 0;
    sib_fill_max = 4;
    while (accepted_in_epoch < 150 && $realtime - start < 1500.0) #(5.0);
    if (accepted_in_epoch < 150)
      board_error($sformatf("%0d vectors accepted in %0.0f ns over link %0d alone after %s", accepted_in_epoch,
                            $realtime - start, link, why));
    fill_min = fills[0];
    fill_max = fills[1];
    sib_fill_min = fills[2];
    sib_fill_max = fills[3];
  endtask

  // the design restarts for the sibling's reset and proposes on link 3 alone, and is reset with the proposal on
  // its lanes: the fresh sibling takes it while the fresh design sees the sibling's earlier 0 (the model's
  // counterexample for adopting a proposal)
  task automatic resets_sibling_then_design();
    real start;
    string why = "core resets of the sibling and then the design, with link 3 running";
    foreach (sib_outage[p]) sib_outage[p] = p != 3;
    #(100.0);
    start = $realtime;
    design_proposal_framed = 1'b0;
    watch_design_proposal = 1'b1;
    sib_core_reset_when = 1;
    while (!design_proposal_framed && $realtime - start < 400.0) #(0.1);
    if (!design_proposal_framed) begin
      board_error("the design did not propose a restart number after the sibling's core reset");
      watch_design_proposal = 1'b0;
    end
    core_reset_pulse();
    start = $realtime;
    while (sibling.link_state[3] == LINK_TRAIN && $realtime - start < 600.0) #(1.0);
    foreach (sib_outage[p]) sib_outage[p] = 1'b0;
    quick_reset_settle(why);
    restarts_check(why);
  endtask

  // both dies reset within a link round trip while the links differ in delay: the dies must agree on one
  // restart number with neither proposing, and bring every link to READY within the training bound; with four
  // links a stale proposal on two of them may add one restart to the two that the resets cause
  task automatic resets_close_together(real gap, bit sibling_first);
    real later;
    real taken;
    bit [63:0] value;
    int sibling_restarts = sib_restarts;
    int reordered = sibling.numbers_reordered;
    string why = $sformatf("core resets of the %s %0.1f ns apart, links skewed", sibling_first ?
                           "sibling and then the design" : "design and then the sibling", gap);
    extra_restarts_allowed++;
    do @(posedge core_clk); while (!(in_valid === 1'b1 && in_ready === 1'b1));
    if (sibling_first) begin
      sib_core_reset_when = 1;
      #(gap);
      core_reset_pulse();
      later = $realtime;
    end else begin
      fork
        core_reset_pulse();
      join_none
      #(gap);
      sib_core_reset_when = 1;
      while (core_rst_n !== 1'b1 || sib_core_reset_when != 0) #(0.1);
      later = $realtime;
    end
    while (!links_ready() && $realtime - later < 1500.0) #(1.0);
    taken = $realtime - later;
    if (!links_ready()) board_error($sformatf("links not READY 1500 ns after %s", why));
    else begin
      $display("note %0.3f ns: every link READY %0.1f ns after %s", $realtime, taken, why);
      if (taken > training_bound_ns)
        board_error($sformatf("links took %0.1f ns to READY after %s, more than the %0.1f ns of the training bound",
                              taken, why, training_bound_ns));
    end
    if (sibling.restart_number == 0 || sibling.propose)
      board_error($sformatf("the sibling holds restart number %0d with propose %0d after %s", sibling.restart_number,
                            sibling.propose, why));
    if (sib_restarts - sibling_restarts > 3)
      board_error($sformatf("the sibling restarted %0d times for %s", sib_restarts - sibling_restarts, why));
    while (init_edges_left > 0) @(posedge core_clk);
    #(150.0);
    recovery_check($realtime - 140.0);
    restart_state_check(why);
    register_read(0, 16'h0206, value);
    if (value[31:0] > 32'd3) board_error($sformatf("RESTARTS reads %0d after %s", value[31:0], why));
    else $display("note %0.3f ns: %0d window restarts of the design, %0d of the sibling after %s", $realtime,
                  value[31:0], sib_restarts - sibling_restarts, why);
    $display("note %0.3f ns: %0d restart numbers of the design reached the sibling after a later-sent other number",
             $realtime, sibling.numbers_reordered - reordered);
    reordered_in_cases += sibling.numbers_reordered - reordered;
    ring_settle();
  endtask

  task automatic run_reset_core();
    real phases [3] = '{0.010, 0.350, 0.700};
    bit [63:0] value;
    bring_up();
    setup_maps();
    ready_percent = 60;
    start_traffic();
    wait_links(700.0, "reset");
    #(150.0);
    resets_design_then_sibling(4, 0, "core resets of the design and then the sibling, with link 0 running");
    resets_design_then_sibling(2, -1, "core resets of the design and then the sibling, with the design's answer on the wire");
    resets_sibling_then_design();
    resets_close_together(6.0, 1'b0);
    resets_close_together(14.0, 1'b1);
    if (reordered_in_cases == 0)
      board_error("the skewed links delivered no restart number out of its sending order in the close resets");
    foreach (phases[i]) begin
      // the egress holds vectors from the first one after the second reset
      if (i == 1) ready_hold_low = 1'b1;
      core_reset(phases[i] < core_period ? phases[i] : core_period - 0.009);
      wait_links(900.0, "core reset");
      while (init_edges_left > 0) @(posedge core_clk);
      #(150.0);
      ready_hold_low = 1'b0;
    end
    recovery_check($realtime - 140.0);
    ring_settle();
    // the abandoned map write and the register write of the last reset
    register_read(0, 16'h0006, value);
    if (value != 64'hFFFF_FFFF_FFFF_FFFF && value != 64'h0F0F_0F0F_0F0F_0F0F)
      board_error($sformatf("MASK_MAP of profile 6 reads %h after the reset", value));
    if (value == 64'hFFFF_FFFF_FFFF_FFFF) $display("note %0.3f ns: the map write during initialization was abandoned", $realtime);
    else $display("note %0.3f ns: the map write during initialization completed late", $realtime);
    if (mask_pending[6] >= 0) map_write_resolve(mask_pending[6], value);
    register_check(0, 16'h0200, 64'hFFFF, 64'(head_timeout_value), "HEAD_TIMEOUT");
    drain(600.0);
    counter_checks();
    counter_core_cases();
  endtask

  task automatic run_reset_tx();
    real phases [3] = '{0.010, 0.210, 0.390};
    real since;
    idle_clock_bring_up();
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
      #(300.0);
    end
    since = $realtime - 250.0;
    recovery_check(since);
    flush_charge_sweep();
    drain(900.0);
    steering_check();
    flits_sent_check();
  endtask

  task automatic wait_link(int p, real limit_ns, string why);
    real start = $realtime;
    while (sibling.link_state[p] != LINK_READY) begin
      #(5.0);
      if ($realtime - start > limit_ns) begin
        board_error($sformatf("link %0d not READY %0.0f ns after %s", p, limit_ns, why));
        return;
      end
    end
  endtask

  // Port 0 alone takes vectors. A tx reset flushes its backlog, and a vector offered a few cycles later is
  // accepted in one trial in the last cycle before port 0 leaves READY, so that its charge falls in the cycle
  // in which the flush returns its slots. Every slot must still come back (the steering check that follows).
  task automatic flush_charge_sweep();
    for (int p = 1; p < 4; p++) register_write(1 + p, 16'h0000, 64'd0);
    #(150.0);
    for (int k = 4; k <= 12; k++) begin
      real asserted;
      ingress_mode = 1;
      #(60.0);
      ingress_mode = 2;
      single_request = 1'b0;
      repeat (12) @(posedge core_clk);
      // the same phase of tx_clk against core_clk in every trial, so that the reset reaches the steering in
      // the same core cycle each time
      do @(posedge tx_clk); while ($realtime - core_edge_ns < 0.25 || $realtime - core_edge_ns > 0.40);
      #(0.050);
      asserted = $realtime;
      tx_rst_n = 1'b0;
      board_disturb($realtime, "tx_rst_n asserted");
      repeat (k) @(posedge core_clk);
      single_request = 1'b1;
      while ($realtime < asserted + 7.9) @(posedge core_clk);
      @(posedge tx_clk);
      #(0.130);
      tx_rst_n = 1'b1;
      board_disturb($realtime, "tx_rst_n released");
      // a vector offered too late waits for port 0 to return to READY
      while (single_request && $realtime < asserted + 900.0) @(posedge core_clk);
      if (single_request) board_error("port 0 took no vector within 900 ns of a tx reset");
      while (sibling.link_state[0] == LINK_READY && $realtime < asserted + 300.0) #(1.0);
      wait_link(0, 900.0, "tx reset with port 0 alone");
    end
    ingress_mode = 1;
    for (int p = 1; p < 4; p++) register_write(1 + p, 16'h0000, 64'd1);
    wait_links(900.0, "link enable");
    #(200.0);
  endtask

  task automatic run_reset_rx();
    real phases [4] = '{0.010, 0.190, 0.230, 0.395};
    bring_up();
    set_head_timeout(250);
    sib_timeout_ticks = 250;
    start_traffic();
    wait_links(700.0, "reset");
    #(150.0);
    for (int p = 0; p < 4; p++) begin
      @(posedge rx_fclk[p]);
      #(phases[p]);
      set_rx_reset(p, 1'b0);
      board_disturb($realtime, $sformatf("rx%0d_rst_n asserted", p));
      #(6.3);
      set_rx_reset(p, 1'b1);
      board_disturb($realtime, $sformatf("rx%0d_rst_n released", p));
      wait_links(900.0, "rx reset");
      #(300.0);
    end
    train_damage_case();
    credit_rx_cases();
    recovery_check($realtime - 250.0);
    drain(900.0);
  endtask

  // The sibling holds link 0 in TRAIN with every fourth TRAIN flit failing its crc while port 0's receive side
  // is reset again and again, at both bit-time parities and with varied lengths. Framing starts afresh at each
  // reset and needs four consecutive good training flits, so port 0 never aligns: LINK_STATUS reads not aligned
  // and CRC_ERRORS, which counts only while aligned, stays put.
  task automatic train_damage_case();
    bit [63:0] errors_before;
    register_read(1, 16'h0004, errors_before);
    sib_train_damage[0] = 1'b1;
    for (int t = 0; t < 16; t++) begin
      if (t == 8) sib_slip[0] = 1'b1;
      @(posedge rx_fclk[0]);
      #(0.010);
      set_rx_reset(0, 1'b0);
      board_disturb($realtime, "rx0_rst_n asserted");
      #(6.3 + 0.8 * real'(t % 4));
      set_rx_reset(0, 1'b1);
      board_disturb($realtime, "rx0_rst_n released");
      #(24.0 + 0.8 * real'(t % 3));
    end
    register_expect(1, 16'h0001, 64'h10, 64'd0, "LINK_STATUS aligned of port 0 with no four good training flits in a row");
    register_expect(1, 16'h0004, 64'hFFFF_FFFF, errors_before,
                   "CRC_ERRORS of port 0 with no four good training flits in a row");
    sib_train_damage[0] = 1'b0;
    wait_link(0, 900.0, "the damaged training flits of link 0");
  endtask

  task automatic run_reset_ring();
    real phases [2] = '{0.300, 2.100};
    bit [63:0] value;
    bit [7:0] status;
    int id;
    bring_up();
    ring_access_across_reset();
    setup_maps();
    set_head_timeout(900);
    start_traffic();
    wait_links(700.0, "reset");
    foreach (phases[i]) begin
      // frames in flight when the reset falls
      for (int k = 0; k < 4; k++) void'(ring_post(k, 0, 16'h0001, 64'd0, 0.0));
      #(100.0);
      @(posedge ring_clk);
      #(phases[i]);
      ring_rst_n = 1'b0;
      ring_lose_all();
      ring_quiet = 4;
      ring_queue.delete();
      #(9.0);
      ring_rst_n = 1'b1;
      // the first frame after the release, then ordinary ones
      id = ring_post(0, 0, 16'h0201, 64'd0, 0.0);
      ring_tolerant[id] = 1'b1;
      register_check(0, 16'h0200, 64'hFFFF, 64'(head_timeout_value), "HEAD_TIMEOUT after a ring reset");
      ring_wait(id, status, value);
      $display("note %0.3f ns: frame in the first ring cycle after the reset came back with status %0d", $realtime,
               status);
      ring_settle();
    end
    map_expect(0, 1);
    register_check(0, 16'h0103, 64'hFFFF_FFFF_FFFF_FFFF, default_value[3], "DEFAULT_MAP of profile 3");
    // every node answers once the ring is back
    for (int p = 0; p < 4; p++)
      register_check(1 + p, 16'h0000, 64'h1, 64'h1, $sformatf("LINK_CONTROL of port %0d after the ring resets", p));
    ring_settle();
    ring_reset_edges();
    drain(500.0);
    counter_checks();
    flit_counter_checks();
    ring_core_cases();
  endtask

  // Ring resets against one frame, with the edges of the interface manual's table counted from the edge at
  // which node 0 samples byte 0 of the frame. The pin changes 0.3 ns after an edge, so the next edge is the
  // first to sample the new level. Writes go to unused default map words at node 0 and to LINK_CONTROL at the
  // ports, and are read back together at the end.
  typedef struct {
    int node;
    int address;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit effect;
    bit either;
    int write_id;
    string what;
  } ring_write_check_t;

  ring_write_check_t ring_write_checks [$];

  function automatic int ring_edge_write(int node, int profile, string what, bit effect, int not_before_edges,
                                         real edge_zero);
    ring_write_check_t check;
    check.node = node;
    check.address = (node == 0) ? (16'h0100 | profile) : 16'h0000;
    check.old_value = (node == 0) ? default_value[profile] : 64'd1;
    check.new_value = (node == 0) ? {random32(), random32()} : 64'd0;
    check.effect = effect;
    check.either = 1'b0;
    check.write_id = (node == 0) ? map_write_issue(1, profile, check.new_value) : -1;
    check.what = what;
    ring_write_checks.push_back(check);
    return ring_post(node, 1, check.address, check.new_value, edge_zero + 4.0 * real'(not_before_edges) - 0.1);
  endfunction

  task automatic ring_reset_pin(logic value);
    @(posedge ring_clk);
    #(0.3);
    ring_rst_n = value;
    if (!value) begin
      ring_lose_all();
      ring_quiet = 4;
      ring_queue.delete();
    end
  endtask

  // released at edge r (before byte 0): r from -1 up drops the frame at node 0, -5 to -2 puts byte 0 at one
  // of node 0's first four edges out of reset, where a read of node 0 returns status 3 with zero data and is
  // not made and every other frame is served, and -6 or earlier serves the frame
  task automatic ring_release_case(int r, int node, bit write, int profile);
    real edge_zero;
    int id;
    bit [7:0] status;
    bit [63:0] value;
    bit dropped = r >= -1;
    bit refused = !dropped && r >= -5 && node == 0 && !write;
    string what;
    if (write) what = $sformatf("write of node %0d, ring reset released at edge %0d", node, r);
    else what = $sformatf("read of node %0d, ring reset released at edge %0d", node, r);
    ring_settle();
    ring_reset_pin(1'b0);
    repeat (4) @(posedge ring_clk);
    #(0.3);
    ring_rst_n = 1'b1;
    // the edge after this one is the first to sample the release
    edge_zero = $realtime - 0.3 + 4.0 * real'(1 - r);
    if (write) id = ring_edge_write(node, profile, what, !dropped, -1, edge_zero);
    else id = ring_post(node, 0, (node == 0) ? 16'h0200 : 16'h0000, 64'd0, edge_zero - 4.1);
    if (dropped) ring_expect_lost[id] = 1'b1;
    ring_wait(id, status, value);
    if (status == 8'hFF) $display("note %0.3f ns: %s: lost", $realtime, what);
    else $display("note %0.3f ns: %s: status %0d, data %h", $realtime, what, status, value);
    if (dropped && status != 8'hFF) board_error($sformatf("%s came back with status %0d, expected to be dropped whole", what, status));
    if (!dropped && refused && (status != 8'd3 || value != 64'd0))
      board_error($sformatf("%s returned status %0d with data %h, expected status 3 with zero data", what, status, value));
    if (!dropped && !refused && status != 8'd1) board_error($sformatf("%s returned status %0d, expected 1", what, status));
    if (!dropped && !refused && !write && status == 8'd1 &&
        value != ((node == 0) ? 64'(head_timeout_value) : 64'd1))
      board_error($sformatf("%s returned %h", what, value));
  endtask

  // asserted at edge a, while the frame for node n is on the ring: no byte of it leaves on ring_out_*, a
  // write takes effect when a is 16n + 11 or later and not when a is 16n + 9 or earlier, and at 16n + 10 either
  // outcome is allowed
  task automatic ring_assert_case(int node, int a, int profile);
    real edge_zero;
    int id;
    string what = $sformatf("write of node %0d, ring reset asserted at edge %0d", node, a);
    ring_settle();
    @(posedge ring_clk);
    edge_zero = $realtime + 8.0;
    id = ring_edge_write(node, profile, what, a >= 16 * node + 11, -1, edge_zero);
    ring_write_checks[$].either = (a == 16 * node + 10);
    #(edge_zero + 4.0 * real'(a - 1) - 1.0 - $realtime);
    ring_reset_pin(1'b0);
    repeat (4) @(posedge ring_clk);
    #(0.3);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic ring_reset_edges();
    bit [63:0] value;
    int ids [$];
    ring_release_case(-1, 0, 1'b0, 0);
    ring_release_case(-2, 0, 1'b0, 0);
    ring_release_case(-6, 0, 1'b0, 0);
    ring_release_case(-2, 0, 1'b1, 250);
    ring_release_case(-2, 3, 1'b0, 0);
    // the first four edges of a frame at its node, for each port's node; every port node is read back, which
    // is also the late answer check after the ring resets above
    for (int j = 0; j < 4; j++) ring_assert_case(j + 1, 16 * (j + 1) + j, 0);
    ring_assert_case(0, 9, 252);
    ring_assert_case(0, 10, 253);
    ring_assert_case(0, 11, 254);
    ring_settle();
    foreach (ring_write_checks[i]) ids.push_back(ring_post(ring_write_checks[i].node, 0, ring_write_checks[i].address,
                                                          64'd0, 0.0));
    foreach (ring_write_checks[i]) begin
      bit [7:0] status;
      ring_wait(ids[i], status, value);
      if (status != 8'd1) board_error($sformatf("read-back after the %s returned status %0d", ring_write_checks[i].what,
                                                status));
      if (ring_write_checks[i].either && value != ring_write_checks[i].new_value && value != ring_write_checks[i].old_value)
        board_error($sformatf("%s left neither the old nor the new word (reads %h)", ring_write_checks[i].what, value));
      else if (ring_write_checks[i].either)
        ;
      else if (ring_write_checks[i].effect && value != ring_write_checks[i].new_value)
        board_error($sformatf("%s did not take effect (reads %h)", ring_write_checks[i].what, value));
      else if (!ring_write_checks[i].effect && value != ring_write_checks[i].old_value)
        board_error($sformatf("%s took effect (reads %h)", ring_write_checks[i].what, value));
      if (ring_write_checks[i].write_id >= 0) map_write_resolve(ring_write_checks[i].write_id, value);
      if (ring_write_checks[i].node != 0 && value != 64'd1) register_write(ring_write_checks[i].node, 16'h0000, 64'd1);
    end
    ring_write_checks.delete();
    ring_settle();
  endtask

  // a mask write waits for the end of map initialization at bring-up, and a ring reset falls while the core
  // side still holds it; the held access completes without an answer and the next one starts after it, so a
  // read returns its register's value and a write takes effect, whether its frame returns status 1 or 3
  task automatic ring_access_across_reset();
    bit [63:0] word = 64'h0F0F_00FF_F0F0_FF00;
    bit [7:0] status;
    bit [63:0] value;
    int write_id;
    int id;
    int ids [3];
    write_id = map_write_issue(0, 9, word);
    id = ring_post(0, 1, 16'h0009, word, 0.0);
    // the write has crossed into the core domain once its tenth byte has arrived
    #(75.0);
    @(posedge ring_clk);
    #(0.3);
    if (init_edges_left < 60) board_error("map initialization ended before the ring reset of the held-access case");
    ring_rst_n = 1'b0;
    ring_lose_all();
    ring_quiet = 4;
    ring_queue.delete();
    #(9.0);
    ring_rst_n = 1'b1;
    ids[0] = ring_post(0, 1, 16'h0200, 64'd950, $realtime + 20.0);
    ids[1] = ring_post(0, 0, 16'h01FE, 64'd0, 0.0);
    ids[2] = ring_post(0, 0, 16'h0200, 64'd0, 0.0);
    foreach (ids[i]) begin
      ring_wait(ids[i], status, value);
      $display("note %0.3f ns: frame %0d after the ring reset with a map access held returned status %0d, data %h",
               $realtime, i, status, value);
      if (status != 8'd1 && status != 8'd3)
        board_error($sformatf("frame %0d after the ring reset with a map access held returned status %0d", i, status));
      // the access behind the held one is made even when its frame returns status 3
      if (i == 0) head_timeout_value = 950;
      if (status == 8'd1 && i == 1 && value != 64'd0)
        board_error($sformatf("DEFAULT_MAP of profile 254 reads %h after a ring reset with a map access held", value));
      if (status == 8'd1 && i == 2 && value[15:0] != 16'(head_timeout_value) && value[15:0] != 16'd950)
        board_error($sformatf("HEAD_TIMEOUT reads %h after a ring reset with a map access held", value));
    end
    ring_settle();
    register_check(0, 16'h0200, 64'hFFFF, 64'(head_timeout_value), "HEAD_TIMEOUT after a ring reset with a map access held");
    register_read(0, 16'h0009, value);
    if (value != word && value != 64'hFFFF_FFFF_FFFF_FFFF)
      board_error($sformatf("MASK_MAP of profile 9 reads %h after its write was held across a ring reset", value));
    map_write_resolve(write_id, value);
    ring_settle();
  endtask

  task automatic run_lane_errors();
    int kinds [4] = '{1, 2, 3, 4};
    int ports [4] = '{1, 2, 3, 0};
    longint sent_snapshot [4];
    bit [63:0] value;
    bring_up();
    set_head_timeout(250);
    sib_timeout_ticks = 250;
    sib_fill_min = 20;
    sib_fill_max = 40;
    start_traffic();
    wait_links(700.0, "reset");
    #(100.0);
    foreach (kinds[i]) begin
      sib_inject[ports[i]] = kinds[i];
      while (sib_inject[ports[i]] != 0) #(5.0);
      // port 0 then finds its flit boundary at the other bit-time parity
      if (kinds[i] == 4) sib_slip[ports[i]] = 1'b1;
      #(120.0);
    end
    wait_links(900.0, "alignment loss");
    #(100.0);
    for (int p = 1; p < 4; p++) begin
      register_check(1 + p, 16'h0004, 64'hFFFF_FFFF, 64'(sib_crc_injected[p]), $sformatf("CRC_ERRORS of port %0d", p));
      register_check(1 + p, 16'h0007, 64'hFFFF_FFFF, 64'(sib_discard_expected[p]),
                     $sformatf("FLITS_DISCARDED of port %0d", p));
    end
    register_check(1, 16'h0004, 64'hFFFF_FFFF, 64'd4, "CRC_ERRORS of port 0");
    register_check(1, 16'h0005, 64'hFFFF_FFFF, 64'd1, "RETRAINS of port 0");
    drain(900.0);
    ring_settle();
    // credit comes back in full once the lost flits are counted
    for (int p = 0; p < 4; p++) sent_snapshot[p] = sibling.sent_total[p];
    #(40.0);
    for (int p = 0; p < 4; p++)
      if (sibling.heard_total[p] < sent_snapshot[p])
        board_error($sformatf("port %0d: the design has finished %0d of the %0d flits sent 40 ns ago", p,
                              sibling.heard_total[p], sent_snapshot[p]));
    if (out_errors < 4) board_error($sformatf("only %0d vectors left with out_err after four lane errors", out_errors));
  endtask

  task automatic run_outage();
    int delivered_before;
    real since;
    bring_up();
    set_head_timeout(250);
    sib_timeout_ticks = 250;
    start_traffic();
    wait_links(700.0, "reset");
    #(100.0);
    sib_outage[2] = 1'b1;
    delivered_before = ours_delivered;
    // with no forwarded clock the receive side loses alignment within 32 core cycles
    #(200.0);
    register_check(3, 16'h0001, 64'h3, 64'd0, "LINK_STATUS state of port 2 during the outage");
    register_check(0, 16'h0201, 64'h4_0000_0000, 64'd0, "dn_ready of port 2 in WINDOW_STATUS during the outage");
    #(1500.0);
    if (ours_delivered - delivered_before < 300)
      board_error($sformatf("only %0d vectors crossed the other ports during the outage",
                            ours_delivered - delivered_before));
    sib_outage[2] = 1'b0;
    wait_links(900.0, "outage");
    // a shorter outage of port 0; the sibling then damages one of its OPEN training flits, which neither side
    // counts, and the design's finished count must equal the sibling's sent count when the sibling retrains
    sib_outage[0] = 1'b1;
    #(100.0);
    register_check(1, 16'h0001, 64'h3, 64'd0, "LINK_STATUS state of port 0 during the outage");
    register_check(0, 16'h0201, 64'h1_0000_0000, 64'd0, "dn_ready of port 0 in WINDOW_STATUS during the outage");
    ring_settle();
    sib_open_damage[0] = 1'b1;
    sib_outage[0] = 1'b0;
    wait_links(900.0, "outage of port 0");
    #(200.0);
    sib_traffic = 1'b0;
    #(150.0);
    sib_finish_check[0] = 1'b1;
    sib_retrain[0] = 1'b1;
    #(20.0);
    wait_links(900.0, "the sibling's retrain of link 0");
    sib_traffic = 1'b1;
    // the link enable setting holds port 1 in TRAIN
    register_write(2, 16'h0000, 64'd0);
    #(200.0);
    if (sibling.link_state[1] == LINK_READY) board_error("port 1 stayed READY with its link enable cleared");
    register_write(2, 16'h0000, 64'd1);
    wait_links(900.0, "link enable");
    // the sibling retrains link 3 on its own, and the design's link must leave READY on its TRAIN flits; then
    // the sibling stays in SYNC until the design's link is in OPEN and retrains again, and the design's link
    // must leave OPEN, which is no retrain
    sib_retrain[3] = 1'b1;
    sib_retrain_at_open[3] = 1'b1;
    #(20.0);
    wait_links(900.0, "the sibling's retrain of link 3");
    register_check(4, 16'h0005, 64'hFFFF_FFFF, 64'd1, "RETRAINS of port 3 after the sibling retrained it");
    if (sib_retrain_at_open[3]) begin
      board_error("the design's link 3 never showed OPEN after the sibling's retrain");
      sib_retrain_at_open[3] = 1'b0;
    end
    alignment_stop_case(0);
    alignment_stop_case(2);
    since = $realtime;
    #(200.0);
    recovery_check(since);
    drain(900.0);
    steering_check();
  endtask

  // With every slot and credit back, isolated vectors tie on free slots, so each goes to the port after the
  // last one chosen; a port whose count lost slots would be passed over
  task automatic steering_check();
    int ports [$];
    string order = "";
    ingress_mode = 2;
    for (int k = 0; k < 6; k++) begin
      int delivered = ours_delivered;
      longint start = core_cycle;
      single_request = 1'b1;
      while (single_request && core_cycle < start + 400) @(posedge core_clk);
      while (ours_delivered == delivered && core_cycle < start + 400) @(posedge core_clk);
      if (ours_delivered == delivered) begin
        board_error("an isolated vector was not delivered within 400 cycles");
        single_request = 1'b0;
        break;
      end
      ports.push_back(ours_last_port);
      order = {order, $sformatf(" %0d", ours_last_port)};
      while (core_cycle < start + 90) @(posedge core_clk);
    end
    for (int k = 1; k < ports.size(); k++)
      if (ports[k] != (ports[k-1] + 1) % 4) begin
        board_error($sformatf("isolated vectors went to ports%s, not in turn", order));
        break;
      end
    ingress_mode = 0;
  endtask

  task automatic run_idle_gap();
    int errors_before;
    real start;
    bring_up();
    set_head_timeout(200);
    sib_timeout_ticks = 250;
    sib_fill_min = 4;
    sib_fill_max = 16;
    sib_gap_ticks = 3;
    fill_min = 8;
    fill_max = 24;
    valid_percent = 40;
    start_traffic();
    wait_links(700.0, "reset");
    #(150.0);
    // first gap with every link up
    ingress_mode = 0;
    sib_traffic = 1'b0;
    #(60.0);
    errors_before = out_errors;
    #(350.0);
    if (out_errors != errors_before) board_error("a vector timed out during an idle gap");
    // second gap with the head past 128 and port 3 out of READY
    start_traffic();
    while ((sibling.next_sequence & 255) < 150) #(5.0);
    ingress_mode = 0;
    sib_traffic = 1'b0;
    #(80.0);
    register_write(4, 16'h0000, 64'd0);
    errors_before = out_errors;
    #(400.0);
    if (out_errors != errors_before)
      board_error($sformatf("a vector timed out during an idle gap with port 3 out of READY (head %0d)",
                            sibling.next_sequence & 255));
    register_write(4, 16'h0000, 64'd1);
    wait_links(900.0, "link enable");
    // third gap with port 0 held in OPEN, where no flit of the sibling makes its reports valid
    sib_hold_sync[0] = 1'b1;
    sib_retrain[0] = 1'b1;
    start = $realtime;
    while (!(sibling.link_state[0] == LINK_SYNC && sibling.peer_state[0] == LINK_OPEN) && $realtime - start < 400.0)
      #(1.0);
    if ($realtime - start >= 400.0) board_error("the design's link 0 did not reach OPEN while the sibling held SYNC");
    errors_before = out_errors;
    #(400.0);
    if (out_errors != errors_before)
      board_error($sformatf("a vector timed out during an idle gap with port 0 held in OPEN (head %0d)",
                            sibling.next_sequence & 255));
    sib_hold_sync[0] = 1'b0;
    wait_links(900.0, "the sibling's hold in SYNC");
    // a real loss still times out
    start_traffic();
    errors_before = out_errors;
    sib_inject[0] = 3;
    while (sib_inject[0] != 0) #(5.0);
    #(400.0);
    if (out_errors == errors_before) board_error("a lost vector did not time out");
    drain(600.0);
  endtask

  // out_ready is held low until the sibling's window is full. The vector waiting at out_* was read from its entry
  // into the skid buffer, which released that entry, so the sibling may send the next lap's vector for it: its
  // beats must pass the epoch check and the vector must leave intact once the head reaches it
  task automatic next_lap_case();
    int held = -1;
    real start = $realtime;
    while (out_valid !== 1'b1 && $realtime - start < 50.0) @(posedge core_clk);
    if (out_valid !== 1'b1) board_error("no vector waits at out_* while out_ready is held low");
    foreach (sib_queue[i])
      if (held < 0 && sib_queue[i].epoch == sib_epoch) held = sib_queue[i].index;
    if (held < 0) begin
      board_error("the scoreboard holds no sibling vector for the one waiting at out_*");
      return;
    end
    sib_send_until = held + 128;
    start = $realtime;
    while (sibling.next_sequence <= held + 128 && $realtime - start < 100.0) #(1.0);
    if (sibling.next_sequence <= held + 128)
      board_error($sformatf("the sibling did not send sequence %0d, the next lap of the vector at out_*",
                            (held + 128) & 255));
    else $display("note %0.3f ns: sibling sequence %0d sent while sequence %0d waits at out_*", $realtime,
                  (held + 128) & 255, held & 255);
    sib_send_until = -1;
    // its flits land while the held vector still waits
    #(60.0);
    if (out_valid !== 1'b1) board_error("the vector at out_* left while out_ready was low");
  endtask

  task automatic run_backpressure();
    real start;
    int peak = 0;
    sib_shape_percent = 15;
    bring_up();
    set_head_timeout(900);
    start_traffic();
    wait_links(700.0, "reset");
    // full window, straddling sequence 0, with port 1 taken out of READY
    while ((sibling.head & 255) < 190) #(5.0);
    sib_pause_release = 1'b1;
    start = $realtime;
    // flits on link 0 that fail their crc carry a release count ahead of the sibling's; the design must not use it
    while (accepted_in_epoch - sibling.head < 100 && $realtime - start < 500.0) #(2.0);
    sib_release_damage[0] = 8;
    while (accepted_in_epoch - sibling.head < 128 && $realtime - start < 500.0) #(2.0);
    #(100.0);
    if (accepted_in_epoch - sibling.head != 128)
      board_error($sformatf("the window stopped at %0d outstanding vectors", accepted_in_epoch - sibling.head));
    register_write(2, 16'h0000, 64'd0);
    #(150.0);
    sib_pause_release = 1'b0;
    register_write(2, 16'h0000, 64'd1);
    wait_links(900.0, "link enable");
    // egress back-pressure: random, then held low until the sibling's window is full
    ready_percent = 35;
    #(300.0);
    ready_hold_low = 1'b1;
    start = $realtime;
    while (((sibling.next_sequence - int'(sibling.peer_released)) & 255) != 128 && $realtime - start < 600.0) #(2.0);
    if (((sibling.next_sequence - int'(sibling.peer_released)) & 255) != 128)
      board_error("the sibling's window did not fill while out_ready was low");
    #(50.0);
    ready_hold_low = 1'b0;
    ready_percent = 100;
    #(100.0);
    stall_case();
    full_transmit_buffer();
    restart_under_backpressure();
    drain(700.0);
  endtask

  task automatic wait_out_valid(real limit_ns, string why);
    real start = $realtime;
    while (out_valid !== 1'b1 && $realtime - start < limit_ns) @(posedge core_clk);
    if (out_valid !== 1'b1) board_error($sformatf("no vector waits at out_* in %s", why));
  endtask

  // vectors wait between the read and the pins while later entries complete, so that the stations write both
  // banks and the bitmap macro, and the ring writes the default map of a profile that no vector carries; every
  // waiting vector must still leave with its own containers and bitmap
  task automatic stall_case();
    int sent_before;
    int unused_profile = 200;
    real start;
    map_write(1, unused_profile, 64'hA5A5_0F0F_3C3C_5A5A, 1'b0, 0.0);
    ready_hold_low = 1'b1;
    wait_out_valid(300.0, "the egress stall");
    #(30.0);
    sent_before = sibling.next_sequence;
    start = $realtime;
    while (sibling.next_sequence < sent_before + 8 && $realtime - start < 300.0) #(2.0);
    if (sibling.next_sequence < sent_before + 8)
      board_error($sformatf("the sibling sent %0d vectors during the egress stall, expected 8",
                            sibling.next_sequence - sent_before));
    // their flits reach the stations while the read vectors wait
    #(100.0);
    map_write(1, unused_profile, 64'h0123_4567_89AB_CDEF, 1'b0, 0.0);
    #(30.0);
    $display("note %0.3f ns: out_* held while %0d later vectors arrived and the default map was written", $realtime,
             sibling.next_sequence - sent_before);
    if (out_valid !== 1'b1) board_error("no vector waits at out_* in the egress stall");
    ready_hold_low = 1'b0;
    #(100.0);
  endtask

  // the sibling is reset while vectors that the design has read wait at its egress, and the design restarts
  // its window; out_valid must not fall without a handshake, and every vector that the design had released
  // by its count must leave or be counted as lost
  task automatic restart_under_backpressure();
    int out_before;
    int missing_before = read_missing;
    int left_before = read_left_after_restart;
    int errors_before = out_errors_since_reset;
    bit [63:0] value;
    ready_hold_low = 1'b1;
    wait_out_valid(300.0, "the back-pressure before the sibling's reset");
    #(60.0);
    $display("note %0.3f ns: the sibling is reset with a vector waiting at out_*", $realtime);
    out_before = out_total;
    sib_core_reset_when = 1;
    #(400.0);
    ready_hold_low = 1'b0;
    wait_links(900.0, "the sibling's reset under back-pressure");
    #(200.0);
    $display("note %0.3f ns: %0d of them left after the window restart, %0d did not", $realtime,
             read_left_after_restart - left_before, read_missing - missing_before);
    if (out_total == out_before) board_error("no vector left after the sibling's reset under back-pressure");
    if (read_missing > missing_before) begin
      register_read(0, 16'h0204, value);
      if (value[31:0] - 32'(errors_before) == 32'(read_missing - missing_before))
        read_counted_lost += read_missing - missing_before;
    end
    ring_settle();
  endtask

  // one vector of the given flit count, offered alone; returns whether it was accepted within the limit
  task automatic offer_flits(int flits, int limit_cycles, output bit taken);
    int accepted_before = accepted_run;
    int waited = 0;
    offer_containers = (flits == 1) ? 4 : 4 + 6 * (flits - 1);
    ingress_mode = 2;
    offer_held = 1'b0;
    single_request = 1'b1;
    while (single_request && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    single_request = 1'b0;
    repeat (2) @(posedge core_clk);
    taken = accepted_run != accepted_before;
    offer_containers = -1;
  endtask

  // Port 0 alone takes vectors. The sibling stops reading its receive buffer at a chosen count of vector flits,
  // so that port 0 runs out of credit once the buffer holds its 32 flits, and the vectors offered then take
  // every flit slot of port 0: its transmit buffer is full, with its write pointer at entry 24. Vectors then
  // flow again and must arrive intact. The first round finds how many flits the transmit side has read beyond
  // those framed at the sibling, from the free slots at which port 0 stops taking one-flit vectors (10).
  task automatic full_transmit_buffer();
    int ahead = 0;
    for (int p = 1; p < 4; p++) register_write(1 + p, 16'h0000, 64'd0);
    for (int round = 0; round < 2; round++) begin
      int sent_clean;
      int target;
      int charged = 0;
      int free_slots;
      real start;
      bit taken;
      ingress_mode = 0;
      start = $realtime;
      while ((ours_open_count() != 0 || sibling.receive_buffer[0].size() != 0) && $realtime - start < 1000.0) #(10.0);
      #(50.0);
      // every flit of port 0 has left, so all its slots are free
      sent_clean = sib_flits_framed[0];
      target = sent_clean + 4 + ((24 - ahead - (sent_clean + 4)) & 31);
      sib_pause_at[0] = target - (sib_flits_framed[0] - sib_flits_received[0]);
      // port 0 kept at 11 free slots or more until the credit runs out
      start = $realtime;
      while ($realtime - start < 1500.0) begin
        free_slots = 32 - (charged - (sib_flits_framed[0] - sent_clean));
        if (sib_pause_drain[0] && sibling.receive_buffer[0].size() == 32 && sib_flits_framed[0] == target + 32 &&
            $realtime - sib_last_framed[0] > 30.0)
          break;
        if (free_slots >= 12) begin
          int flits = (free_slots - 11 > 11) ? 11 : free_slots - 11;
          offer_flits(flits, 400, taken);
          if (taken) charged += flits;
        end else #(2.0);
      end
      if (sibling.receive_buffer[0].size() != 32 || sib_flits_framed[0] != target + 32) begin
        board_error($sformatf("port 0 stopped with %0d flits in the sibling's buffer of 32 (%0d vector flits sent, expected %0d)",
                              sibling.receive_buffer[0].size(), sib_flits_framed[0] - sent_clean, target + 32 - sent_clean));
        break;
      end
      free_slots = 32 - (charged - (sib_flits_framed[0] - sent_clean)) + ahead;
      if (round == 0) begin
        int taken_count = 0;
        do begin
          offer_flits(1, 40, taken);
          if (taken) taken_count++;
        end while (taken && taken_count < 40);
        ahead = 10 + taken_count - free_slots;
        $display("note %0.3f ns: port 0 took %0d one-flit vectors from %0d free slots by the count; %0d flits read ahead",
                 $realtime, taken_count, free_slots, ahead);
        if (ahead < 0 || ahead > 4) board_error($sformatf("port 0 had %0d free slots more than its flits show", ahead));
      end else begin
        while (free_slots >= 11) begin
          int flits = (free_slots >= 22 || free_slots == 11) ? 11 : free_slots - 11;
          offer_flits(flits, 40, taken);
          if (!taken) begin
            board_error($sformatf("port 0 did not take a vector of %0d flits with %0d free slots", flits, free_slots));
            break;
          end
          free_slots -= flits;
        end
        if (free_slots != 0) board_error($sformatf("port 0 left with %0d free flit slots, not 0", free_slots));
        #(150.0);
      end
      sib_pause_drain[0] = 1'b0;
    end
    ingress_mode = 1;
    #(200.0);
    for (int p = 1; p < 4; p++) register_write(1 + p, 16'h0000, 64'd1);
    wait_links(900.0, "link enable");
    #(100.0);
  endtask

  task automatic run_ring_collide();
    bit [63:0] words [4];
    profile_count = 4;
    sib_profile_count = 4;
    sib_shape_percent = 15;
    bring_up();
    set_head_timeout(900);
    start_traffic();
    wait_links(700.0, "reset");
    #(100.0);
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 4; i++) words[i] = {random32(), random32()} | 64'h0000_FFFF_0000_0000;
      if (round == 1) ready_hold_low = 1'b1;
      fork
        map_write(0, 0, words[0], 1'b0, 0.0);
        map_write(1, 0, words[1] & 64'h0F0F_F0F0_0F0F_F0F0, 1'b0, 0.0);
        map_write(0, 1, words[2], 1'b0, 0.0);
        map_write(1, 1, words[3] & 64'hF0F0_0F0F_F0F0_0F0F, 1'b0, 0.0);
        map_expect(0, 2);
        map_expect(1, 2);
        begin
          #(150.0);
          ready_hold_low = 1'b0;
        end
      join
    end
    map_expect(0, 0);
    map_expect(1, 1);
    back_to_back();
    drain(500.0);
  endtask

  // a read and two writes to each port's node back to back, so that each write starts before the frame
  // ahead of it has left the node; every access is done in time
  task automatic back_to_back();
    int ids [12];
    for (int n = 0; n < 12; n++)
      ids[n] = ring_post(1 + n / 3, (n % 3 == 0) ? 0 : 1, 16'h0000, 64'd1, 0.0);
    foreach (ids[n]) begin
      bit [7:0] status;
      bit [63:0] back;
      ring_wait(ids[n], status, back);
      if (status != 8'd1)
        board_error($sformatf("frame %0d of three back to back to node %0d returned status %0d", n % 3 + 1,
                              1 + n / 3, status));
      else if (n % 3 == 0 && back != 64'd1)
        board_error($sformatf("LINK_CONTROL of node %0d reads %h back to back", 1 + n / 3, back));
    end
  endtask

  `include "temari_tb_reset_cases.svh"
  `include "temari_tb_rate_cases.svh"

  initial begin
    #(0.001);
    case (test_name)
      "workload": watchdog_ns = 4500.0;
      "reset_core": watchdog_ns = 25000.0;
      "reset_ring": watchdog_ns = 30000.0;
      "reset_tx": watchdog_ns = 12000.0;
      "reset_rx": watchdog_ns = 11000.0;
      "backpressure": watchdog_ns = 13000.0;
      "outage": watchdog_ns = 12000.0;
      "ring_core_reset": watchdog_ns = 16000.0;
      "credit_rx_reset": watchdog_ns = 9000.0;
      "counters_core_reset": watchdog_ns = 14000.0;
      "counters_idle_clocks": watchdog_ns = 5000.0;
      "counters_tx_reset": watchdog_ns = 6000.0;
      "alignment_stop": watchdog_ns = 6000.0;
      "lowfill": watchdog_ns = 6500.0;
      "port_rate": watchdog_ns = 13000.0;
      default: watchdog_ns = 5000.0;
    endcase
    sib_fill_min = 32;
    sib_fill_max = 32;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "lowfill": run_lowfill();
      "port_rate": run_port_rate();
      "reset_core": run_reset_core();
      "reset_tx": run_reset_tx();
      "reset_rx": run_reset_rx();
      "reset_ring": run_reset_ring();
      "lane_errors": run_lane_errors();
      "outage": run_outage();
      "idle_gap": run_idle_gap();
      "backpressure": run_backpressure();
      "ring_collide": run_ring_collide();
      "ring_core_reset": run_ring_core_reset();
      "credit_rx_reset": run_credit_rx_reset();
      "counters_core_reset": run_counters_core_reset();
      "counters_idle_clocks": run_counters_idle_clocks();
      "counters_tx_reset": run_counters_tx_reset();
      "alignment_stop": run_alignment_stop();
      default: board_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
