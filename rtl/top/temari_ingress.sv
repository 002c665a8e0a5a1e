module temari_ingress (
  input  logic          core_clk,
  input  logic          core_rst,
  input  logic          scan_en,

  input  logic          offer,
  input  logic [511:0]  in_first,
  input  logic [63:0]   in_bitmap,
  input  logic [7:0]    in_profile,
  input  logic          accept,
  input  logic [1:0]    choice,
  input  logic [7:0]    next_seq,

  input  logic          map_request,
  input  logic          map_write,
  input  logic [7:0]    map_index,
  input  logic [63:0]   map_write_data,
  output logic          map_done,
  output logic [63:0]   map_read_data,
  output logic          map_slot_next,
  output logic          map_ready,

  output logic          vector_valid,
  output logic [1:0]    vector_port,
  output logic [7:0]    vector_seq,
  output logic [7:0]    vector_profile,
  output logic [63:0]   vector_bitmap,
  output logic [511:0]  vector_first,

  output logic          charge_valid,
  output logic [1:0]    charge_port,
  output logic [4:0]    charge_count [4]
);

  typedef enum logic [1:0] {
    MAP_INIT,
    MAP_IDLE,
    MAP_SLOT,
    MAP_DONE
  } map_state_t;

  map_state_t  state;
  logic [7:0]  init_index;
  logic        own_turn;
  logic [7:0]  own_address;
  logic [63:0] mask_word;

  // the ring takes the map for one cycle in which in_ready is already low
  assign map_slot_next = (state == MAP_IDLE) && map_request;
  assign map_ready = (state != MAP_INIT);
  assign map_done = (state == MAP_DONE);
  assign map_read_data = mask_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= MAP_INIT;
      init_index <= '0;
    end else begin
      case (state)
        MAP_INIT: begin
          init_index <= init_index + 8'd1;
          if (init_index == 8'd255) begin
            state <= MAP_IDLE;
          end
        end
        MAP_IDLE: begin
          if (map_request) begin
            state <= MAP_SLOT;
          end
        end
        MAP_SLOT: begin
          state <= MAP_DONE;
        end
        default: begin
          state <= MAP_IDLE;
        end
      endcase
    end
  end

  // mask map; in_profile goes to the address at every edge at which a
  // vector is offered. The read does not wait for in_valid, which then
  // reaches no macro pin; the word is used only after an acceptance
  assign own_turn = (state == MAP_INIT) || (state == MAP_SLOT);
  assign own_address = (state == MAP_INIT) ? init_index : map_index;

  temari_ram_256x64 u_mask_map (
    .clk(core_clk),
    .enable(own_turn || offer),
    .write((state == MAP_INIT) || ((state == MAP_SLOT) && map_write)),
    .address(own_turn ? own_address : in_profile),
    .write_data((state == MAP_INIT) ? {64{1'b1}} : map_write_data),
    .read_data(mask_word)
  );

  // accepted vector
  logic [63:0] bitmap;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      vector_valid <= 1'b0;
    end else begin
      vector_valid <= accept;
    end
  end

  // the vector and its beat 0 load whenever a vector is offered, taken or
  // not, so that in_valid drives no wide enable; the staging line of the
  // chosen half holds the other beats
  logic offer_clk;

  temari_clock_gate u_offer_gate (
    .clk(core_clk),
    .enable(offer),
    .test_enable(scan_en),
    .gated_clk(offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    bitmap <= in_bitmap;
    vector_profile <= in_profile;
    vector_seq <= next_seq;
    vector_port <= choice;
    vector_first <= in_first;
  end

  // masked bitmap, valid in the cycle after acceptance
  assign vector_bitmap = bitmap & mask_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      charge_valid <= 1'b0;
    end else begin
      charge_valid <= vector_valid;
    end
  end

  // container count per beat as an adder tree, since this cycle starts
  // behind the macro's read
  logic [1:0] pair_count [4][8];
  logic [2:0] quad_count [4][4];
  logic [3:0] octet_count [4][2];
  logic [4:0] beat_count [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < 8; i++) begin
        pair_count[b][i] = 2'(vector_bitmap[16*b+2*i]) + 2'(vector_bitmap[16*b+2*i+1]);
      end
      for (int i = 0; i < 4; i++) begin
        quad_count[b][i] = 3'(pair_count[b][2*i]) + 3'(pair_count[b][2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        octet_count[b][i] = 4'(quad_count[b][2*i]) + 4'(quad_count[b][2*i+1]);
      end
      beat_count[b] = 5'(octet_count[b][0]) + 5'(octet_count[b][1]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (vector_valid) begin
      charge_port <= vector_port;
      charge_count <= beat_count;
    end
  end

  assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0) !(offer && own_turn));

  for (genvar b = 0; b < 4; b++) begin : g_check
    assert property (@(posedge core_clk) disable iff (core_rst !== 1'b0)
      vector_valid |-> (beat_count[b] == temari_pkg::popcount16(vector_bitmap[16*b +: 16])));
  end

endmodule
