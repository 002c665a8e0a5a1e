module temari_port_framer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         clock_lost,
  input  logic [63:0]  rise_sample,
  input  logic [63:0]  fall_sample,
  output logic [255:0] flit,
  output logic         check_valid,
  output logic         check_good,
  output logic         aligned,
  output logic [1:0]   offset
);

  // history of bit times, in arrival order: older pair, then the pair in
  // the capture flops
  logic [63:0] older_rise;
  logic [63:0] older_fall;
  logic [63:0] oldest_fall;
  logic        parity;
  logic        flit_valid;
  logic [1:0]  flit_offset;
  logic [255:0] flit_next;
  logic [31:0]  older_crc_next;
  logic [31:0]  newer_crc_next;
  logic [31:0]  older_crc;
  logic [31:0]  newer_crc;
  logic [31:0]  late_crc;
  logic        check_training;
  logic [1:0]  check_offset;
  logic [1:0]  good_run;
  logic [1:0]  bad_run;

  always_ff @(posedge clk) begin
    older_rise <= rise_sample;
    older_fall <= fall_sample;
    oldest_fall <= older_fall;
  end

  // flit assembly; offset bit 1 picks the cycle and bit 0 the edge that
  // carries bit time 0
  assign flit_next = offset[0] ? {rise_sample, older_fall, older_rise, oldest_fall}
                               : {fall_sample, rise_sample, older_fall, older_rise};

  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      flit_valid <= 1'b0;
      flit_offset <= '0;
    end else begin
      parity <= ~parity;
      flit_valid <= (parity == offset[1]);
      if (parity == offset[1]) begin
        flit_offset <= offset;
      end
    end
  end

  // the flit register has a clock gate of its own, so the crc shares its
  // input without a load multiplexer; nothing reads it before flit_valid
  logic flit_clk;

  temari_clock_gate u_flit_gate (
    .clk(clk),
    .enable(parity == offset[1]),
    .test_enable(test_enable),
    .gated_clk(flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    flit <= flit_next;
  end

  // crc check, registered; the flit register holds for two cycles, so the
  // flit is still there when its result is used. Slots 0 to 5 come from
  // rising-edge flops, so their share of the crc is taken as the flit loads,
  // in two parts because slots 4 and 5 can come from the capture flops at
  // the lanes; slot 6 can come from the falling-edge samples half a cycle
  // earlier and is added in the check cycle
  temari_port_crc_xor #(.LSB(0), .BITS(128), .WITH_INIT(1'b1)) u_older_crc (
    .message(flit_next[127:0]),
    .crc(older_crc_next)
  );

  temari_port_crc_xor #(.LSB(128), .BITS(64), .WITH_INIT(1'b0)) u_newer_crc (
    .message(flit_next[191:128]),
    .crc(newer_crc_next)
  );

  always_ff @(posedge clk) begin
    older_crc <= older_crc_next;
    newer_crc <= newer_crc_next;
  end

  temari_port_crc_xor #(.LSB(192), .BITS(32), .WITH_INIT(1'b0)) u_late_crc (
    .message(flit[223:192]),
    .crc(late_crc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_good <= 1'b0;
      check_training <= 1'b0;
      check_offset <= '0;
    end else begin
      check_valid <= flit_valid;
      check_good <= ((older_crc ^ newer_crc ^ late_crc) == flit[255:224]);
      check_training <= (flit[1:0] == temari_pkg::KIND_TRAINING);
      check_offset <= flit_offset;
    end
  end

  // alignment: four good training flits in a row at one offset, lost after
  // four bad flits in a row; a flit assembled before the last offset step is
  // not counted. A receive clock that the core side saw stop drops the offset
  // too, so the search starts afresh when it returns
  always_ff @(posedge clk) begin
    if (rst || clock_lost) begin
      aligned <= 1'b0;
      offset <= '0;
      good_run <= '0;
      bad_run <= '0;
    end else if (check_valid) begin
      if (!aligned) begin
        bad_run <= '0;
        if (check_offset != offset) begin
          good_run <= '0;
        end else if (check_good && check_training) begin
          good_run <= good_run + 2'd1;
          aligned <= (good_run == 2'd3);
        end else begin
          good_run <= '0;
          offset <= offset + 2'd1;
        end
      end else begin
        good_run <= '0;
        if (check_good) begin
          bad_run <= '0;
        end else begin
          bad_run <= bad_run + 2'd1;
          aligned <= (bad_run != 2'd3);
        end
      end
    end
  end

endmodule
