module temari_port_up (
  input  logic         clk,
  input  logic         rst,

  input  logic         link_open,

  input  logic         beat_valid,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_bitmap,
  input  logic [7:0]   beat_seq,
  input  logic [7:0]   beat_profile,
  input  logic [1:0]   beat_number,
  input  logic         beat_last,
  input  logic         beat_err,
  output logic         beat_ready,

  output logic         up_valid,
  input  logic         up_ready,
  output logic [1:0]   up_beat,
  output logic [7:0]   up_seq,
  output logic [7:0]   up_profile,
  output logic [63:0]  up_bitmap,
  output logic [511:0] up_data,
  output logic         up_last,
  output logic         up_err
);

  localparam int BEAT_BITS = 512 + 64 + 8 + 8 + 2 + 1 + 1;

  logic [BEAT_BITS-1:0] incoming;
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] spare;
  logic [BEAT_BITS-1:0] shown;
  logic                 advance;

  assign incoming = {beat_err, beat_last, beat_number, beat_profile, beat_seq, beat_bitmap, beat_data};

  // up_ready only moves the output and spare registers; the expansion sees
  // the spare register's state, a flop
  assign beat_ready = !spare_valid;
  assign advance = !up_valid || up_ready;

  // beats that the top has not taken when the link leaves open are dropped
  always_ff @(posedge clk) begin
    if (rst || !link_open) begin
      up_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (advance) begin
        up_valid <= spare_valid || beat_valid;
        spare_valid <= 1'b0;
      end else if (beat_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // the spare loads while empty, valid or not, so the beat's valid stays
  // off its wide enable
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      shown <= spare_valid ? spare : incoming;
    end
  end

  assign {up_err, up_last, up_beat, up_profile, up_seq, up_bitmap, up_data} = shown;

endmodule
