module temari_top_registers (
  input  logic        core_clk,
  input  logic        core_rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [63:0] access_write_data,
  output logic        access_done,
  output logic [63:0] access_read_data,
  output logic        access_error,

  output logic        mask_request,
  output logic        mask_write,
  output logic [7:0]  mask_index,
  output logic [63:0] mask_write_data,
  input  logic        mask_done,
  input  logic [63:0] mask_read_data,

  output logic        map_access_valid,
  output logic        map_access_write,
  output logic [7:0]  map_access_index,
  output logic [63:0] map_access_write_data,
  input  logic        map_access_done,
  input  logic [63:0] map_access_read_data,

  output logic [15:0] head_timeout,

  input  logic [7:0]  next_seq,
  input  logic [7:0]  peer_released,
  input  logic [7:0]  head,
  input  logic [3:0]  rnum,
  input  logic        propose,
  input  logic [3:0]  port_ready,

  input  logic        event_vector_in,
  input  logic        event_vector_out,
  input  logic        event_vector_lost,
  input  logic        event_beat_late,
  input  logic        event_restart
);

  localparam logic [7:0]  MASK_MAP = 8'h00;
  localparam logic [7:0]  DEFAULT_MAP = 8'h01;
  localparam logic [15:0] HEAD_TIMEOUT = 16'h0200;
  localparam logic [15:0] WINDOW_STATUS = 16'h0201;
  localparam logic [15:0] VECTORS_IN = 16'h0202;
  localparam logic [15:0] VECTORS_OUT = 16'h0203;
  localparam logic [15:0] VECTORS_LOST = 16'h0204;
  localparam logic [15:0] BEATS_LATE = 16'h0205;
  localparam logic [15:0] RESTARTS = 16'h0206;

  localparam logic [15:0] HEAD_TIMEOUT_RESET = 16'd1024;

  // counters
  logic [31:0] vectors_in;
  logic [31:0] vectors_out;
  logic [31:0] vectors_lost;
  logic [31:0] beats_late;
  logic [31:0] restarts;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      vectors_in <= '0;
      vectors_out <= '0;
      vectors_lost <= '0;
      beats_late <= '0;
      restarts <= '0;
    end else begin
      vectors_in <= vectors_in + 32'(event_vector_in);
      vectors_out <= vectors_out + 32'(event_vector_out);
      vectors_lost <= vectors_lost + 32'(event_vector_lost);
      beats_late <= beats_late + 32'(event_beat_late);
      restarts <= restarts + 32'(event_restart);
    end
  end

  // register reads
  logic [63:0] read_word;
  logic        read_miss;

  always_comb begin
    read_word = '0;
    read_miss = 1'b0;
    case (access_address)
      HEAD_TIMEOUT: read_word[15:0] = head_timeout;
      WINDOW_STATUS: read_word[35:0] = {port_ready, 3'd0, propose, rnum, head, peer_released, next_seq};
      VECTORS_IN: read_word[31:0] = vectors_in;
      VECTORS_OUT: read_word[31:0] = vectors_out;
      VECTORS_LOST: read_word[31:0] = vectors_lost;
      BEATS_LATE: read_word[31:0] = beats_late;
      RESTARTS: read_word[31:0] = restarts;
      default: read_miss = 1'b1;
    endcase
  end

  // accesses: a register answers in the cycle after the request is taken,
  // each map through its own port
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_REGISTER,
    ACCESS_MASK,
    ACCESS_DEFAULT
  } access_state_t;

  access_state_t state;
  logic          start;
  logic          abandoned;

  // the ring node holds access_valid until it has seen the done pulse
  assign start = access_valid && !access_done && (state == ACCESS_IDLE);

  // a ring reset lowers access_valid without a done. A map access can
  // outlast the crossing's reset, so it runs to its end without a done, or
  // the node would take that done as the answer to its next request
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      abandoned <= 1'b0;
    end else if (state == ACCESS_IDLE) begin
      abandoned <= 1'b0;
    end else if (!access_valid) begin
      abandoned <= 1'b1;
    end
  end

  // request fields follow the ring node while idle and hold during an access
  logic        request_write;
  logic [7:0]  request_index;
  logic [63:0] request_data;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_write <= 1'b0;
      request_index <= '0;
    end else if (state == ACCESS_IDLE) begin
      request_write <= access_write;
      request_index <= access_address[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ACCESS_IDLE) begin
      request_data <= access_write_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= ACCESS_IDLE;
      access_done <= 1'b0;
      mask_request <= 1'b0;
      map_access_valid <= 1'b0;
      head_timeout <= HEAD_TIMEOUT_RESET;
    end else begin
      access_done <= 1'b0;
      case (state)
        ACCESS_IDLE: begin
          if (start) begin
            if (access_address[15:8] == MASK_MAP) begin
              state <= ACCESS_MASK;
              mask_request <= 1'b1;
            end else if (access_address[15:8] == DEFAULT_MAP) begin
              state <= ACCESS_DEFAULT;
              map_access_valid <= 1'b1;
            end else begin
              state <= ACCESS_REGISTER;
            end
          end
        end
        ACCESS_REGISTER: begin
          state <= ACCESS_IDLE;
          access_done <= !abandoned && access_valid;
          if (request_write && (access_address == HEAD_TIMEOUT)) begin
            head_timeout <= request_data[15:0];
          end
        end
        ACCESS_MASK: begin
          if (mask_done) begin
            state <= ACCESS_IDLE;
            mask_request <= 1'b0;
            access_done <= !abandoned && access_valid;
          end
        end
        default: begin
          if (map_access_done) begin
            state <= ACCESS_IDLE;
            map_access_valid <= 1'b0;
            access_done <= !abandoned && access_valid;
          end
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      access_read_data <= '0;
      access_error <= 1'b0;
    end else begin
      case (state)
        ACCESS_REGISTER: begin
          access_read_data <= read_word;
          access_error <= read_miss;
        end
        ACCESS_MASK: begin
          access_read_data <= mask_read_data;
          access_error <= 1'b0;
        end
        ACCESS_DEFAULT: begin
          access_read_data <= map_access_read_data;
          access_error <= 1'b0;
        end
        default: begin
          access_read_data <= access_read_data;
          access_error <= access_error;
        end
      endcase
    end
  end

  assign mask_write = request_write;
  assign mask_index = request_index;
  assign mask_write_data = request_data;
  assign map_access_write = request_write;
  assign map_access_index = request_index;
  assign map_access_write_data = request_data;

endmodule
