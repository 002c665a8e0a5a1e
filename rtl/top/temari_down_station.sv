module temari_down_station #(
  parameter bit SIDE = 1'b0
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         trunk_valid,
  input  logic         trunk_port,
  input  logic [1:0]   trunk_beat,
  input  logic [7:0]   trunk_seq,
  input  logic [7:0]   trunk_profile,
  input  logic [63:0]  trunk_bitmap,
  input  logic [511:0] trunk_data,

  output logic         dn_valid,
  output logic [1:0]   dn_beat,
  output logic [7:0]   dn_seq,
  output logic [7:0]   dn_profile,
  output logic [63:0]  dn_bitmap,
  output logic [511:0] dn_data
);

  logic take;
  logic take_first;

  assign take = trunk_valid && (trunk_port == SIDE);
  assign take_first = take && (trunk_beat == 2'd0);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dn_valid <= 1'b0;
      dn_beat <= '0;
      dn_seq <= '0;
      dn_profile <= '0;
    end else begin
      dn_valid <= take;
      if (take) begin
        dn_beat <= trunk_beat;
      end
      if (take_first) begin
        dn_seq <= trunk_seq;
        dn_profile <= trunk_profile;
      end
    end
  end

  // data every beat; the bitmap with beat 0, held for the others
  logic data_clk;
  logic bitmap_clk;

  temari_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(take),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  temari_clock_gate u_bitmap_gate (
    .clk(core_clk),
    .enable(take_first),
    .test_enable(scan_en),
    .gated_clk(bitmap_clk)
  );

  always_ff @(posedge data_clk) begin
    dn_data <= trunk_data;
  end

  always_ff @(posedge bitmap_clk) begin
    dn_bitmap <= trunk_bitmap;
  end

endmodule
