module temari_port_link_crc (
  input  logic [223:0] message,
  output logic [31:0]  crc
);

  // the register update is affine, so each crc bit is a fixed xor of message
  // bits; the masks are built at elaboration to give balanced xor trees
  // instead of the 224-step chain of the bit-serial definition
  function automatic logic [223:0] message_mask(input logic [4:0] crc_bit);
    logic [31:0] column;
    logic [223:0] mask;
    column = temari_pkg::CRC_POLY;
    for (int bit_index = 0; bit_index < 224; bit_index++) begin
      mask[bit_index] = column[crc_bit];
      if (column[31]) begin
        column = {column[30:0], 1'b0} ^ temari_pkg::CRC_POLY;
      end else begin
        column = {column[30:0], 1'b0};
      end
    end
    return mask;
  endfunction

  localparam logic [31:0] INIT_TERM = temari_pkg::crc_message('0, temari_pkg::CRC_INIT);

  for (genvar i = 0; i < 32; i++) begin : g_bit
    localparam logic [223:0] MASK = message_mask(5'(i));
    assign crc[i] = INIT_TERM[i] ^ (^(message & MASK));
  end

endmodule
