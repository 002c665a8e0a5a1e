module temari_port_framer (
  input  logic         clk,
  input  logic         rst,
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
  logic [31:0] crc;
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
  always_ff @(posedge clk) begin
    if (rst) begin
      parity <= 1'b0;
      flit_valid <= 1'b0;
      flit_offset <= '0;
      flit <= '0;
    end else begin
      parity <= ~parity;
      flit_valid <= (parity == offset[1]);
      if (parity == offset[1]) begin
        flit_offset <= offset;
        if (offset[0]) begin
          flit <= {rise_sample, older_fall, older_rise, oldest_fall};
        end else begin
          flit <= {fall_sample, rise_sample, older_fall, older_rise};
        end
      end
    end
  end

  // crc check, registered; the flit register holds for two cycles, so the
  // flit is still there when its result is used
  temari_port_link_crc u_crc (
    .message(flit[223:0]),
    .crc(crc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_good <= 1'b0;
      check_training <= 1'b0;
      check_offset <= '0;
    end else begin
      check_valid <= flit_valid;
      check_good <= (crc == flit[255:224]);
      check_training <= (flit[1:0] == temari_pkg::KIND_TRAINING);
      check_offset <= flit_offset;
    end
  end

  // alignment: four good training flits in a row at one offset, lost after
  // four bad flits in a row; a flit assembled before the last offset step is
  // not counted
  always_ff @(posedge clk) begin
    if (rst) begin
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
