module temari_port_registers (
  input  logic        clk,
  input  logic        rst,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] access_write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        access_done,
  output logic [63:0] access_read_data,
  output logic        access_error,

  output logic        link_enable,
  input  logic [1:0]  status_state,
  input  logic [1:0]  status_offset,
  input  logic        status_aligned,
  input  logic [3:0]  status_peer_rnum,
  input  logic [1:0]  open_count,

  input  logic        event_flit_sent,
  input  logic        event_flit_received,
  input  logic        event_crc_error,
  input  logic        event_retrain,
  input  logic        event_vector_dropped,
  input  logic        event_flit_discarded
);

  localparam logic [15:0] LINK_CONTROL = 16'h0000;
  localparam logic [15:0] LINK_STATUS = 16'h0001;
  localparam logic [15:0] FLITS_SENT = 16'h0002;
  localparam logic [15:0] FLITS_RECEIVED = 16'h0003;
  localparam logic [15:0] CRC_ERRORS = 16'h0004;
  localparam logic [15:0] RETRAINS = 16'h0005;
  localparam logic [15:0] VECTORS_DROPPED = 16'h0006;
  localparam logic [15:0] FLITS_DISCARDED = 16'h0007;

  logic        access_start;
  logic [5:0]  events;
  logic [31:0] flits_sent;
  logic [31:0] flits_received;
  logic [31:0] crc_errors;
  logic [31:0] retrains;
  logic [31:0] vectors_dropped;
  logic [31:0] flits_discarded;
  logic [63:0] read_word;
  logic        read_miss;

  // counters, behind a register for each event
  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else begin
      events <= {event_flit_sent, event_flit_received, event_crc_error, event_retrain, event_vector_dropped, event_flit_discarded};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flits_sent <= '0;
      flits_received <= '0;
      crc_errors <= '0;
      retrains <= '0;
      vectors_dropped <= '0;
      flits_discarded <= '0;
    end else begin
      flits_sent <= flits_sent + 32'(events[5]);
      flits_received <= flits_received + 32'(events[4]);
      crc_errors <= crc_errors + 32'(events[3]);
      retrains <= retrains + 32'(events[2]);
      vectors_dropped <= vectors_dropped + 32'(events[1]);
      flits_discarded <= flits_discarded + 32'(events[0]);
    end
  end

  // the ring node holds access_valid until it sees the done pulse
  assign access_start = access_valid && !access_done;

  always_comb begin
    read_word = '0;
    read_miss = 1'b0;
    case (access_address)
      LINK_CONTROL: read_word[0] = link_enable;
      LINK_STATUS: read_word[15:0] = {2'd0, open_count, status_peer_rnum, 3'd0, status_aligned, status_offset, status_state};
      FLITS_SENT: read_word[31:0] = flits_sent;
      FLITS_RECEIVED: read_word[31:0] = flits_received;
      CRC_ERRORS: read_word[31:0] = crc_errors;
      RETRAINS: read_word[31:0] = retrains;
      VECTORS_DROPPED: read_word[31:0] = vectors_dropped;
      FLITS_DISCARDED: read_word[31:0] = flits_discarded;
      default: read_miss = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_enable <= 1'b1;
    end else if (access_start && access_write && (access_address == LINK_CONTROL)) begin
      link_enable <= access_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
      access_read_data <= '0;
      access_error <= 1'b0;
    end else begin
      access_done <= access_start;
      if (access_start) begin
        access_read_data <= read_word;
        access_error <= read_miss;
      end
    end
  end

endmodule
