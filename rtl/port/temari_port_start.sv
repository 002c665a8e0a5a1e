module temari_port_start (
  input  logic [63:0]  bitmap,
  input  logic [15:0]  select_bits,
  input  logic [511:0] beat,
  input  logic [7:0]   seq,
  input  logic [7:0]   profile,
  output logic [223:0] slots,
  output logic [31:0]  crc
);

  logic [3:0]   code [5][16];
  logic [3:0]   rank_hot [16];
  logic [15:0]  select [4];
  logic [127:0] containers;
  logic [95:0]  low_slots;

  // the first four ranks in beat 0, from saturating thermometer counts
  // (bit j: more than j valid containers) joined over doubling spans
  function automatic logic [3:0] code_join(input logic [3:0] lower, input logic [3:0] upper);
    logic [4:0] low_code;
    logic [4:0] high_code;
    logic [3:0] joined;
    low_code = {lower, 1'b1};
    high_code = {upper, 1'b1};
    for (int j = 1; j <= 4; j++) begin
      joined[j-1] = 1'b0;
      for (int m = 0; m <= j; m++) begin
        joined[j-1] = joined[j-1] | (low_code[m] & high_code[j-m]);
      end
    end
    return joined;
  endfunction

  always_comb begin
    for (int x = 0; x < 16; x++) begin
      code[0][x] = {3'd0, select_bits[x]};
    end
    for (int l = 0; l < 4; l++) begin
      for (int x = 0; x < 16; x++) begin
        if (((x >> l) & 1) == 1) begin
          code[l+1][x] = code_join(code[l][((x >> (l + 1)) << (l + 1)) + (1 << l) - 1], code[l][x]);
        end else begin
          code[l+1][x] = code[l][x];
        end
      end
    end
    rank_hot[0] = 4'b0001;
    for (int x = 1; x < 16; x++) begin
      rank_hot[x] = {code[4][x-1][2:0], 1'b1} & ~code[4][x-1];
    end
  end

  // first s valid containers into slots 3 to 6
  for (genvar r = 0; r < 4; r++) begin : g_slot
    for (genvar i = 0; i < 16; i++) begin : g_select
      if (i >= r) begin : g_reach
        assign select[r][i] = select_bits[i] && rank_hot[i][r];
      end else begin : g_short
        assign select[r][i] = 1'b0;
      end
    end
    always_comb begin
      containers[32*r +: 32] = '0;
      for (int i = r; i < 16; i++) begin
        containers[32*r +: 32] = containers[32*r +: 32] | ({32{select[r][i]}} & beat[32*i +: 32]);
      end
    end
  end

  // header and bitmap, count fields zero
  assign low_slots = {bitmap, 14'd0, profile, seq, temari_pkg::KIND_START};
  assign slots = {containers, low_slots};

  temari_port_crc_xor #(.LSB(0), .BITS(96), .WITH_INIT(1'b1)) u_low_crc (
    .message(low_slots),
    .crc(crc)
  );

endmodule
