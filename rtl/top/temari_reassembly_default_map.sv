module temari_reassembly_default_map (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        map_access_valid,
  input  logic        map_access_write,
  input  logic [7:0]  map_access_index,
  input  logic [63:0] map_access_write_data,
  output logic        map_access_done,
  output logic [63:0] map_access_read_data,
  output logic        init_done,

  input  logic        egress_read,
  input  logic [7:0]  egress_profile,
  output logic        busy,
  output logic [63:0] default_bitmap
);

  typedef enum logic [1:0] {
    MAP_INIT,
    MAP_IDLE,
    MAP_CAPTURE,
    MAP_DONE
  } map_state_t;

  map_state_t  state;
  logic [7:0]  init_index;
  logic        ring_access;
  logic        initializing;
  logic [63:0] map_word;

  // the ring takes the port from the egress for one cycle
  assign initializing = (state == MAP_INIT);
  assign ring_access = (state == MAP_IDLE) && map_access_valid;
  assign busy = initializing || ring_access;

  temari_ram_256x64 u_default_map (
    .clk(core_clk),
    .enable(initializing || ring_access || egress_read),
    .write(initializing || (ring_access && map_access_write)),
    .address(initializing ? init_index : (ring_access ? map_access_index : egress_profile)),
    .write_data(initializing ? 64'd0 : map_access_write_data),
    .read_data(map_word)
  );

  // the word is valid only in the cycle after the read, so the egress keeps
  // it in flops while its candidate waits for go
  logic        egress_fresh;
  logic [63:0] egress_word;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      egress_fresh <= 1'b0;
    end else begin
      egress_fresh <= egress_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (egress_fresh) begin
      egress_word <= map_word;
    end
  end

  assign default_bitmap = egress_fresh ? map_word : egress_word;

  // done follows the access by two cycles; the requester lowers its valid
  // in the cycle after done, which MAP_DONE waits out
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= MAP_INIT;
      init_index <= 8'd0;
      init_done <= 1'b0;
      map_access_done <= 1'b0;
    end else begin
      map_access_done <= (state == MAP_CAPTURE);
      case (state)
        MAP_INIT: begin
          init_index <= init_index + 8'd1;
          if (init_index == 8'd255) begin
            state <= MAP_IDLE;
            init_done <= 1'b1;
          end
        end
        MAP_IDLE: begin
          if (map_access_valid) begin
            state <= MAP_CAPTURE;
          end
        end
        MAP_CAPTURE: begin
          state <= MAP_DONE;
        end
        default: begin
          state <= MAP_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == MAP_CAPTURE) begin
      map_access_read_data <= map_word;
    end
  end

endmodule
