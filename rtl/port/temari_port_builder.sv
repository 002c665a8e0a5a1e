module temari_port_builder (
  input  logic         clk,
  input  logic         rst,

  input  logic         start_valid,
  input  logic [223:0] start_slots,
  input  logic [31:0]  start_crc,
  input  logic [1:0]   start_open_count,

  input  logic         data_valid,
  input  logic [191:0] data_slots,
  input  logic [7:0]   data_seq,
  input  logic [3:0]   data_index,
  input  logic [1:0]   data_open_count,

  output logic         idle,
  output logic         flit_valid,
  output logic [257:0] flit_data
);

  logic [95:0]  data_low_slots;
  logic [31:0]  data_low_crc;

  logic         first_valid;
  logic [7:0]   first_select;
  logic [223:0] first_slots;
  logic [31:0]  first_crc;
  logic [1:0]   first_open_count;

  logic [223:0] high_source;
  logic [31:0]  low_crc;
  logic [31:0]  high_crc;

  logic         second_valid;
  logic [255:0] second_flit;
  logic [1:0]   second_open_count;

  // data flit: header and slots 1 and 2 first, count fields zero
  assign data_low_slots = {data_slots[63:0], 14'd0, 4'd0, data_index, data_seq, temari_pkg::KIND_DATA};

  temari_port_crc_xor #(.LSB(0), .BITS(96), .WITH_INIT(1'b1)) u_low_crc (
    .message(data_low_slots),
    .crc(data_low_crc)
  );

  // one copy of the valid flag per slot drives that slot's source choice
  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      first_select <= '0;
    end else begin
      first_valid <= data_valid;
      first_select <= {8{data_valid}};
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid) begin
      first_slots <= {data_slots[191:64], data_low_slots};
      first_crc <= data_low_crc;
      first_open_count <= data_open_count;
    end
  end

  // a start flit comes from the input buffer, where its first half was
  // computed at arrival; the packer issues it only when this stage is empty,
  // so the stage's own valid picks the source
  assign idle = !first_valid;

  for (genvar k = 0; k < 7; k++) begin : g_source
    assign high_source[32*k +: 32] = first_select[k] ? first_slots[32*k +: 32] : start_slots[32*k +: 32];
  end

  assign low_crc = first_select[7] ? first_crc : start_crc;

  temari_port_crc_xor #(.LSB(96), .BITS(128), .WITH_INIT(1'b0)) u_high_crc (
    .message(high_source[223:96]),
    .crc(high_crc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid || start_valid;
    end
  end

  always_ff @(posedge clk) begin
    second_flit <= {low_crc ^ high_crc, high_source};
    second_open_count <= first_valid ? first_open_count : start_open_count;
  end

  assign flit_valid = second_valid;
  assign flit_data = {second_open_count, second_flit};

  assert property (@(posedge clk) disable iff (rst) !(start_valid && first_valid));

endmodule
