package temari_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int KIND_IDLE = 0;
  localparam int KIND_TRAIN = 1;
  localparam int KIND_START = 2;
  localparam int KIND_DATA = 3;

  localparam int LINK_TRAIN = 0;
  localparam int LINK_SYNC = 1;
  localparam int LINK_OPEN = 2;
  localparam int LINK_READY = 3;

  localparam bit [31:0] TRAIN_FILL = 32'hA5C3_5A3C;
  localparam bit [31:0] CRC_POLY = 32'h04C1_1DB7;

  typedef bit [255:0] flit_t;

  typedef struct {
    bit [2047:0] data;
    bit [63:0] bitmap;
    bit [7:0] profile;
  } vector_t;

  typedef flit_t flit_list_t [$];

  // random numbers, from a generator of the bench's own so that a run is the same in every simulator
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  // crc
  bit [31:0] crc_table [256];
  bit crc_table_ready = 1'b0;

  // the bodies sit in a class, so that the simulator builds each once instead of inlining it at every call
  class temari_flit;

    static function void random_seed(int seed);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) random_state = 1;
    endfunction

    static function bit [31:0] random32();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    static function int random_range(int low, int high);
      if (high <= low) return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    static function bit [2047:0] random_data();
      bit [2047:0] value;
      for (int i = 0; i < 64; i++) value[32*i +: 32] = random32();
      return value;
    endfunction

    // a bitmap with exactly count bits set inside allowed
    static function bit [63:0] random_bitmap(bit [63:0] allowed, int count);
      bit [63:0] value = 0;
      int room = $countones(allowed);
      if (count > room) count = room;
      while ($countones(value) < count) begin
        int bit_index = int'(random32() % 64);
        if (allowed[bit_index]) value[bit_index] = 1'b1;
      end
      return value;
    endfunction

    static function void crc_build_table();
      for (int n = 0; n < 256; n++) begin
        bit [31:0] register = 32'(n) << 24;
        for (int k = 0; k < 8; k++)
          register = register[31] ? ({register[30:0], 1'b0} ^ CRC_POLY) : {register[30:0], 1'b0};
        crc_table[n] = register;
      end
      crc_table_ready = 1'b1;
    endfunction

    // message bit 223 enters first
    static function bit [31:0] crc_flit(flit_t flit);
      bit [31:0] register = 32'hFFFF_FFFF;
      if (!crc_table_ready) crc_build_table();
      for (int i = 27; i >= 0; i--)
        register = {register[23:0], 8'h00} ^ crc_table[register[31:24] ^ flit[8*i +: 8]];
      return register;
    endfunction

    // the bit-serial form, kept to check the table at time 0
    static function bit [31:0] crc_flit_serial(flit_t flit);
      bit [31:0] register = 32'hFFFF_FFFF;
      for (int i = 223; i >= 0; i--)
        register = {register[30:0], 1'b0} ^ ((register[31] ^ flit[i]) ? CRC_POLY : 32'h0);
      return register;
    endfunction

    static function flit_t crc_seal(flit_t flit);
      flit[255:224] = crc_flit(flit);
      return flit;
    endfunction

    static function bit crc_good(flit_t flit);
      return crc_flit(flit) == flit[255:224];
    endfunction

    // header fields
    static function int flit_kind(flit_t flit);
      return int'(flit[1:0]);
    endfunction

    static function bit [7:0] flit_sequence(flit_t flit);
      return flit[9:2];
    endfunction

    static function bit [7:0] flit_index(flit_t flit);
      return flit[17:10];
    endfunction

    static function bit [5:0] flit_finished(flit_t flit);
      return flit[23:18];
    endfunction

    static function bit [7:0] flit_release(flit_t flit);
      return flit[31:24];
    endfunction

    static function bit [31:0] header(int kind, bit [7:0] sequence_number, bit [7:0] index);
      bit [31:0] value = 0;
      value[1:0] = 2'(kind);
      value[9:2] = sequence_number;
      value[17:10] = index;
      return value;
    endfunction

    // count fields are written as the flit leaves, then the crc is sealed
    static function flit_t stamp(flit_t flit, bit [5:0] finished, bit [7:0] release_count);
      flit[23:18] = finished;
      flit[31:24] = release_count;
      return crc_seal(flit);
    endfunction

    static function int start_containers(bit [63:0] bitmap);
      int count = $countones(bitmap[15:0]);
      return (count > 4) ? 4 : count;
    endfunction

    static function int flit_count(bit [63:0] bitmap);
      int rest = $countones(bitmap) - start_containers(bitmap);
      if (rest < 0) rest = 0;
      return 1 + (rest + 5) / 6;
    endfunction

    static function flit_t idle_flit(bit [7:0] next_sequence);
      flit_t flit = 0;
      flit[31:0] = header(KIND_IDLE, next_sequence, 8'd0);
      return flit;
    endfunction

    static function flit_t training_flit(bit [3:0] restart_number, bit propose, int state);
      flit_t flit = 0;
      flit[31:0] = header(KIND_TRAIN, 8'd0, 8'd0);
      flit[35:32] = restart_number;
      flit[36] = propose;
      flit[38:37] = 2'(state);
      for (int s = 2; s <= 6; s++) flit[32*s +: 32] = TRAIN_FILL;
      return flit;
    endfunction

    // flits of one vector, count fields and crc still open
    static function flit_list_t vector_flits(bit [7:0] sequence_number, vector_t vector);
      flit_list_t flits;
      flit_t flit;
      int positions [$];
      int taken;
      int total;
      for (int i = 0; i < 64; i++)
        if (vector.bitmap[i]) positions.push_back(i);
      total = flit_count(vector.bitmap);
      flit = 0;
      flit[31:0] = header(KIND_START, sequence_number, vector.profile);
      flit[63:32] = vector.bitmap[31:0];
      flit[95:64] = vector.bitmap[63:32];
      taken = 0;
      for (int s = 0; s < start_containers(vector.bitmap); s++) begin
        flit[32*(3+s) +: 32] = vector.data[32*positions[taken] +: 32];
        taken++;
      end
      flits.push_back(flit);
      for (int f = 1; f < total; f++) begin
        flit = 0;
        flit[31:0] = header(KIND_DATA, sequence_number, 8'(f));
        for (int s = 1; s <= 6; s++) begin
          if (taken < positions.size()) begin
            flit[32*s +: 32] = vector.data[32*positions[taken] +: 32];
            taken++;
          end
        end
        flits.push_back(flit);
      end
      return flits;
    endfunction

    // containers that the bitmap does not mark read as zero
    static function bit [2047:0] keep_marked(bit [2047:0] data, bit [63:0] bitmap);
      for (int i = 0; i < 64; i++)
        if (!bitmap[i]) data[32*i +: 32] = 32'h0;
      return data;
    endfunction
  endclass

  function automatic void random_seed(int seed);
    temari_flit::random_seed(seed);
  endfunction

  function automatic bit [31:0] random32();
    return temari_flit::random32();
  endfunction

  function automatic int random_range(int low, int high);
    return temari_flit::random_range(low, high);
  endfunction

  function automatic bit [2047:0] random_data();
    return temari_flit::random_data();
  endfunction

  function automatic bit [63:0] random_bitmap(bit [63:0] allowed, int count);
    return temari_flit::random_bitmap(allowed, count);
  endfunction

  function automatic bit [31:0] crc_flit(flit_t flit);
    return temari_flit::crc_flit(flit);
  endfunction

  function automatic bit [31:0] crc_flit_serial(flit_t flit);
    return temari_flit::crc_flit_serial(flit);
  endfunction

  function automatic flit_t crc_seal(flit_t flit);
    return temari_flit::crc_seal(flit);
  endfunction

  function automatic bit crc_good(flit_t flit);
    return temari_flit::crc_good(flit);
  endfunction

  function automatic int flit_kind(flit_t flit);
    return temari_flit::flit_kind(flit);
  endfunction

  function automatic bit [7:0] flit_sequence(flit_t flit);
    return temari_flit::flit_sequence(flit);
  endfunction

  function automatic bit [7:0] flit_index(flit_t flit);
    return temari_flit::flit_index(flit);
  endfunction

  function automatic bit [5:0] flit_finished(flit_t flit);
    return temari_flit::flit_finished(flit);
  endfunction

  function automatic bit [7:0] flit_release(flit_t flit);
    return temari_flit::flit_release(flit);
  endfunction

  function automatic bit [31:0] header(int kind, bit [7:0] sequence_number, bit [7:0] index);
    return temari_flit::header(kind, sequence_number, index);
  endfunction

  function automatic flit_t stamp(flit_t flit, bit [5:0] finished, bit [7:0] release_count);
    return temari_flit::stamp(flit, finished, release_count);
  endfunction

  function automatic int start_containers(bit [63:0] bitmap);
    return temari_flit::start_containers(bitmap);
  endfunction

  function automatic int flit_count(bit [63:0] bitmap);
    return temari_flit::flit_count(bitmap);
  endfunction

  function automatic flit_t idle_flit(bit [7:0] next_sequence);
    return temari_flit::idle_flit(next_sequence);
  endfunction

  function automatic flit_t training_flit(bit [3:0] restart_number, bit propose, int state);
    return temari_flit::training_flit(restart_number, propose, state);
  endfunction

  function automatic flit_list_t vector_flits(bit [7:0] sequence_number, vector_t vector);
    return temari_flit::vector_flits(sequence_number, vector);
  endfunction

  function automatic bit [2047:0] keep_marked(bit [2047:0] data, bit [63:0] bitmap);
    return temari_flit::keep_marked(data, bitmap);
  endfunction
endpackage
