module temari_port_crc_xor #(
  parameter int LSB = 0,
  parameter int BITS = 224,
  parameter bit WITH_INIT = 1'b0
) (
  input  logic [BITS-1:0] message,
  output logic [31:0]     crc
);

  // the crc is affine in the message: column i is the register after a
  // message with only bit i set, started from zero, so each output bit is the
  // parity of the message bits whose column has that bit set
  function automatic logic [223:0] row_mask(input logic [4:0] row);
    logic [31:0] column;
    logic [223:0] mask;
    column = temari_pkg::CRC_POLY;
    for (int i = 0; i < 224; i++) begin
      mask[i] = column[row];
      column = {column[30:0], 1'b0} ^ (column[31] ? temari_pkg::CRC_POLY : 32'h0);
    end
    return mask;
  endfunction

  localparam logic [31:0] INIT_TERM = temari_pkg::crc_message('0, temari_pkg::CRC_INIT);

  for (genvar j = 0; j < 32; j++) begin : g_row
    localparam logic [223:0] MASK = row_mask(5'(j));
    localparam logic [BITS-1:0] SLICE = MASK[LSB +: BITS];
    assign crc[j] = (^(message & SLICE)) ^ (WITH_INIT & INIT_TERM[j]);
  end

endmodule
