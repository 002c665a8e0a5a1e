package temari_pkg;

  localparam int CONTAINERS = 64;
  localparam int BEATS = 4;
  localparam int BEAT_CONTAINERS = 16;
  localparam int FLIT_BITS = 256;
  localparam int MAX_FLITS = 11;

  // beat credit loop of the die, in core cycles from the packer's take of a
  // beat to the buffer write of the beat that its credit pays for
  localparam int CREDIT_LOOP = 9;

  // a port's input buffer in whole vectors: the beats that the packer takes
  // in one loop at B containers a cycle, and three more, because steering
  // waits for credit for a whole vector
  function automatic int input_vectors(input int containers_per_cycle);
    int beats;
    beats = BEATS - 1 + (CREDIT_LOOP * containers_per_cycle + BEAT_CONTAINERS - 1) / BEAT_CONTAINERS;
    return (beats + BEATS - 1) / BEATS;
  endfunction

  // flit kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_TRAINING = 2'd1;
  localparam logic [1:0] KIND_START = 2'd2;
  localparam logic [1:0] KIND_DATA = 2'd3;

  // link states carried in training flits
  localparam logic [1:0] LINK_TRAIN = 2'd0;
  localparam logic [1:0] LINK_SYNC = 2'd1;
  localparam logic [1:0] LINK_OPEN = 2'd2;

  localparam logic [31:0] TRAINING_FILL = 32'hA5C3_5A3C;
  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  // header fields
  localparam int HDR_KIND_LSB = 0;
  localparam int HDR_SEQ_LSB = 2;
  localparam int HDR_INFO_LSB = 10;
  localparam int HDR_FINISHED_LSB = 18;
  localparam int HDR_RELEASE_LSB = 24;

  // crc register after the 224-bit message, most significant bit first
  function automatic logic [31:0] crc_message(input logic [223:0] message, input logic [31:0] start);
    logic [31:0] crc;
    crc = start;
    for (int bit_index = 223; bit_index >= 0; bit_index--) begin
      if (crc[31] ^ message[bit_index]) begin
        crc = {crc[30:0], 1'b0} ^ CRC_POLY;
      end else begin
        crc = {crc[30:0], 1'b0};
      end
    end
    return crc;
  endfunction

  // crc of slots 0 to 6 of a flit
  function automatic logic [31:0] crc_flit(input logic [223:0] slots);
    return crc_message(slots, CRC_INIT);
  endfunction

  // contribution of the count fields, added to a partial crc taken with them at zero
  function automatic logic [31:0] crc_counts(input logic [5:0] finished, input logic [7:0] released);
    logic [223:0] message;
    message = '0;
    message[HDR_FINISHED_LSB +: 6] = finished;
    message[HDR_RELEASE_LSB +: 8] = released;
    return crc_message(message, 32'h0);
  endfunction

  function automatic logic [6:0] popcount64(input logic [63:0] bits);
    logic [6:0] total;
    total = '0;
    for (int i = 0; i < 64; i++) begin
      total = total + 7'(bits[i]);
    end
    return total;
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] total;
    total = '0;
    for (int i = 0; i < 16; i++) begin
      total = total + 5'(bits[i]);
    end
    return total;
  endfunction

  // containers in the start flit
  function automatic logic [2:0] start_containers(input logic [63:0] bitmap);
    logic [4:0] low;
    low = popcount16(bitmap[15:0]);
    return (low > 5'd4) ? 3'd4 : low[2:0];
  endfunction

  // 1 + ceil(max(0, k - s) / 6)
  function automatic logic [3:0] flit_count(input logic [63:0] bitmap);
    logic [6:0] rest;
    logic [6:0] data_flits;
    rest = popcount64(bitmap) - 7'(start_containers(bitmap));
    data_flits = (rest + 7'd5) / 7'd6;
    return 4'd1 + data_flits[3:0];
  endfunction

endpackage
