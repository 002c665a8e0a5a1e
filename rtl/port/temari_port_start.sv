module temari_port_start (
  input  logic [63:0]  bitmap,
  input  logic [15:0]  select_bits,
  input  logic [511:0] beat,
  input  logic [7:0]   seq,
  input  logic [7:0]   profile,
  output logic [223:0] slots,
  output logic [31:0]  crc
);

  logic [63:0]  rank;
  logic [15:0]  select [4];
  logic [127:0] containers;
  logic [95:0]  low_slots;

  // ranks in beat 0
  temari_port_prefix #(.WIDTH(16), .COUNT_BITS(4)) u_rank (
    .bits(select_bits),
    .below(rank)
  );

  // first s valid containers into slots 3 to 6
  for (genvar r = 0; r < 4; r++) begin : g_slot
    for (genvar i = 0; i < 16; i++) begin : g_select
      if (i >= r) begin : g_reach
        assign select[r][i] = select_bits[i] && (rank[4*i +: 4] == 4'(r));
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
