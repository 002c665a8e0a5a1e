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

  initial begin
    #(0.100);
    forever #(TX_PERIOD / 2.0) tx_clk = ~tx_clk;
  end

  initial begin
    #(0.300);
    forever #(TX_PERIOD / 2.0) tx_clk90 = ~tx_clk90;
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
  bit offer_held = 1'b0;
  bit single_request = 1'b0;
  longint core_cycle = 0;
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
    end else masked = random_bitmap(mask, fill);
    extra = random_bitmap(~mask, random_range(0, extra_bits));
    in_data <= random_data();
    in_bitmap <= masked | extra;
    in_profile <= profile;
  endfunction

  always @(posedge core_clk) begin
    bit accepted;
    core_cycle++;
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

  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1) begin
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
    id = ring_post(9, 1, 16'h0001, 64'h0123_4567_89AB_CDEF, 0.0);
    ring_wait(id, status, value);
    if (value != 64'h0123_4567_89AB_CDEF) board_error("frame for node 9 came back changed");
  endtask

  task automatic final_checks();
    mask_switch_check();
    if (sib_restarts != core_resets)
      board_error($sformatf("the sibling restarted %0d times for %0d core resets", sib_restarts, core_resets));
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
    register_check(0, 16'h0202, 64'hFFFF_FFFF, 64'(accepted_in_epoch), "VECTORS_IN");
    register_check(0, 16'h0203, 64'hFFFF_FFFF, 64'(out_in_epoch), "VECTORS_OUT");
    register_check(0, 16'h0204, 64'hFFFF_FFFF, 64'(out_errors_in_epoch), "VECTORS_LOST");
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

  task automatic set_head_timeout(int value);
    if (value < head_timeout_value) head_timeout_ns = real'(value) * core_period;
    register_write(0, 16'h0200, 64'(value));
    head_timeout_value = value;
    head_timeout_ns = real'(value) * core_period;
  endtask

  task automatic core_reset(real phase);
    real release_time;
    int id_mask;
    int id_timeout;
    // a transfer is pending when the reset falls
    do @(posedge core_clk); while (!(in_valid === 1'b1 && in_ready === 1'b1));
    #(phase);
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
    if (util_all_flits == 0) board_error("no flit slots were counted for the link use");
    else $display("FIGURE link_util_pct %0.2f", 100.0 * real'(util_vector_flits) / real'(util_all_flits));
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
    drain(400.0);
  endtask

  task automatic run_reset_core();
    real phases [3] = '{0.010, 0.350, 0.700};
    bit [63:0] value;
    bring_up();
    setup_maps();
    start_traffic();
    wait_links(700.0, "reset");
    #(150.0);
    foreach (phases[i]) begin
      core_reset(phases[i] < core_period ? phases[i] : core_period - 0.009);
      wait_links(900.0, "core reset");
      while (init_edges_left > 0) @(posedge core_clk);
      #(150.0);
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
  endtask

  task automatic run_reset_tx();
    real phases [3] = '{0.010, 0.210, 0.390};
    real since;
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
      #(300.0);
    end
    since = $realtime - 250.0;
    recovery_check(since);
    drain(900.0);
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
    recovery_check($realtime - 250.0);
    drain(900.0);
  endtask

  task automatic run_reset_ring();
    real phases [2] = '{0.300, 2.100};
    bit [63:0] value;
    bit [7:0] status;
    int id;
    bring_up();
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
    register_check(1, 16'h0000, 64'h1, 64'h1, "LINK_CONTROL of port 0");
    drain(500.0);
    counter_checks();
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
    // the link enable setting holds port 1 in TRAIN
    register_write(2, 16'h0000, 64'd0);
    #(200.0);
    if (sibling.link_state[1] == LINK_READY) board_error("port 1 stayed READY with its link enable cleared");
    register_write(2, 16'h0000, 64'd1);
    wait_links(900.0, "link enable");
    since = $realtime;
    #(200.0);
    recovery_check(since);
    drain(900.0);
  endtask

  task automatic run_idle_gap();
    int errors_before;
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
    // a real loss still times out
    start_traffic();
    errors_before = out_errors;
    sib_inject[0] = 3;
    while (sib_inject[0] != 0) #(5.0);
    #(400.0);
    if (out_errors == errors_before) board_error("a lost vector did not time out");
    drain(600.0);
  endtask

  task automatic run_backpressure();
    real start;
    int peak = 0;
    bring_up();
    set_head_timeout(900);
    start_traffic();
    wait_links(700.0, "reset");
    // full window, straddling sequence 0, with port 1 taken out of READY
    while ((sibling.head & 255) < 190) #(5.0);
    sib_pause_release = 1'b1;
    start = $realtime;
    while (accepted_in_epoch - sibling.head < 128 && $realtime - start < 500.0) #(2.0);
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
    // the sibling stops reading its receive buffer, so the credit runs out
    #(100.0);
    sib_pause_drain[0] = 1'b1;
    #(200.0);
    if (sibling.receive_buffer[0].size() < 24)
      board_error($sformatf("port 0 stopped at %0d flits in the sibling's buffer", sibling.receive_buffer[0].size()));
    sib_pause_drain[0] = 1'b0;
    #(100.0);
    drain(700.0);
  endtask

  task automatic run_ring_collide();
    bit [63:0] words [4];
    profile_count = 4;
    sib_profile_count = 4;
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
    drain(500.0);
  endtask

  initial begin
    #(0.001);
    case (test_name)
      "workload": watchdog_ns = 4500.0;
      "reset_core": watchdog_ns = 5500.0;
      "outage": watchdog_ns = 6500.0;
      default: watchdog_ns = 5000.0;
    endcase
    sib_fill_min = 32;
    sib_fill_max = 32;
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "lowfill": run_lowfill();
      "reset_core": run_reset_core();
      "reset_tx": run_reset_tx();
      "reset_rx": run_reset_rx();
      "reset_ring": run_reset_ring();
      "lane_errors": run_lane_errors();
      "outage": run_outage();
      "idle_gap": run_idle_gap();
      "backpressure": run_backpressure();
      "ring_collide": run_ring_collide();
      default: board_error($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
